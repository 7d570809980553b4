#!/usr/bin/env python3
"""Port timing of a level's hand-off Liberty models against sign-off's reports."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

CORNERS = {"slow": "SS", "fast": "FF"}
MODE = "func"


def fail(message):
    print(f"check_liberty_ports: FAIL, {message}")
    sys.exit(1)


def load_entries(path, kind):
    # included paths count from the project's root, the folder above signoff/
    with open(path, "rb") as file:
        config = tomllib.load(file)
    root = os.path.dirname(os.path.dirname(os.path.abspath(path)))
    entries = []
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        entries += load_entries(os.path.join(root, name), kind)
    return entries + config.get("timing", {}).get(kind, [])


def literal(pattern):
    # sign-off names are globs in which brackets are bus indices
    return "".join({"[": "[[]", "]": "[]]"}.get(character, character) for character in pattern)


def applies(entry, name, key):
    modes = entry.get("modes")
    return key in entry and (modes is None or MODE in modes) and fnmatch.fnmatchcase(name, literal(entry["name"]))


def lookup(entries, name, key):
    # the first entry that matches binds, the included files' first
    found = [entry for entry in entries if applies(entry, name, key)]
    return found[0][key] if found else None


def read_liberty(path):
    cell = None
    bus_types = {}
    buses = {}
    pins = {}
    current_type = None
    current = None
    for line in open(path):
        line = line.strip()
        if match := re.match(r'cell\s*\("?([^")]+)"?\)', line):
            cell = match.group(1)
        elif match := re.match(r'type\s*\("?([^")]+)"?\)', line):
            current_type = bus_types.setdefault(match.group(1), {})
        elif match := re.match(r"bit_(from|to)\s*:\s*(\d+)", line):
            current_type[match.group(1)] = int(match.group(2))
        elif match := re.match(r'bus\s*\("?([^")]+)"?\)', line):
            current = buses.setdefault(match.group(1), {"clocks": set()})
        elif match := re.match(r"bus_type\s*:\s*\"?(\w+)\"?", line):
            current["type"] = match.group(1)
        elif match := re.match(r'pin\s*\("?([^")]+)"?\)', line):
            current = pins.setdefault(match.group(1), {"clocks": set(), "clock": False})
        elif match := re.match(r"direction\s*:\s*(\w+)", line):
            current["direction"] = match.group(1)
        elif re.match(r"clock\s*:\s*true", line):
            current["clock"] = True
        elif match := re.match(r'related_pin\s*:\s*"([^"]+)"', line):
            current["clocks"].add(match.group(1))
    if cell is None or not pins:
        fail(f"{path} has no cell with pins")
    ports = {}
    for name, bus in buses.items():
        kind = bus_types.get(bus.get("type"))
        if kind is None or "from" not in kind:
            fail(f"{path}: bus {name} has no bit range")
        ports[name] = {"direction": bus["direction"], "range": (kind["from"], kind["to"])}
    for name, pin in pins.items():
        if "[" not in name:
            ports[name] = {"direction": pin["direction"], "range": None}
    return cell, ports, pins


def wrapper(cell, ports):
    names = sorted(ports)
    lines = [f"module handoff_wrapper ({', '.join(names)});"]
    for name in names:
        port = ports[name]
        width = f" [{port['range'][0]}:{port['range'][1]}]" if port["range"] else ""
        lines.append(f"  {port['direction']}{width} {name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {cell} u_block (\n    {connections}\n  );", "endmodule", ""]
    return "\n".join(lines)


def read_clocks(path, level, corner):
    clocks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 8:
            fail(f"{path}: unreadable line {line.strip()!r}")
        design, mode, row_corner, clock, pin, early, late, mean = fields
        if design == level and mode == MODE and row_corner == corner:
            clocks[clock] = {"pin": pin, "early": float(early), "late": float(late)}
    if not clocks:
        fail(f"{path} has no {MODE} clock arrivals of {level} at {corner}")
    return clocks


def constraints(config, pins, clocks):
    port_entries = load_entries(config, "port")
    clock_entries = [entry for entry in load_entries(config, "clock")
                     if entry.get("modes") is None or MODE in entry["modes"]]
    lines = []
    budgets = {}
    clock_pins = [name for name, pin in pins.items() if pin["clock"]]
    for name in sorted(clock_pins):
        entry = next((entry for entry in clock_entries if fnmatch.fnmatchcase(name, literal(entry["name"]))), None)
        if entry is None:
            fail(f"no {MODE} clock limits for {name} in {config}")
        hold, setup = entry["uncertainty_ns"]
        lines += [f"create_clock -name {name} -period {entry['period_ns'] * 1000:g} [get_ports {name}]",
                  f"set_clock_uncertainty -setup {setup * 1000:g} [get_clocks {name}]",
                  f"set_clock_uncertainty -hold {hold * 1000:g} [get_clocks {name}]"]
    lines.append("set_propagated_clock [all_clocks]")
    # the specification's 5% OCV, as the chip applies it to the delay arcs
    for side, factor in (("early", 0.95), ("late", 1.05)):
        lines += [f"set_timing_derate -{side} {factor} -cell_delay", f"set_timing_derate -{side} {factor} -net_delay"]
    for name, pin in sorted(pins.items()):
        port = "{" + name + "}"
        driver = lookup(port_entries, name, "driver")
        if pin["direction"] == "input" and driver:
            lines.append(f"set_driving_cell -lib_cell {driver} -pin Y [get_ports {port}]")
        load = lookup(port_entries, name, "load_ff")
        if pin["direction"] == "output" and load is not None:
            lines.append(f"set_load {load:g} [get_ports {port}]")
        if pin["clock"]:
            continue
        key = "input_ns" if pin["direction"] == "input" else "output_ns"
        budget = lookup(port_entries, name, key)
        if budget is None:
            continue
        related = sorted(pin["clocks"] & set(clocks))
        if len(related) != 1:
            # no arc in the model: constant in this mode, or lost
            budgets[name] = None
            continue
        clock = related[0]
        early, late = clocks[clock]["early"], clocks[clock]["late"]
        low, high = budget[0] * 1000, budget[1] * 1000
        if pin["direction"] == "input":
            command, maximum, minimum = "set_input_delay", high + late, low + early
        else:
            command, maximum, minimum = "set_output_delay", high - late, low - early
        lines.append(f"{command} -clock {clock} -max {maximum:.2f} [get_ports {port}]")
        lines.append(f"{command} -clock {clock} -min {minimum:.2f} [get_ports {port}]")
        budgets[name] = (clock, budget)
    return "\n".join(lines) + "\n", budgets


def read_slacks(path):
    slacks = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 3:
            fail(f"{path}: unreadable line {line.strip()!r}")
        key = (fields[0], fields[1])
        slacks[key] = min(slacks.get(key, float("inf")), float(fields[2]))
    return slacks


def read_signoff(path):
    # one row per endpoint: its worst path, with the start point
    slacks = {}
    if not os.path.isfile(path):
        fail(f"no sign-off report {path}")
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack":
            continue
        side, kind, value, end, start = fields[1], fields[2], float(fields[4]) * 1000, fields[5], fields[6]
        if kind in ("setup", "hold") and "/" not in start:
            key = (start, side)
        elif kind in ("output setup", "output hold"):
            key = (end, side)
        else:
            continue
        slacks[key] = min(slacks.get(key, float("inf")), value)
    if not slacks:
        fail(f"{path} has no port slacks")
    return slacks


def group(name, direction):
    stem = re.sub(r"\[\d+\]$", "", name)
    for prefix in ("pix_", "ahb_", "vec_", "wake_", "scan_", "row_", "cur_", "best_"):
        if stem.startswith(prefix) and stem not in ("pix_ready", "row_dy_ok"):
            stem = prefix + "*"
            break
    return f"{stem} ({'in' if direction == 'input' else 'out'})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--handoff", required=True, help="the level's hand-off folder")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder of the level")
    parser.add_argument("--routed", required=True, help="folder of the routed port slacks")
    parser.add_argument("--work", required=True)
    parser.add_argument("--bound", type=float, default=5.0, help="ps")
    parser.add_argument("--liberty", help="model to check instead of the hand-off's, with {corner}")
    parser.add_argument("--table", help="reStructuredText table to write")
    arguments = parser.parse_args()
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    os.makedirs(arguments.work, exist_ok=True)

    problems = []
    rows = []
    for corner, process in CORNERS.items():
        liberty = (arguments.liberty or os.path.join(arguments.handoff, f"{arguments.level}_{{corner}}.lib")).format(corner=corner)
        early = re.sub(r"\.lib$", "_min.lib", liberty)
        for path in (liberty, early):
            if not os.path.isfile(path):
                fail(f"no model {path}")
        cell, ports, pins = read_liberty(liberty)
        if cell != arguments.level:
            fail(f"{liberty} models {cell}, not {arguments.level}")
        clocks = read_clocks(os.path.join(arguments.handoff, f"{arguments.level}_clocks.tsv"), arguments.level, corner)
        text, budgets = constraints(arguments.config, pins, clocks)
        base = os.path.join(arguments.work, f"{arguments.level}_{corner}")
        with open(base + "_wrapper.v", "w") as file:
            file.write(wrapper(cell, ports))
        with open(base + "_budgets.sdc", "w") as file:
            file.write(text)
        environment = dict(os.environ, CHECK_LIBERTY=liberty, CHECK_MIN_LIBERTY=early, CHECK_TOP="handoff_wrapper",
                           CHECK_DRIVER_LIB=os.path.join(platform, f"asap7sc7p5t_INVBUF_RVT_{process}_nldm_220122.lib.gz"),
                           CHECK_WRAPPER=base + "_wrapper.v", CHECK_CONSTRAINTS=base + "_budgets.sdc",
                           CHECK_OUT=base + "_model.tsv")
        with open(base + "_sta.log", "w") as log:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "scripts/check_liberty_ports.tcl"],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=600)
        if result.returncode != 0 or not os.path.isfile(base + "_model.tsv"):
            fail(f"sta stopped on {liberty}, see {base}_sta.log")
        model = read_slacks(base + "_model.tsv")
        signoff = read_signoff(os.path.join(arguments.signoff, MODE, process, "sta.tsv"))
        routed = read_slacks(os.path.join(arguments.routed, f"{arguments.level}_{MODE}_{corner}.ports"))

        for name, budget in sorted(budgets.items()):
            direction = pins[name]["direction"]
            for side in ("max", "min"):
                key = (name, side)
                found = {source: values.get(key) for source, values in
                         (("model", model), ("signoff", signoff), ("routed", routed))}
                check = "setup" if side == "max" else "hold"
                label = f"{arguments.level} {name} {check} at {process}"
                if all(value is None for value in found.values()):
                    continue
                if budget is None or found["model"] is None:
                    problems.append(f"{label}: the model has no arc, sign-off {found['signoff']}, routed {found['routed']}")
                    continue
                if found["routed"] is None:
                    problems.append(f"{label}: {found['model']} ps in the model only")
                    continue
                # the routed netlist must reproduce sign-off where sign-off lists the port
                if found["signoff"] is not None:
                    apart = found["routed"] - found["signoff"]
                    if apart > 0.5 or (direction == "output" and apart < -0.5):
                        problems.append(f"{label}: routed {found['routed']} ps against sign-off {found['signoff']} ps")
                reference = found["signoff"]
                if reference is None or found["routed"] < reference - arguments.bound:
                    reference = found["routed"]
                difference = found["model"] - reference
                if abs(difference) > arguments.bound:
                    problems.append(f"{label}: model {found['model']} ps against {reference} ps, "
                                    f"{difference:+.2f} ps apart (bound {arguments.bound:g} ps)")
                rows.append((arguments.level, process, check, group(name, direction), name,
                             found["model"], found["signoff"], found["routed"], difference))

    with open(os.path.join(arguments.work, f"{arguments.level}_ports.tsv"), "w") as file:
        file.write("level\tcorner\tcheck\tgroup\tport\tmodel_ps\tsignoff_ps\trouted_ps\tdifference_ps\n")
        for row in rows:
            file.write("\t".join("" if value is None else (f"{value:.2f}" if isinstance(value, float) else str(value))
                                 for value in row) + "\n")
    if arguments.table:
        write_table(arguments.table, rows)

    for problem in problems[:30]:
        print(f"check_liberty_ports: {problem}")
    if not rows:
        fail(f"no port of {arguments.level} was compared")
    worst = max(abs(row[8]) for row in rows)
    listed = sum(1 for row in rows if row[6] is not None)
    if problems:
        fail(f"{len(problems)} of {len(rows)} port checks of {arguments.level} disagree, largest difference {worst:.2f} ps")
    print(f"check_liberty_ports: PASS, {arguments.level}: {len(rows)} port checks at SS and FF within "
          f"{arguments.bound:g} ps (largest {worst:.2f} ps), {listed} of them also in sign-off's reports")


def write_table(path, rows):
    summary = {}
    for level, process, check, name, port, model, signoff, routed, difference in rows:
        entry = summary.setdefault((level, name, process, check), {"ports": 0, "model": [], "signoff": [], "routed": [], "apart": 0.0})
        entry["ports"] += 1
        for key, value in (("model", model), ("signoff", signoff), ("routed", routed)):
            if value is not None:
                entry[key].append(value)
        entry["apart"] = max(entry["apart"], abs(difference))
    header = ("level", "ports", "corner", "check", "count", "model", "sign-off", "routed", "apart")
    body = []
    for (level, name, process, check), entry in sorted(summary.items()):
        worst = [f"{min(entry[key]):.1f}" if entry[key] else "" for key in ("model", "signoff", "routed")]
        body.append((level, name, process, check, str(entry["ports"]), *worst, f"{entry['apart']:.2f}"))
    widths = [max(len(header[index]), *(len(row[index]) for row in body)) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
