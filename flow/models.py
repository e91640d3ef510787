#!/usr/bin/env python3
"""Late and early timing models"""

import re
import sys

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
TABLE_NAMES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")
EDGE = {"rise_constraint": "rise", "cell_rise": "rise",
        "fall_constraint": "fall", "cell_fall": "fall"}


USAGE = """usage:
  models.py arcs NOMINAL.lib
  models.py write NOMINAL.lib FIGURES LOADS.sdc LATE.lib EARLY.lib
  models.py compare TOLERANCE BLOCK LATE EARLY BOTH

arcs lists the figures that the models need, one KIND PIN RELATED EDGE a
line. write shifts each arc of the nominal model to its figure (FIGURES
holds KIND PIN RELATED EDGE VALUE lines): the late model takes the longest
clock-to-output and through delays, the early one the shortest, and both
take the checks and latencies. compare judges the figures of the models
timed in the wrapper against the block's, and exits 1 over TOLERANCE ps."""


class ModelError(Exception):
    pass


def parse(text):
    """Return the arcs of the model, each with the line numbers of its tables.

    Each arc is a dict: pin, related, type, capacitance (of the pin), and
    tables: {name: (index line or None, values line)}.
    """
    lines = text.split("\n")
    arcs = []
    pin = None
    capacitance = {}
    arc = None
    table = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        match = re.match(r'(pin|bus)\("([^"]+)"\)\s*\{$', stripped)
        if match:
            pin = match.group(2) if match.group(1) == "pin" else None
            continue
        match = re.match(r"capacitance\s*:\s*([-0-9.eE+]+);$", stripped)
        if match and pin is not None and arc is None:
            capacitance[pin] = float(match.group(1))
            continue
        if stripped == "timing() {":
            if pin is None:
                raise ModelError(f"line {number + 1}: a timing group outside a pin")
            arc = {"pin": pin, "related": None, "type": None, "tables": {}}
            arcs.append(arc)
            continue
        if arc is None:
            continue
        match = re.match(r'related_pin\s*:\s*"([^"]+)";$', stripped)
        if match:
            arc["related"] = match.group(1)
            continue
        match = re.match(r"timing_type\s*:\s*(\w+);$", stripped)
        if match:
            arc["type"] = match.group(1)
            continue
        match = re.match(r"(\w+)\((\w+)\)\s*\{$", stripped)
        if match:
            table = [match.group(1), None, None]
            continue
        if table is not None:
            if stripped.startswith("index_1("):
                table[1] = number
            elif stripped.startswith("values("):
                table[2] = number
            elif stripped.startswith("index_2(") or stripped.startswith("index_3("):
                raise ModelError(f"line {number + 1}: a table of more than one axis")
            elif stripped == "}":
                if table[2] is None:
                    raise ModelError(f"line {number + 1}: a table without values")
                arc["tables"][table[0]] = (table[1], table[2])
                table = None
            continue
        if stripped == "}":
            arc = None
    for arc in arcs:
        if arc["type"] is None:
            raise ModelError(f"an arc of {arc['pin']} has no timing_type")
        arc["capacitance"] = capacitance.get(arc["pin"])
    return lines, arcs


def numbers(line):
    match = re.search(r'\("([^"]*)"\)', line)
    if not match:
        raise ModelError(f"no quoted numbers in: {line.strip()}")
    return [float(value) for value in match.group(1).split(",")]


def requests(arcs):
    """Yield (kind, pin, related, edge, arc, table) for each figure needed."""
    for arc in arcs:
        kind = arc["type"]
        for name in TABLE_NAMES:
            if name not in arc["tables"]:
                continue
            edge = EDGE[name]
            if kind in CHECKS:
                if not name.endswith("_constraint"):
                    raise ModelError(f"{arc['pin']}: a {kind} arc with a {name} table")
                yield CHECKS[kind], arc["pin"], arc["related"], edge, arc, name
            elif kind in ("rising_edge", "combinational"):
                prefix = "output" if kind == "rising_edge" else "through"
                for side in ("max", "min"):
                    yield f"{prefix}_{side}", arc["pin"], arc["related"], edge, arc, name
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                side = kind[:3]
                yield f"latency_{side}", arc["pin"], arc["pin"], edge, arc, name
            else:
                raise ModelError(f"{arc['pin']}: timing_type {kind} is not handled")


def read_figures(path):
    figures = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5:
                raise ModelError(f"{path}:{number}: not KIND PIN RELATED EDGE VALUE: {line.strip()}")
            key = tuple(fields[:4])
            if key in figures:
                raise ModelError(f"{path}:{number}: a second figure for {' '.join(key)}")
            figures[key] = float(fields[4])
    return figures


def read_loads(path):
    loads = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            match = re.match(r"set_load\s+-pin_load\s+([-0-9.eE+]+)\s+\[get_ports\s+(?:\{([^{}\s]+)\}|([^{}\s\[\]]+))\]$", stripped)
            if not match:
                raise ModelError(f"{path}:{number}: not a port load: {stripped}")
            loads[match.group(2) or match.group(3)] = float(match.group(1))
    return loads


