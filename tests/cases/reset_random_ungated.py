#!/usr/bin/env python3
"""Copy of atc_top.sv whose ats_cpl_valid is its register alone, not gated by the resets, for the random-start check's bad case."""

import sys

# The output as written in the RTL
GATED = "  assign ats_cpl_valid = completion_held && message_side_open;\n"

# The register alone, as before review finding F4
UNGATED = "  assign ats_cpl_valid = completion_held;\n"


def main():
    if len(sys.argv) != 3:
        print("usage: reset_random_ungated.py RTL_IN RTL_OUT")
        return 1
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as rtl:
        text = rtl.read()

    # Exactly one match, or the case no longer tests what it says
    found = text.count(GATED)
    if found != 1:
        print(f"{source}: the gated ats_cpl_valid is found {found} times, not once")
        return 1
    with open(target, "w") as rtl:
        rtl.write(text.replace(GATED, UNGATED))
    print(f"{target}: ats_cpl_valid without its reset gate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
