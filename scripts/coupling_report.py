#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


def node_net(node, names):
    net = node.split(":")[0]
    return names.get(net, net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--nets", required=True, help="regular expression for the victim nets")
    parser.add_argument("--top", type=int, default=3, help="aggressors listed for each net")
    parser.add_argument("--cap-per-um", type=float, default=0.035,
                        help="coupling of two wires at minimum spacing, fF per um, to estimate run lengths")
    parser.add_argument("--limit", type=float, default=None,
                        help="fail when a net's coupling share exceeds this fraction")
    args = parser.parse_args()
    pattern = re.compile(args.nets)

    names = {}
    ground = defaultdict(float)
    coupling = defaultdict(lambda: defaultdict(float))
    current = None
    section = None
    nets_seen = 0
    with open(args.spef) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and fields[0].startswith("*") and len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1].replace("\\", "")
                continue
            if fields[0] == "*D_NET":
                section = "net"
                nets_seen += 1
                name = names.get(fields[1], fields[1])
                current = name if pattern.search(name) else None
                continue
            if fields[0] in ("*CONN", "*RES", "*END"):
                section = "skip" if fields[0] != "*END" else section
                if fields[0] == "*END":
                    current = None
                continue
            if fields[0] == "*CAP":
                section = "cap"
                continue
            if section == "cap" and current is not None:
                if len(fields) == 3:
                    ground[current] += float(fields[2]) * 1000.0
                elif len(fields) == 4:
                    coupling[current][node_net(fields[2], names)] += float(fields[3]) * 1000.0
                else:
                    sys.exit(f"coupling_report: unread capacitance line: {line.strip()}")
    if nets_seen == 0:
        sys.exit(f"coupling_report: no nets in {args.spef}")
    victims = sorted(set(ground) | set(coupling))
    if not victims:
        sys.exit(f"coupling_report: no net matches {args.nets}")

    rows = []
    for net in victims:
        total_coupling = sum(coupling[net].values())
        total = ground[net] + total_coupling
        share = total_coupling / total if total > 0 else 0.0
        rows.append((share, net, ground[net], total_coupling))
    rows.sort(reverse=True)
    worst = 0.0
    print("net ground_fF coupling_fF coupling_share aggressors (net coupling_fF run_um)")
    for share, net, ground_cap, coupling_cap in rows:
        worst = max(worst, share)
        aggressors = sorted(coupling[net].items(), key=lambda item: -item[1])[:args.top]
        listed = " ".join(f"{name} {cap:.2f} {cap / args.cap_per_um:.0f}" for name, cap in aggressors)
        print(f"{net} {ground_cap:.2f} {coupling_cap:.2f} {share:.3f} {listed}")
    print(f"worst coupling share {worst:.3f} over {len(rows)} nets")
    if args.limit is not None and worst > args.limit:
        sys.exit(f"coupling_report: coupling share {worst:.3f} over the limit of {args.limit}")


if __name__ == "__main__":
    main()
