#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : build the testbench and run every test
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

tests=()
four_state=0
seed=1
while [ $# -gt 0 ]; do
  case "$1" in
    --four-state) four_state=1 ;;
    --seed)       seed="$2"; shift ;;
    *)            tests+=("$1") ;;
  esac
  shift
done
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload tenants banks reset ring_reset due credits tables capacity budgets framing heap)
fi

period_ns=0.909
work=build/bench/run
mkdir -p "$work"

# Build
if [ $four_state -eq 0 ]; then
  verilator --binary --timing -j 4 --top-module dispatcher_tb -f tb/files.f \
    -Mdir "$work/obj" -Wno-fatal -Wno-lint -Wno-style -o dispatcher_tb \
    > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; echo "build failed"; exit 1; }
fi

# Runs
passed=0
failed=0
for test in "${tests[@]}"; do
  log="$work/$test.log"
  start=$(date +%s.%N)
  if [ $four_state -eq 0 ]; then
    "$work/obj/dispatcher_tb" +test="$test" +seed="$seed" +period_ns=$period_ns > "$log" 2>&1
  else
    # the four-state simulator is reached through its hook in tools/
    tools/sim_four_state.sh tb/files.f dispatcher_tb "$seed" +test="$test" +seed="$seed" +period_ns=$period_ns > "$log" 2>&1
  fi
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
