#!/usr/bin/env python3
"""Places of the top's M4.S.2 markers against the memories inside its partitions.

Sign-off reads the memories inside a partition at the top as their GDS, which holds no pins, and
reports M4.S.2 markers where a wire on a memory's signal pin ends beside a via on the memory's
power rail; in the partition's own run it takes the memories as their LEF pins and reports none.
This check stands in for that one rule only: each M4.S.2 marker of the top's sign-off report must
lie at a memory's pin edge, inside the y span of one of its M4 signal pins and of one of its M4
power or ground rails, whose gap in the kit's LEF is under the rule's 40 nm. Any other M4.S.2
marker fails. It judges only the windows that the deck ran on, as the report does.
"""

import argparse
import re
import sys
from pathlib import Path

from inputs import Failure, need

RULE = "M4.S.2"
# the rule's spacing, um
RULE_SPACING = 0.040
# how far from a pin's or rail's end a marker edge may lie, um: a wire's end or a via's enclosure
REACH = 0.100
# half the layout grid, for coordinates read as decimals
GRID = 0.0005
MARKER = re.compile(r"^(\S+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)$")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")


def read_markers(path):
    """every line of the deck's report: rule and the two corners of its edge"""
    markers = []
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        found = MARKER.match(line.strip())
        if not found:
            raise Failure(f"{path}:{number}: unparsed line: {line!r}")
        if found.group(1) == RULE:
            markers.append(tuple(float(value) for value in found.groups()[1:]))
    return markers


def read_lef_macros(paths):
    """size and M4 shapes of each macro: {name: (width, height, signal rects, supply rects)}"""
    macros = {}
    for path in paths:
        name = None
        pin_use = None
        layer = None
        in_pin = False
        signal, supply = [], []
        for line in need(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, width, height = words[1], None, None
                signal, supply = [], []
            elif words[0] == "SIZE" and name:
                width, height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                in_pin, pin_use, layer = True, "SIGNAL", None
            elif words[0] == "USE" and in_pin:
                pin_use = words[1]
            elif words[0] == "LAYER" and in_pin:
                layer = words[1]
            elif words[0] == "RECT" and in_pin and layer == "M4":
                rect = tuple(float(value) for value in words[1:5])
                (supply if pin_use in ("POWER", "GROUND") else signal).append(rect)
            elif words[0] == "END" and len(words) > 1 and in_pin and words[1] != "PORT":
                in_pin = False
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                if width is None or not signal or not supply:
                    raise Failure(f"{path}: macro {name} has no size, or no M4 signal pin or rail")
                macros[name] = (width, height, signal, supply)
                name = None
        if not macros:
            raise Failure(f"{path}: no macro read")
    return macros


def read_lef_size(path, macro):
    found = re.search(rf"MACRO {re.escape(macro)}\b.*?SIZE ([\d.]+) BY ([\d.]+)", need(path).read_text(), re.S)
    if not found:
        raise Failure(f"{path}: no size of {macro}")
    return float(found.group(1)), float(found.group(2))


def read_components(path, masters):
    """placed instances of the given masters in a DEF: [(name, master, x, y, orientation)] in um"""
    units = None
    placed = []
    for line in need(path).read_text().splitlines():
        unit = UNITS.match(line)
        if unit:
            units = int(unit.group(1))
        found = COMPONENT.match(line)
        if found and found.group(2) in masters:
            if units is None:
                raise Failure(f"{path}: components before the units")
            name, master, x, y, orientation = found.groups()
            placed.append((name, master, int(x) / units, int(y) / units, orientation))
    if not placed:
        raise Failure(f"{path}: no instance of {', '.join(sorted(masters))}")
    return placed


def to_local(x, y, origin_x, origin_y, orientation, width, height):
    """a point of the parent into an instance's own frame"""
    dx, dy = x - origin_x, y - origin_y
    if orientation == "N":
        return dx, dy
    if orientation == "FS":
        return dx, height - dy
    if orientation == "FN":
        return width - dx, dy
    if orientation == "S":
        return width - dx, height - dy
    raise Failure(f"orientation {orientation} is not handled")


def inside(x, y, width, height, reach=0.0):
    return -reach <= x <= width + reach and -reach <= y <= height + reach


def explain(edge, partitions, partition_size, memories, macros):
    """the memory and pin pair at which a marker edge lies, or None"""
    x0, y0, x1, y1 = edge
    part_width, part_height = partition_size
    for part_name, _, part_x, part_y, part_orientation in partitions:
        first = to_local(x0, y0, part_x, part_y, part_orientation, part_width, part_height)
        second = to_local(x1, y1, part_x, part_y, part_orientation, part_width, part_height)
        if not inside(*first, part_width, part_height):
            continue
        for mem_name, master, mem_x, mem_y, mem_orientation in memories:
            width, height, signal, supply = macros[master]
            a = to_local(*first, mem_x, mem_y, mem_orientation, width, height)
            b = to_local(*second, mem_x, mem_y, mem_orientation, width, height)
            if not (inside(*a, width, height, REACH) and inside(*b, width, height, REACH)):
                continue
            low_y, high_y = sorted((a[1], b[1]))
            near_x = min(a[0], b[0])
            for pin in signal:
                if not (pin[1] - GRID <= low_y and high_y <= pin[3] + GRID and pin[0] - REACH <= near_x <= pin[2] + REACH):
                    continue
                for rail in supply:
                    gap = rail[0] - pin[2]
                    if (rail[1] - GRID <= low_y and high_y <= rail[3] + GRID and rail[0] - REACH <= near_x <= rail[0] + REACH
                            and 0 <= gap < RULE_SPACING):
                        return f"{part_name}/{mem_name}", gap
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--violations", type=Path, required=True, help="the deck's marker list of the top's run")
    parser.add_argument("--top-def", type=Path, required=True)
    parser.add_argument("--partition-def", type=Path, required=True)
    parser.add_argument("--partition-lef", type=Path, required=True)
    parser.add_argument("--partition", default="sbf_antenna")
    parser.add_argument("--memory-lef", type=Path, action="append", required=True)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    lines = []
    try:
        markers = read_markers(args.violations)
        macros = read_lef_macros(args.memory_lef)
        partition_size = read_lef_size(args.partition_lef, args.partition)
        partitions = read_components(args.top_def, {args.partition})
        memories = read_components(args.partition_def, set(macros))
        explained = {}
        unexplained = []
        for edge in markers:
            found = explain(edge, partitions, partition_size, memories, macros)
            if found:
                place, gap = found
                count, _ = explained.get(place, (0, gap))
                explained[place] = (count + 1, gap)
            else:
                unexplained.append(edge)
        for place, (count, gap) in sorted(explained.items()):
            lines.append(f"INFO drc-pins {place}: {count} markers between a signal pin and a rail "
                         f"{gap * 1000:.0f} nm apart in the kit's LEF")
        for edge in unexplained:
            lines.append("INFO drc-pins unexplained marker at ({:.3f}, {:.3f}) to ({:.3f}, {:.3f})".format(*edge))
        verdict = "FAIL" if unexplained else "PASS"
        lines.append(f"{verdict} drc-pins {RULE}: {len(markers)} markers, {len(markers) - len(unexplained)} at "
                     f"a memory's signal pin beside its rail, {len(unexplained)} elsewhere "
                     f"(windows that the deck ran on only)")
        status = 1 if unexplained else 0
    except Failure as failure:
        lines.append(f"FAIL drc-pins: {failure}")
        status = 1
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
