#!/usr/bin/env python3
"""Bad input for the top's drop check: slice loads with half the VDD rows lost.

    ir_cut_loads.py LOADS OUT

OUT keeps the header, the first half of the VDD load rows and every other line
of LOADS (totals, VSS rows, the end line), as a file that lost lines in a
copy would. The VDD loads then add up to about half the slice's power, and
checks/ir_drop.tcl must fail its item 'VDD loads'.
"""

import sys


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    with open(sys.argv[1]) as source:
        lines = source.read().splitlines()
    vdd_rows = [line for line in lines if line.startswith("VDD ")]
    if not vdd_rows:
        print(f"{sys.argv[1]} has no VDD load rows")
        return 1
    dropped = set(vdd_rows[len(vdd_rows) // 2:])
    with open(sys.argv[2], "w") as out:
        for line in lines:
            if line not in dropped:
                out.write(line + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
