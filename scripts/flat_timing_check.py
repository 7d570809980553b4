#!/usr/bin/env python3
"""Verdict of the flat timing sessions, from their summaries and reports."""

import re
import sys
from pathlib import Path

SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
TILES = [f"u_tile{n}" for n in range(8)]
CROSSING_BOUND_PS = 1000.0

# Rows of the specification's crossing table, with the registers that launch
# and capture each one. A crossing path that fits no row fails.
CROSSING_ROWS = [
    ("configuration", "fab_clk", "core_clk",
     r"u_regfile/(cfg_data\[|u_cfg_tx/req)", r"u_core_cross/(cfg_held\[|u_cfg_rx/u_req_sync/first_stage)"),
    ("configuration", "core_clk", "fab_clk",
     r"u_core_cross/u_cfg_rx/ack", r"u_regfile/u_cfg_tx/u_ack_sync/first_stage"),
    ("wake clear", "fab_clk", "core_clk",
     r"u_regfile/(clear_count\[|u_clear_tx/req)", r"u_core_cross/(clear_held\[|u_clear_rx/u_req_sync/first_stage)"),
    ("wake clear", "core_clk", "fab_clk",
     r"u_core_cross/u_clear_rx/ack", r"u_regfile/u_clear_tx/u_ack_sync/first_stage"),
    ("event records", "core_clk", "fab_clk",
     r"u_core_cross/(record_data\[|u_record_tx/req)", r"u_regfile/(u_log/g_entry\[|u_record_rx/u_req_sync/first_stage)"),
    ("event records", "fab_clk", "core_clk",
     r"u_regfile/u_record_rx/ack", r"u_core_cross/u_record_tx/u_ack_sync/first_stage"),
    ("wake status", "core_clk", "fab_clk",
     r"u_core_cross/wake_(irq|rules\[)", r"u_regfile/u_wake_sync/first_stage"),
    ("core reset", "core_clk", "fab_clk",
     r"u_core_reset_sync/rst_n_sync", r"u_regfile/u_core_reset_sync/first_stage"),
    ("fabric reset", "fab_clk", "core_clk",
     r"fab_rst_int_n", r"u_core_cross/u_fab_reset_sync/first_stage"),
]
RESET_PORTS = {"core_rst_n": "u_core_reset_sync/", "fab_rst_n": "u_fab_reset_sync/"}


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")


