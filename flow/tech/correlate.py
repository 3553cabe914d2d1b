#!/usr/bin/env python3
"""Global-route estimate against extraction at the worst setup endpoints.

Reads two endpoint reports of the same design (report_checks -format end,
one line an endpoint in each path group): one timed with the global-route
estimate, one with extracted parasitics. An endpoint is paired by its name
and its path group, so that both figures are of the same path kind: an
endpoint can end a clocked path in its clock's group and a bounded crossing
in the 'path delay' group, with different startpoints. Each endpoint is
taken at the path group of its worst extracted slack.

Prints how far the estimated arrival lies from the extracted one at the
COUNT worst extracted endpoints, then the stage-margin result: how many
endpoints meet the global-route setup margin and whether each of them meets
setup after extraction, and the slack at both stages for the COUNT worst.

The last line is the verdict, and the exit code 1 unless every one of the
COUNT worst endpoints lies within the limit. A report that can't be judged
(a missing file, a line of the endpoint section not read, fewer than COUNT
endpoints, one of them without an estimate) ends in a verdict that fails.
"""

import argparse
import re
import statistics
import sys

GROUP = re.compile(r"^max_delay/setup group (.+?)\s*$")
LINE = re.compile(r"^(\S+)\s+(?:\(\S+\)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)\s*$")
HEADING = re.compile(r"^\s*(Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)?\s*$")


def cannot_judge(reason):
    print()
    print(f"verdict: not judged, {reason} FAIL")
    sys.exit(f"correlate: {reason}")


