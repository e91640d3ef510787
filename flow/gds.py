#!/usr/bin/env python3
# Layout stream-out

import argparse
import collections
import ctypes
import os
import re
import sys
import tempfile
import time

import klayout.db as db

# The DEF's unit differs from the kit's GDS unit, and blockages have no mask
# layer. Any other reader warning stops the stream-out, because a LEF or GDS
# that is not found shows only as a warning.
ACCEPTED_WARNINGS = (
    re.compile(r"DEF UNITS does not match reader DBU"),
    re.compile(r"No mapping for layer '\w+', purpose 'BLK'"),
    re.compile(r"No mapping for purpose 'BLOCKAGE'"),
)
OUTLINE = (235, 0)
REPORTED_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70,
                   "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65}
started = time.time()


def say(text):
    print(f"[{time.time() - started:6.1f} s] {text}", flush=True)


def fail(text):
    print(f"ERROR: {text}", flush=True)
    sys.exit(1)


# Run a reader step with the tool's own messages caught
def captured(step):
    libc = ctypes.CDLL(None)
    sys.stdout.flush()
    sys.stderr.flush()
    saved = (os.dup(1), os.dup(2))
    with tempfile.TemporaryFile(mode="w+") as sink:
        os.dup2(sink.fileno(), 1)
        os.dup2(sink.fileno(), 2)
        try:
            step()
        finally:
            libc.fflush(None)
            os.dup2(saved[0], 1)
            os.dup2(saved[1], 2)
            os.close(saved[0])
            os.close(saved[1])
        sink.seek(0)
        return sink.read()


def check_messages(source, text):
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    kinds = collections.Counter(re.sub(r"\s*\(line=.*$", "", line) for line in lines)
    for kind, count in sorted(kinds.items())[:20]:
        print(f"  {source}: {kind} ({count}x)")
    if len(kinds) > 20:
        print(f"  {source}: {len(kinds) - 20} more kinds of message")
    unexpected = [line for line in lines if not any(rule.search(line) for rule in ACCEPTED_WARNINGS)]
    if unexpected:
        fail(f"{len(unexpected)} unexpected messages from {source}, the first: {unexpected[0]}")