def interpolate(index, values, load):
    """Value of a one-axis table at a load, as OpenSTA reads it."""
    if len(index) != len(values):
        raise ModelError("a table whose index and values differ in length")
    if len(index) == 1:
        return values[0]
    position = 0
    while position < len(index) - 2 and load > index[position + 1]:
        position += 1
    x0, x1 = index[position], index[position + 1]
    y0, y1 = values[position], values[position + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def format_values(values):
    return ",".join(f"{value:.5f}" for value in values)


def write_model(lines, arcs, figures, loads, side, library, header):
    out = list(lines)
    used = set()
    for kind, pin, related, edge, arc, name in requests(arcs):
        if kind.startswith(("output", "through")) and not kind.endswith("_" + side):
            continue
        key = (kind, pin, related, edge)
        if key not in figures:
            raise ModelError(f"no figure for {' '.join(key)}")
        used.add(key)
        figure = figures[key]
        index_line, values_line = arc["tables"][name]
        values = numbers(out[values_line])
        if index_line is None:
            if len(values) != 1:
                raise ModelError(f"{pin}: a scalar table with {len(values)} values")
            new = [figure]
        else:
            if pin not in loads:
                raise ModelError(f"{pin}: no port load in the constraints")
            if arc["capacitance"] is None:
                raise ModelError(f"{pin}: no pin capacitance in the model")
            load = loads[pin] + arc["capacitance"]
            offset = figure - interpolate(numbers(out[index_line]), values, load)
            new = [value + offset for value in values]
        out[values_line] = re.sub(r'\("[^"]*"\)', f'("{format_values(new)}")', out[values_line], count=1)
    text = "\n".join(out)
    text, count = re.subn(r"^library \((\w+)\) \{$", f"library ({library}) {{", text, count=1, flags=re.M)
    if count != 1:
        raise ModelError("no library group in the nominal model")
    text = re.sub(r"\A/\*.*?\*/\n", "", text, flags=re.S)
    return header + text, used


LATE_KINDS = ("setup", "output_max", "through_max", "latency_max")


def compare(tolerance, block_path, late_path, early_path, both_path):
    """Print the comparison and return the largest judged difference."""
    block = read_figures(block_path)
    if not block:
        raise ModelError(f"{block_path} holds no figures")
    models = {"late": read_figures(late_path), "early": read_figures(early_path),
              "both": read_figures(both_path)}
    for name, figures in models.items():
        if set(figures) != set(block):
            missing = sorted(set(block) ^ set(figures))
            raise ModelError(f"the {name} model's figures and the block's differ in their arcs, "
                             f"for one {' '.join(missing[0])}")
    kinds = sorted({key[0] for key in block})
    print(f"{'kind':<12} {'arcs':>5} {'late':>8} {'early':>8} {'both':>8}   largest difference in ps, '*' judged")
    worst = (0.0, None, None)
    for kind in kinds:
        keys = [key for key in block if key[0] == kind]
        cells = []
        for name in ("late", "early", "both"):
            judged = name == "both" or (name == "late") == (kind in LATE_KINDS)
            largest = max(keys, key=lambda key: abs(models[name][key] - block[key]))
            diff = models[name][largest] - block[largest]
            cells.append(f"{diff:7.1f}{'*' if judged else ' '}")
            if judged and abs(diff) > abs(worst[0]):
                worst = (diff, largest, name)
        print(f"{kind:<12} {len(keys):>5} {' '.join(cells)}")
    diff, key, name = worst
    where = f"{' '.join(key)} in the {name} model" if key else "every arc"
    print(f"largest judged difference {diff:.2f} ps, at {where} (limit {tolerance:.1f} ps)")
    return abs(diff)


def main(argv):
    if len(argv) >= 3 and argv[1] == "arcs":
        with open(argv[2]) as file:
            _, arcs = parse(file.read())
        count = 0
        for kind, pin, related, edge, _, _ in requests(arcs):
            print(kind, pin, related, edge)
            count += 1
        if not count:
            raise ModelError(f"{argv[2]} has no arcs")
        return
    if len(argv) == 7 and argv[1] == "write":
        _, _, nominal, figures_path, loads_path, late, early = argv
        with open(nominal) as file:
            lines, arcs = parse(file.read())
        if not arcs:
            raise ModelError(f"{nominal} has no arcs")
        figures = read_figures(figures_path)
        loads = read_loads(loads_path)
        match = re.search(r"^library \((\w+)\) \{$", "\n".join(lines), flags=re.M)
        if not match:
            raise ModelError(f"{nominal} has no library group")
        base = match.group(1)
        used = set()
        for path, side, words in ((late, "max", "late (max)"), (early, "min", "early (min)")):
            library = f"{base}_{side}"
            header = (f"/* Generated by flow/models.py (make views) from the {base} model of\n"
                      f"   write_timing_model and the block's derated timing: the {words} model\n"
                      f"   of the block, library {library}. Rebuild it rather than edit it. */\n")
            text, side_used = write_model(lines, arcs, figures, loads, side, library, header)
            used |= side_used
            with open(path, "w") as file:
                file.write(text)
            print(f"wrote {path}")
        unused = set(figures) - used
        if unused:
            raise ModelError(f"{len(unused)} figures match no arc, for one {' '.join(sorted(unused)[0])}")
        return
    if len(argv) == 7 and argv[1] == "compare":
        tolerance = float(argv[2])
        if compare(tolerance, *argv[3:]) > tolerance:
            sys.exit(1)
        return
    sys.exit(USAGE)


if __name__ == "__main__":
    try:
        main(sys.argv)
    except (ModelError, OSError, ValueError) as error:
        sys.exit(f"models.py: {error}")
