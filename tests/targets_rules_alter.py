#!/usr/bin/env python3
"""Altered copies of a routed DEF, one product-rule fault each, for tests/targets_rules.sh."""

import argparse
import re
import sys

RULE = "clock_double_space"
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
WIRE = re.compile(r"^(\s*(?:\+ ROUTED|NEW)\s+)(\S+)(.*)$")


def read(path):
    with open(path) as handle:
        return handle.read().split("\n")


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def section(lines, name):
    start = next((n for n, line in enumerate(lines) if line.startswith(name + " ")), None)
    if start is None:
        sys.exit(f"no {name} section")
    end = next(n for n in range(start, len(lines)) if lines[n].startswith("END " + name))
    return start, end


def nets(lines):
    """Each net of the NETS section: name, first line, last line."""
    start, end = section(lines, "NETS")
    found = []
    n = start + 1
    while n < end:
        match = re.match(r"^\s*- (\S+)", lines[n])
        if not match:
            n += 1
            continue
        first = n
        while not lines[n].rstrip().endswith(";"):
            n += 1
        found.append((match.group(1), first, n))
        n += 1
    return found


def segment(line):
    """Layer and the two ends of a two-point wire line, or None."""
    match = WIRE.match(line)
    if not match:
        return None
    points = POINT.findall(match.group(3))
    if len(points) != 2 or "*" in points[0]:
        return None
    (x1, y1), (x2, y2) = points
    x2 = x1 if x2 == "*" else x2
    y2 = y1 if y2 == "*" else y2
    return match.group(2), int(x1), int(y1), int(x2), int(y2)


def carries_rule(lines, first, last):
    return any(f"+ NONDEFAULTRULE {RULE}" in lines[n] for n in range(first, last + 1))


def longest_clock_segment(lines, layers):
    """The longest wire on the clock layers of any net with the clock rule."""
    best = None
    for name, first, last in nets(lines):
        if not carries_rule(lines, first, last):
            continue
        for n in range(first, last + 1):
            found = segment(lines[n])
            if found and found[0] in layers:
                layer, x1, y1, x2, y2 = found
                length = abs(x2 - x1) + abs(y2 - y1)
                if best is None or length > best[0]:
                    best = (length, name, n, found)
    if best is None:
        sys.exit("no clock wire on " + " ".join(layers))
    return best


def signal_net(lines):
    """The first routed signal net without a non-default rule, and its ROUTED line."""
    for name, first, last in nets(lines):
        text = " ".join(lines[first:last + 1])
        if "+ USE SIGNAL" in text and "NONDEFAULTRULE" not in text:
            routed = next((n for n in range(first, last + 1) if "+ ROUTED" in lines[n]), None)
            if routed is not None:
                return name, routed
    sys.exit("no routed signal net")


def tracks(lines, layer, axis):
    """Coordinates of the first TRACKS statement of a layer and axis."""
    for n, line in enumerate(lines):
        match = re.match(rf"^TRACKS {axis} (-?\d+) DO (\d+) STEP (\d+) LAYER {layer} ;", line)
        if match:
            start, count, step = map(int, match.groups())
            return n, [start + index * step for index in range(count)], step
    sys.exit(f"no {axis} tracks on {layer}")


def units(lines):
    for line in lines:
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
        if match:
            return int(match.group(1))
    sys.exit("no UNITS")


def die(lines):
    for line in lines:
        match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            return tuple(map(int, match.groups()))
    sys.exit("no rectangular DIEAREA")


# ---------------------------------------------------------------- faults

