#!/usr/bin/env python3
"""Static drop of each supply rail of sbf_top with its partitions, from both levels' sign-off runs."""

import argparse
import json
import re
import sys
import textwrap
import tomllib
from pathlib import Path

from inputs import Failure, need

RAILS = ("VDD", "VDD_SW", "VSS")
# the partition's own pin on each rail of the top
PARTITION_PIN = {"VDD": "VDD", "VDD_SW": "VDD", "VSS": "VSS"}

# lines of the solver's log in an ir folder
LOG_FIELD = re.compile(r"^(Net|Corner|Total power|Supply voltage|Worstcase voltage|Average voltage|Average IR drop"
                       r"|Worstcase IR drop|Percentage drop|Maximum current|Average current|Number of resistors)"
                       r"\s*: (\S+)(?: (V|W|A|%))?$")
LOG_INFO = re.compile(r"^\[INFO PSM-\d+\] (.*)$")
LOG_RULE = re.compile(r"^#+( (IR report|EM analysis) #+)?$")

# items and notes of the sign-off report
DROP_ITEM = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)$")
POWER_ITEM = re.compile(r"^([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)$")
BUMP_NOTE = re.compile(r"^(\w+) at the (\d+) points of power\.sources$")
PIN_NOTE = re.compile(r"^(\w+) over its (\d+) pin shapes on (\w+)$")
WATTS_LINE = "set ::so::watts [list "
TCL_WORD = re.compile(r'"((?:[^"\\]|\\.)*)"')


def half_step(text):
    """half a unit in the last digit that a printed number shows"""
    mantissa, _, exponent = text.lower().partition("e")
    decimals = len(mantissa.partition(".")[2])
    return 0.5 * 10.0 ** (int(exponent or 0) - decimals)


def agree(value_text, other_text, scale=1.0):
    value = float(value_text) * scale
    other = float(other_text)
    return abs(value - other) <= half_step(value_text) * scale + half_step(other_text) + 1e-12


def read_log(path):
    sections = {}
    section = None
    infos = []
    finished = False
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        line = line.rstrip()
        if not line:
            continue
        match = LOG_RULE.match(line)
        if match:
            section = match.group(2) or section
            continue
        if line == "SCRIPT FINISHED":
            finished = True
            continue
        match = LOG_INFO.match(line)
        if match:
            infos.append(match.group(1))
            continue
        match = LOG_FIELD.match(line)
        if match and section and match.group(1) not in sections.setdefault(section, {}):
            sections[section][match.group(1)] = match.group(2)
            continue
        raise Failure(f"unparsed line {number} of {path}: {line}")
    if not finished:
        raise Failure(f"{path} does not end its run (no SCRIPT FINISHED)")
    fields = sections.get("IR report", {})
    for name in ("Net", "Total power", "Worstcase IR drop", "Percentage drop"):
        if name not in fields:
            raise Failure(f"{path} has no {name}")
    return fields, infos


def read_watts(path):
    """power of every instance that the drop run loads, in W"""
    for line in need(path).read_text().splitlines():
        if line.startswith(WATTS_LINE):
            words = TCL_WORD.findall(line[len(WATTS_LINE):])
            break
    else:
        raise Failure(f"{path} has no {WATTS_LINE.strip()}")
    if not words or len(words) % 2:
        raise Failure(f"unparsed power list in {path}")
    watts = {}
    for name, value in zip(words[0::2], words[1::2]):
        try:
            watts[name.replace("\\", "")] = float(value)
        except ValueError:
            raise Failure(f"unparsed power of {name} in {path}: {value}") from None
    return watts


