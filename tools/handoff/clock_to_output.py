"""Clock-to-output of a timing view's outputs, from the Liberty text.

For each output pin and clock, the first entry of cell_rise and cell_fall
(the smallest clock slew and load) of its rising_edge groups: the late group,
and the early one, which write_timing_model marks with an sdf_cond.
Prints one line per view: the worst late value over all outputs, the least
early one, and the named pins' late values.
"""

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--pins", default="", help="output pins to print, separated by commas")
parser.add_argument("libs", nargs="+")
args = parser.parse_args()
pins = [name for name in args.pins.split(",") if name]

for lib in args.libs:
    late = {}
    early = {}
    pin = None
    group = None
    for line in open(lib):
        # Pin, timing group and its first table entry
        found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if found:
            pin = found.group(1)
            group = None
            continue
        if re.match(r"\s*timing\s*\(\s*\)", line):
            group = {"edge": False, "early": False, "values": []}
            continue
        if group is None:
            continue
        if "timing_type : rising_edge" in line:
            group["edge"] = True
        if "sdf_cond" in line:
            group["early"] = True
        if re.match(r"\s*cell_(rise|fall)\s*\(", line):
            group["table"] = True
            continue
        found = re.match(r'\s*values\s*\(\s*"([\d.eE+-]+)', line)
        if found and group.get("table"):
            group["table"] = False
            if group["edge"]:
                value = float(found.group(1))
                if group["early"]:
                    early[pin] = min(early.get(pin, value), value)
                else:
                    late[pin] = max(late.get(pin, value), value)
    if not late:
        raise SystemExit(f"FAIL clock_to_output: {lib} has no rising_edge output groups")
    worst = max(late, key=late.get)
    least = min(early, key=early.get) if early else None
    named = ", ".join(f"{name} {late[name]:.1f}" for name in pins if name in late)
    missing = [name for name in pins if name not in late]
    if missing:
        raise SystemExit(f"FAIL clock_to_output: {lib} has no clock-to-output for {missing}")
    print(f"{lib}: {len(late)} outputs; late worst {late[worst]:.1f} ps ({worst}), "
          f"early least {early[least]:.1f} ps ({least}); late at {named}" if least else
          f"{lib}: {len(late)} outputs; late worst {late[worst]:.1f} ps ({worst}); late at {named}")
