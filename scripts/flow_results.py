#!/usr/bin/env python3
"""usage: flow_results.py BUILD_DIR [--variant NAME]

A row of tb/pending under flow_drc, flow_unrouted, flow_unconstrained,
flow_setup_slack or flow_hold_slack lets that failure stand.
"""

import argparse
import json
import re
import sys
from pathlib import Path

PLATFORM = "sky130hd"
DESIGN = "dwo"
ROOT = Path(__file__).resolve().parent.parent
PENDING = ROOT / "tb" / "pending"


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


def drc_markers(path):
    try:
        text = path.read_text()
    except FileNotFoundError:
        raise ReportError(f"{path} is missing")
    return len(re.findall(r"^violation type:", text, re.MULTILINE))


def check_sections(path):
    try:
        lines = path.read_text().splitlines()
    except FileNotFoundError:
        raise ReportError(f"{path} is missing")
    sections = {}
    title = None
    for line in lines:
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


def pending_keys():
    if not PENDING.exists():
        return {}
    keys = {}
    for line in PENDING.read_text().splitlines():
        fields = line.split(None, 1)
        if fields and re.fullmatch(r"flow_[a-z_]+", fields[0]):
            keys[fields[0]] = fields[1] if len(fields) > 1 else ""
    return keys


def judge(build, variant):
    logs = build / "logs" / PLATFORM / DESIGN / variant
    reports = build / "reports" / PLATFORM / DESIGN / variant
    failures = {}

    eco_log = logs / "6_0_eco.log"
    if variant == "eco" or eco_log.exists():
        # the ECO stage routes in a session of its own, whose last detailed
        # route gives the count
        try:
            counts = re.findall(r"Number of violations = (\d+)", eco_log.read_text())
        except FileNotFoundError:
            raise ReportError(f"{eco_log} is missing")
        if not counts:
            raise ReportError(f"{eco_log} has no count of router violations")
        router = int(counts[-1])
        markers = drc_markers(reports / "eco_route_drc.rpt")
    else:
        route_json = logs / "5_2_route.json"
        router = number(read_json(route_json), "detailedroute__route__drc_errors", route_json)
        markers = drc_markers(reports / "5_route_drc.rpt")
    if router or markers:
        failures["flow_drc"] = f"router DRC: {max(router, markers)} violations"

    sections = check_sections(reports / "6_checks.rpt")
    unrouted = sections["unrouted nets"]
    if unrouted["count"]:
        failures["flow_unrouted"] = f"{unrouted['count']} unrouted nets, first {unrouted['names'][0]}"
    unconstrained = sections["unconstrained endpoints"]
    if unconstrained["count"]:
        failures["flow_unconstrained"] = (
            f"{unconstrained['count']} unconstrained endpoints, first {unconstrained['names'][0]}")

    final_json = logs / "6_report.json"
    final = read_json(final_json)
    setup = number(final, "finish__timing__setup__ws", final_json)
    hold = number(final, "finish__timing__hold__ws", final_json)
    if setup < 0:
        tns = number(final, "finish__timing__setup__tns", final_json)
        failures["flow_setup_slack"] = f"routed setup WNS {setup:.3f} ns, TNS {tns:.3f} ns"
    if hold < 0:
        tns = number(final, "finish__timing__hold__tns", final_json)
        failures["flow_hold_slack"] = f"routed hold WNS {hold:.3f} ns, TNS {tns:.3f} ns"

    summary = (f"router DRC {max(router, markers)}, unrouted {unrouted['count']}, "
               f"unconstrained {unconstrained['count']}, setup WNS {setup:.3f} ns, hold WNS {hold:.3f} ns")
    return failures, summary


def main():
    parser = argparse.ArgumentParser(description="judge the routed block from the flow's own reports")
    parser.add_argument("build", type=Path, help="the flow's work folder, such as build/flow")
    parser.add_argument("--variant", default="base")
    args = parser.parse_args()

    try:
        failures, summary = judge(args.build, args.variant)
    except ReportError as error:
        print(f"FAIL flow results: {error}")
        return 1

    pending = pending_keys()
    open_items = [text for key, text in failures.items() if key not in pending]
    stale = [key for key in pending if key not in failures]
    if open_items:
        print("FAIL flow results: " + "; ".join(open_items))
        return 1
    if stale:
        print(f"FAIL flow results: tb/pending lists {', '.join(stale)}, which no longer fails")
        return 1
    waived = f" (pending: {', '.join(failures)})" if failures else ""
    print(f"PASS flow results: {summary}{waived}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
