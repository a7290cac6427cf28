#!/usr/bin/env python3
# ==========================================================================
# compare_models.py : the grade's clock latencies against release 1.2's
# ==========================================================================
"""Compares the clock insertion delays of two hand-off sets, model by
model, and prints one line a clock, mode and corner, then a verdict.

    python3 tests/f900/compare_models.py OLD_DIR OLD_NAME NEW_DIR NEW_NAME
        [--limit-ps 4] [--held row_clk]

Each set holds NAME_MODE_CORNER.lib for the modes func_on, func_off and
shift and the corners ss and ff. In each model the clock pin's
min_clock_tree_path and max_clock_tree_path arcs give the earliest and
latest insertion delay inside the tile against the transition at the
clock pin; their mean at each table point of the old model, the new one
interpolated there, is the clock's mean insertion delay. A held clock
(row_clk) fails where its mean differs by more than the limit at any
point, mode or corner; the other clocks are stated and compared only.
The row bus arcs (clock to output of row_out_*, setup and hold of
row_in_*; delay and constraint tables, at their first point) are
compared too and their largest change is stated. Exits
with 1 where a held clock is outside the limit or a model cannot be read."""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func_on", "func_off", "shift")
CORNERS = ("ss", "ff")
CLOCKS = ("core_clk", "row_clk", "apb_clk")
# Delay and constraint tables; transition tables are left out.
DELAY_TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


class Unreadable(Exception):
    pass


# ==========================================================================
# Liberty
# ==========================================================================
def groups(text, start, end):
    """(head, body start, body end) of each group directly inside text[start:end]."""
    found = []
    position = start
    pattern = re.compile(r"([A-Za-z_][\w]*)\s*\(([^()]*)\)\s*\{")
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return found
        depth = 1
        index = match.end()
        while depth and index < end:
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            index += 1
        if depth:
            raise Unreadable(f"unbalanced group {match.group(1)}({match.group(2)})")
        found.append((match.group(1), match.group(2).strip().strip('"'), match.end(), index - 1))
        position = index


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


class Model:
    def __init__(self, path):
        self.path = path
        try:
            self.text = path.read_text()
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        library = groups(self.text, 0, len(self.text))
        if len(library) != 1 or library[0][0] != "library":
            raise Unreadable(f"{path}: not one library group")
        _, _, start, end = library[0]
        self.templates = {}
        cells = []
        for kind, name, body_start, body_end in groups(self.text, start, end):
            if kind == "lu_table_template":
                index = re.search(r'index_1\s*\(\s*"([^"]*)"', self.text[body_start:body_end])
                if index:
                    self.templates[name] = numbers(index.group(1))
            elif kind == "cell":
                cells.append((body_start, body_end))
        if len(cells) != 1:
            raise Unreadable(f"{path}: {len(cells)} cells, not one")
        self.pins = {}
        for kind, name, body_start, body_end in groups(self.text, *cells[0]):
            if kind in ("pin", "bus"):
                self.pins[name] = (body_start, body_end)
            if kind == "bus":
                for inner_kind, inner, inner_start, inner_end in groups(self.text, body_start, body_end):
                    if inner_kind == "pin":
                        self.pins[inner] = (inner_start, inner_end)

    def arcs(self, pin):
        """timing() groups of a pin: (related pin, type, {table: (index, values)})."""
        if pin not in self.pins:
            raise Unreadable(f"{self.path.name}: no pin {pin}")
        found = []
        for kind, _, start, end in groups(self.text, *self.pins[pin]):
            if kind != "timing":
                continue
            body = self.text[start:end]
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', body)
            timing_type = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
            tables = {}
            for table, template, table_start, table_end in groups(self.text, start, end):
                inner = self.text[table_start:table_end]
                values = re.search(r'values\s*\(\s*(.*?)\)\s*;', inner, re.S)
                if not values:
                    continue
                index = re.search(r'index_1\s*\(\s*"([^"]*)"', inner)
                axis = numbers(index.group(1)) if index else self.templates.get(template)
                tables[table] = (axis, numbers(values.group(1)))
            found.append((related.group(1) if related else None,
                          timing_type.group(1) if timing_type else "combinational", tables))
        return found


# ==========================================================================
# Comparison
# ==========================================================================
def interpolate(axis, values, point):
    if axis is None or len(axis) != len(values):
        raise Unreadable("a one-dimensional table without its index")
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        low, high = axis[index], axis[index + 1]
        if point <= high or index == len(axis) - 2:
            return values[index] + (values[index + 1] - values[index]) * (point - low) / (high - low)
    return values[-1]


