#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

from own_cells import project_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "tb", "gate_clocks.sv")
WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY"]


def rtl_sources(folder):
    package = os.path.join(folder, "cgra_pkg.sv")
    others = sorted(path for path in glob.glob(os.path.join(folder, "*.sv")) if path != package)
    if not os.path.isfile(package) or not others:
        return None
    return [package] + others


def bench_runs(names):
    with open(os.path.join(ROOT, "designs", "cgra_top.json")) as source:
        design = json.load(source)
    period = f"+period_ns={design['clocks'][0]['period_ns']:g}"
    runs = {}
    for entry in design["bench"]["plusargs"]:
        words = shlex.split(entry)
        name = ",".join(word[1:] for word in words)
        if not names or name in names or dict(word[1:].split("=", 1) for word in words if "=" in word).get("test") in names:
            runs[name] = words + [period]
    return design["bench"], runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder")
    parser.add_argument("--work", required=True)
    parser.add_argument("--test", action="append", default=[], help="a run such as test=random,seed=1, or a test name; all when left out")
    parser.add_argument("--jobs", type=int, default=2, help="runs at once")
    parser.add_argument("--threads", type=int, default=4, help="compile jobs")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    design = rtl_sources(os.path.abspath(arguments.rtl))
    if not design:
        report([f"no RTL under {arguments.rtl}"])
    bench, runs = bench_runs(arguments.test)
    if not runs:
        report([f"no bench run matches {' '.join(arguments.test)}"])
    models, _ = project_models(ROOT)
    files = design + models + [os.path.join(ROOT, name) for name in bench["files"]] + [CHECK]

    # build
    objects = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"), *WARNINGS,
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", bench["top"], "--Mdir", objects,
               "-o", "bench", "-j", str(arguments.threads), "-CFLAGS", "-O1", *files]
    try:
        built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=arguments.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        report([f"verilator did not run: {error}"])
    with open(os.path.join(work, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n" + built.stdout + built.stderr)
    program = os.path.join(objects, "bench")
    if built.returncode != 0 or not os.path.isfile(program):
        errors = [line for line in (built.stdout + built.stderr).splitlines() if line.startswith("%Error")]
        report([f"verilator failed: {line}" for line in errors[:10]] or ["verilator failed"])

    # runs
    def simulate(item):
        name, words = item
        log = os.path.join(work, f"{name}.log")
        try:
            done = subprocess.run([program, "+verilator+seed+1", *words], cwd=ROOT, capture_output=True, text=True,
                                  timeout=arguments.timeout)
            output, code = done.stdout + done.stderr, done.returncode
        except subprocess.TimeoutExpired:
            output, code = "", None
        with open(log, "w") as target:
            target.write(output)
        counted = re.search(r"^gate clock: (\d+) clock gates checked", output, re.M)
        return name, verdict(output, code), counted and int(counted[1])

    misses = []
    with ThreadPoolExecutor(max(1, arguments.jobs)) as pool:
        for name, trouble, gates in pool.map(simulate, runs.items()):
            print(f"own-gate-clocks: {name} {'FAIL' if trouble else 'PASS'}, {gates or 'no'} clock gates checked")
            if trouble:
                misses.append(f"run {name}: {trouble}")
    report(misses)


def verdict(output, code):
    if code is None:
        return "timed out"
    lines = [line.strip() for line in output.splitlines() if line.strip() and not re.match(r"FIGURE |- ", line)]
    if any(line.startswith("BENCH FAIL") for line in lines):
        return next(line for line in lines if line.startswith("BENCH FAIL"))
    if re.search(r"^%(Error|Fatal)", output, re.M) or code:
        return f"the bench exited with {code}"
    if lines[-1:] != ["BENCH PASS"]:
        return "no BENCH PASS"
    return None


def report(misses):
    for miss in misses:
        print(f"own-gate-clocks: MISS {miss}")
    print(f"own-gate-clocks: {'FAIL' if misses else 'PASS'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
