#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_views.py    Liberty and LEF of a level against its layout
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys
from pathlib import Path

TOLERANCE_PCT = 1.0
TOLERANCE_PS = 0.5
METALS = [f"M{n}" for n in range(1, 10)]
CUTS = {f"V{n}": (f"M{n}", f"M{n + 1}") for n in range(1, 9)}
KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "delay",
         "min_clock_tree_path": "tree_min", "max_clock_tree_path": "tree_max"}

failures = []
checks = []


class Unreadable(Exception):
    pass


def check(passed, message):
    print(f"{'ok  ' if passed else 'FAIL'}  {message}")
    checks.append(message)
    if not passed:
        failures.append(message)


def sample(items):
    return ": " + ", ".join(items[:4]) + (", ..." if len(items) > 4 else "") if items else ""


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

STATEMENT = re.compile(r'\s*(?:(?P<open>\w+)\s*\(\s*"?(?P<name>[^")]*)"?\s*\)\s*\{'
                       r'|(?P<close>\})'
                       r'|(?P<simple>\w+)\s*:\s*"?(?P<value>[^;"]*)"?\s*;'
                       r'|(?P<complex>\w+)\s*\((?P<args>[^)]*)\)\s*;)')


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
    root = {"kind": "", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while text[position:].strip():
        match = STATEMENT.match(text, position)
        if not match or (match["close"] and len(stack) == 1):
            line = text.count("\n", 0, position) + 1
            raise Unreadable(f"{path}:{line}: unparsed statement '{text[position:position + 60].strip()}'")
        if match["open"]:
            group = {"kind": match["open"], "name": match["name"], "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match["close"]:
            stack.pop()
        elif match["simple"]:
            stack[-1]["attributes"][match["simple"]] = match["value"].strip()
        else:
            stack[-1]["attributes"][match["complex"]] = match["args"]
        position = match.end()
    if len(stack) != 1:
        raise Unreadable(f"{path}: {len(stack) - 1} groups left open")
    return root


def groups(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def table_value(table, load):
    values = numbers(table["attributes"].get("values", ""))
    if table["name"] == "scalar" and len(values) == 1:
        return values[0]
    points = numbers(table["attributes"].get("index_1", ""))
    if load is None or len(points) != len(values) or len(points) < 2 or "index_2" in table["attributes"]:
        raise Unreadable(f"a {table['kind']} table of template {table['name']} is not one of load alone")
    # Linear, and past the ends along the end segments, as the timer reads it
    i = next((i for i in range(1, len(points)) if load <= points[i]), len(points) - 1)
    x0, x1, y0, y1 = points[i - 1], points[i], values[i - 1], values[i]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def liberty_arcs(path, level, loads):
    libraries = groups(read_liberty(path), "library")
    if len(libraries) != 1:
        raise Unreadable(f"{path} holds {len(libraries)} libraries")
    units = libraries[0]["attributes"]
    if units.get("time_unit") != "1ps" or units.get("capacitive_load_unit", "").replace(" ", "").lower() != "1,ff":
        raise Unreadable(f"{path}: units are not 1 ps and 1 fF")
    cells = [cell for cell in groups(libraries[0], "cell") if cell["name"] == level]
    if len(cells) != 1:
        raise Unreadable(f"{path} has no cell {level}")
    pins = groups(cells[0], "pin") + [pin for bus in groups(cells[0], "bus") for pin in groups(bus, "pin")]

    arcs = {}
    for pin in pins:
        for timing in groups(pin, "timing"):
            timing_type = timing["attributes"].get("timing_type", "combinational")
            if timing_type not in KINDS or timing["attributes"].get("timing_sense") == "negative_unate":
                raise Unreadable(f"{path}: pin {pin['name']} has a {timing_type} arc that this check does not know")
            kind = KINDS[timing_type]
            load = None
            if kind == "delay":
                if pin["name"] not in loads:
                    raise Unreadable(f"the layout figures give no load of {pin['name']}")
                # The parent counts the model pin's own capacitance into its net.
                load = loads[pin["name"]] + float(pin["attributes"]["capacitance"])
            for table in timing["groups"]:
                match = re.fullmatch(r"(rise|fall)_constraint|cell_(rise|fall)", table["kind"])
                if match:
                    transition = match[1] or match[2]
                    clock = timing["attributes"].get("related_pin", pin["name"])
                    arcs[(pin["name"], kind, transition)] = (clock, table_value(table, load))
    return arcs


def layout_arcs(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "kind", "transition", "clock", "load_ff", "layout_ps"]:
        raise Unreadable(f"{path}: unknown header")
    arcs, loads = {}, {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
        port, kind, transition, clock, load, value = fields
        arcs[(port, kind, transition)] = (clock, float(value))
        if kind == "delay":
            loads[port] = float(load)
    if not arcs:
        raise Unreadable(f"{path} lists no arc")
    return arcs, loads


def check_liberty(args):
    layout, loads = layout_arcs(args.ports)
    model = liberty_arcs(args.lib, args.level, loads)
    rows = ["port\tkind\ttransition\tliberty_ps\tlayout_ps\tdifference_ps"]
    for kind in dict.fromkeys(KINDS.values()):
        keys = sorted(key for key in set(model) | set(layout) if key[1] == kind)
        if not keys:
            continue
        missing = [f"{port} {rf}" for port, _, rf in keys if (port, kind, rf) not in model]
        extra = [f"{port} {rf}" for port, _, rf in keys if (port, kind, rf) not in layout]
        both = [key for key in keys if key in model and key in layout]
        clocks = [f"{port} {rf}" for port, _, rf in both if model[(port, kind, rf)][0] != layout[(port, kind, rf)][0]]
        outside = []
        worst = (0.0, "none")
        for port, _, rf in both:
            value, reference = model[(port, kind, rf)][1], layout[(port, kind, rf)][1]
            difference = value - reference
            label = f"{port} {rf} {difference:+.2f} ps ({value:.2f} against {reference:.2f})"
            if abs(difference) > max(TOLERANCE_PS, TOLERANCE_PCT / 100 * abs(reference)):
                outside.append((abs(difference), label))
            worst = max(worst, (abs(difference), label))
            rows.append(f"{port}\t{kind}\t{rf}\t{value:.4f}\t{reference:.4f}\t{difference:+.4f}")
        check(not missing and not extra and not clocks,
              f"liberty {kind}: {len(both)} arcs in both, each with the layout's clock"
              + (f"; {len(missing)} only in the layout" + sample(missing) if missing else "")
              + (f"; {len(extra)} only in the Liberty" + sample(extra) if extra else "")
              + (f"; other clock" + sample(clocks) if clocks else ""))
        check(not outside, f"liberty {kind}: {len(both) - len(outside)} of {len(both)} within "
              f"{TOLERANCE_PCT:g}% or {TOLERANCE_PS:g} ps, worst {worst[1]}"
              + (f"; {len(outside)} outside" + sample([label for _, label in sorted(outside, reverse=True)]) if outside else ""))
    if args.table:
        Path(args.table).write_text("\n".join(rows) + "\n")


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

def read_lef(path, level):
    macro, size, origin = None, None, (0.0, 0.0)
    pins, obstructions = {}, {}
    target, layer = None, None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            if macro:
                raise Unreadable(f"{path}:{number}: a second macro")
            macro = words[1]
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            target = pins.setdefault(words[1], {})
        elif words[0] == "OBS":
            target = obstructions
        elif words[0] == "END" and target is not None and (len(words) == 1 or words[1] in pins):
            target = None
        elif words[0] == "LAYER" and target is not None:
            layer = words[1]
        elif words[0] == "RECT" and target is not None:
            values = words[3:7] if words[1] == "MASK" else words[1:5]
            target.setdefault(layer, []).append(tuple(float(value) for value in values))
        elif words[0] in ("POLYGON", "VIA") and target is not None:
            raise Unreadable(f"{path}:{number}: this check reads no {words[0]} shape")
    if macro != level or size is None:
        raise Unreadable(f"{path} describes {macro or 'no macro'}, not {level} with a size")
    return size, origin, pins, obstructions


def check_lef(args):
    import klayout.db as db

    size, origin, pins, obstructions = read_lef(args.lef, args.level)
    maps = [body for body in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", Path(args.tech).read_text()) if body]
    if len(maps) != 1:
        raise Unreadable(f"{args.tech} has {len(maps)} layer maps, not one")
    numbers_of = {}
    for entry in re.findall(r"'([^']+)'", maps[0]):
        name, number = (part.strip() for part in entry.split(":"))
        numbers_of[name] = tuple(int(part) for part in number.split("/"))

    layout = db.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.level]:
        raise Unreadable(f"{args.gds} has the top cells {tops}, not {args.level} alone")
    top = layout.cell(args.level)

    def region(boxes):
        shapes = db.Region()
        for x1, y1, x2, y2 in boxes:
            shapes.insert(db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu)))
        return shapes.merged()

    def drawn(name, recursive=False):
        if name not in numbers_of:
            raise Unreadable(f"the layer map gives {name} no GDS layer")
        index = layout.find_layer(*numbers_of[name])
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index)) if recursive else db.Region(top.shapes(index))

    # Outline
    outline = region([(origin[0], origin[1], origin[0] + size[0], origin[1] + size[1])])
    die = drawn("DIEAREA")
    check((die ^ outline).is_empty(), f"lef: size {size[0]:.3f} x {size[1]:.3f} um equals the GDS die area {die.bbox().to_dtype(dbu)}")
    check(outline.bbox().contains(top.bbox().p1) and outline.bbox().contains(top.bbox().p2),
          f"lef: the GDS lies within the outline, bounding box {top.bbox().to_dtype(dbu)}")
    outside = [layer for shapes in (obstructions, *pins.values()) for layer, boxes in shapes.items()
               if not (region(boxes) - outline).is_empty()]
    check(not outside, "lef: every pin and obstruction lies within the outline" + sample(sorted(set(outside))))

    # Pins
    layers = sorted({layer for shapes in pins.values() for layer in shapes})
    check(set(layers) <= set(METALS), f"lef: pins on {', '.join(layers)}, all metal")
    for layer in layers:
        lef = region([box for shapes in pins.values() for box in shapes.get(layer, [])])
        difference = lef ^ drawn(f"{layer}.PIN").merged()
        check(difference.is_empty(), f"lef: {layer} pins equal the GDS's {layer}.PIN, {lef.count()} shapes"
              + (f"; they differ over {difference.count()} areas" + sample([str(box.to_dtype(dbu)) for box in list(difference.each())[:4]])
                 if not difference.is_empty() else ""))
    labelled, misplaced, strangers = set(), [], []
    for layer in layers:
        index = layout.find_layer(*numbers_of[f"{layer}.LABEL"])
        for shape in top.shapes(index).each() if index is not None else []:
            if not shape.is_text():
                continue
            name, x, y = shape.text_string, shape.text_pos.x * dbu, shape.text_pos.y * dbu
            if name not in pins:
                strangers.append(name)
            elif any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in pins[name].get(layer, [])):
                labelled.add(name)
            else:
                misplaced.append(f"{name} at ({x:.3f}, {y:.3f}) on {layer}")
    unlabelled = sorted(set(pins) - labelled)
    check(not strangers and not misplaced and not unlabelled,
          f"lef: {len(labelled)} of {len(pins)} pins carry their GDS label on a shape of their own"
          + sample(unlabelled + misplaced + [f"{name} is no LEF pin" for name in strangers]))

    # Obstructions: every drawn metal lies under an obstruction or pin of
    # its layer, every cut under those of both its metals.
    print(f"note  lef: obstructions on {', '.join(sorted(set(obstructions) - set(METALS))) or 'no other layer'} "
          "have no GDS layer and are not compared")
    cover = {layer: region(obstructions.get(layer, []) + [box for shapes in pins.values() for box in shapes.get(layer, [])])
             for layer in METALS}
    for layer in METALS + list(CUTS):
        allowed = cover[CUTS[layer][0]] & cover[CUTS[layer][1]] if layer in CUTS else cover[layer]
        shapes = drawn(layer, recursive=True)
        if shapes.is_empty():
            continue
        uncovered = (shapes - allowed).merged()
        check(uncovered.is_empty(), f"lef: {layer} drawn within {shapes.bbox().to_dtype(dbu)}, all under obstructions or pins"
              + (f"; {uncovered.count()} areas are not" + sample([str(box.to_dtype(dbu)) for box in list(uncovered.each())[:4]])
                 if not uncovered.is_empty() else ""))


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Liberty and LEF of a level against its layout")
    parser.add_argument("--level", required=True)
    parser.add_argument("--lib", help="Liberty at SS")
    parser.add_argument("--ports", help="port timing of the layout at SS, from flow/handoff_ports.tcl")
    parser.add_argument("--table", help="Liberty and layout figures of each arc, written here")
    parser.add_argument("--lef")
    parser.add_argument("--gds")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyt"))
    args = parser.parse_args()
    if not (args.lib or args.lef):
        parser.error("give --lib and --ports, --lef and --gds, or all four")
    try:
        for name in ("lib", "ports") if args.lib else ():
            if not getattr(args, name) or not Path(getattr(args, name)).is_file():
                raise Unreadable(f"--{name} {getattr(args, name)} is missing")
        for name in ("lef", "gds", "tech") if args.lef else ():
            if not getattr(args, name) or not Path(getattr(args, name)).is_file():
                raise Unreadable(f"--{name} {getattr(args, name)} is missing")
        if args.lib:
            check_liberty(args)
        if args.lef:
            check_lef(args)
    except Unreadable as error:
        print(f"FAIL  check_views {args.level}: cannot run: {error}")
        return 1
    if failures:
        print(f"FAIL  check_views {args.level}: {len(failures)} of {len(checks)} checks failed")
        return 1
    print(f"PASS  check_views {args.level}: all {len(checks)} checks met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
