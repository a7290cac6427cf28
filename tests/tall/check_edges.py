#!/usr/bin/env python3
# ==========================================================================
# check_edges.py : switched supply kept off the north and south edges
# ==========================================================================
"""Reads the special wiring, vias and pin shapes of a DEF and checks that
no shape of the switched supply reaches the north or south die edge.

    python3 tests/tall/check_edges.py DESIGN.def [--net VDD_ERI] [--margin UM] [--lef TECH.lef]

Prints PASS or FAIL a edge and the special nets that reach each edge, and
exits with 1 on a FAIL or on any statement of the net that it cannot read."""

import argparse
import re
import sys
from collections import defaultdict

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SKIPPED_NET_KEYS = {"USE", "SOURCE", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT"}
SKIPPED_PIN_KEYS = {"DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}
ANTENNA_KEYS = {"ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA",
                "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAPINGATEAREA",
                "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR"}


class Unreadable(Exception):
    def __init__(self, line, message):
        super().__init__(f"line {line}: {message}")


def transform(x, y, orient):
    """A point of a shape turned by a DEF orientation about its origin."""
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orient]


def place(box, x, y, orient="N"):
    corners = [transform(px, py, orient) for px in (box[0], box[2]) for py in (box[1], box[3])]
    xs = [cx + x for cx, _ in corners]
    ys = [cy + y for _, cy in corners]
    return min(xs), min(ys), max(xs), max(ys)


def bound(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


# ==========================================================================
# Tokens
# ==========================================================================
class Tokens:
    """Tokens of one DEF statement, each with its line number."""

    def __init__(self, items):
        self.items = items
        self.index = 0

    def more(self):
        return self.index < len(self.items)

    def peek(self, ahead=0):
        position = self.index + ahead
        return self.items[position][0] if position < len(self.items) else None

    def line(self):
        position = min(self.index, len(self.items) - 1)
        return self.items[position][1]

    def take(self, expected=None):
        if not self.more():
            raise Unreadable(self.items[-1][1], "statement ends early")
        token, line = self.items[self.index]
        if expected is not None and token != expected:
            raise Unreadable(line, f"expected {expected!r}, found {token!r}")
        self.index += 1
        return token

    def number(self):
        line = self.line()
        token = self.take()
        try:
            return float(token)
        except ValueError:
            raise Unreadable(line, f"expected a number, found {token!r}")

    def point(self, last=None):
        """( x y [ext] ) with * for the previous value."""
        self.take("(")
        values = []
        while self.peek() != ")":
            line = self.line()
            token = self.take()
            if token == "*":
                if last is None or len(values) > 1:
                    raise Unreadable(line, "'*' without a previous point")
                values.append(last[len(values)])
            else:
                try:
                    values.append(float(token))
                except ValueError:
                    raise Unreadable(line, f"expected a coordinate, found {token!r}")
        self.take(")")
        if len(values) not in (2, 3):
            raise Unreadable(self.line(), f"a point of {len(values)} values")
        return values[0], values[1], (values[2] if len(values) == 3 else None)

    def points(self):
        found = []
        while self.peek() == "(":
            x, y, _ = self.point()
            found.append((x, y))
        return found


def tokenize(text, line):
    """Tokens of a statement; quoted strings stay whole."""
    items = []
    for number, part in enumerate(text.split("\n"), line):
        for token in re.findall(r'"[^"]*"|[()]|[^\s()]+', part):
            items.append((token, number))
    return items


# ==========================================================================
# DEF sections
# ==========================================================================
def read_sections(path):
    """Units, die box and the statements of VIAS, PINS and SPECIALNETS."""
    units = None
    die = None
    sections = defaultdict(list)
    current = None
    statement = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if current is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", text)]
                    xs, ys = values[0::2], values[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys)), len(xs)
                elif re.match(r"(VIAS|PINS|SPECIALNETS)\s+\d+", text):
                    current = text.split()[0]
                continue
            if text == f"END {current}":
                if statement:
                    raise Unreadable(start, f"statement without ';' before END {current}")
                current = None
                continue
            if not text or text.startswith("#"):
                continue
            pieces = split_statements(text)
            for position, piece in enumerate(pieces):
                if piece.strip():
                    if not statement:
                        start = number
                    statement.append(piece)
                if position < len(pieces) - 1:
                    if not statement:
                        raise Unreadable(number, f"empty statement in {current}")
                    sections[current].append((start, tokenize("\n".join(statement), start)))
                    statement = []
    return units, die, sections


def split_statements(text):
    """Pieces of a line between semicolons outside quoted strings."""
    pieces = [""]
    quoted = False
    for char in text:
        if char == '"':
            quoted = not quoted
        if char == ";" and not quoted:
            pieces.append("")
        else:
            pieces[-1] += char
    return pieces


def name_of(tokens):
    return tokens[1][0] if len(tokens) > 1 and tokens[0][0] == "-" else None


# ==========================================================================
# Via sizes
# ==========================================================================
def read_vias(statements):
    """Bounding box of every via that the DEF defines, in DEF units."""
    vias = {}
    for start, items in statements:
        tokens = Tokens(items)
        tokens.take("-")
        name = tokens.take()
        boxes = []
        rule = {}
        while tokens.more():
            tokens.take("+")
            key = tokens.take()
            if key == "RECT":
                layer_mask(tokens)
                (x1, y1), (x2, y2) = tokens.points()
                boxes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif key == "POLYGON":
                layer_mask(tokens)
                corners = tokens.points()
                boxes.append(bound([(x, y, x, y) for x, y in corners]))
            elif key in ("VIARULE", "PATTERN"):
                tokens.take()
            elif key == "LAYERS":
                tokens.take(), tokens.take(), tokens.take()
            elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                rule[key] = (tokens.number(), tokens.number())
            elif key in ("ENCLOSURE", "OFFSET"):
                rule[key] = tuple(tokens.number() for _ in range(4))
            else:
                raise Unreadable(tokens.line(), f"via {name}: unknown key {key!r}")
        if rule:
            boxes.append(rule_box(rule, start, name))
        if not boxes:
            raise Unreadable(start, f"via {name} has no shapes")
        vias[name] = bound(boxes)
    return vias


def layer_mask(tokens):
    tokens.take()
    if tokens.peek() == "+" and tokens.peek(1) == "MASK":
        tokens.take(), tokens.take(), tokens.take()


def rule_box(rule, start, name):
    """Box of a via made by a via rule: cut array and both enclosures."""
    if "CUTSIZE" not in rule or "ENCLOSURE" not in rule:
        raise Unreadable(start, f"via {name}: rule via without CUTSIZE or ENCLOSURE")
    cut_x, cut_y = rule["CUTSIZE"]
    space_x, space_y = rule.get("CUTSPACING", (0, 0))
    rows, columns = rule.get("ROWCOL", (1, 1))
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    bottom_x, bottom_y, top_x, top_y = rule["ENCLOSURE"]
    shift = rule.get("OFFSET", (0, 0, 0, 0))
    origin_x, origin_y = rule.get("ORIGIN", (0, 0))
    boxes = [(-half_x, -half_y, half_x, half_y),
             (shift[0] - half_x - bottom_x, shift[1] - half_y - bottom_y,
              shift[0] + half_x + bottom_x, shift[1] + half_y + bottom_y),
             (shift[2] - half_x - top_x, shift[3] - half_y - top_y,
              shift[2] + half_x + top_x, shift[3] + half_y + top_y)]
    box = bound(boxes)
    return box[0] + origin_x, box[1] + origin_y, box[2] + origin_x, box[3] + origin_y


def read_lef_vias(path, units):
    """Bounding box of every fixed via of a LEF, in DEF units."""
    vias = {}
    name = None
    boxes = []
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) > 1 and name is None:
            name, boxes = words[1], []
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            if boxes:
                vias[name] = bound(boxes)
            name = None
        elif name and words[0] == "RECT":
            values = [float(value) * units for value in words[1:5]]
            boxes.append((min(values[0], values[2]), min(values[1], values[3]),
                          max(values[0], values[2]), max(values[1], values[3])))
        elif name and words[0] == "POLYGON":
            values = [float(value) * units for value in words[1:] if value != ";"]
            boxes.append(bound([(x, y, x, y) for x, y in zip(values[0::2], values[1::2])]))
    return vias


