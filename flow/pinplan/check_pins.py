#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"

VCCIO_OF = {"LVCMOS25": "2.5", "LVDS": "2.5", "LVCMOS33": "3.3"}
LVDS_BANKS = {2, 3, 6, 7}
INNER_WIDTH = {"rgmii_rxd": 4, "rgmii_txd": 4, "line_tx_d": 5, "line_rx_d": 5}


def expected_ports(interface_rst):
    # Port table of the interface document, one entry per flattened bit
    ports = {}
    for line in Path(interface_rst).read_text().splitlines():
        match = re.match(r"^(\w+)((?:\[\d+:0\])*)\s+(in|out|inout)\s+(\d+)\s", line)
        if not match:
            continue
        name, dims = match.group(1), re.findall(r"\[(\d+):0\]", match.group(2))
        count, pins = 1, int(match.group(4))
        for dim in dims:
            count *= int(dim) + 1
        # Line pairs count two pins a bit
        if count != pins and not (name.startswith("line_") and count * 2 == pins):
            raise SystemExit(f"interface table: {name} has {count} bits but {pins} pins")
        ports[name] = count
    return ports


def required_bank(name, index):
    if name in ("ref_clk_w",):
        return {0}
    if name in ("ref_clk_e", "board_rst_n", "led") or name.startswith("usb_"):
        return {3}
    if name.startswith("rgmii_"):
        width = INNER_WIDTH.get(name, 1)
        return {0} if index // width < 4 else {1}
    if name.startswith("phy_"):
        return {0}
    if name.startswith("line_"):
        width = INNER_WIDTH.get(name, 1)
        return {7} if index // width == 0 else {2}
    if name in ("sdram_dq", "sdram_dqm"):
        return {6}
    if name.startswith("sdram_"):
        return {4}
    return set()


def main():
    parser = argparse.ArgumentParser(description="Check the proto_top LPF against the package database.")
    parser.add_argument("--lpf", default=ROOT / "constraints" / "proto_top.lpf")
    parser.add_argument("--iodb", default=IODB)
    parser.add_argument("--interface", default=ROOT / "doc" / "interface.rst")
    parser.add_argument("--package", default="CABGA756")
    args = parser.parse_args()

    if not Path(args.iodb).is_file():
        print(f"FAIL cannot read {args.iodb}")
        return 1

    database = json.load(open(args.iodb))
    package = database["packages"][args.package]
    metadata = {(m["col"], m["row"], m["pio"]): m for m in database["pio_metadata"]}
    site_of = {(v["col"], v["row"], v["pio"]): ball for ball, v in package.items()}

    # LPF
    locate, io_type, vccio = {}, {}, {}
    for line in Path(args.lpf).read_text().splitlines():
        if m := re.match(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";', line):
            if m.group(1) in locate:
                print(f"FAIL {m.group(1)} located twice")
            locate[m.group(1)] = m.group(2)
        elif m := re.match(r'IOBUF PORT "([^"]+)" IO_TYPE=(\w+)', line):
            io_type[m.group(1)] = m.group(2)
        elif m := re.match(r"BANK (\d+) VCCIO ([\d.]+) V;", line):
            vccio[int(m.group(1))] = m.group(2)

    failures = []
    checks = 0

    def check(condition, message):
        nonlocal checks
        checks += 1
        if not condition:
            failures.append(message)

    # EVERY PIN OF THE INTERFACE
    ports = expected_ports(args.interface)
    wanted = set()
    for name, count in ports.items():
        for index in range(count):
            wanted.add(f"{name}[{index}]" if count > 1 else name)
    check(len(wanted) == 202, f"interface lists {len(wanted)} port bits, expected 202")
    for port in sorted(wanted):
        check(port in locate, f"{port} has no LOCATE")
        check(port in io_type, f"{port} has no IO_TYPE")
    for port in sorted(set(locate) - wanted):
        check(False, f"{port} is located but is not a pin of proto_top")

    # BALLS
    used = {}
    for port, ball in sorted(locate.items()):
        if ball not in package:
            check(False, f"{port}: ball {ball} is not in {args.package}")
            continue
        site = package[ball]
        meta = metadata[(site["col"], site["row"], site["pio"])]
        bank, function = meta["bank"], meta.get("function", "")
        name = port.split("[")[0]
        index = int(port.split("[")[1].rstrip("]")) if "[" in port else 0
        kind = io_type.get(port, "")

        check(ball not in used, f"{port}: ball {ball} also used by {used.get(ball)}")
        used[ball] = port

        banks = required_bank(name, index)
        check(bank in banks, f"{port}: ball {ball} is in bank {bank}, plan needs {sorted(banks)}")

        # Bank voltage against the I/O standard
        check(kind in VCCIO_OF, f"{port}: unknown IO_TYPE {kind}")
        check(vccio.get(bank) == VCCIO_OF.get(kind),
              f"{port}: {kind} needs VCCIO {VCCIO_OF.get(kind)} but bank {bank} is {vccio.get(bank)}")

        # Clock inputs
        if name.startswith("ref_clk"):
            check("GPLL" in function and "T_IN" in function, f"{port}: ball {ball} is not a PLL input ({function})")
        if name in ("line_rx_clk", "usb_clk"):
            check(function.startswith("PCLKT"), f"{port}: ball {ball} is not a PCLK input ({function})")
        if name == "rgmii_rxc":
            check(function.startswith("PCLKT") or function.startswith("GR_PCLK"),
                  f"{port}: ball {ball} is not a PCLK or GR_PCLK input ({function})")

        # Differential pairs on the true pin of an A/B pair
        if kind == "LVDS":
            check(bank in LVDS_BANKS, f"{port}: LVDS in bank {bank}")
            check(site["pio"] == "A", f"{port}: ball {ball} is PIO {site['pio']}, LVDS needs the A pin")
            complement = site_of.get((site["col"], site["row"], "B"))
            check(complement is not None, f"{port}: ball {ball} has no bonded B pin")
            if complement:
                check(complement not in used.values() and complement not in locate.values(),
                      f"{port}: complement {complement} is used by another port")
                used[complement] = port

    # BANK VOLTAGES
    for bank, volts in vccio.items():
        kinds = {io_type[p] for p, b in locate.items() if b in package and p in io_type
                 and metadata[(package[b]["col"], package[b]["row"], package[b]["pio"])]["bank"] == bank}
        check(all(VCCIO_OF.get(k) == volts for k in kinds), f"bank {bank} at {volts} V holds {sorted(kinds)}")

    for message in failures:
        print(f"FAIL {message}")
    print(f"{checks - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
