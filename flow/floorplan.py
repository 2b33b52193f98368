import json
import os
import re

FILL_LIMIT = 0.70
PIN_REACH = 3          # tiles between a region and the centre of its pins
CARRY_PORTS = ("FCI", "FCO")
RAM_PORTS = ("WDO", "WADO", "WCKO", "WREO", "WDI", "WAD", "WCK", "WRE")
BRAM_SIDE = re.compile(r"^(DI|AD|CE|OCE|WE|CS|RST)([AB])\d*$")
SITE_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")


class FloorplanError(Exception):
    pass


# REGIONS
# Each entry: name, (x0, y0, x1, y1) inclusive, cell name prefixes, clock
# nets whose logic is taken, pins the region must sit next to.
def client_region(index, x0, x1):
    pins = ["rgmii_rxd[%d]" % (4 * index + bit) for bit in range(4)]
    pins += ["rgmii_txd[%d]" % (4 * index + bit) for bit in range(4)]
    pins += ["rgmii_rx_ctl[%d]" % index, "rgmii_tx_ctl[%d]" % index, "rgmii_txc[%d]" % index]
    prefixes = ["g_client[%d].u_mac." % index, "u_resets.g_rgmii[%d]." % index]
    return ("client%d" % index, (x0, 1, x1, 23), prefixes, ["rgmii_rxc[%d]" % index, "clk_gtx"], pins)


def line_region(side, index, part, box):
    lanes = range(5 * index, 5 * index + 5)
    if part == "rx":
        pins = ["line_rx_d[%d]" % lane for lane in lanes] + ["line_rx_clk[%d]" % index]
    else:
        pins = ["line_tx_d[%d]" % lane for lane in lanes] + ["line_tx_clk[%d]" % index]
    clock = "g_line[%d].u_port.%s_sclk" % (index, part)
    return ("line_%s_%s" % (side, part), box, ["g_line[%d].u_port." % index], [clock], pins)


SDRAM_PINS = (["sdram_clk", "sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n"]
              + ["sdram_ba[%d]" % bit for bit in range(2)] + ["sdram_a[%d]" % bit for bit in range(13)]
              + ["sdram_dqm[%d]" % bit for bit in range(4)] + ["sdram_dq[%d]" % bit for bit in range(32)])

REGIONS = [
    client_region(3, 11, 25),
    client_region(2, 26, 38),
    client_region(1, 39, 52),
    client_region(0, 53, 67),
    client_region(4, 68, 81),
    client_region(5, 82, 95),
    client_region(6, 96, 108),
    client_region(7, 109, 121),
    line_region("west", 0, "tx", (1, 1, 10, 23)),
    line_region("west", 0, "rx", (1, 24, 22, 47)),
    line_region("east", 1, "tx", (122, 1, 125, 23)),
    line_region("east", 1, "rx", (104, 24, 125, 47)),
    ("usb", (112, 48, 125, 63), ["u_host.", "usb_", "u_resets.u_usb"], ["usb_clk"],
     ["usb_clk", "usb_rxf_n", "usb_txe_n", "usb_rd_n", "usb_wr_n", "usb_oe_n"]
     + ["usb_d[%d]" % bit for bit in range(8)]),
    # The SDRAM data pins are on the left edge and its command pins on the
    # bottom edge, so the trace store's gtx logic has its region around the
    # centre of both groups, in the lower left of the device.
    ("trace", (28, 78, 60, 93), ["u_trace.", "u_sdram_io."], ["clk_gtx"], SDRAM_PINS),
]


# NETLIST ACCESS
# The map and vector iterators of the Python bindings lack __iter__, so they
# are walked with next() directly.
def each(container):
    iterator = iter(container)
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return


def ports(cell):
    return [(item.first, item.second) for item in each(cell.ports)]


def is_output(info):
    return str(info.type).endswith("PORT_OUT")


def users(net):
    return list(each(net.users))


def net_of(cell, port):
    return cell.ports[port].net if port in cell.ports else None


def clock_of(cell, port=None):
    if cell.type == "TRELLIS_FF":
        net = net_of(cell, "CLK")
    elif cell.type in ("TRELLIS_RAMW", "TRELLIS_COMB"):
        net = net_of(cell, "WCK")
    elif cell.type == "DP16KD":
        side = "A"
        if port is not None and BRAM_SIDE.match(port):
            side = BRAM_SIDE.match(port).group(2)
        net = net_of(cell, "CLK" + side)
    else:
        return "io"
    return net.name if net is not None else None


# DEVICE
sites = {}
width = height = 0
for bel in ctx.getBels():
    bel_type = ctx.getBelType(bel)
    loc = ctx.getBelLocation(bel)
    width, height = max(width, loc.x + 1), max(height, loc.y + 1)
    if bel_type in SITE_TYPES:
        tile = sites.setdefault((loc.x, loc.y), dict.fromkeys(SITE_TYPES, 0))
        tile[bel_type] += 1

