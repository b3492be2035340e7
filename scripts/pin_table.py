#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pin_table.py    pin table of a hard macro, as RST
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SUPPLY_USES = {"POWER", "GROUND"}
EDGE_ORDER = ["south", "north", "west", "east"]
ORIENTATIONS = {"N", "S", "W", "E", "FN", "FS", "FW", "FE"}


class InputError(Exception):
    pass


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

# Rectangle of a pin shape placed at (x, y) in orientation, per DEF 5.8
def place_shape(box, x, y, orientation):
    (x1, y1), (x2, y2) = box
    transforms = {
        "N":  lambda px, py: (px, py),
        "S":  lambda px, py: (-px, -py),
        "W":  lambda px, py: (-py, px),
        "E":  lambda px, py: (py, -px),
        "FN": lambda px, py: (-px, py),
        "FS": lambda px, py: (px, -py),
        "FW": lambda px, py: (py, px),
        "FE": lambda px, py: (-py, -px),
    }
    corners = [transforms[orientation](px, py) for px, py in ((x1, y1), (x2, y2))]
    xs = sorted(corner[0] + x for corner in corners)
    ys = sorted(corner[1] + y for corner in corners)
    return (xs[0], ys[0], xs[1], ys[1])


def read_def(path):
    design = None
    units = None
    die = None
    declared = None
    statements = []
    section = []
    in_pins = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not in_pins:
                if re.match(r"^DESIGN \S+ ;$", text):
                    design = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", text)]
                    if len(values) != 4:
                        raise InputError(f"{path}:{number}: DIEAREA is not a rectangle: {text}")
                    die = tuple(values)
                elif re.match(r"^PINS \d+ ;$", text):
                    declared = int(text.split()[1])
                    in_pins = True
                continue
            if text == "END PINS":
                break
            section.append(text)
            if text.endswith(";"):
                statements.append(" ".join(section))
                section = []
        else:
            raise InputError(f"{path}: no complete PINS section")
    if design is None or units is None or die is None:
        raise InputError(f"{path}: no DESIGN, UNITS or DIEAREA before the PINS section")
    if section:
        raise InputError(f"{path}: unterminated pin statement: {' '.join(section)[:120]}")

    pins = []
    for statement in statements:
        head = re.match(r"^- (\S+) \+ NET (\S+)(.*);$", statement)
        if not head:
            raise InputError(f"{path}: unparsed pin statement: {statement[:120]}")
        name, rest = head.group(1), head.group(3)
        direction = re.search(r"\+ DIRECTION (\w+)", rest)
        use = re.search(r"\+ USE (\w+)", rest)
        shapes = []
        for port in rest.split("+ PORT")[1:] if "+ PORT" in rest else [rest]:
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not layers or not placed:
                raise InputError(f"{path}: pin {name} has no layer shape or placement")
            x, y, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            if orientation not in ORIENTATIONS:
                raise InputError(f"{path}: pin {name} has the unknown orientation {orientation}")
            for layer, x1, y1, x2, y2 in layers:
                box = ((int(x1), int(y1)), (int(x2), int(y2)))
                shapes.append((layer, place_shape(box, x, y, orientation)))
        pins.append({"name": name, "direction": direction.group(1) if direction else "",
                     "use": use.group(1) if use else "SIGNAL", "shapes": shapes})
    if len(pins) != declared:
        raise InputError(f"{path}: PINS declares {declared} pins, {len(pins)} read")
    scale = float(units)
    die = tuple(value / scale for value in die)
    for pin in pins:
        pin["shapes"] = [(layer, tuple(value / scale for value in box)) for layer, box in pin["shapes"]]
    return design, die, pins


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

