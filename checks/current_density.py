#!/usr/bin/env python3
"""Worst DC current per um of width on the top's M5 to M9 supply straps, from a strap-level resistor model."""

import argparse
import bisect
import csv
import os
import re
import sys

# one thread, as every check outside the layout lane
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

import numpy as np

NETS = ("VDD", "VSS")
STRAP_LAYERS = ("M5", "M6", "M7", "M8", "M9")
KIT_LAYERS = ("M5", "M6", "M7")
UPPER_LAYERS = ("M7", "M8", "M9")
SHEET_OHM = 0.401
SUPPLY_V = 0.7
LIMIT = 1.28
DENSITY_LIMIT = 2.0

# cut layer: metal below, metal above
CUTS = {"V4": ("M4", "M5"), "V5": ("M5", "M6"), "V6": ("M6", "M7"), "V7": ("M7", "M8"), "V8": ("M8", "M9")}

# The SRAM's figure in the sign-off drop analysis of run R14 (3.0 mW from its
# Liberty plus the 6 mW the requirements count), not in the figures table.
SRAM_MW = 8.99

SHOWN = 5


class ModelError(Exception):
    pass


# DEF reading

SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "NONDEFAULTRULES", "STYLES", "REGIONS", "COMPONENTMASKSHIFT",
                    "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "NETS", "SCANCHAINS", "GROUPS"}
COMPONENT = re.compile(r"- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) "
                       r"(N|S|E|W|FN|FS|FE|FW)| \+ UNPLACED)? ;")
NET_HEADER = re.compile(r"- (\S+)(?: \( \S+ \S+ \))*(?: \+ USE \w+)?( ;)?")
ROUTE = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (\S+) (\d+)((?: \+ (?:SHAPE|MASK|STYLE) \w+)*) "
                   r"\( (-?\d+) (-?\d+) \)(?: \( (-?\d+|\*) (-?\d+|\*) \)| (\S+))( ;)?")


def parse_via(statement):
    words = statement.split()
    name = words[1]
    if "VIARULE" in words:
        at = words.index("LAYERS")
        bottom, cut, top = words[at + 1:at + 4]
        rows, columns = 1, 1
        if "ROWCOL" in words:
            at = words.index("ROWCOL")
            rows, columns = int(words[at + 1]), int(words[at + 2])
        at = words.index("CUTSIZE")
        size_x, size_y = int(words[at + 1]), int(words[at + 2])
        spacing_x, spacing_y = 0, 0
        if "CUTSPACING" in words:
            at = words.index("CUTSPACING")
            spacing_x, spacing_y = int(words[at + 1]), int(words[at + 2])
        extent = (columns * size_x + (columns - 1) * spacing_x, rows * size_y + (rows - 1) * spacing_y)
        return name, (bottom, cut, top, rows * columns, extent)
    layers = [words[at + 1] for at, word in enumerate(words) if word in ("RECT", "POLYGON")]
    if not layers:
        raise ModelError(f"via {name} has neither a rule nor shapes")
    cut_layers = sorted({layer for layer in layers if re.fullmatch(r"V\d+", layer)})
    metal_layers = sorted({layer for layer in layers if re.fullmatch(r"M\d+", layer)}, key=lambda l: int(l[1:]))
    if len(cut_layers) != 1 or len(metal_layers) != 2:
        raise ModelError(f"via {name}: cannot tell its cut layer from {sorted(set(layers))}")
    cut = cut_layers[0]
    corners = [[int(word) for word in re.findall(r"-?\d+", rect)]
               for rect in re.findall(rf"RECT {cut} (\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))", statement)]
    extent = (0, 0)
    if corners:
        xs = [value for corner in corners for value in corner[0::2]]
        ys = [value for corner in corners for value in corner[1::2]]
        extent = (max(xs) - min(xs), max(ys) - min(ys))
    return name, (metal_layers[0], cut, metal_layers[1], layers.count(cut), extent)


