#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_x_check.py : four-state reset check of RTL and netlists
# ----------------------------------------------------------------------------

import argparse
import subprocess
import sys
from pathlib import Path

from netlist_models import MACRO_MODELS, netlist_masters, write_models

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "reset" / "reset_x_tb.sv"


def sources(design, out_dir, file_list):
    if design == "rtl":
        rtl = [file_list.parent / line.strip() for line in file_list.read_text().splitlines()
               if line.strip() and not line.startswith(("#", "//"))]
        return rtl + MACRO_MODELS + [ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_R.sv"]
    netlist = Path(design)
    if not netlist.exists():
        return None
    models = write_models(netlist_masters(netlist), out_dir / "cells.v")
    if models is None:
        return None
    return [models] + MACRO_MODELS + [netlist]


def run(design, out_dir, seed, rtl_list):
    out_dir.mkdir(parents=True, exist_ok=True)
    files = sources(design, out_dir, rtl_list)
    if files is None:
        return False, f"no design or cell models for {design}"
    file_list = out_dir / "files.f"
    file_list.write_text("\n".join(str(path.resolve()) for path in files + [BENCH]) + "\n")
    log = out_dir / "reset_x.log"
    with open(log, "w") as handle:
        result = subprocess.run([str(ROOT / "tools" / "sim_four_state.sh"), str(file_list), "reset_x_tb",
                                 str(seed), "-nospecify"], stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    lines = log.read_text().splitlines()
    errors = [line for line in lines if "error" in line.lower() and "RESET X" not in line]
    passed = result.returncode == 0 and "RESET X PASS" in lines and not errors
    detail = "; ".join(errors[:3]) if errors else f"exit {result.returncode}, see {log}"
    return passed, "" if passed else detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("designs", nargs="*", default=["rtl", "build/dispatcher/synth/dispatcher.v"],
                        help="rtl, or a netlist of the dispatcher")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "verify" / "reset")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--files", type=Path, default=ROOT / "rtl" / "files.f", help="RTL file list")
    args = parser.parse_args()

    failed = 0
    for index, design in enumerate(args.designs):
        name = "rtl" if design == "rtl" else f"{index}_{Path(design).stem}"
        passed, detail = run(design if design == "rtl" else str((ROOT / design).resolve()), args.out / name, args.seed,
                             args.files.resolve())
        print(f"{'PASS' if passed else 'FAIL'}: {design} {detail}".rstrip())
        failed += not passed
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
