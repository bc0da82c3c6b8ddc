#!/usr/bin/env python3
"""Run-time copies of the partition's Liberty views for the top's stages."""

import argparse
import gzip
import os
import re

CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def group_end(text, start):
    """Index just past the brace that closes the group opening at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced group")


def buffer_input_capacitance(kit, buffer, corner):
    name = f"asap7sc7p5t_INVBUF_LVT_{CORNER_TAGS[corner]}_nldm_220122.lib.gz"
    with gzip.open(os.path.join(kit, "lib", "NLDM", name), "rt") as library:
        text = library.read()
    cell = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(buffer), text)
    if not cell:
        raise SystemExit(f"views: {buffer} is not in {name}")
    body = text[cell.start():group_end(text, cell.start())]
    pin = re.search(r"pin\s*\(\s*\"?A\"?\s*\)", body)
    capacitance = re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", body[pin.end():])
    return float(capacitance.group(1))


def tree_paths(pin):
    """{timing type: [values]} of the clock-tree paths of a pin group."""
    paths = {}
    for match in re.finditer(r"timing\s*\(\s*\)", pin):
        timing = pin[match.start():group_end(pin, match.start())]
        kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
        if kind and kind.group(1) in ("min_clock_tree_path", "max_clock_tree_path"):
            paths[kind.group(1)] = [float(value) for value in re.findall(r"values\(\"([0-9.eE+-]+)\"\)", timing)]
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True, choices=sorted(CORNER_TAGS))
    parser.add_argument("--root-buffer", required=True, help="the partition's root clock buffer")
    parser.add_argument("--clock-pin", default="clk")
    parser.add_argument("view")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.view) as source:
        text = source.read()
    opening = re.search(r"pin\(\"?%s\"?\)\s*\{" % re.escape(args.clock_pin), text)
    if not opening:
        raise SystemExit(f"views: no pin {args.clock_pin} in {args.view}")
    end = group_end(text, opening.start())
    pin = text[opening.start():end]
    paths = tree_paths(pin)
    if set(paths) != {"min_clock_tree_path", "max_clock_tree_path"}:
        raise SystemExit(f"views: {args.view} gives {args.clock_pin} no clock-tree paths")

    # a view of the placed partition has an ideal clock. Its clk pin carries the load of every
    # register clock pin (about 2.5 pF) and a late clock-tree path that is the delay of the
    # unbuffered net, while its arcs count from the ideal clock. The top's tree would drive that
    # load and balance against that path, so the copy gives clk the input capacitance of the
    # partition's root clock buffer and no clock-tree path. A routed partition has an early
    # clock-tree path above 0 and is copied unchanged.
    if min(paths["min_clock_tree_path"]) > 0:
        print(f"views: {args.view} has its clock tree "
              f"({min(paths['min_clock_tree_path']):.1f} to {max(paths['max_clock_tree_path']):.1f} ps), copied unchanged")
    else:
        load = buffer_input_capacitance(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7"),
                                        args.root_buffer, args.corner)
        old = float(re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", pin).group(1))
        pin = re.sub(r"(\bcapacitance\s*:\s*)[0-9.eE+-]+", lambda match: f"{match.group(1)}{load:.4f}", pin, count=1)
        pin = re.sub(r"values\(\"[0-9.eE+-]+\"\)", 'values("0.00000")', pin)
        text = text[:opening.start()] + pin + text[end:]
        print(f"views: {args.view} has an ideal clock: {args.clock_pin} from {old:.1f} fF to {load:.4f} fF "
              f"({args.root_buffer}/A), clock-tree paths from up to {max(paths['max_clock_tree_path']):.1f} ps to 0")

    os.makedirs(os.path.dirname(args.copy), exist_ok=True)
    with open(args.copy, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
