#!/usr/bin/env python3
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CHECKER = ROOT / "flow" / "pinplan" / "check_pins.py"
LPF = (ROOT / "constraints" / "proto_top.lpf").read_text()


def relocate(text, port, ball):
    return re.sub(rf'(LOCATE COMP "{re.escape(port)}" SITE ")[^"]+', rf"\g<1>{ball}", text)


def site(text, port):
    return re.search(rf'LOCATE COMP "{re.escape(port)}" SITE "([^"]+)"', text).group(1)


# Each plant breaks one rule of the pin plan
PLANTS = {
    "clean plan": (LPF, 0),
    "receive clock off a PCLK pin": (relocate(LPF, "rgmii_rxc[0]", "A4"), 1),
    "LVDS lane off an A pin": (relocate(LPF, "line_tx_d[0]", "C1"), 1),
    "ball missing from the package": (relocate(LPF, "usb_rd_n", "Z99"), 1),
    "SDRAM address in the data bank": (relocate(LPF, "sdram_a[0]", "N1"), 1),
    "3.3 V standard in a 2.5 V bank": (LPF.replace('IOBUF PORT "phy_mdc" IO_TYPE=LVCMOS25', 'IOBUF PORT "phy_mdc" IO_TYPE=LVCMOS33'), 1),
    "two ports on one ball": (relocate(LPF, "usb_d[0]", site(LPF, "usb_d[1]")), 1),
    "pin without LOCATE": (re.sub(r'LOCATE COMP "led\[2\]"[^\n]*\n', "", LPF), 1),
    "reference off the PLL input": (relocate(LPF, "ref_clk_w", "A4"), 1),
    "line port in the other bank": (relocate(LPF, "line_rx_d[3]", site(LPF, "line_rx_d[8]")), 1),
}

passed = failed = 0
with tempfile.TemporaryDirectory() as scratch:
    for name, (text, want_fail) in PLANTS.items():
        lpf = Path(scratch) / "plant.lpf"
        lpf.write_text(text)
        if text == LPF and want_fail:
            print(f"FAIL {name}: plant did not change the LPF")
            failed += 1
            continue
        result = subprocess.run([sys.executable, str(CHECKER), "--lpf", str(lpf)], capture_output=True, text=True)
        caught = result.returncode != 0
        if caught == bool(want_fail):
            passed += 1
            first = next((l for l in result.stdout.splitlines() if l.startswith("FAIL")), "clean")
            print(f"ok   {name}: {first}")
        else:
            failed += 1
            print(f"FAIL {name}: checker exit {result.returncode}\n{result.stdout}")

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
