#!/usr/bin/env python3
"""Static IR drop of slice and top added per rail, against the requirement.

The slice's drop and the top's drop add, since the top's grid feeds the
slice's pins. The requirement is 2% of the 0.7 V supply per rail for the sum;
the specification (section Power and IR drop) splits it into 1.5% for the top
and 0.5% for the slice.

    ir_sum.py SLICE_REPORT TOP_REPORT

Each report is written by checks/ir_drop.tcl. Items end in PASS or FAIL, the
last line is PASS or FAIL, and so is the exit code (0 or 1).
"""

import re
import sys

SUPPLY_V = 0.7
SUM_PERCENT = 2.0
SHARE_PERCENT = {"slice": 0.5, "top": 1.5}
RAILS = ("VDD", "VSS")

RAIL_LINE = re.compile(r"^rail (\w+): worst_mv ([0-9.eE+-]+) average_mv ([0-9.eE+-]+) percent ([0-9.eE+-]+)$")


class CheckError(Exception):
    """A report that the check cannot read."""


def read_report(path, level):
    """Worst drop of each rail in mV from one level's report."""
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not lines or f"({level})" not in lines[0]:
        raise CheckError(f"{path} is no {level} report of checks/ir_drop.tcl")
    if "end of report" not in lines:
        raise CheckError(f"{path} has no 'end of report' line: the run stopped early")
    drops = {}
    for line in lines:
        match = RAIL_LINE.match(line)
        if match:
            drops[match.group(1)] = float(match.group(2))
    for rail in RAILS:
        if rail not in drops:
            raise CheckError(f"{path} gives no drop for {rail}")
    return drops


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    try:
        slice_drops = read_report(sys.argv[1], "slice")
        top_drops = read_report(sys.argv[2], "top")
    except CheckError as error:
        print(f"input: {error} FAIL")
        print("FAIL")
        return 1

    failures = 0

    def item(name, passed, figure):
        nonlocal failures
        print(f"{name}: {figure} {'PASS' if passed else 'FAIL'}")
        if not passed:
            failures += 1

    supply_mv = SUPPLY_V * 1000
    for rail in RAILS:
        levels = {"slice": slice_drops[rail], "top": top_drops[rail]}
        for level, drop in levels.items():
            limit = supply_mv * SHARE_PERCENT[level] / 100
            item(f"{rail} {level} share", drop <= limit,
                 f"{drop:.3f} mV ({100 * drop / supply_mv:.3f} %), specification's share {limit:.2f} mV "
                 f"({SHARE_PERCENT[level]} %)")
        total = levels["slice"] + levels["top"]
        limit = supply_mv * SUM_PERCENT / 100
        item(f"{rail} sum", total <= limit,
             f"slice {levels['slice']:.3f} + top {levels['top']:.3f} = {total:.3f} mV "
             f"({100 * total / supply_mv:.3f} %), limit {limit:.2f} mV ({SUM_PERCENT} %)")

    if failures:
        print(f"ir sum: failing items: {failures}")
        print("FAIL")
        return 1
    print("ir sum: every item passes")
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