def tree_path(model, clock, kind):
    arcs = [tables for _, timing_type, tables in model.arcs(clock) if timing_type == kind]
    if len(arcs) != 1 or "cell_rise" not in arcs[0]:
        raise Unreadable(f"{model.path.name}: {len(arcs)} {kind} arcs with a cell_rise table on {clock}")
    return arcs[0]["cell_rise"]


def mean_delays(model, clock, points=None):
    """(points, mean insertion delays, min, max) at the given input transitions."""
    low_axis, low_values = tree_path(model, clock, "min_clock_tree_path")
    high_axis, high_values = tree_path(model, clock, "max_clock_tree_path")
    points = points if points is not None else low_axis
    lows = [interpolate(low_axis, low_values, point) for point in points]
    highs = [interpolate(high_axis, high_values, point) for point in points]
    return points, [(low + high) / 2 for low, high in zip(lows, highs)], lows, highs


def row_bus_arcs(model):
    """Largest first-point values of the row bus arcs, by arc kind."""
    found = {}
    for pin in model.pins:
        if not re.match(r"row_(in|out)_(data|side)", pin):
            continue
        for related, timing_type, tables in model.arcs(pin):
            if related != "row_clk":
                continue
            for table, (_, values) in tables.items():
                if table in DELAY_TABLES and values:
                    found[(pin, timing_type, table)] = values[0]
    return found


def main():
    parser = argparse.ArgumentParser(description="Clock latencies of two hand-off sets")
    parser.add_argument("old_dir", type=Path)
    parser.add_argument("old_name")
    parser.add_argument("new_dir", type=Path)
    parser.add_argument("new_name")
    parser.add_argument("--limit-ps", type=float, default=4.0)
    parser.add_argument("--held", nargs="*", default=["row_clk"])
    arguments = parser.parse_args()

    failed = []
    worst = {}
    print(f"{'clock':9s} {'mode':9s} {'corner':6s} {'old mean':>9s} {'new mean':>9s} {'change':>8s} "
          f"{'old min-max':>15s} {'new min-max':>15s}  (ps, at the first table point; change the largest)")
    for mode in MODES:
        for corner in CORNERS:
            try:
                old = Model(args_path(arguments.old_dir, arguments.old_name, mode, corner))
                new = Model(args_path(arguments.new_dir, arguments.new_name, mode, corner))
                for clock in CLOCKS:
                    points, old_mean, old_low, old_high = mean_delays(old, clock)
                    _, new_mean, new_low, new_high = mean_delays(new, clock, points)
                    changes = [after - before for before, after in zip(old_mean, new_mean)]
                    change = max(changes, key=abs)
                    worst[clock] = max(worst.get(clock, 0.0), abs(change))
                    print(f"{clock:9s} {mode:9s} {corner:6s} {old_mean[0]:9.1f} {new_mean[0]:9.1f} {change:+8.1f} "
                          f"{old_low[0]:7.1f}-{old_high[0]:<7.1f} {new_low[0]:7.1f}-{new_high[0]:<7.1f}")
                    if clock in arguments.held and abs(change) > arguments.limit_ps:
                        failed.append(f"{clock} {mode} {corner}: mean insertion delay moved {change:+.1f} ps")
                old_arcs = row_bus_arcs(old)
                new_arcs = row_bus_arcs(new)
                if not old_arcs or set(old_arcs) != set(new_arcs):
                    failed.append(f"{mode} {corner}: the row bus arcs differ in kind or number "
                                  f"({len(old_arcs)} against {len(new_arcs)})")
                else:
                    for kind in ("rising_edge", "setup_rising", "hold_rising"):
                        arcs = [arc for arc in old_arcs if arc[1] == kind]
                        if not arcs:
                            continue
                        key = max(arcs, key=lambda arc: abs(new_arcs[arc] - old_arcs[arc]))
                        shift = new_arcs[key] - old_arcs[key]
                        print(f"{'row bus':9s} {mode:9s} {corner:6s} {kind:12s} {len(arcs):4d} arcs, largest change "
                              f"{shift:+.1f} ps ({key[0]} {key[2]})")
            except Unreadable as error:
                failed.append(f"{mode} {corner}: {error}")

    for clock in CLOCKS:
        if clock in worst:
            held = "held" if clock in arguments.held else "stated"
            print(f"{clock}: largest change of the mean insertion delay {worst[clock]:.1f} ps ({held})")
    if failed:
        print(f"FAIL  models  {len(failed)} problems")
        for problem in failed[:10]:
            print(f"      {problem}")
        return 1
    print(f"PASS  models  {', '.join(arguments.held)} within {arguments.limit_ps:g} ps of "
          f"{arguments.old_name}'s in {len(MODES) * len(CORNERS)} models")
    return 0


def args_path(folder, name, mode, corner):
    return folder / f"{name}_{mode}_{corner}.lib"


if __name__ == "__main__":
    sys.exit(main())
