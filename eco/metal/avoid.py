"""Clusters to leave out, and points where a branch must not join its
kept net, after a reroute that left router markers"""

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
    arguments = parser.parse_args()

    # Read the markers' boxes
    markers = []
    branches = []
    for path in arguments.report:
        try:
            text = open(path).read()
        except FileNotFoundError:
            continue
        # Only a marker between two nets says where the new wires crowd;
        # one on a single kept net is left to the check of the result
        for match in re.finditer(r"srcs:(.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text):
            nets = re.findall(r"net:(\S+)", match.group(1))
            if len(nets) < 2:
                continue
            x0, y0, x1, y1 = map(float, match.groups()[1:])
            # A marker at a kept net's branch moves the branch's join, and
            # leaves the clusters as they are
            branch = [net[len("metal_branch_"):] for net in nets if net.startswith("metal_branch_")]
            if branch:
                branches.extend(f"branch {net} {(x0 + x1) / 2:.4f} {(y0 + y1) / 2:.4f}" for net in branch)
                continue
            markers.append(((x0 + x1) / 2, (y0 + y1) / 2))
    if branches:
        with open(arguments.branches, "a") as handle:
            handle.write("\n".join(branches) + "\n")
        sys.stderr.write(f"avoid: {len(branches)} markers at branches, moving their joins\n")
    if not markers and not branches:
        sys.exit("avoid: no marker between two nets in the reports, so nothing to change")

    if not markers:
        return

    # Place the used spares
    used = [line.split()[0] for line in open(arguments.used) if line.strip()]
    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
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
