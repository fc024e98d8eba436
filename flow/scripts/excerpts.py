#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# excerpts.py
# Short report excerpts of a sign-off run, for the run records under runs/
# ----------------------------------------------------------------------------
"""Writes the excerpts of one run: global-route congestion, the worst setup
and hold path of each mode at SS and FF, the verdict of each check, the own
checks, and the sign-off notes on drc, lvs, routing and ir.

    python3 flow/scripts/excerpts.py --title "Run 09" --build build \
        --variant recovered --out runs/09_excerpts.txt

Every section must be found: a missing report, table or path fails the
script rather than leaving the section out.
"""

import argparse
import json
import pathlib
import re
import sys


def fail(message):
    sys.exit(f"excerpts.py: {message}")


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text(errors="replace")


def congestion(log):
    """The last congestion table of a global-route log."""
    lines = read(log).splitlines()
    starts = [i for i, line in enumerate(lines) if line.startswith("Layer ") and "Usage" in line]
    if not starts:
        fail(f"no congestion table in {log}")
    start = starts[-1]
    end = next((i for i in range(start, len(lines)) if lines[i].startswith("Total")), None)
    if end is None:
        fail(f"congestion table in {log} has no total")
    return lines[start:end + 1]


def worst_path(report):
    """Start, end and the slack lines of the first path in an OpenSTA report."""
    lines = read(report).splitlines()
    keep = []
    for i, line in enumerate(lines):
        if line.startswith(("Startpoint:", "Endpoint:")):
            keep.append(line)
            if i + 1 < len(lines) and lines[i + 1].startswith(" " * 10):
                keep.append(lines[i + 1])
        elif re.search(r"data (arrival|required) time$", line) or "slack (" in line:
            keep.append(line)
            if "slack (" in line:
                break
    if not any("slack (" in line for line in keep) or not any(l.startswith("Startpoint:") for l in keep):
        fail(f"no complete path in {report}")
    return keep


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", required=True)
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--variant", required=True, choices=["base", "recovered"])
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    signoff_dir = args.build / "signoff" / f"taupo_dtm-{args.variant}"
    flow_dir = args.build / "flow"
    report = json.loads(read(signoff_dir / "report.json"))

    text = [f"{args.title} report excerpts of taupo_dtm-{args.variant}, written by",
            "flow/scripts/excerpts.py from the sign-off reports and the flow logs of the run", ""]

    text.append("== Global route congestion after repair (logs/5_1_grt.log) ==")
    text += congestion(flow_dir / "logs" / "5_1_grt.log")
    text.append("")

    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            for kind in ("setup", "hold"):
                path = signoff_dir / "timing" / mode / corner / f"{kind}.rpt"
                text.append(f"== Worst {kind} path, {mode}, {corner} "
                            f"(sign-off timing/{mode}/{corner}/{kind}.rpt) ==")
                text += worst_path(path)
                text.append("")

    text.append(f"== Sign-off checks (report.json, verdict {report['verdict']}) ==")
    checks = report.get("checks", {})
    if not checks:
        fail("report.json lists no checks")
    for name, check in checks.items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        text.append(f"{check['status'].upper():5s} {name:12s} {passed} of {len(items)} items passed")
        for item in items:
            if item.get("status") not in ("pass", "n/a"):
                text.append(f"        {item['status']} {item['name']}: {item['text']}")
    text.append("")

    own = read(args.build / "flow" / "checks" / "own_checks.txt").splitlines()
    own = [line for line in own if re.match(r"^(PASS|FAIL|      )", line)]
    if not own:
        fail("own_checks.txt has no verdict lines")
    text.append("== Own checks (checks/own_checks.txt) ==")
    text += own
    text.append("")

    text.append("== Sign-off notes on drc, lvs, routing and ir ==")
    for name in ("drc", "lvs", "routing", "ir"):
        if name not in checks:
            fail(f"report.json has no {name} check")
        for note in checks[name].get("notes", []):
            text.append(f"{name:8s} note: {note}")
    text.append("")

    args.out.write_text("\n".join(text))


if __name__ == "__main__":
    main()
