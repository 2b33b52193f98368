#!/usr/bin/env python3
import argparse
import csv
import re
from pathlib import Path

HERE = Path(__file__).resolve().parent

# Inner width of each two-dimensional port, flattened by synthesis as outer * width + inner
INNER_WIDTH = {"rgmii_rxd": 4, "rgmii_txd": 4, "line_tx_d": 5, "line_rx_d": 5}

# Clocks by source: ports first, then internal nets that synthesis keeps by name
PORT_CLOCKS = [
    ("ref_clk_w", 25.0),
    ("ref_clk_e", 25.0),
] + [(f"rgmii_rxc[{c}]", 125.0) for c in range(8)] + [
    ("line_rx_clk[0]", 250.0),
    ("line_rx_clk[1]", 250.0),
    ("usb_clk", 60.0),
]

NET_CLOCKS = [
    ("clk_core", 50.0),
    ("clk_gtx", 125.0),
    ("u_plls.tx_eclk_w", 250.0),
    ("u_plls.tx_eclk_e", 250.0),
    ("g_line[0].u_port.tx_sclk", 125.0),
    ("g_line[1].u_port.tx_sclk", 125.0),
    ("g_line[0].u_port.rx_sclk", 125.0),
    ("g_line[1].u_port.rx_sclk", 125.0),
]


def flat_name(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]\[(\d+)\]", port)
    if not match:
        return port
    name, outer, inner = match.group(1), int(match.group(2)), int(match.group(3))
    return f"{name}[{outer * INNER_WIDTH[name] + inner}]"


def main():
    parser = argparse.ArgumentParser(description="Write the LPF of proto_top from the pin plan.")
    parser.add_argument("--pins", default=HERE / "pins.csv")
    parser.add_argument("--banks", default=HERE / "banks.csv")
    parser.add_argument("--out", default=HERE.parent.parent / "constraints" / "proto_top.lpf")
    args = parser.parse_args()

    with open(args.pins, newline="") as handle:
        pins = list(csv.DictReader(handle))
    with open(args.banks, newline="") as handle:
        banks = list(csv.DictReader(handle))

    lines = ["BLOCK RESETPATHS;", "BLOCK ASYNCPATHS;", ""]

    lines.append("# CLOCKS")
    for port, mhz in PORT_CLOCKS:
        lines.append(f'FREQUENCY PORT "{port}" {mhz:.1f} MHZ;')
    for net, mhz in NET_CLOCKS:
        lines.append(f'FREQUENCY NET "{net}" {mhz:.1f} MHZ;')
    lines.append("")

    lines.append("# BANKS")
    for bank in banks:
        lines.append(f'BANK {bank["bank"]} VCCIO {bank["vccio"]} V;')
    lines.append("")

    group = None
    for pin in pins:
        interface = pin["port"].split("_")[0].split("[")[0].upper()
        if interface != group:
            lines.append(f"# {interface}")
            group = interface
        name = flat_name(pin["port"])
        lines.append(f'LOCATE COMP "{name}" SITE "{pin["ball"]}";')
        lines.append(f'IOBUF PORT "{name}" IO_TYPE={pin["io_type"]};')

    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
