#!/usr/bin/env python3
import contextlib
import io
import os
import sys
import types
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[3] / "flow" / "floorplan.py"
SOURCE = SCRIPT.read_text()
BLOCK_ROWS = (10, 22, 34, 46, 58, 70, 82)
BRAM_ROWS = (22, 46, 70, 82)
BRAM_COLUMNS = (4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51, 53, 55,
                58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 100, 102, 105, 107,
                109, 111, 114, 116, 118, 120)
CORE = "$glbnet$clk_core"
GTX = "$glbnet$clk_gtx"


# DEVICE AND NETLIST MODEL
# Only the parts of the nextpnr Python API that the script calls.
class Pair:
    def __init__(self, first, second):
        self.first, self.second = first, second


class PortMap(dict):
    def __iter__(self):
        return iter([Pair(name, info) for name, info in self.items()])


class Net:
    def __init__(self, name):
        self.name, self.users = name, []


class Cell:
    def __init__(self, name, cell_type):
        self.name, self.type, self.ports, self.attrs, self.bel = name, cell_type, PortMap(), {}, None

    def setAttr(self, key, value):
        self.attrs[key] = value


class Context:
    def __init__(self):
        self.cell_map, self.net_map, self.regions, self.constraints, self.extra_bels = {}, {}, {}, {}, {}
        self.bels = []
        for x in range(127):
            for y in range(96):
                if 2 <= x <= 124 and 2 <= y <= 93 and y not in BLOCK_ROWS:
                    self.bels += [("TRELLIS_COMB", x, y)] * 8 + [("TRELLIS_FF", x, y)] * 8
                    self.bels.append(("TRELLIS_RAMW", x, y))
        self.bels += [("DP16KD", x, y) for x in BRAM_COLUMNS for y in BRAM_ROWS]
        self.bels += [("TRELLIS_IO", x, y) for x in (0, 126) for y in range(2, 94)]
        self.bels += [("TRELLIS_IO", x, y) for x in range(2, 125) for y in (0, 95)]

    @property
    def cells(self):
        return list(self.cell_map.items())

    def getBels(self):
        return range(len(self.bels))

    def getBelType(self, bel):
        return self.bels[bel][0]

    def getBelLocation(self, bel):
        return types.SimpleNamespace(x=self.bels[bel][1], y=self.bels[bel][2], z=0)

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.regions[name] = (x0, y0, x1, y1)

    def addBelToRegion(self, region, bel):
        assert region in self.regions, region
        self.extra_bels.setdefault(region, []).append(self.bels[bel])

    def constrainCellToRegion(self, cell, region):
        assert region in self.regions, region
        self.constraints[cell] = region

    # Netlist building
    def net(self, name):
        return self.net_map.setdefault(name, Net(name))

    def connect(self, cell, port, net_name, output=False):
        net = self.net(net_name)
        cell.ports[port] = types.SimpleNamespace(name=port, net=net, type="PortType.PORT_OUT" if output else "PortType.PORT_IN")
        if not output:
            net.users.append(types.SimpleNamespace(cell=cell, port=port))

    def cell(self, name, cell_type):
        cell = Cell(name, cell_type)
        self.cell_map[name] = cell
        return cell

    def flop(self, name, clock, data=None):
        cell = self.cell(name, "TRELLIS_FF")
        self.connect(cell, "CLK", clock)
        self.connect(cell, "DI", data or name + "_d")
        self.connect(cell, "Q", name + "_q", output=True)
        return cell

    def lut(self, name, output):
        cell = self.cell(name, "TRELLIS_COMB")
        self.connect(cell, "A", name + "_a")
        self.connect(cell, "F", output, output=True)
        return cell

    def pin(self, port, x, y):
        cell = self.cell(port + "$tr_io", "TRELLIS_IO")
        cell.attrs["BEL"] = "X%d/Y%d/PIOA" % (x, y)