def read_def(path, masters):
    layout = {"units": None, "die": None, "components": [], "wires": [], "vias": []}
    via_rules = {}
    section = None
    statement = ""
    net = None
    seen = set()
    with open(path) as lines:
        for number, raw in enumerate(lines, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue

            if section in SKIPPED_SECTIONS:
                if line == f"END {section}":
                    section = None
                continue

            if section == "VIAS":
                if line == "END VIAS":
                    section = None
                    continue
                statement = f"{statement} {line}".strip()
                if statement.endswith(";"):
                    try:
                        name, rule = parse_via(statement)
                    except (ValueError, IndexError):
                        raise ModelError(f"{path}:{number}: unparsed via definition {statement!r}")
                    via_rules[name] = rule
                    statement = ""
                continue

            if section == "COMPONENTS":
                if line == "END COMPONENTS":
                    section = None
                    seen.add("COMPONENTS")
                    if "SPECIALNETS" in seen:
                        break
                    continue
                match = COMPONENT.fullmatch(line)
                if not match:
                    raise ModelError(f"{path}:{number}: unparsed component {line!r}")
                name, master, x, y, orient = match.groups()
                if master in masters:
                    layout["components"].append((name, master, None if x is None else (int(x), int(y), orient)))
                continue

            if section == "SPECIALNETS":
                if line == "END SPECIALNETS":
                    section = None
                    seen.add("SPECIALNETS")
                    if "COMPONENTS" in seen:
                        break
                    continue
                if line.startswith("-"):
                    match = NET_HEADER.fullmatch(line)
                    if not match:
                        raise ModelError(f"{path}:{number}: unparsed special net {line!r}")
                    net = match.group(1)
                    continue
                if re.fullmatch(r"\+ USE \w+( ;)?|;", line):
                    continue
                match = ROUTE.fullmatch(line)
                if not match or net is None:
                    raise ModelError(f"{path}:{number}: unparsed special wiring {line!r}")
                layer, width, options, x, y, x2, y2, via, _ = match.groups()
                x, y = int(x), int(y)
                if via is not None:
                    if via not in via_rules:
                        raise ModelError(f"{path}:{number}: via {via} is not defined in the DEF")
                    bottom, cut, top, cuts, extent = via_rules[via]
                    if cut in CUTS:
                        if (bottom, top) != CUTS[cut][:2]:
                            raise ModelError(f"{path}:{number}: via {via} joins {bottom} and {top} through {cut}")
                        layout["vias"].append((net, cut, x, y, cuts, number, extent))
                    continue
                x2 = x if x2 == "*" else int(x2)
                y2 = y if y2 == "*" else int(y2)
                if layer in STRAP_LAYERS and "DRCFILL" not in options:
                    layout["wires"].append((net, layer, x, y, x2, y2, int(width), number))
                continue

            words = line.split()
            if words[0] in SKIPPED_SECTIONS or words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                section = words[0]
                statement = ""
                net = None
            elif words[0] == "UNITS":
                layout["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = points[0::2], points[1::2]
                layout["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "END" and words[1:] == ["DESIGN"]:
                break

    for part in ("COMPONENTS", "SPECIALNETS"):
        if part not in seen:
            raise ModelError(f"{path}: no complete {part} section")
    if not layout["units"] or not layout["die"]:
        raise ModelError(f"{path}: no UNITS or DIEAREA")
    return layout


def lef_size(path, macro):
    inside = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
                return float(words[1]), float(words[3])
            elif inside and words[:2] == ["END", macro]:
                break
    raise ModelError(f"{path}: no SIZE for macro {macro}")


def read_figures(path, rows):
    found = {}
    with open(path, newline="") as table:
        for record in csv.reader(table):
            if len(record) == 3 and (record[0], record[1]) in rows:
                found[(record[0], record[1])] = float(record[2])
    missing = [",".join(row) for row in rows if row not in found]
    if missing:
        raise ModelError(f"{path}: no row {', '.join(missing)}")
    return [found[row] for row in rows]


def read_sources(path):
    points = {net: [] for net in NETS}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 4 or words[0] not in NETS or words[1] != "M9":
                raise ModelError(f"{path}:{number}: expected 'VDD|VSS M9 X Y', got {line.strip()!r}")
            try:
                points[words[0]].append((float(words[2]), float(words[3])))
            except ValueError:
                raise ModelError(f"{path}:{number}: unparsed coordinates {line.strip()!r}")
    for net in NETS:
        if not points[net]:
            raise ModelError(f"{path}: no source points on {net}")
    return points


def lef_widths(path, layers):
    widths = {}
    layer = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["END"] and words[1:] == [layer]:
                layer = None
            elif layer in layers and layer not in widths and re.fullmatch(r"WIDTH [\d.]+ ;", " ".join(words)):
                widths[layer] = float(words[1])
    missing = [layer for layer in layers if layer not in widths]
    if missing:
        raise ModelError(f"{path}: no default WIDTH for {', '.join(missing)}")
    return widths


def kit_resistance(rc_path, tech_lef):
    """Sheet resistance of M5 to M7 and ohm per cut of V4 to V8, as the layout tool's RC file gives them."""
    per_um, per_cut = {}, {}
    with open(rc_path) as lines:
        for number, line in enumerate(lines, 1):
            match = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\w+)\s+-resistance\s+(\S+)", line)
            if not match:
                continue
            kind, layer, value = match.groups()
            try:
                (per_um if kind == "layer" else per_cut)[layer] = float(value)
            except ValueError:
                raise ModelError(f"{rc_path}:{number}: unparsed resistance {value!r}")
    missing = [layer for layer in KIT_LAYERS if layer not in per_um] + [cut for cut in CUTS if cut not in per_cut]
    if missing:
        raise ModelError(f"{rc_path}: no resistance for {', '.join(missing)}")

    # The file gives kohm per um of a minimum-width wire and kohm per cut.
    widths = lef_widths(tech_lef, KIT_LAYERS)
    sheet = {layer: 1000 * per_um[layer] * widths[layer] for layer in KIT_LAYERS}
    cut_ohm = {cut: 1000 * per_cut[cut] for cut in CUTS}

    # The M7 to M9 limit rests on sign-off's 0.401 ohm/sq, so the kit's M7
    # must give the same figure for the lower layers to share its resistivity.
    if abs(sheet["M7"] / SHEET_OHM - 1) > 0.005:
        raise ModelError(f"{rc_path}: M7 gives {sheet['M7']:.4f} ohm/sq, not the {SHEET_OHM} ohm/sq "
                         f"of the M7 to M9 limit")
    sheet.update({layer: SHEET_OHM for layer in UPPER_LAYERS})
    return sheet, cut_ohm


def layer_limits(sheet):
    """Limit per layer in mA/um at DENSITY_LIMIT MA/cm2, with one resistivity for every layer."""
    upper_nm = 100 * LIMIT / DENSITY_LIMIT
    resistivity = SHEET_OHM * upper_nm
    thickness = {layer: resistivity / sheet[layer] for layer in STRAP_LAYERS}
    limits = {layer: DENSITY_LIMIT * thickness[layer] / 100 for layer in STRAP_LAYERS}
    limits.update({layer: LIMIT for layer in UPPER_LAYERS})
    return resistivity, thickness, limits


# pads

def find_pads(sources, die):
    """Pads from the source points: a run of points every micron along a strap
    spans the pad's height, and the columns sit at the row pitch, centred on
    the die like the rows."""
    runs = []
    for net, points in sources.items():
        by_strap = {}
        for x, y in points:
            by_strap.setdefault(round(x, 3), []).append(y)
        for x, ys in by_strap.items():
            ys.sort()
            start = ys[0]
            for previous, y in zip(ys, ys[1:] + [None]):
                if y is None or y - previous > 1.5:
                    runs.append((net, x, start, previous))
                    start = y
    heights = {round(high - low, 3) for _, _, low, high in runs}
    if len(heights) != 1:
        raise ModelError(f"source runs of unequal height {sorted(heights)} um, cannot find the pads")
    size = heights.pop()
    rows = sorted({round((low + high) / 2, 3) for _, _, low, high in runs})
    if len(rows) < 2:
        raise ModelError("sources on fewer than two bump rows, cannot find the bump pitch")
    steps = {round(b - a, 3) for a, b in zip(rows, rows[1:])}
    if len(steps) != 1:
        raise ModelError(f"bump rows at uneven steps {sorted(steps)} um")
    pitch = steps.pop()
    centre_x = (die[0] + die[2]) / 2

    # both lattices, on the centre or half a pitch off it, and keep the one
    # that puts every pad's straps under its footprint
    pads = {}
    for shift in (0.0, 0.5):
        pads = {}
        for net, x, low, high in runs:
            column = round((x - centre_x) / pitch - shift) + shift
            site = (net, round(centre_x + column * pitch, 3), round((low + high) / 2, 3))
            pads.setdefault(site, []).append(x)
        if all(abs(x - site[1]) <= size / 2 for site, xs in pads.items() for x in xs):
            break
    else:
        raise ModelError("source straps fit no bump lattice centred on the die")
    return size, pitch, pads


# model

class Strap:
    def __init__(self, net, layer, vertical, centre, low, high, width):
        self.net, self.layer, self.vertical = net, layer, vertical
        self.centre, self.low, self.high, self.width = centre, low, high, width
        self.positions = set()
        self.landings = []

    def point(self, along):
        return (self.centre, along) if self.vertical else (along, self.centre)


def build_straps(wires):
    lines = {}
    for net, layer, x1, y1, x2, y2, width, number in wires:
        if width <= 0:
            raise ModelError(f"DEF line {number}: {layer} wire of {net} without a width")
        if x1 == x2:
            key = (net, layer, True, x1)
            span = (min(y1, y2), max(y1, y2))
        elif y1 == y2:
            key = (net, layer, False, y1)
            span = (min(x1, x2), max(x1, x2))
        else:
            raise ModelError(f"DEF line {number}: diagonal {layer} wire of {net}")
        lines.setdefault(key, []).append((span[0], span[1], width, number))
    straps = {}
    for (net, layer, vertical, centre), spans in lines.items():
        spans.sort()
        merged = []
        for low, high, width, number in spans:
            if merged and low <= merged[-1][1]:
                if width != merged[-1][2]:
                    raise ModelError(f"DEF line {number}: overlapping {layer} wires of {net} of different widths")
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high, width])
        for low, high, width in merged:
            straps.setdefault((net, layer), []).append(Strap(net, layer, vertical, centre, low, high, width))
    for group in straps.values():
        group.sort(key=lambda strap: (strap.centre, strap.low))
    return straps