# ==========================================================================
# Special wiring
# ==========================================================================
def net_shapes(items, vias, sized_by_width):
    """Shapes of one SPECIALNETS statement as (layer, box, kind)."""
    tokens = Tokens(items)
    tokens.take("-")
    name = tokens.take()
    shapes = []
    while tokens.more():
        token = tokens.peek()
        if token == "(":
            while tokens.take() != ")":
                pass
            continue
        tokens.take("+")
        key = tokens.take()
        if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            if key == "SHIELD":
                tokens.take()
            shapes += wiring(tokens, vias, sized_by_width, name)
        elif key == "RECT":
            layer = tokens.take()
            skip_mask(tokens)
            (x1, y1), (x2, y2) = tokens.points()
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), "rect"))
        elif key == "POLYGON":
            layer = tokens.take()
            skip_mask(tokens)
            corners = tokens.points()
            shapes.append((layer, bound([(x, y, x, y) for x, y in corners]), "rect"))
        elif key == "VIA":
            via = tokens.take()
            orient = tokens.take() if tokens.peek() in ORIENTS else "N"
            if via not in vias:
                raise Unreadable(tokens.line(), f"via {via} is not defined")
            for x, y in tokens.points():
                shapes.append((via, place(vias[via], x, y, orient), "via"))
        elif key in SKIPPED_NET_KEYS:
            tokens.take()
        elif key == "FIXEDBUMP":
            pass
        elif key == "PROPERTY":
            while tokens.more() and tokens.peek() != "+":
                tokens.take()
        else:
            raise Unreadable(tokens.line(), f"unknown key {key!r}")
    return name, shapes


