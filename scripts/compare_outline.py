#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter
from fractions import Fraction

SUPPLY_NETS = ("VDD", "VSS")
STRAP_LAYER = "TopMetal1"
STRAP_CUT = "TopVia1"
CORE_LAYER = "Metal5"
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
FIGURES = ("outline_die_changes", "outline_pin_changes", "outline_strap_changes", "outline_core_metal5_changes")


class Unreadable(Exception):
    pass


def um(value):
    return f"{float(value):.3f}".rstrip("0").rstrip(".")


def point_text(point):
    return f"({um(point[0])}, {um(point[1])})"


class Tokens:
    def __init__(self, text, where):
        self.words = text.split()
        self.position = 0
        self.where = where

    def done(self):
        return self.position >= len(self.words)

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.words[index] if index < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None:
            raise Unreadable(f"{self.where}: ends early")
        if expected is not None and word != expected:
            raise Unreadable(f"{self.where}: '{expected}' expected, found '{word}' near {self.context()}")
        self.position += 1
        return word

    def number(self, units):
        word = self.take()
        try:
            return Fraction(int(word), units)
        except ValueError:
            raise Unreadable(f"{self.where}: '{word}' is not a number near {self.context()}")

    def point(self, units, last=None):
        """( x y [extension] ), where * repeats the coordinate of the last point."""
        self.take("(")
        values = []
        while self.peek() != ")":
            word = self.take()
            if word == "*" and last is not None and len(values) < 2:
                values.append(last[len(values)])
                continue
            try:
                values.append(Fraction(int(word), units))
            except ValueError:
                raise Unreadable(f"{self.where}: '{word}' is not a coordinate near {self.context()}")
        self.take(")")
        if len(values) not in (2, 3):
            raise Unreadable(f"{self.where}: a point holds {len(values)} values near {self.context()}")
        return tuple(values)

    def context(self):
        return "'" + " ".join(self.words[max(0, self.position - 4):self.position + 4]) + "'"


def section(text, keyword, path, required=True):
    match = re.search(rf"^\s*{keyword}\s+(\d+)\s*;(.*?)^\s*END\s+{keyword}\b", text, re.M | re.S)
    if not match:
        if required:
            raise Unreadable(f"{path} has no {keyword} section")
        return []
    statements = []
    tokens = Tokens(match.group(2), f"{path} {keyword}")
    while not tokens.done():
        tokens.take("-")
        words = []
        while tokens.peek() != ";":
            if tokens.peek() is None:
                raise Unreadable(f"{path} {keyword}: statement '{' '.join(words[:6])}' has no ';'")
            words.append(tokens.take())
        tokens.take(";")
        if not words:
            raise Unreadable(f"{path} {keyword}: empty statement")
        statements.append(words)
    if len(statements) != int(match.group(1)):
        raise Unreadable(f"{path}: {keyword} declares {match.group(1)} entries, {len(statements)} read")
    return statements


