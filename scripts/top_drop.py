#!/usr/bin/env python3
"""Static drop of the subsystem's supply grid"""

import argparse
import csv
import json
import math
import os
import re
import sys
import time
import tomllib

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "2")

import numpy as np
import scipy.sparse
import scipy.sparse.csgraph
import scipy.sparse.linalg

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
# Longest stretch of one via array that is taken as one connection; the rails'
# M1 to M2 arrays run the whole row and are cut into pieces of this length (um)
VIA_PIECE_UM = 1.0
RESIDUAL_LIMIT = 1e-8


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def log(message):
    print(f"top_drop: {message}", flush=True)


def open_text(path, what):
    if not path or not os.path.isfile(path):
        fail(f"{what} {path} is missing")
    return open(path)


# Kit

def read_tech_lef(path):
    """Routing layers in order with their default widths, cut layers with the metals they join, and the LEF's vias."""
    metals, cuts, vias, widths = [], {}, {}, {}
    previous_metal = None
    with open_text(path, "technology LEF") as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"\bTYPE\s+(\S+)\s*;", body)
        kind = kind.group(1) if kind else ""
        if kind == "ROUTING":
            metals.append(name)
            previous_metal = name
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if width:
                widths[name] = float(width.group(1))
        elif kind == "CUT" and previous_metal is not None:
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            classes = [(float(w), float(l), int(n) if n else 1) for w, l, n in re.findall(
                r"CUTCLASS\s+\S+\s+WIDTH\s+([\d.]+)\s+LENGTH\s+([\d.]+)(?:\s+CUTS\s+(\d+))?", body)]
            cuts[name] = {"below": previous_metal, "width": float(width.group(1)) if width else None,
                          "classes": classes}
    # Each cut layer's upper metal is the routing layer after it
    order = [m.group(1) for m in re.finditer(r"^\s*LAYER\s+(\S+)\s*$", text, re.M)]
    for cut in cuts:
        later = [layer for layer in order[order.index(cut) + 1:] if layer in metals]
        if not later:
            fail(f"{path}: cut layer {cut} has no metal above it")
        cuts[cut]["above"] = later[0]
    for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        shapes, layer = [], None
        for line in match.group(2).splitlines():
            fields = line.replace(";", " ").split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["RECT"] and layer:
                shapes.append((layer, *[round(float(value) * 1000) for value in fields[1:5]]))
        vias[match.group(1)] = shapes
    if not metals or not cuts:
        fail(f"{path}: no routing or cut layers")
    return metals, widths, cuts, vias


def read_sheet_resistance(rules_path, metals):
    """Sheet resistance of each metal from the extraction rules' RESOVER tables, in ohm per square."""
    with open_text(rules_path, "extraction rules") as handle:
        text = handle.read()
    sheets = {}
    # The table gives kilohm per micron of a wire of the table's width
    for number, width, value in re.findall(
            r"^Metal\s+(\d+)\s+RESOVER\s+0\s*\nDIST count \d+ width ([\d.]+)\s*\n\S+\s+\S+\s+\S+\s+(\S+)", text, re.M):
        index = int(number) - 1
        if index < len(metals):
            sheets[metals[index]] = float(value) * 1000.0 * float(width)
    return sheets


def read_platform_rc(setrc_path, widths):
    """Sheet resistance of each metal (ohm per square) and resistance of one cut (ohm) from set_layer_rc."""
    sheets, cuts = {}, {}
    with open_text(setrc_path, "platform RC settings") as handle:
        for line in handle:
            match = re.match(r"^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+.*?-resistance\s+(\S+)", line)
            if not match:
                continue
            kind, name, value = match.group(1), match.group(2), float(match.group(3))
            # Kilohm per micron of a wire of the layer's default width, and kilohm per cut
            if kind == "via":
                cuts[name] = value * 1000.0
            elif name in widths:
                sheets[name] = value * 1000.0 * widths[name]
    return sheets, cuts


def read_macro_sizes(paths):
    """Size of each site and cell of the LEFs, in DBU."""
    sizes = {}
    for path in paths:
        with open_text(path, "cell LEF") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*(?:MACRO|SITE)\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))
    return sizes


def read_block_lef(path, macro):
    """Size and supply pin rectangles of one macro, in DBU of its own frame."""
    with open_text(path, "tile LEF") as handle:
        text = handle.read()
    found = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not found:
        fail(f"{path} has no macro {macro}")
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        fail(f"{path}: {macro} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        if not re.search(r"USE\s+(POWER|GROUND)\s*;", match.group(2)):
            continue
        rects, layer = [], None
        for line in match.group(2).splitlines():
            fields = line.replace(";", " ").split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["RECT"] and layer:
                rects.append((layer, *[round(float(value) * 1000) for value in fields[1:5]]))
        pins[match.group(1)] = rects
    return (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)), pins


# Placement of a macro's own coordinates in the top

def place_points(x, y, orient, origin, size):
    """Map arrays of points in a macro's frame to the top for a DEF orientation without rotation."""
    width, height = size
    if orient not in ("N", "S", "FN", "FS"):
        fail(f"a macro turned {orient} is not read")
    if orient in ("S", "FN"):
        x = width - x
    if orient in ("S", "FS"):
        y = height - y
    return x + origin[0], y + origin[1]


