#!/usr/bin/env python3
"""Global-route estimate of each net's wire against extraction, by kind.

Reads the net list of flow/atc_top/estimate_wires.tcl (name, placement and
global-route wire capacitance in fF, guide count, slice flag) and a SPEF of
the routed layout. A net whose global-route figure equals its placement
figure was estimated without its routes. For each kind of net (with or
without a slice pin, from routes or not) it prints the count and the
extracted wire capacitance (the SPEF's *D_NET total, ground and coupling)
over the global-route estimate's, and lists the nets that extract at over
twice their estimate. Exits 1 on an unparsed line or a net list without nets.
"""

import argparse
import re
import statistics
import sys


# net name -> total capacitance in fF, from the SPEF's *D_NET lines
def spef_caps(path):
    names = {}
    caps = {}
    scale = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and re.match(r"^\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                caps[names.get(fields[1], fields[1])] = float(fields[2])
    if scale is None:
        sys.exit("estimate_wires: no *C_UNIT in " + path)
    return {name: cap * scale for name, cap in caps.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--title", action="append", default=[])
    args = parser.parse_args()

    caps = spef_caps(args.spef)
    kinds = {}
    over = []
    with open(args.nets) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                sys.exit("estimate_wires: unparsed line: " + line.rstrip())
            name, placed, routed, guides, slice_pin = fields
            placed = float(placed)
            routed = float(routed)
            from_routes = abs(placed - routed) > 1e-6
            key = ("slice pin" if slice_pin == "1" else "no slice pin",
                   "from routes" if from_routes else "not from routes")
            entry = kinds.setdefault(key, {"nets": 0, "ratios": [], "over": 0})
            entry["nets"] += 1
            if name not in caps or routed < 0.5:
                continue
            ratio = caps[name] / routed
            entry["ratios"].append(ratio)
            if ratio > 2.0:
                entry["over"] += 1
                over.append((ratio, name, routed, caps[name], key))
    if not kinds:
        sys.exit("estimate_wires: no nets in " + args.nets)

    for title in args.title:
        print("# " + title)
    print()
    print("extracted wire capacitance over the global-route estimate, nets estimated at 0.5 fF or more")
    print(f"{'kind':<36} {'nets':>7} {'compared':>9} {'median':>7} {'p90':>6} {'over 2x':>8}")
    for key in sorted(kinds):
        entry = kinds[key]
        ratios = sorted(entry["ratios"])
        median = statistics.median(ratios) if ratios else float("nan")
        p90 = ratios[int(0.9 * len(ratios))] if ratios else float("nan")
        print(f"{', '.join(key):<36} {entry['nets']:>7} {len(ratios):>9} {median:>7.2f} {p90:>6.2f} {entry['over']:>8}")
    print()
    print("nets extracted at over twice the estimate (fF)")
    for ratio, name, routed, cap, key in sorted(over, reverse=True):
        print(f"  {ratio:5.2f}  {name:<24} estimate {routed:7.2f}  extraction {cap:7.2f}  {', '.join(key)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
