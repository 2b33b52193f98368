#!/usr/bin/env python3
import json
import re
import sys


def main(floorplan_path, placed_path):
    floorplan = json.load(open(floorplan_path))
    design = json.load(open(placed_path))
    top = next(module for module in design["modules"].values() if module.get("cells"))

    bel_of, location = {}, {}
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            bel_of[name] = bel
            location[name] = (int(match.group(1)), int(match.group(2)))

    # Block RAM anchors
    moved = [name for name, bel in sorted(floorplan["anchors"].items()) if bel_of.get(name) != bel]
    for name in moved:
        print("anchor moved: %s at %s, fixed to %s" % (name, bel_of.get(name, "nowhere"), floorplan["anchors"][name]))

    # Cells per region
    members = {}
    for name, region in floorplan["cells"].items():
        members.setdefault(region, []).append(name)

    print("%-16s %-18s %6s %7s  %-18s %s" % ("region", "box", "cells", "inside", "spread", "mean distance"))
    outside = missing = 0
    for region, box in sorted(floorplan["regions"].items()):
        x0, y0, x1, y1 = box
        points = [location[name] for name in members.get(region, []) if name in location]
        missing += len(members.get(region, [])) - len(points)
        inside = sum(1 for x, y in points if x0 <= x <= x1 and y0 <= y <= y1)
        outside += len(points) - inside
        distance = [max(x0 - x, x - x1, 0) + max(y0 - y, y - y1, 0) for x, y in points]
        spread = "-"
        if points:
            spread = "X%d..%d Y%d..%d" % (min(x for x, _ in points), max(x for x, _ in points),
                                          min(y for _, y in points), max(y for _, y in points))
        mean = sum(distance) / len(distance) if distance else 0.0
        print("%-16s X%d..%d Y%d..%d %6d %7d  %-18s %.1f" % (region, x0, x1, y0, y1, len(points), inside, spread, mean))

    print("anchors moved: %d, cells outside their region: %d (regions %s), not found: %d"
          % (len(moved), outside, "applied" if floorplan["applied"] else "not applied", missing))
    failed = moved or missing or (floorplan["applied"] and outside)
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: floorplan_check.py FLOORPLAN_JSON PLACED_JSON")
    sys.exit(main(sys.argv[1], sys.argv[2]))
