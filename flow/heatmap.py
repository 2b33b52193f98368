#!/usr/bin/env python3
import argparse
import collections
import csv
import glob
import re
import sys


def iterations(prefix, kind):
    found = {}
    for path in glob.glob(f"{prefix}_congestion_by_{kind}_*.csv"):
        match = re.search(r"_(\d+)\.csv$", path)
        if match:
            found[int(match.group(1))] = path
    return found


# Bit indices and the cell suffixes of synthesis are folded, so that a bus
# or a mux tree counts as one group.
def group_name(net):
    net = re.sub(r"\[\d+\]$", "[]", net)
    return re.sub(r"_(TRELLIS|LUT4|CCU2C|PFUMX|L6MUX|DPR16X4|MULT18X18D|DP16KD)_.*$", "_*", net)


# Subsystem nets go to their unit, the rest to their top-level instance.
# Names made up by synthesis from a port name stay in the port's group.
def unit_name(net):
    parts = net.split(".")
    depth = 2 if parts[0] == "u_subsys" and len(parts) > 1 else 1
    return group_name(re.sub(r"\[\d+\]", "[]", ".".join(parts[:depth])))


def main():
    parser = argparse.ArgumentParser(description="Sum the router2 heat maps written under PREFIX (the value of --router2-heatmap) by net group and by device region.")
    parser.add_argument("prefix")
    parser.add_argument("--from", dest="first", type=int, default=1)
    parser.add_argument("--to", dest="last", type=int, default=None)
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--by-unit", action="store_true", help="group nets by unit instead of by bus")
    args = parser.parse_args()

    nets = iterations(args.prefix, "net")
    grids = iterations(args.prefix, "coordinate")
    if not nets or not grids:
        sys.exit(f"heatmap: no router2 heat map files under {args.prefix}")
    last = args.last if args.last is not None else max(nets)
    chosen = [i for i in sorted(nets) if args.first <= i <= last]
    if not chosen:
        sys.exit(f"heatmap: no iteration between {args.first} and {last}")

    # BY NET GROUP
    groups = collections.Counter()
    total = 0
    for i in chosen:
        with open(nets[i]) as handle:
            for line_number, line in enumerate(handle, 1):
                name, _, value = line.strip().rpartition(",")
                if not name or not value.isdigit():
                    sys.exit(f"heatmap: unparsed line {line_number} of {nets[i]}")
                groups[unit_name(name) if args.by_unit else group_name(name)] += int(value)
                total += int(value)
    print(f"iterations {chosen[0]} to {chosen[-1]}, {total} overused wire-iterations")
    print(f"{'share':>6}  {'count':>7}  net group")
    for name, count in groups.most_common(args.top):
        print(f"{100.0 * count / max(total, 1):5.1f}%  {count:7d}  {name}")

    # BY REGION
    # Rows of the file are device columns (x), entries are rows (y).
    cell = collections.Counter()
    for i in chosen:
        if i not in grids:
            continue
        with open(grids[i]) as handle:
            for x, row in enumerate(csv.reader(handle)):
                for y, value in enumerate(v for v in row if v != ""):
                    cell[(x // 16, y // 16)] += int(value)
    if cell:
        columns = max(k[0] for k in cell) + 1
        rows = max(k[1] for k in cell) + 1
        print("\noverused wires per 16 x 16 tile block (x across, y down)")
        print("y\\x " + "".join(f"{16 * c:>7d}" for c in range(columns)))
        for r in range(rows):
            print(f"{16 * r:3d} " + "".join(f"{cell[(c, r)]:7d}" for c in range(columns)))


if __name__ == "__main__":
    main()