def regions():
    namespace = {}
    exec(SOURCE.split("# NETLIST ACCESS")[0], namespace)
    return namespace["REGIONS"]


def design(skip=()):
    ctx = Context()

    # Pins on the device edge next to each region
    for name, (x0, y0, x1, y1), _, _, pins in regions():
        for pin in pins:
            if pin in skip:
                continue
            if y0 <= 1:
                ctx.pin(pin, (x0 + x1) // 2, 0)
            elif y1 >= 93:
                ctx.pin(pin, (x0 + x1) // 2, 95)
            else:
                ctx.pin(pin, 0 if x0 <= 1 else 126, (y0 + y1) // 2)

    # Each client port: receive and transmit flops, a LUT into each, core-side flops
    for index in range(8):
        rx_clock = "$glbnet$rgmii_rxc[%d]$TRELLIS_IO_IN" % index
        base = "g_client[%d].u_mac." % index
        ctx.flop(base + "u_rx.state", rx_clock, base + "u_rx.next")
        ctx.lut(base + "u_rx.next_LUT4", base + "u_rx.next")
        ctx.flop(base + "u_tx.state", GTX, base + "u_tx.next")
        ctx.lut(base + "u_tx.next_LUT4", base + "u_tx.next")
        ctx.flop(base + "u_rx_fifo.rd_ptr", CORE, base + "u_rx_fifo.rd_next")
        ctx.lut(base + "u_rx_fifo.rd_next_LUT4", base + "u_rx_fifo.rd_next")
        ram = ctx.cell(base + "u_rx_fifo.mem_DP16KD", "DP16KD")
        ctx.connect(ram, "CLKA", rx_clock)
        ctx.connect(ram, "CLKB", CORE)
        ctx.flop("u_resets.g_rgmii[%d].sync" % index, rx_clock)

    # Line ports, with a packer-named carry pair on each receive side
    for index in range(2):
        base = "g_line[%d].u_port." % index
        ctx.flop(base + "u_rx.word", "$glbnet$" + base + "rx_sclk", base + "u_rx.sum")
        ctx.flop(base + "u_rx.lane", "$glbnet$" + base + "rx_sclk")
        ctx.flop(base + "u_tx.word", "$glbnet$" + base + "tx_sclk")
        ctx.flop(base + "u_rx.core_word", CORE, base + "u_rx.core_sum")
        low = ctx.cell("$nextpnr_CCU2C_%d$CCU2_COMB0" % index, "TRELLIS_COMB")
        high = ctx.cell("$nextpnr_CCU2C_%d$CCU2_COMB1" % index, "TRELLIS_COMB")
        ctx.connect(low, "F", base + "u_rx.sum", output=True)
        ctx.connect(low, "FCO", "carry%d" % index, output=True)
        ctx.connect(high, "FCI", "carry%d" % index)
        ctx.connect(high, "F", base + "u_rx.sum_hi", output=True)

    # USB side, with a flop that synthesis named after its pin
    ctx.flop("u_host.u_fifo.state", "$glbnet$usb_clk$TRELLIS_IO_IN")
    ctx.flop("usb_rd_n_TRELLIS_FF_Q", "$glbnet$usb_clk$TRELLIS_IO_IN")
    ctx.flop("u_host.u_cross.core_side", CORE)
    ctx.flop("u_resets.u_usb.sync", "$glbnet$usb_clk$TRELLIS_IO_IN")

    # Trace store: a controller flop, a stream buffer between core and gtx, a pin stage flop
    ctx.flop("u_trace.u_ctrl.state", GTX)
    ctx.flop("u_trace.u_header.wr_ptr", CORE)
    ram = ctx.cell("u_trace.u_header.u_fifo.mem_DP16KD", "DP16KD")
    ctx.connect(ram, "CLKA", CORE)
    ctx.connect(ram, "CLKB", GTX)
    ctx.flop("u_sdram_io.cmd_bits", GTX)
    return ctx


def run(ctx, source=SOURCE):
    namespace = {"ctx": ctx, "__name__": "floorplan"}
    with contextlib.redirect_stdout(io.StringIO()):
        exec(compile(source, str(SCRIPT), "exec"), namespace)
    return namespace


# CHECKS
passed = failed = 0


def check(label, condition):
    global passed, failed
    if condition:
        passed += 1
    else:
        failed += 1
        print("FAIL: " + label)


def run_clean(label, ctx):
    try:
        run(ctx)
    except Exception as error:
        check("%s: %s: %s" % (label, type(error).__name__, error), False)


def expect_error(label, ctx, text, source=SOURCE):
    try:
        run(ctx, source)
    except Exception as error:
        check(label + " (got: %s)" % error, type(error).__name__ == "FloorplanError" and text in str(error))
        check(label + ": nothing constrained", not ctx.constraints)
        return
    check(label + ": no error raised", False)


# Default run: checks only
os.environ.pop("FLOORPLAN_REGIONS", None)
os.environ.pop("FLOORPLAN_ANCHORS", None)
ctx = design()
run_clean("default run", ctx)
check("nothing constrained by default", not ctx.regions and not ctx.constraints
      and not any("BEL" in cell.attrs for cell in ctx.cell_map.values() if cell.type == "DP16KD"))

# Block RAM anchors
os.environ["FLOORPLAN_ANCHORS"] = "1"
ctx = design()
run_clean("anchor run", ctx)
check("no region with anchors only", not ctx.regions and not ctx.constraints)
anchored = {name: ctx.bels[int(cell.attrs["BEL"])] for name, cell in ctx.cell_map.items() if "BEL" in cell.attrs
            and cell.type == "DP16KD"}
check("every client FIFO and trace block RAM fixed", len(anchored) == 9)
check("client 2 block RAM fixed inside client2",
      anchored.get("g_client[2].u_mac.u_rx_fifo.mem_DP16KD", ("", 0, 0))[1:] == (31, 22))
check("trace stream buffer fixed inside trace, row 82",
      anchored.get("u_trace.u_header.u_fifo.mem_DP16KD", ("", 0, 0))[2] == 82
      and 28 <= anchored.get("u_trace.u_header.u_fifo.mem_DP16KD", ("", 0, 0))[1] <= 60)

# Anchors of named regions only
os.environ["FLOORPLAN_ANCHORS"] = "trace"
ctx = design()
run_clean("trace anchor run", ctx)
anchored = [name for name, cell in ctx.cell_map.items() if "BEL" in cell.attrs and cell.type == "DP16KD"]
check("only the trace block RAM fixed", anchored == ["u_trace.u_header.u_fifo.mem_DP16KD"])
os.environ["FLOORPLAN_ANCHORS"] = "trace,nowhere"
expect_error("anchors for an unknown region", design(), "FLOORPLAN_ANCHORS names no region nowhere")
os.environ["FLOORPLAN_ANCHORS"] = "1"

# Region run
os.environ["FLOORPLAN_REGIONS"] = "1"
ctx = design()
run_clean("region run", ctx)
check("14 regions created", len(ctx.regions) == 14)
check("client 0 receive flop in client0", ctx.constraints.get("g_client[0].u_mac.u_rx.state") == "client0")
check("client 0 receive LUT in client0", ctx.constraints.get("g_client[0].u_mac.u_rx.next_LUT4") == "client0")
check("client 5 transmit flop in client5", ctx.constraints.get("g_client[5].u_mac.u_tx.state") == "client5")
check("fixed block RAM left out of the region constraints", "g_client[2].u_mac.u_rx_fifo.mem_DP16KD" not in ctx.constraints)
check("client 2 reset synchronizer in client2", ctx.constraints.get("u_resets.g_rgmii[2].sync") == "client2")
check("core-side FIFO flop left free", "g_client[3].u_mac.u_rx_fifo.rd_ptr" not in ctx.constraints)
check("core-side FIFO LUT left free", "g_client[3].u_mac.u_rx_fifo.rd_next_LUT4" not in ctx.constraints)
check("west receive flop", ctx.constraints.get("g_line[0].u_port.u_rx.word") == "line_west_rx")
check("east transmit flop", ctx.constraints.get("g_line[1].u_port.u_tx.word") == "line_east_tx")
check("line core flop left free", "g_line[1].u_port.u_rx.core_word" not in ctx.constraints)
check("carry pair kept together",
      ctx.constraints.get("$nextpnr_CCU2C_0$CCU2_COMB0") == "line_west_rx"
      and ctx.constraints.get("$nextpnr_CCU2C_0$CCU2_COMB1") == "line_west_rx")
check("USB flop named after its pin", ctx.constraints.get("usb_rd_n_TRELLIS_FF_Q") == "usb")
check("USB core-side flop left free", "u_host.u_cross.core_side" not in ctx.constraints)
check("trace controller flop in trace", ctx.constraints.get("u_trace.u_ctrl.state") == "trace")
check("trace core-side flop left free", "u_trace.u_header.wr_ptr" not in ctx.constraints)

# Carry pair whose first half feeds the core stays free
ctx = design()
ctx.cell_map["g_line[0].u_port.u_rx.word"].ports["CLK"].net.users.clear()
ctx.connect(ctx.cell_map["g_line[0].u_port.u_rx.word"], "CLK", CORE)
run_clean("core carry pair", ctx)
check("core carry pair left free", "$nextpnr_CCU2C_0$CCU2_COMB0" not in ctx.constraints
      and "$nextpnr_CCU2C_0$CCU2_COMB1" not in ctx.constraints)

# Prefix without cells
ctx = design()
for name in [name for name in ctx.cell_map if name.startswith("g_client[5].")]:
    del ctx.cell_map[name]
expect_error("missing client", ctx, "prefix 'g_client[5].u_mac.' matches no cell")

# Region without cells on its clocks
ctx = design()
for name, cell in ctx.cell_map.items():
    if name.startswith(("g_client[4].", "u_resets.g_rgmii[4].")) and "CLK" in cell.ports:
        ctx.connect(cell, "CLK", CORE)
    if name.startswith("g_client[4].") and "CLKA" in cell.ports:
        ctx.connect(cell, "CLKA", CORE)
expect_error("client on the core clock only", ctx, "region client4: no cell on")

# Region too full for its cells
ctx = design()
for bit in range(1700):
    ctx.flop("g_client[2].u_mac.u_rx.wide[%d]" % bit, "$glbnet$rgmii_rxc[2]$TRELLIS_IO_IN")
expect_error("overfull client region", ctx, "region client2: 1703 TRELLIS_FF cells fill")

# Block RAM beyond the region's sites
ctx = design()
for index in range(4):
    ram = ctx.cell("g_client[6].u_mac.u_rx_fifo.extra%d_DP16KD" % index, "DP16KD")
    ctx.connect(ram, "CLKA", "$glbnet$rgmii_rxc[6]$TRELLIS_IO_IN")
expect_error("block RAM overfill", ctx, "region client6: 5 DP16KD cells fill")

# Pin missing from the placement
expect_error("missing pin", design(skip={"usb_d[3]"}), "region usb: no site for pins usb_d[3]")

# Pins far from their region
ctx = design()
for index in range(4):
    ctx.cell_map["line_rx_d[%d]$tr_io" % index].attrs["BEL"] = "X126/Y80/PIOA"
expect_error("pins far from region", ctx, "region line_west_rx")

# Overlapping regions and a region off the device
expect_error("overlap", design(), "regions client6 and client7 overlap",
             SOURCE.replace("client_region(7, 109, 121)", "client_region(7, 105, 121)"))
expect_error("off the device", design(), "region line_west_rx (1, 24, 22, 99) lies outside",
             SOURCE.replace("(1, 24, 22, 47)", "(1, 24, 22, 99)"))

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed or not passed else 0)
