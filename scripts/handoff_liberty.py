#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

# The model writer shifts the port driver's own delay table along the load axis
# where the timer reduces the extracted net, so a clock-to-output arc and the
# timer differ by about a picosecond at the same load. More is a fault of the view.
TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.01

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class LibertyError(Exception):
    pass


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"line {line}: cannot read {text[position:position + 20]!r}")
        word = match.group()
        position = match.end()
        if word.isspace() or word.startswith("/*") or word == "\\\n":
            continue
        yield word, text.count("\n", 0, match.start()) + 1


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    stream = list(tokens(text))
    position = 0

    def peek():
        if position >= len(stream):
            raise LibertyError("file ends inside a statement")
        return stream[position][0]

    def take(expected=None):
        nonlocal position
        word = peek()
        if expected is not None and word != expected:
            raise LibertyError(f"line {stream[position][1]}: expected {expected!r}, found {word!r}")
        position += 1
        return word

    def arguments():
        values = []
        while peek() != ")":
            word = take()
            if word != ",":
                values.append(word.strip('"'))
        take(")")
        return values

    def body(group):
        while True:
            name = take()
            if name == "}":
                return
            following = take()
            if following == ":":
                words = []
                while peek() != ";":
                    words.append(take().strip('"'))
                take(";")
                group.attributes[name] = " ".join(words)
            elif following == "(":
                values = arguments()
                if peek() == "{":
                    take("{")
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    take(";")
                    group.attributes.setdefault(name, values)
            else:
                raise LibertyError(f"line {stream[position - 1][1]}: cannot read {name!r} {following!r}")

    if take() != "library":
        raise LibertyError("the file does not start with a library group")
    take("(")
    library = Group("library", arguments())
    take("{")
    body(library)
    if position != len(stream):
        raise LibertyError(f"line {stream[position][1]}: text after the library group")
    return library


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def unit_scale(value, units):
    match = re.fullmatch(r"([0-9.]+)\s*([a-zA-Z]+)", value.replace(",", "").strip())
    if not match or match.group(2).lower() not in units:
        raise LibertyError(f"unit {value!r} not understood")
    return float(match.group(1)) * units[match.group(2).lower()]


def table(group, templates):
    template = group.args[0] if group.args else "scalar"
    values = group.attributes.get("values")
    if values is None:
        raise LibertyError(f"{group.kind} has no values")
    values = [number for row in values for number in numbers(row)]
    if template == "scalar":
        if len(values) != 1:
            raise LibertyError(f"scalar {group.kind} holds {len(values)} values")
        return {"value": values[0]}
    variables = templates.get(template)
    if variables is None:
        raise LibertyError(f"{group.kind} uses unknown template {template}")
    index = group.attributes.get("index_1", variables.get("index_1"))
    if variables.get("variable_1") != "total_output_net_capacitance" or "variable_2" in variables or index is None:
        raise LibertyError(f"{group.kind} on template {template} is not a table of load alone")
    loads = [number for row in index for number in numbers(row)]
    if len(loads) != len(values) or len(loads) < 2:
        raise LibertyError(f"{group.kind} has {len(loads)} loads and {len(values)} values")
    return {"loads": loads, "values": values}


