"""Pin map by edge of a level, from its DEF.

Reads the DIEAREA and the PINS section, takes each signal pin's edge from
its placed location, and groups the pins of each edge by bus (the name
without its bit index). Prints one line a bus: edge, bus, bit count, layer,
direction, and the span along the edge in um (x on north and south, y on
west and east), west to east or south to north, in parts where the bus has a gap.

Fails when the DEF has no die area or no signal pin, or when a signal pin
lies on no edge.
"""

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--tolerance-um", type=float, default=1.0,
                    help="how far inside the die a pin's placed point may lie")
parser.add_argument("--gap-um", type=float, default=20.0,
                    help="a bus whose pins stand further apart than this is printed in parts")
args = parser.parse_args()

text = open(args.def_path).read()

# Units and die
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
units = float(units.group(1)) if units else 1000.0
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not die:
    sys.exit(f"FAIL pin_map: {args.def_path} has no DIEAREA")
x1, y1, x2, y2 = (int(value) / units for value in die.groups())

# PINS section, one statement a pin
start = text.find("\nPINS ")
end = text.find("\nEND PINS", start)
if start < 0 or end < 0:
    sys.exit(f"FAIL pin_map: {args.def_path} has no PINS section")
statements = text[start:end].split(";")

# Each signal pin: name, direction, layer, placed point
pins = []
for statement in statements:
    name = re.search(r"^\s*-\s+(\S+)", statement, re.M)
    if not name or "+ USE SIGNAL" not in statement:
        continue
    layer = re.search(r"\+ LAYER (\S+)", statement)
    placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
    direction = re.search(r"\+ DIRECTION (\S+)", statement)
    if not layer or not placed:
        sys.exit(f"FAIL pin_map: pin {name.group(1)} has no layer or placed point")
    pins.append((name.group(1), direction.group(1).lower() if direction else "?", layer.group(1),
                 int(placed.group(1)) / units, int(placed.group(2)) / units))
if not pins:
    sys.exit(f"FAIL pin_map: {args.def_path} has no signal pin")


# Edge of a placed point, or None
def edge_of(x, y):
    near = {
        "west": x - x1,
        "east": x2 - x,
        "south": y - y1,
        "north": y2 - y,
    }
    edge = min(near, key=near.get)
    return edge if near[edge] <= args.tolerance_um else None


# Group by edge and bus
groups = collections.OrderedDict()
off_edge = []
for name, direction, layer, x, y in pins:
    edge = edge_of(x, y)
    if edge is None:
        off_edge.append(f"{name} at ({x:.3f}, {y:.3f})")
        continue
    bus = re.sub(r"\[\d+\]$", "", name)
    along = x if edge in ("north", "south") else y
    group = groups.setdefault((edge, bus), {"bits": 0, "layers": set(), "directions": set(), "along": []})
    group["bits"] += 1
    group["layers"].add(layer)
    group["directions"].add(direction)
    group["along"].append(along)
if off_edge:
    sys.exit(f"FAIL pin_map: {len(off_edge)} signal pins on no edge: {off_edge[:5]}")

# Report, edge by edge, buses in the order of their first pin along the edge
print(f"# Pin map by edge of {args.def_path}; written by tools/handoff/pin_map.py")
print(f"# die ({x1:.3f}, {y1:.3f}) to ({x2:.3f}, {y2:.3f}) um; {len(pins)} signal pins")
print(f"# span: x on north and south, y on west and east, um")
print(f"{'edge':<6} {'bus':<22} {'bits':>5} {'layer':<6} {'dir':<7} {'from_um':>9} {'to_um':>9}  parts")


# Parts of a sorted list of positions, split at gaps wider than --gap-um
def parts_of(positions):
    positions = sorted(positions)
    parts = [[positions[0], positions[0]]]
    for position in positions[1:]:
        if position - parts[-1][1] > args.gap_um:
            parts.append([position, position])
        else:
            parts[-1][1] = position
    return parts


for edge in ("north", "west", "east", "south"):
    rows = [(min(group["along"]), bus, group) for (group_edge, bus), group in groups.items() if group_edge == edge]
    count = sum(group["bits"] for _, _, group in rows)
    print(f"# {edge}: {count} pins")
    for low, bus, group in sorted(rows):
        print(f"{edge:<6} {bus:<22} {group['bits']:5d} {','.join(sorted(group['layers'])):<6} "
              f"{','.join(sorted(group['directions'])):<7} {low:9.3f} {max(group['along']):9.3f}  "
              + ", ".join(f"{first:.3f}-{last:.3f}" for first, last in parts_of(group["along"])))
