#!/usr/bin/env python3
"""Writes designs/sbf_top.json and designs/sbf_antenna.json from the RTL tree."""

import glob
import json
import os

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
os.chdir(root)

common = sorted(glob.glob("rtl/common/*.sv"))
antenna = sorted(glob.glob("rtl/antenna/*.sv"))
top = sorted(glob.glob("rtl/top/*.sv"))
bench = ["tb/sbf_tb_pkg.sv", "tb/sbf_top_tb.sv"]
runs = [
    "+test=workload",
    "+test=reconfig",
    "+test=dfe_reset",
    "+test=clk_reset",
    "+test=power",
    "+test=long_filters",
    "+test=full_taps",
    "+test=packets",
    "+test=backpressure",
    "+test=admission",
    "+test=swap_under_load",
    "+test=overflow",
]
macros = ["fakeram_256x128", "fakeregfile_128x64"]

top_design = {
    "top": "sbf_top",
    "files": common + antenna + top,
    "inc": [],
    "clocks": [
        {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
        {"port": "dfe_clk", "period_ns": 1.6276, "target_ns": 1.6276},
    ],
    "reset": {"port": "rst_n", "active": "low", "sync": False},
    "more_resets": [{"port": "dfe_rst_n", "active": "low", "sync": False}],
    "bench": {
        "top": "sbf_top_tb",
        "files": bench,
        "inc": [],
        "data": [],
        "seconds": 40,
        "plusargs": runs,
        "timescale": "1ns/1ps",
    },
    "spec": "doc/spec.rst",
    "model": "model/sbf_model.py",
    "macros": macros + ["sbf_antenna"],
    "platform": "asap7",
    "flow": {"config": "Makefile", "sdc": ["constraints/sbf_top/func.sdc"]},
    "goal": {"figure": "bench_load_taps_per_lane", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

antenna_design = {
    "top": "sbf_antenna",
    "files": common + antenna,
    "inc": [],
    "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
    "reset": {"port": "rst", "active": "high", "sync": True},
    "bench": {
        "top": "sbf_top_tb",
        "files": top + bench,
        "inc": [],
        "data": [],
        "seconds": 40,
        "instance": "dut.u_ant0",
        "plusargs": runs,
        "timescale": "1ns/1ps",
    },
    "spec": "doc/spec.rst",
    "model": "model/sbf_model.py",
    "macros": macros,
    "platform": "asap7",
    "flow": {"config": "Makefile", "sdc": ["constraints/sbf_antenna/func.sdc"]},
    "goal": {"figure": "bench_load_taps_per_lane", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

for name, design in (("sbf_top", top_design), ("sbf_antenna", antenna_design)):
    with open(f"designs/{name}.json", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
