#!/usr/bin/env python3
"""Put the routed wiring of a metal-only change's nets into the edited DEF.

The edited DEF holds every other net with its old wiring. The routed DEF comes
from a session in which those nets were fixed special shapes, so only the
changed nets' entries and any new via definitions are taken from it.
"""

import argparse
import re
import sys


def sections(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(f"{name} "))
    end = next(i for i, line in enumerate(lines) if line.startswith(f"END {name}"))
    return start, end


def entries(lines, start, end):
    table = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            current = line.split()[1]
            table[current] = []
            order.append(current)
        table[current].append(line)
    return table, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("output")
    args = parser.parse_args()

    edited = open(args.edited).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    changed = [line.strip() for line in open(args.nets) if line.strip()]

    old_start, old_end = sections(edited, "NETS")
    new_start, new_end = sections(routed, "NETS")
    old_nets, order = entries(edited, old_start, old_end)
    new_nets, _ = entries(routed, new_start, new_end)
    for name in changed:
        if name not in old_nets or name not in new_nets:
            sys.exit(f"eco splice: net {name} is missing")
        text = "".join(new_nets[name])
        if len(re.findall(r"\( \S+ \S+ \)", text.split("+")[0])) >= 2 and "ROUTED" not in text:
            sys.exit(f"eco splice: net {name} has no wiring")
        old_nets[name] = new_nets[name]

    # vias that the router made for the new wires
    old_via_start, old_via_end = sections(edited, "VIAS")
    new_via_start, new_via_end = sections(routed, "VIAS")
    old_vias, via_order = entries(edited, old_via_start, old_via_end)
    new_vias, new_via_order = entries(routed, new_via_start, new_via_end)
    used = "".join("".join(old_nets[name]) for name in changed)
    added = []
    for name in new_via_order:
        if name in old_vias:
            if new_vias[name] != old_vias[name]:
                sys.exit(f"eco splice: via {name} differs")
            continue
        if re.search(rf"\s{re.escape(name)}\s", used):
            old_vias[name] = new_vias[name]
            via_order.append(name)
            added.append(name)

    out = edited[:old_via_start]
    out.append(f"VIAS {len(via_order)} ;\n")
    for name in via_order:
        out.extend(old_vias[name])
    out.extend(edited[old_via_end:old_start])
    out.append(edited[old_start])
    for name in order:
        out.extend(old_nets[name])
    out.extend(edited[old_end:])
    open(args.output, "w").writelines(out)
    print(f"eco splice: {len(changed)} nets routed again, {len(order) - len(changed)} nets kept, {len(added)} vias added")


if __name__ == "__main__":
    main()