class StrapIndex:
    def __init__(self, straps):
        self.groups = {}
        for key, group in straps.items():
            widest = max(strap.width for strap in group)
            self.groups[key] = ([strap.centre for strap in group], group, widest)

    def find(self, net, layer, x, y):
        """The strap of the net on the layer under the point, and the point's place along it."""
        if (net, layer) not in self.groups:
            return None, None
        centres, group, widest = self.groups[net, layer]
        vertical = group[0].vertical
        across, along = (x, y) if vertical else (y, x)
        start = bisect.bisect_left(centres, across - widest / 2)
        stop = bisect.bisect_right(centres, across + widest / 2)
        for strap in group[start:stop]:
            if abs(across - strap.centre) <= strap.width / 2 \
                    and strap.low - strap.width / 2 <= along <= strap.high + strap.width / 2:
                return strap, min(max(along, strap.low), strap.high)
        return None, None


class Network:
    def __init__(self, net):
        self.net = net
        self.nodes = {}
        self.places = []
        self.edges = []
        self.fixed = set()
        self.tile_points = []
        self.stack_points = []

    def node(self, strap, along):
        key = (id(strap), along)
        if key not in self.nodes:
            self.nodes[key] = len(self.nodes)
            self.places.append((strap, along))
            strap.positions.add(along)
        return self.nodes[key]


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def outlines(layout, master, size):
    units = layout["units"]
    found = []
    for name, component_master, place in layout["components"]:
        if component_master != master:
            continue
        if place is None:
            raise ModelError(f"{master} {name} is not placed")
        x, y, orient = place
        width, height = round(size[0] * units), round(size[1] * units)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        found.append((name, (x, y, x + width, y + height)))
    if not found:
        raise ModelError(f"no {master} instance in the DEF")
    return found


