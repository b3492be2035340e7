#!/usr/bin/env python3
# ----------------------------------------------------------------------
# rc_fit.py    layer capacitance fitted to a routed extraction
# ----------------------------------------------------------------------

import argparse
import re
import sys

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def fail(message):
    print(f"rc_fit: {message}")
    print("rc_fit: FAIL")
    sys.exit(1)


# Routed length by layer from the DEF's NETS section
def routed_lengths(path):
    lengths = {}
    units = None
    in_nets = False
    statement = ""
    point = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|(\S+)")
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.split()
            text = statement
            statement = ""
            if not words or words[0] != "-":
                continue
            net = words[1].replace("\\", "")
            by_layer = {}
            layer = None
            last = None
            for match in point.finditer(text):
                word = match.group(3)
                if word is not None:
                    if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                        layer = "next"
                        last = None
                    elif layer == "next":
                        layer = word
                    continue
                if layer in (None, "next"):
                    continue
                x, y = match.group(1), match.group(2)
                if last is None:
                    last = (int(x), int(y))
                    continue
                nx = last[0] if x == "*" else int(x)
                ny = last[1] if y == "*" else int(y)
                by_layer[layer] = by_layer.get(layer, 0) + abs(nx - last[0]) + abs(ny - last[1])
                last = (nx, ny)
            if by_layer:
                lengths[net] = by_layer
    if units is None:
        fail(f"{path} states no DEF units")
    if not in_nets:
        fail(f"{path} has no NETS section")
    return {net: {layer: value / units for layer, value in by_layer.items()}
            for net, by_layer in lengths.items()}


# Total capacitance of each net in the SPEF, in fF
def extracted_capacitance(path):
    names = {}
    totals = {}
    scale = None
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}.get(unit.upper(), 0.0)
                if scale == 0.0:
                    fail(f"{path}: unknown capacitance unit {unit}")
            elif line.startswith("*D_NET"):
                words = line.split()
                if len(words) < 3 or scale is None:
                    fail(f"{path}: cannot read '{line.strip()}'")
                net = names.get(words[1], words[1]).replace("\\", "")
                totals[net] = float(words[2]) * scale
            elif line.startswith("*") and line[1:2].isdigit() and not totals:
                key, name = line.split(None, 1)
                names[key] = name.strip()
    if not totals:
        fail(f"{path} holds no net")
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--min-length", type=float, default=50.0)
    args = parser.parse_args()

    try:
        lengths = routed_lengths(args.def_file)
        totals = extracted_capacitance(args.spef_file)
    except OSError as error:
        fail(str(error))

    rows = []
    values = []
    for net, by_layer in lengths.items():
        row = [by_layer.get(layer, 0.0) for layer in LAYERS]
        if net in totals and sum(row) >= args.min_length:
            rows.append(row)
            values.append(totals[net])
    if len(rows) < 20 * len(LAYERS):
        fail(f"only {len(rows)} nets of {args.min_length:g} um or more in both files")

    # Per-layer capacitance with a constant for pin access
    matrix = numpy.hstack([numpy.array(rows), numpy.ones((len(rows), 1))])
    target = numpy.array(values)
    fit, _, rank, _ = numpy.linalg.lstsq(matrix, target, rcond=None)
    if rank < matrix.shape[1]:
        fail("the layers' lengths do not determine a fit")
    for layer, value in zip(LAYERS, fit):
        if not 0.05 < value < 0.5:
            fail(f"{layer}: fitted {value:.4f} fF/um is outside 0.05 to 0.5")
    error = numpy.abs(matrix @ fit - target) / target

    print(f"# {len(rows)} nets of {args.min_length:g} um or more, "
          f"mean error {100 * error.mean():.1f}%, constant {fit[-1]:.2f} fF")
    print("set layer_capacitance {" + " ".join(
        f"{layer} {value:.4f}" for layer, value in zip(LAYERS, fit)) + "}")
    print("rc_fit: PASS")


if __name__ == "__main__":
    main()
