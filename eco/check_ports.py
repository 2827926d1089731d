#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_ports.py : port targets of the ECO, before and after
# ----------------------------------------------------------------------------

import argparse
import math
import sys
from pathlib import Path

INTERFACES = [
    ("Ingress in", "in", ("sq_valid", "sq_data", "sq_last")),
    ("Ingress ready", "out", ("sq_ready",)),
    ("Issue out", "out", ("iss_",)),
    ("Credit in", "in", ("crd_return",)),
    ("Ring in", "in", ("ring_in_valid", "ring_in_data", "ring_out_ready")),
    ("Ring out", "out", ("ring_in_ready", "ring_out_valid", "ring_out_data")),
    ("Reset and scan in", "in", ("rst_n", "ring_rst_n", "scan_en", "scan_in")),
    ("Scan out", "out", ("scan_out",)),
]


def interface_of(port, direction):
    base = port.split("[")[0]
    for name, side, prefixes in INTERFACES:
        if side == direction and any(base == prefix or (prefix.endswith("_") and base.startswith(prefix))
                                     for prefix in prefixes):
            return name
    return None


def read_tables(paths):
    rows = {}
    for path in paths:
        text = Path(path).read_text()
        lines = [line for line in text.splitlines() if line.strip() and not line.startswith("#")]
        if not lines:
            raise SystemExit(f"FAIL: {path} holds no port")
        for line in lines:
            words = line.split()
            if len(words) != 6:
                raise SystemExit(f"FAIL: {path}: cannot read '{line}'")
            port, direction, mode, corner = words[:4]
            try:
                setup, hold = float(words[4]), float(words[5])
            except ValueError:
                raise SystemExit(f"FAIL: {path}: cannot read '{line}'")
            if interface_of(port, direction) is None:
                raise SystemExit(f"FAIL: {path}: port {port} belongs to no interface")
            rows[(port, mode, corner)] = (direction, setup, hold)
    return rows


def read_untimed(path):
    untimed = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        port, mode, reason = line.split(None, 2)
        untimed[(port, mode)] = reason
    return untimed


def worst(rows, mode, corner, untimed, index):
    found = {}
    for (port, row_mode, row_corner), (direction, setup, hold) in rows.items():
        if row_mode != mode or row_corner != corner or (port, mode) in untimed:
            continue
        name = interface_of(port, direction)
        value = (setup, hold)[index]
        if name not in found or value < found[name][0]:
            found[name] = (value, port)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", nargs="+", required=True)
    parser.add_argument("--after", nargs="+", required=True)
    parser.add_argument("--untimed", required=True)
    parser.add_argument("--hold", type=float, required=True, help="least input hold at FF, ps")
    parser.add_argument("--tolerance", type=float, required=True, help="setup loss allowed, ps")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    before = read_tables(args.before)
    after = read_tables(args.after)
    untimed = read_untimed(args.untimed)
    failures = []
    lines = []

    # Every input port in both modes at FF
    for key in sorted(set(before) | set(after)):
        if key not in after:
            failures.append(f"{key[0]} {key[1]} {key[2]}: missing after the ECO")
        if key not in before:
            failures.append(f"{key[0]} {key[1]} {key[2]}: missing before the ECO")
    for mode in ("func", "shift"):
        if not any(key[1] == mode and key[2] == "FF" for key in after):
            failures.append(f"no port timed at FF in mode {mode}")
        if not any(key[1] == mode and key[2] == "SS" for key in after):
            failures.append(f"no port timed at SS in mode {mode}")
    for (port, mode, corner), (direction, setup, hold) in sorted(after.items()):
        # The timer gives a port that reaches no timed end an infinite
        # slack, or a negative one that counts from no end (ring_in_data[62]
        # reads -2,555 ps), so such a port must be listed, and a listed port
        # must be untimed. A port not listed with a finite negative slack
        # has missed.
        reached = math.isfinite(setup) and abs(setup) < 1.0e6
        if (port, mode) in untimed:
            if reached and setup >= 0.0:
                failures.append(f"{port} {mode} {corner}: listed as untimed, but timed "
                                f"(setup {setup:.1f} ps, hold {hold:.1f} ps)")
            continue
        if not reached:
            failures.append(f"{port} {mode} {corner}: reaches no timed end (setup {setup} ps)")
            continue
        if direction == "in" and corner == "FF" and hold < args.hold:
            failures.append(f"{port} {mode} FF: hold {hold:.1f} ps, under {args.hold:.1f}")
        if setup < 0.0:
            failures.append(f"{port} {mode} {corner}: negative setup {setup:.1f} ps")
        if hold < 0.0:
            failures.append(f"{port} {mode} {corner}: negative hold {hold:.1f} ps")
    for (port, mode), reason in sorted(untimed.items()):
        lines.append(f"not judged: {port} in mode {mode}: {reason}")

    # Worst port slack by interface, before and after
    for mode, corner, index, label in (("func", "FF", 1, "hold"), ("shift", "FF", 1, "hold"),
                                       ("func", "SS", 0, "setup"), ("shift", "SS", 0, "setup")):
        was = worst(before, mode, corner, untimed, index)
        now = worst(after, mode, corner, untimed, index)
        lines.append(f"{label} {mode} {corner}, worst port slack by interface (ps):")
        for name, _, _ in INTERFACES:
            if name not in was or name not in now:
                continue
            lines.append(f"  {name:<18} {was[name][0]:8.1f} {was[name][1]:<18} {now[name][0]:8.1f} {now[name][1]}")
            if label == "setup" and now[name][0] < was[name][0] - args.tolerance:
                failures.append(f"{name} {mode} setup {now[name][0]:.1f} ps, more than "
                                f"{args.tolerance:.1f} under {was[name][0]:.1f}")

    for failure in failures:
        lines.append(f"FAIL: {failure}")
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"{verdict}: input hold at FF at least {args.hold:.1f} ps in both modes, "
                 f"setup by interface within {args.tolerance:.1f} ps of the start ({len(failures)} failures)")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
