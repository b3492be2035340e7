#!/usr/bin/env python3
# ----------------------------------------------------------------------
# unit_cells.py    synthesized cells by unit of each level
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT      = Path(__file__).resolve().parent.parent
SCRATCH   = ROOT / "build" / "unit_cells"
TIME_OUT  = 1800
STD_CELL  = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Units of the specification, sections 4.4 and 5
LEVELS = {
    "mcs_bank": {
        "design": "designs/mcs_bank.json",
        "blackboxes": [],
        "units": ["mcs_bank_seq", "mcs_table_former", "mcs_round_eval", "mcs_fold",
                  "mcs_mul_sched", "mcs_monty_mul", "mcs_sram_256x128", "mcs_sram_256x64",
                  "mcs_clock_gate"],
    },
    "mcs_top": {
        "design": "design.json",
        "blackboxes": ["mcs_bank"],
        "units": ["mcs_trace_dist", "mcs_exchange", "mcs_sum_reduce", "mcs_chal_bcast",
                  "mcs_run_seq", "mcs_regs", "mcs_sync"],
    },
}


class UnitError(Exception):
    pass


def rtl_files(level):
    return json.loads((ROOT / LEVELS[level]["design"]).read_text())["files"]


# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

def synthesize(level, out_dir, threads, params, keep_hierarchy):
    setting = LEVELS[level]
    if "FLOW_HOME" not in os.environ:
        raise UnitError("FLOW_HOME is not set")
    out_dir.mkdir(parents=True, exist_ok=True)
    for stale in ("1_synth.v", "reports/1_synth_cells.txt"):
        (out_dir / stale).unlink(missing_ok=True)

    env = dict(os.environ,
               DESIGN=level,
               OUT_DIR=str(out_dir),
               THREADS=str(threads),
               RTL_FILES=" ".join(rtl_files(level)),
               PARAMS=params,
               BLACKBOXES=" ".join(setting["blackboxes"]))
    env.pop("KEEP_HIERARCHY", None)
    if keep_hierarchy:
        env["KEEP_HIERARCHY"] = "1"

    log = out_dir / "synth.log"
    with open(log, "w") as file:
        try:
            result = subprocess.run(["yosys", "-c", "flow/synth.tcl"], cwd=ROOT, env=env,
                                    stdout=file, stderr=subprocess.STDOUT, timeout=TIME_OUT)
        except subprocess.TimeoutExpired:
            raise UnitError(f"yosys timed out after {TIME_OUT} s, log in {log}")
        except FileNotFoundError:
            raise UnitError("yosys is not on the path")
    if result.returncode != 0:
        tail = log.read_text().splitlines()[-8:]
        raise UnitError("\n".join([f"yosys failed with status {result.returncode}, log in {log}"]
                                  + tail))
    return out_dir / "1_synth.v", read_summary(out_dir / "reports/1_synth_cells.txt")


def read_summary(path):
    if not path.is_file():
        raise UnitError(f"{path} was not written")
    summary = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^(\w+)\s+(\d+)", line)
        if match:
            summary[match.group(1)] = int(match.group(2))
    for key in ("standard_cells", "flip_flops", "sram_macros"):
        if key not in summary:
            raise UnitError(f"{path} gives no {key}")
    return summary


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

DECLARATION = re.compile(r"^\s*(input|output|inout|wire|reg|assign|endmodule|\(\*|\.|\)|//)")
INSTANCE    = re.compile(r"^  (\\\S+|[\w$]+)\s+(\\\S+ |[\w$\[\].]+)\s*\($")


def read_netlist(path):
    """Cell instances of every module, as (type, name) pairs."""
    modules = {}
    current = None
    header = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("module "):
                match = re.match(r"^module\s+(\\\S+|[\w$]+)", line)
                current = match.group(1).lstrip("\\")
                modules[current] = []
                header = not line.rstrip().endswith(");")
                continue
            if header:
                header = not line.rstrip().endswith(");")
                continue
            if current is None or not line.strip() or line.startswith("    "):
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            if DECLARATION.match(line):
                continue
            match = INSTANCE.match(line)
            if not match:
                raise UnitError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            modules[current].append((match.group(1).lstrip("\\"),
                                     match.group(2).strip().lstrip("\\")))
    if not modules:
        raise UnitError(f"{path} holds no module")
    return modules


