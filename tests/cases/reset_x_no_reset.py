#!/usr/bin/env python3
"""Copy of atc_axi_port.sv with the reset of the register behind m_axi_arvalid taken out, for the reset check's bad case."""

import sys

# The register's reset branch, as written in the RTL
RESET_BRANCH = """    if (!rst_n) begin
      address_valid <= 1'b0;
    end else if (read_valid && read_ready) begin"""

# The same register without it
NO_RESET = """    if (read_valid && read_ready) begin"""


def main():
    if len(sys.argv) != 3:
        print("usage: reset_x_no_reset.py RTL_IN RTL_OUT")
        return 1
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as rtl:
        text = rtl.read()

    # Exactly one match, or the case no longer tests what it says
    found = text.count(RESET_BRANCH)
    if found != 1:
        print(f"{source}: the address_valid reset branch is found {found} times, not once")
        return 1
    with open(target, "w") as rtl:
        rtl.write(text.replace(RESET_BRANCH, NO_RESET))
    print(f"{target}: address_valid without its reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