def read_session(folder, mode, corner):
    path = folder / "summary.txt"
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split()[:3] != ["session", mode, corner]:
        raise Unreadable(f"{path} does not start with the session line of {mode} {corner}")
    if lines[-1] != "done":
        raise Unreadable(f"{path} does not end with 'done': {lines[-1] if lines else 'empty'}")

    session = {"development": lines[0].split()[-1] == "1", "inputs": {}, "worst": {}, "periods": {},
               "tiles": [], "counts": {}, "crossings": [], "resets": [], "unannotated": []}
    for number_, line in enumerate(lines[1:-1], 2):
        where = f"{path}:{number_}"
        words = line.split()
        kind = words[0]
        if kind == "error":
            raise Unreadable(f"{where}: {line}")
        elif kind == "input" and len(words) == 3:
            session["inputs"][words[1]] = words[2]
        elif kind == "clocks" and len(words) == 2:
            session["clocks"] = words[1]
        elif kind == "period" and len(words) == 3:
            session["periods"][words[1]] = number(words[2], where)
        elif kind == "annotation" and len(words) == 7:
            session["annotation"] = {words[i]: int(number(words[i + 1], where)) for i in (1, 3, 5)}
        elif kind == "unannotated_driver" and len(words) == 3:
            session["unannotated"].append(words[1])
        elif kind == "worst" and len(words) == 5:
            session["worst"][words[1]] = (number(words[2], where), words[3], words[4])
        elif kind in ("hub_to_tile", "tile_to_hub") and len(words) == 8:
            session["tiles"].append({"direction": kind, "tile": words[1], "delay": words[2],
                                     "slack": number(words[3], where), "edge": number(words[4], where),
                                     "check": words[5], "start": words[6], "end": words[7]})
        elif kind == "clock_crossing" and len(words) == 8:
            session["crossings"].append({"from": words[1], "to": words[2], "slack": number(words[3], where),
                                         "bound": number(words[4], where), "check": words[5],
                                         "start": words[6], "end": words[7]})
        elif kind == "reset_port" and len(words) == 6:
            session["resets"].append({"slack": number(words[1], where), "bound": number(words[2], where),
                                      "check": words[3], "start": words[4], "end": words[5]})
        elif kind == "paths" and len(words) >= 3:
            session["counts"][" ".join(words[1:-1])] = int(number(words[-1], where))
        elif kind == "launch" and len(words) == 3:
            pass
        elif kind == "time" and len(words) == 3:
            session.setdefault("time", {})[words[1]] = number(words[2], where)
        else:
            raise Unreadable(f"{where}: unexpected line '{line}'")

    for key in ("clocks", "annotation"):
        if key not in session:
            raise Unreadable(f"{path} has no '{key}' line")
    for key in ("setup", "hold"):
        if key not in session["worst"]:
            raise Unreadable(f"{path} has no worst {key} line")
    for clock in ("core_clk", "fab_clk"):
        if clock not in session["periods"]:
            raise Unreadable(f"{path} has no period of {clock}")

    # The lines must agree with the counts that the session printed, and the
    # worst slack with the timer's own path reports.
    for direction in ("hub_to_tile", "tile_to_hub"):
        for tile in TILES:
            for delay in ("max", "min"):
                key = f"{direction} {tile} {delay}"
                if key not in session["counts"]:
                    raise Unreadable(f"{path} has no count of {key}")
                found = sum(1 for item in session["tiles"]
                            if (item["direction"], item["tile"], item["delay"]) == (direction, tile, delay))
                if found != session["counts"][key]:
                    raise Unreadable(f"{path}: {found} lines of {key}, {session['counts'][key]} counted")
    for source, target in (("core_clk", "fab_clk"), ("fab_clk", "core_clk")):
        key = f"clock_crossing {source} {target}"
        found = sum(1 for item in session["crossings"] if (item["from"], item["to"]) == (source, target))
        if session["counts"].get(key) != found:
            raise Unreadable(f"{path}: {found} lines of {key}, {session['counts'].get(key)} counted")
    if session["counts"].get("reset_port") != len(session["resets"]):
        raise Unreadable(f"{path}: reset port lines and count differ")

    for name, delay in (("setup", "max"), ("hold", "min")):
        report = folder / f"worst_{name}.rpt"
        if not report.is_file():
            raise Unreadable(f"{report} is missing")
        slacks = [number(match, str(report)) for match in
                  re.findall(r"^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", report.read_text(), re.M)]
        if not slacks:
            raise Unreadable(f"{report} has no slack line")
        if abs(min(slacks) - session["worst"][name][0]) > 0.15:
            raise Unreadable(f"{report}: worst slack {min(slacks)} against {session['worst'][name][0]} in the summary")

    report = folder / "check_setup.rpt"
    if not report.is_file():
        raise Unreadable(f"{report} is missing")
    session["check_setup"] = report.read_text().splitlines()
    return session


def crossing_row(item):
    for name, source, target, start, end in CROSSING_ROWS:
        if (item["from"], item["to"]) == (source, target) and re.match(start, item["start"]) \
                and re.match(end, item["end"]):
            return name, source, target
    return None


def fmt(value):
    return "none" if value is None else f"{value:.1f}"


