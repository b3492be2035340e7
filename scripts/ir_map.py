# ----------------------------------------------------------------------
# ir_map.py    static drop map of the engine top
# ----------------------------------------------------------------------

import argparse
import os
import re
import struct
import sys
import zlib

import numpy as np
import klayout.db as db
import klayout.lay as lay

RAILS     = ("VDD", "VSS")
SCALE     = 1.25
AROUND_UM = 15.0
BIN_UM    = 1.0
PIXELS_UM = 2.0
MARGIN_UM = 30.0
BAR_UM    = 14.0
COLORMAP  = ((0.00, 0x1a237e), (0.25, 0x1e88e5), (0.50, 0x43a047),
             (0.75, 0xfdd835), (1.00, 0xd32f2f))


def fail(message):
    print(f"ir_map: {message}")
    print("ir_map: FAIL")
    sys.exit(1)


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as file:
        return file.read().splitlines()


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def read_supply(path):
    for line in read_lines(path):
        match = re.match(r"^supply\s+\w+,\s*([0-9.]+)\s*V\s*$", line)
        if match:
            return float(match.group(1))
    fail(f"{path} states no supply")


def read_rails(path):
    drops = {}
    for line in read_lines(path):
        match = re.match(r"^(VDD|VSS)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s", line)
        if match:
            drops[match.group(1)] = float(match.group(2)) / 1e3
    if sorted(drops) != sorted(RAILS):
        fail(f"{path} gives no drop of {' or '.join(r for r in RAILS if r not in drops)}")
    return drops


