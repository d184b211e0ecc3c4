#!/usr/bin/env python3
"""Static drop summed over the partition and the top, per rail."""

import argparse
import json
import sys
from collections import defaultdict


def read_result(path):
    """Worst drop in percent on each net over its feeds, the partition pins' too, and the parasitics."""
    worst = defaultdict(float)
    at_partition = defaultdict(float)
    parasitics = None
    nets = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "parasitics" and len(words) == 2:
                parasitics = words[1]
            elif words[0] in ("drop", "partition_drop") and len(words) == 6:
                net, percent = words[1], float(words[4])
                table = worst if words[0] == "drop" else at_partition
                table[net] = max(table[net], percent)
                nets.add(net)
            elif words[0] != "power_w":
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
    if parasitics is None:
        raise ValueError(f"{path}: no parasitics line")
    return worst, at_partition, parasitics, nets


def signoff_figure(path):
    try:
        with open(path) as handle:
            return json.load(handle).get("figures", {}).get("ir_drop_pct")
    except (OSError, ValueError):
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--max-pct", type=float, required=True)
    parser.add_argument("--partition", required=True, help="result file of the partition's own run")
    parser.add_argument("--top", required=True, help="result file of the top's run")
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--signoff", nargs="*", default=[], help="sign-off report.json files, shown beside")
    options = parser.parse_args()

    ok = True
    try:
        partition, _, partition_parasitics, partition_nets = read_result(options.partition)
        top, top_at_partition, top_parasitics, top_nets = read_result(options.top)
        for name, parasitics in (("partition", partition_parasitics), ("top", top_parasitics)):
            if parasitics != "extracted":
                print(f"FAIL: the {name}'s run has {parasitics} parasitics, not extracted ones")
                ok = False
        for net in options.nets:
            if net not in partition_nets or net not in top_nets:
                print(f"FAIL: no drop of {net} in both runs")
                ok = False
                continue
            total = partition[net] + top[net]
            text = (f"{net} drop {total:.3f}% = partition {partition[net]:.3f}% + top {top[net]:.3f}%"
                    f" (at most {options.max_pct}%)")
            print(f"{'PASS' if total <= options.max_pct else 'FAIL'}: {text}")
            ok &= total <= options.max_pct
            if net in top_at_partition:
                print(f"INFO: {net} at the partition's cells, {partition[net] + top_at_partition[net]:.3f}%"
                      f" = partition {partition[net]:.3f}% + top at its pins {top_at_partition[net]:.3f}%")
        for path in options.signoff:
            figure = signoff_figure(path)
            print(f"INFO: sign-off's ir_drop_pct in {path}: {'none' if figure is None else f'{figure:.3f}%'}")
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        ok = False
    print(f"ir_sum: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