def skip_mask(tokens):
    if tokens.peek() == "+" and tokens.peek(1) == "MASK":
        tokens.take(), tokens.take(), tokens.take()


def wiring(tokens, vias, sized_by_width, net):
    """Shapes of one ROUTED/FIXED/COVER/SHIELD group and its NEW wires."""
    shapes = []
    while True:
        layer = tokens.take()
        width = tokens.number()
        while tokens.peek() == "+" and tokens.peek(1) in ("SHAPE", "STYLE"):
            tokens.take(), tokens.take(), tokens.take()
        last = None
        while tokens.more() and tokens.peek() not in ("+", "NEW"):
            token = tokens.peek()
            if token == "MASK":
                tokens.take(), tokens.take()
            elif token == "(":
                x, y, extension = tokens.point(last)
                if last is not None:
                    shapes.append((layer, segment(last, (x, y), width, extension), "wire"))
                elif tokens.peek() in ("+", "NEW", None):
                    half = width / 2
                    shapes.append((layer, (x - half, y - half, x + half, y + half), "wire"))
                last = (x, y)
            else:
                line = tokens.line()
                via = tokens.take()
                if last is None:
                    raise Unreadable(line, f"via {via} before any point")
                orient = tokens.take() if tokens.peek() in ORIENTS else "N"
                counts, step = (1, 1), (0, 0)
                if tokens.peek() == "DO":
                    tokens.take()
                    counts = (int(tokens.number()), 0)
                    tokens.take("BY")
                    counts = (counts[0], int(tokens.number()))
                    tokens.take("STEP")
                    step = (tokens.number(), tokens.number())
                if via in vias:
                    box = vias[via]
                elif re.match(r"^[A-Za-z_][\w.\[\]]*$", via):
                    half = width / 2
                    box = (-half, -half, half, half)
                    sized_by_width[net].add(via)
                else:
                    raise Unreadable(line, f"cannot read {via!r}")
                for column in range(counts[0]):
                    for row in range(counts[1]):
                        x = last[0] + column * step[0]
                        y = last[1] + row * step[1]
                        shapes.append((via, place(box, x, y, orient), "via"))
        if tokens.peek() != "NEW":
            return shapes
        tokens.take("NEW")


