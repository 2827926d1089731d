#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_cells.py : netlist against the approved cell list
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

SLVT_LIMIT_PCT = 28.0
PHYSICAL_RE = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "tri", "logic", "parameter", "localparam"}


def instances_of_verilog(text):
    """(instance, cell) pairs of a structural netlist; submodules are not cells."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = set(re.findall(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)", text))
    found = []
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                         statement, re.S)
        if not match or match.group(1) in KEYWORDS or match.group(1) in modules:
            continue
        found.append((match.group(2), match.group(1)))
    return found


def instances_of_def(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit("check_cells: no COMPONENTS section")
    return re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="structural Verilog or DEF")
    parser.add_argument("--approved", default="build/cells/approved.txt")
    parser.add_argument("--macro", action="append", default=[],
                        help="macro allowed beside the standard cells")
    arguments = parser.parse_args()

    approved = set(Path(arguments.approved).read_text().split())
    if not approved:
        raise SystemExit("check_cells: empty approved list")
    macros = set(arguments.macro)

    text = Path(arguments.netlist).read_text()
    if arguments.netlist.endswith(".def"):
        instances = instances_of_def(text)
    else:
        instances = instances_of_verilog(text)
    if not instances:
        raise SystemExit(f"check_cells: no instances in {arguments.netlist}")

    # Cells outside the list
    outside = [(name, cell) for name, cell in instances
               if cell not in approved and cell not in macros]
    for name, cell in outside:
        print(f"outside the list: {cell:32s} {name}")

    # Threshold-voltage mix
    standard = [cell for _, cell in instances
                if cell not in macros and not PHYSICAL_RE.match(cell)]
    flavours = {"R": 0, "L": 0, "SL": 0, "other": 0}
    for cell in standard:
        suffix = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
        flavours[suffix.group(1) if suffix else "other"] += 1
    total = max(len(standard), 1)
    slvt_pct = 100.0 * flavours["SL"] / total

    print(f"instances   {len(instances):8d}")
    print(f"macros      {sum(cell in macros for _, cell in instances):8d}")
    print(f"standard    {len(standard):8d}   (tap, filler and decap excluded)")
    for flavour in ("R", "L", "SL", "other"):
        print(f"  {flavour:9s} {flavours[flavour]:8d}   {100.0 * flavours[flavour] / total:5.1f} %")
    print(f"outside     {len(outside):8d}")

    failed = False
    if outside:
        print(f"FAIL: {len(outside)} instances outside the approved list")
        failed = True
    if slvt_pct > SLVT_LIMIT_PCT:
        print(f"FAIL: SLVT share {slvt_pct:.1f} % over {SLVT_LIMIT_PCT:.0f} %")
        failed = True
    if not failed:
        print(f"PASS: every instance approved, SLVT {slvt_pct:.1f} %")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
