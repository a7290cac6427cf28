#!/usr/bin/env python3
# ==========================================================================
# overflow_places.py : global-route overflow by floorplan area and layer
# ==========================================================================
"""Groups the overflowed gcell edges of global route by floorplan area
(R bank pin edges, the crossbar channel, other macros, the always-on band,
the south strip and coarse parts of the switched region) and by direction,
and gives the overflow of each layer from the global-route log.

    python3 tests/f900b/overflow_places.py GRT_LOG DEF CONGESTION_RPT [CONGESTION_RPT ...]

GRT_LOG is 5_1_grt.log, DEF a placed DEF of the block (macro places), and
each CONGESTION_RPT a congestion report written by global_route. Macro
sizes, pins and obstructions come from $FLOW_HOME/platforms/asap7/lef.

Exits with 1 where a file, a section or a macro LEF is missing, or a line
cannot be read."""

import os
import re
import sys
from pathlib import Path

# floorplan of the tall tile (doc/tall.rst, regions)
STRIP_TOP = 3.24
BAND_BOTTOM = 174.42

# An edge within PIN_REACH of a macro's pin edge, either side, and within
# SPAN_MARGIN of its ends counts as that pin edge's.
PIN_REACH = 4.0
SPAN_MARGIN = 1.0
NEAR = 2.0

RECORD = [
    re.compile(r"^violation type: (Horizontal|Vertical) congestion$"),
    re.compile(r"^\tsrcs:( net:\S+)*$"),
    re.compile(r"^\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)$"),
    re.compile(r"^\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$"),
]
COMPONENT = re.compile(r"^\s*- (\S+) (fakeram\S*|fakeregfile\S*) \+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;")
RESOURCE = re.compile(r"^(M\d+)\s+(Horizontal|Vertical)\s+(\d+)\s+(\d+)\s+[\d.]+%$")
CONGESTION = re.compile(r"^(M\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)$")
EDGES = re.compile(r"\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")
LAYER_RANGE = re.compile(r"\[INFO GRT-002[01]\] (Min|Max) routing layer: M(\d+)")
ROUTE_CALL = re.compile(r"^global_route .*-congestion_report_file (\S+)")


class Failure(Exception):
    pass


# ==========================================================================
# Inputs
# ==========================================================================

def read_markers(path):
    if not path.is_file():
        raise Failure(f"no {path}")
    lines = path.read_text().splitlines()
    if not lines or len(lines) % 4:
        raise Failure(f"{path} is empty or not in records of four lines")
    markers = []
    for start in range(0, len(lines), 4):
        matches = []
        for offset, pattern in enumerate(RECORD):
            match = pattern.match(lines[start + offset])
            if not match:
                raise Failure(f"unread line {start + offset + 1} of {path}")
            matches.append(match)
        x0, y0, x1, y1 = (float(value) for value in matches[3].groups()[:4])
        capacity, usage, overflow = (int(value) for value in matches[2].groups())
        markers.append({"direction": matches[0][1], "capacity": capacity, "usage": usage,
                        "overflow": overflow, "box": (x0, y0, x1, y1), "layer": matches[3][5]})
    return markers


def read_lef(master):
    path = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "lef" / f"{master}.lef"
    if not path.is_file():
        raise Failure(f"no LEF for {master} ({path})")
    size = None
    pin_x = []
    blocked = {}
    section = None
    layer = None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section = "pin"
        elif words[0] == "USE" and section == "pin" and words[1] in ("POWER", "GROUND"):
            section = "supply"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and (len(words) == 1) == (section == "obs"):
            section = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and section in ("pin", "obs"):
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            if section == "pin":
                pin_x.append((x0 + x1) / 2)
            else:
                blocked[layer] = blocked.get(layer, 0.0) + (x1 - x0) * (y1 - y0)
    if not size or not pin_x:
        raise Failure(f"no SIZE or no pins in {path}")
    area = size[0] * size[1]
    full = {name for name, covered in blocked.items() if covered >= 0.9 * area}
    west = sum(pin_x) / len(pin_x) < size[0] / 2
    return size, west, full