def classify(cell_type, modules, blackboxes):
    if cell_type in modules:
        return "child"
    if cell_type in blackboxes:
        return "blackbox"
    if cell_type.startswith("fakeram"):
        return "sram"
    if STD_CELL.search(cell_type):
        return "cell"
    raise UnitError(f"cell type {cell_type} is neither a standard cell, an SRAM nor a module")


def count_own(cells, modules, blackboxes):
    count = {"cells": 0, "flops": 0, "srams": 0}
    children = []
    for cell_type, name in cells:
        kind = classify(cell_type, modules, blackboxes)
        if kind == "child":
            children.append((cell_type, name))
        elif kind == "sram":
            count["srams"] += 1
        elif kind == "cell":
            count["cells"] += 1
            count["flops"] += cell_type.startswith("DFFHQN")
    return count, children


def walk(level, modules, blackboxes):
    """Instances below the level's top, each with its own counts."""
    if level not in modules:
        raise UnitError(f"the netlist has no module {level}")
    instances = []
    seen = set()
    pending = [(level, level)]
    while pending:
        module, path = pending.pop(0)
        if module in seen:
            raise UnitError(f"module {module} is placed twice, so its cells would count twice")
        seen.add(module)
        count, children = count_own(modules[module], modules, blackboxes)
        instances.append({"path": path, "module": module, **count})
        for child, name in children:
            pending.append((child, f"{name}" if path == level else f"{path}.{name}"))
    return instances


def unit_of(module, level):
    return level if module == level else module.split("$", 1)[0]


# ----------------------------------------------------------------------
# Flat netlist by cone
# ----------------------------------------------------------------------

SEQUENTIAL = ("DFF", "ICG", "fakeram")
WRAPPERS   = ("mcs_clock_gate", "mcs_sram_256x128", "mcs_sram_256x64")


def write_json(netlist, log):
    """The flat netlist as JSON, with the pin directions of the libraries read by synthesis."""
    libraries = sorted(set(re.findall(r"Executing Liberty frontend: (\S+)", log.read_text())))
    if not libraries:
        raise UnitError(f"{log} names no library")
    script = [f"read_liberty -lib -ignore_miss_dir {library}" for library in libraries]
    script += [f"read_verilog {netlist}", f"write_json {netlist.with_suffix('.json')}"]
    try:
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], cwd=ROOT,
                                capture_output=True, text=True, timeout=TIME_OUT)
    except subprocess.TimeoutExpired:
        raise UnitError(f"yosys timed out reading {netlist}")
    if result.returncode != 0:
        raise UnitError(f"yosys could not read {netlist}: {result.stdout[-400:]}{result.stderr[-400:]}")
    return json.loads(netlist.with_suffix(".json").read_text())


def source_unit(cell, rtl_files):
    """Unit of a register by its RTL source, None where synthesis gave it no source."""
    files = {re.sub(r":.*", "", item) for item in cell["attributes"].get("src", "").split("|")}
    units = {Path(name).stem for name in files if name in rtl_files}
    if len(units) > 1:
        raise UnitError(f"{cell['type']} comes from more than one unit: {sorted(units)}")
    return units.pop() if units else None


