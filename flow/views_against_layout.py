#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_against_layout.py : model port slack against the layout's
# ----------------------------------------------------------------------------

import argparse
import math
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "eco"))
from check_ports import INTERFACES, interface_of  # noqa: E402


def fail(message):
    raise SystemExit(f"views_against_layout: {message}")


def read_model(path):
    """Port slack of the wrapper in ps, None where the model has no arc"""
    slack = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) > 1 and words[1].endswith(":"):
            continue
        if len(words) != 5 or words[0] != "views_compare":
            fail(f"{path}: cannot read '{line}'")
        slack[words[3]] = None if words[4] == "no-arc" else float(words[4])
    if not slack:
        fail(f"{path} holds no port")
    return slack


def read_layout(path, column):
    """Direction and slack in ps of each port in function mode, None where
    the timer reached no end"""
    rows = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6 or words[2] != "func":
            fail(f"{path}: cannot read '{line}'")
        value = float(words[4 + column])
        rows[words[0]] = (words[1], value if math.isfinite(value) and abs(value) < 1e20 else None)
    if not rows:
        fail(f"{path} holds no port")
    return rows


def compare(label, model_path, layout_path, column):
    model = read_model(model_path)
    layout = read_layout(layout_path, column)
    if set(model) != set(layout):
        fail(f"{model_path} and {layout_path} differ in ports: "
             f"{' '.join(sorted(set(model) ^ set(layout)))}")

    groups = {}
    lines = [f"{label}, model minus layout in function mode (ps)",
             f"  {'interface':<18} {'ports':>5} {'median':>8} {'least':>8} {'most':>8}"
             f" {'model worst':>12} {'layout worst':>13}"]
    untimed = []
    for port, (direction, value) in sorted(layout.items()):
        name = interface_of(port, direction)
        if name is None:
            fail(f"{layout_path}: port {port} belongs to no interface")
        if model[port] is None:
            untimed.append(f"  untimed: {port}, no arc in the model")
            continue
        if value is None:
            untimed.append(f"  untimed: {port}, no end reached in the layout")
            continue
        groups.setdefault(name, []).append((model[port] - value, model[port], value))
    for name, _, _ in INTERFACES:
        if name not in groups:
            continue
        differences = [row[0] for row in groups[name]]
        lines.append(f"  {name:<18} {len(differences):>5} {statistics.median(differences):>+8.1f}"
                     f" {min(differences):>+8.1f} {max(differences):>+8.1f}"
                     f" {min(row[1] for row in groups[name]):>12.1f} {min(row[2] for row in groups[name]):>13.1f}")
    return lines + untimed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", nargs=2, required=True, metavar=("MODEL", "LAYOUT"),
                        help="views_compare report of the slow model, port table at SS")
    parser.add_argument("--hold", nargs=2, required=True, metavar=("MODEL", "LAYOUT"),
                        help="views_compare report of the fast model, port table at FF")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = compare("setup, slow model against SS", *arguments.setup, 0)
    lines += compare("hold, fast model against FF", *arguments.hold, 1)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
