#!/usr/bin/env python3
"""Writes designs/cgra_tile.json and designs/cgra_top.json from the RTL's instance tree.

usage: python3 scripts/design_json.py [--check]
With --check nothing is written; the exit code is 1 when a committed file differs.
"""
import json
import subprocess
import sys

BENCH_FILES = ["tb/ahb_monitor.sv", "tb/cgra_tb.sv"]
PLUSARGS = [
    "+test=workload",
    "+test=host",
    "+test=reset_core",
    "+test=reset_host",
    "+test=egress",
    "+test=stall",
    "+test=sequencer,bank",
    "+test=agc",
    "+test=lifecycle",
    "+test=start_pause",
    "+test=random +seed=1",
    "+test=random +seed=2",
]
DOCUMENTS = [
    "Multi-core Architectures with Coarse-grained Dynamically Reconfigurable Processors for Broadband Access Technologies",
    "MPSoC and control architecture for RF transceivers",
]


def rtl_files(top):
    text = subprocess.run(["tclsh", "scripts/rtl_files.tcl", "rtl", top],
                          check=True, capture_output=True, text=True).stdout
    return text.split()


def design(top, files, clocks, reset, more_resets, bench, sdc, macros):
    return {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": clocks,
        "reset": reset,
        "more_resets": more_resets,
        "bench": bench,
        "spec": "doc/specification.rst",
        "model": "model/cgra_model.py",
        "macros": macros,
        "platform": "asap7",
        "flow": {"config": "Makefile", "sdc": sdc},
        "goal": {"figure": "bench_samples_per_kcycle", "claimed": None},
        "lineage": {"kind": "own", "documents": DOCUMENTS},
    }


def main():
    clk = {"port": "clk", "period_ns": 1.01725, "target_ns": 1.01725}
    hclk = {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
    top_files = rtl_files("cgra_top")
    tile_files = rtl_files("cgra_tile")

    # the tile is tested where it stands, by the top's bench
    rest = [path for path in top_files if path not in tile_files]
    top_bench = {"top": "cgra_tb", "files": BENCH_FILES, "inc": [], "data": ["tests/cases"],
                 "seconds": 40, "timescale": "1ns/1ps", "plusargs": PLUSARGS}
    tile_bench = dict(top_bench, files=rest + BENCH_FILES, instance="dut.u_tile0")

    documents = {
        "designs/cgra_top.json": design(
            "cgra_top", top_files, [clk, hclk],
            {"port": "rst_n", "active": "low", "sync": False},
            [{"port": "hresetn", "active": "low", "sync": False}],
            top_bench, ["constraints/cgra_top.func.sdc"],
            ["cgra_tile", "fakeram7_256x32", "fakeram7_64x256"]),
        "designs/cgra_tile.json": design(
            "cgra_tile", tile_files, [clk],
            {"port": "rst_n", "active": "low", "sync": True},
            [], tile_bench, ["constraints/cgra_tile.func.sdc"],
            ["fakeram7_256x32", "fakeram7_64x256"]),
    }

    stale = 0
    for path, content in documents.items():
        text = json.dumps(content, indent=2) + "\n"
        if "--check" in sys.argv:
            try:
                old = open(path).read()
            except OSError:
                old = ""
            if old != text:
                print(f"design_json: {path} differs from the RTL's instance tree")
                stale += 1
        else:
            with open(path, "w") as handle:
                handle.write(text)
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