def segment(start, end, width, extension):
    """Box of a path between two points: half the width aside, ends flush
    unless the point gives an extension."""
    half = width / 2
    extend = extension or 0.0
    (x1, y1), (x2, y2) = start, end
    if y1 == y2:
        return min(x1, x2) - extend, y1 - half, max(x1, x2) + extend, y1 + half
    if x1 == x2:
        return x1 - half, min(y1, y2) - extend, x1 + half, max(y1, y2) + extend
    return min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half


# ==========================================================================
# Pins
# ==========================================================================
def pin_shapes(items, vias):
    """Net and placed shapes of one PINS statement."""
    tokens = Tokens(items)
    tokens.take("-")
    tokens.take()
    net = None
    special = False
    placed = []
    pending = []

    def settle(x, y, orient):
        for layer, box in pending:
            placed.append((layer, place(box, x, y, orient), "pin"))
        pending.clear()

    while tokens.more():
        tokens.take("+")
        key = tokens.take()
        if key == "NET":
            net = tokens.take()
        elif key == "SPECIAL":
            special = True
        elif key in SKIPPED_PIN_KEYS:
            tokens.take()
        elif key in ANTENNA_KEYS:
            tokens.take()
            if tokens.peek() == "LAYER":
                tokens.take(), tokens.take()
        elif key == "ANTENNAMODEL":
            tokens.take()
        elif key == "PORT":
            if pending:
                raise Unreadable(tokens.line(), "port shapes without a location")
        elif key in ("LAYER", "POLYGON"):
            layer = tokens.take()
            while tokens.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                tokens.take(), tokens.take()
            corners = tokens.points()
            if len(corners) < 2:
                raise Unreadable(tokens.line(), f"{key} with {len(corners)} points")
            pending.append((layer, bound([(x, y, x, y) for x, y in corners])))
        elif key == "VIA":
            via = tokens.take()
            if tokens.peek() == "MASK":
                tokens.take(), tokens.take()
            if via not in vias:
                raise Unreadable(tokens.line(), f"via {via} is not defined")
            for x, y in tokens.points():
                box = vias[via]
                pending.append((via, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)))
        elif key in ("PLACED", "FIXED", "COVER"):
            x, y, _ = tokens.point()
            orient = tokens.take()
            if orient not in ORIENTS:
                raise Unreadable(tokens.line(), f"unknown orientation {orient!r}")
            settle(x, y, orient)
        else:
            raise Unreadable(tokens.line(), f"unknown key {key!r}")
    return net, special, placed, len(pending)


