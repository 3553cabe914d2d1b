"""Bad input for the pin map: a copy of a DEF with one pin moved into the die.

  move_pin.py IN.def OUT.def PIN DY_UM
Moves the placed point of signal pin PIN by DY_UM in y.
"""

import re
import sys

in_path, out_path, pin, dy_um = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(in_path).read()

# Units of the DEF
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
units = int(units.group(1)) if units else 1000

# The pin's statement in the PINS section
pins_start = text.index("\nPINS ")
start = text.index(f"\n    - {pin} + NET ", pins_start)
end = text.index(";", start)
statement = text[start:end]

# Its placed point, moved
placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
if not placed:
    sys.exit(f"move_pin: pin {pin} has no placed point")
moved_y = int(placed.group(3)) + round(dy_um * units)
statement = statement.replace(placed.group(0), f"+ {placed.group(1)} ( {placed.group(2)} {moved_y} )")

open(out_path, "w").write(text[:start] + statement + text[end:])
print(f"move_pin: {pin} moved {dy_um} um in y")
