"""Compare the local_rst_n report's endpoint slacks with sign-off's own.

A report, with no PASS or FAIL: for each corner, every endpoint whose worst
path in sign-off's slack check (timing/func/CORNER/sta.tsv) starts at the
local_rst_n register is looked up in checks/local_reset_timing.tcl's endpoint
list, and the largest difference of slack is printed in ps. Exits 1 only
where a file is missing or an endpoint of sign-off's is not in the list.

Usage: python3 checks/local_reset_compare.py SIGNOFF_DIR REPORT_DIR CORNER...
"""

import sys
from pathlib import Path

# Sign-off's startpoint names the register's output pin
REGISTER_PREFIX = "local_rst_n"


def signoff_slacks(path):
    """Sign-off's slack lines led by the register: (side, endpoint) -> ps."""
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) < 7:
            continue
        side, slack_ns, endpoint, startpoint = fields[1], fields[4], fields[5], fields[6]
        if startpoint.startswith(REGISTER_PREFIX):
            slacks[(side, endpoint)] = float(slack_ns) * 1000.0
    return slacks


def own_slacks(path):
    """The report's endpoint list: (side, endpoint) -> ps."""
    slacks = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        check, _, _, slack_ps, endpoint = line.split("\t")
        side = "max" if check == "setup" else "min"
        slacks[(side, endpoint)] = float(slack_ps)
    return slacks


def main():
    if len(sys.argv) < 4:
        print(__doc__)
        return 1
    signoff_dir = Path(sys.argv[1])
    report_dir = Path(sys.argv[2])
    status = 0
    print("Endpoints whose worst path in sign-off's slack check starts at local_rst_n")
    for corner in sys.argv[3:]:
        signoff_path = signoff_dir / "timing" / "func" / corner / "sta.tsv"
        own_path = report_dir / f"local_reset_{corner}_endpoints.tsv"
        for path in (signoff_path, own_path):
            if not path.is_file():
                print(f"  {corner}: no file {path}")
                return 1
        theirs = signoff_slacks(signoff_path)
        ours = own_slacks(own_path)
        missing = [key for key in theirs if key not in ours]
        differences = [abs(ours[key] - value) for key, value in theirs.items() if key in ours]
        setup = sum(1 for side, _ in theirs if side == "max")
        hold = len(theirs) - setup
        largest = max(differences) if differences else 0.0
        print(f"  {corner}: {setup} setup and {hold} hold endpoints, {len(differences)} found in the report,"
              f" largest difference {largest:.3f} ps, {len(missing)} missing")
        if missing:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
