#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : build and run the testbench of the 64-slot derivative
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."

rtl_list=rtl/s64/files.f
slots=64
work=build/s64_bench/run
seed=1
tests=()
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl)   rtl_list="$2"; shift ;;
    --slots) slots="$2"; shift ;;
    --work)  work="$2"; shift ;;
    --seed)  seed="$2"; shift ;;
    *)       tests+=("$1") ;;
  esac
  shift
done
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload tenants banks reset ring_reset due credits tables capacity budgets framing heap)
fi

# Bench of 1.1, then the derivative's patch
src="$work/src"
mkdir -p "$src"
patch --quiet -o - tb/dispatcher_env.sv eco/bench_append_depth.patch > "$src/dispatcher_env.eco.sv" || exit 1
patch --quiet -o - "$src/dispatcher_env.eco.sv" tb/s64/bench_slots.patch > "$src/dispatcher_env.sv" || exit 1

# RTL paths are counted from the folder of their list
rtl_dir=$(dirname "$rtl_list")
grep -v -e '^ *$' -e '^ *#' -e '^ *//' "$rtl_list" | sed "s|^|$rtl_dir/|" > "$src/files.f"
ls tb/cells/*.sv tb/macros/*.sv >> "$src/files.f"
printf '%s\n' tb/dispatcher_tb_pkg.sv "$src/dispatcher_env.sv" tb/dispatcher_tb.sv >> "$src/files.f"

# Build, with the covers that read the RTL's own names
verilator --binary --timing -j 4 --top-module dispatcher_tb -f "$src/files.f" +incdir+tb/s64 \
  +define+BENCH_OPEN_SLOTS=$slots +define+BENCH_RTL_PROBES -Mdir "$work/obj" -Wno-fatal -Wno-lint -Wno-style -o dispatcher_tb \
  > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; echo "build failed"; exit 1; }

# Runs
period_ns=0.909
passed=0
failed=0
for test in "${tests[@]}"; do
  log="$work/$test.log"
  start=$(date +%s.%N)
  "$work/obj/dispatcher_tb" +test="$test" +seed="$seed" +period_ns=$period_ns > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^%' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    printf '%-12s PASS  %6.2f s\n' "$test" "$seconds"
    passed=$((passed + 1))
  else
    printf '%-12s FAIL  %6.2f s  (%s)\n' "$test" "$seconds" "$log"
    grep -m 5 -e '^ERROR' -e '%Error' "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