def read_macros(path):
    if not path.is_file():
        raise Failure(f"no {path}")
    macros = []
    units = None
    lefs = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master, _, x, y, orientation = match.groups()
            if master not in lefs:
                lefs[master] = read_lef(master)
            (width, height), west, blocked = lefs[master]
            if orientation in ("N", "FS"):
                pin_side = "west" if west else "east"
            elif orientation in ("FN", "S"):
                pin_side = "east" if west else "west"
            else:
                raise Failure(f"macro {name} in orientation {orientation} is not handled")
            x0, y0 = int(x) / units, int(y) / units
            short = name.split(".")[-2] if name.count(".") >= 2 else name
            macros.append({"name": short, "box": (x0, y0, x0 + width, y0 + height),
                           "pins": pin_side, "blocked": blocked})
    if units is None or not macros:
        raise Failure(f"no UNITS or no macros in {path}")
    return macros


def read_log(path):
    """Layer directions, the final congestion table of the first route and
    every overflow summary with the report it was written to."""
    if not path.is_file():
        raise Failure(f"no {path}")
    directions = {}
    bounds = {}
    layers = []
    summaries = []
    report = None
    table = False
    for line in path.read_text().splitlines():
        match = RESOURCE.match(line)
        if match:
            directions[match[1]] = match[2]
        match = LAYER_RANGE.search(line)
        if match:
            bounds[match[1]] = int(match[2])
        if "Final congestion report" in line and not layers:
            table = True
        elif table:
            match = CONGESTION.match(line)
            if match:
                layers.append((match[1], int(match[2]), int(match[3]), float(match[4]),
                               int(match[5]), int(match[6]), int(match[7])))
            elif line.startswith("Total"):
                table = False
        match = ROUTE_CALL.match(line)
        if match:
            report = Path(match[1]).name
        match = EDGES.search(line)
        if match:
            summaries.append((report, int(match[1]), int(match[2])))
    if not directions or not layers or not summaries or len(bounds) != 2:
        raise Failure(f"no layer range, resource table, congestion table or overflow summary in {path}")
    routing = {f"M{number}" for number in range(bounds["Min"], bounds["Max"] + 1)}
    return directions, routing, layers, summaries


# ==========================================================================
# Areas
# ==========================================================================

def inside(point, box, margin=0.0):
    return (box[0] - margin <= point[0] <= box[2] + margin
            and box[1] - margin <= point[1] <= box[3] + margin)


def area_of(marker, macros, die):
    x0, y0, x1, y1 = marker["box"]
    centre = ((x0 + x1) / 2, (y0 + y1) / 2)

    # pin edges first, then the macro bodies
    for macro in macros:
        left, bottom, right, top = macro["box"]
        edge = left if macro["pins"] == "west" else right
        if abs(centre[0] - edge) <= PIN_REACH and bottom - SPAN_MARGIN <= centre[1] <= top + SPAN_MARGIN:
            return f"{macro['name']} pin edge ({macro['pins']})"
    for macro in macros:
        if inside(centre, macro["box"]):
            return f"over {macro['name']}"

    banks = [macro["box"] for macro in macros if macro["name"].startswith("u_rbank")]
    if banks:
        west = max(box[2] for box in banks if box[0] < min(b[2] for b in banks))
        east = min(box[0] for box in banks if box[0] > west)
        if west <= centre[0] <= east and min(b[1] for b in banks) <= centre[1] <= max(b[3] for b in banks):
            return "crossbar channel"
    close = sorted(macro["name"] for macro in macros if inside(centre, macro["box"], NEAR))
    if len(close) > 1:
        return f"between {close[0]} and {close[1]}"
    if close:
        return f"near {close[0]}"

    column = ("west", "middle", "east")[min(int(3 * centre[0] / die[0]), 2)]
    if centre[1] >= BAND_BOTTOM:
        return f"always-on band, {column}"
    if centre[1] <= STRIP_TOP:
        return f"south strip, {column}"
    row = ("south", "middle", "north")[min(int(3 * (centre[1] - STRIP_TOP) / (BAND_BOTTOM - STRIP_TOP)), 2)]
    return f"switched region, {row} {column}"


def open_layers(marker, macros, directions, routing):
    """Routing layers of the marker's direction that no macro blocks under
    the whole gcell."""
    layers = [name for name, direction in directions.items()
              if direction == marker["direction"] and name in routing]
    for macro in macros:
        box = macro["box"]
        x0, y0, x1, y1 = marker["box"]
        if box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3]:
            layers = [name for name in layers if name not in macro["blocked"]]
    return layers