def attribute_flat(design, level, rtl_files):
    """Standard cells of the flat netlist by the unit of the registers they feed."""
    module = design["modules"][level]
    cells = module["cells"]

    drivers = {}
    sinks = {}
    for name, port in module["ports"].items():
        for bit in port["bits"]:
            if port["direction"] == "input":
                drivers[bit] = None
            else:
                sinks.setdefault(bit, []).append(None)
    unknown = []
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            unknown.append(name)
            continue
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if directions[pin] == "output":
                    drivers[bit] = name
                else:
                    sinks.setdefault(bit, []).append(name)

    # Black-box pins without another driver are its outputs
    for name in unknown:
        for pin, bits in cells[name]["connections"].items():
            for bit in bits:
                if isinstance(bit, int) and bit not in drivers:
                    drivers[bit] = name
                else:
                    sinks.setdefault(bit, []).append(name)

    unit = {}
    for name, cell in cells.items():
        if name in unknown:
            unit[name] = "blackbox"
        elif cell["type"].startswith(SEQUENTIAL):
            unit[name] = source_unit(cell, rtl_files)
        elif not STD_CELL.search(cell["type"]):
            raise UnitError(f"cell type {cell['type']} is neither a standard cell nor an SRAM")

    def endpoint(name):
        # Clock gates and SRAMs hold no logic of their own, so the logic in
        # front of them is counted with the registers that drive it.
        if name is None or unit.get(name) in WRAPPERS + ("blackbox", None):
            return set()
        return {unit[name]}

    def cone(name, forward, memo):
        stack = [(name, False)]
        open_cells = set()
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            if not expanded:
                if current in open_cells:
                    raise UnitError(f"combinational loop through {current}")
                open_cells.add(current)
            cell = cells[current]
            neighbours = []
            for pin, bits in cell["connections"].items():
                is_output = cell["port_directions"][pin] == "output"
                if is_output != forward:
                    continue
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    neighbours += sinks.get(bit, []) if forward else [drivers.get(bit)]
            combinational = [item for item in neighbours if item is not None and item not in unit]
            if not expanded:
                stack.append((current, True))
                stack += [(item, False) for item in combinational if item not in memo]
                continue
            found = set()
            for item in neighbours:
                found |= memo[item] if item in combinational else endpoint(item)
            memo[current] = found
            open_cells.discard(current)
        return memo[name]

    fanout, fanin = {}, {}
    counts = {}
    for name, cell in cells.items():
        if unit.get(name) == "blackbox" or cell["type"].startswith("fakeram"):
            continue
        if unit.get(name) is not None:
            owner = unit[name]
        else:
            outputs = cone(name, True, fanout)
            inputs = cone(name, False, fanin)
            if len(outputs) == 1:
                owner = next(iter(outputs))
            elif len(outputs) > 1 and len(outputs & inputs) == 1:
                owner = next(iter(outputs & inputs))
            elif not outputs and len(inputs) == 1:
                owner = next(iter(inputs))
            elif not outputs and not inputs:
                owner = level
            else:
                owner = "shared"
        count = counts.setdefault(owner, {"cells": 0, "flops": 0})
        count["cells"] += 1
        count["flops"] += cell["type"].startswith("DFFHQN")
    return counts


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def rst_table(header, rows, aligns):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).rjust(width) if align == "r" else str(value).ljust(width)
                 for value, width, align in zip(row, widths, aligns)]
        return " ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def report(level, units, instances, hierarchy, flat, by_cone):
    found = {}
    for instance in instances:
        found.setdefault(unit_of(instance["module"], level), []).append(instance)
    missing = [unit for unit in units if unit not in found]
    if missing:
        raise UnitError(f"no instance of {', '.join(missing)} in {level}")
    strays = [unit for unit in found if unit not in units + [level]]
    if strays:
        raise UnitError(f"instances of {', '.join(strays)}, which is not a unit of {level}")
    strays = [unit for unit in by_cone if unit not in units + [level, "shared"]]
    if strays:
        raise UnitError(f"flat cells of {', '.join(strays)}, which is not a unit of {level}")

    total = sum(instance["cells"] for instance in instances)
    if total != hierarchy["standard_cells"]:
        raise UnitError(f"{level}: netlist gives {total} cells, Yosys {hierarchy['standard_cells']}")
    flat_total = sum(count["cells"] for count in by_cone.values())
    if flat_total != flat["standard_cells"]:
        raise UnitError(f"{level}: flat netlist gives {flat_total} cells, "
                        f"Yosys {flat['standard_cells']}")

    lines = [f"{level}: synthesized cells by unit instance, hierarchy kept", ""]
    rows = [[instance["path"], unit_of(instance["module"], level), instance["cells"],
             instance["flops"], instance["srams"]] for instance in instances]
    lines += rst_table(["Instance", "Unit", "Cells", "Flops", "SRAMs"], rows, "llrrr")
    lines += ["", f"{level}: synthesized cells by unit, flat and with hierarchy kept", ""]

    rows = []
    for unit in [level] + units + ["shared"]:
        members = found.get(unit, [])
        cells = sum(member["cells"] for member in members)
        flops = sum(member["flops"] for member in members)
        cone = by_cone.get(unit, {"cells": 0, "flops": 0})
        name = f"{unit} (own logic)" if unit == level else unit
        rows.append([name, len(members) or "", cone["cells"], cone["flops"], cells, flops,
                     cells - cone["cells"]])
    rows.sort(key=lambda row: -row[2])
    flops = sum(instance["flops"] for instance in instances)
    flat_flops = sum(count["flops"] for count in by_cone.values())
    rows.append(["total", "", flat_total, flat_flops, total, flops, total - flat_total])
    rows = [[f"{value:+,}" if index == 6 else f"{value:,}" if isinstance(value, int) else value
             for index, value in enumerate(row)] for row in rows]
    lines += rst_table(["Unit", "Instances", "Flat", "Flops", "Hierarchy", "Flops", "Difference"],
                       rows, "lrrrrrr")
    lines += ["", f"flat count of the flow: {flat['standard_cells']:,} standard cells, "
                  f"{flat['sram_macros']} SRAMs; with hierarchy kept: {total:,} "
                  f"({100.0 * (total - flat_total) / flat_total:+.1f}%)"]
    return lines


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="synthesized cells by unit")
    parser.add_argument("levels", nargs="*", help=f"any of {', '.join(LEVELS)}, all by default")
    parser.add_argument("--out", type=Path, default=SCRATCH)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--bank-params", default="", help="as BANK_PARAMS of the Makefile")
    parser.add_argument("--units", action="append", default=[], metavar="LEVEL=UNIT,...",
                        help="units of a level in place of the specification's")
    arguments = parser.parse_args()
    levels = arguments.levels or list(LEVELS)
    for level in levels:
        if level not in LEVELS:
            parser.error(f"{level} is no level, give any of {', '.join(LEVELS)}")

    units = {level: list(setting["units"]) for level, setting in LEVELS.items()}
    for item in arguments.units:
        level, _, names = item.partition("=")
        if level not in LEVELS or not names:
            parser.error(f"--units {item}: give LEVEL=UNIT,... with LEVEL one of {list(LEVELS)}")
        units[level] = names.split(",")

    try:
        # read_slang ignores an override of an unknown parameter, so names are
        # checked here
        top_source = (ROOT / "rtl/mcs_bank.sv").read_text()
        for parameter in arguments.bank_params.split():
            name = parameter.partition("=")[0]
            if not re.search(rf"\bparameter\b[^;=]*\b{re.escape(name)}\b", top_source):
                raise UnitError(f"{name}: no such parameter of mcs_bank")

        for level in levels:
            modules = {Path(name).stem for name in rtl_files(level)}
            unknown = [unit for unit in units[level] if unit not in modules]
            if unknown:
                raise UnitError(f"{', '.join(unknown)}: no such module in the RTL of {level}")

        for level in levels:
            params = arguments.bank_params if level == "mcs_bank" else ""
            blackboxes = LEVELS[level]["blackboxes"]

            flat_netlist, flat = synthesize(level, arguments.out / level / "flat",
                                            arguments.threads, params, False)
            flat_modules = read_netlist(flat_netlist)
            if list(flat_modules) != [level]:
                raise UnitError(f"{flat_netlist} is not flat")
            counted = sum(classify(cell_type, {}, blackboxes) == "cell"
                          for cell_type, _ in flat_modules[level])
            if counted != flat["standard_cells"]:
                raise UnitError(f"{level}: flat netlist gives {counted} cells, "
                                f"Yosys {flat['standard_cells']}")

            netlist, hierarchy = synthesize(level, arguments.out / level / "units",
                                            arguments.threads, params, True)
            modules = read_netlist(netlist)
            for name in blackboxes:
                modules.pop(name, None)
            instances = walk(level, modules, blackboxes)

            design = write_json(flat_netlist, flat_netlist.parent / "synth.log")
            by_cone = attribute_flat(design, level, rtl_files(level))
            lines = report(level, units[level], instances, hierarchy, flat, by_cone)
            text = "\n".join(lines) + "\n"
            (arguments.out / level / "unit_cells.txt").write_text(text)
            print(text)
    except UnitError as error:
        print(f"unit_cells: {error}", file=sys.stderr)
        print("unit_cells: FAIL", file=sys.stderr)
        return 1
    print("unit_cells: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
