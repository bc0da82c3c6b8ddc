"""Checks that a block's Liberty views follow their corners: every clock-tree path and
clock-to-output arc is shorter at typical than at slow, and shorter at fast than at typical.
A view written with several corners loaded carries the slow corner's delays. Within each view
the minimum clock-tree path of a pin must not exceed its maximum."""

import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TIMING = re.compile(r'^\s*timing\(\)\s*\{')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\b')
VALUES = re.compile(r'^\s*values\("([^"]+)"')
KINDS = ("min_clock_tree_path", "max_clock_tree_path", "rising_edge")


def arcs(path):
    """first value of every clock-tree path and clock-to-output table, by pin, clock and table"""
    found = {}
    pin = related = kind = table = None
    with open(path) as lib:
        for line in lib:
            match = PIN.match(line)
            if match:
                pin = match.group(1)
                continue
            if TIMING.match(line):
                related = kind = table = None
                continue
            match = RELATED.match(line)
            if match:
                related = match.group(1)
                continue
            match = TYPE.match(line)
            if match:
                kind = match.group(1)
                continue
            match = TABLE.match(line)
            if match:
                table = match.group(1)
                continue
            match = VALUES.match(line)
            if match and kind in KINDS and table:
                value = float(match.group(1).split(",")[0])
                found[(pin, related, kind, table)] = value
                table = None
    return found


def main():
    if len(sys.argv) != 5:
        print("FAIL views: usage view_corners.py NAME SLOW TYPICAL FAST")
        return 1
    name = sys.argv[1]
    try:
        corners = dict(zip(("slow", "typical", "fast"), (arcs(path) for path in sys.argv[2:])))
    except OSError as error:
        print(f"FAIL views {name}: {error}")
        return 1
    keys = set(corners["slow"])
    if not keys:
        print(f"FAIL views {name}: the slow view has no clock-tree path or clock-to-output arc")
        return 1
    failed = 0
    for corner in ("typical", "fast"):
        missing = keys - set(corners[corner])
        if missing:
            print(f"FAIL views {name}: {len(missing)} arcs of the slow view missing at {corner}")
            failed = 1
    for corner, found in corners.items():
        inverted = []
        for (pin, related, kind, table), value in sorted(found.items()):
            if kind != "min_clock_tree_path":
                continue
            longest = found.get((pin, related, "max_clock_tree_path", table))
            if longest is None:
                print(f"FAIL views {name} {corner}: {pin} has a min_clock_tree_path {table} without its maximum")
                failed = 1
            elif value > longest:
                inverted.append(f"{pin} {table} {value:.1f} above {longest:.1f} ps")
        if inverted:
            print(f"FAIL views {name} {corner}: min_clock_tree_path above max_clock_tree_path at "
                  f"{len(inverted)} tables, {', '.join(inverted)}")
            failed = 1
        else:
            print(f"PASS views {name} {corner}: no min_clock_tree_path above its max_clock_tree_path")
    for slower, faster in (("slow", "typical"), ("typical", "fast")):
        common = sorted(keys & set(corners[faster]))
        worst = max(common, key=lambda key: corners[faster][key] / corners[slower][key])
        ratio = corners[faster][worst] / corners[slower][worst]
        arc = worst[0] if worst[1] is None else f"{worst[0]} from {worst[1]}"
        line = (f"{name} {faster} against {slower}: {len(common)} arcs, largest ratio {ratio:.3f} "
                f"({arc}, {worst[3]} of {worst[2]}, "
                f"{corners[faster][worst]:.1f} against {corners[slower][worst]:.1f} ps)")
        if ratio < 1.0:
            print(f"PASS views {line}")
        else:
            print(f"FAIL views {line}")
            failed = 1
    return failed


if __name__ == "__main__":
    sys.exit(main())
