#!/usr/bin/env python3
# Where the static drop accrues between the supply and one pin of a drop
# analysis, layer by layer.
#
#   ir_path.py NET CURRENT_CSV VOLTAGE_CSV SOURCES_TOML TOP_DEF [INSTANCE ...]
#
# TOP_DEF gives the cut counts of the grid's via arrays (its VIAS section).
# CURRENT_CSV and VOLTAGE_CSV are the analysis's branch currents and pin
# voltages (NET.current.csv, NET.voltage.csv). The drop of each branch is its
# current times its resistance: wires by the layer's sheet resistance, length
# and width; via arrays by the cut resistance over the cuts of the array,
# shared evenly over the branches that the analysis split the array into. For
# each named instance's supply node (default: the worst pin, and the worst pin
# of each slice), the path of least summed drop from a feed point is traced,
# and its branch drops are summed by layer. Their total is printed beside the
# drop that the voltage file gives, as a check on the widths and cut counts
# assumed here.

import collections
import csv
import heapq
import re
import sys

# Sheet resistance (ohm/square) and cut resistance (ohm/cut) of the kit, as
# the analysis's script sets them
SHEET = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463,
         "M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT = {("M1", "M2"): 17.2, ("M2", "M3"): 17.2, ("M3", "M4"): 17.2, ("M4", "M5"): 11.8,
       ("M5", "M6"): 11.8, ("M6", "M7"): 8.2, ("M7", "M8"): 8.2, ("M8", "M9"): 6.3}

# Supply wire width of each layer in the top's grid and the slice's pins, um,
# where TOP_DEF has no special wire on the layer
WIDTH = {"M1": 0.018, "M2": 0.018, "M3": 0.034, "M4": 0.024, "M5": 0.12,
         "M6": 0.054, "M7": 0.12, "M8": 2.0, "M9": 1.6}


def via_cuts(def_path):
    # Cuts of each generated via array by layer pair, the largest of each pair
    text = open(def_path).read()
    cuts = {}
    for name, body in re.findall(r"^\s+- (\S+) (.*?);\s*$", text.split("\nVIAS")[1].split("END VIAS")[0], re.M | re.S):
        layers = re.search(r"LAYERS (M\d) V\d (M\d)", body)
        rowcol = re.search(r"ROWCOL (\d+) (\d+)", body)
        if layers and rowcol:
            pair = tuple(sorted(layers.groups()))
            count = int(rowcol.group(1)) * int(rowcol.group(2))
        else:
            metals = sorted(set(re.findall(r"RECT (M\d)", body)))
            if len(metals) != 2:
                continue
            pair = tuple(metals)
            count = len(re.findall(r"RECT V\d", body))
        if pair[0] in ("M1",):
            continue
        cuts[pair] = max(cuts.get(pair, 0), count)
    return cuts


def strap_widths(def_path):
    # The most common supply wire width of each layer in SPECIALNETS, um
    text = open(def_path).read()
    if "\nSPECIALNETS" not in text:
        return {}
    special = text.split("\nSPECIALNETS")[1].split("END SPECIALNETS")[0]
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    counts = collections.defaultdict(collections.Counter)
    for layer, width in re.findall(r"(?:ROUTED|NEW) (M\d) (\d+) ", special):
        if int(width) > 0:
            counts[layer][int(width) / units] += 1
    return {layer: counter.most_common(1)[0][0] for layer, counter in counts.items()}


