#!/usr/bin/env python3
"""Checks a nextpnr log and report: every required section is there and every clock meets its target."""

import argparse
import json
import re
import sys


def fail(message):
    print(f"check_report: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--stage", choices=["pack", "route"], required=True)
    parser.add_argument("--clock", action="append", default=[],
                        help="clock that must appear in the report (substring of its name)")
    parser.add_argument("--summary", help="file to write the results table to")
    args = parser.parse_args()

    try:
        with open(args.log) as handle:
            log = handle.read()
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(str(error))

    if "Program finished normally" not in log:
        fail(f"{args.log} does not end normally")
    for pattern in [r"ERROR:", r"[Nn]o net named", r"does not exist in design", r"unconstrained"]:
        match = re.search(f".*{pattern}.*", log)
        if match:
            fail(f"{args.log}: {match.group(0).strip()}")

    utilization = report.get("utilization")
    if not utilization:
        fail(f"{args.report} has no utilization section")
    lines = [f"{'cell':<16} {'used':>8} {'available':>10}"]
    over = []
    for cell, counts in sorted(utilization.items()):
        if counts["used"]:
            lines.append(f"{cell:<16} {counts['used']:>8} {counts['available']:>10}")
        if counts["used"] > counts["available"]:
            over.append(f"{cell} {counts['used']} of {counts['available']}")
    if over:
        fail(f"{args.report}: the design does not fit the device: {', '.join(over)}")

    if args.stage == "route":
        fmax = report.get("fmax")
        if not fmax:
            fail(f"{args.report} has no fmax section")
        for wanted in args.clock:
            if not any(wanted in name for name in fmax):
                fail(f"clock {wanted} is missing from {args.report}")
        failed = []
        lines.append("")
        lines.append(f"{'clock':<36} {'target MHz':>10} {'achieved MHz':>12}")
        for name, figures in sorted(fmax.items()):
            lines.append(f"{name:<36} {figures['constraint']:>10.2f} {figures['achieved']:>12.2f}")
            if figures["achieved"] < figures["constraint"]:
                failed.append(name)
        hold = re.search(r".*hold.*(violat|FAIL).*", log, re.IGNORECASE)
        if hold:
            fail(f"{args.log}: {hold.group(0).strip()}")
        if failed:
            print("\n".join(lines))
            fail(f"timing not met for {', '.join(failed)}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
