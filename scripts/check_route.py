#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_route.py : routed design against constraints and pending misses
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")

# Messages of a constraint that matched no object, as the timer words them
UNMATCHED_RE = re.compile(r"(not found|matches nothing|no (?:ports|pins|cells|nets|clocks) match)", re.I)


# ----------------------------------------------------------------------------
# Reports of the routed stage
# ----------------------------------------------------------------------------

def read_pairs(path):
    pairs = {}
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if len(words) == 2:
            pairs[words[0]] = words[1]
    return pairs


def worst_group_slack(path):
    """Worst slack over the path groups of a check report."""
    text = Path(path).read_text()
    tables = re.split(r"^Group\s+Slack\s*$", text, flags=re.M)[1:]
    if len(tables) != 1:
        raise ValueError(f"{path}: {len(tables)} group tables where one was asked")
    values = [float(value) for value in re.findall(r"^\S.*?\s+(-?\d+(?:\.\d+)?)\s*$", tables[0], re.M)]
    if not values:
        raise ValueError(f"{path}: a group table without slacks")
    return min(values)


def router_markers(path):
    text = Path(path).read_text()
    return len(re.findall(r"^\s*violation type", text, re.M))


def unconstrained(path):
    text = Path(path).read_text()
    counts = [int(value) for value in
              re.findall(r"(\d+)\s+(?:unconstrained endpoints|register/latch pins with no clock)", text, re.I)]
    return sum(counts)


def unmatched_constraints(log):
    return sum(1 for line in Path(log).read_text().splitlines()
               if "WARNING" in line and UNMATCHED_RE.search(line))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of the stage's reports")
    parser.add_argument("--stage", default="9_route")
    parser.add_argument("--log", required=True, help="log of the routed stage")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    reports = Path(arguments.reports)
    stage = arguments.stage
    figures = {}
    try:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                slack = worst_group_slack(reports / f"{stage}_{check}_groups_{corner}.txt")
                figures[f"{check}_{corner}"] = (slack, slack >= 0.0, "ps")
        markers = router_markers(reports / f"{stage}_drc.rpt")
        figures["drc"] = (markers, markers == 0, "markers")
        overflow = int(read_pairs(reports / "8_overflow.txt")["overflow"])
        count = unconstrained(reports / f"{stage}_unconstrained.txt")
        figures["unconstrained"] = (count, count == 0, "pins")
        count = unmatched_constraints(arguments.log)
        figures["unmatched_constraints"] = (count, count == 0, "warnings")
        layout = read_pairs(reports / f"{stage}_layout.txt")
        for net in ("VDD", "VSS"):
            figures[f"grid_{net}"] = (layout[f"grid_{net}"], layout[f"grid_{net}"] == "pass", "")
        for key, unit in (("loose_supply_pins", "pins"), ("unrouted_nets", "nets"),
                          ("illegal_macros", "macros"), ("wiring_faults", "faults")):
            value = int(layout[key])
            figures[key] = (value, value == 0, unit)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL: routed reports incomplete: {error}")
        return 1

    pending = set()
    pending_path = Path(arguments.pending)
    if pending_path.exists():
        for line in pending_path.read_text().splitlines():
            words = line.split()
            if words and not line.startswith("#"):
                pending.add(words[0])

    failed = 0
    for item, (value, passed, unit) in figures.items():
        key = f"route_{item}"
        if passed:
            state = "pass"
        elif key in pending:
            state = "pending"
        else:
            state = "FAIL"
            failed += 1
        print(f"{state:8s} {key:40s} {value} {unit}".rstrip())
    print(f"{'note':8s} {'global route overflow':40s} {overflow} tracks")
    if failed:
        print(f"FAIL: {failed} routed checks miss and are not pending")
        return 1
    print("PASS: every routed check passes or is pending")
    return 0


if __name__ == "__main__":
    sys.exit(main())
