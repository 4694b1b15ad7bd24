#!/usr/bin/env python3
"""Table of stage wall times of one build, in reStructuredText.

usage: scripts/stage_table.py --times build/stage_times.txt --start EPOCH --end EPOCH
           [--stage LEVEL NAME START END ...] [--title TITLE] [--note TEXT]

--times is the file that the Makefile's stages append to ("LEVEL STAGE START
END", seconds since the epoch, one line a stage). --stage adds a stage that
does not log itself, with times taken from elsewhere (a product's modification
time, a log's). --start and --end are the whole run's. The table lists every
stage by start, with its start from the run's start and its wall time in
minutes. It stops on a line it cannot read, a stage that ends before it starts
or lies outside the run, and an empty list.
"""

import argparse
import sys


def read_times(path):
    stages = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
                raise SystemExit(f"stage_table: {path}:{number}: cannot read '{line.rstrip()}'")
            stages.append((words[0], words[1], int(words[2]), int(words[3])))
    return stages


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--times", required=True)
    parser.add_argument("--start", type=int, required=True)
    parser.add_argument("--end", type=int, required=True)
    parser.add_argument("--stage", nargs=4, action="append", default=[], metavar=("LEVEL", "NAME", "START", "END"))
    parser.add_argument("--title", default="Stage wall times")
    parser.add_argument("--note", action="append", default=[])
    options = parser.parse_args()

    stages = read_times(options.times)
    for level, name, start, end in options.stage:
        if not start.isdigit() or not end.isdigit():
            raise SystemExit(f"stage_table: --stage {level} {name}: times '{start}' '{end}' are not whole seconds")
        stages.append((level, name, int(start), int(end)))
    if not stages:
        raise SystemExit("stage_table: no stage")
    if options.end < options.start:
        raise SystemExit("stage_table: the run ends before it starts")
    for level, name, start, end in stages:
        if end < start:
            raise SystemExit(f"stage_table: {level} {name} ends before it starts")
        if start < options.start or end > options.end:
            raise SystemExit(f"stage_table: {level} {name} lies outside the run")
    stages.sort(key=lambda stage: (stage[2], stage[3], stage[0], stage[1]))

    out = sys.stdout
    out.write(f".. list-table:: {options.title}\n")
    out.write("   :header-rows: 1\n\n")
    out.write("   * - Level\n     - Stage\n     - Start (min)\n     - Wall time (min)\n")
    for level, name, start, end in stages:
        out.write(f"   * - {level}\n     - {name}\n     - {(start - options.start) / 60:.1f}\n"
                  f"     - {(end - start) / 60:.1f}\n")
    out.write(f"   * - run\n     - whole make signoff\n     - 0.0\n     - {(options.end - options.start) / 60:.1f}\n")
    for note in options.note:
        out.write(f"\n{note}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
