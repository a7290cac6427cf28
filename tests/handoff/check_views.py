#!/usr/bin/env python3
# ==========================================================================
# check_views.py : the project's checks on the hand-off views
# ==========================================================================
"""Checks the hand-off views against the final netlist, the routed database
and the project constraints, and prints one PASS or FAIL line a check.

    python3 tests/handoff/check_views.py [--only a,b,c,d,e,f]

The Makefile's check-views target sets the VIEWS_* variables it reads."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
MODES = ("func_on", "func_off", "shift")
CORNERS = ("ss", "ff")
TOLERANCE = 5.0
KINDS = ("setup", "hold", "late clock-to-output", "early clock-to-output")
SDC_TOLERANCE = 0.5

INTERFACES = (
    ("row bus", r"row_(in|out)_(data|side)\["),
    ("quartet stream", r"qin_"),
    ("integral stream", r"iout_"),
    ("APB and power", r"(apb_p|pwr_)"),
    ("scan", r"scan_(in|out)\["),
)

VIEWS = ["eri_engine.gds", "eri_engine.v", "eri_engine.upf", "eri_engine.lef", "eri_engine_pins.txt"]
VIEWS += [f"eri_engine_{corner}.spef" for corner in CORNERS]
VIEWS += [f"eri_engine_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
VIEWS += [f"eri_engine_{mode}.sdc" for mode in MODES]


class Failure(Exception):
    pass


def environment(name):
    value = os.environ.get(name, "").strip()
    if not value:
        raise Failure(f"{name} is not set")
    return value


# ==========================================================================
# Readers
# ==========================================================================
def netlist_ports(path):
    text = Path(path).read_text()
    start = text.find("module eri_engine ")
    end = text.find(";\n\n", text.find(");", start)) + 1
    if start < 0 or end <= 0:
        raise Failure(f"{path}: no module eri_engine header")
    ports = {}
    buses = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", text[start:end], re.M):
        buses.append((direction, msb, lsb, name))
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise Failure(f"{path}: no ports in the header of eri_engine")
    return ports, buses


def lef_macro(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO eri_engine\n(.*?)^END eri_engine", text, re.M | re.S)
    if not macro:
        raise Failure(f"{path}: no MACRO eri_engine")
    body = macro.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    if not size:
        raise Failure(f"{path}: no SIZE")
    pins = {}
    for name, block in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", block)
        use = re.search(r"USE (\w+) ;", block)
        shapes = []
        layer = None
        for line in block.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                shapes.append((layer,) + tuple(float(value) for value in found.groups()))
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    return (float(size.group(1)), float(size.group(2))), pins


def pin_edge(pin, size):
    layer, x0, y0, x1, y1 = pin["shapes"][0]
    width, height = size
    if x0 == 0:
        return "west", layer, (y0 + y1) / 2
    if abs(x1 - width) < 1e-6:
        return "east", layer, (y0 + y1) / 2
    if abs(y1 - height) < 1e-6:
        return "north", layer, (x0 + x1) / 2
    if y0 == 0:
        return "south", layer, (x0 + x1) / 2
    return None, layer, None


def sdc_budgets(path):
    """Clock periods and uncertainties, and each port's clock and delays."""
    text = Path(path).read_text()
    clocks = {}
    for name, period in re.findall(r"create_clock -name (\S+) -period ([-\d.]+)", text):
        clocks[name] = {"period": float(period), "setup": 0.0, "hold": 0.0}
    for side, value, name in re.findall(r"set_clock_uncertainty -(setup|hold) ([-\d.]+) (\S+)", text):
        clocks[name][side] = float(value)
    ports = {}
    pattern = r"set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay \[get_ports \{(\S+)\}\]"
    for direction, value, clock, side, port in re.findall(pattern, text):
        entry = ports.setdefault(port, {"clock": clock})
        if entry["clock"] != clock:
            raise Failure(f"{path}: {port} has delays from two clocks")
        entry[side] = float(value)
    return clocks, ports


def sdc_loads(path):
    text = Path(path).read_text()
    return {port: float(value) for value, port in
            re.findall(r"set_load -pin_load ([-\d.]+) \[get_ports \{(\S+)\}\]", text)}


