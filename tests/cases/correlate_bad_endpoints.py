#!/usr/bin/env python3
"""Bad inputs of the correlation check: an extracted endpoint report altered.

    correlate_bad_endpoints.py CASE REPORT OUTPUT

Cases:
  beyond    the arrival of the endpoint with the least slack raised by a fifth,
            so that the estimate lies some 17% under it, past both the
            slice's 8% and the top's 10%: the verdict must read 499 of 500
  unparsed  the same endpoint's line cut after its cell, as a report cut in
            a copy would be: the verdict must read not judged
  short     the first 400 endpoints kept and the rest dropped, fewer than the
            500 that are compared: the verdict must read not judged
"""

import re
import sys

LINE = re.compile(r"^(\S+\s+(?:\(\S+\)\s+)?)(-?[\d.]+)(\s+)(-?[\d.]+)(\s+)(-?[\d.]+)(\s+\((?:MET|VIOLATED)\)\s*)$")


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("beyond", "unparsed", "short"):
        print(__doc__)
        return 2
    case, source, output = sys.argv[1:]
    with open(source) as report:
        lines = report.read().splitlines()

    # Endpoint lines of the report, before the detailed paths
    end = next((number for number, line in enumerate(lines) if line.startswith("detail: ")), len(lines))
    found = [(number, LINE.match(lines[number])) for number in range(end)]
    found = [(number, match) for number, match in found if match]
    if len(found) < 500:
        print(f"{source} has {len(found)} endpoint lines, fewer than 500")
        return 1

    worst, match = min(found, key=lambda item: float(item[1].group(6)))
    if case == "beyond":
        arrival = float(match.group(4)) * 1.2
        lines[worst] = "".join(match.group(1, 2, 3)) + f"{arrival:.2f}" + "".join(match.group(5, 6, 7))
    elif case == "unparsed":
        lines[worst] = match.group(1).rstrip()
    else:
        dropped = {number for number, _ in found[400:]}
        lines = [line for number, line in enumerate(lines) if number not in dropped]

    with open(output, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