def build_network(net, straps, index, vias, sources, units, sheet, cut_ohm, tiles):
    network = Network(net)

    def where(x, y):
        return f"({x / units:.3f}, {y / units:.3f})"

    # strap-to-strap vias
    for via_net, cut, x, y, cuts, number, extent in vias:
        if via_net != net or cut == "V4":
            continue
        lower, upper = CUTS[cut]
        low_strap, low_along = index.find(net, lower, x, y)

        # A V6 cut over a tile stands on the tile's own M6 pin, which the
        # top's DEF does not hold, so it is where the tile draws its current.
        if cut == "V6" and low_strap is None:
            if not any(inside(box, x, y) for _, box in tiles):
                raise ModelError(f"DEF line {number}: V6 via of {net} at {where(x, y)} has no M6 strap")
            strap, along = index.find(net, "M7", x, y)
            if strap is None:
                raise ModelError(f"DEF line {number}: V6 via of {net} at {where(x, y)} has no M7 strap")
            network.tile_points.append((x, y, network.node(strap, along), cut_ohm["V6"] / cuts))
            continue

        ends = []
        for layer, strap, along in ((lower, low_strap, low_along), (upper, *index.find(net, upper, x, y))):
            if strap is None:
                raise ModelError(f"DEF line {number}: {cut} via of {net} at {where(x, y)} has no {layer} strap")
            ends.append(network.node(strap, along))
            half = (extent[1] if strap.vertical else extent[0]) / 2
            strap.landings.append((along - half, along + half))
        network.edges.append((ends[0], ends[1], cut_ohm[cut] / cuts, None, None, None))

    # load points below the M5 straps, the V4 cuts of the stacks from the
    # rails and from the SRAMs' M4 pins
    for via_net, cut, x, y, cuts, number, extent in vias:
        if via_net != net or cut != "V4":
            continue
        strap, along = index.find(net, "M5", x, y)
        if strap is None:
            raise ModelError(f"DEF line {number}: V4 via of {net} at {where(x, y)} has no M5 strap")
        network.stack_points.append((x, y, network.node(strap, along), cut_ohm["V4"] / cuts))

    # bumps
    for x, y in sources:
        strap, along = index.find(net, "M9", round(x * units), round(y * units))
        if strap is None:
            raise ModelError(f"source point of {net} at ({x:.3f}, {y:.3f}) has no M9 strap")
        network.fixed.add(network.node(strap, along))

    # strap segments between neighbouring nodes
    for layer in STRAP_LAYERS:
        for strap in straps.get((net, layer), []):
            positions = sorted(strap.positions)
            for low, high in zip(positions, positions[1:]):
                length = (high - low) / units
                resistance = sheet[layer] * length / (strap.width / units)
                network.edges.append((network.nodes[id(strap), low], network.nodes[id(strap), high],
                                      resistance, strap, low, high))
    return network


