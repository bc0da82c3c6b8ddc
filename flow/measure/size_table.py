"""Writes the table of synthesized cells per unit of each level from Yosys stat reports, and the
cell count of a partition with three lanes derived from them. A report that does not parse line by
line, does not add up or lacks a unit fails."""

import argparse
import re
import sys

SECTION = re.compile(r"^=== (.+) ===$")
HEADER = re.compile(r"^\s+(\+-+|\|\s+\+-|\|\s+\|\s*$)")
OBJECTS = re.compile(r"^\s+(\d+|-)\s+(-|[\d.]+(?:E[+-]\d+)?)\s+"
                     r"(wires|wire bits|public wires|public wire bits|ports|port bits|memories|"
                     r"memory bits|processes)$")
CELLS = re.compile(r"^\s+(\d+)\s+(-|[\d.]+(?:E[+-]\d+)?)\s+cells$")
SUBMODULES = re.compile(r"^\s+(\d+)\s+(-|[\d.]+(?:E[+-]\d+)?)\s+submodules$")
ENTRY = re.compile(r"^\s+(\d+)\s+(-|[\d.]+(?:E[+-]\d+)?)\s+(\S+)$")
UNKNOWN_AREA = re.compile(r"^\s+Area for cell type \\(\S+) is unknown!$")
CHIP_AREA = re.compile(r"^\s+Chip area for (?:top )?module '\\(.+)': ([\d.]+)$")
SEQUENTIAL = re.compile(r"^\s+of which used for sequential elements: [\d.]+ \([\d.]+%\)$")
PREAMBLE = re.compile(r"^(Found gzip magic in file .*|\d+\. Printing statistics\.)$")
LIBRARY_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")


class ReportError(Exception):
    pass


def number(text):
    return 0.0 if text == "-" else float(text)


def parse(path):
    """local cells per module, each a dict of cell type to count, and the design's total"""
    modules = {}
    areas = {}
    total = None
    summed = None
    current = None
    state = None
    with open(path) as report:
        lines = report.read().splitlines()
    for index, line in enumerate(lines, 1):
        where = f"{path}:{index}"
        if not line.strip():
            continue
        match = SECTION.match(line)
        if match:
            current = match.group(1)
            state = "hierarchy" if current == "design hierarchy" else "objects"
            if current in modules:
                raise ReportError(f"{where}: module {current} listed twice")
            if state == "objects":
                modules[current] = {"cells": None, "types": {}, "submodules": {}}
            continue
        if current is None:
            if PREAMBLE.match(line):
                continue
            raise ReportError(f"{where}: unparsed line: {line.strip()}")
        if HEADER.match(line) or UNKNOWN_AREA.match(line) or SEQUENTIAL.match(line) \
                or OBJECTS.match(line):
            continue
        match = CHIP_AREA.match(line)
        if match:
            if state != "totals":
                areas[match.group(1)] = float(match.group(2))
            continue
        if state == "hierarchy":
            match = CELLS.match(line)
            if match:
                summed = int(match.group(1))
                state = "totals"
                continue
            match = ENTRY.match(line)
            if match:
                if total is None:
                    total = int(match.group(1))
                continue
            raise ReportError(f"{where}: unparsed line: {line.strip()}")
        if state == "totals":
            if ENTRY.match(line):
                continue
            raise ReportError(f"{where}: unparsed line: {line.strip()}")
        module = modules[current]
        match = CELLS.match(line)
        if match and state == "objects":
            module["cells"] = int(match.group(1))
            state = "types"
            continue
        match = SUBMODULES.match(line)
        if match and state in ("objects", "types"):
            state = "submodules"
            continue
        match = ENTRY.match(line)
        if match and state == "types":
            module["types"][match.group(3)] = (int(match.group(1)), number(match.group(2)))
            continue
        if match and state == "submodules":
            module["submodules"][match.group(3)] = int(match.group(1))
            continue
        raise ReportError(f"{where}: unparsed line: {line.strip()}")

    if not modules:
        raise ReportError(f"{path}: no module section")
    if total is None or summed != total:
        raise ReportError(f"{path}: no design hierarchy section with the design's total")
    for name, module in modules.items():
        listed = sum(count for count, _ in module["types"].values())
        if module["cells"] is None:
            module["cells"] = 0
        if listed != module["cells"]:
            raise ReportError(f"{path}: {name} has {module['cells']} cells but its types add up "
                              f"to {listed}")
        module["area"] = areas.get(name)
        if module["area"] is None and any(LIBRARY_CELL.search(cell) for cell in module["types"]):
            raise ReportError(f"{path}: no chip area for {name}")
        for submodule in module["submodules"]:
            if submodule not in modules:
                raise ReportError(f"{path}: {name} holds {submodule}, which has no section")
    local = sum(module["cells"] for module in modules.values())
    if local != total:
        raise ReportError(f"{path}: module counts add up to {local}, the design total is {total}")
    return modules, total


