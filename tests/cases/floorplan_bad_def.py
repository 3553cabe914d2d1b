#!/usr/bin/env python3
"""Bad copies of a placed DEF, one fault each, for the floorplan checks' cases."""

import re
import sys

# Orientation that turns an SRAM's pin edge to the other side
PIN_SIDE_SWAP = {"N": "S", "S": "N", "FN": "FS", "FS": "FN"}


class CaseError(Exception):
    """The good DEF lacks what the case changes."""


def component_pattern(name):
    """Placement of one component: name, master, status, x, y, orientation."""
    return re.compile(r"^(    - " + re.escape(name) + r" \S+ .*\+ (?:FIXED|PLACED|FIRM) \( )(-?\d+) (-?\d+)( \) )(\S+)( ;)$",
                      re.MULTILINE)


def first_component_of(text, master):
    """Name of the first component of a master."""
    match = re.search(r"^    - (\S+) " + re.escape(master) + r" ", text, re.MULTILINE)
    if not match:
        raise CaseError(f"no component of {master}")
    return match.group(1)


def edit_component(text, name, edit):
    """Rewrite one component's placement with edit(x, y, orientation)."""
    pattern = component_pattern(name)
    matches = pattern.findall(text)
    if len(matches) != 1:
        raise CaseError(f"component {name} found {len(matches)} times")

    def rewrite(match):
        x, y, orientation = edit(int(match.group(2)), int(match.group(3)), match.group(5))
        return f"{match.group(1)}{x} {y}{match.group(4)}{orientation}{match.group(6)}"

    return pattern.sub(rewrite, text)


def move_pin(text, pin, x=None, y=None):
    """Move a port's pin to a new x or y."""
    pattern = re.compile(r"(    - " + re.escape(pin) + r" \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))",
                         re.DOTALL)
    match = pattern.search(text)
    if not match:
        raise CaseError(f"no placed pin {pin}")
    new_x = match.group(2) if x is None else str(x)
    new_y = match.group(3) if y is None else str(y)
    return text[:match.start()] + f"{match.group(1)}{new_x} {new_y}{match.group(4)}" + text[match.end():]


def sram_turned(text):
    """Way 0's SRAM turned so that its pins face away from its pair."""
    name = first_component_of(text, "fakeram_256x128")
    return edit_component(text, name, lambda x, y, o: (x, y, PIN_SIDE_SWAP[o]))


def sram_raised(text):
    """One SRAM 10 um above the south edge."""
    names = re.findall(r"^    - (\S+) fakeram_256x128 ", text, re.MULTILINE)
    if len(names) < 3:
        raise CaseError("fewer than three SRAMs")
    return edit_component(text, names[2], lambda x, y, o: (x, y + 10000, o))


def pin_off_edge(text):
    """req_valid moved from the north edge into the middle of the west half."""
    return move_pin(text, "req_valid", y=60000)


def scan_open(text):
    """The first SI connection in NETS removed, which opens a chain."""
    nets = text.index("\nNETS ")
    match = re.compile(r" \( \S+ SI \)").search(text, nets)
    if not match:
        raise CaseError("no SI connection in NETS")
    return text[:match.start()] + text[match.end():]


def slice_unmirrored(text):
    """u_slice0 placed upright in the north row."""
    return edit_component(text, "u_slice0", lambda x, y, o: (x, y, "N"))


def central_wide(text):
    """The north row 1.08 um further north, so the central channel widens."""
    for k in (0, 2, 4, 6):
        text = edit_component(text, f"u_slice{k}", lambda x, y, o: (x, y + 1080, o))
    return text


def dma_misplaced(text):
    """dma3_req_valid over column 0."""
    return move_pin(text, "dma3_req_valid", x=50000)


def axi_pin_inside(text):
    """m_axi_arvalid moved from the east edge into the die."""
    return move_pin(text, "m_axi_arvalid", x=300000)


def taps_removed(text):
    """Every tap of the lowest row line removed."""
    taps = re.findall(r"^    - \S+ TAPCELL\S* \+ \S+ \( -?\d+ (-?\d+) \) \S+ ;\n", text, re.MULTILINE)
    if not taps:
        raise CaseError("no tap components")
    lowest = min(int(y) for y in taps)
    pattern = re.compile(r"^    - \S+ TAPCELL\S* \+ \S+ \( -?\d+ " + str(lowest) + r" \) \S+ ;\n", re.MULTILINE)
    text, removed = pattern.subn("", text)
    declared = re.search(r"^COMPONENTS (\d+) ;", text, re.MULTILINE)
    count = int(declared.group(1)) - removed
    return text[:declared.start()] + f"COMPONENTS {count} ;" + text[declared.end():]


def truncated(text):
    """The DEF cut off before its NETS section."""
    return text[:text.index("\nNETS ") + 1]


def sram_pin_via(text):
    """A supply via added 0.061 um inside the pin edge of the last flipped SRAM."""
    flipped = re.findall(r"^    - \S+ fakeram_256x128 .*\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) FS ;$",
                         text, re.MULTILINE)
    if not flipped:
        raise CaseError("no flipped SRAM")
    edge = int(flipped[-1][0])
    pattern = re.compile(r"^(\s+)(?:\+ ROUTED|NEW) M4 0 \+ SHAPE STRIPE \( -?\d+ (-?\d+) \) (VIA45\S*)$", re.MULTILINE)
    match = pattern.search(text)
    if not match:
        raise CaseError("no M4-to-M5 supply via in SPECIALNETS")
    # The via's M4 is 0.104 um wide: its centre 0.113 um inside the edge puts
    # its M4 0.037 um from the signal pins
    line = f"\n{match.group(1)}NEW M4 0 + SHAPE STRIPE ( {edge + 113} {match.group(2)} ) {match.group(3)}"
    return text[:match.end()] + line + text[match.end():]


CASES = {
    "sram_turned": sram_turned,
    "sram_raised": sram_raised,
    "sram_pin_via": sram_pin_via,
    "pin_off_edge": pin_off_edge,
    "scan_open": scan_open,
    "slice_unmirrored": slice_unmirrored,
    "central_wide": central_wide,
    "dma_misplaced": dma_misplaced,
    "axi_pin_inside": axi_pin_inside,
    "taps_removed": taps_removed,
    "truncated": truncated,
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in CASES:
        print(f"usage: floorplan_bad_def.py {{{','.join(CASES)}}} GOOD_DEF BAD_DEF")
        return 1
    case, source, target = sys.argv[1:]
    with open(source) as good:
        text = good.read()
    try:
        bad = CASES[case](text)
    except CaseError as error:
        print(f"{source}: {error}")
        return 1
    if bad == text:
        print(f"{source}: case {case} changed nothing")
        return 1
    with open(target, "w") as out:
        out.write(bad)
    print(f"{target}: {CASES[case].__doc__}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
