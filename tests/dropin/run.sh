#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : lockstep run of release 2.0 against the grade
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."

test_name=""
cycles=100000
seed=1
fault=""
build=1
plusargs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --cycles) cycles="$2"; shift ;;
    --seed)   seed="$2"; shift ;;
    --fault)  fault="$2"; shift ;;
    --plusarg) plusargs+=("+$2"); shift ;;
    --no-build) build=0 ;;
    table|block) test_name="$1" ;;
    *) echo "unknown argument $1"; exit 2 ;;
  esac
  shift
done
if [ -z "$test_name" ]; then
  echo "usage: tests/dropin/run.sh table|block [--cycles N] [--seed S] [--fault PATCH] [--plusarg NAME] [--no-build]"
  exit 2
fi

work=build/dropin/$test_name
[ -n "$fault" ] && work=build/dropin/fault_$(basename "$fault" .patch)
top=${test_name}_lockstep_tb

if [ $build -eq 1 ] || [ ! -x "$work/obj/$top" ]; then
  # Sources
  # A planted fault is applied to a copy of rtl/, so the grade's file list
  # picks up the patched unit and the checkout stays as it is.
  rtl=rtl
  if [ -n "$fault" ]; then
    rm -rf "$work/src"
    mkdir -p "$work/src"
    cp -r rtl "$work/src/rtl"
    patch --quiet -p1 -d "$work/src" < "$fault" || { echo "FAIL: $fault does not apply"; exit 1; }
    rtl=$work/src/rtl
  fi
  mkdir -p "$work"

  # Release 2.0 renamed, then the grade and the models
  python3 tests/dropin/rename_modules.py --files "$rtl/s64/files.f" --suffix _r20 --out "$work/r20" > /dev/null || exit 1
  {
    cat "$work/r20/files.f"
    sed "s|^|$(cd "$rtl/g12" && pwd)/|" "$rtl/g12/files.f" | xargs -n 1 realpath
    realpath tb/cells/*.sv tb/macros/*.sv
    realpath "tests/dropin/${top}.sv"
  } | awk '!seen[$0]++' > "$work/files.f"

  # Build
  verilator --binary --timing --assert --timescale 1ns/1ps -j 4 --top-module "$top" -f "$work/files.f" \
    -Mdir "$work/obj" -Wno-fatal -Wno-lint -Wno-style -o "$top" \
    > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; echo "FAIL: build of $top"; exit 1; }
fi

# Run
log=$work/run_${seed}_${cycles}.log
start=$(date +%s.%N)
"$work/obj/$top" +cycles="$cycles" +seed="$seed" "${plusargs[@]}" > "$log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

grep -v '^- ' "$log" | grep -m 12 -e '^DROPIN' -e '^%' -e "^$test_name:"
if [ $status -eq 0 ] && grep -q "^DROPIN PASS $test_name: $cycles cycles compared" "$log" \
   && ! grep -q -e '^DROPIN FAIL' -e '%Error' "$log"; then
  printf '%s: passed, %d cycles, seed %d, %.1f s\n' "$test_name" "$cycles" "$seed" "$seconds"
  exit 0
fi
printf '%s: FAIL, seed %d, %.1f s (%s)\n' "$test_name" "$seed" "$seconds" "$log"
exit 1