class Run:
    def __init__(self, folder):
        self.folder = folder
        self.name = folder.name
        report = json.loads(need(folder / "report.json").read_text())
        checks = report.get("checks", {})
        if "ir" not in checks or "ir" in report.get("not_run", []):
            raise Failure(f"{self.name} has no ir check")
        if "power" not in checks:
            raise Failure(f"{self.name} has no power check")
        self.ir_status = checks["ir"]["status"]
        self.power_mw = report["figures"].get("power_mw")
        self.taps = report["figures"].get("bench_load_taps_per_lane")

        self.drops = {}
        for item in checks["ir"]["items"]:
            if not item["name"].startswith("drop/"):
                continue
            match = DROP_ITEM.match(item["text"])
            if not match:
                raise Failure(f"unparsed item {item['name']} of {self.name}: {item['text']}")
            percent, limit, millivolts, place, x, y = match.groups()
            self.drops[item["name"][5:]] = {"percent": percent, "limit": limit, "mv": millivolts,
                                            "place": f"{place} ({x}, {y})", "instance": place}

        self.feeds = {}
        for note in checks["ir"]["notes"]:
            text = note.removeprefix("static, with ideal supplies: ")
            for part in text.split("; "):
                match = BUMP_NOTE.match(part) or PIN_NOTE.match(part)
                if not match:
                    raise Failure(f"unparsed note of {self.name}'s ir check: {part}")
                self.feeds[match.group(1)] = match.groups()[1:]

        self.activity = None
        for item in checks["power"]["items"]:
            if item["name"] == "total":
                match = POWER_ITEM.match(item["text"])
                if not match:
                    raise Failure(f"unparsed power item of {self.name}: {item['text']}")
                self.activity = match.groups()[1:]
        if self.activity is None:
            raise Failure(f"{self.name} has no total power")

    def rail(self, net):
        """the run's figures of one rail, its log checked against its report"""
        if net not in self.drops:
            raise Failure(f"{net} has no figures in {self.name}")
        drop = self.drops[net]
        fields, infos = read_log(self.folder / "ir" / f"{net}.log")
        if fields["Net"] != net:
            raise Failure(f"{self.folder}/ir/{net}.log solves {fields['Net']}")
        if f"All shapes on net {net} are connected." not in infos:
            raise Failure(f"{self.folder}/ir/{net}.log does not find {net} connected")
        if not agree(fields["Worstcase IR drop"], drop["mv"], 1000.0):
            raise Failure(f"{net} of {self.name}: log {fields['Worstcase IR drop']} V, report {drop['mv']} mV")
        if not agree(fields["Percentage drop"], drop["percent"]):
            raise Failure(f"{net} of {self.name}: log {fields['Percentage drop']} %, report {drop['percent']} %")
        watts = read_watts(self.folder / "ir" / f"{net}.tcl")
        total = sum(watts.values())
        if not agree(fields["Total power"], f"{total:.6e}"):
            raise Failure(f"{net} of {self.name}: log {fields['Total power']} W, loads {total:.6e} W")
        if net not in self.feeds:
            raise Failure(f"{self.name} does not say where {net} is fed")
        return drop, watts, total


def bumps(toml_path, net):
    """feed points of the rail and the bumps they stand under, one strap of points a bump"""
    sources = tomllib.loads(need(toml_path).read_text()).get("power", {}).get("sources", {})
    points = sources.get(net)
    if not points:
        raise Failure(f"{toml_path} lists no sources of {net}")
    pads = []
    for layer, x, y in sorted(points, key=lambda point: (point[0], point[1], point[2])):
        last = pads[-1] if pads else None
        # a bump's points stand on one strap, 4 um apart, and the next bump of a strap is 50 um on
        if last and last[0] == layer and last[1] == x and y - last[2] < 10.0:
            last[2] = y
        else:
            pads.append([layer, x, y])
    return len(points), len(pads), sorted({pad[0] for pad in pads})


def describe(names):
    return " ".join(sorted(names, key=lambda name: (len(name), name)))


