#!/usr/bin/env python3
"""usage: flow_results.py BUILD_DIR [--variant NAME] [--pending FILE]

A row of tb/pending under flow_drc, flow_unrouted or flow_unconstrained lets
that failure stand. A row under flow_setup_slack or flow_hold_slack lets only
the endpoints that it names stand, and only down to its figure:

    flow_setup_slack  -0.276 ns from rst_msg_n,presetn to *monitor.first*/SET_B  reason

Both lists are comma-separated glob patterns, the first on the startpoint and
the second on the endpoint pin, as 6_slack.rpt names them. The figure is the
least slack in ns that an endpoint may have.
"""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

PLATFORM = "sky130hd"
DESIGN = "dwo"
ROOT = Path(__file__).resolve().parent.parent
PENDING = ROOT / "tb" / "pending"
SLACK_KEYS = {"setup": "flow_setup_slack", "hold": "flow_hold_slack"}
SLACK_ROW = re.compile(r"(-\d+\.\d+) ns from (\S+) to (\S+)\s+\S.*")


class ReportError(Exception):
    pass


def read_json(path):
    try:
        return json.loads(path.read_text())
    except FileNotFoundError:
        raise ReportError(f"{path} is missing")
    except (OSError, ValueError) as error:
        raise ReportError(f"{path} can't be read ({error})")


def number(metrics, key, path):
    value = metrics.get(key)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise ReportError(f"{path} has no number for {key}")
    return value


def read_lines(path):
    try:
        return path.read_text().splitlines()
    except FileNotFoundError:
        raise ReportError(f"{path} is missing")


def drc_markers(path):
    return sum(1 for line in read_lines(path) if line.startswith("violation type:"))


def check_sections(path):
    sections = {}
    title = None
    for line in read_lines(path):
        heading = re.match(r"^(\w[\w ]*): (\d+)$", line)
        if heading:
            title = heading.group(1)
            sections[title] = {"count": int(heading.group(2)), "names": []}
        elif line.startswith("  ") and title:
            sections[title]["names"].append(line.strip())
        elif line.strip():
            raise ReportError(f"{path} has an unexpected line: {line!r}")
    for title in ("unconstrained endpoints", "unrouted nets"):
        if title not in sections:
            raise ReportError(f"{path} has no '{title}' section")
        if sections[title]["count"] != len(sections[title]["names"]):
            raise ReportError(f"{path}: the count of '{title}' disagrees with its list")
    return sections


def slack_sections(path):
    """Failing endpoints by check, each as (slack, startpoint, endpoint)."""
    sections = {}
    check = None
    for line in read_lines(path):
        heading = re.fullmatch(r"(setup|hold) endpoints below zero: (\d+)", line)
        entry = re.fullmatch(r"  (-\d+\.\d+) (\S+) (\S+)", line)
        if heading:
            check = heading.group(1)
            if check in sections:
                raise ReportError(f"{path} has two '{check}' sections")
            sections[check] = {"count": int(heading.group(2)), "endpoints": []}
        elif entry and check:
            slack, start, end = entry.groups()
            sections[check]["endpoints"].append((float(slack), start, end))
        else:
            raise ReportError(f"{path} has an unexpected line: {line!r}")
    for check in SLACK_KEYS:
        if check not in sections:
            raise ReportError(f"{path} has no '{check}' section")
        if sections[check]["count"] != len(sections[check]["endpoints"]):
            raise ReportError(f"{path}: the count of '{check}' endpoints disagrees with its list")
    return sections


def read_pending(path):
    if not path.exists():
        return {}
    rows = {}
    for line in path.read_text().splitlines():
        fields = line.split(None, 1)
        if fields and re.fullmatch(r"flow_[a-z_]+", fields[0]):
            rows[fields[0]] = fields[1] if len(fields) > 1 else ""
    return rows


