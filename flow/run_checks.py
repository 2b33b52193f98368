#!/usr/bin/env python3
"""Run the CI checks in parallel and print one line per check."""
import argparse
import concurrent.futures
import os
import subprocess
import sys
import time
from pathlib import Path


# Each check runs as if started from a shell, so variables given to an outer
# make never reach the unit makefiles
ENVIRONMENT = {key: value for key, value in os.environ.items()
               if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}


def run(name, command, log_dir, timeout):
    log = log_dir / (name + ".log")
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, executable="/bin/bash", env=ENVIRONMENT)
            status = "pass" if result.returncode == 0 else "FAIL (exit %d)" % result.returncode
        except subprocess.TimeoutExpired:
            status = "FAIL (time-out after %d s)" % timeout
    return name, status, time.time() - start, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", default="flow/checks.txt")
    parser.add_argument("--logs", default="build/ci")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("only", nargs="*")
    args = parser.parse_args()

    log_dir = Path(args.logs)
    log_dir.mkdir(parents=True, exist_ok=True)
    checks = []
    for line in Path(args.list).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name, timeout, command = line.split(None, 2)
        if args.only and name not in args.only:
            continue
        checks.append((name, command, int(timeout)))
    if not checks:
        print("no checks selected")
        print("0 passed, 1 failed")
        return 1

    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, name, command, log_dir, timeout) for name, command, timeout in checks]
        for future in concurrent.futures.as_completed(futures):
            name, status, seconds, log = future.result()
            print("%-24s %-28s %6.0f s  %s" % (name, status, seconds, log), flush=True)
            if status != "pass":
                failed.append((name, log))

    for name, log in failed:
        print("\n--- tail of %s ---" % log)
        print("".join(open(log, errors="replace").readlines()[-40:]))
    print("%d passed, %d failed" % (len(checks) - len(failed), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
