#!/usr/bin/env python3
"""Slice loads with each strap's power moved to the strap's middle.

    ir_centre_loads.py LOADS OUT

LOADS is the file that checks/ir_drop.tcl writes for a slice. OUT gets the
same power, strap by strap, all of it at the length nearest the middle of the
slice's height. That is how sign-off's drop analysis loads a hardened block
(its current enters at the middle of each supply pin shape), so the top's
check run on OUT shows the drop under that model.
"""

import sys


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    with open(sys.argv[1]) as source:
        lines = source.read().splitlines()
    if "end of loads" not in lines:
        print(f"{sys.argv[1]} has no 'end of loads' line")
        return 1

    # Die height gives the middle
    die = [line for line in lines if line.startswith("die ")]
    middle = float(die[0].split()[2]) / 2

    # Power of each strap, and the length of that strap nearest the middle
    power = {}
    nearest = {}
    for line in lines:
        fields = line.split()
        if len(fields) != 4 or fields[0] not in ("VDD", "VSS"):
            continue
        net, x, y, watts = fields[0], fields[1], float(fields[2]), float(fields[3])
        key = (net, x)
        power[key] = power.get(key, 0.0) + watts
        if key not in nearest or abs(y - middle) < abs(nearest[key] - middle):
            nearest[key] = y

    with open(sys.argv[2], "w") as out:
        out.write(f"# {sys.argv[1]} with each strap's power at its middle (tests/cases/ir_centre_loads.py)\n")
        out.write(die[0] + "\n")
        for net in ("VDD", "VSS"):
            total = 0.0
            for (strap_net, x), watts in sorted(power.items()):
                if strap_net != net:
                    continue
                out.write(f"{net} {x} {nearest[(net, x)]:.4f} {watts}\n")
                total += watts
            out.write(f"total {net} {total:.9e}\n")
        out.write("end of loads\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