def connected_to_fixed(count, a, b, fixed):
    parent = list(range(count))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second in zip(a.tolist(), b.tolist()):
        r1, r2 = root(first), root(second)
        if r1 != r2:
            parent[r1] = r2
    fed = {root(node) for node in fixed.tolist()}
    return np.array([root(node) in fed for node in range(count)])


def solve(count, a, b, conductance, fixed, load):
    """Drop at every node, zero at the bumps, by a conjugate-gradient loop with a diagonal preconditioner."""
    unknown = ~fixed
    size = int(unknown.sum())
    index = np.full(count, -1)
    index[unknown] = np.arange(size)
    diagonal = (np.bincount(a, conductance, count) + np.bincount(b, conductance, count))[unknown]
    inner = unknown[a] & unknown[b]
    ia, ib, gi = index[a[inner]], index[b[inner]], conductance[inner]

    def product(x):
        return diagonal * x - np.bincount(ia, gi * x[ib], size) - np.bincount(ib, gi * x[ia], size)

    rhs = load[unknown]
    x = np.zeros(size)
    residual = rhs.copy()
    z = residual / diagonal
    direction = z.copy()
    rz = residual @ z
    target = 1e-12 * np.linalg.norm(rhs)
    for iteration in range(1, 50 * size + 1):
        q = product(direction)
        step = rz / (direction @ q)
        x += step * direction
        residual -= step * q
        if np.linalg.norm(residual) <= target:
            break
        z = residual / diagonal
        rz, previous = residual @ z, rz
        direction = z + (rz / previous) * direction
    else:
        raise ModelError(f"the solve did not converge in {iteration} iterations")
    drop = np.zeros(count)
    drop[unknown] = x
    return drop, iteration


def analyse(network, loads_by_node):
    count = len(network.nodes)
    a = np.array([edge[0] for edge in network.edges])
    b = np.array([edge[1] for edge in network.edges])
    resistance = np.array([edge[2] for edge in network.edges])
    if (resistance <= 0).any():
        raise ModelError(f"{network.net}: a zero-length segment or via")
    conductance = 1.0 / resistance
    fixed = np.zeros(count, bool)
    fixed[list(network.fixed)] = True
    load = np.zeros(count)
    for node, current in loads_by_node.items():
        load[node] += current

    # Straps with no path to a bump carry nothing, so they are held at zero;
    # any load on them is an error.
    fed = connected_to_fixed(count, a, b, np.flatnonzero(fixed))
    if (load[~fed] > 0).any():
        raise ModelError(f"{network.net}: {int((load[~fed] > 0).sum())} loaded nodes have no path to a bump")
    floating = int((~fed).sum())
    drop, iterations = solve(count, a, b, conductance, fixed | ~fed, load)

    current = (drop[b] - drop[a]) * conductance
    from_bumps = np.zeros(count)
    np.add.at(from_bumps, a, -current)
    np.add.at(from_bumps, b, current)
    supplied = -from_bumps[fixed].sum()
    if abs(supplied - load.sum()) > 1e-6 * load.sum():
        raise ModelError(f"{network.net}: bumps supply {supplied:.4f} mA against {load.sum():.4f} mA of load")
    return drop, current, -from_bumps, iterations, floating, supplied


def format_point(x, y):
    return f"({x:.3f}, {y:.3f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--sources", required=True, help="bump source points, NET M9 X Y")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF, for each layer's default width")
    parser.add_argument("--rc-file", required=True, help="the kit's set_layer_rc script")
    parser.add_argument("--figures", required=True, help="the run table, name,figure,value")
    parser.add_argument("--top", default="taree_sdm.vt", help="configuration whose power_mw is the total")
    parser.add_argument("--tile", default="sdm_tile.vt", help="configuration whose power_mw is one tile")
    parser.add_argument("--tile-master", default="sdm_tile")
    parser.add_argument("--sram-master", default="fakeram_256x128")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    if os.path.exists(args.report):
        os.remove(args.report)
    try:
        lines, passed = check(args)
    except (ModelError, OSError) as error:
        print(f"ERROR current density: {error}", file=sys.stderr)
        return 2
    temporary = args.report + ".part"
    with open(temporary, "w") as out:
        out.write("\n".join(lines) + "\n")
    os.replace(temporary, args.report)
    print("\n".join(lines))
    return 0 if passed else 1