def read_banks(def_path, lef_path):
    size = None
    for line in read_lines(lef_path):
        match = re.match(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
            break
    if size is None:
        fail(f"{lef_path} gives no SIZE")

    units, die, banks = None, None, {}
    if not os.path.isfile(def_path):
        fail(f"{def_path} is missing")
    with open(def_path) as file:
        for line in file:
            if units is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if die is None:
                match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = [int(value) for value in match.groups()]
            if line.startswith("END COMPONENTS"):
                break
            if "mcs_bank" not in line:
                continue
            match = re.match(r"^\s*- (\S+) mcs_bank \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                banks[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if units is None or die is None:
        fail(f"{def_path} gives no units or die area")
    if len(banks) != 8:
        fail(f"{def_path} places {len(banks)} banks, not 8")

    die = tuple(value / units for value in die)
    outlines = {}
    for name, (x, y) in sorted(banks.items()):
        x, y = x / units, y / units
        outlines[name] = (x, y, x + size[0], y + size[1])
    return die, outlines


def read_bumps(path):
    bumps = []
    rows = [line for line in read_lines(path) if not line.startswith("#")]
    if not rows or rows[0] != "name,net,x_um,y_um":
        fail(f"{path}: unknown header")
    for line in rows[1:]:
        fields = line.split(",")
        if len(fields) != 4 or fields[1] not in RAILS:
            fail(f"{path}: unparsed line '{line}'")
        bumps.append((fields[0], fields[1], float(fields[2]), float(fields[3])))
    return bumps


def read_table(path, header, column):
    lines = read_lines(path)
    if not lines or lines[0] != header:
        fail(f"{path}: unknown header")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            table[fields[0]] = float(fields[column])
        except (IndexError, ValueError):
            fail(f"{path}:{number}: unparsed line '{line}'")
    return table


def read_voltages(path, supply, rail):
    cells, blocks = [], {}
    with open(path) as file:
        header = file.readline().rstrip("\n")
        if header != "Instance,Terminal,Layer,X location,Y location,Voltage":
            fail(f"{path}: unknown header '{header}'")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").rsplit(",", 5)
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            drop = supply - volts if rail == "VDD" else volts
            name = fields[0].replace("\\", "")
            if name.startswith("u_bank"):
                blocks[name] = max(drop, blocks.get(name, 0.0))
            else:
                cells.append((x, y, drop, name))
    if not cells:
        fail(f"{path} lists no top cell")
    return cells, blocks


# ----------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------

def describe(x, y, outlines):
    north = [(b[1] - y, n) for n, b in outlines.items() if b[0] <= x <= b[2] and b[1] >= y]
    south = [(y - b[3], n) for n, b in outlines.items() if b[0] <= x <= b[2] and b[3] <= y]
    west  = [(x - b[2], n) for n, b in outlines.items() if b[1] <= y <= b[3] and b[2] <= x]
    east  = [(b[0] - x, n) for n, b in outlines.items() if b[1] <= y <= b[3] and b[0] >= x]
    if north and south:
        return f"spine between {min(north)[1]} and {min(south)[1]}"
    if west and east:
        return f"channel between {min(west)[1]} and {min(east)[1]}"
    nearest = sorted((max(b[0] - x, x - b[2], 0) ** 2 + max(b[1] - y, y - b[3], 0) ** 2, n)
                     for n, b in outlines.items())
    return f"near {nearest[0][1]} and {nearest[1][1]}"


def nearest_bump(x, y, rail, bumps):
    return min((((bx - x) ** 2 + (by - y) ** 2) ** 0.5, name, bx, by)
               for name, net, bx, by in bumps if net == rail)


# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

def raster(cells, blocks, outlines, die, supply):
    columns = int(np.ceil((die[2] - die[0]) / BIN_UM))
    rows = int(np.ceil((die[3] - die[1]) / BIN_UM))
    grid = np.full((rows, columns), -1.0)
    points = np.array([(x, y, drop) for x, y, drop, _ in cells])
    ix = np.clip(((points[:, 0] - die[0]) / BIN_UM).astype(int), 0, columns - 1)
    iy = np.clip(((points[:, 1] - die[1]) / BIN_UM).astype(int), 0, rows - 1)
    np.maximum.at(grid, (iy, ix), 100 * points[:, 2] / supply)

    # A block's node is the one star point of its supply pins, so its
    # whole outline shows that single value.
    for name, (x0, y0, x1, y1) in outlines.items():
        grid[int((y0 - die[1]) / BIN_UM):int(np.ceil((y1 - die[1]) / BIN_UM)),
             int((x0 - die[0]) / BIN_UM):int(np.ceil((x1 - die[0]) / BIN_UM))] = 100 * blocks[name] / supply
    return grid


def add_text(cell, layer, text, x, y, size, halign=db.HAlign.HAlignLeft):
    label = db.DText(text, db.DTrans(db.DVector(x, y)))
    label.size = size
    label.halign = halign
    cell.shapes(layer).insert(label)


def draw(path, panels, outlines, die, bumps, top_pct, caption):
    view = lay.LayoutView()
    for key, value in {"background-color": "#ffffff", "grid-visible": "false",
                       "text-font": "3", "text-color": "#000000",
                       "text-lazy-rendering": "false"}.items():
        view.set_config(key, value)
    index = view.create_layout(True)
    cellview = view.cellview(index)
    layout = cellview.layout()
    layout.dbu = 0.001
    cell = layout.create_cell("DROP_MAP")
    cellview.cell = cell
    layers = {name: layout.layer(number, 0, name)
              for number, name in enumerate(("frame", "bump", "mark", "text"), 1)}

    pitch = die[3] - die[1] + 2 * MARGIN_UM

    mapping = lay.ImageDataMapping()
    mapping.clear_colormap()
    for fraction, color in COLORMAP:
        mapping.add_colormap_entry(fraction, color)

    for number, (rail, grid, worst, pins) in enumerate(panels):
        dy = -number * pitch

        # Drop over the die
        values = [float(value) for value in grid.flatten()]
        image = lay.Image(grid.shape[1], grid.shape[0], values)
        for iy, ix in zip(*np.nonzero(grid < 0)):
            image.set_mask(int(ix), int(iy), False)
        image.trans = db.DCplxTrans(BIN_UM, 0, False, db.DVector(die[0], die[1] + dy))
        image.data_mapping = mapping
        image.min_value = 0.0
        image.max_value = top_pct
        view.insert_image(image)
        cell.shapes(layers["frame"]).insert(db.DBox(die[0], die[1] + dy, die[2], die[3] + dy))

        # Banks and their pin drop
        for name, (x0, y0, x1, y1) in outlines.items():
            cell.shapes(layers["frame"]).insert(db.DBox(x0, y0 + dy, x1, y1 + dy))
            xc, yc = (x0 + x1) / 2, (y0 + y1) / 2 + dy
            add_text(cell, layers["text"], name, xc, yc + 4, 11, db.HAlign.HAlignCenter)
            add_text(cell, layers["text"], f"{pins[name]:.3f}% at pins", xc, yc - 14, 9,
                     db.HAlign.HAlignCenter)

        # Bumps of the rail
        for name, net, x, y in bumps:
            if net == rail:
                cell.shapes(layers["bump"]).insert(db.DBox(x - 8, y - 8 + dy, x + 8, y + 8 + dy))

        # Worst cell and its bump
        x, y, pct, where, bump = worst
        cell.shapes(layers["mark"]).insert(db.DBox(x - 6, y - 6 + dy, x + 6, y + 6 + dy))
        add_text(cell, layers["text"], f"worst {pct:.3f}%", x + 9, y + 2 + dy, 9)
        add_text(cell, layers["text"], f"bump {bump[1]}", bump[2] - 10, bump[3] - 4 + dy, 9, db.HAlign.HAlignRight)
        add_text(cell, layers["text"], f"{rail}: top's static drop at the peak workload, 1.0x",
                 die[0], die[3] + 8 + dy, 13)
        add_text(cell, layers["text"], f"worst {pct:.3f}% in the {where}, {bump[0]:.0f} um from bump {bump[1]}",
                 die[0], die[1] - 18 + dy, 9)

    # Colour bar
    bar_x = die[2] + 16
    bar_y0 = die[1] - (len(panels) - 1) * pitch
    bar_height = die[3] - bar_y0
    steps = int(bar_height / 2)
    columns = int(BAR_UM / (bar_height / steps))
    bar = lay.Image(columns, steps, [top_pct * (k // columns + 0.5) / steps for k in range(columns * steps)])
    bar.trans = db.DCplxTrans(bar_height / steps, 0, False, db.DVector(bar_x, bar_y0))
    bar.data_mapping = mapping
    bar.min_value = 0.0
    bar.max_value = top_pct
    view.insert_image(bar)
    bar_width = columns * bar_height / steps
    cell.shapes(layers["frame"]).insert(db.DBox(bar_x, bar_y0, bar_x + bar_width, bar_y0 + bar_height))
    tick = 0.0
    while tick <= top_pct + 1e-9:
        y = bar_y0 + bar_height * tick / top_pct
        cell.shapes(layers["frame"]).insert(db.DBox(bar_x + bar_width, y - 0.4, bar_x + bar_width + 4, y + 0.4))
        add_text(cell, layers["text"], f"{tick:.2f}%", bar_x + bar_width + 6, y - 4, 10)
        tick += 0.25
    add_text(cell, layers["text"], caption, die[0], bar_y0 - 2 * MARGIN_UM + 12, 8)

    view.add_missing_layers()
    styles = {"frame": (0x000000, 1, 1), "bump": (0xffffff, 1, 1), "mark": (0xffffff, 1, 3),
              "text": (0x000000, 1, 0)}
    entry = view.begin_layers()
    while not entry.at_end():
        properties = entry.current().dup()
        name = properties.source_name
        color, pattern, line = styles.get(name, (0x000000, 1, 1))
        properties.frame_color = color
        properties.fill_color = color
        properties.dither_pattern = pattern
        properties.width = line
        view.set_layer_properties(entry, properties)
        entry.next()

    box = db.DBox(die[0] - 8, bar_y0 - 2 * MARGIN_UM, bar_x + BAR_UM + 56, die[3] + MARGIN_UM)
    view.max_hier()
    view.save_image_with_options(path, int(box.width() * PIXELS_UM), int(box.height() * PIXELS_UM),
                                 0, 0, 0, box, False)
    stamp(path, caption)


# The PNG carries its banner as a text chunk ahead of the end chunk.
def stamp(path, caption):
    with open(path, "rb") as file:
        data = file.read()
    end = data.rfind(b"IEND") - 4
    if end < 8:
        fail(f"{path} is no PNG")
    body = b"tEXt" + b"Comment\0" + caption.encode("latin-1")
    chunk = struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body))
    with open(path, "wb") as file:
        file.write(data[:end] + chunk + data[end:])


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--solve", default="build/power/peak_ir/mcs_top")
parser.add_argument("--bank-solve", default="build/power/peak_ir/mcs_bank")
parser.add_argument("--def", dest="def_file", default="build/mcs_top/6_final.def")
parser.add_argument("--lef", default="build/mcs_bank/mcs_bank.lef")
parser.add_argument("--bumps", default="flow/mcs_top_bumps.csv")
parser.add_argument("--exchange", default="build/power/peak/mcs_top/exchange_instances.tsv")
parser.add_argument("--out", default="runs/019_top_peak_drop.png")
parser.add_argument("--caption", default="generated by scripts/ir_map.py from the top's solve of peak_ir.tcl")
args = parser.parse_args()

supply = read_supply(f"{args.solve}/report.txt")
bank_drop = read_rails(f"{args.bank_solve}/report.txt")
die, outlines = read_banks(args.def_file, args.lef)
bumps = read_bumps(args.bumps)
peak = read_table(f"{args.solve}/peak_instances.tsv", "instance\tcell\twindow_w\tpeak_w", 3)
exchange = read_table(args.exchange, "instance\tcell\tkind\tfull_rate_w", 3)

panels, lines = [], []
for rail in RAILS:
    cells, blocks = read_voltages(f"{args.solve}/{rail}.voltage.csv", supply, rail)
    if sorted(blocks) != sorted(outlines):
        fail(f"{args.solve}/{rail}.voltage.csv gives no node of {', '.join(sorted(set(outlines) - set(blocks)))}")
    x, y, drop, name = max(cells, key=lambda cell: cell[2])
    where = describe(x, y, outlines)
    bump = nearest_bump(x, y, rail, bumps)
    pct = 100 * drop / supply
    pins = {bank: 100 * value / supply for bank, value in blocks.items()}
    panels.append((rail, raster(cells, blocks, outlines, die, supply), (x, y, pct, where, bump), pins))

    # Every bank has the same layout and peak power, so the bank with the
    # worst drop at its pins also holds the worst combined drop.
    pin_bank = max(blocks, key=blocks.get)
    pin_drop = blocks[pin_bank]
    lines.append(f"{rail}: worst top cell {name} at ({x:.1f}, {y:.1f}) in the {where}, "
                 f"{bump[0]:.1f} um from bump {bump[1]}")

    # Peak power of the top cells in a square around the worst cell
    near = [cell[3] for cell in cells if abs(cell[0] - x) <= AROUND_UM and abs(cell[1] - y) <= AROUND_UM]
    missing = [cell for cell in near if cell not in peak]
    if missing:
        fail(f"{missing[0]} is not in {args.solve}/peak_instances.tsv")
    near_w = sum(peak[cell] for cell in near)
    exchange_w = sum(peak[cell] for cell in near if cell in exchange)
    lines.append(f"{rail}: {2 * AROUND_UM:.0f} x {2 * AROUND_UM:.0f} um around it draws {1e3 * near_w:.3f} mW "
                 f"at the peak, {1e3 * exchange_w:.3f} mW of it in exchange cells")
    lines.append(f"{rail}: {'level':<26} {'mV':>8} {'%':>7} {'1.25x %':>8}")
    for label, volts in (("top, worst cell", drop),
                         (f"top, at {pin_bank} pins", pin_drop),
                         ("bank, worst cell", bank_drop[rail]),
                         (f"combined at {pin_bank}", pin_drop + bank_drop[rail]),
                         ("sum of the worst", drop + bank_drop[rail])):
        lines.append(f"{rail}: {label:<26} {1e3 * volts:8.3f} {100 * volts / supply:7.3f} "
                     f"{100 * SCALE * volts / supply:8.3f}")
    for bank in sorted(blocks):
        lines.append(f"{rail}: {bank + ' pins':<26} {1e3 * blocks[bank]:8.3f} {100 * blocks[bank] / supply:7.3f} "
                     f"{100 * SCALE * blocks[bank] / supply:8.3f}")

top_pct = 0.25 * np.ceil(max(panel[2][2] for panel in panels) / 0.25)
draw(args.out, panels, outlines, die, bumps, top_pct, args.caption)
lines.append(f"map {args.out}, {os.path.getsize(args.out)} bytes")
for line in lines:
    print(line)
