#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : open-batch table unit test at 16, 64 and 80 slots
# ----------------------------------------------------------------------------
# Usage: run.sh [verilator|sim|all] [SEED]
# SIM_RUN names the four-state simulator's wrapper from tools/, called as
# SIM_RUN FILELIST TOP SEED NAME=VALUE.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/obt}
which=${1:-all}
seed=${2:-1}
sizes=${SIZES:-"16 64 80"}
mkdir -p "$build"

files=(
  "$root/rtl/dispatcher_pkg.sv"
  "$root/rtl/obt_slot.sv"
  "$root/rtl/close_arbiter.sv"
  "$root/rtl/open_batch_table.sv"
  "$root/rtl/time_base.sv"
  "$here/tb.sv"
)
printf '%s\n' "${files[@]}" > "$build/files.f"

status=0

for slots in $sizes; do
  if [[ $which == verilator || $which == all ]]; then
    out=$build/verilator_$slots
    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module tb -GOPEN_SLOTS=$slots -Mdir "$out" -o tb_obt \
      -f "$build/files.f" > "$out.build.log" 2>&1 || { echo "verilator build failed, see $out.build.log"; status=1; continue; }
    if "$out/tb_obt" +seed=$seed > "$out.log" 2>&1 && grep -q '^PASS' "$out.log"; then
      echo "verilator OPEN_SLOTS=$slots: $(grep '^PASS' "$out.log")"
    else
      echo "verilator OPEN_SLOTS=$slots: FAIL, see $out.log"
      status=1
    fi
  fi
  if [[ $which == sim || $which == all ]]; then
    log=$build/sim_$slots.log
    if [[ -z ${SIM_RUN:-} ]]; then
      echo "simulator OPEN_SLOTS=$slots: FAIL, SIM_RUN is not set"
      status=1
      continue
    fi
    if (cd "$build" && $SIM_RUN files.f tb "$seed" OPEN_SLOTS=$slots) > "$log" 2>&1 \
       && grep -q '^PASS' "$log"; then
      echo "simulator OPEN_SLOTS=$slots: $(grep '^PASS' "$log")"
    else
      echo "simulator OPEN_SLOTS=$slots: FAIL, see $log"
      status=1
    fi
  fi
done

exit $status
