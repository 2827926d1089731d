#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_held.py : sign-off figures of the ECO against those of 1.0
# ----------------------------------------------------------------------------

import argparse
import csv
import json
import sys
from pathlib import Path


def read_record(path, name):
    figures = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["name"] == name:
                figures[row["figure"]] = row["value"]
    if not figures:
        raise SystemExit(f"FAIL: {path} has no figure of {name}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True)
    parser.add_argument("--start", required=True, help="name of the start's rows")
    parser.add_argument("--report", required=True, help="report.json of the ECO's sign-off")
    parser.add_argument("--percent", type=float, required=True, help="tolerance, percent")
    parser.add_argument("--period", type=float, required=True, help="period of slack tolerances, ns")
    parser.add_argument("--moved", nargs="*", default=[], help="FIGURE=reason: figures the ECO sets out to move")
    args = parser.parse_args()

    start = read_record(args.record, args.start)
    report = json.loads(Path(args.report).read_text())
    eco = {figure: str(value) for figure, value in report.get("figures", {}).items()}
    if not eco:
        raise SystemExit(f"FAIL: {args.report} has no figures")
    name = report.get("name", args.report)
    moved = dict(item.split("=", 1) for item in args.moved)
    failures = []
    for figure in sorted(start):
        if figure not in eco:
            failures.append(f"{figure}: in the start's record, not in the ECO's")
            continue
        try:
            was, now = float(start[figure]), float(eco[figure])
        except ValueError:
            if start[figure] != eco[figure]:
                failures.append(f"{figure}: {start[figure]} became {eco[figure]}")
            continue
        if "slack" in figure:
            allowed = args.period * args.percent / 100.0
        else:
            allowed = abs(was) * args.percent / 100.0
        change = now - was
        state = "held" if abs(change) <= allowed else "moved"
        if state == "moved" and figure in moved:
            state = f"moved as planned ({moved[figure]})"
        elif state == "moved":
            failures.append(f"{figure}: {was:g} became {now:g}, beyond {allowed:g}")
        print(f"{figure:<44} {was:>14g} {now:>14g}  {state}")
    for failure in failures:
        print(f"FAIL: {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict}: {len(start)} recorded figures of {args.start} compared with those "
          f"of {name} within {args.percent:g}% (slacks: of {args.period:g} ns), {len(failures)} beyond")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