def slack_row(key, text):
    row = SLACK_ROW.fullmatch(text)
    if not row:
        raise ReportError(f"the row {key} of tb/pending does not read "
                          f"'{key}  -N.NNN ns from STARTS to ENDS  reason'")
    floor, starts, ends = row.groups()
    return float(floor), starts.split(","), ends.split(",")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def judge_slack(check, wns, endpoints, pending):
    """Split a check's failing endpoints into those that its row covers and the rest."""
    key = SLACK_KEYS[check]
    worst = min(endpoints, default=None)
    if wns < 0 and (worst is None or abs(worst[0] - wns) > 0.0005):
        listed = "none" if worst is None else f"{worst[0]:.4f} ns"
        raise ReportError(f"routed {check} WNS {wns:.4f} ns, but the worst endpoint listed is {listed}")
    if wns >= 0 and endpoints:
        raise ReportError(f"routed {check} WNS {wns:.4f} ns, but {len(endpoints)} endpoints are listed below zero")
    if not endpoints:
        return None, None

    if key in pending:
        floor, starts, ends = slack_row(key, pending[key])
    else:
        floor, starts, ends = 0.0, [], []
    outside = [item for item in endpoints if not (matches(item[1], starts) and matches(item[2], ends))]
    short = [item for item in endpoints if item not in outside and item[0] < floor]
    if outside:
        slack, start, end = min(outside)
        return None, (f"routed {check}: {len(outside)} endpoints below zero that tb/pending doesn't cover, "
                      f"worst {slack:.4f} ns at {end} from {start}")
    if short:
        slack, start, end = min(short)
        return None, (f"routed {check}: {len(short)} endpoints below the row's {floor:.3f} ns, "
                      f"worst {slack:.4f} ns at {end} from {start}")
    slack, start, end = worst
    return f"routed {check} WNS {slack:.4f} ns at {end} from {start}, {len(endpoints)} endpoints", None


def judge(build, variant, pending):
    logs = build / "logs" / PLATFORM / DESIGN / variant
    reports = build / "reports" / PLATFORM / DESIGN / variant
    waivable = {}
    failures = []

    eco_log = logs / "6_0_eco.log"
    if variant == "eco" or eco_log.exists():
        # the ECO stage routes in a session of its own, whose last detailed
        # route gives the count
        counts = re.findall(r"Number of violations = (\d+)", "\n".join(read_lines(eco_log)))
        if not counts:
            raise ReportError(f"{eco_log} has no count of router violations")
        router = int(counts[-1])
        markers = drc_markers(reports / "eco_route_drc.rpt")
    else:
        route_json = logs / "5_2_route.json"
        router = number(read_json(route_json), "detailedroute__route__drc_errors", route_json)
        markers = drc_markers(reports / "5_route_drc.rpt")
    if router or markers:
        waivable["flow_drc"] = f"router DRC: {max(router, markers)} violations"

    sections = check_sections(reports / "6_checks.rpt")
    unrouted = sections["unrouted nets"]
    if unrouted["count"]:
        waivable["flow_unrouted"] = f"{unrouted['count']} unrouted nets, first {unrouted['names'][0]}"
    unconstrained = sections["unconstrained endpoints"]
    if unconstrained["count"]:
        waivable["flow_unconstrained"] = (
            f"{unconstrained['count']} unconstrained endpoints, first {unconstrained['names'][0]}")

    for key in SLACK_KEYS.values():
        if key in pending:
            slack_row(key, pending[key])

    final_json = logs / "6_report.json"
    final = read_json(final_json)
    slack = slack_sections(reports / "6_slack.rpt")
    wns = {}
    for check, key in SLACK_KEYS.items():
        wns[check] = number(final, f"finish__timing__{check}__ws", final_json)
        covered, failure = judge_slack(check, wns[check], slack[check]["endpoints"], pending)
        if covered:
            waivable[key] = covered
        if failure:
            failures.append(failure)

    summary = (f"router DRC {max(router, markers)}, unrouted {unrouted['count']}, "
               f"unconstrained {unconstrained['count']}, setup WNS {wns['setup']:.3f} ns, "
               f"hold WNS {wns['hold']:.3f} ns")
    return waivable, failures, summary


def main():
    parser = argparse.ArgumentParser(description="judge the routed block from the flow's own reports")
    parser.add_argument("build", type=Path, help="the flow's work folder, such as build/flow")
    parser.add_argument("--variant", default="base")
    parser.add_argument("--pending", type=Path, default=PENDING)
    args = parser.parse_args()

    pending = read_pending(args.pending)
    try:
        waivable, failures, summary = judge(args.build, args.variant, pending)
    except ReportError as error:
        print(f"FAIL flow results: {error}")
        return 1

    failures += [text for key, text in waivable.items() if key not in pending]
    stale = [key for key in pending if key not in waivable]
    if failures:
        print("FAIL flow results: " + "; ".join(failures))
        return 1
    if stale:
        print(f"FAIL flow results: tb/pending lists {', '.join(stale)}, which no longer fails")
        return 1
    for key, text in waivable.items():
        print(f"pending {key}: {text}")
    print(f"PASS flow results: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
