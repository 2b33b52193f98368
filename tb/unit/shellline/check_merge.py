import argparse
import collections
import glob
import json
import re
import sys

parser = argparse.ArgumentParser(description="Fail when synthesis shared a flop between two shell units")
parser.add_argument("netlist", help="Yosys JSON of proto_top")
parser.add_argument("--rtl", default="rtl/shell", help="folder of the shell RTL, for its port names")
args = parser.parse_args()

# Register names of the shell: targets of a nonblocking assignment that are
# never driven by an assign or a port, so that a net seen under several
# names through ports and wires is not taken for a register
registers = set()
wires = set()
for path in glob.glob(f"{args.rtl}/*.sv"):
    for line in open(path):
        port = re.match(r"\s*(input|output|inout)\s+(wire|logic)?\s*(\[[^\]]*\]\s*)*(\w+)", line)
        if port:
            wires.add(port.group(4))
        driven = re.match(r"\s*assign\s+(\w+)", line)
        if driven:
            wires.add(driven.group(1))
        for target in re.findall(r"(\w+)\s*(?:\[[^\]]*\])?\s*<=", line):
            registers.add(target)
        for group in re.findall(r"\{([\w\s,]+)\}\s*<=", line):
            registers.update(name.strip() for name in group.split(","))
registers -= wires
if not registers:
    sys.exit(f"no registers found under {args.rtl}")

top = json.load(open(args.netlist))["modules"]["proto_top"]
names = collections.defaultdict(set)
for name, net in top["netnames"].items():
    if name.startswith("$"):
        continue
    for bit in net["bits"]:
        if isinstance(bit, int):
            names[bit].add(re.sub(r"\[\d+\]$", "", name))

# A flop whose output holds registers of two units (g_client[0] and
# g_client[1], say) was merged across them
generated = re.compile(r"_(LUT4|TRELLIS|CCU2C|DPR16X4|DP16KD)")
flops = 0
shared = []
for cell in top["cells"].values():
    if cell["type"] != "TRELLIS_FF":
        continue
    flops += 1
    held = sorted(n for n in names.get(cell["connections"]["Q"][0], ())
                  if "." in n and n.split(".")[-1] in registers and not generated.search(n))
    if len({n.split(".")[0] for n in held}) > 1:
        shared.append(held)

for held in shared:
    print("FAIL shared flop: " + " | ".join(held))
print(f"{flops} flops, {len(shared)} shared between units")
if flops == 0:
    sys.exit("no flops in the netlist")
sys.exit(1 if shared else 0)
