#!/usr/bin/env python3
"""Feed points for the drop analysis of each level, as analyze_power_grid reads them."""

import argparse
import re
import sys
import tomllib
from collections import defaultdict


def sections(path, names):
    """Lines of the named DEF sections, and the database units."""
    found = defaultdict(list)
    units = None
    current = None
    with open(path) as handle:
        for line in handle:
            if current:
                if line.startswith("END " + current):
                    current = None
                else:
                    found[current].append(line)
                continue
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            for name in names:
                if re.match(rf"^{name}\s+\d+\s*;", line):
                    current = name
    if units is None:
        raise ValueError(f"{path}: no UNITS line")
    return found, units


def die_size(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x1, y1, x2, y2 = map(int, match.groups())
                return x2 - x1, y2 - y1
    raise ValueError(f"{path}: no DIEAREA")


def partition_vias(top_def, master, via_prefix):
    """The top's vias of each supply net onto each copy of the partition, in its own units."""
    found, units = sections(top_def, ["COMPONENTS", "SPECIALNETS"])
    copies = {}
    for line in found["COMPONENTS"]:
        match = re.match(rf"^\s*- (\S+) {master} .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match:
            copies[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
    vias = defaultdict(list)
    net = None
    for line in found["SPECIALNETS"]:
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            net = match.group(1)
        for x, y, name in re.findall(r"\( (-?\d+) (-?\d+) \) (\S+)", line):
            if name.startswith(via_prefix):
                vias[net].append((int(x), int(y)))
    return copies, vias, units


def write_sources(path, points, volts):
    with open(path, "w") as handle:
        for x, y, size in points:
            handle.write(f"{x:.3f}, {y:.3f}, {size:.3f}, {volts}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the source files")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-config", required=True, help="sign-off configuration with [power] sources")
    parser.add_argument("--partition", required=True, help="MASTER=DEF")
    parser.add_argument("--via", required=True, help="name prefix of the top's vias onto the partition's pins")
    parser.add_argument("--nets", nargs="+", required=True, help="NET=VOLTS of each supply net")
    options = parser.parse_args()

    ok = True
    try:
        nets = {name: float(volts) for name, volts in (entry.split("=", 1) for entry in options.nets)}
        # top: the bumps of its sign-off configuration
        with open(options.top_config, "rb") as handle:
            sources = tomllib.load(handle).get("power", {}).get("sources", {})
        for net, volts in nets.items():
            points = [(x, y, 1.0) for layer, x, y in sources.get(net, [])]
            if not points:
                print(f"FAIL: no [power] sources for {net} in {options.top_config}")
                ok = False
                continue
            write_sources(f"{options.out}/top_{net}.src", points, volts)
            print(f"INFO: top {net}: {len(points)} bumps")

        # partition: the top's vias onto its pins, in the partition's own frame
        master, partition_def = options.partition.split("=", 1)
        width, height = die_size(partition_def)
        copies, vias, units = partition_vias(options.top_def, master, options.via)
        if not copies:
            print(f"FAIL: no placed {master} in {options.top_def}")
            ok = False
        for copy, (origin_x, origin_y, orient) in sorted(copies.items()):
            if orient not in ("N", "FS"):
                print(f"FAIL: {copy} is turned {orient}, which the feed points do not follow")
                ok = False
                continue
            for net, volts in nets.items():
                points = []
                for x, y in vias[net]:
                    local_x = x - origin_x
                    local_y = y - origin_y if orient == "N" else origin_y + height - y
                    if 0 <= local_x <= width and 0 <= local_y <= height:
                        points.append((local_x / units, local_y / units, 0.1))
                if not points:
                    print(f"FAIL: the top has no {options.via}* via of {net} over {copy}")
                    ok = False
                    continue
                write_sources(f"{options.out}/{copy}_{net}.src", points, volts)
                print(f"INFO: {copy} {net}: {len(points)} feed points")
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: {error}")
        ok = False
    print(f"ir_sources: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
