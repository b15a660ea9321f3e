#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh    Build and run the top-level smoke testbench
# ----------------------------------------------------------------------
# Usage: [COLUMNS=8] tb/unit/top/run.sh [test ...]
# Tests: one three workload drops stall backlog enable reset corrupt

set -u
cd "$(dirname "$0")/../../.."

columns=${COLUMNS:-16}
build=build/ctlb/top$columns
tests="${*:-one three workload drops stall backlog enable reset corrupt}"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

mkdir -p "$build"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -GSBOX_COLUMNS="$columns" --top-module rkm_top_tb -Mdir "$build/obj" -o rkm_top_tb \
  $files \
  tb/models/fakeram7_64x256.sv tb/unit/ctl_a/fakeram7_256x32.sv tb/unit/ctl_a/fakeram_256x64.sv \
  tb/unit/ctl_a/asap7_icg_cells.sv tb/unit/top/rkm_top_tb.sv > "$build/build.log" 2>&1 \
  || { grep -E "%Error|error:" "$build/build.log" | head -20; exit 1; }

status=0
for test in $tests; do
  case "$test" in
    stall)   args="+test=three +stall" ;;
    corrupt) args="+test=one +corrupt" ;;
    *)       args="+test=$test" ;;
  esac
  log="$build/$test.log"
  "$build/obj/rkm_top_tb" $args > "$log" 2>&1
  passed=0
  if [ "$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E "Assertion failed|%Error" "$log"; then
    passed=1
  fi
  # the corrupt run checks the checker, so it must fail
  if [ "$test" = corrupt ]; then
    passed=$((1 - passed))
  fi
  if [ "$passed" = 1 ]; then
    echo "PASS $test ($(grep -E 'units out' "$log" | tail -1))"
    grep -E "^FIGURE|TLAST interval" "$log"
  else
    echo "FAIL $test"
    grep -E "MISMATCH|Assertion|%Error|watchdog|units out" "$log" | head -12
    status=1
  fi
done
exit $status
