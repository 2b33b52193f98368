#!/usr/bin/env python3
"""Summarise a nextpnr run: finish, fmax per clock against target, hold, utilisation."""
import re
import subprocess
import sys
from pathlib import Path


def main(out):
    out = Path(out)
    log = out / "nextpnr.log"
    if not log.exists():
        print("report: FAIL (no nextpnr.log in %s)" % out)
        return 1
    text = log.read_text(errors="replace").splitlines()
    finished = any("Program finished normally" in line for line in text)

    # Last group of fmax lines is the routed figure
    groups, current = [], []
    for line in text:
        match = re.search(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", line)
        if match:
            current.append((match.group(1), float(match.group(2)), match.group(3), float(match.group(4))))
        elif current:
            groups.append(current)
            current = []
    if current:
        groups.append(current)
    routed = [line for line in text if "Routing complete" in line or "router2 time" in line.lower()]
    clocks = groups[-1] if groups else []

    hold = [line for line in text if "Hold/min time violation" in line]
    utilisation = []
    for index, line in enumerate(text):
        if "Device utilisation:" in line:
            for row in text[index + 1:index + 40]:
                match = re.match(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", row)
                if match and match.group(1) in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD",
                                                 "TRELLIS_IO", "DCCA", "EHXPLLL", "MULT18X18D"):
                    utilisation.append("%-13s %6s / %6s  %3s%%" % match.groups())
            break

    lines = ["run: %s" % out, "finished: %s" % ("yes" if finished else "NO"),
             "routed figures: %s" % ("yes" if finished and routed else "placer estimate only")]
    lines.append("utilisation:")
    lines += ["  " + row for row in utilisation]
    lines.append("clocks (MHz):")
    for name, fmax, verdict, target in clocks:
        lines.append("  %-45s %8.2f  target %7.2f  %s" % (name.replace("$glbnet$", ""), fmax, target, verdict))
    crossings = {}
    for line in text:
        match = re.search(r"Max delay (\S+ \S+|<async>)\s+-> (\S+ \S+|<async>)\s+: ([\d.]+) ns", line)
        if match:
            crossings[(match.group(1), match.group(2))] = float(match.group(3))
    lines.append("clock crossings, worst routed delay (ns):")
    for (source, target), delay in sorted(crossings.items()):
        lines.append("  %-45s -> %-45s %6.2f" % (source.replace("$glbnet$", ""), target.replace("$glbnet$", ""), delay))
    lines.append("hold violations reported: %d" % len(hold))
    lines += ["  " + row for row in hold[:10]]
    met = finished and clocks and all(verdict == "PASS" for _, _, verdict, _ in clocks) and not hold
    lines.append("verdict: %s" % ("all clocks met, hold met" if met else "NOT MET"))
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    routed_json = out / "routed.json"
    if routed_json.exists():
        subprocess.run([sys.executable, str(Path(__file__).parent / "placement_png.py"),
                        str(routed_json), str(out / "placement.png")], check=False)
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
