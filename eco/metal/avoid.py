"""Clusters to leave out, points where a branch must not join its kept
net, and kept nets to hold whole, after a reroute that left router markers"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the patched layout")
    parser.add_argument("--used", required=True, help="the spares that the change used")
    parser.add_argument("--report", action="append", default=[], help="router marker reports")
    parser.add_argument("--reach", type=float, default=15.0, help="um from a marker to a spare")
    parser.add_argument("--branches", required=True, help="file to add the branch points to avoid to")
    parser.add_argument("--plan", help="the reroute's plan, which names the kept nets")
    parser.add_argument("--holds", help="file to add the kept nets to hold whole to")
    parser.add_argument("--join-reach", type=float, default=1.0, help="um from a join to a marker on its net alone")
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    kept = set()
    joins = {}
    if arguments.plan:
        for line in open(arguments.plan):
            words = line.split()
            if words and words[0] == "kept":
                kept.add(words[1])
            elif words and words[0] == "branch":
                x1, y1, x2, y2 = (int(value) / units for value in words[5:9])
                joins.setdefault(words[1], []).append(((x1 + x2) / 2, (y1 + y2) / 2))

    # Read the markers' boxes
    markers = []
    branches = []
    holds = []
    for path in arguments.report:
        try:
            text = open(path).read()
        except FileNotFoundError:
            continue
        # Only a marker between two nets says where the new wires crowd;
        # one on a single kept net is left to the check of the result
        for match in re.finditer(r"srcs:(.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text):
            nets = re.findall(r"net:(\S+)", match.group(1))
            x0, y0, x1, y1 = map(float, match.groups()[1:])
            # A marker on a kept net alone, near where a branch joins it,
            # moves that join
            if len(nets) == 1 and nets[0] in joins and any(
                    abs((x0 + x1) / 2 - x) <= arguments.join_reach and abs((y0 + y1) / 2 - y) <= arguments.join_reach
                    for x, y in joins[nets[0]]):
                branches.append(f"branch {nets[0]} {(x0 + x1) / 2:.4f} {(y0 + y1) / 2:.4f}")
                continue
            if len(nets) < 2:
                continue
            # A marker at a kept net's branch moves the branch's join, and
            # leaves the clusters as they are
            branch = [net[len("metal_branch_"):] for net in nets if net.startswith("metal_branch_")]
            if branch:
                branches.extend(f"branch {net} {(x0 + x1) / 2:.4f} {(y0 + y1) / 2:.4f}" for net in branch)
                continue
            # A new wire against a kept net's wire, which the reroute left out
            # under that net's branch pin, holds the rest of that wire next time
            kept_here = [net for net in nets if net in kept]
            if arguments.holds and len(kept_here) == 1:
                holds.append(kept_here[0])
                continue
            markers.append(((x0 + x1) / 2, (y0 + y1) / 2))
    if holds:
        with open(arguments.holds, "a") as handle:
            handle.write("\n".join(sorted(set(holds))) + "\n")
        sys.stderr.write(f"avoid: {len(holds)} markers against kept nets, holding the wires of {' '.join(sorted(set(holds)))} outside their branch pins\n")
    if branches:
        with open(arguments.branches, "a") as handle:
            handle.write("\n".join(branches) + "\n")
        sys.stderr.write(f"avoid: {len(branches)} markers at branches, moving their joins\n")
    if not markers and not branches and not holds:
        sys.exit("avoid: no marker between two nets in the reports, so nothing to change")

    if not markers:
        return

    # Place the used spares
    used = [line.split()[0] for line in open(arguments.used) if line.strip()]
    places = {}
    for name in used:
        match = re.search(r"- %s \S+ .*?\( (-?\d+) (-?\d+) \)" % re.escape(name), text)
        if not match:
            sys.exit(f"avoid: spare {name} is not placed in {arguments.def_file}")
        places[name] = (int(match.group(1)) / units, int(match.group(2)) / units)

    # Leave out the cluster of every used spare near a marker, or else of
    # the used spare nearest it
    clusters = set()
    for mx, my in markers:
        near = [name for name, (x, y) in places.items() if abs(x - mx) + abs(y - my) <= arguments.reach]
        if not near:
            near = [min(places, key=lambda name: abs(places[name][0] - mx) + abs(places[name][1] - my))]
        clusters |= {re.match(r"spare_(\d+)_", name).group(1) for name in near}
    print(" ".join(sorted(clusters, key=int)))
    sys.stderr.write(f"avoid: {len(markers)} markers, leaving out clusters {' '.join(sorted(clusters, key=int))}\n")


if __name__ == "__main__":
    main()
