#!/usr/bin/env python3
# Top IR drop map

import argparse
import heapq
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent
SHEET_OHMS = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463,
              "M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT_OHMS = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8,
            "V6": 8.2, "V7": 8.2, "V8": 6.3, "V9": 6.3}
BIN = 5.0
TOLERANCE = 0.002
# The solver puts a via's nodes on nodes of its two layers, which can lie just outside the via
VIA_MARGIN = 0.2
SCALE = 4
MARGIN = 40


def say(text=""):
    print(text, flush=True)


class MapError(Exception):
    pass


def level(layer):
    return int(layer[1:])


def cut_between(lower, upper):
    return f"V{min(level(lower), level(upper))}"


def bins(x0, y0, x1, y1):
    for i in range(int(x0 // BIN), int(x1 // BIN) + 1):
        for j in range(int(y0 // BIN), int(y1 // BIN) + 1):
            yield i, j


def inside(box, x, y, margin=TOLERANCE):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


# Read the partitions' LEF sizes and strap widths

def read_lef_macros(paths):
    macros = {}
    for path in paths:
        if not path.exists():
            raise MapError(f"missing {path}")
        name = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "strap": {}}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin in ("VDD", "VSS") and words[0] == "RECT":
                x0, y0, x1, y1 = map(float, words[1:5])
                macros[name]["strap"][pin] = min(x1 - x0, y1 - y0)
            elif words[0] == "END" and words[1:] == [pin]:
                pin = None
    for name, macro in macros.items():
        if macro["size"] is None:
            raise MapError(f"LEF macro {name} has no SIZE")
    return macros


# Read the die, the blocks and the supply shapes from the DEF

def def_items(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise MapError(f"the DEF has no {section} section")
    return [item.strip() for item in re.split(r"^\s*- ", match.group(1), flags=re.M) if item.strip()]


def read_vias(text, unit):
    vias = {}
    for item in def_items(text, "VIAS"):
        name = item.split()[0]
        rects = {}
        cuts = 0
        if "+ VIARULE" in item:
            fields = dict(re.findall(r"\+ (CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL|LAYERS) ([^+;]+)", item))
            bottom, _, top = fields["LAYERS"].split()
            cut_x, cut_y = map(int, fields["CUTSIZE"].split())
            space_x, space_y = map(int, fields["CUTSPACING"].split())
            bottom_x, bottom_y, top_x, top_y = map(int, fields["ENCLOSURE"].split())
            rows, columns = map(int, fields.get("ROWCOL", "1 1").split())
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            rects[bottom] = (-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y)
            rects[top] = (-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y)
            cuts = rows * columns
        else:
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
                box = tuple(map(int, (x0, y0, x1, y1)))
                if layer.startswith("V"):
                    cuts += 1
                elif layer in rects:
                    old = rects[layer]
                    rects[layer] = (min(old[0], box[0]), min(old[1], box[1]),
                                    max(old[2], box[2]), max(old[3], box[3]))
                else:
                    rects[layer] = box
        if cuts == 0 or len(rects) != 2:
            raise MapError(f"unparsed via {name} in the DEF")
        vias[name] = {"layers": tuple(sorted(rects, key=level)), "cuts": cuts,
                      "rects": {layer: tuple(v / unit for v in box) for layer, box in rects.items()}}
    return vias


def read_def(path, macros):
    if not path.exists():
        raise MapError(f"missing {path}")
    text = path.read_text()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = re.search(r"^DIEAREA (.*?);", text, re.M).group(1)
    die = [(int(x) / unit, int(y) / unit) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", points)]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]

    # Size each block from its LEF, turned by its orientation
    blocks = {}
    for item in def_items(text, "COMPONENTS"):
        match = re.match(r"(\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
        if match and match.group(2) in macros:
            width, height = macros[match.group(2)]["size"]
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(match.group(3)) / unit, int(match.group(4)) / unit
            blocks[match.group(1)] = {"box": (x, y, x + width, y + height), "cell": match.group(2)}

    vias = read_vias(text, unit)
    nets = {}
    for item in def_items(text, "SPECIALNETS"):
        name = item.split()[0]
        wires, placed = [], []
        for statement in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER", item)[1:]:
            words = statement.split()
            if len(words) < 2 or not words[1].isdigit():
                continue
            layer, width = words[0], int(words[1]) / unit
            coordinates = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", statement)
            last = statement.strip().rstrip(";").split()[-1]
            if last in vias:
                x, y = coordinates.pop()
                placed.append((last, int(x) / unit, int(y) / unit))
            previous = None
            for x, y in coordinates:
                x = previous[0] if x == "*" else int(x) / unit
                y = previous[1] if y == "*" else int(y) / unit
                if previous:
                    half = width / 2
                    if previous[1] == y:
                        wires.append((layer, min(previous[0], x), y - half, max(previous[0], x), y + half))
                    else:
                        wires.append((layer, x - half, min(previous[1], y), x + half, max(previous[1], y)))
                previous = (x, y)
        nets[name] = {"wires": wires, "vias": placed}
    return die, blocks, vias, nets


# Index the supply shapes, so every resistor of the solver can be given a width or a cut count

class Layout:
    def __init__(self, net, vias, blocks, macros):
        self.shapes = {}
        self.via_bins = {}
        self.vias = []
        self.blocks = blocks
        self.macros = macros
        for layer, x0, y0, x1, y1 in net["wires"]:
            self.add_shape(layer, (x0, y0, x1, y1))
        for name, x, y in net["vias"]:
            via = vias[name]
            union = None
            for layer, (x0, y0, x1, y1) in via["rects"].items():
                box = (x + x0, y + y0, x + x1, y + y1)
                self.add_shape(layer, box)
                union = box if union is None else (min(union[0], box[0]), min(union[1], box[1]),
                                                   max(union[2], box[2]), max(union[3], box[3]))
            index = len(self.vias)
            self.vias.append({"cuts": via["cuts"], "box": union, "entries": 0})
            for key in bins(union[0] - VIA_MARGIN, union[1] - VIA_MARGIN,
                            union[2] + VIA_MARGIN, union[3] + VIA_MARGIN):
                self.via_bins.setdefault((via["layers"], key), []).append(index)

    def add_shape(self, layer, box):
        for key in bins(*box):
            self.shapes.setdefault((layer, key), []).append(box)

    def width(self, layer, xa, ya, xb, yb):
        horizontal = abs(xb - xa) >= abs(yb - ya)
        best = None
        key = (layer, (int(xa // BIN), int(ya // BIN)))
        for box in self.shapes.get(key, ()):
            if inside(box, xa, ya) and inside(box, xb, yb):
                area = (box[2] - box[0]) * (box[3] - box[1])
                if best is None or area < best[0]:
                    best = (area, box)
        if best:
            box = best[1]
            return box[3] - box[1] if horizontal else box[2] - box[0]
        for block in self.blocks.values():
            if inside(block["box"], xa, ya) and inside(block["box"], xb, yb):
                straps = self.macros[block["cell"]]["strap"]
                if straps:
                    return min(straps.values())
        return None

    def via(self, lower, upper, x, y):
        best = None
        layers = tuple(sorted((lower, upper), key=level))
        for index in self.via_bins.get((layers, (int(x // BIN), int(y // BIN))), ()):
            box = self.vias[index]["box"]
            if inside(box, x, y, VIA_MARGIN):
                distance = abs((box[0] + box[2]) / 2 - x) + abs((box[1] + box[3]) / 2 - y)
                if best is None or distance < best[0]:
                    best = (distance, index)
        return None if best is None else best[1]


# Read the solver's results

def read_voltages(path, ground, supply):
    if not path.exists():
        raise MapError(f"missing {path}")
    terminals = []
    with path.open() as handle:
        header = handle.readline().strip()
        if header != "Instance,Terminal,Layer,X location,Y location,Voltage":
            raise MapError(f"unexpected header in {path}: {header}")
        for line in handle:
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6:
                raise MapError(f"unparsed line in {path}: {line.strip()}")
            volts = float(fields[5])
            terminals.append((fields[0], float(fields[3]), float(fields[4]), volts if ground else supply - volts))
    if not terminals:
        raise MapError(f"no terminal in {path}")
    return terminals


def read_currents(path):
    if not path.exists():
        raise MapError(f"missing {path}")
    segments = []
    with path.open() as handle:
        header = handle.readline().strip()
        if not header.startswith("Node0 Layer,Node0 X location"):
            raise MapError(f"unexpected header in {path}: {header}")
        for line in handle:
            fields = line.rstrip("\n").split(",")
            if len(fields) != 7:
                raise MapError(f"unparsed line in {path}: {line.strip()}")
            segments.append(fields)
    if not segments:
        raise MapError(f"no resistor in {path}")
    return segments


# Rebuild the node drops from the currents

class Grid:
    def __init__(self, segments, layout):
        self.index = {}
        self.nodes = []
        self.edges = []
        missing = {}
        via_of = []
        for fields in segments:
            a = self.node(fields[0], fields[1], fields[2])
            b = self.node(fields[3], fields[4], fields[5])
            current = float(fields[6])
            la, xa, ya = self.nodes[a]
            lb, xb, yb = self.nodes[b]
            if la == lb:
                width = layout.width(la, xa, ya, xb, yb)
                if width is None:
                    missing[la] = missing.get(la, 0) + 1
                    width = 0.0
                length = abs(xb - xa) + abs(yb - ya)
                ohms = SHEET_OHMS[la] * length / width if width else 0.0
                self.edges.append([a, b, current, ohms, la])
                via_of.append(None)
            else:
                cut = cut_between(la, lb)
                found = layout.via(la, lb, (xa + xb) / 2, (ya + yb) / 2)
                if found is None:
                    missing[cut] = missing.get(cut, 0) + 1
                else:
                    layout.vias[found]["entries"] += 1
                self.edges.append([a, b, current, CUT_OHMS[cut], cut])
                via_of.append(found)

        # Share each via's cuts among the solver's resistors that model it
        for edge, found in zip(self.edges, via_of):
            if found is not None:
                via = layout.vias[found]
                edge[3] = CUT_OHMS[edge[4]] * via["entries"] / via["cuts"]
        self.missing = missing
        self.adjacent = [[] for _ in self.nodes]
        for number, (a, b, current, ohms, _) in enumerate(self.edges):
            self.adjacent[a].append((b, number))
            self.adjacent[b].append((a, number))

    def node(self, layer, x, y):
        key = (layer, x, y)
        if key not in self.index:
            self.index[key] = len(self.nodes)
            self.nodes.append((layer, float(x), float(y)))
        return self.index[key]

    def solve(self):
        # Take each node's drop as its cheapest path from the feed at I*R per resistor. No path
        # costs less than the true drop, and the path that follows the current back costs exactly that.
        top = max(self.nodes, key=lambda node: level(node[0]))[0]
        self.top_layer = top
        self.drop = [float("inf")] * len(self.nodes)
        self.upstream = [None] * len(self.nodes)
        queue = []
        for number, node in enumerate(self.nodes):
            if node[0] == top:
                self.drop[number] = 0.0
                queue.append((0.0, number))
        heapq.heapify(queue)
        while queue:
            drop, number = heapq.heappop(queue)
            if drop > self.drop[number]:
                continue
            for other, edge in self.adjacent[number]:
                _, _, current, ohms, _ = self.edges[edge]
                value = drop + current * ohms
                if value < self.drop[other]:
                    self.drop[other] = value
                    self.upstream[other] = edge
                    heapq.heappush(queue, (value, other))

    def path(self, number):
        steps = []
        while self.upstream[number] is not None:
            edge = self.edges[self.upstream[number]]
            steps.append((edge, number))
            number = edge[0] if edge[1] == number else edge[1]
        return steps

    def nearest(self, x, y, layers=None):
        best = None
        for key, number in self.index.items():
            if layers and key[0] not in layers:
                continue
            _, nx, ny = self.nodes[number]
            distance = abs(nx - x) + abs(ny - y)
            if best is None or distance < best[0]:
                best = (distance, number)
        return best[1]


# Report the drops of each region and how each block's current enters the grid

def agreement(rebuilt, solved):
    # Flag a rebuild that strays from the solver, because its split then shows only the trend
    if solved > 0 and abs(rebuilt - solved) > 0.1 * solved:
        return f" (rebuild off by {100 * (rebuilt - solved) / solved:+.0f}%, split is rough)"
    return ""


def split_text(steps):
    parts = {}
    for edge, _ in steps:
        parts[edge[4]] = parts.get(edge[4], 0.0) + edge[2] * edge[3]
    total = sum(parts.values()) or 1.0
    order = sorted(parts, key=lambda name: (-level(name), name.startswith("M")))
    return ", ".join(f"{name} {1e3 * parts[name]:.2f} ({100 * parts[name] / total:.0f}%)" for name in order), parts


def report(net, terminals, grid, blocks, supply):
    region_worst = {}
    for name, x, y, drop in terminals:
        region = next((block for block, data in blocks.items() if inside(data["box"], x, y, 0.0)), "top")
        if region not in region_worst or drop > region_worst[region][3]:
            region_worst[region] = (name, x, y, drop)
    worst = max(region_worst.values(), key=lambda entry: entry[3])
    say(f"{net}: worst drop {1e3 * worst[3]:.2f} mV ({100 * worst[3] / supply:.2f}%) at {worst[0]} "
        f"({worst[1]:.3f}, {worst[2]:.3f})")
    say(f"{net}: resistors {len(grid.edges)}, nodes {len(grid.nodes)}, feed on {grid.top_layer}")
    if grid.missing:
        say(f"{net}: WARNING resistors without a layout shape, taken as one cut or zero ohm: "
            + ", ".join(f"{name} {count}" for name, count in sorted(grid.missing.items())))

    say(f"{net}: worst node per region (solver)")
    for region in ["top"] + sorted(blocks):
        if region not in region_worst:
            say(f"{net}:   {region:<10} no terminal")
            continue
        name, x, y, drop = region_worst[region]
        say(f"{net}:   {region:<10} {1e3 * drop:6.2f} mV {100 * drop / supply:5.2f}%  {name} ({x:.3f}, {y:.3f})")

    # Follow the worst top cell back to the feed
    if "top" in region_worst:
        name, x, y, drop = region_worst["top"]
        node = grid.nearest(x, y, {"M1"})
        text, _ = split_text(grid.path(node))
        say(f"{net}: top logic path from {name}, rebuilt {1e3 * grid.drop[node]:.2f} mV against "
            f"{1e3 * drop:.2f} mV solved{agreement(grid.drop[node], drop)}, in mV: {text}")

    markers = []
    for region in sorted(blocks):
        box = blocks[region]["box"]
        centre = (box[0] + box[2]) / 2
        entry = 0.0
        entries = 0
        straps = []
        worst_node = None
        for edge in grid.edges:
            a, b, current, ohms, kind = edge
            la, xa, ya = grid.nodes[a]
            lb, xb, yb = grid.nodes[b]
            if not (inside(box, xa, ya, 0.0) and inside(box, xb, yb, 0.0)):
                continue
            if kind == "V6":
                entry += current
                entries += 1
            elif kind == "M6":
                straps.append((current, min(xa, xb) - centre, max(xa, xb) - centre, ya, ohms))
        for number, (layer, x, y) in enumerate(grid.nodes):
            if layer == "M6" and inside(box, x, y, 0.0):
                if worst_node is None or grid.drop[number] > grid.drop[worst_node]:
                    worst_node = number
        say(f"{net}: {region} ({blocks[region]['cell']}, centre x {centre:.3f})")
        say(f"{net}:   M6-M7 entry {1e3 * entry:.2f} mA through {entries} via resistors inside the box")
        for current, left, right, y, ohms in sorted(straps, reverse=True)[:4]:
            say(f"{net}:   M6 {1e3 * current:5.2f} mA from x {left:+7.3f} to {right:+7.3f} um of centre, "
                f"y {y:.3f}, {ohms:.2f} ohm, {1e3 * current * ohms:.2f} mV")
        if worst_node is None:
            say(f"{net}:   no M6 node inside the box")
            continue
        steps = grid.path(worst_node)
        text, parts = split_text(steps)
        total = sum(parts.values()) or 1.0
        _, x, y = grid.nodes[worst_node]
        solved = region_worst.get(region, (None, 0, 0, float("nan")))[3]
        say(f"{net}:   worst M6 node ({x:.3f}, {y:.3f}) {x - centre:+.3f} um of centre: "
            f"rebuilt {1e3 * total:.2f} mV, solver's worst terminal {1e3 * solved:.2f} mV"
            f"{agreement(total, solved)}")
        say(f"{net}:   share from the M6-M7 entry to the node: M6 {100 * parts.get('M6', 0) / total:.0f}%, "
            f"with V6 {100 * (parts.get('M6', 0) + parts.get('V6', 0)) / total:.0f}%")
        say(f"{net}:   path in mV: {text}")
        markers.append((x, y))
    return region_worst, markers


# Draw the map

FONT = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", "%": "11001 11010 00010 00100 01000 01011 10011",
    "-": "00000 00000 00000 11111 00000 00000 00000", "_": "00000 00000 00000 00000 00000 00000 11111",
    " ": "00000 00000 00000 00000 00000 00000 00000", "m": "00000 00000 11010 10101 10101 10101 10101",
    "V": "10001 10001 10001 10001 10001 01010 00100", "D": "11110 10001 10001 10001 10001 10001 11110",
    "S": "01111 10000 10000 01110 00001 00001 11110", "u": "00000 00000 10001 10001 10001 10011 01101",
    "t": "01000 01000 11100 01000 01000 01001 00110", "i": "00100 00000 01100 00100 00100 00100 01110",
    "l": "01100 00100 00100 00100 00100 00100 01110", "e": "00000 00000 01110 10001 11111 10000 01110",
    "f": "00110 01001 01000 11100 01000 01000 01000", "r": "00000 00000 10110 11001 10000 10000 10000",
    "o": "00000 00000 01110 10001 10001 10001 01110", "n": "00000 00000 10110 11001 10001 10001 10001",
    "d": "00001 00001 01101 10011 10001 10001 01111", "p": "00000 00000 11110 10001 11110 10000 10000",
}


def text_at(image, x, y, text, colour=(0, 0, 0), size=2):
    image[max(y - 2, 0):y + 8 * size, max(x - 2, 0):x + 6 * size * len(text)] = (255, 255, 255)
    for character in text:
        rows = FONT.get(character, FONT[" "]).split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y0, x0 = y + row * size, x + column * size
                    image[max(y0, 0):max(y0 + size, 0), max(x0, 0):max(x0 + size, 0)] = colour
        x += 6 * size


def colours(values):
    stops = numpy.array([[48, 18, 120], [40, 120, 230], [30, 200, 160], [160, 230, 40],
                         [250, 180, 30], [200, 20, 20]], dtype=float)
    position = numpy.clip(values, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.minimum(position.astype(int), len(stops) - 2)
    part = (position - low)[:, None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(numpy.uint8)


def point_in_polygon(xs, ys, polygon):
    result = numpy.zeros(xs.shape, dtype=bool)
    count = len(polygon)
    for k in range(count):
        (xa, ya), (xb, yb) = polygon[k], polygon[(k + 1) % count]
        if ya == yb:
            continue
        crosses = ((ya > ys) != (yb > ys)) & (xs < (xb - xa) * (ys - ya) / (yb - ya) + xa)
        result ^= crosses
    return result


def draw_panel(net, die, blocks, terminals, grid, region_worst, markers, top_drop, supply):
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    columns = int(width * SCALE) + 2 * MARGIN
    rows = int(height * SCALE) + 2 * MARGIN + 30
    image = numpy.full((rows, columns, 3), 255, dtype=numpy.uint8)

    def pixel(x, y):
        return MARGIN + int(x * SCALE), rows - MARGIN - int(y * SCALE)

    # Fill the die, then the blocks
    ys, xs = numpy.mgrid[0:rows, 0:columns]
    die_x = (xs - MARGIN) / SCALE
    die_y = (rows - MARGIN - ys) / SCALE
    image[point_in_polygon(die_x, die_y, die)] = (228, 228, 228)
    for data in blocks.values():
        x0, y0 = pixel(data["box"][0], data["box"][3])
        x1, y1 = pixel(data["box"][2], data["box"][1])
        image[y0:y1, x0:x1] = (200, 200, 200)

    # Colour the M6 straps inside the blocks by their rebuilt drop
    for a, b, current, ohms, kind in grid.edges:
        if kind != "M6":
            continue
        _, xa, ya = grid.nodes[a]
        _, xb, yb = grid.nodes[b]
        if not any(inside(data["box"], xa, ya, 0.0) for data in blocks.values()):
            continue
        value = (grid.drop[a] + grid.drop[b]) / 2 / top_drop
        colour = colours(numpy.array([value]))[0]
        pa, pb = pixel(xa, ya), pixel(xb, yb)
        image[pa[1]:pa[1] + 2, min(pa[0], pb[0]):max(pa[0], pb[0]) + 1] = colour

    # Draw the terminals, worst last
    order = sorted(terminals, key=lambda entry: entry[3])
    xs = numpy.array([MARGIN + int(entry[1] * SCALE) for entry in order])
    ys = numpy.array([rows - MARGIN - int(entry[2] * SCALE) for entry in order])
    tones = colours(numpy.array([entry[3] / top_drop for entry in order]))
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            image[numpy.clip(ys + dy, 0, rows - 1), numpy.clip(xs + dx, 0, columns - 1)] = tones

    # Outline the die and the blocks
    for k in range(len(die)):
        (xa, ya), (xb, yb) = pixel(*die[k]), pixel(*die[(k + 1) % len(die)])
        image[min(ya, yb) - 1:max(ya, yb) + 1, min(xa, xb) - 1:max(xa, xb) + 1] = (90, 90, 90)
    for region, data in blocks.items():
        x0, y0 = pixel(data["box"][0], data["box"][3])
        x1, y1 = pixel(data["box"][2], data["box"][1])
        for box in ((y0, y0 + 2, x0, x1), (y1 - 2, y1, x0, x1), (y0, y1, x0, x0 + 2), (y0, y1, x1 - 2, x1)):
            image[box[0]:box[1], box[2]:box[3]] = (0, 0, 0)
        text_at(image, x0 + 6, y0 + 6, region)
        if region in region_worst:
            drop = region_worst[region][3]
            text_at(image, x0 + 6, y0 + 22, f"{1e3 * drop:.1f} mV {100 * drop / supply:.2f}%")

    # Mark each region's worst terminal and each block's worst strap node
    for region, (name, x, y, drop) in region_worst.items():
        px, py = pixel(x, y)
        for radius, colour in ((9, (0, 0, 0)), (7, (255, 255, 255)), (5, (0, 0, 0))):
            image[py - radius:py + radius + 1, px - 1:px + 2] = colour
            image[py - 1:py + 2, px - radius:px + radius + 1] = colour
        if region == "top":
            label = f"top {1e3 * drop:.1f} mV {100 * drop / supply:.2f}%"
            text_at(image, min(px + 12, columns - 12 * len(label) - 4), py - 18, label)
    for x, y in markers:
        px, py = pixel(x, y)
        image[py - 4:py + 5, px - 4:px + 5] = (0, 0, 0)
        image[py - 2:py + 3, px - 2:px + 3] = (255, 255, 255)

    # Add the scale
    text_at(image, MARGIN, 10, net, size=3)
    bar_x, bar_y = MARGIN + 120, 12
    steps = numpy.linspace(0.0, 1.0, 400)
    image[bar_y:bar_y + 16, bar_x:bar_x + 400] = colours(steps)[None, :, :]
    text_at(image, bar_x - 16, bar_y + 20, "0")
    text_at(image, bar_x + 410, bar_y + 2, f"{1e3 * top_drop:.1f} mV")
    return image


def write_png(path, image):
    rows, columns, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(rows))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                     chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(
        description="Map the top's IR drop from a sign-off ir folder. Crosses mark each region's worst terminal, "
                    "squares each block's worst M6 node as rebuilt from the currents.")
    parser.add_argument("folder", type=Path, help="folder with NET.voltage.csv and NET.current.csv")
    parser.add_argument("--net", action="append", help="supply net, repeatable (default: VDD and VSS)")
    parser.add_argument("--def", dest="def_file", type=Path, default=ROOT / "build/aca_top/6_final.def",
                        help="final DEF of the top")
    parser.add_argument("--lef", type=Path, action="append",
                        help="LEF of a hardened block, repeatable (default: the tile's and the front end's)")
    parser.add_argument("--box", action="append", default=[],
                        help="block box NAME=X0,Y0,X1,Y1 in um, replacing the DEF's")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage")
    parser.add_argument("--png", type=Path, help="picture to write (default: FOLDER/ir_map.png)")
    args = parser.parse_args()
    nets = args.net or ["VDD", "VSS"]
    lefs = args.lef or [ROOT / "build/aca_tile/aca_tile.lef", ROOT / "build/aca_frontend/aca_frontend.lef"]
    png = args.png or args.folder / "ir_map.png"

    try:
        macros = read_lef_macros(lefs)
        die, blocks, vias, def_nets = read_def(args.def_file, macros)
        for text in args.box:
            match = re.fullmatch(r"(\S+)=([-\d.]+),([-\d.]+),([-\d.]+),([-\d.]+)", text)
            if not match:
                raise MapError(f"unparsed --box {text}")
            cell = blocks.get(match.group(1), {}).get("cell", next(iter(macros)))
            blocks[match.group(1)] = {"box": tuple(map(float, match.groups()[1:])), "cell": cell}
        if not blocks:
            raise MapError("no hardened block found in the DEF")
        say(f"ir_map: {args.folder}, blocks " +
            ", ".join(f"{name} {tuple(round(v, 3) for v in data['box'])}" for name, data in sorted(blocks.items())))

        results = []
        for net in nets:
            if net not in def_nets:
                raise MapError(f"the DEF has no special net {net}")
            ground = net in ("VSS", "GND")
            say(f"ir_map: reading {net}")
            terminals = read_voltages(args.folder / f"{net}.voltage.csv", ground, args.supply)
            layout = Layout(def_nets[net], vias, blocks, macros)
            grid = Grid(read_currents(args.folder / f"{net}.current.csv"), layout)
            grid.solve()
            region_worst, markers = report(net, terminals, grid, blocks, args.supply)
            results.append((net, terminals, grid, region_worst, markers))

        # Use one scale for every net
        top_drop = max(max(entry[3] for entry in result[1]) for result in results)
        panels = [draw_panel(net, die, blocks, terminals, grid, region_worst, markers, top_drop, args.supply)
                  for net, terminals, grid, region_worst, markers in results]
        write_png(png, numpy.concatenate(panels, axis=0))
        say(f"ir_map: wrote {png}")
    except (MapError, OSError, ValueError, KeyError) as error:
        say(f"ir_map: ERROR {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
