#!/usr/bin/env python3
# One row of runs/runs.csv from a layout run's flow folder, a sign-off
# report.json, or both.
#
#   run_row.py --commit C --level atc_slice --flow build/flow_slice \
#              --signoff build/signoff/atc_slice --record runs/records/NAME.rst
#
# Sign-off figures win where both give one. A figure that neither gives is
# written "not recorded"; a stage that the run did not reach gives "n/a".
# A folder or file named on the command line that is missing or unreadable
# stops the script with exit 1.

import argparse
import csv
import datetime
import json
import pathlib
import re
import sys

HEADER = ["date", "commit", "level", "stage", "verdict", "wns_ps", "tns_ps", "hold_ps",
          "grt_overflow", "drc_router", "drc_deck", "die_um2", "cell_um2", "util_pct",
          "from", "record"]

# Flow stages in order: metrics file, metric prefix, stage name
STAGES = [
    ("2_4_floorplan_pdn", "floorplan", "floorplan"),
    ("3_3_place_gp", "globalplace", "global placement"),
    ("3_5_place_dp", "detailedplace", "placement"),
    ("4_1_cts", "cts", "clock tree"),
    ("5_1_grt", "globalroute", "global route"),
    ("5_2_route", "detailedroute", "detailed route"),
    ("6_report", "finish", "final"),
]

NOT_RECORDED = "not recorded"


def fail(message):
    print("run_row: " + message, file=sys.stderr)
    sys.exit(1)


def number(value, digits=1):
    return f"{value:.{digits}f}"


def stamp(path):
    moment = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M")


# Flow folder: metrics of each stage that ran, and the logs
def read_flow(flow_dir, level):
    logs = flow_dir / "logs" / "asap7" / level / "base"
    if not logs.is_dir():
        fail(f"no flow logs in {logs}")
    metrics = {}
    for file_name, _prefix, _stage in STAGES:
        path = logs / (file_name + ".json")
        if path.exists():
            try:
                metrics[file_name] = json.loads(path.read_text())
            except json.JSONDecodeError:
                fail(f"{path} is not JSON")
    if not metrics:
        fail(f"no stage metrics in {logs}")
    return logs, metrics


# Last stage reached, or the stage asked for, whose timing and area stand for the run
def last_stage(metrics, wanted):
    reached = None
    for file_name, prefix, stage in STAGES:
        if file_name in metrics:
            reached = (file_name, prefix, stage)
        if stage == wanted:
            if file_name not in metrics:
                fail(f"the flow has no {file_name}.json for stage '{wanted}'")
            return reached
    return reached


