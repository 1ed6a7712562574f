#!/usr/bin/env python3

import argparse
import bisect
import csv
import glob
import math
import os
import re
import sys
from collections import defaultdict

CSV_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
              "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
REQUIRED_NETS = ["VDD", "VSS"]
OPTIONAL_NETS = ["IOVDD", "IOVSS"]
BUCKET = 20.0
# CSV coordinates have four decimals, so a node may sit up to this far
# outside the shape that it was made from.
SLACK = 0.0006
# The solver may join a via to a node a few microns beyond the via, on a
# stripe that it lands on. Such a row is given to the nearest via within
# this distance.
VIA_REACH = 10.0


class CheckError(Exception):
    pass


def lef_statements(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", "", text)
    return text


def interpolate(table, value):
    keys = [key for key, _ in table]
    values = [entry for _, entry in table]
    if value <= keys[0]:
        return values[0]
    if value >= keys[-1]:
        return values[-1]
    index = bisect.bisect_right(keys, value)
    low, high = keys[index - 1], keys[index]
    fraction = (value - low) / (high - low)
    return values[index - 1] + fraction * (values[index] - values[index - 1])


# limits of one layer
# Each kind is a scalar or a (WIDTH or CUTAREA, [(key, value), ...]) table.
def parse_density(body, keyword):
    limits = {}
    for match in re.finditer(keyword + r"\s+(AVERAGE|RMS|PEAK)\s+([^;]*;(?:\s*TABLEENTRIES[^;]*;)?)", body):
        kind, rest = match.group(1), match.group(2)
        words = rest.replace(";", " ").split()
        if len(words) == 1:
            limits[kind] = float(words[0])
            continue
        if words[0] not in ("WIDTH", "CUTAREA") or "TABLEENTRIES" not in words:
            raise CheckError(f"unreadable {keyword} {kind}: {rest.strip()}")
        split = words.index("TABLEENTRIES")
        keys = [float(word) for word in words[1:split]]
        values = [float(word) for word in words[split + 1:]]
        if len(keys) != len(values) or not keys:
            raise CheckError(f"{keyword} {kind} table sizes differ: {rest.strip()}")
        limits[kind] = (words[0], list(zip(keys, values)))
    return limits


def read_tech_lef(path):
    text = lef_statements(path)
    layers = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        layers[name] = {
            "type": kind.group(1) if kind else "",
            "dc": parse_density(body, "DCCURRENTDENSITY"),
            "ac": sorted(set(re.findall(r"ACCURRENTDENSITY\s+(PEAK|AVERAGE|RMS)", body))),
        }
    vias = {}
    # The kit's LEF writes the VIA keyword in mixed case.
    for match in re.finditer(r"^\s*VIA\s+(\S+)(?:\s+DEFAULT)?\s*$(.*?)^\s*END\s+\1(?=\s)", text, re.M | re.S | re.I):
        vias[match.group(1)] = read_via_rects(match.group(2), 1.0)
    return layers, vias


def read_via_rects(body, scale):
    rects = defaultdict(list)
    layer = None
    for line in body.split(";"):
        words = line.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            x0, y0, x1, y1 = (float(word) / scale for word in words[1:5])
            rects[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return dict(rects)


def read_cell_lefs(paths, masters):
    pins = {}
    for path in paths:
        text = lef_statements(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)[ \t]*$(.*?)^\s*END\s+\1(?=\s)", text, re.M | re.S):
            name = match.group(1)
            if name not in masters:
                continue
            body = match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            shapes = defaultdict(list)
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.M | re.S):
                for port in re.finditer(r"\bPORT\b(.*?)\bEND\b", pin.group(2), re.S):
                    for layer, rects in read_via_rects(port.group(1), 1.0).items():
                        shapes[pin.group(1)].extend((layer, rect) for rect in rects)
            pins[name] = (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0), dict(shapes)
    return pins


def orient_rect(rect, orientation, width, height, origin):
    x0, y0, x1, y1 = rect
    if orientation in ("N", "R0"):
        box = (x0, y0, x1, y1)
    elif orientation in ("S", "R180"):
        box = (width - x1, height - y1, width - x0, height - y0)
    elif orientation in ("FN", "MY"):
        box = (width - x1, y0, width - x0, y1)
    elif orientation in ("FS", "MX"):
        box = (x0, height - y1, x1, height - y0)
    elif orientation in ("E", "R270"):
        box = (y0, width - x1, y1, width - x0)
    elif orientation in ("W", "R90"):
        box = (height - y1, x0, height - y0, x1)
    elif orientation in ("FW", "MX90"):
        box = (y0, x0, y1, x1)
    elif orientation in ("FE", "MY90"):
        box = (height - y1, width - x1, height - y0, width - x0)
    else:
        raise CheckError(f"unknown orientation {orientation}")
    return (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])


