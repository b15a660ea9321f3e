#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh    Build and run the ctl_a unit testbench
# ----------------------------------------------------------------------
# Usage: tb/unit/ctl_a/run.sh [--flip] [test ...]
# --flip reruns every test once per check with that check's expectation
# inverted, and fails unless each of those runs fails.

set -u
cd "$(dirname "$0")/../../.."

build=${BUILD:-build/ctl_a}
tests_all="basic pins purge keys key_timing collide regs fabric_reset"

flip=0
if [ "${1:-}" = "--flip" ]; then
  flip=1
  shift
fi
tests="${*:-$tests_all}"

mkdir -p "$build"
verilator --binary --timing --assert --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_ctl_a -Mdir "$build/obj" -o tb_ctl_a \
  rtl/rkm_sync.sv rtl/rkm_reset_sync.sv rtl/rkm_clock_gate.sv \
  ${SRAM32:-rtl/rkm_sram_256x32.sv} rtl/rkm_sram_64x256.sv \
  rtl/rkm_tag_unit.sv rtl/rkm_key_store.sv rtl/rkm_counters.sv rtl/rkm_ahb_regs.sv \
  tb/models/fakeram7_64x256.sv tb/unit/ctl_a/fakeram7_256x32.sv \
  ${TB:-tb/unit/ctl_a/tb_ctl_a.sv} > "$build/build.log" 2>&1 || { grep -E "%Error|error:" "$build/build.log" | head -20; exit 1; }

status=0
for test in $tests; do
  log="$build/$test.log"
  "$build/obj/tb_ctl_a" +test="$test" > "$log" 2>&1
  last=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  summary=$(grep -E "checks," "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E "Assertion failed|%Error" "$log"; then
    echo "PASS $test ($summary)"
  else
    echo "FAIL $test ($summary)"
    grep -E "MISMATCH|Assertion|%Error|BENCH FAIL" "$log" | head -10
    status=1
    continue
  fi

  if [ "$flip" = 1 ]; then
    count=$(echo "$summary" | sed -E 's/.*: ([0-9]+) checks.*/\1/')
    missed=0
    for n in $(seq 1 "$count"); do
      "$build/obj/tb_ctl_a" +test="$test" +flip="$n" > "$build/flip.log" 2>&1
      if ! grep -q "^BENCH FAIL" "$build/flip.log"; then
        echo "  check $n of $test did not fail when inverted"
        missed=$((missed + 1))
      fi
    done
    if [ "$missed" = 0 ]; then
      echo "  all $count checks of $test fail when inverted"
    else
      status=1
    fi
  fi
done
exit $status
