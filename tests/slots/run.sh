#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : the testbench at 16 and 80 open-batch slots
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."

# The testbench fails a run whose throughput figures exceed 2.0 cycles per
# descriptor, so a pass at both slot counts shows that throughput holds.
tests=(workload capacity due tenants)
work=build/bench/slots
mkdir -p "$work"
grep -v '^tb/dispatcher_tb.sv$' tb/files.f > "$work/files.f"
echo tests/slots/dispatcher_tb_slots.sv >> "$work/files.f"

passed=0
failed=0
for slots in 16 80; do
  verilator --binary --timing -j 4 --top-module dispatcher_tb_slots -GSLOTS=$slots -f "$work/files.f" \
    -Mdir "$work/obj_$slots" -Wno-fatal -Wno-lint -Wno-style -o dispatcher_tb_slots \
    > "$work/build_$slots.log" 2>&1 || { tail -30 "$work/build_$slots.log"; echo "build failed"; exit 1; }
  for test in "${tests[@]}"; do
    log="$work/${test}_$slots.log"
    "$work/obj_$slots/dispatcher_tb_slots" +test="$test" +period_ns=0.909 > "$log" 2>&1
    last=$(grep -v '^- ' "$log" | grep -v '^%' | tail -1)
    figures=$(grep -o 'ingress [0-9.]* cycles per descriptor over [0-9]*, issue [0-9.]*' "$log" | head -1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
      printf '%3d slots  %-10s PASS  %s\n' "$slots" "$test" "$figures"
      passed=$((passed + 1))
    else
      printf '%3d slots  %-10s FAIL  %s  (%s)\n' "$slots" "$test" "$figures" "$log"
      grep -m 5 -e '^ERROR' -e '%Error' "$log" | sed 's/^/    /'
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