pin_location = {}
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_IO" and "BEL" in cell.attrs:
        match = re.match(r"X(\d+)/Y(\d+)/", str(cell.attrs["BEL"]))
        if match:
            pin_location[re.sub(r"\$tr_io$", "", name)] = (int(match.group(1)), int(match.group(2)))


# CELL DOMAINS
cells = {}
for name, cell in ctx.cells:
    cells[name] = cell


def cell_keys(name, cell):
    # Carry cells made by the packer lose the hierarchy, so the nets they drive name them.
    if not name.startswith("$"):
        return [name]
    return [net.name for port, info in ports(cell)
            if is_output(info) and (net := info.net) is not None] or [name]


def sink_clocks(cell, depth=8):
    found, seen, frontier = set(), {cell.name}, [cell]
    for _ in range(depth):
        following = []
        for current in frontier:
            for port, info in ports(current):
                if not is_output(info) or info.net is None:
                    continue
                for user in users(info.net):
                    sink = user.cell
                    if sink is None or sink.name in seen:
                        continue
                    seen.add(sink.name)
                    if sink.type == "TRELLIS_COMB" and net_of(sink, "WCK") is None:
                        following.append(sink)
                    elif sink.type == "TRELLIS_COMB" and user.port in ("A", "B", "C", "D", "FCI"):
                        following.append(sink)
                    else:
                        found.add(clock_of(sink, user.port))
        frontier = following
        if not frontier:
            break
    return found


def in_domain(cell, clocks):
    def local(net_name):
        return net_name == "io" or any(clock in net_name for clock in clocks)

    if cell.type in ("TRELLIS_FF", "TRELLIS_RAMW") or (cell.type == "TRELLIS_COMB" and net_of(cell, "WCK")):
        net_name = clock_of(cell)
        return net_name is not None and local(net_name)
    if cell.type == "DP16KD":
        return any(local(net_of(cell, side).name) for side in ("CLKA", "CLKB") if net_of(cell, side))
    if cell.type == "TRELLIS_COMB":
        found = sink_clocks(cell) - {None}
        return bool(found) and all(local(net_name) for net_name in found)
    return False


# CLUSTERS
# Carry chains and distributed RAM are placed as one cluster, so every member
# follows the majority of the cluster.
parent = {}


def find(name):
    while parent.get(name, name) != name:
        parent[name] = parent.get(parent[name], parent[name])
        name = parent[name]
    return name


for name, cell in cells.items():
    if cell.type not in ("TRELLIS_COMB", "TRELLIS_RAMW"):
        continue
    for port, info in ports(cell):
        if info.net is None or not port.startswith(CARRY_PORTS + RAM_PORTS) or not is_output(info):
            continue
        for user in users(info.net):
            if user.cell is not None and user.port.startswith(CARRY_PORTS + RAM_PORTS):
                parent[find(user.cell.name)] = find(name)


# SELECTION
taken = {}
for region_name, box, prefixes, clocks, pins in REGIONS:
    matched = dict.fromkeys(prefixes, 0)
    for name, cell in cells.items():
        if cell.type not in SITE_TYPES:
            continue
        keys = cell_keys(name, cell)
        hits = [prefix for prefix in prefixes if any(key.startswith(prefix) for key in keys)]
        if not hits:
            continue
        for prefix in hits:
            matched[prefix] += 1
        if name not in taken and in_domain(cell, clocks):
            taken[name] = region_name
    for prefix, count in matched.items():
        if count == 0:
            raise FloorplanError("region %s: prefix '%s' matches no cell" % (region_name, prefix))

clustered = set(parent) | set(parent.values())
votes = {}
for name in clustered:
    votes.setdefault(find(name), []).append(taken.get(name))
for name in clustered:
    ballot = votes[find(name)]
    winner = max(set(ballot), key=lambda owner: (ballot.count(owner), owner is not None, owner or ""))
    if winner is None:
        taken.pop(name, None)
    else:
        taken[name] = winner


# CHECKS
lines = []
pin_centre = {}
boxes = {name: box for name, box, _, _, _ in REGIONS}
names = list(boxes)
for first in range(len(names)):
    for second in range(first + 1, len(names)):
        a, b = boxes[names[first]], boxes[names[second]]
        if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
            raise FloorplanError("regions %s and %s overlap" % (names[first], names[second]))