def off_layer(lines, args):
    """The longest clock-layer wire of a net whose other wires are all short stubs."""
    unit = units(lines)
    stub = (args.stub_um - 0.1) * unit
    best = None
    for name, first, last in nets(lines):
        if not carries_rule(lines, first, last):
            continue
        found = [(n, segment(lines[n])) for n in range(first, last + 1)]
        found = [(n, wire) for n, wire in found if wire]
        lengths = [(abs(wire[3] - wire[1]) + abs(wire[4] - wire[2]), n, wire) for n, wire in found]
        if any(length > stub for length, n, wire in lengths if wire[0] not in args.layers):
            continue
        for length, n, wire in lengths:
            if wire[0] in args.layers and length > stub + unit and (best is None or length > best[0]):
                best = (length, name, n, wire)
    if best is None:
        sys.exit("no net with the clock rule has only short wires off the clock layers and a long one on them")
    length, name, n, found = best
    match = WIRE.match(lines[n])
    lines[n] = match.group(1) + args.to + match.group(3)
    return f"{name}: {length} units moved from {found[0]} to {args.to}"


def no_rule(lines, args):
    chosen = None
    for name, first, last in nets(lines):
        text = " ".join(lines[first:last + 1])
        if not carries_rule(lines, first, last):
            continue
        if f"( PIN {args.port} )" in text:
            chosen = (name, first, last)
            break
        chosen = chosen or (name, first, last)
    if chosen is None:
        sys.exit(f"no net with {RULE}")
    name, first, last = chosen
    for n in range(first, last + 1):
        lines[n] = lines[n].replace(f" + NONDEFAULTRULE {RULE}", "")
    return f"{name}: {RULE} removed"


def close(lines, args):
    length, name, n, (layer, x1, y1, x2, y2) = longest_clock_segment(lines, args.layers)
    neighbour, routed = signal_net(lines)
    if x1 == x2:
        step = tracks(lines, layer, "X")[2]
        wire = f"      NEW {layer} ( {x1 + step} {y1} ) ( * {y2} )"
    else:
        step = tracks(lines, layer, "Y")[2]
        wire = f"      NEW {layer} ( {x1} {y1 + step} ) ( {x2} * )"
    lines.insert(routed + 1, wire)
    return f"{neighbour}: wire on {layer} one track beside {name}"


def ndr_layer(lines, layers):
    start, end = section(lines, "NONDEFAULTRULES")
    inside = False
    for n in range(start, end):
        if re.match(r"^\s*- ", lines[n]):
            inside = lines[n].split()[1] == RULE
        match = re.match(r"^(\s*\+ LAYER (\S+) WIDTH )(\d+)( SPACING )?(\d+)?(.*)$", lines[n])
        if inside and match and match.group(2) in layers:
            return n, match
    sys.exit(f"no layer of {RULE} on " + " ".join(layers))


def narrow(lines, args):
    n, match = ndr_layer(lines, args.layers)
    width = int(match.group(3)) // 2
    lines[n] = match.group(1) + str(width) + "".join(part or "" for part in match.groups()[3:])
    return f"{RULE} {match.group(2)}: width {match.group(3)} made {width}"


def relaxed(lines, args):
    n, match = ndr_layer(lines, args.layers)
    if not match.group(5):
        sys.exit(f"{RULE} {match.group(2)} has no spacing")
    spacing = int(match.group(5)) // 4
    lines[n] = match.group(1) + match.group(3) + " SPACING " + str(spacing) + match.group(6)
    return f"{RULE} {match.group(2)}: spacing {match.group(5)} made {spacing}"


def off_grid(lines, args):
    axis = "X" if args.layer in ("M1", "M3", "M5", "M7", "M9") else "Y"
    n, coordinates, step = tracks(lines, args.layer, axis)
    finer = step * 3 // 4
    count = (coordinates[-1] - coordinates[0]) // finer + 1
    lines[n] = f"TRACKS {axis} {coordinates[0]} DO {count} STEP {finer} LAYER {args.layer} ;"
    return f"{args.layer} {axis} tracks every {finer} units instead of {step}"


def add_blockages(lines, rects):
    try:
        start, end = section(lines, "BLOCKAGES")
        count = int(lines[start].split()[1])
        lines[start] = f"BLOCKAGES {count + len(rects)} ;"
        lines[end:end] = rects
    except SystemExit:
        at = next(k for k, line in enumerate(lines) if line.startswith("SPECIALNETS "))
        lines[at:at] = [f"BLOCKAGES {len(rects)} ;"] + rects + ["END BLOCKAGES"]


