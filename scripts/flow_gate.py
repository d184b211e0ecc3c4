#!/usr/bin/env python3
"""Fails on negative slack or router violations of a level beyond what signoff/pending lists.

Negative slack is listed by the level's sign-off row (LEVEL:slack) or, where sign-off
meets timing but the flow's own report on the router's extraction does not, by a row
flow_slack_LEVEL, which sign-off takes as a project item. Router violations are listed
by a row LEVEL:routing. A row waives no whole check: it holds its figures, and a report
worse than them fails.

  slack rows    "floor CORNER setup|hold VALUE ps", once for each corner and check that
                the row lists; a negative slack of a corner and check that the row gives
                no floor for fails, and so does one below its floor
  routing rows  "ceiling N router violations"; more violations than N fail
"""
import argparse
import pathlib
import re
import sys

FLOOR = re.compile(r"\bfloor (\S+) (setup|hold) (-?\d+(?:\.\d+)?) ps\b")
CEILING = re.compile(r"\bceiling (\d+) router violations\b")


def pending_rows(path):
    """Key and reason of every row."""
    rows = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            key, _, reason = line.partition(" ")
            rows.append((key, reason.strip()))
    return rows


def level_rows(rows, level, check):
    """Rows LEVEL:check (or *:check), with flow_slack_LEVEL among the slack rows."""
    found = []
    for key, reason in rows:
        parts = key.split(":")
        if len(parts) >= 2 and parts[0] in (level, "*") and parts[1] == check:
            found.append((key, reason))
        elif check == "slack" and key == f"flow_slack_{level}":
            found.append((key, reason))
    return found


def floors(rows):
    """The lowest slack each row allows: {(corner, 'setup'|'hold'): value}; -inf is never given."""
    result = {}
    for _, reason in rows:
        for corner, check, value in FLOOR.findall(reason):
            key = (corner, check)
            result[key] = min(result.get(key, float(value)), float(value))
    return result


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
    rows = pending_rows(args.pending) if pathlib.Path(args.pending).exists() else []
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
        slack_rows = level_rows(rows, name, "slack")
        floor = floors(slack_rows)
        if slack_rows and not floor:
            failures.append(f"{name}: {', '.join(key for key, _ in slack_rows)} in {args.pending} "
                            "gives no floor figure")
        for corner, (stage, setup, hold) in sorted(slacks.items()):
            print(f"{name} {stage} {corner}: setup {setup:+.1f} ps, hold {hold:+.1f} ps")
            for check, value in (("setup", setup), ("hold", hold)):
                if value >= 0:
                    continue
                listed = floor.get((corner, check))
                if listed is None:
                    failures.append(f"{name}: {check} {value:+.1f} ps at {stage} ({corner}) "
                                    f"not listed in {args.pending}")
                elif value < listed:
                    failures.append(f"{name}: {check} {value:+.1f} ps at {stage} ({corner}) "
                                    f"worse than the listed floor {listed:+.1f} ps")
                else:
                    print(f"{name} {corner} {check}: within the listed floor {listed:+.1f} ps")
        if route_log != "-":
            counts = re.findall(r"Number of violations = (\d+)", pathlib.Path(route_log).read_text())
            if not counts:
                failures.append(f"{name}: no router violation count in {route_log}")
            else:
                count = int(counts[-1])
                print(f"{name} router violations: {count}")
                ceilings = [int(value) for _, reason in level_rows(rows, name, "routing")
                            for value in CEILING.findall(reason)]
                if count and not ceilings:
                    failures.append(f"{name}: {count} router violations not listed in {args.pending}")
                elif count and count > min(ceilings):
                    failures.append(f"{name}: {count} router violations, more than the listed "
                                    f"ceiling {min(ceilings)}")

    for failure in failures:
        print("FAIL", failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
