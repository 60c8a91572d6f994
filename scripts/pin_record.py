#!/usr/bin/env python3
import argparse
import sys

KEPT_LINES = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN ", "UNITS", "DIEAREA", "ROW ")

parser = argparse.ArgumentParser(description="die, rows, pins and macros of a DEF")
parser.add_argument("def_file")
parser.add_argument("--source", required=True, help="what the DEF was built from, for its first line")
args = parser.parse_args()

lines = open(args.def_file).read().splitlines()
out = [f"# pins, rows, die and macros of {args.source}, written by scripts/pin_record.py"]
in_pins = False
pins = 0
for line in lines:
    if line.startswith("PINS "):
        in_pins = True
    if in_pins:
        out.append(line)
        if line.strip().startswith("- "):
            pins += 1
        if line.startswith("END PINS"):
            in_pins = False
    elif line.startswith(KEPT_LINES):
        out.append(line)
# The frozen check of sign-off needs at least one cell in its start, so the macros
# come along at their places.
macros = [line for line in lines if line.strip().startswith("- ") and " RM_IHPSG13_" in line]
out.append(f"COMPONENTS {len(macros)} ;")
out.extend(macros)
out.append("END COMPONENTS")
out.append("END DESIGN")

rows = sum(1 for line in out if line.startswith("ROW "))
if pins == 0 or rows == 0 or not macros or not any(line.startswith("DIEAREA") for line in out):
    sys.exit(f"pin record: {args.def_file} gave {pins} pins, {rows} rows, {len(macros)} macros")
print("\n".join(out))
print(f"pin record: {pins} pins, {rows} rows, {len(macros)} macros", file=sys.stderr)
