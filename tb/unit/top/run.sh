#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh    Build and run the top-level smoke testbench
# ----------------------------------------------------------------------
# Usage: [COLUMNS=8] [NETLIST=1] tb/unit/top/run.sh [test ...]
# Tests: one three workload drops stall backlog enable reset corrupt
# NETLIST=1 runs the tests on the flattened word-level netlist that Yosys
# writes after read_slang, proc, flatten and opt, as the mutant runs see it.

set -u
cd "$(dirname "$0")/../../.."

columns=${COLUMNS:-16}
build=build/ctlb/top$columns
tests="${*:-one three workload drops stall backlog enable reset corrupt}"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

models="tb/models/fakeram7_64x256.sv tb/unit/ctl_a/fakeram7_256x32.sv tb/unit/ctl_a/fakeram_256x64.sv tb/models/asap7_icg_cells.sv"
defines=""

# Word-level netlist with the macros and clock gates left as boxes
if [ "${NETLIST:-0}" = 1 ]; then
  build=build/ctlb/top${columns}_netlist
  mkdir -p "$build"
  top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
  yosys -q -l "$build/yosys.log" -p "
    read_verilog -sv -lib $models
    read_slang --top $top -G SBOX_COLUMNS=$columns -j 1 --single-unit --compat vcs --ignore-timing --ignore-assertions --unroll-limit 100000 -Irtl $files
    proc
    flatten
    opt_expr -mux_undef -mux_bool
    opt_clean
    opt_reduce -fine
    wreduce
    opt_expr -mux_undef -mux_bool
    opt_clean
    pmuxtree
    bwmuxmap
    write_verilog -noattr $build/netlist.v" > /dev/null 2>&1 \
    || { grep -E -i "error" "$build/yosys.log" | head -20; exit 1; }

  # the bench still sets the S-box width, so the netlist takes it back as a parameter
  sed -i "s/^module $top(/module $top #(parameter int SBOX_COLUMNS = $columns) (/" "$build/netlist.v"
  files=$build/netlist.v
  defines="+define+NETLIST"
fi

mkdir -p "$build"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style $defines \
  -GSBOX_COLUMNS="$columns" --top-module rkm_top_tb -Mdir "$build/obj" -o rkm_top_tb \
  $files $models tb/unit/top/rkm_top_tb.sv > "$build/build.log" 2>&1 \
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
