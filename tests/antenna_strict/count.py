#!/usr/bin/env python3
"""Counts the items of a KLayout report database; any item, a missing file or
an unreadable one fails."""
import sys
import xml.etree.ElementTree as ET

path = sys.argv[1]
try:
    root = ET.parse(path).getroot()
except (OSError, ET.ParseError) as error:
    sys.exit(f"antenna strict: report {path} is missing or unreadable: {error}")
if root.tag != "report-database":
    sys.exit(f"antenna strict: {path} is not a report database")
categories = root.find("categories")
items = root.find("items")
if categories is None or items is None:
    sys.exit(f"antenna strict: {path} has no categories or items section")
counts = {}
for item in items.findall("item"):
    name = (item.findtext("category") or "?").strip("'")
    counts[name] = counts.get(name, 0) + 1
rules = len(categories.findall("category"))
if counts:
    for name, count in sorted(counts.items()):
        print(f"antenna strict: {name}: {count} items")
    sys.exit(f"antenna strict: FAIL, {sum(counts.values())} items in {len(counts)} rules")
print(f"antenna strict: pass, 0 items in {rules} rules")
