#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# level_design.py : design description of a derivative level
# ----------------------------------------------------------------------------

import argparse
import json
import os
import sys
from pathlib import Path


def listed_files(file_list):
    """Files of a list, counted from the list's folder, as paths from the root."""
    files = []
    for line in Path(file_list).read_text().split("\n"):
        line = line.strip()
        if not line or line.startswith("#") or line.startswith("//"):
            continue
        files.append(os.path.normpath(os.path.join(os.path.dirname(file_list), line)))
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description of the base level")
    parser.add_argument("--files", required=True, help="RTL file list of the level")
    parser.add_argument("--bench", action="append", default=[], metavar="OLD=NEW",
                        help="bench file replaced by a file of the level")
    parser.add_argument("--bench-define", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--bench-inc", action="append", default=[], help="include folder of the bench")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="period of a clock port at the level")
    parser.add_argument("--sdc", action="append", default=[], help="constraint file of the flow at the level")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    design["files"] = listed_files(arguments.files)
    for path in design["files"]:
        if not Path(path).is_file():
            sys.exit(f"level_design: {path} of {arguments.files} not found")

    bench_files = design["bench"]["files"]
    for pair in arguments.bench:
        old, new = pair.split("=", 1)
        if old not in bench_files:
            sys.exit(f"level_design: {old} is not a bench file of {arguments.design}")
        bench_files[bench_files.index(old)] = new
    design["bench"]["inc"] = design["bench"].get("inc", []) + arguments.bench_inc
    if arguments.bench_define:
        design["bench"]["defines"] = dict(pair.split("=", 1) for pair in arguments.bench_define)

    for pair in arguments.clock:
        port, period = pair.split("=", 1)
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if not clocks:
            sys.exit(f"level_design: {port} is not a clock of {arguments.design}")
        clocks[0]["period_ns"] = float(period)
        clocks[0]["target_ns"] = float(period)
    if arguments.sdc:
        design["flow"]["sdc"] = arguments.sdc

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