# pins
def read_pin(words, units, path):
    name = words[0]
    tokens = Tokens(" ".join(words[1:]), f"{path} pin {name}")
    pin = {"direction": None, "use": "SIGNAL", "ports": []}
    port = None

    def current():
        nonlocal port
        if port is None:
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        return port

    while not tokens.done():
        tokens.take("+")
        keyword = tokens.take()
        if keyword in ("NET", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            tokens.take()
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            pin["direction"] = tokens.take()
        elif keyword == "USE":
            pin["use"] = tokens.take()
        elif keyword.startswith("ANTENNA"):
            while tokens.peek() not in ("+", None):
                tokens.take()
        elif keyword == "PORT":
            port = None
            current()
        elif keyword in ("LAYER", "POLYGON"):
            layer = tokens.take()
            while tokens.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                tokens.take()
                tokens.take()
            points = []
            while tokens.peek() == "(":
                points.append(tokens.point(units)[:2])
            if len(points) < 2 or (keyword == "LAYER" and len(points) != 2):
                raise Unreadable(f"{tokens.where}: {keyword} {layer} has {len(points)} points")
            if keyword == "LAYER":
                (x1, y1), (x2, y2) = points
                points = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
            current()["shapes"].append((layer, keyword, tuple(points)))
        elif keyword == "VIA":
            via = tokens.take()
            if tokens.peek() == "MASK":
                tokens.take()
                tokens.take()
            current()["shapes"].append((via, "VIA", (tokens.point(units)[:2],)))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            location = tokens.point(units)[:2]
            orientation = tokens.take()
            if orientation not in ORIENTATIONS:
                raise Unreadable(f"{tokens.where}: '{orientation}' is no orientation")
            current()["place"] = (keyword, location, orientation)
        else:
            raise Unreadable(f"{tokens.where}: cannot parse '+ {keyword}' near {tokens.context()}")
    if pin["direction"] is None:
        raise Unreadable(f"{path} pin {name} has no direction")
    for index, entry in enumerate(pin["ports"]):
        if not entry["shapes"]:
            raise Unreadable(f"{path} pin {name} port {index + 1} has no shape")
        entry["shapes"].sort()
    if not pin["ports"]:
        raise Unreadable(f"{path} pin {name} has no shape")
    return name, pin


# vias
def read_vias(statements, path):
    """Layers and definition of every via that the DEF defines."""
    vias = {}
    for words in statements:
        name = words[0]
        layers = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers.update(words[index + 1:index + 4])
            elif word in ("RECT", "POLYGON"):
                layers.add(words[index + 1])
        if not layers:
            raise Unreadable(f"{path} via {name} names no layer")
        vias[name] = {"layers": layers, "key": " ".join(words[1:])}
    return vias


def read_lef_vias():
    """Fixed vias of the technology LEF, for a DEF that places one without defining it."""
    if not os.environ.get("PDK_ROOT"):
        raise Unreadable("PDK_ROOT is not set, so the technology LEF's vias are unknown")
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
    if not os.path.isfile(path):
        raise Unreadable(f"technology LEF {path} is missing")
    vias = {}
    name = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0].upper() == "VIA":
            name = words[1]
            vias[name] = {"layers": set(), "key": f"LEF {name}"}
        elif name and len(words) == 2 and words[0] == "LAYER":
            vias[name]["layers"].add(words[1])
        elif name and words[:2] == ["END", name]:
            name = None
    return vias


