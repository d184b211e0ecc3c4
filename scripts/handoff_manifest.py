#!/usr/bin/env python3
"""Checks a level's hand-off files, and writes the manifest of the hand-off folder."""

import argparse
import hashlib
import re
import subprocess
import sys
import time
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
GDS_HEADER = bytes.fromhex("00060002")


class Failure(Exception):
    pass


def text_of(path):
    return path.read_text(errors="replace")


def vector_bits(name, msb, lsb):
    if not msb:
        return [name]
    msb, lsb = int(msb), int(lsb)
    step = -1 if msb > lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# pins of each view

def netlist_ports(path, level):
    text = text_of(path)
    match = re.search(rf"^\s*module\s+{re.escape(level)}\s*\((.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        raise Failure(f"{path}: no module {level}")
    ports = set()
    for _, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", match.group(1), re.M):
        for name in names.split(","):
            ports.update(vector_bits(name.strip().lstrip("\\"), msb, lsb))
    if not ports:
        raise Failure(f"{path}: module {level} declares no port")
    return ports


def lef_pins(path, level):
    text = text_of(path)
    match = re.search(rf"^MACRO\s+{re.escape(level)}\s*$(.*?)^END\s+{re.escape(level)}\s*$", text, re.M | re.S)
    if not match:
        raise Failure(f"{path}: no MACRO {level}")
    if not re.search(r"^\s*SIZE\s+[\d.]+\s+BY\s+[\d.]+", match.group(1), re.M):
        raise Failure(f"{path}: MACRO {level} has no SIZE")
    pins = set()
    current = None
    supply = False
    for line in match.group(1).splitlines():
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            current, supply = words[1], False
        elif current and words[:1] == ["USE"] and len(words) > 1 and words[1] in ("POWER", "GROUND"):
            supply = True
        elif current and words == ["END", current]:
            if not supply:
                pins.add(current)
            current = None
    if not pins:
        raise Failure(f"{path}: MACRO {level} has no signal pin")
    return pins


def liberty_view(path, level):
    """Library name, pins, nominal voltage and the mean of every cell_rise and cell_fall table."""
    text = text_of(path)
    library = re.search(r"^\s*library\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M)
    cell = re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(level)}\"?\s*\)", text, re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", text, re.M)
    if not library or not cell or not voltage:
        raise Failure(f"{path}: no library, cell {level} or nominal voltage")
    body = text[cell.end():]
    pins = set(re.findall(r"\bpin\s*\(\s*\"?([^\")]+?)\"?\s*\)", body))
    delays = []
    for table in re.findall(r"\bcell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", body, re.S):
        values = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
        if values:
            delays += [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", values.group(1))]
    if not pins or not delays:
        raise Failure(f"{path}: cell {level} has no pins or no delay tables")
    return library.group(1), pins, float(voltage.group(1)), sum(delays) / len(delays)


# one check for each kind of file

def check_gds(path, level, merged, shallow):
    with path.open("rb") as handle:
        if handle.read(4) != GDS_HEADER:
            raise Failure(f"{path}: not a GDS stream")
    if shallow:
        return [f"{path}: GDS stream, {path.stat().st_size} bytes"]
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if level not in tops:
        raise Failure(f"{path}: top cells {tops}, not {level}")
    top = layout.cell(level)
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != level)
    notes = [f"{path}: top cell {level}, {layout.cells()} cells, empty: {' '.join(empty) or 'none'}"]
    for name, wanted in merged.items():
        cell = layout.cell(name)
        if cell is None:
            raise Failure(f"{path}: no cell {name}")
        count = sum(instance.size() for instance in top.each_inst() if instance.cell.name == name)
        shapes = sum(1 for layer in layout.layer_indexes() if not cell.begin_shapes_rec(layer).at_end())
        if count != wanted:
            raise Failure(f"{path}: {count} instances of {name}, not {wanted}")
        if not shapes or cell.bbox().empty():
            raise Failure(f"{path}: {name} has no shapes, so its layout was not merged")
        box = cell.dbbox()
        notes.append(f"{path}: {name} merged, {count} instances, {cell.child_cells()} child cells, "
                     f"{box.width():.2f} x {box.height():.2f} um, shapes on {shapes} layers")
    return notes


def check_spef(path, level):
    nets = 0
    head = ""
    with path.open(errors="replace") as handle:
        for line in handle:
            if nets == 0 and len(head) < 4096:
                head += line
            if line.startswith("*D_NET"):
                nets += 1
    if not head.startswith("*SPEF") or not re.search(rf'^\*DESIGN\s+"?{re.escape(level)}"?\s*$', head, re.M):
        raise Failure(f"{path}: no SPEF header for {level}")
    if not nets:
        raise Failure(f"{path}: no extracted net")
    return f"{path}: {nets} nets"


def check_sdc(path):
    if not re.search(r"^\s*create_clock\b", text_of(path), re.M):
        raise Failure(f"{path}: no create_clock")
    return f"{path}: constraints"


def check(files, level, merged=None, after=None, shallow=False):
    """Checks each file by its kind, then that netlist, LEF and Liberty agree. Returns notes; raises Failure."""
    notes, failures = [], []
    netlist, lef, views = None, None, {}
    for path in files:
        try:
            if not path.is_file() or path.stat().st_size == 0:
                raise Failure(f"{path}: missing or empty")
            if after and after.is_file() and path.suffix in (".lef", ".lib") \
                    and path.stat().st_mtime < after.stat().st_mtime:
                raise Failure(f"{path}: older than {after}, so written from another layout")
            if path.suffix == ".odb":
                notes.append(f"{path}: {path.stat().st_size} bytes")
            elif path.suffix == ".v":
                netlist = netlist_ports(path, level)
                notes.append(f"{path}: module {level}, {len(netlist)} port bits")
            elif path.suffix == ".lef":
                lef = lef_pins(path, level)
                notes.append(f"{path}: MACRO {level}, {len(lef)} signal pins")
            elif path.suffix == ".lib":
                corner = re.search(r"_(SS|TT|FF)\.lib$", path.name)
                library, pins, volts, delay = liberty_view(path, level)
                if not corner or library != f"{level}_{corner.group(1)}":
                    raise Failure(f"{path}: library {library} in a file of that name")
                views[corner.group(1)] = (path, pins, volts, delay)
                notes.append(f"{path}: library {library}, {len(pins)} pins, {volts} V, mean cell delay {delay:.1f}")
            elif path.suffix == ".spef":
                notes.append(check_spef(path, level))
            elif path.suffix == ".sdc":
                notes.append(check_sdc(path))
            elif path.suffix == ".gds":
                notes += check_gds(path, level, merged or {}, shallow)
            else:
                raise Failure(f"{path}: no check for this kind of file")
        except Failure as failure:
            failures.append(str(failure))
        except (OSError, ValueError) as error:
            failures.append(f"{path}: {error}")

    # agreement between the views
    reference, against = (netlist, "netlist") if netlist is not None else (lef, "LEF abstract")
    others = [("LEF abstract", lef)] if netlist is not None else []
    others += [(f"{corner} Liberty view", view[1]) for corner, view in sorted(views.items())]
    for label, pins in others:
        if pins is None or reference is None or pins == reference:
            continue
        extra, lacking = sorted(pins - reference), sorted(reference - pins)
        failures.append(f"the {label} of {level} differs from the {against}: {len(extra)} pins more "
                        f"({' '.join(extra[:4])}), {len(lacking)} fewer ({' '.join(lacking[:4])})")
    if len(views) == len(CORNERS):
        slow, typical, fast = (views[corner] for corner in CORNERS)
        if not slow[2] < typical[2] < fast[2] or not slow[3] > typical[3] > fast[3]:
            failures.append(f"{level}: the views are not in corner order (volts SS {slow[2]}, TT {typical[2]}, "
                            f"FF {fast[2]}; mean delays {slow[3]:.1f}, {typical[3]:.1f}, {fast[3]:.1f})")
    if failures:
        raise Failure("\n".join(failures))
    return notes


# manifest

def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        raise Failure(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def spef_nets(path):
    """Each net's total capacitance, summed resistance, and count of resistors and capacitors."""
    nets, net, section = {}, None, None
    with path.open(errors="replace") as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                words = line.split()
                net, section = words[1], None
                nets[net] = [float(words[2]), 0.0, 0]
            elif line.startswith(("*RES", "*CAP", "*CONN", "*END")):
                section = line.split()[0]
            elif net and section == "*RES" and len(line.split()) == 4:
                nets[net][1] += float(line.split()[3])
                nets[net][2] += 1
            elif net and section == "*CAP" and line.strip():
                nets[net][2] += 1
    return nets


def spef_comparison(ours, theirs):
    """A sentence on how the hand-off's extraction compares with the flow's."""
    first, second = spef_nets(ours), spef_nets(theirs)
    if set(first) != set(second):
        return (f"holds {len(first)} nets and the flow's ``6_final.spef`` {len(second)}, "
                f"{len(set(first) ^ set(second))} of them in only one of the two")

    def spread(index):
        return max(abs(first[net][index] - second[net][index]) / max(abs(second[net][index]), 1e-30) for net in first)

    shape = sum(1 for net in first if first[net][2] != second[net][2])
    return (f"has the same {len(first)} nets as the flow's ``6_final.spef``. Their total capacitance "
            f"differs by {100 * spread(0):.2g}% at most and their summed resistance by {100 * spread(1):.2g}%, "
            f"and {shape} nets have a different count of resistors and capacitors")


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [rule]


VIEWS = """\
Views
-----

Every level has its own folder, named after the level, with the files below. A level's
files all come from the same routed database (``6_final.odb`` of the stock flow), whose
checksum is given under Sources.

GDS (``LEVEL.gds``)
  The flow's ``6_final.gds``. In the top's, the four ``acl_slice`` instances refer to the
  slice's own layout, which the flow merged from the slice's GDS. The SRAM cells
  (``fakeram7_64x256`` and ``fakeram7_2048x39``) are empty, because the kit has no
  layout for them and its flow lets them stream empty. Their layout must be merged by
  the chip team from the memory's own GDS.

Netlist (``LEVEL.v``)
  The flow's ``6_final.v`` after fill, without physical-only cells (taps, fill and
  decaps). In the top, the slices and SRAMs are instances of their own masters.

LEF abstract (``LEVEL.lef``)
  Written from the routed database at SS, with the pins on their routed shapes. The
  top's blocks every layer that it uses over the whole outline
  (``write_abstract_lef -bloat_occupied_layers``). The slice's shows its real M5 shapes
  within 5 um of its north edge, where its pins are, so that the level above reaches
  them; it closes M5 elsewhere and M1 to M4 and M6 everywhere, and cuts the supply pins
  out of the obstructions with 0.08 um of clearance. It is the one slice abstract that
  the top's router, the top's sign-off and this hand-off read.

Liberty (``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``)
  One timing model a corner, each written in a session of its own with only that
  corner's cells loaded (``write_timing_model``), from the functional constraints without
  a driving cell, with clocks propagated and the flow's extracted wires. Written with
  several corners loaded, the fast view would carry the slow clock-to-output. The top's
  views were written with the slice's view of the same corner. The SRAMs have a typical
  view only, which serves at every corner. The library is named ``LEVEL_CORNER``. These
  are functional-mode models, and the scan shift paths are not in them.

SPEF (``LEVEL_SS.spef``, ``LEVEL_FF.spef``)
  Extracted from the routed database by the router's ``extract_parasitics`` with sign-off's
  settings: the platform's ``rcx_patterns.rules``, its only model (index 0), and via
  resistances of 17.2 ohm (V1 to V3), 11.8 (V4, V5), 8.2 (V6, V7) and 6.3 (V8, V9).
  ASAP7 has a single RC model, so there is no minimum or maximum RC extraction. Sign-off
  times its slow and fast corners on one extraction, and the two files here are likewise
  one extraction, with the same checksum. Only the Liberty differs between the corners.
  Flat names that hold a slash are written with a bar as the divider.

SDC (``LEVEL.MODE.sdc``)
  The committed constraints of each mode (``func``, and ``shift`` for scan shift), in ps
  and fF. They source sign-off's ``sdc.tcl`` for ``at_mean_arrival``, which counts the
  port delays from the mean clock arrival at the registers, and adds a
  ``-reference_pin`` once ``::clock_tree_built`` is set. The environment variables
  ``SIGNOFF_MODE`` (the slice's functional mode then holds scan enable low, and
  otherwise cuts its paths as the flow does) and ``NO_DRIVING_CELL`` (no input driver,
  as for the Liberty) change what they set.
"""


def expected(level):
    return [f"{level}.gds", f"{level}.v", f"{level}.lef", f"{level}.func.sdc", f"{level}.shift.sdc"] + \
        [f"{level}_{corner}.lib" for corner in CORNERS] + [f"{level}_{corner}.spef" for corner in ("SS", "FF")]


def manifest(root, levels, flow_spefs, databases):
    for level in levels:
        missing = [name for name in expected(level) if not (root / level / name).is_file()]
        if missing:
            raise Failure(f"{root / level}: no {', '.join(missing)}; the level's hand-off failed or never ran")
    head = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines() if line.strip()]
    lines = ["HARRIER-ACL hand-off", "====================", ""]
    state = (f"The tree was dirty when the hand-off was written, with {len(changed)} paths changed or new "
             "against that commit (listed at the end)." if changed else "The tree was clean when the hand-off was written.")
    lines += [f"The files were written from commit ``{head}``. {state} "
              "The routed databases may be older than the hand-off; see Sources.", ""]
    lines += VIEWS.splitlines() + [""]

    lines += ["Parasitics and the flow's extraction", "------------------------------------", "",
              "The Liberty views were written on the flow's own extraction (``6_final.spef``), which "
              "the hand-off's parasitics are compared with here.", ""]
    for level in levels:
        slow, fast = (root / level / f"{level}_{corner}.spef" for corner in ("SS", "FF"))
        if sha256(slow) != sha256(fast):
            raise Failure(f"{slow} and {fast} differ, though they are one extraction")
        flow = flow_spefs.get(level)
        if flow is None or not flow.is_file():
            raise Failure(f"{level}: the flow's SPEF {flow} is missing, so the extraction cannot be compared")
        lines += [f"The {level} extraction {spef_comparison(slow, flow)}.", ""]

    lines += ["Files", "-----", ""]
    rows = [("File", "Bytes", "SHA-256")]
    for level in levels:
        for path in sorted((root / level).iterdir()):
            rows.append((str(path.relative_to(root)), str(path.stat().st_size), sha256(path)))
    lines += table(rows) + [""]

    lines += ["Sources", "-------", ""]
    rows = [("Level", "Routed database", "Written (UTC)", "SHA-256")]
    for level in levels:
        database = databases[level]
        written = time.strftime("%Y-%m-%d %H:%M", time.gmtime(database.stat().st_mtime))
        rows.append((level, str(database), written, sha256(database)))
    lines += table(rows) + [""]
    if changed:
        lines += ["Changed against the commit", "--------------------------", ""]
        lines += [f"- ``{path}``" for path in changed] + [""]
    return "\n".join(lines)


def by_level(entries):
    return {level: Path(path) for level, _, path in (entry.partition("=") for entry in entries)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check", help="check one level's files")
    checking.add_argument("--level", required=True)
    checking.add_argument("--merged", action="append", default=[], metavar="CELL=COUNT",
                          help="a partition whose layout the GDS must hold, and its instance count")
    checking.add_argument("--after", type=Path, help="LEF and Liberty must be newer than this database")
    checking.add_argument("--shallow", action="store_true", help="check only the GDS stream's header")
    checking.add_argument("files", nargs="+", type=Path)
    writing = commands.add_parser("manifest", help="write the manifest of the hand-off folder")
    writing.add_argument("--root", required=True, type=Path)
    writing.add_argument("--levels", nargs="+", required=True)
    writing.add_argument("--flow-spef", nargs="*", default=[], metavar="LEVEL=SPEF")
    writing.add_argument("--database", nargs="*", default=[], metavar="LEVEL=ODB")
    writing.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    try:
        if arguments.command == "check":
            merged = {}
            for entry in arguments.merged:
                name, _, count = entry.partition("=")
                merged[name] = int(count)
            for note in check(arguments.files, arguments.level, merged, arguments.after, arguments.shallow):
                print(f"INFO: {note}")
            print(f"PASS: {arguments.level}, {len(arguments.files)} files")
            return 0
        databases = by_level(arguments.database)
        for level in arguments.levels:
            folder = arguments.root / level
            if not folder.is_dir() or level not in databases:
                raise Failure(f"{folder}: no hand-off for {level}, or no routed database named")
        text = manifest(arguments.root, arguments.levels, by_level(arguments.flow_spef), databases)
        arguments.out.write_text(text)
        print(f"PASS: {arguments.out} lists {', '.join(arguments.levels)}")
        return 0
    except (Failure, OSError) as failure:
        for line in str(failure).splitlines():
            print(f"FAIL: {line}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