def read_lef(path):
    text = Path(path).read_text()
    macros = re.findall(r"^\s*MACRO (\S+)$", text, re.M)
    if len(macros) != 1:
        raise InputError(f"{path}: {len(macros)} macros, expected one")
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
    if not size:
        raise InputError(f"{path}: no SIZE")
    die = (0.0, 0.0, float(size.group(1)), float(size.group(2)))

    pins = []
    for match in re.finditer(r"^\s*PIN (\S+)$(.*?)^\s*END \1$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) < 6:
                    raise InputError(f"{path}: pin {name}: unparsed line: {line.strip()}")
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        if not shapes:
            raise InputError(f"{path}: pin {name} has no shape")
        pins.append({"name": name, "direction": direction.group(1) if direction else "",
                     "use": use.group(1) if use else "SIGNAL", "shapes": shapes})
    declared = len(re.findall(r"^\s*PIN \S+$", text, re.M))
    if not pins or len(pins) != declared:
        raise InputError(f"{path}: {declared} PIN statements, {len(pins)} complete pins read")
    return macros[0], die, pins


# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

def edge_of(name, shapes, die):
    llx, lly, urx, ury = die
    found = set()
    for layer, (x1, y1, x2, y2) in shapes:
        touches = {"west": abs(x1 - llx) < 1e-6, "east": abs(x2 - urx) < 1e-6,
                   "south": abs(y1 - lly) < 1e-6, "north": abs(y2 - ury) < 1e-6}
        for edge, touching in touches.items():
            if touching:
                found.add((edge, layer, (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2))
    if len(found) != 1:
        raise InputError(f"pin {name} touches {len(found)} edge positions of the outline, expected one")
    return found.pop()


def signal_rows(pins, die):
    groups = defaultdict(list)
    for pin in pins:
        if pin["use"] in SUPPLY_USES:
            continue
        edge, layer, position = edge_of(pin["name"], pin["shapes"], die)
        bus = re.match(r"^(.+)\[(\d+)\]$", pin["name"])
        base, bit = (bus.group(1), int(bus.group(2))) if bus else (pin["name"], None)
        groups[(base, pin["direction"], edge, layer)].append((bit, position))

    rows = []
    for (base, direction, edge, layer), bits in groups.items():
        bits.sort(key=lambda item: (item[0] is None, item[0]))
        positions = sorted(position for bit, position in bits)
        steps = Counter(round(b - a, 3) for a, b in zip(positions, positions[1:]))
        pitch = f"{steps.most_common(1)[0][0]:.3f}" if steps else ""
        if bits[0][0] is None:
            label, span = base, f"{bits[0][1]:.3f}"
        else:
            numbers = [bit for bit, position in bits]
            ranges, start = [], numbers[0]
            for previous, current in zip(numbers, numbers[1:] + [None]):
                if current != previous + 1:
                    ranges.append(f"{previous}:{start}" if previous != start else f"{start}")
                    start = current
            label = f"{base}[{','.join(reversed(ranges))}]"
            span = f"{bits[0][1]:.3f} to {bits[-1][1]:.3f}" if len(bits) > 1 else f"{bits[0][1]:.3f}"
        rows.append({"port": label, "direction": direction.lower(), "edge": edge, "layer": layer,
                     "pins": len(bits), "span": span, "pitch": pitch, "first": positions[0]})
    rows.sort(key=lambda row: (EDGE_ORDER.index(row["edge"]), row["first"]))
    return rows


def supply_rows(pins):
    rows = []
    for pin in pins:
        if pin["use"] not in SUPPLY_USES:
            continue
        for layer in sorted({layer for layer, box in pin["shapes"]}):
            boxes = [box for shape_layer, box in pin["shapes"] if shape_layer == layer]
            widths = Counter(round(min(x2 - x1, y2 - y1), 3) for x1, y1, x2, y2 in boxes)
            vertical = sum(y2 - y1 > x2 - x1 for x1, y1, x2, y2 in boxes) == len(boxes)
            if not vertical:
                raise InputError(f"supply pin {pin['name']} has shapes on {layer} that are not vertical straps")
            centres = sorted(round((x1 + x2) / 2, 3) for x1, y1, x2, y2 in boxes)
            steps = Counter(round(b - a, 3) for a, b in zip(centres, centres[1:]))
            rows.append({"net": pin["name"], "layer": layer, "shapes": len(boxes),
                         "width": "/".join(f"{width:.3f}" for width in sorted(widths)),
                         "span": f"{centres[0]:.3f} to {centres[-1]:.3f}",
                         "length": f"{min(y1 for x1, y1, x2, y2 in boxes):.3f} to "
                                   f"{max(y2 for x1, y1, x2, y2 in boxes):.3f}",
                         "pitch": f"{steps.most_common(1)[0][0]:.3f}" if steps else ""})
    return rows


def rst_table(headers, rows):
    widths = [max(len(header), *(len(row[index]) for row in rows)) for index, header in enumerate(headers)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def write_table(source, design, run, die, pins, output):
    signals = signal_rows(pins, die)
    supplies = supply_rows(pins)
    if not signals:
        raise InputError(f"{source}: no signal pins")
    banner = f"{output.name}    pin table of {design}"
    origin = f"{source} of run {run}" if run else f"{source}"
    lines = [
        ".. " + "-" * 70,
        f".. {banner}",
        ".. " + "-" * 70,
        f".. generated by scripts/pin_table.py from {origin}; do not edit",
        "",
    ]
    lines += rst_table(
        ["Port", "Dir", "Edge", "Layer", "Pins", "Position, um", "Pitch, um"],
        [[f"``{row['port']}``", row["direction"], row["edge"], row["layer"], str(row["pins"]),
          row["span"], row["pitch"]] for row in signals])
    if supplies:
        lines += ["", "The supply pins cover the outline as straps, as given below.", ""]
        lines += rst_table(
            ["Net", "Layer", "Straps", "Width, um", "Pitch, um", "Centres x, um", "Extent y, um"],
            [[row["net"], row["layer"], str(row["shapes"]), row["width"], row["pitch"], row["span"],
              row["length"]] for row in supplies])
    output.write_text("\n".join(lines) + "\n")
    count = sum(row["pins"] for row in signals)
    print(f"pin_table: {count} signal pins in {len(signals)} rows, {len(supplies)} supply rows; wrote {output}")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=Path, help="final DEF or LEF abstract of the macro")
    parser.add_argument("--out", type=Path, default=Path("doc/mcs_top_pins.rst"))
    parser.add_argument("--run", default="", help="run that built the source, for the banner")
    arguments = parser.parse_args()

    try:
        if not arguments.source.is_file():
            raise InputError(f"{arguments.source} is missing")
        with open(arguments.source) as file:
            head = file.read(4096)
        if re.search(r"^\s*DESIGN \S+ ;", head, re.M):
            design, die, pins = read_def(arguments.source)
        elif re.search(r"^\s*MACRO \S+$", Path(arguments.source).read_text(), re.M):
            design, die, pins = read_lef(arguments.source)
        else:
            raise InputError(f"{arguments.source} is neither a DEF with a DESIGN line nor a LEF with a MACRO")
        write_table(arguments.source, design, arguments.run, die, pins, arguments.out)
    except (InputError, OSError, UnicodeDecodeError, ValueError) as error:
        print(f"pin_table: FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