# ==========================================================================
# Check
# ==========================================================================
def main():
    parser = argparse.ArgumentParser(description="Switched supply shapes against the north and south edges")
    parser.add_argument("def_file", metavar="DESIGN.def")
    parser.add_argument("--net", default="VDD_ERI")
    parser.add_argument("--margin", type=float, default=0.0, help="um; 0 means touching")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the fixed vias")
    arguments = parser.parse_args()
    target = arguments.net
    failures = []
    notes = []

    units, die, sections = read_sections(arguments.def_file)
    if units is None or die is None:
        print(f"FAIL  read         no {'UNITS' if units is None else 'DIEAREA'} in {arguments.def_file}")
        return 1
    (die_x1, die_y1, die_x2, die_y2), corners = die
    margin = round(arguments.margin * units)

    def um(value):
        return f"{value / units:.3f}"

    print(f"INFO  die          {um(die_x1)} {um(die_y1)} {um(die_x2)} {um(die_y2)} um"
          + ("" if corners <= 2 else f" (box of a {corners}-point outline)"))

    # Vias
    try:
        vias = read_vias(sections["VIAS"])
    except Unreadable as error:
        print(f"FAIL  read         VIAS {error}")
        return 1
    for path in arguments.lef:
        for name, box in read_lef_vias(path, units).items():
            vias.setdefault(name, box)

    # Special nets
    shapes = defaultdict(list)
    special_nets = set()
    sized_by_width = defaultdict(set)
    for start, items in sections["SPECIALNETS"]:
        name = name_of(items)
        if name is None:
            failures.append(f"SPECIALNETS line {start}: a statement that names no net")
            continue
        special_nets.add(name)
        try:
            _, found = net_shapes(items, vias, sized_by_width)
            shapes[name] += found
        except Unreadable as error:
            (failures if name == target else notes).append(f"SPECIALNETS {name}: {error}")

    # Pins
    for start, items in sections["PINS"]:
        if name_of(items) is None:
            failures.append(f"PINS line {start}: a statement that names no pin")
            continue
        net = None
        for position, (token, _) in enumerate(items[:-1]):
            if token == "NET":
                net = items[position + 1][0]
                break
        if net not in special_nets and net != target and not any(token == "SPECIAL" for token, _ in items):
            continue
        try:
            net, special, found, unplaced = pin_shapes(items, vias)
        except Unreadable as error:
            (failures if net == target else notes).append(f"PINS {name_of(items)}: {error}")
            continue
        shapes[net] += found
        if unplaced:
            notes.append(f"PINS {name_of(items)}: {unplaced} shapes without a location, not counted")

    # Reach of every special net
    reach = {}
    for net, found in shapes.items():
        if found:
            top = max(found, key=lambda shape: shape[1][3])
            bottom = min(found, key=lambda shape: shape[1][1])
            reach[net] = (top, bottom)

    for failure in failures:
        print(f"FAIL  read         {failure}")
    incomplete = bool(failures)

    kinds = defaultdict(int)
    for _, _, kind in shapes.get(target, []):
        kinds[kind] += 1
    if target not in reach:
        print(f"FAIL  {target:<12} no shapes in the special nets or pins")
        failures.append("no shapes")
    else:
        top, bottom = reach[target]
        counted = ", ".join(f"{kinds[kind]} {kind}" + ("s" if kinds[kind] > 1 else "")
                            for kind in ("wire", "via", "rect", "pin") if kinds[kind])
        print(f"INFO  {target:<12} {sum(kinds.values())} shapes ({counted}), y {um(bottom[1][1])} to {um(top[1][3])} um")
        for edge, shape, value, limit, touches in (
                ("north edge", top, top[1][3], die_y2, top[1][3] >= die_y2 - margin),
                ("south edge", bottom, bottom[1][1], die_y1, bottom[1][1] <= die_y1 + margin)):
            where = f"{shape[0]} at x {um(shape[1][0])} to {um(shape[1][2])}"
            clearance = f", margin {arguments.margin:.3f} um" if margin else ""
            partial = ", from the shapes read" if incomplete else ""
            print(f"{'FAIL' if touches or incomplete else 'PASS'}  {edge:<12} {target} reaches {um(value)} um, "
                  f"edge {um(limit)} um{clearance} ({where}{partial})")
            if touches:
                failures.append(f"{target} reaches the {edge}")

    # Nets at each edge
    north = sorted(net for net, (top, _) in reach.items() if top[1][3] >= die_y2 - margin)
    south = sorted(net for net, (_, bottom) in reach.items() if bottom[1][1] <= die_y1 + margin)
    print(f"INFO  north edge   reached by {', '.join(north) or 'no special net'}")
    print(f"INFO  south edge   reached by {', '.join(south) or 'no special net'}")
    if sized_by_width.get(target):
        print(f"INFO  vias         {', '.join(sorted(sized_by_width[target]))} not defined in the DEF"
              f" or a LEF, taken as squares of their wire's width")
    for note in notes:
        print(f"NOTE  {note}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
