#!/usr/bin/env python3
# Abstract check

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")


def setting(name):
    """Return one value that flow/settings.tcl sets."""
    with open(os.path.join(ROOT, "flow", "settings.tcl")) as handle:
        found = re.search(rf"^set {name} (\S+)$", handle.read(), re.M)
    if not found:
        raise ValueError(f"flow/settings.tcl sets no {name}")
    return found.group(1)


# Statements that open or close a block and end without a semicolon
HEADERS = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS", "LAYER", "SITE", "VIA", "VIARULE"}


def statements(path):
    """Return the statements of a LEF file as lists of words, without quoted strings or comments."""
    with open(path) as handle:
        text = re.sub(r'"[^"]*"', '""', handle.read())
    pending = []
    for line in re.sub(r"#[^\n]*", "", text).splitlines():
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if not pending and words[0] in HEADERS and ";" not in words:
            yield words
            continue
        pending += words
        while ";" in pending:
            at = pending.index(";")
            if at:
                yield pending[:at]
            pending = pending[at + 1:]
    if pending:
        yield pending + ["(unterminated)"]


def technology_layer(path, name):
    """Return direction, width and the spacing rows (width, spacing) of one routing layer."""
    layer = {}
    table = None
    inside = False
    for words in statements(path):
        if words == ["LAYER", name]:
            inside = True
        elif inside and words == ["END", name]:
            break
        elif inside and words[0] in ("DIRECTION", "WIDTH", "SPACING") and len(words) == 2:
            layer[words[0]] = words[1]
        elif inside and words[0] == "SPACINGTABLE":
            table = words
    if "DIRECTION" not in layer or "WIDTH" not in layer:
        raise ValueError(f"{path} has no routing layer {name} with a direction and width")
    rows = []
    if table and "WIDTH" in table:
        # Each row is 'WIDTH width spacing...'; the largest spacing of a row binds.
        row = []
        for word in table[table.index("WIDTH"):] + ["WIDTH"]:
            if word == "WIDTH" and row:
                rows.append((float(row[0]), max(float(value) for value in row[1:])))
                row = []
            elif word != "WIDTH":
                row.append(word)
    elif "SPACING" in layer:
        rows.append((0.0, float(layer["SPACING"])))
    else:
        raise ValueError(f"{path} gives layer {name} no spacing")
    return layer["DIRECTION"], float(layer["WIDTH"]), rows


def track_grid(path, name, direction):
    """Return the offset and pitch of a layer's routing tracks from make_tracks."""
    axis = "x" if direction == "VERTICAL" else "y"
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["make_tracks", name]:
                options = dict(zip(words[2::2], words[3::2]))
                return float(options[f"-{axis}_offset"]), float(options[f"-{axis}_pitch"])
    raise ValueError(f"{path} makes no tracks on {name}")


def read_abstract(path):
    """Return the macro's name, size, pins and obstructions; unparsed statements are errors."""
    macro = None
    size = None
    pins = {}
    obstructions = []
    unparsed = []
    pin = None
    shapes = None
    layer = None
    for words in statements(path):
        key = words[0]
        if macro is None:
            if key == "MACRO" and len(words) == 2:
                macro = words[1]
            elif key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE") or words in (["UNITS"], ["END", "UNITS"], ["END", "LIBRARY"]):
                pass
            else:
                unparsed.append(" ".join(words))
        elif shapes is not None:
            if key == "LAYER" and len(words) == 2:
                layer = words[1]
            elif key == "RECT" and layer:
                numbers = words[3:] if words[1] == "MASK" else words[1:]
                if len(numbers) != 4:
                    unparsed.append(" ".join(words))
                    continue
                x0, y0, x1, y1 = map(float, numbers)
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif words == ["END"]:
                shapes = None
                layer = None
            elif key == "CLASS" and pin is not None:
                pass
            else:
                unparsed.append(" ".join(words))
        elif pin is not None:
            if words == ["END", pin]:
                pin = None
            elif words == ["PORT"]:
                shapes = pins[pin]["shapes"]
            elif key == "USE" and len(words) == 2:
                pins[pin]["use"] = words[1]
            elif key in ("DIRECTION", "SHAPE") or key.startswith("ANTENNA"):
                pass
            else:
                unparsed.append(" ".join(words))
        elif key == "PIN" and len(words) == 2:
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "shapes": []}
        elif words == ["OBS"]:
            shapes = obstructions
        elif key == "SIZE" and len(words) == 4 and words[2] == "BY":
            size = (float(words[1]), float(words[3]))
        elif key in ("CLASS", "FOREIGN", "SYMMETRY", "SITE") or words == ["ORIGIN", "0", "0"]:
            pass
        elif words == ["END", macro]:
            macro = macro if size else None
            break
        else:
            unparsed.append(" ".join(words))
    return macro, size, pins, obstructions, unparsed