def unit_of(module):
    return module.split("$", 1)[0]


def level_rows(name, path, units):
    modules, total = parse(path)
    rows = {unit: {"instances": 0, "cells": 0, "area": 0.0, "black": {}} for unit in units}
    found = {unit_of(module_name) for module_name in modules}
    missing = [unit for unit in units if unit not in found]
    if missing:
        raise ReportError(f"{path}: unit {', '.join(missing)} of {name} missing")
    for module_name, module in modules.items():
        unit = unit_of(module_name)
        if unit not in rows:
            raise ReportError(f"{path}: module {module_name} belongs to no unit of {name}")
        row = rows[unit]
        row["instances"] += 1
        row["area"] += module["area"] or 0.0
        for cell, (count, _) in module["types"].items():
            if LIBRARY_CELL.search(cell):
                row["cells"] += count
            else:
                row["black"][cell] = row["black"].get(cell, 0) + count
    if name not in rows or rows[name]["instances"] != 1:
        raise ReportError(f"{path}: {name} is not the design of the report")
    return rows, total


def instance_cells(path, module):
    modules, _ = parse(path)
    if module not in modules:
        raise ReportError(f"{path}: no module {module}")
    return sum(count for cell, (count, _) in modules[module]["types"].items()
               if LIBRARY_CELL.search(cell))


def table(levels, run):
    lines = [
        f".. list-table:: Synthesized cells per unit, run {run}",
        "   :header-rows: 1",
        "",
        "   * - level",
        "     - unit",
        "     - instances",
        "     - cells",
        "     - area (um2)",
        "     - share of the level",
    ]
    for label, rows in levels:
        cells = sum(row["cells"] for row in rows.values())
        area = sum(row["area"] for row in rows.values())
        for unit, row in sorted(rows.items(), key=lambda item: (-item[1]["cells"], item[0])):
            lines += [
                f"   * - {label}",
                f"     - ``{unit}``",
                f"     - {row['instances']}",
                f"     - {row['cells']:,}",
                f"     - {row['area']:,.1f}",
                f"     - {100 * row['cells'] / cells:.1f}%",
            ]
        lines += [
            f"   * - {label}",
            "     - total",
            "     -",
            f"     - {cells:,}",
            f"     - {area:,.1f}",
            "     - 100.0%",
        ]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "LABEL", "REPORT", "UNITS"))
    parser.add_argument("--flow", nargs=2, action="append", default=[], metavar=("NAME", "REPORT"))
    parser.add_argument("--three-word", metavar="REPORT",
                        help="the partition synthesized with packers of three full words")
    parser.add_argument("--dropped-lane", nargs="+", default=[], metavar="MODULE",
                        help="modules of the lane that three lanes leave out")
    arguments = parser.parse_args()

    try:
        levels = []
        summary = []
        for name, label, path, units in arguments.level:
            rows, total = level_rows(name, path, units.split())
            levels.append((label, rows))
            cells = sum(row["cells"] for row in rows.values())
            black = {}
            for row in rows.values():
                for cell, count in row["black"].items():
                    black[cell] = black.get(cell, 0) + count
            listed = ", ".join(f"{count} {cell}" for cell, count in sorted(black.items()))
            summary.append(f"INFO {name}: {cells} cells in {len(rows)} units, "
                           f"{total} with black boxes ({listed or 'none'})")
            for flow_name, flow_path in arguments.flow:
                if flow_name == name:
                    flow_modules, _ = parse(flow_path)
                    flow_cells = sum(count for module in flow_modules.values()
                                     for cell, (count, _) in module["types"].items()
                                     if LIBRARY_CELL.search(cell))
                    summary.append(f"INFO {name}: flow synthesis {flow_cells} cells, "
                                   f"kept per unit {cells} ({cells - flow_cells:+d})")
            if name == "sbf_antenna" and arguments.three_word:
                if len(arguments.dropped_lane) != 3:
                    raise ReportError("the dropped lane needs its lane and two multipliers")
                wide_rows, _ = level_rows(name, arguments.three_word, units.split())
                wide = sum(row["cells"] for row in wide_rows.values())
                packer = wide_rows["sbf_packer"]["cells"] - rows["sbf_packer"]["cells"]
                lane = sum(instance_cells(arguments.three_word, module)
                           for module in arguments.dropped_lane)
                summary.append(f"INFO {name}: three full words {wide} cells ({wide - cells:+d}, "
                               f"packers {packer:+d}), one lane {lane} cells, "
                               f"three lanes {wide - lane} cells")
    except (OSError, ReportError) as error:
        print(f"FAIL size: {error}")
        return 1

    with open(arguments.output, "w") as output:
        output.write("\n".join(table(levels, arguments.run)) + "\n")
    for line in summary:
        print(line)
    print(f"PASS size: table of run {arguments.run} in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
