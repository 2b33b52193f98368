#!/usr/bin/env python3
"""Copy a synthesized netlist and add nextpnr settings to its top module.

nextpnr-ecp5 0.11.1 reads the "settings" object of the top module of its
JSON input into its context, which is the only way to reach the router2
settings (router2/...) that have no command-line option.
"""
import argparse
import json
import sys


# Yosys writes the top attribute as a string of bits
def is_top(value):
    text = str(value)
    return int(text, 2 if set(text) <= {"0", "1"} else 10) != 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("settings", nargs="+", help="NAME=VALUE")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    tops = [name for name, module in design.get("modules", {}).items()
            if is_top(module.get("attributes", {}).get("top", "0"))]
    if len(tops) != 1:
        sys.exit("netlist_settings: expected one top module in %s, found %d" % (args.netlist, len(tops)))
    settings = design["modules"][tops[0]].setdefault("settings", {})
    for item in args.settings:
        name, sep, value = item.partition("=")
        if not sep or not name or not value:
            sys.exit("netlist_settings: setting '%s' is not NAME=VALUE" % item)
        settings[name] = value
    with open(args.out, "w") as handle:
        json.dump(design, handle)
    print("netlist_settings: %s with %s" % (args.out, ", ".join(args.settings)))


if __name__ == "__main__":
    main()
