#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# overflow_causes.py : global-route overflow by place and unit
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys
from pathlib import Path

ENTRY_RE = re.compile(r"violation type: (\w+) congestion\s*\n\s*srcs: (.*?)\n\s*comment: .*?congestion:(\d+)\s*\n"
                      r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
UNIT_RE = re.compile(r"^u_[A-Za-z0-9_]+")
MACRO_RE = re.compile(r"^\s*-\s+(\S+)\s+(fake\S+)\s+\+\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        sys.exit(f"overflow_causes: no {name} section")
    return match.group(1)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", Path(path).read_text(), re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="congestion report of the global router")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the same stage")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the macros")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    report = Path(arguments.report).read_text()
    entries = ENTRY_RE.findall(report)
    if report.count("violation type:") != len(entries):
        sys.exit(f"overflow_causes: {report.count('violation type:') - len(entries)} entries not parsed")

    text = Path(arguments.def_path).read_text()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = lef_sizes(arguments.lef)

    # Macro boxes, to say what each overflow lies over
    macros = []
    for name, master, x, y, orient in MACRO_RE.findall(section(text, "COMPONENTS")):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / dbu, int(y) / dbu
        macros.append((name.replace("\\", ""), master, x0, y0, x0 + width, y0 + height))

    # Rows span the core; outside them lies the core margin
    rows_y = [int(y) / dbu for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+)", text, re.M)]
    if not rows_y:
        sys.exit("overflow_causes: no rows in the DEF")
    core_low, core_high = min(rows_y), max(rows_y) + 0.27

    # Each net's instances; a net with no unit cell takes the units of the
    # nets that its buffers and gates drive or read, up to three steps away
    net_cells = {}
    cell_nets = collections.defaultdict(list)
    for block in section(text, "NETS").split(";\n"):
        head = re.match(r"\s*-\s+(\S+)", block)
        if not head:
            continue
        net = head.group(1).replace("\\", "")
        cells = [cell.replace("\\", "") for cell, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block)]
        net_cells[net] = cells
        for cell in cells:
            cell_nets[cell].append(net)

    def units_of(net):
        seen = {net}
        frontier = [net]
        for _ in range(4):
            found = collections.Counter()
            for name in frontier:
                for cell in net_cells.get(name, []):
                    match = UNIT_RE.match(cell)
                    if match:
                        found[match.group(0)] += 1
                    elif cell == "PIN":
                        found["port"] += 1
            if found:
                return found
            frontier = [other for name in frontier for cell in net_cells.get(name, []) if cell != "PIN"
                        for other in cell_nets[cell] if other not in seen]
            seen.update(frontier)
        return collections.Counter({"unknown": 1})

    rows = []
    totals = collections.Counter()
    for kind, sources, overflow, x0, y0, x1, y1 in entries:
        x, y = (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2
        over = [name for name, master, mx0, my0, mx1, my1 in macros if mx0 <= x <= mx1 and my0 <= y <= my1]
        if over:
            place = over[0]
        elif y < core_low or y > core_high:
            place = "margin"
        else:
            place = "rows"
        units = collections.Counter()
        for source in sources.split():
            units.update(set(units_of(source.split(":", 1)[1])))
        main_unit = units.most_common(1)[0][0] if units else "unknown"
        rows.append((int(overflow), kind, x, y, place, main_unit, units))
        totals[(place.split(".")[0], main_unit)] += int(overflow)

    with open(arguments.out, "w") as handle:
        handle.write(f"# {len(rows)} entries, {sum(row[0] for row in rows)} tracks of overflow\n")
        handle.write("# by what lies below and the unit that most of the nets serve\n")
        for (place, unit), overflow in totals.most_common():
            handle.write(f"total {overflow:4d}  over {place:<22s} nets of {unit}\n")
        handle.write("# entries: overflow, direction, x, y (um), below, units of the nets\n")
        for overflow, kind, x, y, place, unit, units in sorted(rows, key=lambda row: (row[3], row[2])):
            share = ", ".join(f"{name} {count}" for name, count in units.most_common(3))
            handle.write(f"{overflow:3d} {kind:<10s} {x:7.1f} {y:7.1f}  {place}  ({share})\n")
    print(Path(arguments.out).read_text().split("# entries")[0], end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