# (group, endpoint) -> (arrival, slack), from the endpoint section only.
# The tool's log comes before the first path group; from there on every line
# is an endpoint, a heading or blank.
def endpoints(path):
    found = {}
    group = None
    unparsed = []
    try:
        handle = open(path)
    except OSError as error:
        cannot_judge(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("detail: "):
                break
            match = GROUP.match(line)
            if match:
                group = match.group(1)
                continue
            match = LINE.match(line)
            if match and group is None:
                cannot_judge(f"{path}: endpoint line before any path group")
            if match:
                key = (group, match.group(1))
                if key in found:
                    cannot_judge(f"{path}: {key[1]} twice in group {group}")
                found[key] = (float(match.group(3)), float(match.group(4)))
            elif group is not None and not HEADING.match(line):
                unparsed.append(number)
    if unparsed:
        cannot_judge(f"{path}: line {unparsed[0]} not read ({len(unparsed)} unread in the endpoint section)")
    if not found:
        cannot_judge(f"{path}: no endpoint lines")
    return found


# Setup margin of one stage from flow/tech/stage_margins.txt
def stage_margin(path, stage):
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#") and words[0] == stage:
                    return float(words[1])
    except OSError as error:
        cannot_judge(f"{path}: {error.strerror}")
    except (IndexError, ValueError):
        cannot_judge(f"{path}: stage {stage} without a margin")
    cannot_judge(f"{path} has no stage {stage}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimated", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--count", type=int, default=500)
    parser.add_argument("--limit-pct", type=float, default=8.0)
    parser.add_argument("--margins", required=True, help="flow/tech/stage_margins.txt")
    parser.add_argument("--stage", default="grt")
    parser.add_argument("--title", action="append", default=[], help="header line, repeatable")
    args = parser.parse_args()

    for line in args.title:
        print(f"# {line}")
    estimated = endpoints(args.estimated)
    extracted = endpoints(args.extracted)
    margin = stage_margin(args.margins, args.stage)

    # Each endpoint at the path group of its worst extracted slack
    worst = {}
    for (group, name), (arrival, slack) in extracted.items():
        if name not in worst or slack < worst[name][2]:
            worst[name] = (group, arrival, slack)
    order = sorted(worst, key=lambda name: worst[name][2])
    missing = [name for name in order if (worst[name][0], name) not in estimated]
    only_estimated = [key for key in estimated if key not in extracted]

    print(f"endpoints: {len(worst)} after extraction, {len(missing)} of them not in the estimate, "
          f"{len(only_estimated)} endpoint and group pairs only in the estimate")

    # Arrival error at the COUNT worst; each of them must have an estimate and
    # an arrival after extraction to be judged
    selected = order[:args.count]
    if len(selected) < args.count:
        cannot_judge(f"{len(selected)} endpoints after extraction, fewer than {args.count}")
    unestimated = [name for name in selected if name in missing]
    if unestimated:
        cannot_judge(f"{len(unestimated)} of the {args.count} worst endpoints not in the estimate, first {unestimated[0]}")
    unmeasured = [name for name in selected if worst[name][1] <= 0]
    if unmeasured:
        cannot_judge(f"{len(unmeasured)} of the {args.count} worst endpoints with no positive arrival, first {unmeasured[0]}")
    rows = []
    for name in selected:
        group, arrival, slack = worst[name]
        estimate_arrival, estimate_slack = estimated[(group, name)]
        error = 100.0 * (estimate_arrival - arrival) / arrival
        rows.append((name, group, estimate_arrival, arrival, error, estimate_slack, slack))
    errors = [row[4] for row in rows]
    within = sum(1 for error in errors if abs(error) <= args.limit_pct)
    print()
    print(f"arrival, estimate against extraction, at the {len(rows)} worst extracted setup endpoints")
    print(f"  error: median {statistics.median(errors):+.1f}%, mean {statistics.mean(errors):+.1f}%, "
          f"least {min(errors):+.1f}%, most {max(errors):+.1f}%")
    print(f"  within {args.limit_pct:g}%: {within} of {len(errors)}")
    outside = [row for row in rows if abs(row[4]) > args.limit_pct]
    # The 20 furthest out; the table below holds every one
    for name, group, estimate_arrival, arrival, error, _, _ in sorted(outside, key=lambda row: -abs(row[4]))[:20]:
        print(f"  outside: {error:+6.1f}%  {name}  ({group})  estimate {estimate_arrival:.1f} ps, extraction {arrival:.1f} ps")
    if len(outside) > 20:
        print(f"  outside: {len(outside) - 20} more in the table below")

    # Stage margin: every endpoint in both reports, at its worst extracted group
    paired = [name for name in order if name not in missing]
    meets = [name for name in paired if estimated[(worst[name][0], name)][1] >= margin]
    below = [name for name in paired if estimated[(worst[name][0], name)][1] < margin]
    meets_fail = [name for name in meets if worst[name][2] < 0]
    below_fail = [name for name in below if worst[name][2] < 0]
    print()
    print(f"stage margin at {args.stage}: setup {margin:g} ps, over {len(paired)} endpoints")
    print(f"  meet the margin at {args.stage}: {len(meets)}, of which {len(meets) - len(meets_fail)} meet setup "
          f"after extraction and {len(meets_fail)} miss")
    print(f"  below the margin at {args.stage}: {len(below)}, of which {len(below) - len(below_fail)} meet setup "
          f"after extraction and {len(below_fail)} miss")
    for name in meets_fail:
        group, _, slack = worst[name]
        print(f"  miss: {name} ({group}) {args.stage} slack {estimated[(group, name)][1]:.1f} ps, extracted {slack:.1f} ps")
    for name in below:
        group, _, slack = worst[name]
        print(f"  below: {name} ({group}) {args.stage} slack {estimated[(group, name)][1]:.1f} ps, extracted {slack:.1f} ps")
    result = "holds" if not meets_fail else "fails"
    print(f"  result: {result}")

    # Slack at both stages for the COUNT worst
    differences = [row[6] - row[5] for row in rows]
    print()
    print(f"slack, extracted less {args.stage}, at the {len(rows)} worst: median {statistics.median(differences):+.1f} ps, "
          f"least {min(differences):+.1f} ps, most {max(differences):+.1f} ps")
    print(f"  worst extracted slack {rows[0][6]:.1f} ps ({rows[0][0]}), worst {args.stage} slack "
          f"{min(row[5] for row in rows):.1f} ps")
    print()
    print(f"{'grt slack':>10} {'ext slack':>10} {'grt arr':>9} {'ext arr':>9} {'error':>7}  endpoint (group)")
    for name, group, estimate_arrival, arrival, error, estimate_slack, slack in rows:
        print(f"{estimate_slack:10.1f} {slack:10.1f} {estimate_arrival:9.1f} {arrival:9.1f} {error:+6.1f}%  {name} ({group})")

    met = within == args.count
    print()
    print(f"verdict: {within} of the {args.count} worst endpoints within {args.limit_pct:g}% {'PASS' if met else 'FAIL'}")
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