# macro areas
def macro_sizes(masters):
    """Width and height in microns of each macro master, from the kit's SRAM LEFs."""
    if not os.environ.get("PDK_ROOT"):
        raise Unreadable("PDK_ROOT is not set, so the macros' sizes are unknown")
    folder = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    sizes = {}
    for master in sorted(masters):
        path = os.path.join(folder, f"{master}.lef")
        if not os.path.isfile(path):
            raise Unreadable(f"master {master} is no standard cell and has no LEF in {folder}")
        match = re.search(rf"^MACRO\s+{re.escape(master)}\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                          open(path).read(), re.M | re.S)
        if not match:
            raise Unreadable(f"{path} gives no size for {master}")
        sizes[master] = (Fraction(match.group(1)), Fraction(match.group(2)))
    return sizes


def macro_areas(text, units, path):
    """Outline of every placed macro with its halo, as (name, x0, y0, x1, y1) in microns."""
    statements = section(text, "COMPONENTS", path)
    macros = [words for words in statements if not words[1].startswith("sg13g2_")]
    sizes = macro_sizes({words[1] for words in macros})
    areas = []
    for words in macros:
        tokens = Tokens(" ".join(words[2:]), f"{path} component {words[0]}")
        place = None
        halo = (0, 0, 0, 0)
        while not tokens.done():
            tokens.take("+")
            keyword = tokens.take()
            if keyword in ("PLACED", "FIXED", "COVER"):
                location = tokens.point(units)[:2]
                place = (location, tokens.take())
            elif keyword == "HALO":
                if tokens.peek() == "SOFT":
                    tokens.take()
                halo = tuple(tokens.number(units) for _ in range(4))
            else:
                while tokens.peek() not in ("+", None):
                    tokens.take()
        if place is None:
            raise Unreadable(f"{path}: macro {words[0]} is not placed")
        (x, y), orientation = place
        width, height = sizes[words[1]]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        areas.append((words[0], x - halo[0], y - halo[1], x + width + halo[2], y + height + halo[3]))
    return areas


# supply wiring
def read_wiring(words, units, vias, path):
    """Wire segments and vias of one special net, in microns."""
    name = words[0]
    tokens = Tokens(" ".join(words[1:]), f"{path} special net {name}")
    segments = []
    placed = []
    while tokens.peek() == "(":
        while tokens.take() != ")":
            pass

    def via_at(via, location):
        if via not in vias:
            raise Unreadable(f"{tokens.where}: via {via} is defined neither in the DEF nor in the technology LEF")
        orientation = "N"
        if tokens.peek() in ORIENTATIONS:
            orientation = tokens.take()
        array = ()
        if tokens.peek() == "DO":
            tokens.take()
            columns = tokens.take()
            tokens.take("BY")
            rows = tokens.take()
            tokens.take("STEP")
            array = (columns, rows, tokens.number(units), tokens.number(units))
        placed.append((via, location, orientation, array))

    def path_of(layer, width):
        shape = None
        while tokens.peek() == "+" and tokens.peek(1) in ("SHAPE", "STYLE", "MASK"):
            tokens.take()
            keyword = tokens.take()
            value = tokens.take()
            if keyword == "SHAPE":
                shape = value
        last = None
        while True:
            word = tokens.peek()
            if word == "(":
                current = tokens.point(units, last)
                if last is not None:
                    segments.append((layer, width, shape, last, current))
                last = current
            elif word == "MASK":
                tokens.take()
                tokens.take()
            elif word in ("NEW", "+", None):
                break
            else:
                if last is None:
                    raise Unreadable(f"{tokens.where}: via {word} before any point near {tokens.context()}")
                via_at(tokens.take(), last[:2])
        if last is None:
            raise Unreadable(f"{tokens.where}: wire on {layer} without a point near {tokens.context()}")

    while not tokens.done():
        tokens.take("+")
        keyword = tokens.take()
        if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            if keyword == "SHIELD":
                tokens.take()
            path_of(tokens.take(), tokens.number(units))
            while tokens.peek() == "NEW":
                tokens.take()
                path_of(tokens.take(), tokens.number(units))
        elif keyword in ("RECT", "POLYGON"):
            layer = tokens.take()
            points = []
            while tokens.peek() == "(":
                points.append(tokens.point(units)[:2])
            segments.append((layer, None, keyword, *points))
        elif keyword in ("USE", "SOURCE", "VOLTAGE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP"):
            tokens.take()
        elif keyword == "FIXEDBUMP":
            pass
        elif keyword == "PROPERTY":
            while tokens.peek() not in ("+", None):
                tokens.take()
        else:
            raise Unreadable(f"{tokens.where}: cannot parse '+ {keyword}' near {tokens.context()}")
    return segments, placed


def read_layout(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    text = open(path).read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable(f"{path} has no UNITS DISTANCE MICRONS line")
    units = int(units.group(1))

    die = re.search(r"^\s*DIEAREA\b([^;]*);", text, re.M)
    if not die:
        raise Unreadable(f"{path} has no DIEAREA")
    tokens = Tokens(die.group(1), f"{path} DIEAREA")
    outline = []
    while not tokens.done():
        outline.append(tokens.point(units)[:2])
    if len(outline) < 2:
        raise Unreadable(f"{path}: DIEAREA has {len(outline)} points")

    pins = [read_pin(words, units, path) for words in section(text, "PINS", path)]

    rows = sorted({Fraction(int(y), units) for y in re.findall(r"^\s*ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)", text, re.M)})
    row_height = min((second - first for first, second in zip(rows, rows[1:])), default=0)

    vias = read_lef_vias()
    vias.update(read_vias(section(text, "VIAS", path, required=False), path))
    supply = {}
    for words in section(text, "SPECIALNETS", path):
        if words[0] in SUPPLY_NETS:
            supply[words[0]] = read_wiring(words, units, vias, path)
    for net in SUPPLY_NETS:
        if net not in supply:
            raise Unreadable(f"{path} has no special net {net}")
    return {"path": path, "outline": outline, "pins": pins, "vias": vias, "supply": supply,
            "row_height": row_height, "macros": macro_areas(text, units, path)}


# comparison
def longest_common_order(first, second):
    """Names of the longest subsequence that both orders share."""
    lengths = [[0] * (len(second) + 1) for _ in range(len(first) + 1)]
    for i in range(len(first) - 1, -1, -1):
        for j in range(len(second) - 1, -1, -1):
            lengths[i][j] = lengths[i + 1][j + 1] + 1 if first[i] == second[j] else \
                max(lengths[i + 1][j], lengths[i][j + 1])
    kept = set()
    i = j = 0
    while i < len(first) and j < len(second):
        if first[i] == second[j]:
            kept.add(first[i])
            i += 1
            j += 1
        elif lengths[i + 1][j] >= lengths[i][j + 1]:
            i += 1
        else:
            j += 1
    return kept


def shapes_text(shapes):
    text = " ".join(" ".join(point_text(point) for point in points) for _, points in sorted(shapes.elements()))
    return text or "none"


def compare_pins(base, level):
    faults = []
    base_pins = dict(base["pins"])
    level_pins = dict(level["pins"])
    for name in base_pins:
        if name not in level_pins:
            faults.append(f"pin {name} is missing")
    for name in level_pins:
        if name not in base_pins:
            faults.append(f"pin {name} is not in the base")

    base_order = [name for name, _ in base["pins"] if name in level_pins]
    level_order = [name for name, _ in level["pins"] if name in base_pins]
    kept = longest_common_order(base_order, level_order)
    base_place = {name: index for index, name in enumerate(base_order)}
    for index, name in enumerate(level_order):
        if name not in kept:
            faults.append(f"pin order: {name} is entry {index + 1} of PINS, base entry {base_place[name] + 1}")

    for name in level_order:
        old, new = base_pins[name], level_pins[name]
        for key in ("direction", "use"):
            if old[key] != new[key]:
                faults.append(f"pin {name} {key} {new[key]}, base {old[key]}")
        if len(old["ports"]) != len(new["ports"]):
            faults.append(f"pin {name} has {len(new['ports'])} ports, base {len(old['ports'])}")
            continue
        for old_port, new_port in zip(old["ports"], new["ports"]):
            old_place, new_place = old_port["place"], new_port["place"]
            if (old_place is None) != (new_place is None):
                faults.append(f"pin {name} is {'placed' if new_place else 'not placed'}, "
                              f"base {'placed' if old_place else 'not placed'}")
            elif old_place:
                if old_place[1] != new_place[1]:
                    faults.append(f"pin {name} moved from {point_text(old_place[1])} to {point_text(new_place[1])}")
                if old_place[2] != new_place[2]:
                    faults.append(f"pin {name} turned from {old_place[2]} to {new_place[2]}")
            old_layers = sorted({shape[0] for shape in old_port["shapes"]})
            new_layers = sorted({shape[0] for shape in new_port["shapes"]})
            if old_layers != new_layers:
                faults.append(f"pin {name} on layer {' '.join(new_layers)}, base {' '.join(old_layers)}")
            old_shapes = Counter(shape[1:] for shape in old_port["shapes"])
            new_shapes = Counter(shape[1:] for shape in new_port["shapes"])
            if old_shapes != new_shapes:
                faults.append(f"pin {name} shape {shapes_text(old_shapes - new_shapes)} "
                              f"is now {shapes_text(new_shapes - old_shapes)}")
    return faults


def inside(point, areas):
    return any(x0 <= point[0] <= x1 and y0 <= point[1] <= y1 for x0, y0, x1, y1 in areas)


def shadows(layout, areas):
    """Macro areas widened by a strap pitch and width across the straps and by a row along them,
    as (x0, y0, x1, y1). A core Metal5 stripe ends at the last strap of its net that it crosses
    outside the macros, and a rail runs on the edge of the last row beside a macro, so where a
    macro moves, the stripe's end, the rail stack and their TopVia1 may move within that band."""
    straps = [segment for net, (segments, _) in layout["supply"].items() for segment in segments
              if segment[0] == STRAP_LAYER and len(segment) == 5]
    vertical = sum(1 for segment in straps if segment[3][0] == segment[4][0])
    axis = 0 if 2 * vertical >= len(straps) else 1
    across = 0
    for net, (segments, _) in layout["supply"].items():
        centres = sorted({segment[3][axis] for segment in segments if segment[0] == STRAP_LAYER})
        across = max([across] + [second - first for first, second in zip(centres, centres[1:])])
    across += max((segment[1] for segment in straps), default=0)
    along = layout["row_height"]
    widened = []
    for _, x0, y0, x1, y1 in areas:
        if axis == 0:
            widened.append((x0 - across, y0 - along, x1 + across, y1 + along))
        else:
            widened.append((x0 - along, y0 - across, x1 + along, y1 + across))
    return widened


def clipped(segment, areas):
    """Pieces of a straight wire outside the areas, as (axis, fixed coordinate, low, high)."""
    layer, width, shape, *points = segment
    if len(points) != 2 or width is None or (points[0][0] != points[1][0] and points[0][1] != points[1][1]):
        return None
    axis = 0 if points[0][1] == points[1][1] else 1
    fixed = points[0][1 - axis]
    low, high = sorted((points[0][axis], points[1][axis]))
    half = width / 2
    pieces = [(low, high)]
    for area in areas:
        across = (area[1 - axis], area[3 - axis])
        if not (fixed - half < across[1] and fixed + half > across[0]):
            continue
        start, stop = area[axis], area[axis + 2]
        kept = []
        for first, last in pieces:
            if stop <= first or start >= last:
                kept.append((first, last))
                continue
            if first < start:
                kept.append((first, start))
            if last > stop:
                kept.append((stop, last))
        pieces = kept
    return [(axis, fixed, first, last) for first, last in pieces]


def merged(pieces):
    result = []
    for first, last in sorted(pieces):
        if result and first <= result[-1][1]:
            result[-1] = (result[-1][0], max(result[-1][1], last))
        else:
            result.append((first, last))
    return result


def segment_text(segment):
    layer, width, shape, *points = segment
    size = f"{um(width)} um" if width is not None else shape
    return f"{layer} {size} " + "-".join(point_text(point) for point in points)


def segment_kind(net, segment):
    """What a moved wire keeps: net, layer, width, shape and its span."""
    layer, width, shape, *points = segment
    span = tuple((point[0] - points[0][0], point[1] - points[0][1]) + tuple(point[2:]) for point in points)
    return (net, layer, width, shape, span)


def normal(segment):
    layer, width, shape, *points = segment
    if len(points) == 2 and points[1] < points[0]:
        points.reverse()
    return (layer, width, shape, *points)


def differences(label, base_items, level_items, kinds, describe, position):
    """Removed and added items. A removed and an added item of one kind are paired, by the first
    kind that pairs them, as a move."""
    removed = sorted((base_items - level_items).elements(), key=position)
    added = sorted((level_items - base_items).elements(), key=position)
    faults = []
    for kind in kinds:
        groups = {}
        for item in removed:
            groups.setdefault(kind(item), ([], []))[0].append(item)
        for item in added:
            groups.setdefault(kind(item), ([], []))[1].append(item)
        paired = set()
        for old_items, new_items in groups.values():
            for old, new in zip(old_items, new_items):
                change = f"moved to {point_text(position(new))}" if kind is kinds[0] else f"is now {describe(new)}"
                faults.append(f"{label} {describe(old)} {change}")
                paired.update((id(old), id(new)))
        removed = [item for item in removed if id(item) not in paired]
        added = [item for item in added if id(item) not in paired]
    faults += [f"{label} {describe(item)} is missing" for item in removed]
    faults += [f"{label} {describe(item)} is not in the base" for item in added]
    return faults


def supply_items(layout, areas):
    """TopMetal1 wires, TopVia1 vias off the macro shadows and core Metal5 wires clipped to the
    outside of the shadows, and the numbers of vias and Metal5 wires left out."""
    straps, cuts, core = Counter(), Counter(), Counter()
    left_out = Counter()
    for net, (segments, placed) in layout["supply"].items():
        pieces = {}
        for segment in segments:
            if segment[0] == STRAP_LAYER:
                straps[(net, normal(segment))] += 1
            elif segment[0] == CORE_LAYER:
                outside = clipped(segment, areas)
                if outside is None:
                    raise Unreadable(f"{layout['path']}: {net} {segment_text(segment)} is not a straight wire")
                if not outside:
                    left_out[CORE_LAYER] += 1
                for axis, fixed, first, last in outside:
                    pieces.setdefault((segment[1], segment[2], axis, fixed), []).append((first, last))
        for (width, shape, axis, fixed), spans in pieces.items():
            for first, last in merged(spans):
                ends = [(first, fixed), (last, fixed)] if axis == 0 else [(fixed, first), (fixed, last)]
                core[(net, (CORE_LAYER, width, shape, *ends))] += 1
        # vias are told apart by their definition, so a renamed via of the same geometry is no change
        for via, location, orientation, array in placed:
            if STRAP_CUT not in layout["vias"][via]["layers"]:
                continue
            if inside(location, areas):
                left_out[STRAP_CUT] += 1
            else:
                cuts[(net, layout["vias"][via]["key"], location, orientation, array)] += 1
    return straps, cuts, core, left_out


def compare_supply(base, level):
    areas = shadows(base, base["macros"]) + shadows(base, level["macros"])
    base_straps, base_cuts, base_core, base_out = supply_items(base, areas)
    level_straps, level_cuts, level_core, level_out = supply_items(level, areas)
    via_names = {via["key"]: name for name, via in list(base["vias"].items()) + list(level["vias"].items())}

    def wire_position(item):
        return item[1][3][:2]

    def wire_kind(item):
        return segment_kind(item[0], item[1])

    # a wire on the same line with other ends
    def wire_line(item):
        layer, width, shape, *points = item[1]
        axis = 0 if points[0][1] == points[-1][1] else 1
        return (item[0], layer, width, shape, axis, points[0][1 - axis])

    def wire_text(item):
        return f"{item[0]} {segment_text(item[1])}"

    def cut_position(item):
        return item[2]

    def cut_kind(item):
        return (item[0], item[1], item[3], item[4])

    def cut_text(item):
        return f"{item[0]} {STRAP_CUT} {via_names[item[1]]} at {point_text(item[2])}"

    strap_faults = differences("strap", base_straps, level_straps, [wire_kind, wire_line], wire_text, wire_position)
    strap_faults += differences("strap", base_cuts, level_cuts, [cut_kind], cut_text, cut_position)
    core_faults = differences("core", base_core, level_core, [wire_kind, wire_line], wire_text, wire_position)
    counts = {
        "straps": (sum(base_straps.values()), sum(level_straps.values())),
        "cuts": (sum(base_cuts.values()), sum(level_cuts.values())),
        "core": (sum(base_core.values()), sum(level_core.values())),
        "out": (base_out, level_out),
    }
    return strap_faults, core_faults, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the base grade's frozen layout")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the level")
    arguments = parser.parse_args()

    try:
        base = read_layout(arguments.base)
        level = read_layout(arguments.layout)
    except (OSError, Unreadable) as error:
        print(f"outline: {error}")
        for figure in FIGURES:
            print(f"OWN {figure} - limit 0 FAIL ({error})")
        return 1

    found = {}
    found["outline_die_changes"] = [] if base["outline"] == level["outline"] else [
        f"die area {' '.join(point_text(point) for point in level['outline'])}, "
        f"base {' '.join(point_text(point) for point in base['outline'])}"]
    found["outline_pin_changes"] = compare_pins(base, level)
    strap_faults, core_faults, counts = compare_supply(base, level)
    found["outline_strap_changes"] = strap_faults
    found["outline_core_metal5_changes"] = core_faults

    print(f"outline: {level['path']} against {base['path']}")
    print(f"outline: {len(level['pins'])} pins, base {len(base['pins'])}")
    print(f"outline: {counts['straps'][1]} {STRAP_LAYER} wires and {counts['cuts'][1]} {STRAP_CUT} vias outside the "
          f"macro bands, base {counts['straps'][0]} and {counts['cuts'][0]}")
    print(f"outline: {counts['core'][1]} {CORE_LAYER} wires outside the macro bands, base {counts['core'][0]}")
    base_out, level_out = counts["out"]
    print(f"outline: left out within a strap pitch of a macro of either layout, where the SRAM grids and the "
          f"core stripes' ends follow the macros: {level_out[STRAP_CUT]} {STRAP_CUT} vias and {level_out[CORE_LAYER]} "
          f"{CORE_LAYER} wires, base {base_out[STRAP_CUT]} and {base_out[CORE_LAYER]}")

    failed = False
    for figure in FIGURES:
        for fault in found[figure]:
            print(f"FAIL outline {fault}")
    for figure in FIGURES:
        verdict = "PASS" if not found[figure] else "FAIL"
        failed |= verdict == "FAIL"
        print(f"OWN {figure} {len(found[figure])} limit 0 {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