def check(args):
    layout = read_def(args.def_file, {args.tile_master, args.sram_master})
    units = layout["units"]
    total_mw, tile_mw = read_figures(args.figures, [(args.top, "power_mw"), (args.tile, "power_mw")])
    sources = read_sources(args.sources)
    tiles = outlines(layout, args.tile_master, lef_size(args.tile_lef, args.tile_master))
    srams = outlines(layout, args.sram_master, lef_size(args.sram_lef, args.sram_master))
    for layer in STRAP_LAYERS:
        for net in NETS:
            if not any(wire[0] == net and wire[1] == layer for wire in layout["wires"]):
                raise ModelError(f"{args.def_file}: no {layer} strap on {net}")
    for cut in CUTS:
        for net in NETS:
            if not any(via[0] == net and via[1] == cut for via in layout["vias"]):
                raise ModelError(f"{args.def_file}: no {cut} via on {net}")

    sheet, cut_ohm = kit_resistance(args.rc_file, args.tech_lef)
    resistivity, thickness, limits = layer_limits(sheet)

    straps = build_straps(layout["wires"])
    index = StrapIndex(straps)
    pad_size, pitch, pads = find_pads(sources, [value / units for value in layout["die"]])
    rest_mw = total_mw - len(tiles) * tile_mw - len(srams) * SRAM_MW
    if rest_mw < 0:
        raise ModelError(f"tiles and SRAMs take more than the total of {total_mw} mW")

    lines = [
        f"layout {args.def_file}",
        f"loads at {SUPPLY_V} V: {len(tiles)} tiles at {tile_mw:.3f} mW ({args.tile}), "
        f"{len(srams)} SRAMs at {SRAM_MW:.2f} mW, the rest {rest_mw:.3f} mW of {total_mw:.3f} mW ({args.top})",
        f"bumps: {len(pads)} pads of {pad_size:.1f} um at {pitch:.1f} um",
        f"limits at {DENSITY_LIMIT:.0f} MA/cm2, one resistivity of {resistivity / 10:.3f} uohm cm "
        f"({SHEET_OHM} ohm/sq at {thickness['M7']:.1f} nm), sheet from {args.rc_file}:",
        *(f"  {layer}  {sheet[layer]:.4f} ohm/sq  {thickness[layer]:5.1f} nm  {limits[layer]:.3f} mA/um"
          for layer in STRAP_LAYERS),
        "cuts: " + ", ".join(f"{cut} {cut_ohm[cut]:.1f}" for cut in CUTS) + " ohm each",
        "",
    ]
    segments = []
    exits = []
    pad_lines = []
    drops = []
    for net in NETS:
        network = build_network(net, straps, index, layout["vias"], sources[net], units, sheet, cut_ohm, tiles)

        # loads by outline: a tile at the V6 cuts over it, an SRAM at the V4
        # cuts on its M4 pins, the rest at the V4 cuts of the rail stacks
        loads = {}
        feeds = []
        for name, box in tiles:
            points = [point for point in network.tile_points if inside(box, point[0], point[1])]
            if not points:
                raise ModelError(f"{net}: no V6 via over tile {name}")
            feeds.append(("tile", name, points, tile_mw))
        for point in network.stack_points:
            for name, box in tiles:
                if inside(box, point[0], point[1]):
                    raise ModelError(f"{net}: V4 via at {format_point(point[0] / units, point[1] / units)} "
                                     f"over tile {name}")
        claimed = set()
        for name, box in srams:
            points = [point for point in network.stack_points if inside(box, point[0], point[1])]
            if not points:
                raise ModelError(f"{net}: no V4 via over SRAM {name}")
            feeds.append(("sram", name, points, SRAM_MW))
            claimed.update(id(point) for point in points)
        spine = [point for point in network.stack_points if id(point) not in claimed]
        if not spine:
            raise ModelError(f"{net}: no V4 via in the spine")
        feeds.append(("spine", "rest", spine, rest_mw))
        point_current = {}
        for kind, name, points, power in feeds:
            share = power / SUPPLY_V / len(points)
            for point in points:
                loads[point[2]] = loads.get(point[2], 0.0) + share
                point_current[point] = point_current.get(point, 0.0) + share
        feed_counts = {kind: sum(len(points) for k, _, points, _ in feeds if k == kind)
                       for kind in ("tile", "sram", "spine")}

        drop, current, bump_current, iterations, floating, supplied = analyse(network, loads)

        # worst drop at a load point, its own via included
        worst_drop, worst_at = -1.0, None
        for point, share in point_current.items():
            value = drop[point[2]] + share * point[3]
            if value > worst_drop:
                worst_drop, worst_at = value, point
        drops.append(worst_drop)
        lines.append(f"{net}: {len(network.nodes)} nodes, {len(network.edges)} resistors, "
                     f"{len(network.fixed)} bump points, {floating} nodes on unfed straps, "
                     f"{iterations} iterations, {supplied:.2f} mA")
        lines.append(f"{net}: load points {feed_counts['tile']} over tiles (V6), "
                     f"{feed_counts['sram']} over SRAMs (V4), {feed_counts['spine']} in the spine (V4); worst drop {worst_drop:.2f} mV at "
                     f"{format_point(worst_at[0] / units, worst_at[1] / units)}")

        # An M9 segment inside its own pad runs between bump points, which
        # stand for a via array over the whole strap, so it is left out.
        half = pad_size / 2
        pad_boxes = [(cx - half, cy - half, cx + half, cy + half) for pad_net, cx, cy in pads if pad_net == net]
        under_pads = 0
        for edge, flow in zip(network.edges, current):
            strap = edge[3]
            if strap is None:
                continue
            if strap.layer == "M9":
                first = [value / units for value in strap.point(edge[4])]
                second = [value / units for value in strap.point(edge[5])]
                if any(inside(box, *first) and inside(box, *second) for box in pad_boxes):
                    under_pads = max(under_pads, abs(flow) / (strap.width / units))
                    continue
            segments.append((abs(flow) / (strap.width / units), abs(flow), strap, edge[4], edge[5]))
        lines.append(f"{net}: M9 inside the pads, left out, at most {under_pads:.3f} mA/um")

        # pad exits on the M8 and M9 straps under each pad
        half = pad_size / 2
        exit_edges = [(edge, flow) for edge, flow in zip(network.edges, current)
                      if edge[3] is not None and edge[3].layer in ("M8", "M9")]
        for pad_net, cx, cy in pads:
            if pad_net != net:
                continue
            box = (cx - half, cy - half, cx + half, cy + half)
            bump = sum(bump_current[node] for node in network.fixed
                       if inside(box, *(value / units for value in network.places[node][0].point(network.places[node][1]))))
            pad_exits = []
            for edge, flow in exit_edges:
                strap = edge[3]
                centre = strap.centre / units
                if not (box[0] <= centre <= box[2] if strap.vertical else box[1] <= centre <= box[3]):
                    continue
                first = [value / units for value in strap.point(edge[4])]
                second = [value / units for value in strap.point(edge[5])]
                if inside(box, *first) != inside(box, *second):
                    pad_exits.append((abs(flow) / (strap.width / units), abs(flow), strap, edge[4], edge[5]))
            if not pad_exits:
                raise ModelError(f"{net}: the pad at {format_point(cx, cy)} has no M8 or M9 exit")
            exits.extend((*item, (net, cx, cy)) for item in pad_exits)
            pad_lines.append(((net, cx, cy), bump, pad_exits))
        lines.append("")

    def over(strap, low, high):
        x, y = strap.point((low + high) / 2)
        for name, box in srams + tiles:
            if inside(box, x, y):
                return name
        return "spine"

    heading = f"{'layer':<6}{'net':<5}{'segment, um':<42}{'mA':>8}{'width um':>10}{'mA/um':>8}{'limit':>8}  over"

    def row(item):
        density, flow, strap, low, high = item
        return (f"{strap.layer:<6}{strap.net:<5}{describe(strap, low, high, units):<42}{flow:>8.3f}"
                f"{strap.width / units:>10.3f}{density:>8.3f}{limits[strap.layer]:>8.3f}  {over(strap, low, high)}")

    lines.append("worst segments by layer, each against its own limit in mA/um")
    lines.append(heading)
    worst = {}
    for layer in STRAP_LAYERS:
        ranked = sorted((item for item in segments if item[2].layer == layer), key=lambda item: -item[0])
        if not ranked:
            raise ModelError(f"no {layer} segment in the model")
        worst[layer] = ranked[0][0]
        lines.extend(row(item) for item in ranked[:SHOWN])
    lines.append("")

    # M5 and M6 by outline, so that the spine shows beside the SRAMs
    lines.append("worst M5 and M6 segment over each SRAM and in the spine")
    lines.append(heading)
    for layer in ("M5", "M6"):
        by_place = {}
        for item in segments:
            if item[2].layer == layer:
                place = over(item[2], item[3], item[4])
                if place not in by_place or item[0] > by_place[place][0]:
                    by_place[place] = item
        for name, _ in srams:
            if name not in by_place:
                raise ModelError(f"no {layer} segment over SRAM {name}")
        if "spine" not in by_place:
            raise ModelError(f"no {layer} segment in the spine")
        lines.extend(row(by_place[name]) for name in [name for name, _ in srams] + ["spine"])
    lines.append("")

    # A via is one node at its centre, so a short segment between two vias
    # can lie under the cuts of one of them, where the current is already
    # leaving the strap. The verdict counts those segments as before.
    def in_landing(strap, low, high):
        return any(start <= low and high <= end for start, end in strap.landings)

    lines.append("worst segment by layer outside the via landings, for reference")
    lines.append(heading)
    for layer in STRAP_LAYERS:
        ranked = sorted((item for item in segments if item[2].layer == layer), key=lambda item: -item[0])
        outside = next((item for item in ranked if not in_landing(*item[2:])), None)
        if outside is None:
            raise ModelError(f"no {layer} segment outside the via landings")
        lines.append(row(outside))
    lines.append("")

    lines.append("worst pad exits, the M8 and M9 segments that cross a pad's edge")
    lines.append(f"{'layer':<6}{'net':<5}{'segment, um':<42}{'mA':>8}{'width um':>10}{'mA/um':>8}  pad centre")
    ranked = sorted(exits, key=lambda item: -item[0])
    for density, flow, strap, low, high, (net, cx, cy) in ranked[:SHOWN]:
        lines.append(f"{strap.layer:<6}{net:<5}{describe(strap, low, high, units):<42}"
                     f"{flow:>8.3f}{strap.width / units:>10.3f}{density:>8.3f}  {format_point(cx, cy)}")
    worst["pad exit"] = ranked[0][0]

    lines.append("")
    lines.append("worst pads; the current that is not out over M8 and M9 goes down to M7 inside the pad")
    lines.append(f"{'net':<5}{'pad centre, um':<22}{'bump mA':>9}{'M8, M9 mA':>11}{'worst end':>11}{'mA/um':>8}")
    ranked_pads = sorted(pad_lines, key=lambda item: -max(end[0] for end in item[2]))
    for (net, cx, cy), bump, pad_exits in ranked_pads[:SHOWN]:
        out = sum(item[1] for item in pad_exits)
        top = max(pad_exits, key=lambda item: item[0])
        lines.append(f"{net:<5}{format_point(cx, cy):<22}{bump:>9.2f}{out:>11.2f}{100 * top[1] / bump:>10.1f}%"
                     f"{top[0]:>8.3f}")

    largest = max(pad_lines, key=lambda item: item[1])
    mean = sum(item[1] for item in pad_lines) / len(pad_lines)
    lines.append(f"bump current: {mean:.2f} mA on average, at most {largest[1]:.2f} mA at "
                 f"{largest[0][0]} {format_point(largest[0][1], largest[0][2])}")

    # the busiest M9 strap of the worst pad, which the fault run narrows
    (net, cx, cy), bump, pad_exits = ranked_pads[0]
    by_strap = {}
    for density, flow, strap, low, high in pad_exits:
        if strap.layer == "M9":
            by_strap[strap.centre] = by_strap.get(strap.centre, 0.0) + flow
    if not by_strap:
        raise ModelError(f"the worst pad at {format_point(cx, cy)} has no M9 exit")
    busiest = max(by_strap, key=by_strap.get)
    _, _, strap, _, _ = max(pad_exits, key=lambda item: item[0])
    lines.append(f"worst pad: {net} at {format_point(cx, cy)}, worst end on {strap.layer} "
                 f"{'x' if strap.vertical else 'y'} {strap.centre / units:.3f} ({strap.width / units:.3f} um wide), "
                 f"busiest M9 strap at x {busiest / units:.3f}")
    lines.append(f"worst drop of the model: VDD {drops[0]:.2f} mV, VSS {drops[1]:.2f} mV "
                 f"(to the V4 cuts under the SRAMs and the spine, the V6 cuts over the tiles)")
    lines.append("")

    limits["pad exit"] = LIMIT
    passed = all(worst[part] <= limits[part] for part in worst)
    lines.append(f"{'PASS' if passed else 'FAIL'} current density: worst M5 {worst['M5']:.2f} "
                 f"(at most {limits['M5']:.2f}), M6 {worst['M6']:.2f} (at most {limits['M6']:.2f}), "
                 f"M7 {worst['M7']:.2f}, M8 {worst['M8']:.2f}, M9 {worst['M9']:.2f}, "
                 f"pad exit {worst['pad exit']:.2f} mA/um (at most {LIMIT:.2f})")
    return lines, passed


def describe(strap, low, high, units):
    if strap.vertical:
        return f"x {strap.centre / units:.3f}, y {low / units:.3f} to {high / units:.3f}"
    return f"y {strap.centre / units:.3f}, x {low / units:.3f} to {high / units:.3f}"


if __name__ == "__main__":
    sys.exit(main())
