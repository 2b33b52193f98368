#!/usr/bin/env python3
"""Draw planted faults: a random line of a random file, a fault from a fixed list."""
import argparse
import random
import re
from pathlib import Path

TABLE = Path("tests/cases/planted.tsv")
HEADER = "id\tfile\tline\toperator\tbefore\tafter\n"


def negate_if(text):
    match = re.search(r"\bif \((.*)\)", text)
    if match and match.group(1).count("(") == match.group(1).count(")"):
        return text[:match.start()] + "if (!(" + match.group(1) + "))" + text[match.end():]
    return None


def swap_logic(text):
    if "&&" in text:
        return text.replace("&&", "||", 1)
    if "||" in text:
        return text.replace("||", "&&", 1)
    return None


def swap_equality(text):
    if " == " in text:
        return text.replace(" == ", " != ", 1)
    if " != " in text:
        return text.replace(" != ", " == ", 1)
    return None


def shift_bound(text):
    # Only comparisons inside a condition: "<=" there could be an assignment
    match = re.search(r"\bif \((.*)\)", text)
    if not match:
        return None
    condition = match.group(1)
    for before, after in ((" >= ", " > "), (" > ", " >= "), (" < ", " <= ")):
        if before in condition:
            changed = condition.replace(before, after, 1)
            return text[:match.start(1)] + changed + text[match.end(1):]
    return None


def bump_constant(text):
    match = re.search(r"(\d+)'d(\d+)", text)
    if match and "localparam" not in text:
        return text[:match.start()] + "%s'd%d" % (match.group(1), int(match.group(2)) + 1) + text[match.end():]
    return None


def clear_assignment(text):
    match = re.match(r"(\s*\w[\w\[\]\.]*\s*<=\s*)([^;]+);(.*)$", text)
    if match and match.group(2).strip() not in ("'0", "1'b0", "0"):
        return match.group(1) + "'0;" + match.group(3)
    return None


def move_site(text):
    match = re.search(r'SITE "([A-Z]+)(\d+)"', text)
    if match:
        return text[:match.start()] + 'SITE "%s%d"' % (match.group(1), int(match.group(2)) + 1) + text[match.end():]
    return None


def change_standard(text):
    for before, after in (("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25"), ("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"),
                          ("IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33")):
        if before in text:
            return text.replace(before, after, 1)
    return None


def halve_frequency(text):
    match = re.search(r"FREQUENCY (PORT|NET) (\S+) ([\d.]+) MHZ", text, re.IGNORECASE)
    if match:
        value = float(match.group(3)) / 2
        return text[:match.start(3)] + ("%g" % value) + text[match.end(3):]
    return None


RTL_OPERATORS = {
    "negate-if": negate_if,
    "swap-logic": swap_logic,
    "swap-equality": swap_equality,
    "shift-bound": shift_bound,
    "bump-constant": bump_constant,
    "clear-assignment": clear_assignment,
}
CONSTRAINT_OPERATORS = {
    "move-site": move_site,
    "change-standard": change_standard,
    "halve-frequency": halve_frequency,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--count", type=int, default=1)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    rows = TABLE.read_text().splitlines()[1:] if TABLE.exists() else []
    next_id = len(rows) + 1
    generator = random.Random(args.seed)
    added = []
    attempts = 0
    while len(added) < args.count and attempts < 10000:
        attempts += 1
        path = Path(generator.choice(args.files))
        operators = CONSTRAINT_OPERATORS if path.suffix == ".lpf" else RTL_OPERATORS
        lines = path.read_text().splitlines()
        number = generator.randrange(len(lines))
        text = lines[number]
        if text.strip().startswith(("//", "#")) or not text.strip():
            continue
        name = generator.choice(sorted(operators))
        mutated = operators[name](text)
        if mutated is None or mutated == text:
            continue
        added.append("%d\t%s\t%d\t%s\t%s\t%s" % (next_id, path, number + 1, name, text.strip(), mutated.strip()))
        next_id += 1

    with open(TABLE, "a" if TABLE.exists() else "w") as handle:
        if not rows and handle.tell() == 0:
            handle.write(HEADER)
        for row in added:
            handle.write(row + "\n")
            print(row)


if __name__ == "__main__":
    main()
