#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance for estimates, every routing layer.

Each layer's value is the kit's OpenRCX rule for a wire between two
neighbours at minimum spacing, with the layers below and above present,
times one scale for capacitance and one for resistance. The scales are
fitted by least squares to the extraction of a routed layout: each net's
SPEF total against its DEF wire length per layer, weighted by the rule,
with a term per via for the vias and pin access. Via resistance stays at
the platform's values and is taken off first. A free fit, one value per
layer that the layout uses, is printed beside it as a check. Writes
set_layer_rc lines in the units of the platform's setRC.tcl (kohm and fF
per um).
"""

import argparse
import collections
import re
import sys

import numpy


# Rule tables of an OpenRCX rules file: (metal number, context) -> rows
def rule_tables(path):
    tables = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    index = 0
    while index < len(lines) - 1:
        match = re.match(r"^Metal (\d+) (.+)$", lines[index])
        if match and lines[index + 1].startswith("DIST count"):
            rows = []
            index += 2
            while not lines[index].startswith("END DIST"):
                rows.append([float(word) for word in lines[index].split()])
                index += 1
            tables[(int(match.group(1)), match.group(2).strip())] = rows
        index += 1
    return tables


# Rule values of one routing layer: kohm/um and fF/um of a wire between two
# neighbours at minimum spacing, over the layer below and under the layer above
def rule_values(tables, metal):
    resistance = tables[(metal, "RESOVER 0")][0][3]
    rows = tables[(metal, f"OVER {metal - 1} UNDER {metal + 1}")]
    spacing, coupling, ground = rows[0][0], rows[0][1], rows[0][2]
    capacitance = 1e3 * (ground + 2.0 * coupling)
    return resistance, capacitance, spacing


# Wire length per layer and via count per via, for each routed signal net
def def_wires(path):
    units = 1000.0
    lengths = collections.defaultdict(lambda: collections.Counter())
    vias = collections.defaultdict(lambda: collections.Counter())
    in_nets = False
    net = None
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    section = text[text.index("\nNETS "):]
    section = section[:section.index("END NETS")]
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        if "+ USE" in statement and re.search(r"\+ USE (POWER|GROUND|CLOCK)", statement):
            continue
        layer = None
        previous = None
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[index + 1]
                previous = None
                index += 2
                continue
            if word == "RECT":
                index = words.index(")", index) + 1
                continue
            if word == "(" and layer:
                x, y = words[index + 1], words[index + 2]
                end = words.index(")", index)
                x = previous[0] if x == "*" else float(x)
                y = previous[1] if y == "*" else float(y)
                if previous is not None:
                    lengths[net][layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
                previous = (x, y)
                index = end + 1
                continue
            if layer and previous is not None and re.match(r"^[A-Za-z].*", word) and word not in ("MASK", "RECT", "VIRTUAL", "+"):
                vias[net][word] += 1
            index += 1
    return lengths, vias


# Total capacitance (fF) and resistance (kohm) of each net in a SPEF
def spef_totals(path):
    names = {}
    capacitance = {}
    resistance = collections.Counter()
    c_scale = 1.0
    r_scale = 1.0
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                c_scale = float(words[1]) * {"FF": 1.0, "PF": 1e3}[words[2].upper()]
            elif words[0] == "*R_UNIT":
                r_scale = float(words[1]) * {"OHM": 1e-3, "KOHM": 1.0}[words[2].upper()]
            elif words[0] == "*NAME_MAP":
                section = "map"
            elif section == "map" and words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1]
            elif words[0] == "*D_NET":
                net = names.get(words[1], words[1])
                capacitance[net] = float(words[2]) * c_scale
                section = None
            elif words[0] == "*RES":
                section = "res"
            elif words[0] in ("*CAP", "*CONN"):
                section = None
            elif words[0] == "*END":
                section = None
                net = None
            elif section == "res" and net and len(words) == 4:
                resistance[net] += float(words[3]) * r_scale
    return capacitance, resistance


def unescape(name):
    return name.replace("\\", "")


def layer_number(name):
    return int(name.lstrip("Mm"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--rules", required=True, help="the kit's OpenRCX rules file")
    parser.add_argument("--layers", nargs="+", default=["M2", "M3", "M4", "M5", "M6", "M7"],
                        help="every routing layer that gets a value")
    parser.add_argument("--via-resistance", nargs="*", default=[],
                        help="VIA=kohm pairs of the platform, taken off before the fit")
    parser.add_argument("--min-length", type=float, default=5.0)
    parser.add_argument("--source", default="", help="the run that the layout came from, for the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tables = rule_tables(args.rules)
    rule = {layer: rule_values(tables, layer_number(layer)) for layer in args.layers}
    lengths, vias = def_wires(args.def_file)
    capacitance, resistance = spef_totals(args.spef)
    capacitance = {unescape(k): v for k, v in capacitance.items()}
    resistance = {unescape(k): v for k, v in resistance.items()}
    via_ohms = {}
    for pair in args.via_resistance:
        name, value = pair.split("=")
        via_ohms[name] = float(value)

    # One row a net: lengths per layer and via count against extracted totals
    rows, c_values, r_values = [], [], []
    for net, by_layer in lengths.items():
        name = unescape(net)
        total = sum(by_layer.values())
        if total < args.min_length or name not in capacitance:
            continue
        rows.append([by_layer.get(layer, 0.0) for layer in args.layers] + [sum(vias[net].values())])
        c_values.append(capacitance[name])
        via_part = 0.0
        for via, count in vias[net].items():
            for prefix, value in via_ohms.items():
                if via.startswith(prefix):
                    via_part += count * value
        r_values.append(resistance.get(name, 0.0) - via_part)
    if len(rows) < 100:
        sys.exit(f"fit_rc: only {len(rows)} nets to fit")
    matrix = numpy.array(rows)
    c_values = numpy.array(c_values)
    r_values = numpy.array(r_values)

    # Layers that the layout routes on, and their share of the wire
    layer_length = matrix[:, :-1].sum(axis=0)
    used = [i for i, length in enumerate(layer_length) if length > 0.01 * layer_length.sum()]
    if not used:
        sys.exit("fit_rc: the layout routes on none of the layers")

    # Scale fit: rule-weighted length and via count, two unknowns each
    rule_c = numpy.array([rule[layer][1] for layer in args.layers])
    rule_r = numpy.array([rule[layer][0] for layer in args.layers])
    c_basis = numpy.column_stack([matrix[:, :-1] @ rule_c, matrix[:, -1]])
    r_basis = numpy.column_stack([matrix[:, :-1] @ rule_r, matrix[:, -1]])
    c_scale, _, _, _ = numpy.linalg.lstsq(c_basis, c_values, rcond=None)
    r_scale, _, _, _ = numpy.linalg.lstsq(r_basis, r_values, rcond=None)
    c_error = numpy.abs(c_basis @ c_scale - c_values) / numpy.maximum(c_values, 1e-6)

    # Free fit on the layers used, as a check of the rule's ratios
    free_columns = used + [matrix.shape[1] - 1]
    c_free, _, _, _ = numpy.linalg.lstsq(matrix[:, free_columns], c_values, rcond=None)
    r_free, _, _, _ = numpy.linalg.lstsq(matrix[:, free_columns], r_values, rcond=None)
    free_error = numpy.abs(matrix[:, free_columns] @ c_free - c_values) / numpy.maximum(c_values, 1e-6)
    free = {args.layers[i]: (r_free[k], c_free[k]) for k, i in enumerate(used)}

    # Output: every layer at its rule times the fitted scales
    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/tech/fit_rc.py from the kit's OpenRCX rules, scaled by a fit to "
                  f"the extraction of {len(rows)} routed signal nets\n")
        if args.source:
            out.write(f"# Layout: {args.source}\n")
        out.write(f"# Scales: capacitance {c_scale[0]:.4f}, resistance {r_scale[0]:.4f}; "
                  f"median capacitance error per net {100 * numpy.median(c_error):.1f}% "
                  f"(free per-layer fit {100 * numpy.median(free_error):.1f}%)\n")
        out.write("# layer  rule R kohm/um  rule C fF/um  free fit R  free fit C  share of wire\n")
        for index, layer in enumerate(args.layers):
            r_rule, c_rule, _ = rule[layer]
            share = layer_length[index] / layer_length.sum()
            if layer in free:
                out.write(f"#   {layer}  {r_rule:.5f}  {c_rule:.4f}  {free[layer][0]:.5f}  {free[layer][1]:.4f}  {100 * share:.1f}%\n")
            else:
                out.write(f"#   {layer}  {r_rule:.5f}  {c_rule:.4f}  not routed  not routed  {100 * share:.1f}%\n")
        for layer in args.layers:
            r_rule, c_rule, _ = rule[layer]
            out.write(f"set_layer_rc -layer {layer} -resistance {r_scale[0] * r_rule:.5E} "
                      f"-capacitance {c_scale[0] * c_rule:.5E}\n")

    print(f"fit_rc: {len(rows)} nets; scales: capacitance {c_scale[0]:.4f}, resistance {r_scale[0]:.4f}; "
          f"per via and pin access {c_scale[1]:.4f} fF, {r_scale[1]:.5f} kohm")
    print(f"fit_rc: median capacitance error per net {100 * numpy.median(c_error):.1f}% "
          f"(free per-layer fit {100 * numpy.median(free_error):.1f}%)")
    for layer in args.layers:
        r_rule, c_rule, _ = rule[layer]
        line = f"fit_rc: {layer} derived {c_scale[0] * c_rule:.4f} fF/um {r_scale[0] * r_rule:.5f} kohm/um"
        if layer in free:
            line += f", free fit {free[layer][1]:.4f} fF/um {free[layer][0]:.5f} kohm/um"
        print(line)


if __name__ == "__main__":
    main()