def at_load(entry, load):
    loads, values = entry["loads"], entry["values"]
    k = 1
    while k < len(loads) - 1 and load > loads[k]:
        k += 1
    x0, x1, y0, y1 = loads[k - 1], loads[k], values[k - 1], values[k]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def read_arcs(path):
    library = parse(Path(path).read_text())
    attributes = library.attributes
    cap_unit = attributes.get("capacitive_load_unit", [])
    if "time_unit" not in attributes or len(cap_unit) != 2:
        raise LibertyError("time_unit or capacitive_load_unit missing")
    time_scale = unit_scale(attributes["time_unit"], {"ps": 1.0, "ns": 1000.0})
    cap_scale = unit_scale(cap_unit[0] + cap_unit[1], {"ff": 1.0, "pf": 1000.0})
    templates = {}
    for template in library.find("lu_table_template"):
        templates[template.args[0]] = template.attributes
    cells = library.find("cell")
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells in the library, one expected")
    pins = list(cells[0].find("pin"))
    for bus in cells[0].find("bus"):
        pins.extend(bus.find("pin"))

    kinds = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
             "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
             "rising_edge": ("output", "rise"), "falling_edge": ("output", "fall")}
    arcs = []
    for pin in pins:
        for timing in pin.find("timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            if timing_type not in kinds:
                continue
            kind, edge = kinds[timing_type]
            related = timing.attributes.get("related_pin")
            if not related:
                raise LibertyError(f"{timing_type} arc of {pin.args[0]} has no related_pin")
            names = ("rise_constraint", "fall_constraint") if kind != "output" else ("cell_rise", "cell_fall")
            values = {}
            for rf, name in zip(("rise", "fall"), names):
                groups = timing.find(name)
                if groups:
                    entry = table(groups[0], templates)
                    if kind != "output" and "value" not in entry:
                        raise LibertyError(f"{name} of {pin.args[0]} is not a scalar")
                    if kind == "output" and "loads" not in entry:
                        raise LibertyError(f"{name} of {pin.args[0]} is not a table of load")
                    if "value" in entry:
                        entry["value"] *= time_scale
                    else:
                        entry["values"] = [value * time_scale for value in entry["values"]]
                        entry["loads"] = [load * cap_scale for load in entry["loads"]]
                    values[rf] = entry
            if not values:
                continue
            # A view may follow an output's arc with a second one from its earliest path.
            twins = [arc for arc in arcs if (arc["pin"], arc["related"], arc["edge"]) == (pin.args[0], related, edge)
                     and arc["kind"] in (kind, "early")]
            if twins and (kind != "output" or len(twins) > 1):
                raise LibertyError(f"{pin.args[0]} has {len(twins) + 1} {timing_type} arcs from {related}")
            if twins:
                kind = "early"
            arcs.append({"kind": kind, "pin": pin.args[0], "related": related, "edge": edge, "values": values})
    return arcs


def size(arc):
    return max(entry["value"] if "value" in entry else entry["values"][0] for entry in arc["values"].values())


def slots(arcs):
    def of_kind(kind):
        return sorted((arc for arc in arcs if arc["kind"] == kind), key=lambda arc: (-size(arc), arc["pin"]))

    setup, hold, output, early = of_kind("setup"), of_kind("hold"), of_kind("output"), of_kind("early")
    chosen = [("setup_largest", setup), ("setup_smallest", setup[::-1]), ("hold_largest", hold),
              ("output_largest", output), ("output_smallest", output[::-1])]
    if early:
        chosen.append(("early_smallest", early[::-1]))
    return chosen


def main():
    parser = argparse.ArgumentParser(description="compare arcs of a timing view with sta timing of the netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--more-liberty", default="")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--derated-checks", action="store_true",
                        help="the view's setup and hold arcs keep the constraints' derates")
    options = parser.parse_args()
    label = f"handoff-liberty: {options.design} {options.corner}"

    try:
        arcs = read_arcs(options.liberty)
    except (LibertyError, OSError) as error:
        print(f"{label}: FAIL, {options.liberty}: {error}")
        return 1
    chosen = slots(arcs)
    empty = [name for name, candidates in chosen if not candidates]
    if empty:
        print(f"{label}: FAIL, {options.liberty} has no arc for {', '.join(empty)}")
        return 1

    # constraints as the views were written
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    sdc = work / "model.sdc"
    sdc.write_text("".join(line for line in Path(options.sdc).read_text().splitlines(True)
                           if "set_driving_cell" not in line))
    arcs_file = work / f"arcs_{options.corner}.txt"
    with arcs_file.open("w") as listing:
        for name, candidates in chosen:
            for arc in candidates:
                listing.write(f"{name} {arc['kind']} {{{arc['pin']}}} {{{arc['related']}}} {arc['edge']}\n")

    environment = dict(os.environ, HANDOFF_CORNER=options.corner, HANDOFF_DESIGN=options.design,
                       HANDOFF_NETLIST=options.netlist, HANDOFF_SPEF=options.spef, HANDOFF_SDC=str(sdc),
                       HANDOFF_LIBERTY=options.more_liberty, HANDOFF_ARCS=str(arcs_file),
                       HANDOFF_THREADS=options.threads, HANDOFF_DERATED_CHECKS=str(int(options.derated_checks)))
    log = work / f"liberty_{options.corner}_sta.log"
    script = Path(__file__).with_name("handoff_liberty.tcl")
    try:
        with log.open("w") as output:
            result = subprocess.run([options.sta, "-no_init", "-no_splash", "-exit", str(script)], env=environment,
                                    stdout=output, stderr=subprocess.STDOUT, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        print(f"{label}: FAIL, sta did not finish in {options.timeout} s, see {log}")
        return 1
    except OSError as error:
        print(f"{label}: FAIL, sta did not start: {error}")
        return 1
    lines = log.read_text().splitlines()
    if result.returncode != 0 or "handoff-liberty: done" not in lines:
        print(f"{label}: FAIL, sta exited with {result.returncode} before the arcs were timed, see {log}")
        return 1

    measured = {}
    for line in lines:
        if line.startswith("handoff-liberty: skipped"):
            print(f"{label}: note, {line.split(': ', 1)[1]}")
        elif line.startswith("handoff-liberty: measured"):
            words = line.split()
            if len(words) != 10:
                print(f"{label}: FAIL, unreadable line in {log}: {line}")
                return 1
            slot, kind, pin, related, edge, rf, value, load = words[2:]
            measured.setdefault(slot, {"kind": kind, "pin": pin, "related": related, "edge": edge, "values": {}})
            measured[slot]["values"][rf] = (float(value), None if load == "-" else float(load))

    misses = 0
    compared = 0
    derates = "checks with derates, clock-to-output without" if options.derated_checks else "without derates"
    print(f"{label}: {options.liberty} against sta on {options.netlist}, {options.spef}, {options.sdc} "
          f"without set_driving_cell, {derates}, within {TOLERANCE_PS:g} ps or {100 * TOLERANCE_SHARE:g}%")
    for name, _ in chosen:
        if name not in measured:
            print(f"{label}: MISS {name}: no arc of this kind could be timed")
            misses += 1
            continue
        entry = measured[name]
        arc = next(arc for arc in arcs if (arc["kind"], arc["pin"], arc["related"], arc["edge"])
                   == (entry["kind"], entry["pin"], entry["related"], entry["edge"]))
        for rf in ("rise", "fall"):
            if rf not in arc["values"] and rf not in entry["values"]:
                continue
            if rf not in arc["values"] or rf not in entry["values"]:
                side = "liberty" if rf not in arc["values"] else "sta"
                print(f"{label}: MISS {name} {arc['pin']} {rf}: no {rf} value in {side}")
                misses += 1
                continue
            timed, load = entry["values"][rf]
            table_entry = arc["values"][rf]
            if arc["kind"] in ("output", "early"):
                view = at_load(table_entry, load)
                where = f" at {load:.3f} fF"
            else:
                view = table_entry["value"]
                where = ""
            difference = view - timed
            allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(timed))
            verdict = "ok  " if abs(difference) <= allowed else "MISS"
            misses += verdict == "MISS"
            compared += 1
            print(f"{label}: {verdict} {name:15s} {arc['kind']:6s} {arc['pin']:16s} {arc['edge']}-edge "
                  f"{rf:4s}{where}: liberty {view:9.2f} ps, sta {timed:9.2f} ps, difference {difference:+7.2f} ps")
    if misses:
        print(f"{label}: FAIL, {misses} values differ or could not be compared, {compared} compared")
        return 1
    print(f"{label}: PASS, {compared} values of {len(measured)} arcs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
