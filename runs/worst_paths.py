#!/usr/bin/env python3
# ==========================================================================
# worst_paths.py : worst timing paths of a sign-off run, as tables
# ==========================================================================
"""Print the five worst setup paths at SS and the five worst hold paths at
FF for each mode of a sign-off run, from its timing reports, as RST tables.

Usage: python3 runs/worst_paths.py build/signoff/full [count]
"""

import re
import sys
from pathlib import Path

MODES = ("func_on", "func_off", "shift")
CHECKS = (("setup", "SS"), ("hold", "FF"))

STAGE = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
EDGE = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)")
SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def parse(report):
    """Paths of one report: start, end, slack, launch and capture clock
    arrival, data delay and the largest data stage."""
    text = report.read_text()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = None
        for line in block.splitlines():
            match = SLACK.match(line)
            if match:
                slack = float(match.group(1))
        if slack is None:
            raise SystemExit(f"worst_paths: no slack for {start} -> {end} in {report}")

        launch_part, _, capture_part = block.partition("data arrival time")
        stages = [STAGE.match(line) for line in launch_part.splitlines()]
        stages = [m for m in stages if m]
        start_pin = next((i for i, m in enumerate(stages) if m.group(3).startswith(start + "/")), None)
        from_port = start_pin is None
        if from_port:
            # a port start: the data path begins at the port itself
            start_pin = next((i for i, m in enumerate(stages) if m.group(3) == start), 0)
        launch_edge = next((float(m.group(2)) for m in map(EDGE.match, launch_part.splitlines()) if m), 0.0)
        capture_edge = next((float(m.group(2)) for m in map(EDGE.match, capture_part.splitlines()) if m), 0.0)
        launch = float(stages[start_pin].group(2)) if stages else launch_edge
        data = stages[start_pin + 1:]
        arrival = float(data[-1].group(2)) if data else launch
        largest = max(data, key=lambda m: float(m.group(1)), default=None)

        capture = None
        for line in capture_part.split("data required time")[0].splitlines():
            match = STAGE.match(line)
            if match and match.group(3).startswith(end + "/"):
                capture = float(match.group(2))
        paths.append({
            "start": start, "end": end, "slack": slack,
            "launch": launch - launch_edge,
            "capture": None if capture is None or from_port else capture - capture_edge,
            "data": arrival - launch, "stages": len(data),
            "largest": (f"{largest.group(3).split('/')[0]} {largest.group(4)} "
                        f"{float(largest.group(1)) * 1000:.0f} ps") if largest else "",
        })
    return paths


def table(paths):
    rows = [("Start", "End", "Slack (ps)", "Data (ps)", "Stages", "Clock skew (ps)", "Largest stage")]
    for path in paths:
        skew = "port" if path["capture"] is None else f"{(path['capture'] - path['launch']) * 1000:+.0f}"
        rows.append((path["start"], path["end"], f"{path['slack'] * 1000:.1f}",
                     f"{path['data'] * 1000:.0f}", str(path["stages"]), skew, path["largest"]))
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in rows[1:]]
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    run = Path(sys.argv[1])
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 5
    for mode in MODES:
        for check, corner in CHECKS:
            report = run / "timing" / mode / corner / f"{check}.rpt"
            if not report.is_file():
                raise SystemExit(f"worst_paths: {report} is missing")
            paths = sorted(parse(report), key=lambda path: path["slack"])[:count]
            if not paths:
                raise SystemExit(f"worst_paths: no path in {report}")
            print(f"{mode}, {check} at {corner}\n")
            print(table(paths))
            print()


if __name__ == "__main__":
    main()