def model_output_limits(path):
    """Each output pin's max_capacitance in a Liberty model, None where the
    pin has none."""
    text = Path(path).read_text()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'^    pin\("([^"]+)"\) \{', text, re.M)]
    limits = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        head = text[start:end].split("timing()", 1)[0]
        if "direction : output;" not in head:
            continue
        found = re.search(r"max_capacitance : ([\d.]+);", head)
        limits[name] = float(found.group(1)) if found else None
    if not limits:
        raise Failure(f"{path}: no output pins")
    return limits


def slack_table(path):
    table = {}
    for line in Path(path).read_text().splitlines():
        name, direction, late, early = line.split()
        table[name] = (direction,
                       None if "INF" in late else float(late),
                       None if "INF" in early else float(early))
    return table


# ==========================================================================
# Sessions
# ==========================================================================
def run(command, script, env, log):
    full = dict(os.environ)
    full.update(env)
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(command) + [str(script)], env=full,
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-3:]
        raise Failure(f"{Path(script).name} failed (log {log}): {' | '.join(tail)}")
    return Path(log).read_text()


def write_wrapper(buses, path):
    names = [name for _, _, _, name in buses]
    lines = [f"module eri_engine_wrapper ({', '.join(names)});"]
    for direction, msb, lsb, name in buses:
        lines.append(f"  {direction} {f'[{msb}:{lsb}] ' if msb else ''}{name};")
    lines.append(f"  eri_engine u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# ==========================================================================
# Checks
# ==========================================================================
def check_files(views):
    missing = [name for name in VIEWS if not (views / name).is_file() or (views / name).stat().st_size == 0]
    if missing:
        raise Failure(f"missing or empty: {', '.join(missing)}")
    return f"{len(VIEWS)} views in {views}"


def check_pins(views, work):
    ports, _ = netlist_ports(views / "eri_engine.v")
    size, pins = lef_macro(views / "eri_engine.lef")
    lef_directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    problems = []
    for name in sorted(set(ports) - set(signal)):
        problems.append(f"port {name} has no pin")
    for name in sorted(set(signal) - set(ports)):
        problems.append(f"pin {name} is no port")
    for name in sorted(set(ports) & set(signal)):
        if signal[name]["direction"] != lef_directions[ports[name]]:
            problems.append(f"{name} is {ports[name]} in the netlist and {signal[name]['direction']} in the abstract")
        elif len(signal[name]["shapes"]) != 1 or pin_edge(signal[name], size)[0] is None:
            problems.append(f"{name} is not one shape on the die edge")
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    wanted = {"VDD_AON": "POWER", "VDD_ERI": "POWER", "VSS": "GROUND"}
    if {name: pin["use"] for name, pin in supplies.items()} != wanted:
        problems.append(f"supply pins {sorted(supplies)} instead of {sorted(wanted)}")
    for name, pin in supplies.items():
        layers = {shape[0] for shape in pin["shapes"]}
        if layers != {"M9"}:
            problems.append(f"{name} on {sorted(layers)}, not on M9 alone")

    # The abstract must also read in the router, against the kit's layers.
    script = work / "read_abstract.tcl"
    script.write_text(f"read_lef {environment('VIEWS_TECH_LEF')}\nread_lef {views / 'eri_engine.lef'}\n")
    log = run(environment("VIEWS_ROUTER"), script, {}, work / "read_abstract.log")
    faults = [line for line in log.splitlines() if re.search(r"warning|error", line, re.I)]
    if faults:
        problems.append(f"the router reads the abstract with: {faults[0]}")

    if problems:
        raise Failure(f"{len(problems)} faults, first: {'; '.join(problems[:3])}")
    return (f"{len(signal)} signal pins equal the netlist's ports with their directions; "
            f"VDD_AON, VDD_ERI and VSS on M9 ({', '.join(str(len(supplies[name]['shapes'])) for name in wanted)} straps)")


def check_row_bus(views):
    size, pins = lef_macro(views / "eri_engine.lef")
    bits = [f"data[{bit}]" for bit in range(512)] + [f"side[{bit}]" for bit in range(32)]
    problems = []
    west_order = []
    east_order = []
    for index, bit in enumerate(bits):
        west = pins.get(f"row_in_{bit}")
        east = pins.get(f"row_out_{bit}")
        if west is None or east is None:
            problems.append(f"bit {bit} lacks a pin")
            continue
        west_edge, west_layer, _ = pin_edge(west, size)
        east_edge, east_layer, _ = pin_edge(east, size)
        _, _, west_low, _, west_high = west["shapes"][0]
        _, _, east_low, _, east_high = east["shapes"][0]
        if west_edge != "west" or east_edge != "east":
            problems.append(f"bit {bit} on the {west_edge} and {east_edge} edges")
        if west_layer != east_layer:
            problems.append(f"bit {bit} on {west_layer} west and {east_layer} east")
        if west_layer != ("M4" if index % 2 == 0 else "M6"):
            problems.append(f"bit {index} ({bit}) on {west_layer}")
        if abs(west_low - east_low) > 1e-6 or abs(west_high - east_high) > 1e-6:
            problems.append(f"bit {bit} at {west_low:.3f} to {west_high:.3f} um west, {east_low:.3f} to {east_high:.3f} um east")
        west_order.append(((west_low + west_high) / 2, index))
        east_order.append(((east_low + east_high) / 2, index))
    if [index for _, index in sorted(west_order)] != [index for _, index in sorted(east_order)]:
        problems.append("the bits follow each other in another order on the two edges")
    if problems:
        raise Failure(f"{len(problems)} faults, first: {'; '.join(problems[:3])}")
    low = min(position for position, _ in west_order)
    high = max(position for position, _ in west_order)
    return f"544 bits at the same heights and layers on both edges, centres from {low:.3f} to {high:.3f} um"


def check_pin_order(views):
    size, pins = lef_macro(views / "eri_engine.lef")
    rank = {"west": 0, "north": 1, "east": 2, "south": 3, "area": 4}
    listed = []
    for line in (views / "eri_engine_pins.txt").read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        order, edge, layer, direction, position, name = line.split()
        listed.append((int(order), edge, layer, direction, position, name))
    problems = []
    names = [entry[5] for entry in listed]
    if sorted(names) != sorted(pins):
        problems.append(f"{len(names)} lines for {len(pins)} pins of the abstract")
    if [entry[0] for entry in listed] != list(range(1, len(listed) + 1)):
        problems.append("the order column does not count from 1")
    keys = []
    for _, edge, layer, direction, position, name in listed:
        pin = pins.get(name)
        if pin is None:
            problems.append(f"{name} is not in the abstract")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            if edge != "area" or layer != "M9":
                problems.append(f"{name} listed on {edge} {layer}")
            keys.append((rank.get(edge, 9), 0.0))
            continue
        lef_edge, lef_layer, lef_position = pin_edge(pin, size)
        if (edge, layer) != (lef_edge, lef_layer) or abs(float(position) - lef_position) > 0.0005:
            problems.append(f"{name} listed at {edge} {layer} {position}, abstract {lef_edge} {lef_layer} {lef_position:.3f}")
        if direction.upper() != pin["direction"]:
            problems.append(f"{name} listed as {direction}")
        keys.append((rank.get(edge, 9), float(position)))
    if keys != sorted(keys):
        problems.append("lines out of abutment order (edge, then rising position)")
    if problems:
        raise Failure(f"{len(problems)} faults, first: {'; '.join(problems[:3])}")
    counts = {edge: sum(1 for entry in listed if entry[1] == edge) for edge in rank}
    return ", ".join(f"{edge} {count}" for edge, count in counts.items()) + " pins, in abutment order"


FLAT_RESULTS = {}


def flat_session(views, work, sdc, corner, mode, tag, crossings="keep"):
    key = (tag, mode, corner, crossings)
    if key in FLAT_RESULTS:
        return FLAT_RESULTS[key]
    libs = environment("VIEWS_SLOW_LIBS" if corner == "ss" else "VIEWS_FAST_LIBS")
    stem = f"{tag}_{crossings}_{mode}_{corner}"
    run(environment("VIEWS_ROUTER"), HERE / "port_timing.tcl", {
        "TIMING_DESIGN": "flat", "TIMING_LIBS": libs, "TIMING_DB": environment("VIEWS_DB"),
        "TIMING_SPEF": str(views / f"eri_engine_{corner}.spef"), "TIMING_SDC": str(sdc),
        "TIMING_CROSSINGS": crossings, "TIMING_OUT": str(work / f"{stem}.txt"), "SIGNOFF_MODE": mode},
        work / f"{stem}.log")
    FLAT_RESULTS[key] = slack_table(work / f"{stem}.txt")
    return FLAT_RESULTS[key]


def model_session(views, work, corner, mode, crossings):
    stem = f"model_{crossings}_{mode}_{corner}"
    run(environment("VIEWS_TIMER"), HERE / "port_timing.tcl", {
        "TIMING_DESIGN": "model", "TIMING_MODEL": str(views / f"eri_engine_{mode}_{corner}.lib"),
        "TIMING_WRAPPER": str(work / "wrapper.v"), "TIMING_SDC": str(views / f"eri_engine_{mode}.sdc"),
        "TIMING_CROSSINGS": crossings, "TIMING_OUT": str(work / f"{stem}.txt")}, work / f"{stem}.log")
    return slack_table(work / f"{stem}.txt")


def figures(table, budgets, clocks, names):
    """Worst setup and hold at the inputs and clock-to-output at the outputs,
    in ps from the clock edge at the port, with the SDC's uncertainty."""
    found = {}
    for name in names:
        direction, late, early = table[name]
        budget = budgets[name]
        clock = clocks[budget["clock"]]
        if direction == "input":
            values = {"setup": None if late is None else clock["period"] - budget["max"] - late,
                      "hold": None if early is None else budget["min"] - early}
        else:
            values = {"late clock-to-output": None if late is None else clock["period"] - clock["setup"] - budget["max"] - late,
                      "early clock-to-output": None if early is None else clock["hold"] - budget["min"] + early}
        for kind, value in values.items():
            if value is None:
                continue
            if kind == "early clock-to-output":
                found[kind] = min(found.get(kind, value), value)
            else:
                found[kind] = max(found.get(kind, value), value)
    return found


def compare(flat, model):
    """Per port: the largest difference either way as (difference, port,
    side), and the ports timed on one side only."""
    low = high = (0.0, "", "")
    one_sided = []
    for name, (_, flat_late, flat_early) in flat.items():
        if name not in model:
            one_sided.append(name)
            continue
        _, model_late, model_early = model[name]
        for side, ours, theirs in (("late", flat_late, model_late), ("early", flat_early, model_early)):
            if (ours is None) != (theirs is None):
                one_sided.append(f"{name} ({side})")
            elif ours is not None:
                low = min(low, (theirs - ours, name, side))
                high = max(high, (theirs - ours, name, side))
    return low, high, one_sided


def check_models(views, work, jobs):
    """Within each clock the model must match flat timing at every port. The
    crossings between apb_clk and core_clk are bounded by maximum delays
    that ignore clock latency, which a model cannot do, so with them the
    model may only be pessimistic."""
    ports, buses = netlist_ports(views / "eri_engine.v")
    write_wrapper(buses, work / "wrapper.v")
    sessions = {}
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        for mode in MODES:
            for corner in CORNERS:
                sdc = views / f"eri_engine_{mode}.sdc"
                for crossings in ("cut", "keep"):
                    sessions[("flat", mode, corner, crossings)] = pool.submit(
                        flat_session, views, work, sdc, corner, mode, "flat", crossings)
                    sessions[("model", mode, corner, crossings)] = pool.submit(
                        model_session, views, work, corner, mode, crossings)
    problems = []
    lines = []
    pessimism = (0.0, "")
    limits = set()
    for mode in MODES:
        clocks, budgets = sdc_budgets(views / f"eri_engine_{mode}.sdc")
        loads = sdc_loads(views / f"eri_engine_{mode}.sdc")
        for corner in CORNERS:
            # The model writer times the paths that share a net with an
            # output at that output's limit, so a limit under the SDC's load
            # would leave them optimistic as well as fail the top's check.
            for name, limit in model_output_limits(views / f"eri_engine_{mode}_{corner}.lib").items():
                limits.add(limit)
                if limit is not None and limit < loads.get(name, 0.0):
                    problems.append(f"{mode} {corner}: {name} is limited to {limit:g} fF under a load of "
                                    f"{loads[name]:g} fF")
            results = {key[0] + key[3]: future.result() for key, future in sessions.items()
                       if key[1:3] == (mode, corner)}
            for interface, pattern in INTERFACES:
                names = [name for name in ports if re.match(pattern, name)]
                missing = [name for name in names if name not in budgets
                           or any(name not in table for table in results.values())]
                if missing:
                    problems.append(f"{mode} {corner} {interface}: no budget or timing for {missing[0]}")
                    continue
                flat, model = results["flatcut"], results["modelcut"]
                low, high, one_sided = compare({name: flat[name] for name in names},
                                               {name: model[name] for name in names})
                worst = max(low, high, key=lambda entry: abs(entry[0]))
                ours = figures(flat, budgets, clocks, names)
                theirs = figures(model, budgets, clocks, names)
                shown = "; ".join(f"{kind} {ours[kind]:.1f}/{theirs.get(kind, float('nan')):.1f}"
                                  for kind in KINDS if kind in ours) or "untimed in both"
                lines.append(f"      {mode:8s} {corner}  {interface:16s} {shown}; worst port {worst[0]:+.2f} ps")
                if one_sided:
                    problems.append(f"{mode} {corner} {interface}: timed on one side only at {one_sided[0]}")
                if abs(worst[0]) > TOLERANCE:
                    problems.append(f"{mode} {corner} {interface}: {worst[1]} ({worst[2]}) differs by {worst[0]:+.2f} ps")

                flat, model = results["flatkeep"], results["modelkeep"]
                low, high, one_sided = compare({name: flat[name] for name in names},
                                               {name: model[name] for name in names})
                if one_sided:
                    problems.append(f"{mode} {corner} {interface} with crossings: timed on one side only at {one_sided[0]}")
                if high[0] > TOLERANCE:
                    problems.append(f"{mode} {corner} {interface} with crossings: {high[1]} ({high[2]}) "
                                    f"{high[0]:+.2f} ps optimistic")
                if low[0] < pessimism[0]:
                    pessimism = (low[0], f"{mode} {corner} {low[1]} ({low[2]})")
    detail = "\n".join(["flat/model in ps within each clock, per interface:"] + lines)
    shown_limits = ", ".join("none" if limit is None else f"{limit:g}" for limit in
                             sorted(limits, key=lambda limit: -1.0 if limit is None else limit))
    summary = (f"with the crossings no port is more than {TOLERANCE:.0f} ps optimistic, "
               f"the most pessimistic is {pessimism[0]:+.1f} ps at {pessimism[1]}; "
               f"output limits {shown_limits} fF, none under the SDC's load")
    if problems:
        raise Failure(f"{len(problems)} faults, first: {'; '.join(problems[:3])}\n{detail}")
    return (f"6 models agree with flat timing within {TOLERANCE:.0f} ps at every port within each clock; "
            f"{summary}\n{detail}")


def check_sdc_read(views, work, jobs):
    problems = []
    for mode in MODES:
        text = "\n".join(line for line in (views / f"eri_engine_{mode}.sdc").read_text().splitlines()
                         if not line.lstrip().startswith("#"))
        for word in ("source", "reference_pin", "at_mean_arrival", "mean_clock_arrival", "set_driving_cell"):
            if re.search(rf"\b{word}\b", text):
                problems.append(f"{mode}: the SDC holds '{word}'")
    environment_common = {
        "TIMING_SLOW_LIBS": environment("VIEWS_SLOW_LIBS"), "TIMING_FAST_LIBS": environment("VIEWS_FAST_LIBS"),
        "TIMING_NETLIST": str(views / "eri_engine.v"),
        "TIMING_SPEF_SS": str(views / "eri_engine_ss.spef"), "TIMING_SPEF_FF": str(views / "eri_engine_ff.spef")}
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        logs = {mode: pool.submit(run, environment("VIEWS_TIMER"), HERE / "read_sdc.tcl",
                                  dict(environment_common, TIMING_SDC=str(views / f"eri_engine_{mode}.sdc")),
                                  work / f"read_sdc_{mode}.log") for mode in MODES}
    for mode in MODES:
        log = logs[mode].result()
        if "read_sdc: begin" not in log or "read_sdc: end" not in log:
            problems.append(f"{mode}: the SDC was not read to its end")
            continue
        read_part = log.split("read_sdc: begin", 1)[1].split("read_sdc: end", 1)[0]
        messages = [line for line in read_part.splitlines() if re.search(r"warning|error", line, re.I)]
        if messages:
            problems.append(f"{mode}: {len(messages)} messages, first: {messages[0]}")
    if problems:
        raise Failure("; ".join(problems[:3]))
    return "three SDCs source nothing, hold numbers only and read without a message in the timer (both corners, netlist, SPEF)"


def check_sdc_match(views, work, jobs):
    project = Path(environment("VIEWS_SDC"))
    session_sdc = work / "project_without_drivers.sdc"
    session_sdc.write_text("".join(line for line in project.read_text().splitlines(keepends=True)
                                   if not re.match(r"\s*set_driving_cell\b", line)))
    sides = (("ss", 1, "setup"), ("ff", 2, "hold"))
    budgeted = {mode: sdc_budgets(views / f"eri_engine_{mode}.sdc")[1] for mode in MODES}
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        runs = {}
        for mode in MODES:
            for corner, _, _ in sides:
                runs[(mode, corner, "handoff")] = pool.submit(flat_session, views, work,
                                                              views / f"eri_engine_{mode}.sdc", corner, mode, "flat")
                runs[(mode, corner, "project")] = pool.submit(flat_session, views, work, session_sdc, corner, mode, "project")
    problems = []
    pessimism = (0.0, "")
    for mode in MODES:
        for corner, index, check in sides:
            ours = runs[(mode, corner, "project")].result()
            theirs = runs[(mode, corner, "handoff")].result()
            for name, entry in ours.items():
                if name not in budgeted[mode]:
                    continue
                if name not in theirs:
                    problems.append(f"{mode} {check} at {name}: not timed with the hand-off SDC")
                    continue
                mine, given = entry[index], theirs[name][index]
                if (mine is None) != (given is None):
                    problems.append(f"{mode} {check} at {name}: timed with one SDC only")
                    continue
                if mine is None:
                    continue
                difference = given - mine
                if entry[0] == "input" and abs(difference) > SDC_TOLERANCE:
                    problems.append(f"{mode} {check} at {name}: {difference:+.2f} ps")
                elif entry[0] == "output" and difference > SDC_TOLERANCE:
                    problems.append(f"{mode} {check} at {name}: {difference:+.2f} ps optimistic")
                elif difference < pessimism[0]:
                    pessimism = (difference, f"{mode} {check} at {name}")
    if problems:
        raise Failure(f"{len(problems)} faults, first: {'; '.join(problems[:3])}")
    return (f"setup at SS and hold at FF equal the project constraints' at every input within {SDC_TOLERANCE} ps, "
            f"and no output is optimistic; the most pessimistic output is {pessimism[0]:+.1f} ps ({pessimism[1]})")


# ==========================================================================
# Main
# ==========================================================================
CHECKS = (
    ("views", "files", lambda views, work, jobs: check_files(views)),
    ("a", "pins", lambda views, work, jobs: check_pins(views, work)),
    ("b", "row bus", lambda views, work, jobs: check_row_bus(views)),
    ("c", "timing models", check_models),
    ("d", "pin order", lambda views, work, jobs: check_pin_order(views)),
    ("e", "sdc read", check_sdc_read),
    ("f", "sdc budgets", check_sdc_match),
)


def main():
    parser = argparse.ArgumentParser(description="Checks of the hand-off views.")
    parser.add_argument("--only", default="", help="comma-separated letters of the checks to run")
    arguments = parser.parse_args()
    chosen = set(filter(None, arguments.only.split(",")))
    known = {key for key, _, _ in CHECKS}
    if chosen - known:
        print(f"FAIL  arguments  unknown checks {sorted(chosen - known)}")
        return 1

    try:
        views = Path(environment("VIEWS_DIR"))
        work = Path(environment("VIEWS_WORK"))
        jobs = max(1, min(4, int(os.environ.get("VIEWS_JOBS", "4"))))
    except Failure as error:
        print(f"FAIL  inputs  {error}")
        return 1
    work.mkdir(parents=True, exist_ok=True)

    passed = failed = 0
    for key, name, check in CHECKS:
        if chosen and key not in chosen and key != "views":
            continue
        start = time.time()
        label = f"({key}) {name}" if key != "views" else name
        try:
            detail = check(views, work, jobs)
            print(f"PASS  {label:18s} {detail} [{time.time() - start:.0f} s]")
            passed += 1
        except (Failure, OSError, ValueError, KeyError) as error:
            print(f"FAIL  {label:18s} {error} [{time.time() - start:.0f} s]")
            failed += 1
        sys.stdout.flush()
    print(f"check_views: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