for region_name, box, prefixes, clocks, pins in REGIONS:
    x0, y0, x1, y1 = box
    if not (0 <= x0 <= x1 < width and 0 <= y0 <= y1 < height):
        raise FloorplanError("region %s %s lies outside the %d x %d device" % (region_name, box, width, height))

    demand = dict.fromkeys(SITE_TYPES, 0)
    for name, owner in taken.items():
        if owner == region_name:
            demand[cells[name].type] += 1
    if sum(demand.values()) == 0:
        raise FloorplanError("region %s: no cell on %s" % (region_name, ", ".join(clocks)))

    supply = dict.fromkeys(SITE_TYPES, 0)
    for (x, y), tile in sites.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            for bel_type in SITE_TYPES:
                supply[bel_type] += tile[bel_type]
    fills = []
    for bel_type in SITE_TYPES:
        if demand[bel_type] == 0:
            continue
        fill = demand[bel_type] / supply[bel_type] if supply[bel_type] else float("inf")
        fills.append("%s %d/%d" % (bel_type, demand[bel_type], supply[bel_type]))
        if fill > FILL_LIMIT:
            raise FloorplanError("region %s: %d %s cells fill %.0f%% of its %d sites, limit %.0f%%"
                                 % (region_name, demand[bel_type], bel_type, 100 * fill,
                                    supply[bel_type], 100 * FILL_LIMIT))

    placed = [pin_location[pin] for pin in pins if pin in pin_location]
    if len(placed) != len(pins):
        missing = sorted(set(pins) - set(pin_location))
        raise FloorplanError("region %s: no site for pins %s" % (region_name, ", ".join(missing)))
    centre_x = sum(x for x, _ in placed) / len(placed)
    centre_y = sum(y for _, y in placed) / len(placed)
    pin_centre[region_name] = (centre_x, centre_y)
    reach = max(x0 - centre_x, centre_x - x1, y0 - centre_y, centre_y - y1, 0)
    if reach > PIN_REACH:
        raise FloorplanError("region %s %s is %.1f tiles from its pins at (%.1f, %.1f)"
                             % (region_name, box, reach, centre_x, centre_y))
    lines.append("%-16s X%d..%d Y%d..%d  %s" % (region_name, x0, x1, y0, y1, ", ".join(fills)))


# BLOCK RAM ANCHORS
# Only with FLOORPLAN_ANCHORS: 1 for every region, or a comma-separated list
# of region names. Each block RAM of an anchored region is fixed to a free
# site inside the region, nearest the centre of its pins. The heap placer
# keeps fixed cells in place, and the logic between pins and RAM follows.
bram_sites = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        loc = ctx.getBelLocation(bel)
        bram_sites.append((loc.x, loc.y, str(bel)))

anchors = {}
anchor_setting = os.environ.get("FLOORPLAN_ANCHORS", "")
if anchor_setting in ("", "0"):
    anchored_regions = set()
elif anchor_setting == "1":
    anchored_regions = set(boxes)
else:
    anchored_regions = set(anchor_setting.split(","))
    unknown = sorted(anchored_regions - set(boxes))
    if unknown:
        raise FloorplanError("FLOORPLAN_ANCHORS names no region %s" % ", ".join(unknown))
for region_name, (x0, y0, x1, y1), _, _, _ in REGIONS:
    if region_name not in anchored_regions:
        continue
    rams = sorted(name for name, owner in taken.items() if owner == region_name and cells[name].type == "DP16KD")
    centre_x, centre_y = pin_centre[region_name]
    free = sorted((abs(x - centre_x) + abs(y - centre_y), x, y, bel) for x, y, bel in bram_sites
                  if x0 <= x <= x1 and y0 <= y <= y1)
    for name, (_, _, _, bel) in zip(rams, free):
        anchors[name] = bel
        cells[name].setAttr("BEL", bel)


# REGION CONSTRAINTS
# Only with FLOORPLAN_REGIONS=1. The heap placer of nextpnr 0.11.1 cannot
# legalise region-constrained cells at this fill.
apply_regions = os.environ.get("FLOORPLAN_REGIONS") == "1"
if apply_regions:
    for region_name, box, _, _, _ in REGIONS:
        ctx.createRectangularRegion(region_name, *box)
    for name, region_name in sorted(taken.items()):
        if name not in anchors:
            ctx.constrainCellToRegion(name, region_name)


# OUTPUT
out = os.environ.get("FLOORPLAN_OUT")
if out:
    with open(os.path.join(out, "floorplan.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n%d cells selected, block RAM anchors %s, regions %s\n"
                     % (len(taken), ("applied to " + ", ".join(sorted(anchored_regions))) if anchored_regions
                        else "not applied",
                        "applied" if apply_regions else "not applied"))
    with open(os.path.join(out, "floorplan.json"), "w") as handle:
        json.dump({"regions": boxes, "cells": taken, "anchors": anchors,
                   "applied": apply_regions}, handle, indent=0, sort_keys=True)
print("\n".join(lines))
