"""Checks that each timing view was written in a session of one corner, from
an SDC without the input drivers, by the log of its session.

  check_view_sessions.py [--cornerless NAME].. [--guard WORD] LOG:CORNER ..

For each session log (the 'read FILE' lines that laypnr prints):
  - every Liberty file read names the session's corner (_SS_, _TT_ or _FF_
    in a kit file, _SS.lib and the like in a hand-off view), but the
    cornerless files named with --cornerless (the kit's one SRAM view);
  - the SPEF read is the corner's;
  - the SDC read holds no set_driving_cell line, or only lines inside an
    'if' block whose condition names the guard word (the slice SDC leaves its
    drivers out when write_views.tcl sets SLICE_VIEW_SDC).
Prints one line a session and fails when any session breaks a rule.
"""

import argparse
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")

parser = argparse.ArgumentParser()
parser.add_argument("--cornerless", action="append", default=[], help="a cornerless file name; repeat for more")
parser.add_argument("--guard", default="SLICE_VIEW_SDC")
parser.add_argument("sessions", nargs="+", help="LOG:CORNER")
args = parser.parse_args()


# Corner named by a file name, or None
def corner_of(path):
    name = os.path.basename(path)
    for corner in CORNERS:
        if f"_{corner}_" in name or f"_{corner}." in name:
            return corner
    return None


# set_driving_cell lines of an SDC outside an 'if' block that names the guard
def unguarded_drivers(sdc_path):
    found = []
    guarded_depth = None
    depth = 0
    for number, line in enumerate(open(sdc_path), start=1):
        stripped = line.strip()
        if stripped.startswith("#"):
            continue
        # An 'if' whose condition names the guard opens a guarded block
        if guarded_depth is None and re.match(r"if\s*\{", stripped) and args.guard in stripped:
            guarded_depth = depth
        if re.match(r"set_driving_cell\b", stripped) and guarded_depth is None:
            found.append(number)
        depth += line.count("{") - line.count("}")
        if guarded_depth is not None and depth <= guarded_depth:
            guarded_depth = None
    return found


failed = False
for session in args.sessions:
    log, corner = session.rsplit(":", 1)
    reads = [line.split()[1] for line in open(log) if line.startswith("read ")]
    libs = [path for path in reads if re.search(r"\.lib(\.gz)?$", path)]
    spefs = [path for path in reads if path.endswith(".spef")]
    sdcs = [path for path in reads if path.endswith(".sdc")]
    problems = []
    if not libs:
        problems.append("no Liberty file read")
    for path in libs:
        if os.path.basename(path) in args.cornerless:
            continue
        if corner_of(path) != corner:
            problems.append(f"{os.path.basename(path)} is not of {corner}")
    for path in spefs:
        if corner_of(path) != corner:
            problems.append(f"SPEF {os.path.basename(path)} is not of {corner}")
    if len(sdcs) != 1:
        problems.append(f"{len(sdcs)} SDC files read, not 1")
    for path in sdcs:
        lines = unguarded_drivers(path)
        if lines:
            problems.append(f"{path} sets a driving cell at lines {lines}")
    if problems:
        failed = True
        print(f"FAIL {log} ({corner}): " + "; ".join(problems))
    else:
        print(f"PASS {log}: {len(libs)} Liberty files, all {corner} "
              f"(cornerless: {', '.join(sorted(set(os.path.basename(p) for p in libs) & set(args.cornerless))) or 'none'}); "
              f"SPEF {', '.join(os.path.basename(p) for p in spefs) or 'none'}; SDC {sdcs[0]} without a driving cell")
sys.exit(1 if failed else 0)
