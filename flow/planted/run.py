#!/usr/bin/env python3
"""Apply each planted fault in a copy of the tree and require a check to fail."""
import argparse
import fnmatch
import shutil
import subprocess
import sys
from pathlib import Path


def load_checks(path):
    checks = []
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            pattern, command = line.split(None, 1)
            checks.append((pattern, command))
    return checks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default="tests/cases/planted.tsv")
    parser.add_argument("--checks", default="flow/planted/checks.txt")
    parser.add_argument("--work", default="build/planted")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    rows = [line.split("\t") for line in Path(args.table).read_text().splitlines()[1:] if line.strip()]
    checks = load_checks(args.checks)
    if len(rows) < 3:
        print("planted: fewer than three rows in %s" % args.table)
        return 1

    work = Path(args.work)
    caught = missed = 0
    for ident, file, line, operator, before, after in rows:
        commands = [command for pattern, command in checks if fnmatch.fnmatch(file, pattern)]
        if not commands:
            print("planted %s: no check is mapped to %s" % (ident, file))
            missed += 1
            continue

        copy = work / ident
        if copy.exists():
            shutil.rmtree(copy)
        shutil.copytree(".", copy, symlinks=True,
                        ignore=shutil.ignore_patterns(".git", "build"))
        target = copy / file
        lines = target.read_text().splitlines(keepends=True)
        index = int(line) - 1
        if index >= len(lines) or lines[index].strip() != before:
            # A line that only moved is found again by its text, if it is unique.
            matches = [i for i, text in enumerate(lines) if text.strip() == before]
            if len(matches) != 1:
                print("planted %s: line %s of %s is gone, the row must be redrawn" % (ident, line, file))
                missed += 1
                continue
            print("planted %s: line %s of %s has moved to line %d" % (ident, line, file, matches[0] + 1))
            index = matches[0]
        indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
        lines[index] = indent + after + "\n"
        target.write_text("".join(lines))

        if file.endswith(".sv"):
            build = subprocess.run(
                "yosys -q -p \"read_slang -D SYNTHESIS $(make -s print-design-files) -v "
                "$(yosys-config --datdir)/ecp5/cells_bb.v --top proto_top\"",
                shell=True, cwd=copy, executable="/bin/bash", capture_output=True)
            if build.returncode != 0:
                print("planted %s: does not build, the row must be removed" % ident)
                missed += 1
                continue

        verdict = None
        for command in commands:
            log = copy / "planted.log"
            try:
                result = subprocess.run(command, shell=True, cwd=copy, executable="/bin/bash",
                                        stdout=open(log, "a"), stderr=subprocess.STDOUT, timeout=args.timeout)
                if result.returncode != 0:
                    verdict = command
                    break
            except subprocess.TimeoutExpired:
                verdict = command + " (time-out)"
                break
        if verdict:
            print("planted %s (%s, %s:%s): caught by %s" % (ident, operator, file, line, verdict))
            caught += 1
        else:
            print("planted %s (%s, %s:%s): MISSED" % (ident, operator, file, line))
            missed += 1

    print("planted faults: %d caught, %d missed" % (caught, missed))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