# Count the via placements that the DEF's wiring names
def def_vias(path, lef_files):
    names = set()
    for lef in lef_files:
        with open(lef) as text:
            names.update(re.findall(r"^\s*VIA\s+(\S+)", text.read(), re.M))
    with open(path) as text:
        design = text.read()
    names.update(re.findall(r"^\s*-\s+(\S+)", section(design, "VIAS"), re.M))
    counts = {}
    for name in ("SPECIALNETS", "NETS"):
        tokens = section(design, name).split()
        count = 0
        for at, token in enumerate(tokens):
            if token in names and tokens[at - 1] == ")":
                if tokens[at + 1:at + 2] == ["DO"]:
                    count += int(tokens[at + 2]) * int(tokens[at + 4])
                else:
                    count += 1
        counts[name] = count
    wired = bool(re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\s", section(design, "NETS")))
    return counts, wired


def section(design, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}\b", design, re.M | re.S)
    return found.group(1) if found else ""


def shape_count(cell, layer):
    return sum(1 for _ in cell.begin_shapes_rec(layer))


def main():
    parser = argparse.ArgumentParser(description="Stream a DEF to GDS with the kit's cell layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts to merge")
    parser.add_argument("--phantom", nargs="*", default=[], help="macros without a layout, streamed as outline and pin labels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Set up the LEF and DEF reader
    # The LEF files are given with absolute paths, since the kit's technology
    # names its LEF relative to the DEF's folder, and a LEF that is not found
    # there costs the vias with only a warning. Placement blockages and
    # regions are left out, because they are no mask layers.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_placement_blockages = False
    config.produce_regions = False
    via_prefix = config.via_cellname_prefix
    options.lefdef_config = config
    for lef in args.lef:
        if not os.path.isfile(lef):
            fail(f"no LEF {lef}")

    # Read the DEF
    say(f"reading {args.def_file}")
    layout = db.Layout()
    check_messages("DEF reader", captured(lambda: layout.read(args.def_file, options)))
    if not layout.has_cell(args.top):
        fail(f"the DEF has no design {args.top}")
    top = layout.cell(args.top)
    placements = collections.Counter()
    for instance in top.each_inst():
        placements[instance.cell.name] += instance.cell_inst.size()
    masters = {name for name in placements if not name.startswith(via_prefix)}
    vias = sum(count for name, count in placements.items() if name.startswith(via_prefix))
    say(f"DEF: {sum(placements[name] for name in masters)} instances of {len(masters)} masters, {vias} via placements")

    # Hold the vias to the DEF's wiring
    expected, wired = def_vias(args.def_file, args.lef)
    say(f"DEF wiring: {expected['NETS']} signal vias, {expected['SPECIALNETS']} supply vias")
    if vias != sum(expected.values()):
        fail(f"the DEF's wiring places {sum(expected.values())} vias, the layout {vias}")

    # Find the cells of the kit's layouts
    library_cells = set()
    for path in args.gds:
        library = db.Layout()
        check_messages(os.path.basename(path), captured(lambda: library.read(path)))
        library_cells.update(cell.name for cell in library.each_cell())
        say(f"{os.path.basename(path)}: {library.cells()} cells")

    # Clear the cells that the kit draws
    missing = sorted(masters - library_cells - set(args.phantom))
    if missing:
        fail(f"{len(missing)} masters have no layout: {' '.join(missing[:10])}")
    for name in masters - set(args.phantom):
        layout.cell(name).clear()

    # Reduce the macros without a layout to phantoms
    # A phantom keeps the LEF outline and the pin labels, and no metal. The
    # LEF's obstructions cover its pins, and its pins alone break the M4 width
    # and spacing rules, so the macro is left a black box for DRC and LVS, to
    # be replaced by name once its layout exists.
    for name in sorted(masters & set(args.phantom)):
        if name in library_cells:
            fail(f"{name} is listed as a phantom but has a layout")
        cell = layout.cell(name)
        labels = 0
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.name.endswith(".LABEL"):
                labels += cell.shapes(index).size()
            elif (info.layer, info.datatype) != OUTLINE:
                cell.shapes(index).clear()
        outline = layout.find_layer(*OUTLINE)
        if outline is None or cell.shapes(outline).is_empty() or not labels:
            fail(f"{name} has no outline or no pin labels in its LEF")
        say(f"{name}: no layout in the kit, streamed as a phantom with {labels} pin labels")

    # Merge the kit's layouts
    for path in args.gds:
        check_messages(os.path.basename(path), captured(lambda: layout.read(path)))
    say(f"merged {len(args.gds)} cell libraries")

    # Keep only the design's tree
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    final = result.cell(args.top)
    outline = result.find_layer(*OUTLINE)
    drawn = [index for index in result.layer_indexes() if index != outline]
    empty = sorted(cell.name for cell in result.each_cell()
                   if cell.cell_index() != final.cell_index()
                   and not any(not cell.bbox_per_layer(index).empty() for index in drawn))
    if empty:
        fail(f"{len(empty)} cells have no layout in the result: {' '.join(empty[:10])}")
    orphans = [cell.name for cell in result.top_cells() if cell.cell_index() != final.cell_index()]
    if orphans:
        fail(f"cells outside the design: {' '.join(orphans[:10])}")

    # Count cells, instances and shapes
    # Shapes are counted by placements of each cell, so that the design is
    # never flattened.
    placed = collections.Counter()
    for instance in final.each_inst():
        placed[instance.cell_index] += instance.cell_inst.size()
    say(f"GDS: {result.cells()} cells, {sum(placed.values())} instances in {args.top}")
    via_shapes = 0
    for name, number in REPORTED_LAYERS.items():
        indexes = [index for index in result.layer_indexes()
                   if (result.get_info(index).layer, result.get_info(index).datatype) == (number, 0)]
        own = sum(final.shapes(index).size() for index in indexes)
        inside = sum(count * shape_count(result.cell(cell), index) for cell, count in placed.items() for index in indexes)
        if name.startswith("V"):
            via_shapes += own + sum(count * shape_count(result.cell(cell), index) for cell, count in placed.items()
                                    for index in indexes if result.cell(cell).name.startswith(via_prefix))
        print(f"  {name:3s} {own:9d} in the top, {inside:10d} in cells and vias")

    # Stop on routing without vias
    if (wired or expected["SPECIALNETS"]) and not via_shapes:
        fail("the DEF has wiring, but the layout has no via shapes")
    if wired and not expected["NETS"]:
        fail("the DEF's signal nets are routed without a single via")
    say(f"{via_shapes} via cut shapes outside the cells")

    # Write the GDS
    result.write(args.out)
    say(f"wrote {args.out}")


if __name__ == "__main__":
    main()