def worst(items):
    return min((item["slack"] for item in items), default=None)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: flat_timing_check.py SESSIONS_FOLDER RESULTS_RST MODE_CORNER...")
    root = Path(sys.argv[1])
    wanted = [tuple(name.split("_")) for name in sys.argv[3:]]
    if any(session not in SESSIONS for session in wanted):
        sys.exit(f"flat_timing: FAIL, unknown session in {' '.join(sys.argv[3:])}")
    problems = []

    def fail(message):
        problems.append(message)
        print(f"flat_timing: FAIL {message}")

    sessions = {}
    for mode, corner in wanted:
        try:
            sessions[(mode, corner)] = read_session(root / f"{mode}_{corner}", mode, corner)
        except Unreadable as error:
            fail(f"{mode} {corner}: {error}")
    development = any(session["development"] for session in sessions.values())

    summary_rows = []
    tile_rows = {}
    crossing_results = {}
    for (mode, corner), session in sessions.items():
        label = f"{mode} {corner}"
        if session["inputs"].get("FLAT_TOP_SPEF", "none") == "none":
            fail(f"{label}: no parasitics of the top were read")
        if session["clocks"] != "propagated":
            fail(f"{label}: clocks are {session['clocks']}, not propagated")
        annotation = session["annotation"]
        if annotation["loaded_unannotated"] or annotation["partial"]:
            fail(f"{label}: {annotation['loaded_unannotated']} loaded nets without parasitics and "
                 f"{annotation['partial']} partly annotated, for example {' '.join(session['unannotated'][:3])}")
        for name in ("setup", "hold"):
            slack, start, end = session["worst"][name]
            if slack < 0:
                fail(f"{label}: worst {name} slack {slack} ps from {start} to {end}")

        # check_setup may only name the asynchronous reset inputs, which the SDC
        # bounds by set_max_delay instead of an input delay. In shift the session
        # frees test_mode for the clock gates, so it also lacks an input delay and
        # the gates' test enables, held at 1 by the tester, are left untimed.
        allowed_inputs = {"core_rst_n", "fab_rst_n"} | ({"test_mode"} if mode == "shift" else set())
        sections = {}
        heading = None
        for line in session["check_setup"]:
            match = re.match(r"Warning: There (?:are|is) \d+ (.*)\.$", line)
            if match:
                heading = match.group(1)
                sections[heading] = []
            elif line.strip() and heading is not None:
                sections[heading].append(line.strip())
            elif line.strip():
                fail(f"{label}: unexpected line in check_setup.rpt: {line}")
        for heading, names in sections.items():
            if heading.endswith("missing set_input_delay") and set(names) <= allowed_inputs:
                continue
            if heading == "unconstrained endpoints" and mode == "shift" \
                    and all(name.endswith("/u_icg/SE") for name in names):
                continue
            fail(f"{label}: check_setup reports {heading}: {' '.join(names[:5])}")

        # hub to tile and back, one cycle of the core clock each way
        period = session["periods"]["core_clk"]
        late = {}
        for item in session["tiles"]:
            expected = 1.0 if item["delay"] == "max" else 0.0
            if item["slack"] < 0:
                late.setdefault((item["direction"], item["tile"], item["delay"]), []).append(item)
            if item["check"] != "check" or abs(item["edge"] / period - expected) > 0.25:
                fail(f"{label}: {item['start']} to {item['end']} is not timed as one cycle "
                     f"({item['check']}, capture edge {item['edge']} ps)")
        for (direction, tile, delay), items in late.items():
            item = min(items, key=lambda item: item["slack"])
            fail(f"{label}: {direction} {delay} slack {item['slack']} ps from {item['start']} to {item['end']}, "
                 f"{len(items)} endpoints of {tile} below zero")
        hub_to_tile = [item for item in session["tiles"] if item["direction"] == "hub_to_tile"]
        tile_to_hub = [item for item in session["tiles"] if item["direction"] == "tile_to_hub"]
        for tile in TILES:
            for direction, items in (("hub_to_tile", hub_to_tile), ("tile_to_hub", tile_to_hub)):
                for delay in ("max", "min"):
                    selected = [item for item in items if (item["tile"], item["delay"]) == (tile, delay)]
                    tile_rows.setdefault((mode, tile, direction), {})[(corner, delay)] = \
                        (worst(selected), len(selected))
                    # In shift the tile's results only feed scan flops that shift, so
                    # only the chain into the tile is left to time.
                    if not selected and (mode == "func" or direction == "hub_to_tile"):
                        fail(f"{label}: no {direction} path of {tile} ({delay})")

        # crossings between the clock domains
        for item in session["crossings"]:
            row = crossing_row(item)
            if row is None:
                fail(f"{label}: crossing {item['start']} to {item['end']} fits no row of the crossing table")
                continue
            crossing_results.setdefault((mode, corner, row), []).append(item)
        for item in session["crossings"] + session["resets"]:
            if item["check"] != "max_delay" or item["bound"] > CROSSING_BOUND_PS + 0.05:
                fail(f"{label}: {item['start']} to {item['end']} is bounded by {item['check']} "
                     f"at {item['bound']} ps, not by set_max_delay of {CROSSING_BOUND_PS} ps")
            if item["slack"] < 0:
                fail(f"{label}: crossing slack {item['slack']} ps from {item['start']} to {item['end']}")
                break
        for item in session["resets"]:
            if not item["end"].startswith(RESET_PORTS.get(item["start"], "-")):
                fail(f"{label}: reset port {item['start']} reaches {item['end']}, not its synchronizer")
        if mode == "func":
            for name, source, target, _, _ in CROSSING_ROWS:
                if not crossing_results.get((mode, corner, (name, source, target))):
                    fail(f"{label}: no path of the crossing row {name} ({source} to {target})")

        summary_rows.append([mode, corner, fmt(session["worst"]["setup"][0]), fmt(session["worst"]["hold"][0]),
                             fmt(worst([i for i in hub_to_tile if i["delay"] == "max"])),
                             fmt(worst([i for i in hub_to_tile if i["delay"] == "min"])),
                             fmt(worst([i for i in tile_to_hub if i["delay"] == "max"])),
                             fmt(worst([i for i in tile_to_hub if i["delay"] == "min"])),
                             f"{len(session['crossings'])} / {fmt(worst(session['crossings']))}",
                             annotation["loaded_unannotated"]])

    # results
    text = ["Whole design and crossings, worst slack in ps", "",
            table(["mode", "corner", "setup", "hold", "hub-tile setup", "hub-tile hold", "tile-hub setup",
                   "tile-hub hold", "clock crossings (paths / slack)", "unannotated"], summary_rows), ""]
    rows = []
    for tile in TILES:
        row = [tile]
        for direction in ("hub_to_tile", "tile_to_hub"):
            values = tile_rows.get(("func", tile, direction), {})
            for corner, delay in (("slow", "max"), ("fast", "min")):
                slack, count = values.get((corner, delay), (None, 0))
                row.append(f"{fmt(slack)} ({count})")
        rows.append(row)
    text += ["Tiles in func mode, worst slack in ps (endpoints)", "",
             table(["tile", "hub-tile setup SS", "hub-tile hold FF", "tile-hub setup SS", "tile-hub hold FF"], rows), ""]
    rows = []
    for name, source, target, _, _ in CROSSING_ROWS:
        items_slow = crossing_results.get(("func", "slow", (name, source, target)), [])
        items_fast = crossing_results.get(("func", "fast", (name, source, target)), [])
        rows.append([name, f"{source} to {target}", len(items_slow), fmt(worst(items_slow)), fmt(worst(items_fast))])
    text += ["Clock crossings in func mode, set_max_delay of 1,000 ps, worst slack in ps", "",
             table(["crossing", "direction", "paths", "SS", "FF"], rows), ""]
    results = "\n".join(text)
    Path(sys.argv[2]).write_text(results)
    print(results)

    if development:
        print(f"flat_timing: FAIL, development mode ({len(problems)} problems), never a sign-off result")
        sys.exit(1)
    if problems:
        print(f"flat_timing: FAIL, {len(problems)} problems")
        sys.exit(1)
    if wanted != SESSIONS:
        print(f"flat_timing: FAIL, only {' '.join(sys.argv[3:])} was timed")
        sys.exit(1)
    print("flat_timing: PASS, func and shift at SS and FF")


if __name__ == "__main__":
    main()
