#!/usr/bin/env python3
"""Holds the Liberty views of the block to the netlist with its SPEF, port by port.

For each mode, each corner and each set of parasitics (as drawn, and under the chip's metal fill),
OpenSTA times the netlist with that SPEF and the mode's constraints, and the mode's max and min
views in a wrapper top with the same budgets, at points across the range of the views' tables.
At each point the clock ports, the other inputs and the outputs get the smallest index of their
tables, the constraints' drivers and load, or the largest index within the pins' limits, and
both sides get the same commands. A port passes where the views' slack is at most BAR above the
netlist's, for setup and for hold, at every point and against every set of parasitics. A port
that one side times and the other does not fails. With 'damage' it writes a copy of the views
with one port made optimistic.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

BAR = 0.020
LOADS = (0.005, 0.08)
SESSION_TIMEOUT = 1200
SDC = "sdc"


def run_sta(environment, log, script):
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", script]
    try:
        result = subprocess.run(command, env=os.environ | environment, capture_output=True, text=True,
                                timeout=SESSION_TIMEOUT)
        output, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired:
        output, code = f"timed out after {SESSION_TIMEOUT} s\n", -1
    with open(log, "w") as handle:
        handle.write(output)
    return code, output


def parse_ports(output):
    """Slacks by point and port."""
    points = {}
    for line in output.splitlines():
        words = line.split()
        if words[:1] != ["port"]:
            continue
        if len(words) != 8 or words[4] != "max" or words[6] != "min":
            raise ValueError(f"unparsed line: {line}")
        points.setdefault(words[1], {})[words[2]] = {"direction": words[3], "max": number(words[5]),
                                                     "min": number(words[7])}
    return points


def number(text):
    return None if text == "none" else float(text)


def wrapper(path, top, directions):
    """The model alone in a top of its own, every pin on a port of the same name."""
    buses = {}
    for name, direction in directions.items():
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, {"direction": direction, "bits": []})
        if bit is not None:
            buses[base]["bits"].append(bit)
    lines = [f"module model_top ({', '.join(buses)});"]
    for base, bus in buses.items():
        bits = bus["bits"]
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {bus['direction']} {width}{base};")
    lines.append(f"  {top} model ({', '.join(f'.{base}({base})' for base in buses)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def view_range(path):
    """Smallest and largest slew of the clock pins and of the other inputs, and load of the outputs.

    The largest is the table's last index or the pins' own limit, whichever is smaller.
    """
    with open(path) as handle:
        text = handle.read()
    indices = {}
    for name in ("check_table", "delay_table"):
        match = re.search(rf'lu_table_template \({name}\) \{{.*?index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);',
                          text, re.S)
        if not match:
            raise ValueError(f"{path}: no template {name}")
        indices[name] = [[float(value) for value in index.split(",")] for index in match.groups()]
    limits = {"clock": [], "data": [], "load": []}
    for pin, body in re.findall(r"^\s*pin \((\S+)\) \{\n(.*?)^\s*related_power_pin", text, re.S | re.M):
        if "max_transition" in body:
            kind = "clock" if "clock : true;" in body else "data"
            limits[kind].append(float(re.search(r"max_transition : ([\d.]+);", body).group(1)))
        elif "max_capacitance" in body:
            limits["load"].append(float(re.search(r"max_capacitance : ([\d.]+);", body).group(1)))
    if not all(limits.values()):
        raise ValueError(f"{path}: no limit on some kind of pin ({', '.join(k for k, v in limits.items() if not v)})")
    ranges = {}
    for kind, index in (("clock", indices["check_table"][0]), ("data", indices["check_table"][1]),
                        ("load", indices["delay_table"][1])):
        ranges[kind] = (index[0], min(index[-1], min(limits[kind])))
    if indices["delay_table"][0] != indices["check_table"][0]:
        raise ValueError(f"{path}: the delay and check tables index the clock transition differently")
    return ranges


def sweep(ranges):
    """Points by session: (clock slew, input slew, load, outputs alone), SDC for the constraints' own.

    A driving cell stays on a port once set, so the clock ramps go in one session and the
    clock's driver in the other, each with the input ramps ahead of the inputs' drivers. Each
    other load costs the netlist a new reading of its SPEF, so the loads come last, on the
    outputs alone, which no input slew changes.
    """
    clock, data, load = ranges["clock"], ranges["data"], ranges["load"]
    ramps = [(slew, value, SDC, False) for value in data + (SDC,) for slew in clock]
    ramps += [(slew, SDC, value, True) for value in load for slew in clock]
    driven = [(SDC, value, SDC, False) for value in data + (SDC,)]
    driven += [(SDC, SDC, value, True) for value in load + LOADS]
    return {"ramps": ramps, "driven": driven}


def where(point):
    clock, data, load, _ = point
    if clock == SDC and data == SDC:
        return "" if load == SDC else f" at {load:.3f} pF"
    slews = [f"{value:.3f} ns" if value != SDC else "SDC driver" for value in (clock, data)]
    return f" at clock {slews[0]}, inputs {slews[1]}, " + ("SDC load" if load == SDC else f"{load:.3f} pF")


def point_commands(points, sdc_lines):
    """The commands of each point in order, from the state the previous points left."""
    driven = {"clock": False, "data": False}
    commands = []
    for clock, data, load, _ in points:
        lines = []
        for kind, value, ports in (("clock", clock, "[clock_ports]"), ("data", data, "[all_inputs -no_clocks]")):
            if value == SDC:
                if not driven[kind]:
                    lines.append(f"sdc_drivers {kind}")
                    driven[kind] = True
            elif driven[kind]:
                raise ValueError("a ramp after a driving cell on the same ports")
            else:
                lines.append(f"set_input_transition {value} {ports}")
        lines += sdc_lines["load"] if load == SDC else [f"set_load {load} [all_outputs]"]
        commands.append((load, lines))
    return commands


def write_points(path, commands, extra=None):
    with open(path, "w") as handle:
        for index, (load, lines) in enumerate(commands):
            lines = lines + (extra[index] if extra else [])
            handle.write(f"point p{index} {load} {{\n" + "".join(f"  {line}\n" for line in lines) + "}\n")


def sdc_split(sdc, path):
    """The constraints without their driving cells, and the driver and load lines."""
    kept, lines = [], {"drivers": [], "load": []}
    with open(sdc) as handle:
        for line in handle:
            if re.match(r"\s*set_driving_cell\b", line):
                lines["drivers"].append(line.strip())
                continue
            if re.match(r"\s*set_load\b", line):
                lines["load"].append(line.strip())
            kept.append(line)
    if not lines["drivers"] or not lines["load"]:
        raise ValueError(f"{sdc}: no set_driving_cell or no set_load")
    with open(path, "w") as handle:
        handle.writelines(kept)
    return lines


def model_constraints(path, output):
    """Clocks and case analysis of the netlist session, for the wrapper."""
    lines = ["# Generated by flow/model_compare.py from the netlist session of the same corner"]
    for clock in re.findall(r"^uncertainty (.*)$", output, re.M):
        name, _, setup, _, hold = clock.split()
        period = re.search(rf"^clock \S+ {re.escape(name)} period (\S+) ", output, re.M).group(1)
        lines += [f"create_clock -name {name} -period {period} [get_ports {name}]",
                  f"set_clock_uncertainty -setup {setup} [get_clocks {name}]",
                  f"set_clock_uncertainty -hold {hold} [get_clocks {name}]"]
    lines.append("set_propagated_clock [all_clocks]")
    case = re.search(r"^case (.*)$", output, re.M).group(1).split()
    lines += [f"set_case_analysis {value} [get_ports {port}]" for port, value in zip(case[::2], case[1::2])]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    groups = {}
    for line in re.findall(r"^group (.*)$", output, re.M):
        name, direction, clock_name, budget, *ports = line.split()
        groups[(name, direction)] = {"clock": clock_name, "budget": float(budget), "ports": ports}
    return groups


def point_delays(output, groups, count):
    """The netlist session's budgets at the model's pins, from the same reference arrivals.

    The timer counts an input's budget from the reference register's late arrival for setup and
    from its early arrival for hold, and an output's the same way: its setup check from the late
    arrival and its hold check from the early one. The arrivals move with the clock's slew, so
    each point gets its own.
    """
    arrivals = {}
    for line in re.findall(r"^clock (.*)$", output, re.M):
        words = line.split()
        arrivals[(words[0], words[1])] = {key: float(value) for key, value in zip(words[2::2], words[3::2])}
    delays = []
    for index in range(count):
        lines = []
        for (name, direction), group in groups.items():
            clock = arrivals.get((f"p{index}", group["clock"]))
            if clock is None:
                raise ValueError(f"no arrival of {group['clock']} at point p{index}")
            selection = "[get_ports [list " + " ".join("{" + port + "}" for port in group["ports"]) + "]]"
            budget, command = group["budget"], f"set_{direction}_delay -clock {group['clock']}"
            if direction == "input":
                lines.append(f"{command} -max {clock['late'] + budget:.5f} {selection}")
                lines.append(f"{command} -min {clock['early']:.5f} {selection}")
            else:
                lines.append(f"{command} -max {budget - clock['late']:.5f} {selection}")
                lines.append(f"{command} -min {-clock['early']:.5f} {selection}")
        delays.append(lines)
    return delays


def session(mode, corner, parasitics, sequence, args):
    base = {"COMPARE_TOP": args.top, "CORNER_LIBS": " ".join(args.corner_libs[corner]),
            "TMPDIR": os.environ.get("TMPDIR", "/tmp")}
    work = os.path.join(args.work, mode, corner, parasitics, sequence)
    os.makedirs(work, exist_ok=True)
    spef = os.path.join(args.handoff, f"{args.top}_{corner}{args.parasitics[parasitics]}.spef")
    suffix = args.suffixes.get(mode, "")
    views = {side: view_path(args.models, args.top, corner, suffix, side) for side in ("max", "min")}
    for path in [spef] + list(views.values()):
        if not os.path.isfile(path):
            return {"error": f"no file {path}"}
    try:
        points = sweep(view_range(views["max"]))[sequence]
        sdc_lines = sdc_split(args.modes[mode], os.path.join(work, "netlist.sdc"))
        commands = point_commands(points, sdc_lines)
    except ValueError as error:
        return {"error": str(error)}
    write_points(os.path.join(work, "netlist_points.tcl"), commands)
    drivers = {"COMPARE_DRIVERS": "\n".join(sdc_lines["drivers"])}
    code, output = run_sta(base | drivers | {
        "COMPARE_VIEW": "netlist", "COMPARE_NETLIST": args.netlist, "COMPARE_SDC": os.path.join(work, "netlist.sdc"),
        "COMPARE_SPEF": spef, "COMPARE_POINTS": os.path.join(work, "netlist_points.tcl"),
    }, os.path.join(work, "netlist.log"), args.script)
    if code != 0:
        return {"error": f"netlist session: {last_error(output)}"}
    netlist = parse_ports(output)
    groups = model_constraints(os.path.join(work, "model.sdc"), output)
    try:
        delays = point_delays(output, groups, len(points))
    except ValueError as error:
        return {"error": f"netlist session: {error}"}
    write_points(os.path.join(work, "model_points.tcl"), commands, delays)
    wrapper(os.path.join(work, "model_top.v"), args.top,
            {name: port["direction"] for name, port in netlist.get("p0", {}).items()})
    code, output = run_sta(base | drivers | {
        "COMPARE_VIEW": "model", "COMPARE_WRAPPER": os.path.join(work, "model_top.v"),
        "COMPARE_MODEL_SDC": os.path.join(work, "model.sdc"), "COMPARE_POINTS": os.path.join(work, "model_points.tcl"),
        "COMPARE_MAX": views["max"], "COMPARE_MIN": views["min"],
    }, os.path.join(work, "model.log"), args.script)
    if code != 0:
        return {"error": f"model session: {last_error(output)}"}
    warnings = [line for line in output.splitlines() if line.startswith(("Warning", "[WARNING"))]
    model = parse_ports(output)
    return {"points": [(point, netlist.get(f"p{index}", {}), model.get(f"p{index}", {}))
                       for index, point in enumerate(points)],
            "groups": groups, "warnings": warnings}


def view_path(folder, top, corner, suffix, side):
    return os.path.join(folder, f"{top}_{corner}{suffix}_{side}.lib")


def last_error(output):
    lines = [line for line in output.splitlines() if line.startswith(("Error", "timed out"))]
    return lines[-1] if lines else (output.strip().splitlines() or ["no output"])[-1]


def judge(corner, results, report, largest):
    """Port lines and one line per interface, check and point; the count of failures.

    The corner is named with its mode and parasitics, as in 'func slow filled'. Largest keeps
    the highest difference of each direction and check with its place.
    """
    failed = 0
    for result in results:
        if "error" in result:
            report.append(f"FAIL {corner}: {result['error']}")
            failed += 1
    if failed:
        return failed
    for warning in sorted({warning for result in results for warning in result["warnings"]}):
        report.append(f"FAIL {corner}: the views' session warns: {warning}")
        failed += 1
    groups = results[0]["groups"]
    for point, netlists, models in (entry for result in results for entry in result["points"]):
        at = where(point)
        if not netlists or not models:
            report.append(f"FAIL {corner}{at}: no slacks from the {'netlist' if not netlists else 'views'}")
            failed += 1
            continue
        for (name, direction), group in groups.items():
            if point[3] and direction != "output":
                continue
            for side, check in (("max", "setup"), ("min", "hold")):
                differences = []
                untimed = 0
                for port in group["ports"]:
                    model = models.get(port, {}).get(side)
                    netlist = netlists.get(port, {}).get(side)
                    if model is None and netlist is None and port in models and port in netlists:
                        untimed += 1
                        continue
                    if model is None or netlist is None:
                        report.append(f"FAIL {corner} {port} {check}{at}: slack model {fmt(model)}, "
                                      f"netlist {fmt(netlist)}")
                        failed += 1
                        continue
                    difference = model - netlist
                    differences.append((difference, port))
                    report.append(f"port {corner} {port} {check}{at} model {model:+.3f} netlist {netlist:+.3f} "
                                  f"difference {difference * 1000:+.0f} ps")
                    key = (direction, check)
                    if key not in largest or difference > largest[key][0]:
                        largest[key] = (difference, f"{port}, {corner}{at or ' at SDC drivers and load'}")
                if not differences:
                    if untimed:
                        report.append(f"note {corner} {name} {direction}s {check}{at}: no port timed on either side")
                    continue
                worst, worst_port = max(differences)
                least, least_port = min(differences)
                passed = worst <= BAR + 1e-9
                failed += not passed
                report.append(f"{'PASS' if passed else 'FAIL'} {corner} {name} {direction}s {check}{at}: "
                              f"model minus netlist at most {worst * 1000:+.0f} ps ({worst_port}), "
                              f"at least {least * 1000:+.0f} ps ({least_port}), {len(differences)} ports"
                              + (f", {untimed} untimed on both sides" if untimed else ""))
    return failed


def fmt(value):
    return "none" if value is None else f"{value:+.3f}"


def check(args):
    args.corner_libs = {}
    for spec in args.corner_specs:
        corner, _, libs = spec.partition("=")
        args.corner_libs[corner] = libs.replace(",", " ").split()
    args.parasitics = dict(spec.partition("=")[::2] for spec in args.parasitics_specs)
    args.modes = dict(spec.partition("=")[::2] for spec in args.mode_specs)
    args.suffixes = dict(spec.partition("=")[::2] for spec in args.view_specs)
    os.makedirs(args.work, exist_ok=True)
    report = [f"# Generated by flow/model_compare.py from the views in {args.models}, against the parasitics "
              + ", ".join(f"{name} ({args.top}_CORNER{suffix}.spef)" for name, suffix in args.parasitics.items()),
              "# Views by mode: " + ", ".join(f"{mode} {args.top}_CORNER{args.suffixes.get(mode, '')}_{{max,min}}.lib "
                                             f"against {os.path.basename(sdc)}" for mode, sdc in args.modes.items())]
    failed = 0
    largest = {}
    combinations = [(mode, corner, parasitics) for mode in args.modes for corner in args.corner_libs
                    for parasitics in args.parasitics]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        sessions = {combination: [pool.submit(session, *combination, sequence, args) for sequence in ("ramps", "driven")]
                    for combination in combinations}
        for combination, futures in sessions.items():
            failed += judge(" ".join(combination), [future.result() for future in futures], report, largest)
    for (direction, check_name), (difference, place) in sorted(largest.items()):
        report.append(f"largest {direction} {check_name}: model minus netlist {difference * 1000:+.0f} ps at {place}")
    verdict = f"MODEL COMPARE {'FAIL' if failed else 'PASS'}: {failed} failed, bar {BAR * 1000:.0f} ps"
    report.append(verdict)
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    for line in report:
        if not line.startswith("port "):
            print(line)
    return 1 if failed else 0


def damage(args):
    """Copies the views with one port made optimistic in the max view.

    An input gets every setup value lowered by the amount, or the one entry given, an output the
    delay values of the load columns above the given load.
    """
    os.makedirs(args.out, exist_ok=True)
    for side in ("max", "min"):
        source = view_path(args.models, args.top, args.corner, args.suffix, side)
        with open(source) as handle:
            text = handle.read()
        if side == "max":
            match = re.search(rf"^(\s*)pin \({re.escape(args.port)}\) \{{\n(.*?)^\1\}}\n", text, re.S | re.M)
            if not match:
                raise SystemExit(f"{source}: no pin {args.port}")
            block = match.group(2)
            if "timing_type : rising_edge;" in block:
                block, what = lower_delays(text, block, args), f"delay above {args.above} pF"
            else:
                block, what = lower_setup(block, args), "setup" + (
                    f" at row {args.entry[0]} and column {args.entry[1]}" if args.entry else "")
            text = text[:match.start(2)] + block + text[match.end(2):]
        with open(os.path.join(args.out, os.path.basename(source)), "w") as handle:
            handle.write(text)
    print(f"{args.out}: {args.port} {what} lowered by {args.amount} ns at {args.corner}")
    return 0


def lower_setup(block, args):
    arcs = re.findall(r"timing \(\) \{.*?timing_type : setup_rising;.*?\n\s*\}\n\s*\}", block, re.S)
    if not arcs:
        raise SystemExit(f"{args.port} has no setup arc")

    def lower_entries(values):
        rows = re.findall(r'"([^"]*)"', values.group(1))
        chosen = range(len(rows))[args.entry[0]] if args.entry else None
        count = iter(range(len(rows)))

        def lower_row(row):
            numbers = [float(value) for value in row.group(1).split(",")]
            at = next(count)
            if args.entry is None:
                numbers = [value - args.amount for value in numbers]
            elif at == chosen:
                numbers[args.entry[1]] -= args.amount
            return '"' + ", ".join(f"{value:.5f}" for value in numbers) + '"'

        return "values (" + re.sub(r'"([^"]*)"', lower_row, values.group(1)) + ");"

    for arc in arcs:
        block = block.replace(arc, re.sub(r"values \((.*?)\);", lower_entries, arc, flags=re.S))
    return block


def lower_delays(text, block, args):
    template = re.search(r'lu_table_template \(delay_table\) \{.*?index_2 \("([^"]+)"\);', text, re.S)
    arc = re.search(r"timing \(\) \{.*?timing_type : rising_edge;.*?\n\s*\}\n\s*\}", block, re.S)
    if not template or not arc:
        raise SystemExit(f"{args.port} has no clock-to-output arc on a delay_table")
    loads = [float(load) for load in template.group(1).split(",")]
    if not any(load > args.above for load in loads):
        raise SystemExit(f"no load column above {args.above} pF")

    def lower_row(row):
        values = [float(value) for value in row.group(1).split(",")]
        if len(values) != len(loads):
            raise SystemExit(f"{args.port}: a row of {len(values)} values for {len(loads)} loads")
        return '"' + ", ".join(f"{value - args.amount if load > args.above else value:.5f}"
                               for value, load in zip(values, loads)) + '"'

    lowered = re.sub(r"cell_(rise|fall) \(delay_table\) \{\s*values \(.*?\);",
                     lambda table: re.sub(r'"([^"]*)"', lower_row, table.group(0)), arc.group(0), flags=re.S)
    return block.replace(arc.group(0), lowered)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check", help="compare every port at every corner")
    checking.add_argument("--handoff", required=True, help="folder with the SPEFs of each corner")
    checking.add_argument("--parasitics", dest="parasitics_specs", action="append", required=True,
                          help="NAME=SUFFIX: a set of parasitics, read from TOP_CORNER<SUFFIX>.spef")
    checking.add_argument("--models", required=True, help="folder with the max and min views of each corner")
    checking.add_argument("--top", default="savory_edc")
    checking.add_argument("--netlist", required=True)
    checking.add_argument("--mode", dest="mode_specs", action="append", required=True,
                          help="MODE=SDC: a mode and its constraints, inlined as sign-off reads them")
    checking.add_argument("--views", dest="view_specs", action="append", default=[],
                          help="MODE=SUFFIX: the mode's views are TOP_CORNER<SUFFIX>_{max,min}.lib")
    checking.add_argument("--corner", dest="corner_specs", action="append", required=True,
                          help="CORNER=LIB[,LIB...]: a corner and its cell and macro Liberty files")
    checking.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "model_compare.tcl"))
    checking.add_argument("--jobs", type=int, default=3)
    checking.add_argument("--work", required=True)
    checking.add_argument("--report", required=True)
    damaging = commands.add_parser("damage", help="write views with one port made optimistic")
    damaging.add_argument("--models", required=True)
    damaging.add_argument("--top", default="savory_edc")
    damaging.add_argument("--corner", required=True)
    damaging.add_argument("--suffix", default="", help="the views are TOP_CORNER<SUFFIX>_{max,min}.lib")
    damaging.add_argument("--port", required=True)
    damaging.add_argument("--amount", type=float, default=0.05)
    damaging.add_argument("--above", type=float, default=0.0, help="an output's load columns above this load, pF")
    damaging.add_argument("--entry", type=lambda text: tuple(int(part) for part in text.split(",")),
                          help="ROW,COLUMN: an input's setup tables at this entry alone, counted from the end if negative")
    damaging.add_argument("--out", required=True)
    args = parser.parse_args()
    return check(args) if args.command == "check" else damage(args)


if __name__ == "__main__":
    sys.exit(main())