# Tracks over the adjusted capacity after the global route's last pass
def grt_overflow(logs):
    path = logs / "5_1_grt.log"
    if not path.exists():
        return "n/a"
    text = path.read_text()
    exceed = re.findall(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", text)
    if exceed:
        return exceed[-1][1]
    total = re.findall(r"^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)", text, re.M)
    if total:
        return total[-1]
    fail(f"{path}: no overflow line")


# Router markers after the last detailed-route pass
def drc_router(metrics):
    route = metrics.get("5_2_route")
    if route is None:
        return "n/a"
    if "detailedroute__route__drc_errors" not in route:
        fail("5_2_route.json has no detailedroute__route__drc_errors")
    return str(route["detailedroute__route__drc_errors"])


# Timing, area and utilization of the last flow stage, in ps and um2
def flow_figures(metrics, reached):
    file_name, prefix, _stage = reached
    data = metrics[file_name]
    if file_name == "5_2_route":
        # The route stage writes no timing; global route's stands
        data = metrics.get("5_1_grt", {})
        prefix = "globalroute"
    figures = {}
    for key, name in (("timing__setup__ws", "wns_ps"), ("timing__setup__tns", "tns_ps"),
                      ("timing__hold__ws", "hold_ps"), ("design__die__area", "die_um2"),
                      ("design__instance__area__stdcell", "cell_um2")):
        value = data.get(f"{prefix}__{key}")
        figures[name] = NOT_RECORDED if value is None else number(value)
    utilization = data.get(f"{prefix}__design__instance__utilization")
    figures["util_pct"] = NOT_RECORDED if utilization is None else number(100.0 * utilization, 2)
    return figures


# Sign-off report: verdict, slack, deck markers, area
def read_signoff(signoff_dir):
    path = signoff_dir / "report.json"
    if not path.exists():
        fail(f"no {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError:
        fail(f"{path} is not JSON")
    for key in ("verdict", "figures", "checks"):
        if key not in report:
            fail(f"{path} has no '{key}'")
    return path, report


def verdict_text(report):
    failing = [name for name, check in report["checks"].items()
               if check.get("status") in ("fail", "error", "open")]
    text = report["verdict"]
    if failing:
        text += " (" + " ".join(failing) + ")"
    return text


# Worst total of missed setup slack over the modes and corners, in ps
def signoff_tns(report):
    slack = report["checks"].get("slack")
    if slack is None:
        return None
    worst = 0.0
    for item in slack["items"]:
        if not item["name"].startswith("setup/"):
            continue
        missed = re.search(r"by (-?[0-9.]+) ns in all", item["text"])
        if missed:
            worst = min(worst, -1000.0 * abs(float(missed.group(1))))
        elif item["status"] != "pass":
            return None
    return worst


def signoff_figures(report):
    figures = report["figures"]
    checks = report["checks"]
    result = {}
    if "slack" in checks:
        result["wns_ps"] = number(1000.0 * figures["setup_slack_ns"])
        result["hold_ps"] = number(1000.0 * figures["hold_slack_ns"])
        tns = signoff_tns(report)
        result["tns_ps"] = NOT_RECORDED if tns is None else number(tns)
    if "drc" in checks:
        result["drc_deck"] = str(figures.get("drc_violations", NOT_RECORDED))
    # An early run judges taps only, and gives no area
    for key, name, digits in (("die_area_um2", "die_um2", 1), ("cell_area_um2", "cell_um2", 1),
                              ("utilisation_pct", "util_pct", 2)):
        if key in figures:
            result[name] = number(figures[key], digits)
    return result


def main():
    parser = argparse.ArgumentParser(description="one row of runs/runs.csv")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--level", required=True, choices=["atc_slice", "atc_top"])
    parser.add_argument("--flow", type=pathlib.Path, help="the flow's work folder, e.g. build/flow_slice")
    parser.add_argument("--signoff", type=pathlib.Path, help="a sign-off run's folder, with report.json")
    parser.add_argument("--stage", choices=[stage for _file, _prefix, stage in STAGES],
                        help="take the flow's figures at this stage, not its last")
    parser.add_argument("--record", default="", help="the record that explains the run")
    parser.add_argument("--header", action="store_true", help="print the header line first")
    args = parser.parse_args()
    if args.flow is None and args.signoff is None:
        fail("give --flow, --signoff or both")

    row = {name: NOT_RECORDED for name in HEADER}
    row.update({"commit": args.commit, "level": args.level, "record": args.record,
                "grt_overflow": "n/a", "drc_router": "n/a", "drc_deck": "not run",
                "verdict": "not run"})
    sources = []

    # Flow stages
    if args.flow is not None:
        logs, metrics = read_flow(args.flow, args.level)
        reached = last_stage(metrics, args.stage)
        row["stage"] = reached[2]
        row.update(flow_figures(metrics, reached))
        if reached[0] >= "5_1_grt":
            row["grt_overflow"] = grt_overflow(logs)
        if reached[0] >= "5_2_route":
            row["drc_router"] = drc_router(metrics)
        row["date"] = stamp(logs / (reached[0] + ".json"))
        sources.append(f"flow {reached[0]}")

    # Sign-off report
    if args.signoff is not None:
        path, report = read_signoff(args.signoff)
        row["verdict"] = verdict_text(report)
        row.update(signoff_figures(report))
        if report["verdict"] in ("PASS", "OPEN", "FAIL") and not report.get("not_run"):
            row["stage"] = "sign-off"
        elif args.flow is None:
            row["stage"] = "sign-off, part"
        row["date"] = stamp(path)
        sources.append("sign-off report.json")

    row["from"] = "; ".join(sources)
    writer = csv.writer(sys.stdout, lineterminator="\n")
    if args.header:
        writer.writerow(HEADER)
    writer.writerow([row[name] for name in HEADER])


if __name__ == "__main__":
    main()