def main():
    if len(sys.argv) < 4:
        print(__doc__.split("\n\n")[1])
        return 1
    try:
        directions, routing, layers, summaries = read_log(Path(sys.argv[1]))
        macros = read_macros(Path(sys.argv[2]))
        reports = [(Path(path), read_markers(Path(path))) for path in sys.argv[3:]]
    except Failure as failure:
        print(f"FAIL  overflow places  {failure}")
        return 1

    # die from the DEF
    with open(sys.argv[2]) as handle:
        head = handle.read(20000)
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    if not match or not units:
        print(f"FAIL  overflow places  no DIEAREA in the head of {sys.argv[2]}")
        return 1
    die = (int(match[3]) / int(units[1]), int(match[4]) / int(units[1]))
    rule = "-" * 106

    # ======================================================================
    # Overflow records of the log
    # ======================================================================
    print(f"Overflow summaries in {sys.argv[1]}")
    print(rule)
    print(f"{'congestion report':44s}{'gcell edges':>14s}{'tracks over':>14s}")
    print(rule)
    for report, edges, tracks in summaries:
        print(f"{report or '-':44s}{edges:14d}{tracks:14d}")
    print(rule)
    print()

    # ======================================================================
    # Overflow by layer
    # ======================================================================
    print("Overflow by layer after the first global route (final congestion table of the log)")
    print(rule)
    print(f"{'layer':8s}{'direction':>12s}{'resource':>11s}{'demand':>10s}{'usage':>9s}"
          f"{'max H':>8s}{'max V':>8s}{'tracks over':>14s}")
    print(rule)
    for name, resource, demand, usage, most_h, most_v, over in layers:
        print(f"{name:8s}{directions.get(name, '-'):>12s}{resource:11d}{demand:10d}{usage:8.2f}%"
              f"{most_h:8d}{most_v:8d}{over:14d}")
    print(rule)
    print(f"{'total':8s}{'':50s}{sum(row[6] for row in layers):14d}")
    print()

    # ======================================================================
    # Overflow by area
    # ======================================================================
    for path, markers in reports:
        groups = {}
        for marker in markers:
            area = area_of(marker, macros, die)
            group = groups.setdefault(area, {"edges": 0, "tracks": 0, "Horizontal": 0,
                                             "Vertical": 0, "layers": {}, "box": None})
            group["edges"] += 1
            group["tracks"] += marker["overflow"]
            group[marker["direction"]] += marker["overflow"]
            key = "/".join(open_layers(marker, macros, directions, routing)) or "none"
            group["layers"][key] = group["layers"].get(key, 0) + marker["overflow"]
            x0, y0, x1, y1 = marker["box"]
            box = group["box"] or (x0, y0, x1, y1)
            group["box"] = (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
        tagged = sorted({marker["layer"] for marker in markers})

        print(f"Overflow by area, {path.name}: {len(markers)} gcell edges, "
              f"{sum(m['overflow'] for m in markers)} tracks over (layer given as {', '.join(tagged)})")
        print(rule)
        print(f"{'area':32s}{'edges':>6s}{'tracks':>7s}{'H':>4s}{'V':>4s}  {'open layers: tracks':32s}"
              f"{'extent x, y (um)':>26s}")
        print(rule)
        for area, group in sorted(groups.items(), key=lambda item: (-item[1]["tracks"], item[0])):
            spread = ", ".join(f"{key} {count}" for key, count in sorted(group["layers"].items()))
            box = group["box"]
            extent = f"{box[0]:.1f}-{box[2]:.1f} x {box[1]:.1f}-{box[3]:.1f}"
            print(f"{area:32s}{group['edges']:6d}{group['tracks']:7d}{group['Horizontal']:4d}"
                  f"{group['Vertical']:4d}  {spread:32s}{extent:>26s}")
        print(rule)
        print()

    print(f"Areas: a pin edge takes edges within {PIN_REACH} um of the macro's pin side, either side, "
          f"and {SPAN_MARGIN} um past its ends.")
    print(f"'near' and 'between' are within {NEAR} um of one or two macros. The band is above "
          f"{BAND_BOTTOM} um and the strip below {STRIP_TOP} um. These and the switched region "
          f"are cut in thirds.")
    print("Open layers: routing layers of the edge's direction that no macro obstruction covers "
          "under the whole gcell, which is all a congestion report tells of the layer.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