def place_rect(rect, orient, origin, size):
    x, y = place_points(np.array([rect[0], rect[2]]), np.array([rect[1], rect[3]]), orient, origin, size)
    return int(x.min()), int(y.min()), int(x.max()), int(y.max())


# DEF

def def_sections(path, names):
    """Return the DEF's units, die area and the token lists of the named sections."""
    sections = {name: [] for name in names}
    units, die, current = None, None, None
    with open_text(path, "DEF") as handle:
        for line in handle:
            stripped = line.strip()
            if current:
                if stripped.startswith("END " + current):
                    current = None
                    continue
                sections[current].append(stripped)
                continue
            head = stripped.split(" ", 1)[0]
            if head in sections:
                current = head
            elif head == "UNITS":
                units = int(stripped.split()[3])
            elif head == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                die = tuple(numbers[:4])
    if units is None:
        fail(f"{path} has no UNITS line")
    for name in names:
        if not sections[name]:
            fail(f"{path} has no {name} section")
        sections[name] = " ".join(sections[name]).replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
    return units, die, sections


def read_def_vias(tokens, cuts):
    """Cut layer, bottom and top metal and cut rectangles of each DEF via."""
    vias = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "-":
            fail(f"VIAS: unexpected '{tokens[position]}'")
        name = tokens[position + 1]
        position += 2
        fields, rects = {}, []
        while tokens[position] != ";":
            if tokens[position] != "+":
                fail(f"VIAS {name}: unexpected '{tokens[position]}'")
            key = tokens[position + 1]
            position += 2
            if key == "RECT":
                layer = tokens[position]
                numbers = [int(tokens[position + i]) for i in (2, 3, 6, 7)]
                rects.append((layer, *numbers))
                position += 9
            elif key == "POLYGON":
                fail(f"VIAS {name}: polygons are not read")
            else:
                start = position
                while tokens[position] not in ("+", ";"):
                    position += 1
                fields[key] = tokens[start:position]
        position += 1
        if "VIARULE" in fields:
            bottom, cut, top = fields["LAYERS"]
            cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
            space_x, space_y = (int(value) for value in fields["CUTSPACING"])
            rows, columns = (int(value) for value in fields["ROWCOL"])
            centre_x, centre_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
            if "PATTERN" in fields:
                fail(f"VIAS {name}: cut patterns are not read")
            if cut not in cuts or (cuts[cut]["below"], cuts[cut]["above"]) != (bottom, top):
                fail(f"VIAS {name}: {bottom} {cut} {top} are not a cut layer and its metals")
            span_x = columns * cut_x + (columns - 1) * space_x
            span_y = rows * cut_y + (rows - 1) * space_y
            rects = [(cut, centre_x - span_x // 2 + c * (cut_x + space_x), centre_y - span_y // 2 + r * (cut_y + space_y),
                      centre_x - span_x // 2 + c * (cut_x + space_x) + cut_x,
                      centre_y - span_y // 2 + r * (cut_y + space_y) + cut_y)
                     for r in range(rows) for c in range(columns)]
        vias[name] = rects
    return {name: via_summary(name, rects, cuts) for name, rects in vias.items()}


def via_summary(name, rects, cuts):
    """Bottom and top metal, cut layer, the cuts' box and their count in standard cuts."""
    cut_rects = [rect for rect in rects if rect[0] in cuts]
    layers = {rect[0] for rect in cut_rects}
    if len(layers) != 1:
        fail(f"via {name} has cuts on {sorted(layers) or 'no layer'}")
    cut = layers.pop()
    info = cuts[cut]
    count = 0.0
    for _, x0, y0, x1, y1 in cut_rects:
        count += cut_count(cut, info, abs(x1 - x0), abs(y1 - y0))
    box = (min(r[1] for r in cut_rects), min(r[2] for r in cut_rects),
           max(r[3] for r in cut_rects), max(r[4] for r in cut_rects))
    return {"cut": cut, "below": info["below"], "above": info["above"], "cuts": count, "box": box}


def cut_count(cut, info, size_x, size_y):
    """A cut's worth in standard cuts: its cut class's count, else its area over a standard cut's."""
    short, long = min(size_x, size_y) / 1000.0, max(size_x, size_y) / 1000.0
    for width, length, number in info["classes"]:
        if abs(width - short) < 1e-4 and abs(length - long) < 1e-4:
            return float(number)
    standard = [(w, l) for w, l, n in info["classes"] if n == 1]
    if standard:
        return short * long / (standard[0][0] * standard[0][1])
    if info["width"]:
        return short * long / info["width"] ** 2
    fail(f"cut layer {cut} has no standard cut size")


def read_components(tokens):
    """Name, master, placement and orientation of every placed component."""
    components = []
    position = 0
    while position < len(tokens):
        if tokens[position] != "-":
            fail(f"COMPONENTS: unexpected '{tokens[position]}'")
        # Names are kept without the DEF's escapes, as the power report writes them
        name, master = tokens[position + 1].replace("\\", ""), tokens[position + 2]
        position += 3
        placed = None
        while tokens[position] != ";":
            if tokens[position] in ("PLACED", "FIXED", "COVER"):
                placed = (int(tokens[position + 2]), int(tokens[position + 3]), tokens[position + 5])
                position += 6
            else:
                position += 1
        position += 1
        if placed:
            components.append((name, master, *placed))
    return components


def read_special_nets(tokens, nets):
    """Wire rectangles (layer, x0, y0, x1, y1) and placed vias (name, x, y) of the named nets."""
    result = {}
    position = 0
    count = len(tokens)

    def point(at, last):
        values = []
        at += 1
        while tokens[at] != ")":
            values.append(tokens[at])
            at += 1
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        extension = int(values[2]) if len(values) > 2 else 0
        return (x, y, extension), at + 1

    while position < count:
        if tokens[position] != "-":
            fail(f"SPECIALNETS: unexpected '{tokens[position]}'")
        name = tokens[position + 1]
        position += 2
        wires, vias = [], []
        while tokens[position] != ";":
            token = tokens[position]
            if token == "(":
                while tokens[position] != ")":
                    position += 1
                position += 1
                continue
            if token != "+" and token != "NEW":
                fail(f"SPECIALNETS {name}: unexpected '{token}'")
            keyword = tokens[position + 1] if token == "+" else "NEW"
            position += 2 if token == "+" else 1
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
                if keyword == "SHIELD":
                    position += 1
                layer, width = tokens[position], int(tokens[position + 1])
                position += 2
                while tokens[position] == "+" and tokens[position + 1] in ("SHAPE", "STYLE", "MASK"):
                    position += 3
                last = None
                while tokens[position] not in ("+", ";", "NEW"):
                    if tokens[position] == "(":
                        here, position = point(position, last)
                        if last is not None and last[:2] != here[:2]:
                            wires.append(path_rect(layer, width, last, here))
                        last = here
                    elif tokens[position] == "MASK":
                        position += 2
                    else:
                        via = tokens[position]
                        position += 1
                        if tokens[position] in ORIENTS:
                            if tokens[position] != "N":
                                fail(f"SPECIALNETS {name}: via {via} turned {tokens[position]} is not read")
                            position += 1
                        if last is None:
                            fail(f"SPECIALNETS {name}: via {via} without a point")
                        if tokens[position] == "DO":
                            across, down = int(tokens[position + 1]), int(tokens[position + 3])
                            step_x, step_y = int(tokens[position + 5]), int(tokens[position + 6])
                            position += 7
                            for i in range(across):
                                for j in range(down):
                                    vias.append((via, last[0] + i * step_x, last[1] + j * step_y))
                        else:
                            vias.append((via, last[0], last[1]))
            elif keyword == "RECT":
                layer = tokens[position]
                numbers = [int(tokens[position + i]) for i in (2, 3, 6, 7)]
                wires.append((layer, min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                              max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
                position += 9
            elif keyword in ("POLYGON", "VIA"):
                fail(f"SPECIALNETS {name}: + {keyword} is not read")
            else:
                while tokens[position] not in ("+", ";", "NEW"):
                    position += 1
        position += 1
        if name in nets:
            result[name] = (wires, vias)
    return result


def path_rect(layer, width, start, end):
    """Rectangle of a special wire between two points; it ends at its points unless they carry an extension."""
    (x0, y0, e0), (x1, y1, e1) = start, end
    half = width // 2
    if y0 == y1:
        (x0, e0), (x1, e1) = sorted([(x0, e0), (x1, e1)])
        return layer, x0 - e0, y0 - half, x1 + e1, y0 + width - half
    if x0 == x1:
        (y0, e0), (y1, e1) = sorted([(y0, e0), (y1, e1)])
        return layer, x0 - half, y0 - e0, x0 + width - half, y1 + e1
    fail(f"{layer} wire from ({x0}, {y0}) to ({x1}, {y1}) is not straight")


# Grid

def rect_hits(rects, px, py, bucket):
    """Pairs (point, rectangle) with the point inside the closed rectangle."""
    if len(rects) == 0 or len(px) == 0:
        return np.zeros(0, np.int64), np.zeros(0, np.int64)
    x0, y0, x1, y1 = (rects[:, i] for i in range(4))
    bx0, by0, bx1, by1 = x0 // bucket, y0 // bucket, x1 // bucket, y1 // bucket
    spans_x, spans_y = bx1 - bx0 + 1, by1 - by0 + 1
    cells = spans_x * spans_y
    owner = np.repeat(np.arange(len(rects)), cells)
    offset = np.arange(cells.sum()) - np.repeat(np.cumsum(cells) - cells, cells)
    cell_x = bx0[owner] + offset % spans_x[owner]
    cell_y = by0[owner] + offset // spans_x[owner]
    key = cell_x * 1_000_003 + cell_y
    order = np.argsort(key, kind="stable")
    key, owner = key[order], owner[order]
    point_key = (px // bucket) * 1_000_003 + (py // bucket)
    first = np.searchsorted(key, point_key, "left")
    last = np.searchsorted(key, point_key, "right")
    number = last - first
    points = np.repeat(np.arange(len(px)), number)
    candidates = owner[np.repeat(first, number) + np.arange(number.sum()) - np.repeat(np.cumsum(number) - number, number)]
    inside = ((px[points] >= x0[candidates]) & (px[points] <= x1[candidates])
              & (py[points] >= y0[candidates]) & (py[points] <= y1[candidates]))
    return points[inside], candidates[inside]


def rect_overlaps(rects, bucket):
    """Pairs of rectangles that touch or overlap, and the centre of their common box."""
    if len(rects) < 2:
        return np.zeros((0, 2), np.int64), np.zeros((0, 2), np.int64)
    x0, y0, x1, y1 = (rects[:, i] for i in range(4))
    bx0, by0, bx1, by1 = x0 // bucket, y0 // bucket, x1 // bucket, y1 // bucket
    spans_x, spans_y = bx1 - bx0 + 1, by1 - by0 + 1
    cells = spans_x * spans_y
    owner = np.repeat(np.arange(len(rects)), cells)
    offset = np.arange(cells.sum()) - np.repeat(np.cumsum(cells) - cells, cells)
    key = (bx0[owner] + offset % spans_x[owner]) * 1_000_003 + by0[owner] + offset // spans_x[owner]
    order = np.lexsort((owner, key))
    key, owner = key[order], owner[order]
    starts = np.flatnonzero(np.r_[True, key[1:] != key[:-1]])
    sizes = np.diff(np.r_[starts, len(key)])
    pairs = []
    for size in np.unique(sizes[sizes > 1]):
        groups = starts[sizes == size]
        a, b = np.triu_indices(size, 1)
        pairs.append(np.stack([owner[groups[:, None] + a].ravel(), owner[groups[:, None] + b].ravel()], 1))
    if not pairs:
        return np.zeros((0, 2), np.int64), np.zeros((0, 2), np.int64)
    pairs = np.unique(np.concatenate(pairs), axis=0)
    first, second = pairs[:, 0], pairs[:, 1]
    low_x, low_y = np.maximum(x0[first], x0[second]), np.maximum(y0[first], y0[second])
    high_x, high_y = np.minimum(x1[first], x1[second]), np.minimum(y1[first], y1[second])
    touch = (low_x <= high_x) & (low_y <= high_y)
    centres = np.stack([(low_x + high_x) // 2, (low_y + high_y) // 2], 1)
    return pairs[touch], centres[touch]


class Grid:
    """One net's wires, vias, sources and loads as a resistor network."""

    def __init__(self, name, metals, sheets, via_ohms, units):
        self.name = name
        self.metals = metals
        self.sheets = sheets
        self.via_ohms = via_ohms
        self.units = units
        self.wires = {metal: [] for metal in metals}
        self.links = []          # (layer, x, y, layer, x, y, ohm)
        self.sources = []        # (layer, x, y)
        self.loads = []          # (layer, x, y, amperes)

    def add_wire(self, layer, x0, y0, x1, y1):
        if layer not in self.wires:
            fail(f"{self.name}: wire on unknown layer {layer}")
        self.wires[layer].append((x0, y0, x1, y1))

    def add_via(self, via, x, y):
        """Join the via's two metals, cutting a long array into pieces along its length."""
        x0, y0, x1, y1 = via["box"]
        if via["cut"] not in self.via_ohms:
            fail(f"no resistance for cut layer {via['cut']}")
        length = max(x1 - x0, y1 - y0)
        pieces = max(1, math.ceil(length / (VIA_PIECE_UM * self.units)))
        ohm = self.via_ohms[via["cut"]] / via["cuts"] * pieces
        for piece in range(pieces):
            fraction = (piece + 0.5) / pieces
            if x1 - x0 >= y1 - y0:
                px, py = x + x0 + round(fraction * (x1 - x0)), y + (y0 + y1) // 2
            else:
                px, py = x + (x0 + x1) // 2, y + y0 + round(fraction * (y1 - y0))
            self.links.append((via["below"], px, py, via["above"], px, py, ohm))

    def build(self):
        """Number the nodes, join them along each wire and through each via, and sum the loads."""
        layer_index = {metal: index for index, metal in enumerate(self.metals)}
        links = np.array([(layer_index[a], ax, ay, layer_index[b], bx, by) for a, ax, ay, b, bx, by, _ in self.links],
                         np.int64).reshape(-1, 6)
        link_ohms = np.array([link[6] for link in self.links], float)
        sources = np.array([(layer_index[l], x, y) for l, x, y in self.sources], np.int64).reshape(-1, 3)
        loads = np.array([(layer_index[l], x, y) for l, x, y, _ in self.loads], np.int64).reshape(-1, 3)
        load_amps = np.array([a for *_, a in self.loads], float)
        bucket = 2 * self.units

        # Collect every point of each layer: via ends, wire overlaps, sources and loads
        rects = {metal: np.array(self.wires[metal], np.int64).reshape(-1, 4) for metal in self.metals}
        all_points = [links[:, 0:3], links[:, 3:6], sources, loads]
        for metal in self.metals:
            _, centres = rect_overlaps(rects[metal], bucket)
            if len(centres):
                all_points.append(np.column_stack([np.full(len(centres), layer_index[metal]), centres]))
        stacked = np.concatenate(all_points)
        unique, inverse = np.unique(stacked, axis=0, return_inverse=True)
        inverse = inverse.ravel()
        count = len(unique)
        split = np.cumsum([len(part) for part in all_points])
        link_a, link_b = inverse[:split[0]], inverse[split[0]:split[1]]
        source_nodes, load_nodes = inverse[split[1]:split[2]], inverse[split[2]:split[3]]

        # Join consecutive points along each wire
        rows, columns, conductances = [link_a], [link_b], [1.0 / link_ohms]
        on_wire = np.zeros(count, bool)
        for metal in self.metals:
            rect = rects[metal]
            mine = np.flatnonzero(unique[:, 0] == layer_index[metal])
            if len(rect) == 0 or len(mine) == 0:
                continue
            if metal not in self.sheets:
                fail(f"no sheet resistance for {metal}")
            hit_points, hit_rects = rect_hits(rect, unique[mine, 1], unique[mine, 2], bucket)
            on_wire[mine[hit_points]] = True
            width_x, width_y = rect[:, 2] - rect[:, 0], rect[:, 3] - rect[:, 1]
            along_x = width_x >= width_y
            position = np.where(along_x[hit_rects], unique[mine[hit_points], 1], unique[mine[hit_points], 2])
            order = np.lexsort((position, hit_rects))
            hit_rects, position, nodes = hit_rects[order], position[order], mine[hit_points][order]
            same = hit_rects[1:] == hit_rects[:-1]
            length = (position[1:] - position[:-1])[same]
            width = np.minimum(width_x, width_y)[hit_rects[1:][same]]
            rows.append(nodes[:-1][same])
            columns.append(nodes[1:][same])
            conductances.append(np.where(length > 0, width / np.maximum(length, 1) / self.sheets[metal], np.inf))
        rows, columns, conductances = np.concatenate(rows), np.concatenate(columns), np.concatenate(conductances)

        # Points at one place on a wire are one node
        merged = np.isinf(conductances)
        joins = scipy.sparse.coo_matrix((np.ones(merged.sum()), (rows[merged], columns[merged])), shape=(count, count))
        count, labels = scipy.sparse.csgraph.connected_components(joins, directed=False)
        rows, columns, conductances = labels[rows[~merged]], labels[columns[~merged]], conductances[~merged]
        keep = rows != columns
        self.rows, self.columns, self.conductances = rows[keep], columns[keep], conductances[keep]
        _, first = np.unique(labels, return_index=True)
        self.nodes = unique[first]
        self.count = count
        self.off_wire_sources = int((~on_wire[source_nodes]).sum())
        self.off_wire_loads = int((~on_wire[load_nodes]).sum())
        source_nodes, load_nodes = labels[source_nodes], labels[load_nodes]
        self.source_nodes = np.unique(source_nodes)
        self.load_nodes = load_nodes
        self.current = np.bincount(load_nodes, weights=load_amps, minlength=count)

    def solve(self):
        """Drop at every node, in volts, with the sources held at zero."""
        count = self.count
        if len(self.source_nodes) == 0:
            fail(f"{self.name} has no source on its wires")
        adjacency = scipy.sparse.coo_matrix((self.conductances, (self.rows, self.columns)), shape=(count, count)).tocsr()
        adjacency = adjacency + adjacency.T
        _, labels = scipy.sparse.csgraph.connected_components(adjacency, directed=False)
        fed = np.zeros(labels.max() + 1, bool)
        fed[labels[self.source_nodes]] = True
        floating = ~fed[labels]
        stranded = self.current[floating].sum()
        if stranded > 0:
            fail(f"{self.name}: {stranded * 1e3:.3f} mA of load on {int((floating & (self.current > 0)).sum())} "
                 f"nodes that no source reaches")
        fixed = np.zeros(count, bool)
        fixed[self.source_nodes] = True
        free = np.flatnonzero(~fixed & ~floating)
        laplacian = scipy.sparse.diags(np.asarray(adjacency.sum(axis=1)).ravel()) - adjacency
        system = laplacian[free][:, free].tocsc()
        right = self.current[free]
        solution = scipy.sparse.linalg.spsolve(system, right, permc_spec="COLAMD")
        if not np.all(np.isfinite(solution)):
            fail(f"{self.name}: the solver returned a drop that is not finite")
        residual = np.linalg.norm(system @ solution - right) / max(np.linalg.norm(right), 1e-30)
        if residual > RESIDUAL_LIMIT:
            fail(f"{self.name}: the solution's relative residual is {residual:.2e}, over {RESIDUAL_LIMIT:.0e}")
        drop = np.zeros(count)
        drop[free] = solution
        drop[floating] = np.nan
        # Kirchhoff's current law at the sources: what they deliver must equal the load
        delivered = -(laplacian @ np.nan_to_num(drop))[self.source_nodes].sum()
        if abs(delivered - self.current.sum()) > 1e-6 * max(self.current.sum(), 1e-12):
            fail(f"{self.name}: the sources deliver {delivered * 1e3:.4f} mA against a load of "
                 f"{self.current.sum() * 1e3:.4f} mA")
        self.residual = residual
        return drop


# Loads

def read_tile_run(run_dir, nets, supply):
    """The tile's own drop, power and, for each net, the current it takes in at each place on its pins."""
    report_path = os.path.join(run_dir, "report.json")
    with open_text(report_path, "tile sign-off report") as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            fail(f"{report_path}: {error}")
    figures = report.get("figures", {})
    if "ir_drop_pct" not in figures or "ir_drop_mv" not in figures:
        fail(f"{report_path} has no ir_drop_pct or ir_drop_mv figure")
    own_pct, own_mv = float(figures["ir_drop_pct"]), float(figures["ir_drop_mv"])
    # The tile's figures must rest on the same supply
    tile_supply = own_mv / own_pct / 10.0 if own_pct > 0 else None
    if tile_supply is None or abs(tile_supply - supply) > 0.01 * supply:
        fail(f"{report_path}: the tile's drop rests on {tile_supply} V, not {supply} V")
    power_mw = figures.get("power_mw")
    intakes = {}
    for net in nets:
        path = os.path.join(run_dir, "ir", f"{net}.current.csv")
        points = {}
        with open_text(path, "tile current file") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            expected = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                        "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
            if header != expected:
                fail(f"{path}: header {header} is not {expected}")
            for number, row in enumerate(reader, 2):
                if len(row) != 7:
                    fail(f"{path}:{number}: {len(row)} fields")
                # Current leaves the supply pins through the vias from M6 down to M5
                if {row[0], row[3]} != {"M5", "M6"}:
                    continue
                try:
                    x, y = (float(row[1]), float(row[2])) if row[0] == "M6" else (float(row[4]), float(row[5]))
                    amperes = abs(float(row[6]))
                except ValueError:
                    fail(f"{path}:{number}: cannot read {row}")
                key = (round(x * 1000), round(y * 1000))
                points[key] = points.get(key, 0.0) + amperes
        if not points:
            fail(f"{path} has no current through the vias below the M6 pins")
        intakes[net] = (path, points)
    return report_path, own_pct, power_mw, intakes


def read_top_cells(run_dir, components, tiles):
    """Power of each of the top's own cells in W, and where it came from."""
    instances = os.path.join(run_dir, "power", "instances.tsv")
    placed = {name for name, *_ in components}
    if os.path.isfile(instances):
        powers = {}
        with open(instances) as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader, None)
            if not header or "instance" not in header or "total_w" not in header:
                fail(f"{instances}: header {header} has no instance and total_w")
            name_at, power_at = header.index("instance"), header.index("total_w")
            for number, row in enumerate(reader, 2):
                try:
                    name, watts = row[name_at].replace("\\", ""), float(row[power_at])
                except (IndexError, ValueError):
                    fail(f"{instances}:{number}: cannot read {row}")
                if name in tiles:
                    continue
                if name not in placed:
                    fail(f"{instances}:{number}: {name} is not placed in the DEF")
                powers[name] = watts
        return powers, f"each instance's power from {instances}"
    report_path = os.path.join(run_dir, "report.json")
    with open_text(report_path, "top sign-off report (it has no power/instances.tsv)") as handle:
        try:
            figures = json.load(handle).get("figures", {})
        except json.JSONDecodeError as error:
            fail(f"{report_path}: {error}")
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        fail(f"{report_path} has neither power/instances.tsv nor power_mw and macro_power_mw")
    watts = (float(figures["power_mw"]) - float(figures["macro_power_mw"])) / 1000.0
    logic = [name for name, master, *_ in components if name not in tiles and not PHYSICAL.match(master)]
    if not logic:
        fail("the DEF has no logic cells to spread the top's power over")
    return {name: watts / len(logic) for name in logic}, f"{watts * 1e3:.2f} mW from {report_path}, spread evenly over {len(logic)} logic cells"


PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def run(arguments):
    supply = arguments.supply
    nets = arguments.nets
    platform = arguments.platform

    # Read the kit's resistances
    # The platform's RC settings stop at M7, so M8 and M9 come from the extraction rules.
    metals, widths, cuts, lef_vias = read_tech_lef(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
    sheets, via_ohms = read_platform_rc(os.path.join(platform, "setRC.tcl"), widths)
    rules = read_sheet_resistance(os.path.join(platform, "rcx_patterns.rules"), metals)
    for metal in metals:
        if metal not in sheets and rules.get(metal, 0) > 0:
            sheets[metal] = rules[metal]
    log("sheet resistance (ohm/sq): " + ", ".join(f"{m} {sheets[m]:.3f}" for m in metals if m in sheets))
    log("cut resistance (ohm): " + ", ".join(f"{c} {via_ohms[c]:.1f}" for c in sorted(via_ohms)))

    # Read the top layout
    log(f"reading {arguments.def_path}")
    units, die, sections = def_sections(arguments.def_path, ["VIAS", "COMPONENTS", "SPECIALNETS"])
    if units != 1000:
        fail(f"{arguments.def_path}: {units} DBU per micron, not 1000")
    vias = read_def_vias(sections["VIAS"], cuts)
    components = read_components(sections["COMPONENTS"])
    special = read_special_nets(sections["SPECIALNETS"], set(nets))
    for net in nets:
        if net not in special or not special[net][0]:
            fail(f"{arguments.def_path} has no wires of {net}")
    tile_size, tile_pins = read_block_lef(arguments.tile_lef, arguments.tile_master)
    tiles = {name: (x, y, orient) for name, master, x, y, orient in components if master == arguments.tile_master}
    if not tiles:
        fail(f"{arguments.def_path} places no {arguments.tile_master}")
    log(f"die {die[2] / units:.1f} x {die[3] / units:.1f} um, {len(components):,} components; "
        + ", ".join(f"{name} {orient} at ({x / units:.3f}, {y / units:.3f})" for name, (x, y, orient) in sorted(tiles.items())))

    # Read the loads and the bumps
    tile_report, own_pct, tile_power_mw, intakes = read_tile_run(arguments.tile_run, nets, supply)
    log(f"tile's own drop {own_pct:.2f}% from {tile_report}")
    top_powers, top_source = read_top_cells(arguments.top_run, components, tiles)
    log(f"top cells: {sum(top_powers.values()) * 1e3:.2f} mW, {top_source}")
    with open_text(arguments.power, "power settings") as handle:
        try:
            power_settings = tomllib.loads(handle.read()).get("power", {})
        except tomllib.TOMLDecodeError as error:
            fail(f"{arguments.power}: {error}")
    lef_dir = os.path.join(platform, "lef")
    sizes = read_macro_sizes(sorted(os.path.join(lef_dir, name) for name in os.listdir(lef_dir)
                                    if name.startswith("asap7sc7p5t")))
    if "asap7sc7p5t" not in sizes:
        fail(f"no LEF in {lef_dir} gives the site asap7sc7p5t")
    row_height = sizes["asap7sc7p5t"][1]

    results = []
    for net in nets:
        started = time.time()
        log(f"{net}: building the grid")
        grid = Grid(net, metals, sheets, via_ohms, units)
        wires, placed_vias = special[net]
        for layer, x0, y0, x1, y1 in wires:
            if layer not in arguments.drop_layer:
                grid.add_wire(layer, x0, y0, x1, y1)
        for name, x, y in placed_vias:
            if name in vias:
                via = vias[name]
            elif name in lef_vias:
                via = via_summary(name, lef_vias[name], cuts)
            else:
                fail(f"{net}: via {name} is defined neither in the DEF nor in the technology LEF")
            if via["below"] not in arguments.drop_layer and via["above"] not in arguments.drop_layer:
                grid.add_via(via, x, y)

        # Feed the net at its bumps
        sources = power_settings.get("sources", {}).get(net)
        if not sources:
            fail(f"{arguments.power} has no sources for {net}")
        for layer, x, y in sources:
            grid.sources.append((layer, round(x * units), round(y * units)))

        tile_loads = load_tiles(grid, arguments, tiles, tile_size, tile_pins, intakes[net], tile_power_mw, supply)
        load_top_cells(grid, arguments, components, wires, top_powers, sizes, row_height, supply)

        log(f"{net}: solving")
        grid.build()
        if grid.off_wire_sources:
            fail(f"{net}: {grid.off_wire_sources} of its {len(sources)} bumps lie on no {net} wire")
        if grid.off_wire_loads:
            fail(f"{net}: {grid.off_wire_loads} load points lie on no {net} wire")
        drop = grid.solve()
        results.append(report_net(arguments, grid, drop, tiles, tile_size, tile_loads, own_pct, supply, units,
                                  len(sources), time.time() - started))

    # Print the verdict of each rail
    # Percentages go to two decimals, because the third followed the sign-off
    # runs that the estimate reads (1.404% and 1.405% on equal layouts).
    print(f"{'Rail':<5} {'Top grid':>9} {'Tile own':>9} {'Sum':>7}  Verdict")
    for result in results:
        print(f"{result['net']:<5} {result['top_pct']:8.2f}% {own_pct:8.2f}% {result['sum_pct']:6.2f}%  "
              f"{'pass' if result['passed'] else 'FAIL ' + ', '.join(result['misses'])}")
    print(f"Limits: top grid {arguments.top_limit}%, tile own {arguments.tile_limit}%, sum {arguments.sum_limit}% "
          f"of {supply} V")
    return all(result["passed"] for result in results)


def load_tiles(grid, arguments, tiles, tile_size, tile_pins, intake, tile_power_mw, supply):
    """Add each tile's pins as wires and draw its current where its own run saw it enter them."""
    net = grid.name
    if net not in tile_pins:
        fail(f"{arguments.tile_lef}: {arguments.tile_master} has no supply pin {net}")
    path, points = intake
    tile_amps = sum(points.values())
    if tile_power_mw is not None:
        if abs(tile_amps * supply * 1e3 - float(tile_power_mw)) > 0.02 * float(tile_power_mw):
            fail(f"{path} adds up to {tile_amps * supply * 1e3:.2f} mW, the tile report to {tile_power_mw} mW")
    else:
        log(f"{net}: the tile report gives no power_mw, so its current file alone sets the tile's power")
    log(f"{net}: {tile_amps * 1e3:.2f} mA a tile at {len(points):,} places on its pins, from {path}")
    local = np.array(list(points.keys()), np.int64)
    amps = np.array(list(points.values())) * arguments.scale_current
    spans = {}
    for name, (x, y, orient) in sorted(tiles.items()):
        for layer, *rect in tile_pins[net]:
            if layer not in arguments.drop_layer:
                grid.add_wire(layer, *place_rect(rect, orient, (x, y), tile_size))
        top_x, top_y = place_points(local[:, 0], local[:, 1], orient, (x, y), tile_size)
        first = len(grid.loads)
        grid.loads.extend(("M6", int(px), int(py), float(a)) for px, py, a in zip(top_x, top_y, amps))
        spans[name] = (first, len(grid.loads))
    return spans


def load_top_cells(grid, arguments, components, wires, powers, sizes, row_height, supply):
    """Draw each of the top's own cells at its middle on a rail of the net along its row edges."""
    cells, xs, ys, amps = [], [], [], []
    for name, master, x, y, orient in components:
        watts = powers.get(name, 0.0)
        if watts <= 0:
            continue
        if master not in sizes:
            fail(f"no LEF gives the size of {master} ({name})")
        if orient not in ("N", "S", "FN", "FS"):
            fail(f"{name} is turned {orient}")
        width, height = sizes[master]
        for row in range(round(height / row_height) + 1):
            cells.append(len(amps))
            xs.append(x + width // 2)
            ys.append(y + row * row_height)
        amps.append(watts / supply * arguments.scale_current)
    if not amps:
        return
    cells, xs, ys = np.array(cells), np.array(xs, np.int64), np.array(ys, np.int64)
    rails = np.array([wire[1:] for wire in wires if wire[0] == "M1"], np.int64).reshape(-1, 4)
    hits, _ = rect_hits(rails, xs, ys, 2 * grid.units)
    placed, first = np.unique(cells[hits], return_index=True)
    if len(placed) < len(amps):
        fail(f"{grid.name}: {len(amps) - len(placed)} of the top's cells with power sit on no M1 rail of {grid.name}")
    for cell, hit in zip(placed, hits[first]):
        grid.loads.append(("M1", int(xs[hit]), int(ys[hit]), amps[cell]))


def report_net(arguments, grid, drop, tiles, tile_size, tile_loads, own_pct, supply, units, bumps, seconds):
    net = grid.name
    worst = int(np.nanargmax(drop))
    layer, x, y = grid.nodes[worst]
    top_pct = drop[worst] / supply * 100.0
    where = "the spine and band"
    for name, (tx, ty, orient) in tiles.items():
        if tx <= x <= tx + tile_size[0] and ty <= y <= ty + tile_size[1]:
            where = name
    tile_worst = {name: drop[grid.load_nodes[first:last]].max() / supply * 100.0
                  for name, (first, last) in tile_loads.items()}
    worst_tile = max(tile_worst, key=tile_worst.get)
    tile_amps = sum(grid.current[grid.load_nodes[first:last]].sum() for first, last in tile_loads.values())
    total = grid.current.sum()
    log(f"{net}: {grid.count:,} nodes, {len(grid.rows):,} resistors, {bumps} bumps, {total * 1e3:.1f} mA "
        f"({tile_amps * 1e3:.1f} mA in {len(tiles)} tiles), residual {grid.residual:.1e}, {seconds:.0f} s")
    log(f"{net}: worst top-grid drop {drop[worst] * 1e3:.1f} mV ({top_pct:.2f}%) at ({x / units:.3f}, {y / units:.3f}) "
        f"on {grid.metals[layer]} in {where}")
    layers = [(grid.metals[index], np.nanmax(drop[grid.nodes[:, 0] == index]))
              for index in np.unique(grid.nodes[:, 0]) if np.isfinite(drop[grid.nodes[:, 0] == index]).any()]
    log(f"{net}: worst by layer " + ", ".join(f"{metal} {value * 1e3:.1f} mV" for metal, value in reversed(layers)))
    log(f"{net}: worst at a tile's pins {tile_worst[worst_tile]:.2f}% in {worst_tile}; "
        + ", ".join(f"{name} {pct:.2f}%" for name, pct in sorted(tile_worst.items())))
    sum_pct = top_pct + own_pct
    misses = []
    if top_pct > arguments.top_limit:
        misses.append(f"top grid {top_pct:.2f}% over {arguments.top_limit}%")
    if own_pct > arguments.tile_limit:
        misses.append(f"tile own {own_pct:.2f}% over {arguments.tile_limit}%")
    if sum_pct > arguments.sum_limit:
        misses.append(f"sum {sum_pct:.2f}% over {arguments.sum_limit}%")
    for miss in misses:
        log(f"{net}: miss: {miss}")
    return {"net": net, "top_pct": top_pct, "sum_pct": sum_pct, "passed": not misses, "misses": misses}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the top")
    parser.add_argument("--tile-lef", required=True, help="abstract of the hardened tile")
    parser.add_argument("--tile-run", required=True, help="the tile's sign-off run folder")
    parser.add_argument("--top-run", required=True, help="the top's sign-off run folder")
    parser.add_argument("--power", required=True, help="sign-off power settings with the bump sources")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    parser.add_argument("--tile-master", default="link_tile")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the typical corner in V")
    parser.add_argument("--top-limit", type=float, default=2.2)
    parser.add_argument("--tile-limit", type=float, default=0.8)
    parser.add_argument("--sum-limit", type=float, default=3.0)
    parser.add_argument("--scale-current", type=float, default=1.0, help="multiply every load")
    parser.add_argument("--drop-layer", action="append", default=[], help="leave out the wires and vias of a metal")
    arguments = parser.parse_args()
    start = time.time()
    try:
        passed = run(arguments)
    except CheckError as error:
        log(f"FAIL cannot run: {error}")
        return 1
    log(f"{'PASS' if passed else 'FAIL'} in {time.time() - start:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