def main():
    parser = argparse.ArgumentParser(description="Check a block abstract against the chip top's reserved tracks.")
    parser.add_argument("lef", help="abstract of the block")
    parser.add_argument("--tech", default=os.path.join(KIT, "lef", "asap7_tech_1x_201209.lef"))
    parser.add_argument("--tracks", default=os.path.join(KIT, "openRoad", "make_tracks.tcl"))
    parser.add_argument("--supplies", nargs=2, default=("VDD", "VSS"), metavar=("POWER", "GROUND"))
    arguments = parser.parse_args()

    misses = []
    try:
        reserved_layer = setting("reserved_layer")
        step = int(setting("reserved_track_step"))
        direction, width, spacing_rows = technology_layer(arguments.tech, reserved_layer)
        offset, pitch = track_grid(arguments.tracks, reserved_layer, direction)
        macro, size, pins, obstructions, unparsed = read_abstract(arguments.lef)
    except (OSError, ValueError, KeyError, IndexError) as problem:
        print(f"FAIL check_lef cannot read the inputs: {problem}")
        return 1
    for statement in unparsed[:20]:
        misses.append(f"unparsed statement '{statement[:80]}'")
    if len(unparsed) > 20:
        misses.append(f"{len(unparsed) - 20} more unparsed statements")
    if not macro:
        misses.append("no macro with a size")
        size = (0.0, 0.0)
    print(f"check_lef: {arguments.lef}: macro {macro}, {size[0]} x {size[1]} um, "
          f"{len(pins)} pins, {len(obstructions)} obstruction rectangles")

    # Reserved tracks across the whole macro
    vertical = direction == "VERTICAL"
    length = size[0] if vertical else size[1]
    count = int((length - offset) / pitch + 1e-9) + 1 if length > offset else 0
    reserved = [offset + index * pitch for index in range(0, count, step)]
    print(f"check_lef: {reserved_layer} {direction.lower()}, width {width}, tracks from {offset} every {pitch} um, "
          f"one in {step} reserved: {len(reserved)} of {count}")
    if not reserved:
        misses.append(f"no reserved {reserved_layer} track inside the macro")

    def spacing(shape_width):
        needed = 0.0
        for row_width, row_spacing in spacing_rows:
            if max(shape_width, width) >= row_width - 1e-9:
                needed = row_spacing
        return needed

    # Shapes near a reserved track
    shapes = [("obstruction", shape) for shape in obstructions]
    shapes += [(f"pin {name}", shape) for name, pin in pins.items() for shape in pin["shapes"]]
    covered = {}
    checked = 0
    for kind, (layer, x0, y0, x1, y1) in shapes:
        if layer != reserved_layer:
            continue
        checked += 1
        low, high = (x0, x1) if vertical else (y0, y1)
        clearance = width / 2 + spacing(min(x1 - x0, y1 - y0))
        first = max(0, int((low - clearance - offset) / pitch) - 1)
        for index in range(first - first % step, count, step):
            track = offset + index * pitch
            if track - clearance > high:
                break
            if low < track + clearance - 1e-6 and high > track - clearance + 1e-6:
                covered.setdefault(round(track, 6), f"{kind} {x0} {y0} {x1} {y1}")
    print(f"check_lef: {checked} {reserved_layer} shapes checked, {len(covered)} reserved tracks covered")
    for track, shape in sorted(covered.items())[:20]:
        misses.append(f"reserved {reserved_layer} track at {track} um is covered by {shape}")
    if len(covered) > 20:
        misses.append(f"{len(covered) - 20} more reserved {reserved_layer} tracks are covered")

    # Supply pins on the reserved layer
    for name, use in zip(arguments.supplies, ("POWER", "GROUND")):
        pin = pins.get(name)
        wires = [shape for shape in pin["shapes"] if shape[0] == reserved_layer] if pin else []
        print(f"check_lef: supply pin {name}: use {pin['use'] if pin else 'none'}, {len(wires)} {reserved_layer} rectangles")
        if not pin or pin["use"] != use or not wires:
            misses.append(f"no {name} pin with USE {use} and {reserved_layer} rectangles")

    # Signal pins on the macro's edges
    off_edge = []
    signals = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
    for name in signals:
        pin = pins[name]
        if not pin["shapes"]:
            off_edge.append(f"{name} has no shape")
            continue
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if min(x0, y0) > 1e-6 and x1 < size[0] - 1e-6 and y1 < size[1] - 1e-6:
                off_edge.append(f"{name} on {layer} at {x0} {y0} does not reach an edge")
                break
    print(f"check_lef: {len(signals) - len(off_edge)} of {len(signals)} signal pins reach an edge")
    for text in off_edge[:20]:
        misses.append(f"pin {text}")

    for miss in misses:
        print(f"FAIL check_lef {miss}")
    if misses:
        return 1
    print(f"PASS check_lef {len(reserved)} reserved {reserved_layer} tracks free, supply pins "
          f"{' and '.join(arguments.supplies)} on {reserved_layer}, every signal pin on an edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
