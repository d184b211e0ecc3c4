#!/usr/bin/env python3
"""Fails on negative slack or router violations of a level that signoff/pending does not list.

Negative slack is listed by the level's sign-off row (LEVEL:slack) or, where sign-off
meets timing but the flow's own report on the router's extraction does not, by a row
flow_slack_LEVEL, which sign-off takes as a project item."""
import argparse
import pathlib
import re
import sys


def pending_keys(path):
    keys = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, level, check):
    for key in keys:
        parts = key.split(":")
        if len(parts) >= 2 and parts[0] in (level, "*") and parts[1] == check:
            return True
    return False


def stage_slacks(text):
    """Setup and hold worst slack of every corner in 'stage ... corner ...' lines, last stage wins."""
    slacks = {}
    for match in re.finditer(r"^stage (\S+) corner (\S+) setup_wns_ps (\S+) setup_tns_ps \S+ hold_wns_ps (\S+)", text, re.M):
        stage, corner, setup, hold = match.groups()
        slacks[corner] = (stage, float(setup), float(hold))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--level", action="append", nargs=3, metavar=("NAME", "TIMING", "ROUTE_LOG"),
                        help="level name, placed timing report or stage report log, router log or -")
    args = parser.parse_args()
    keys = pending_keys(args.pending) if pathlib.Path(args.pending).exists() else []
    failures = []

    for name, timing, route_log in args.level:
        missing = [path for path in (timing, route_log) if path != "-" and not pathlib.Path(path).exists()]
        if missing:
            failures.append(f"{name}: {' and '.join(missing)} missing")
            continue
        text = pathlib.Path(timing).read_text()
        slacks = stage_slacks(text)
        if not slacks:
            setup = re.search(r"^worst slack max (\S+)", text, re.M)
            hold = re.search(r"^worst slack min (\S+)", text, re.M)
            if not setup or not hold:
                failures.append(f"{name}: no slack figures in {timing}")
                continue
            slacks["slow"] = ("place", float(setup.group(1)), float(hold.group(1)))
        for corner, (stage, setup, hold) in sorted(slacks.items()):
            print(f"{name} {stage} {corner}: setup {setup:+.1f} ps, hold {hold:+.1f} ps")
            if (setup < 0 or hold < 0) and not listed(keys, name, "slack") and f"flow_slack_{name}" not in keys:
                failures.append(f"{name}: negative slack at {stage} ({corner}) not listed in {args.pending}")
        if route_log != "-":
            counts = re.findall(r"Number of violations = (\d+)", pathlib.Path(route_log).read_text())
            if not counts:
                failures.append(f"{name}: no router violation count in {route_log}")
            else:
                print(f"{name} router violations: {counts[-1]}")
                if int(counts[-1]) and not listed(keys, name, "routing"):
                    failures.append(f"{name}: {counts[-1]} router violations not listed in {args.pending}")

    for failure in failures:
        print("FAIL", failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