def main():
    if len(sys.argv) < 6:
        sys.exit("usage: ir_path.py NET CURRENT_CSV VOLTAGE_CSV SOURCES_TOML TOP_DEF [INSTANCE ...]")
    net, current_csv, voltage_csv, sources_toml, def_path = sys.argv[1:6]
    wanted = sys.argv[6:]
    supply = 0.7 if net == "VDD" else 0.0

    # Widths from the layout where it has them
    WIDTH.update(strap_widths(def_path))

    # Feed points of the net (um) and the M9 strap width as their square
    text = open(sources_toml).read()
    body = re.search(rf"sources\.{net} = \[(.*?)\n\]", text, re.S).group(1)
    sources = [(float(x), float(y)) for x, y in re.findall(r'\["M9", ([-\d.]+), ([-\d.]+)\]', body)]
    half = WIDTH["M9"] / 2
    source_cells = {(round(x), round(y)) for x, y in sources}

    def at_source(node):
        layer, x, y = node
        if layer != "M9":
            return False
        for cx in (round(x) - 1, round(x), round(x) + 1):
            for cy in (round(y) - 1, round(y), round(y) + 1):
                if (cx, cy) in source_cells:
                    for sx, sy in sources:
                        if abs(sx - x) <= half and abs(sy - y) <= half:
                            return True
        return False

    # Branches; via branches counted per array site to share its cuts
    cuts = via_cuts(def_path)
    edges = collections.defaultdict(list)
    branches = []
    via_sites = collections.Counter()
    with open(current_csv) as handle:
        reader = csv.reader(handle)
        next(reader)
        for l0, x0, y0, l1, x1, y1, amps in reader:
            a = (l0, float(x0), float(y0))
            b = (l1, float(x1), float(y1))
            index = len(branches)
            branches.append((a, b, float(amps)))
            edges[a].append(index)
            edges[b].append(index)
            if l0 != l1:
                pair = tuple(sorted((l0, l1)))
                if pair in (("M8", "M9"),):
                    via_sites[(pair, round(float(x0), 0), round(float(y0), 0))] += 1

    def resistance(index):
        (l0, x0, y0), (l1, x1, y1), _ = branches[index]
        if l0 == l1:
            length = abs(x1 - x0) + abs(y1 - y0)
            return SHEET[l0] * length / WIDTH[l0], l0
        pair = tuple(sorted((l0, l1)))
        count = cuts.get(pair, 1)
        if pair == ("M8", "M9"):
            share = via_sites[(pair, round(x0, 0), round(y0, 0))]
            count = max(1.0, count / share)
        return CUT[pair] / count, "V" + pair[0][1]

    # Nodes by place, for pins whose node is on another layer
    by_place = collections.defaultdict(list)
    for other in edges:
        by_place[(round(other[1], 1), round(other[2], 1))].append(other)

    # Supply nodes of the instances in the voltage file
    pins = {}
    with open(voltage_csv) as handle:
        for row in csv.DictReader(handle):
            name = row["Instance"].replace("\\", "")
            drop = abs(float(row["Voltage"]) - supply)
            node = (row["Layer"], float(row["X location"]), float(row["Y location"]))
            if name not in pins or drop > pins[name][0]:
                pins[name] = (drop, node)
    if not wanted:
        worst = max(pins, key=lambda name: pins[name][0])
        wanted = [worst] + sorted(name for name in pins if re.fullmatch(r"u_slice\d", name))

    # Shortest paths from the feed points, each branch weighted by its drop.
    # A path that runs against the current on some branch sums more than the
    # drop, so the shortest one to a node that draws current is its drop.
    distance = {}
    came = {}
    heap = []
    for node in edges:
        if at_source(node):
            distance[node] = 0.0
            heap.append((0.0, node))
    heapq.heapify(heap)
    weight = {}
    while heap:
        here_v, node = heapq.heappop(heap)
        if here_v > distance.get(node, float("inf")):
            continue
        for index in edges[node]:
            if index not in weight:
                ohms, layer = resistance(index)
                weight[index] = (branches[index][2] * ohms, layer)
            a, b, _ = branches[index]
            other = b if a == node else a
            value = here_v + weight[index][0]
            if value < distance.get(other, float("inf")):
                distance[other] = value
                came[other] = index
                heapq.heappush(heap, (value, other))

    print(f"{net}: drop on the shortest path from a feed point to each pin, mV by layer (V5 is the M5-M6 via, and so on)")
    for name in wanted:
        drop, start = pins[name]
        node = start
        # The voltage file names the pin's layer as M1 even where the node is
        # on another layer (a macro's node is on its pin shape): take the node
        # at that place on any layer, else the nearest node on the pin's layer
        if node not in edges:
            here = by_place.get((round(node[1], 1), round(node[2], 1)), [])
            if here:
                node = here[0]
            else:
                node = min((other for other in edges if other[0] == node[0]),
                           key=lambda other: abs(other[1] - node[1]) + abs(other[2] - node[2]))
        by_layer = collections.defaultdict(float)
        steps = 0
        while node in came:
            index = came[node]
            value, layer = weight[index]
            by_layer[layer] += value
            a, b, _ = branches[index]
            node = b if a == node else a
            steps += 1
        total = sum(by_layer.values())
        parts = "  ".join(f"{layer} {1000 * by_layer[layer]:.3f}" for layer in sorted(by_layer, key=lambda key: (key[1:], key[0])))
        print(f"{name:28} file {1000 * drop:7.3f}  path {1000 * total:7.3f}  branches {steps:5}  from {node[0]} ({node[1]:.1f}, {node[2]:.1f})  {parts}")

if __name__ == "__main__":
    main()
