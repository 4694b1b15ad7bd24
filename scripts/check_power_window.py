#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CONFIGS = ["signoff/cgra_top.toml", "signoff/cgra_tile.toml"]
MARKERS = {"from_ns": "power_from_ns", "to_ns": "power_to_ns"}


def printed_figures(path, problems):
    figures = {}
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        problems.append(f"{path} cannot be read: {error}")
        return figures
    for line in lines:
        match = re.fullmatch(r"FIGURE (\w+) (\S+)", line.strip())
        if not match:
            continue
        name, text = match.groups()
        try:
            value = float(text)
        except ValueError:
            problems.append(f"{path}: FIGURE {name} is not a number ({text!r})")
            continue
        if name in figures and figures[name] != value:
            problems.append(f"{path}: FIGURE {name} printed twice, as {figures[name]:g} and {value:g}")
        figures[name] = value
    return figures


# the configuration's own [power] and those of the files it includes, which add up
def power_table(path, problems, seen=None):
    seen = seen if seen is not None else set()
    if path in seen:
        return {}
    seen.add(path)
    try:
        with open(os.path.join(ROOT, path), "rb") as source:
            config = tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        problems.append(f"{path} cannot be read: {error}")
        return {}
    table = dict(config.get("power", {}))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        for key, value in power_table(name, problems, seen).items():
            table.setdefault(key, value)
    return table


def main():
    parser = argparse.ArgumentParser(description="compare the power window of the sign-off configurations with the "
                                                 "markers that the bench's +test=workload run prints")
    parser.add_argument("log", help="log of the +test=workload run")
    parser.add_argument("configs", nargs="*", default=CONFIGS, help="sign-off configurations, from the project's root")
    args = parser.parse_args()

    problems = []
    figures = printed_figures(args.log, problems)
    for key, marker in MARKERS.items():
        if marker not in figures:
            problems.append(f"{args.log} prints no FIGURE {marker}")

    for path in args.configs:
        table = power_table(path, problems)
        for key, marker in MARKERS.items():
            value = table.get(key)
            if value is None:
                problems.append(f"{path}: [power] has no {key}")
            elif isinstance(value, str):
                if value != marker:
                    problems.append(f"{path}: {key} names FIGURE {value}, the bench prints {marker}")
            elif marker in figures and not math.isclose(float(value), figures[marker], abs_tol=1e-9):
                problems.append(f"{path}: {key} is {value:g}, the run printed {marker} {figures[marker]:g}")
            elif marker in figures:
                print(f"{path}: {key} {value:g} as printed")

    for problem in problems:
        print(f"FAIL {problem}")
    print(f"power window: {'FAIL' if problems else 'PASS'} ({len(args.configs)} configurations, log {args.log})")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