def rail_report(net, top, partition, toml_path, load, limit, run_name):
    top_drop, top_watts, top_total = top.rail(net)
    pin = PARTITION_PIN[net]
    part_drop, _, part_total = partition.rail(pin)

    if partition.power_mw is None or abs(part_total * 1000.0 - partition.power_mw) > 1e-6 * partition.power_mw:
        raise Failure(f"{partition.name} loads {part_total * 1000.0:.3f} mW on {pin}, its power is {partition.power_mw} mW")
    placed = [name for name, watts in top_watts.items() if abs(watts - part_total) <= 1e-9 * part_total]
    if not placed:
        raise Failure(f"no instance on {net} in {top.name} carries the {part_total * 1000.0:.3f} mW of {partition.name}")
    own_mw = (top_total - len(placed) * part_total) * 1000.0

    points, pads, layers = bumps(toml_path, net)
    fed = top.feeds[net]
    if int(fed[0]) != points:
        raise Failure(f"{top.name} feeds {net} at {fed[0]} points, {toml_path} lists {points}")

    sum_percent = float(top_drop["percent"]) + float(part_drop["percent"])
    sum_mv = float(top_drop["mv"]) + float(part_drop["mv"])
    scaled_percent = sum_percent * load
    scaled_mv = sum_mv * load
    if top_drop["instance"] in placed:
        where = f"at the worst cell of {top_drop['instance']}, where the top's worst drop is"
    else:
        where = f"as a bound, since the top's worst drop is at {top_drop['instance']}, not at a partition"

    test, mode, corner = top.activity
    if top.taps is not None:
        test += f" ({top.taps:g} taps per lane)"
    own = f"{own_mw:.1f} mW" if own_mw >= 0.05 else "none"
    rows = [
        ("figure", "value", "source"),
        ("power on the rail", f"{top_total * 1000.0:.1f} mW", f"run {top.name}"),
        ("partitions on it", f"{len(placed)} at {part_total * 1000.0:.1f} mW ({describe(placed)})",
         f"run {top.name}, power of {partition.name}"),
        ("top's own cells", own, f"run {top.name}"),
        ("activity", f"{test}, mode {mode}, corner {corner}", f"run {top.name}"),
        ("bumps", f"{pads} on {', '.join(layers)}, fed at {points} points", str(toml_path)),
        ("partition's feed", f"{pin} at its {partition.feeds[pin][0]} pin shapes on {partition.feeds[pin][1]}, ideal",
         f"run {partition.name}"),
        ("top's worst drop", f"{top_drop['mv']} mV, {top_drop['percent']} % at {top_drop['place']}",
         f"run {top.name} (share {top_drop['limit']} %)"),
        ("partition's worst drop", f"{part_drop['mv']} mV, {part_drop['percent']} % at {part_drop['place']}",
         f"run {partition.name} (share {part_drop['limit']} %)"),
        ("sum at 1 x", f"{sum_mv:.2f} mV, {sum_percent:.4f} %", "added"),
        (f"sum at {load:g} x", f"{scaled_mv:.2f} mV, {scaled_percent:.3f} %", f"scaled by {load:g}"),
        ("limit", f"{limit:g} % at {load:g} x", "requirement"),
    ]
    verdict = "PASS" if scaled_percent <= limit else "FAIL"
    summary = (f"{verdict} ir {net}: {scaled_percent:.3f} % at {load:g} x full load (at most {limit:g}), "
               f"top {top_drop['percent']} % and partition {part_drop['percent']} % at 1 x")
    name_width = max(len(row[0]) for row in rows)
    value_width = max(len(row[1]) for row in rows)
    note = (f"The sum adds the partition's worst drop to the top's, {where}. Static drop is linear in the load "
            f"currents, so the scaled figures are exact for the same activity. No drop run was made at {load:g} x.")
    lines = [f"ir {net}: static drop of the rail with its partitions, run {run_name}",
             f"sign-off runs {top.name} (sbf_top, ir {top.ir_status}) and {partition.name} "
             f"(sbf_antenna, ir {partition.ir_status})", ""]
    lines += [f"{name:<{name_width}}  {value:<{value_width}}  {source}" for name, value, source in rows]
    lines += ["", *textwrap.wrap(note, 100), "", summary]
    return "\n".join(lines) + "\n", summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, type=Path, help="the top's sign-off folder")
    parser.add_argument("--partition", required=True, type=Path, help="the partition's sign-off folder")
    parser.add_argument("--bumps", type=Path, default=Path("signoff/sbf_top.power.toml"))
    parser.add_argument("--out", required=True, type=Path, help="folder of the rail reports")
    parser.add_argument("--load", type=float, default=1.25, help="multiple of the full load")
    parser.add_argument("--limit", type=float, default=3.0, help="drop per rail in percent")
    parser.add_argument("--run", default="ir_rails", help="name of this run in the reports")
    args = parser.parse_args()

    try:
        top = Run(args.top)
        partition = Run(args.partition)
    except (Failure, OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL ir: {error}")
        return 1
    print(f"INFO ir: top {top.name}, partition {partition.name}, {args.load:g} x full load against {args.limit:g} %")

    args.out.mkdir(parents=True, exist_ok=True)
    failed = 0
    for net in RAILS:
        report = args.out / f"{net}.txt"
        report.unlink(missing_ok=True)
        try:
            text, summary = rail_report(net, top, partition, args.bumps, args.load, args.limit, args.run)
        except (Failure, OSError, ValueError, KeyError, TypeError) as error:
            print(f"FAIL ir {net}: {error}")
            failed = 1
            continue
        report.write_text(text)
        print(summary)
        failed |= summary.startswith("FAIL")
    return failed


if __name__ == "__main__":
    sys.exit(main())