def def_sections(path):
    sections = {}
    current = None
    lines = []
    scale = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] == "UNITS":
                    scale = float(words[3])
                elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                    current = words[0]
                    lines = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                sections[current] = " ".join(lines)
                current = None
                continue
            lines.append(line.strip())
    if scale is None:
        raise CheckError(f"{path}: no UNITS")
    for name in ("VIAS", "COMPONENTS", "SPECIALNETS"):
        if name not in sections:
            raise CheckError(f"{path}: no {name} section")
    return scale, sections


def def_vias(text, scale, lef_vias):
    vias = dict(lef_vias)
    for statement in text.split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        if "VIARULE" in words:
            values = {}
            index = 2
            while index < len(words):
                if words[index] == "+":
                    key = words[index + 1]
                    count = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2,
                             "ENCLOSURE": 4, "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}.get(key)
                    if count is None:
                        raise CheckError(f"via {name}: unknown field {key}")
                    values[key] = words[index + 2:index + 2 + count]
                    index += 2 + count
                else:
                    index += 1
            if "PATTERN" in values:
                raise CheckError(f"via {name}: cut patterns are not read by this check")
            cut_x, cut_y = (float(word) / scale for word in values["CUTSIZE"])
            space_x, space_y = (float(word) / scale for word in values["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (float(word) / scale for word in values["ENCLOSURE"])
            rows, columns = (int(word) for word in values.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (float(word) / scale for word in values.get("ORIGIN", ["0", "0"]))
            offsets = [float(word) / scale for word in values.get("OFFSET", ["0"] * 4)]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            bottom, cut, top = values["LAYERS"]
            rects = {
                bottom: [(origin_x + offsets[0] - half_x - bottom_x, origin_y + offsets[1] - half_y - bottom_y,
                          origin_x + offsets[0] + half_x + bottom_x, origin_y + offsets[1] + half_y + bottom_y)],
                top: [(origin_x + offsets[2] - half_x - top_x, origin_y + offsets[3] - half_y - top_y,
                       origin_x + offsets[2] + half_x + top_x, origin_y + offsets[3] + half_y + top_y)],
                cut: [(0.0, 0.0, cut_x, cut_y)] * (rows * columns),
            }
            vias[name] = rects
        else:
            rects = defaultdict(list)
            index = 2
            while index < len(words):
                if words[index] == "RECT":
                    layer = words[index + 1]
                    x0, y0, x1, y1 = (float(word) / scale for word in words[index + 2:index + 6])
                    rects[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                    index += 6
                elif words[index] == "POLYGON":
                    raise CheckError(f"via {name}: polygons are not read by this check")
                else:
                    index += 1
            vias[name] = dict(rects)
    return vias


def def_components(text, scale):
    components = {}
    for statement in text.split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y = float(words[index + 1]) / scale, float(words[index + 2]) / scale
                components[name] = (master, words[index + 3], (x, y))
                break
    return components


def special_net(text, name):
    match = re.search(r"(?:^|;)\s*-\s+" + re.escape(name) + r"\s+(.*?);", text, re.S)
    if not match:
        return None
    return match.group(1)


def net_geometry(statement, scale, vias, layers):
    wires = []
    placed = []
    connections = []
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    index = 0
    layer = None
    width = 0.0
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            if layer is None:
                connections.append((tokens[index + 1], tokens[index + 2]))
                index += 4
                continue
            x = last[0] if tokens[index + 1] == "*" else float(tokens[index + 1]) / scale
            y = last[1] if tokens[index + 2] == "*" else float(tokens[index + 2]) / scale
            point = (x, y)
            if last is not None and width > 0:
                half = width / 2
                wires.append((layer, (min(last[0], x) - (0 if last[1] == y else half),
                                      min(last[1], y) - (half if last[1] == y else 0),
                                      max(last[0], x) + (0 if last[1] == y else half),
                                      max(last[1], y) + (half if last[1] == y else 0))))
            last = point
            index += 4
            continue
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
            if token == "SHIELD":
                index += 1
            layer = tokens[index + 1]
            width = float(tokens[index + 2]) / scale
            last = None
            index += 3
            continue
        if token == "+":
            keyword = tokens[index + 1]
            if keyword in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "PATTERN"):
                index += 3
                continue
            if keyword in ("RECT", "POLYGON", "VIA"):
                raise CheckError(f"special net uses + {keyword}, which this check does not read")
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 1
                continue
            index += 2
            continue
        if token in vias and last is not None:
            placed.append((token, last))
            index += 1
            continue
        if layer is not None and token not in layers:
            raise CheckError(f"special net: unexpected word {token}")
        index += 1
    return wires, placed, connections


class Index:
    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, key, rect, payload):
        for bx in range(int(math.floor(rect[0] / BUCKET)), int(math.floor(rect[2] / BUCKET)) + 1):
            for by in range(int(math.floor(rect[1] / BUCKET)), int(math.floor(rect[3] / BUCKET)) + 1):
                self.buckets[(key, bx, by)].append((rect, payload))

    def near(self, key, x, y):
        return self.buckets.get((key, int(math.floor(x / BUCKET)), int(math.floor(y / BUCKET))), [])


def contains(rect, x, y):
    return rect[0] - SLACK <= x <= rect[2] + SLACK and rect[1] - SLACK <= y <= rect[3] + SLACK


def check_net(net, csv_path, geometry, layers, failures):
    wires, placed, pin_shapes, vias = geometry
    metal = Index()
    for layer, rect in wires + pin_shapes:
        metal.add(layer, rect, None)
    via_index = Index()
    for via_number, (name, (x, y)) in enumerate(placed):
        rects = vias[name]
        metal_layers = [layer for layer in rects if layers.get(layer, {}).get("type") == "ROUTING"]
        cut_layers = [layer for layer in rects if layers.get(layer, {}).get("type") == "CUT"]
        if len(metal_layers) != 2 or len(cut_layers) != 1:
            raise CheckError(f"via {name} does not join two metals through one cut layer")
        box = None
        for layer in metal_layers:
            for rect in rects[layer]:
                shifted = (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)
                metal.add(layer, shifted, None)
                box = shifted if box is None else (min(box[0], shifted[0]), min(box[1], shifted[1]),
                                                   max(box[2], shifted[2]), max(box[3], shifted[3]))
        pair = tuple(sorted(metal_layers))
        cuts = rects[cut_layers[0]]
        cut_area = min((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in cuts)
        via_index.add(pair, box, (via_number, cut_layers[0], len(cuts), cut_area))

    worst = {}
    via_current = defaultdict(float)
    via_cut = {}
    unmatched = defaultdict(int)
    examples = []
    rows = 0
    with open(csv_path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != CSV_HEADER:
            raise CheckError(f"{csv_path}: unexpected header {header}")
        for line_number, row in enumerate(reader, start=2):
            try:
                if len(row) != 7:
                    raise ValueError("not seven fields")
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
                current = abs(float(row[6])) * 1000.0
                if not all(math.isfinite(value) for value in (x0, y0, x1, y1, current)):
                    raise ValueError("not a finite number")
            except ValueError as error:
                failures.append(f"{net}: line {line_number} of {os.path.basename(csv_path)} unparsed ({error}): {','.join(row)}")
                continue
            for layer in (layer0, layer1):
                if layer not in layers:
                    raise CheckError(f"{net}: line {line_number} names layer {layer}, which the LEF lacks")
            rows += 1

            # via between two metals
            if layer0 != layer1:
                # The solver joins a via to the nearest node of each metal,
                # which may lie outside the via. A via that holds both nodes
                # is taken first, then one that holds either.
                pair = tuple(sorted((layer0, layer1)))
                candidates = via_index.near(pair, x0, y0) + via_index.near(pair, x1, y1)
                owner = None
                for rect, payload in candidates:
                    if contains(rect, x0, y0) and contains(rect, x1, y1):
                        owner = payload
                        break
                if owner is None:
                    for rect, payload in candidates:
                        if contains(rect, x0, y0) or contains(rect, x1, y1):
                            owner = payload
                            break
                if owner is None:
                    nearest = None
                    for rect, payload in candidates:
                        for x, y in ((x0, y0), (x1, y1)):
                            gap = math.hypot(max(rect[0] - x, 0, x - rect[2]), max(rect[1] - y, 0, y - rect[3]))
                            if gap <= VIA_REACH and (nearest is None or gap < nearest[0]):
                                nearest = (gap, payload)
                    owner = nearest[1] if nearest else None
                if owner is None:
                    unmatched[f"{layer0}-{layer1}"] += 1
                    if unmatched[f"{layer0}-{layer1}"] <= 2:
                        examples.append(f"line {line_number}: {','.join(row)}")
                    continue
                via_current[owner[0]] += current
                via_cut[owner[0]] = (owner[1], owner[2], owner[3], x0, y0)
                continue

            # segment on one metal
            # The metal across a segment is the union of every shape of the
            # net that holds both of its nodes.
            low_x = low_y = math.inf
            high_x = high_y = -math.inf
            for rect, _ in metal.near(layer0, (x0 + x1) / 2, (y0 + y1) / 2):
                if contains(rect, x0, y0) and contains(rect, x1, y1):
                    low_x, low_y = min(low_x, rect[0]), min(low_y, rect[1])
                    high_x, high_y = max(high_x, rect[2]), max(high_y, rect[3])
            if low_x == math.inf:
                # A segment between two touching shapes, as in a cell pin
                # made of several rectangles, takes the narrower of the two.
                ends = []
                for x, y in ((x0, y0), (x1, y1)):
                    widest = 0.0
                    for rect, _ in metal.near(layer0, x, y):
                        if contains(rect, x, y):
                            widest = max(widest, min(rect[2] - rect[0], rect[3] - rect[1]))
                    ends.append(widest)
                if min(ends) > 0:
                    low_x, low_y, high_x, high_y = 0.0, 0.0, min(ends), min(ends)
            if low_x == math.inf:
                unmatched[layer0] += 1
                if unmatched[layer0] <= 2:
                    examples.append(f"line {line_number}: {','.join(row)}")
                continue
            if abs(y1 - y0) < SLACK:
                width = high_y - low_y
            elif abs(x1 - x0) < SLACK:
                width = high_x - low_x
            else:
                width = min(high_x - low_x, high_y - low_y)
            limit = wire_limit(layers[layer0], width)
            if limit is None:
                raise CheckError(f"{net}: layer {layer0} has no DCCURRENTDENSITY")
            ratio = current / limit
            if layer0 not in worst or ratio > worst[layer0][0]:
                worst[layer0] = (ratio, current, width, limit, x0, y0, x1, y1)
            if ratio > 1.0:
                worst.setdefault(("over", layer0), [0])[0] += 1

    # Cut resistance dominates a via array, so its cuts share the current
    # evenly.
    for via_number, total in via_current.items():
        cut_layer, cuts, cut_area, x, y = via_cut[via_number]
        limit = cut_limit(layers[cut_layer], cut_area)
        if limit is None:
            raise CheckError(f"{net}: cut layer {cut_layer} has no DCCURRENTDENSITY")
        per_cut = total / cuts
        ratio = per_cut / limit
        if cut_layer not in worst or ratio > worst[cut_layer][0]:
            worst[cut_layer] = (ratio, per_cut, cuts, limit, x, y, x, y)
        if ratio > 1.0:
            worst.setdefault(("over", cut_layer), [0])[0] += 1

    if rows == 0:
        failures.append(f"{net}: {csv_path} holds no segment")
    for key, count in sorted(unmatched.items()):
        failures.append(f"{net}: {count} {key} rows match no shape of the net")
    for example in examples:
        print(f"  unmatched {net} {example}")
    return rows, worst


def wire_limit(layer, width):
    dc = layer["dc"].get("AVERAGE")
    if dc is None:
        return None
    if isinstance(dc, float):
        return dc * width
    kind, table = dc
    if kind != "WIDTH":
        raise CheckError("a routing layer's table must be by WIDTH")
    return interpolate(table, width) * width


def cut_limit(layer, cut_area):
    dc = layer["dc"].get("AVERAGE")
    if dc is None:
        return None
    if isinstance(dc, float):
        return dc
    kind, table = dc
    if kind != "CUTAREA":
        raise CheckError("a cut layer's table must be by CUTAREA")
    return interpolate(table, cut_area)


def main():
    parser = argparse.ArgumentParser(description="DC current density on the supply nets of a signoff run")
    parser.add_argument("run", help="signoff output folder holding ir/ and layout/")
    parser.add_argument("--def", dest="def_path", help="layout the currents were computed on (default RUN/layout/final.def)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell LEFs")
    parser.add_argument("--limit-scale", type=float, default=1.0,
                        help="fraction of every LEF limit to judge against, at most 1")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    lef_dir = os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef")
    lefs = args.lef or [os.path.join(lef_dir, "sg13g2_tech.lef"),
                        os.path.join(lef_dir, "sg13g2_stdcell.lef"),
                        os.path.join(lef_dir, "sg13g2_io.lef"),
                        os.path.join(lef_dir, "bondpad_70x70.lef")] + sorted(
        glob.glob(os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", "*.lef")))
    def_path = args.def_path or os.path.join(args.run, "layout", "final.def")
    if not 0.0 < args.limit_scale <= 1.0:
        print("FAIL --limit-scale must lie above 0 and at most 1")
        return 1

    failures = []
    try:
        for path in [def_path] + lefs:
            if not os.path.isfile(path):
                raise CheckError(f"missing file {path}")
        layers, lef_vias = read_tech_lef(lefs[0])
        for layer in layers.values():
            for kind, value in list(layer["dc"].items()):
                if isinstance(value, float):
                    layer["dc"][kind] = value * args.limit_scale
                else:
                    layer["dc"][kind] = (value[0], [(key, entry * args.limit_scale) for key, entry in value[1]])
        scale, sections = def_sections(def_path)
        vias = def_vias(sections["VIAS"], scale, lef_vias)
        components = def_components(sections["COMPONENTS"], scale)

        nets = []
        for net in REQUIRED_NETS + OPTIONAL_NETS:
            path = os.path.join(args.run, "ir", f"{net}.current.csv")
            if os.path.isfile(path):
                nets.append((net, path))
            elif net in REQUIRED_NETS:
                failures.append(f"{net}: no {path}")
            else:
                print(f"note: no {path}; the run gives no current on {net}")

        masters = {master for master, _, _ in components.values()}
        cells = read_cell_lefs(lefs[1:], masters)

        totals = {}
        for net, csv_path in nets:
            statement = special_net(sections["SPECIALNETS"], net)
            if statement is None:
                raise CheckError(f"{def_path}: no special net {net}")
            wires, placed, connections = net_geometry(statement, scale, vias, layers)

            # pin shapes of every instance on the net
            pin_names = defaultdict(set)
            wildcard = set()
            for instance, pin in connections:
                if instance == "*":
                    wildcard.add(pin)
                elif instance != "PIN":
                    pin_names[instance].add(pin)
            pin_shapes = []
            for name, (master, orientation, origin) in components.items():
                if master not in cells:
                    continue
                (width, height), shapes = cells[master]
                for pin in sorted(wildcard | pin_names.get(name, set())):
                    for layer, rect in shapes.get(pin, []):
                        pin_shapes.append((layer, orient_rect(rect, orientation, width, height, origin)))

            rows, worst = check_net(net, csv_path, (wires, placed, pin_shapes, vias), layers, failures)
            totals[net] = (rows, worst)
    except CheckError as error:
        print(f"FAIL {error}")
        return 1

    # report
    order = [name for name in layers if layers[name]["type"] in ("ROUTING", "CUT")]
    print(f"{'net':6} {'layer':10} {'worst':>7} {'current':>11} {'width/cuts':>11} {'limit':>10}  where (um)")
    for net, (rows, worst) in totals.items():
        for layer in order:
            if layer not in worst:
                continue
            ratio, current, size, limit, x0, y0, x1, y1 = worst[layer]
            if layers[layer]["type"] == "CUT":
                figures = f"{current:8.4f} mA {int(size):11d} {limit:7.3f} mA"
                place = f"({x0:.2f}, {y0:.2f})"
            else:
                figures = f"{current:8.4f} mA {size:8.3f} um {limit:7.3f} mA"
                place = f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})"
            print(f"{net:6} {layer:10} {ratio:7.3f} {figures}  {place}")
            over = worst.get(("over", layer))
            if over:
                failures.append(f"{net}: {over[0]} over the limit on {layer}, worst ratio {ratio:.3f}")
        print(f"{net:6} {rows} segments and vias read")

    for name in order:
        for kind in layers[name]["ac"]:
            print(f"note: {name} has an ACCURRENTDENSITY {kind} limit, which applies to switching current and is not judged here")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"current_density: {len(failures)} failures")
        return 1
    print("current_density: every segment and via within its DC limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
