#!/usr/bin/env python3
import argparse
import re
import statistics
import sys

parser = argparse.ArgumentParser(description="placement density in bins around a unit's registers")
parser.add_argument("def_file")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--unit", default="u_cdc")
parser.add_argument("--bin", type=float, default=50.0, help="bin side in um")
args = parser.parse_args()

sizes = {}
for lef in args.lef:
    text = open(lef).read()
    for block in re.split(r"\nMACRO ", text)[1:]:
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", block)
        sizes[block.split()[0]] = (float(size.group(1)), float(size.group(2)))

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
cells = []
for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components):
    if master not in sizes:
        sys.exit(f"bin density: no size for {master}")
    cells.append((name, master, int(x) / units, int(y) / units))

# region: the unit's registers, from the 10th to the 90th percentile on each axis
registers = [(x, y) for name, master, x, y in cells if name.startswith(args.unit + ".") and "sdf" in master]
if len(registers) < 10:
    sys.exit(f"bin density: {len(registers)} registers of {args.unit}")
xs = sorted(x for x, _ in registers)
ys = sorted(y for _, y in registers)
left, right = xs[len(xs) // 10], xs[len(xs) * 9 // 10]
bottom, top = ys[len(ys) // 10], ys[len(ys) * 9 // 10]

area = {}
for name, master, x, y in cells:
    if "fill" in master or master.startswith("RM_"):
        continue
    if left <= x < right and bottom <= y < top:
        key = (int((x - left) // args.bin), int((y - bottom) // args.bin))
        width, height = sizes[master]
        area[key] = area.get(key, 0.0) + width * height
columns = int((right - left) // args.bin)
rows = int((top - bottom) // args.bin)
densities = [area.get((i, j), 0.0) / args.bin ** 2 for i in range(columns) for j in range(rows)]
if not densities:
    sys.exit("bin density: the region holds no whole bin")
print(f"bin density: {args.unit} region {left:.0f} to {right:.0f} x {bottom:.0f} to {top:.0f} um, "
      f"{len(densities)} bins of {args.bin:.0f} um")
print(f"bin density: mean {100 * statistics.mean(densities):.1f}%, highest {100 * max(densities):.1f}%, "
      f"{sum(d > 0.9 for d in densities)} bins above 90%, {sum(d > 0.8 for d in densities)} above 80%")
