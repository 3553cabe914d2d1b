"""Per-layer RC of every routing layer, for the hand-off's flow set-up.

Reads the routing layers of the kit's technology LEF, the set-up's
layer_rc.tcl (the values that placement estimates use) and the kit's OpenRCX
rules (which global-route estimates follow, through estimate_rules.tcl).

Writes two files:
  - a table with one row for every routing layer: the placement-estimate
    resistance and capacitance per um, and the rule's values for a wire
    between two neighbours at minimum spacing, which is what the global-route
    estimate and extraction read for a dense wire;
  - set_layer_rc lines for the named upper layers (above the signal layers),
    which layer_rc.tcl leaves out, at the kit's rule, unscaled.

Fails when a routing layer has no rule, or when a layer other than the upper
ones has no set_layer_rc in layer_rc.tcl. A layer whose rule is zero (the
kit's bump layer) is listed without a value.
"""

import argparse
import re
import sys


# Routing layers of a technology LEF, bottom first
def routing_layers(lef_path):
    layers = []
    name = None
    for line in open(lef_path):
        found = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if found:
            name = found.group(1)
            continue
        if name and re.match(r"\s*TYPE\s+ROUTING\s*;", line):
            layers.append(name)
            name = None
    return layers


# Rule tables of an OpenRCX rules file: (metal number, context) -> rows
def rule_tables(path):
    tables = {}
    lines = open(path).read().splitlines()
    index = 0
    while index < len(lines) - 1:
        found = re.match(r"^Metal (\d+) (.+)$", lines[index])
        if found and lines[index + 1].startswith("DIST count"):
            rows = []
            index += 2
            while not lines[index].startswith("END DIST"):
                rows.append([float(word) for word in lines[index].split()])
                index += 1
            tables[(int(found.group(1)), found.group(2).strip())] = rows
        index += 1
    return tables


# Rule of one layer: kohm/um and fF/um of a wire between two neighbours at
# minimum spacing, with the layers below and above where the kit has them
def rule_values(tables, metal):
    resistance_rows = tables.get((metal, "RESOVER 0"))
    if not resistance_rows:
        return None
    for context in (f"OVER {metal - 1} UNDER {metal + 1}", f"OVER {metal - 1}", f"UNDER {metal + 1}"):
        rows = tables.get((metal, context))
        if rows:
            spacing, coupling, ground = rows[0][0], rows[0][1], rows[0][2]
            capacitance = 1e3 * (ground + 2.0 * coupling)
            return resistance_rows[0][3], capacitance, spacing, context
    return None


# set_layer_rc -layer lines of a Tcl file: layer -> (kohm/um, fF/um or None)
def layer_rc_lines(path):
    values = {}
    for line in open(path):
        found = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)(?:\s+-capacitance\s+(\S+))?", line)
        if found:
            capacitance = float(found.group(3)) if found.group(3) else None
            values[found.group(1)] = (float(found.group(2)), capacitance)
    return values


parser = argparse.ArgumentParser()
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--rules", required=True)
parser.add_argument("--layer-rc", required=True, help="the set-up's layer_rc.tcl")
parser.add_argument("--table", required=True, help="table to write")
parser.add_argument("--upper", required=True, help="set_layer_rc file to write for the upper layers")
parser.add_argument("--upper-layers", nargs="+", required=True,
                    help="layers above the signal layers, which layer_rc.tcl leaves out and the rule gives")
args = parser.parse_args()

# Inputs
layers = routing_layers(args.tech_lef)
if not layers:
    sys.exit(f"FAIL layer_rc_table: {args.tech_lef} has no routing layer")
tables = rule_tables(args.rules)
placement = layer_rc_lines(args.layer_rc)

# Each routing layer: its rule, and its placement value from layer_rc.tcl or the rule
rows = []
upper = []
problems = []
for metal, layer in enumerate(layers, start=1):
    rule = rule_values(tables, metal)
    if rule is None:
        problems.append(f"{layer} (rule metal {metal}) has no rule in {args.rules}")
        continue
    rule_r, rule_c, spacing, context = rule
    if layer not in placement and rule_r == 0 and rule_c == 0:
        # A layer whose rule is zero (the kit's bump layer) carries no wire to estimate
        rows.append((layer, metal, None, None, "none: the rule is zero", rule_r, rule_c, spacing, context))
        continue
    if layer in placement:
        place_r, place_c = placement[layer]
        source = "layer_rc.tcl"
    elif layer not in args.upper_layers:
        problems.append(f"{layer} has no set_layer_rc in {args.layer_rc}")
        continue
    else:
        place_r, place_c = rule_r, rule_c
        source = "layer_rc_upper.tcl (rule)"
        upper.append(f"set_layer_rc -layer {layer} -resistance {rule_r:.5E} -capacitance {rule_c:.5E}")
    if place_c is None:
        problems.append(f"{layer} has no capacitance in {args.layer_rc}")
        continue
    rows.append((layer, metal, place_r, place_c, source, rule_r, rule_c, spacing, context))
if problems:
    sys.exit("FAIL layer_rc_table: " + "; ".join(problems))

# Table
with open(args.table, "w") as out:
    out.write("# Per-layer RC of every routing layer of the technology LEF; written by tools/handoff/layer_rc_table.py\n")
    out.write(f"# technology LEF {args.tech_lef}\n# rules {args.rules}\n")
    out.write("# placement: the value that set_layer_rc gives the layer (ohm/um, fF/um), and its file\n")
    out.write("# global route: the rule of a wire between two neighbours at minimum spacing (ohm/um, fF/um), which\n")
    out.write("#   estimate_rules.tcl has the global-route estimate follow; its context and spacing (um)\n")
    out.write(f"{'layer':<6} {'place_ohm_um':>12} {'place_fF_um':>11}  {'from':<26} {'rule_ohm_um':>11} {'rule_fF_um':>10} {'spacing_um':>10}  context\n")
    for layer, metal, place_r, place_c, source, rule_r, rule_c, spacing, context in rows:
        place_r_text = "-" if place_r is None else f"{1e3 * place_r:.2f}"
        place_c_text = "-" if place_c is None else f"{place_c:.4g}"
        out.write(f"{layer:<6} {place_r_text:>12} {place_c_text:>11}  {source:<26} {1e3 * rule_r:11.2f} {rule_c:10.4f} {spacing:10.3f}  Metal {metal} {context}\n")

# Values of the layers that layer_rc.tcl leaves out
with open(args.upper, "w") as out:
    out.write("# Per-layer RC of the routing layers that layer_rc.tcl leaves out, at the kit's OpenRCX rule, unscaled\n")
    out.write("# (a wire between two neighbours at minimum spacing); written by tools/handoff/layer_rc_table.py\n")
    out.write("# Source it after layer_rc.tcl in a block that routes on these layers.\n")
    for line in upper:
        out.write(line + "\n")

ruled = [row[0] for row in rows if row[4].startswith("layer_rc_upper")]
without = [row[0] for row in rows if row[2] is None]
print(f"layer_rc_table: {len(rows)} routing layers ({' '.join(row[0] for row in rows)}); "
      f"{len(ruled)} at the rule alone ({' '.join(ruled) or 'none'}); "
      f"{len(without)} without a value, the rule being zero ({' '.join(without) or 'none'})")