def reserve(lines, args):
    """A reserve as the build makes it where the level has none, then the faults asked for."""
    x_low, y_low, x_high, y_high = die(lines)
    n, coordinates, step = tracks(lines, args.layer, "X")
    half = round(args.width_um * units(lines)) // 2
    length = round(args.length_um * units(lines))
    blockages = [line for line in lines if re.match(rf"^\s*- LAYER {args.layer} RECT", line)]
    rect = "    - LAYER {} RECT ( {} {} ) ( {} {} ) ;"
    made = []
    if not blockages:
        reserved = [x for index, x in enumerate(coordinates)
                    if index % 4 == 2 and x - half >= x_low and x + half <= x_high]
        add_blockages(lines, [rect.format(args.layer, x - half, y_low, x + half, y_high) for x in reserved])
        made.append(f"{len(reserved)} blockages on track 2 of every four")
    else:
        reserved = []
        for line in blockages:
            match = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and int(match.group(2)) <= y_low and int(match.group(4)) >= y_high:
                reserved.append((int(match.group(1)) + int(match.group(3))) // 2)
        if not reserved:
            sys.exit(f"no full-length blockage on {args.layer}")
    reserved.sort()
    middle = reserved[len(reserved) // 2]
    y = (y_low + y_high) // 2
    wires = []
    placed = []
    if not blockages:
        free = middle - 2 * step
        wires.append(f"      NEW {args.layer} ( {free} {y} ) ( * {y + length} )")
        placed.append(f"the free track at {free}")
    if args.uneven:
        add_blockages(lines, [rect.format(args.layer, middle - step - half, y_low, middle - step + half, y_high)])
        made.append(f"a blockage on the track at {middle - step}")
    if args.wide:
        add_blockages(lines, [rect.format(args.layer, middle - half, y_low, middle + step + half, y_high)])
        made.append(f"a blockage over the tracks at {middle} and {middle + step}")
    if args.taken:
        wires.append(f"      NEW {args.layer} ( {middle} {y} ) ( * {y + length} )")
        placed.append(f"the reserved track at {middle}")
    if wires:
        name, routed = signal_net(lines)
        lines[routed + 1:routed + 1] = wires
        made.append(f"wires of {name} on " + " and ".join(placed))
        if args.taken:
            args.detail = f"at {middle / units(lines):.3f} um: {name}"
    return ", ".join(made)


def drop(lines, args):
    start, end = section(lines, args.section)
    del lines[start:end + 1]
    return f"{args.section} section left out, {end - start + 1} lines"


def truncate(lines, args):
    del lines[len(lines) * 2 // 3:]
    return "the last third left out"


FAULTS = {
    "off_layer": off_layer,
    "no_rule": no_rule,
    "close": close,
    "narrow": narrow,
    "relaxed": relaxed,
    "off_grid": off_grid,
    "reserve": reserve,
    "truncate": truncate,
    "drop": drop,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--layers", nargs="+", default=["M5", "M6"])
    parser.add_argument("--to", default="M4")
    parser.add_argument("--stub-um", type=float, default=2.0)
    parser.add_argument("--port", default="clk")
    parser.add_argument("--layer", default="M5")
    parser.add_argument("--width-um", type=float, default=0.032)
    parser.add_argument("--length-um", type=float, default=10.0)
    parser.add_argument("--taken", action="store_true")
    parser.add_argument("--uneven", action="store_true")
    parser.add_argument("--wide", action="store_true")
    parser.add_argument("--section", default="NONDEFAULTRULES")
    args = parser.parse_args()

    # A fault that may hit an object already in violation leaves the detail line that
    # the check must print for it in OUT.expect
    args.detail = ""
    lines = read(args.def_file)
    print(f"{args.fault}: {FAULTS[args.fault](lines, args)}")
    write(args.out, lines)
    if args.detail:
        with open(args.out + ".expect", "w") as handle:
            handle.write(args.detail + "\n")


if __name__ == "__main__":
    main()
