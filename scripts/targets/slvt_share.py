#!/usr/bin/env python3
"""SLVT share of the placed cells, per level and over the whole block."""

import argparse
import re
import sys
from collections import Counter

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
LEFT_OUT = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_components(path):
    """Counts of each master in a DEF's COMPONENTS section."""
    masters = Counter()
    declared = None
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                raise ValueError(f"{path}: unparsed component line: {line.strip()}")
            masters[words[2]] += 1
    if declared is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if sum(masters.values()) != declared:
        raise ValueError(f"{path}: {sum(masters.values())} components read, {declared} declared")
    return masters


def share(masters, macros):
    """Cells by flavour, without fill, decap, taps and the named macros."""
    flavours = Counter()
    for master, count in masters.items():
        if master in macros or LEFT_OUT.match(master) or master.startswith("fakeram"):
            continue
        match = FLAVOUR.search(master)
        if not match:
            raise ValueError(f"cell master {master} has no Vt flavour in its name")
        flavours[match.group(1)] += count
    return flavours


def line(name, flavours, limit):
    cells = sum(flavours.values())
    percent = 100.0 * flavours["SL"] / cells if cells else float("nan")
    ok = cells > 0 and percent <= limit
    print(f"{'PASS' if ok else 'FAIL'}: {name} SLVT {flavours['SL']} of {cells} cells, "
          f"{percent:.2f}% (at most {limit}%); LVT {flavours['L']}, RVT {flavours['R']}")
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--max-pct", type=float, required=True)
    parser.add_argument("--top", required=True, help="NAME=DEF of the top level")
    parser.add_argument("--block", action="append", default=[],
                        help="MASTER=DEF of a hardened block, counted once for each instance in the top")
    options = parser.parse_args()

    ok = True
    try:
        top_name, top_def = options.top.split("=", 1)
        blocks = dict(entry.split("=", 1) for entry in options.block)
        top_masters = read_components(top_def)
        total = share(top_masters, set(blocks))
        ok &= line(top_name, total, options.max_pct)
        for master, path in blocks.items():
            copies = top_masters.get(master, 0)
            if not copies:
                print(f"FAIL: {top_def} holds no instance of {master}")
                ok = False
                continue
            flavours = share(read_components(path), set())
            ok &= line(master, flavours, options.max_pct)
            for flavour, count in flavours.items():
                total[flavour] += copies * count
            print(f"INFO: {master} counted {copies} times")
        ok &= line("both levels", total, options.max_pct)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        ok = False
    print(f"slvt_share: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
