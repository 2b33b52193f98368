#!/usr/bin/env python3
"""Structural check of the subsystem boundary on an elaborated netlist."""
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

WRAPPERS = ("psx_sram_1r1w", "psx_regfile_1r1w", "psx_clkgate")

# Clock pins of the internal cells that hold state
CLOCK_PORTS = {
    "$dff": ["CLK"], "$dffe": ["CLK"], "$adff": ["CLK"], "$adffe": ["CLK"],
    "$sdff": ["CLK"], "$sdffe": ["CLK"], "$sdffce": ["CLK"], "$dffsr": ["CLK"],
    "$dffsre": ["CLK"], "$aldff": ["CLK"], "$aldffe": ["CLK"],
    "$memrd": ["CLK"], "$memrd_v2": ["CLK"], "$memwr": ["CLK"], "$memwr_v2": ["CLK"],
    "$mem": ["RD_CLK", "WR_CLK"], "$mem_v2": ["RD_CLK", "WR_CLK"],
}
FORBIDDEN = ("$dlatch", "$adlatch", "$dlatchsr", "$sr", "$_DLATCH_", "$_SR_")


def wrapper_of(cell_type):
    name = cell_type.lstrip("\\")
    name = re.sub(r"^\$paramod\$[0-9a-f]+\\", "", name)
    name = re.sub(r"^\$paramod\\", "", name)
    for wrapper in WRAPPERS:
        if name == wrapper or name.startswith(wrapper + "$") or name.startswith(wrapper + "\\"):
            return wrapper
    return None


def memory_clocked(cell):
    # Asynchronous read ports of a $mem cell have no clock
    params = cell.get("parameters", {})
    enable = params.get("RD_CLK_ENABLE", "")
    return "1" in str(enable)


def check(netlist, top):
    errors = []
    module = netlist["modules"][top]
    ports = module["ports"]
    if "clk" not in ports:
        return ["top %s has no clk port" % top]
    clock_bits = set(ports["clk"]["bits"])

    # Clock-gate outputs driven from the subsystem clock are also legal clocks
    for name, cell in module["cells"].items():
        if wrapper_of(cell["type"]) == "psx_clkgate":
            if set(cell["connections"].get("clk", [])) <= set(ports["clk"]["bits"]):
                clock_bits |= set(cell["connections"].get("gated_clk", []))
            else:
                errors.append("clock gate %s is not fed by clk" % name)

    for name, cell in module["cells"].items():
        kind = cell["type"]
        wrapper = wrapper_of(kind)
        if wrapper:
            pins = cell["connections"].get("clk")
            if pins is None:
                errors.append("wrapper %s (%s) has no clk pin" % (name, wrapper))
            elif not set(pins) <= clock_bits:
                errors.append("wrapper %s (%s) is clocked by a derived signal" % (name, wrapper))
            continue
        if not kind.startswith("$"):
            errors.append("device primitive or unknown cell %s of type %s outside the wrappers" % (name, kind))
            continue
        if kind.startswith(FORBIDDEN):
            errors.append("latch %s of type %s" % (name, kind))
            continue
        for pin in CLOCK_PORTS.get(kind, []):
            if kind in ("$mem", "$mem_v2") and pin == "RD_CLK" and not memory_clocked(cell):
                continue
            bits = set(b for b in cell["connections"].get(pin, []) if b not in ("0", "1", "x"))
            if not bits:
                continue
            if not bits <= clock_bits:
                errors.append("%s %s is clocked by a signal other than clk" % (kind, name))
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="psx_subsys")
    parser.add_argument("--json", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    script = (Path(__file__).parent / "elaborate.ys").read_text()
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    script = script.replace("{DATDIR}", datdir)
    script = script.replace("{FILES}", " ".join(args.files)).replace("{TOP}", args.top).replace("{JSON}", args.json)
    script_path = Path(args.json).with_suffix(".ys")
    script_path.write_text(script)
    result = subprocess.run(["yosys", "-q", "-s", str(script_path)], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:], result.stderr[-4000:])
        print("boundary check: FAIL (elaboration failed)")
        return 1

    netlist = json.loads(Path(args.json).read_text())
    if args.top not in netlist.get("modules", {}):
        print("boundary check: FAIL (top %s missing from netlist)" % args.top)
        return 1
    errors = check(netlist, args.top)
    cells = len(netlist["modules"][args.top]["cells"])
    for line in errors:
        print("  " + line)
    verdict = "FAIL" if errors else "PASS"
    print("boundary check: %s (%s, %d cells, %d faults)" % (verdict, args.top, cells, len(errors)))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
