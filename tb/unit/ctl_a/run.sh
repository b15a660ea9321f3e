#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh    Build and run the ctl_a unit testbench
# ----------------------------------------------------------------------
# Usage: tb/unit/ctl_a/run.sh [--flip | --assertions | --reverts | --icarus] [test ...]
#   --flip        reruns each test once per check with that check's
#                 expectation inverted; every such run must fail
#   --assertions  builds a copy with one fault per assertion and
#                 requires that assertion to fire
#   --reverts     builds a copy with one design fix taken back and
#                 requires the test that covers the fix to fail
#   --icarus      runs the tests four-state on Icarus (concurrent
#                 assertions are skipped there)

set -u
cd "$(dirname "$0")/../../.."

root=build/ctl_a
tests_all="basic pins purge keys key_timing collide regs fabric_reset read_reset reset_seen wrappers"
sources=(
  rtl/rkm_sync.sv rtl/rkm_reset_sync.sv rtl/rkm_clock_gate.sv
  rtl/rkm_sram_256x32.sv rtl/rkm_sram_64x256.sv rtl/rkm_sram_256x64.sv
  rtl/rkm_tag_unit.sv rtl/rkm_key_store.sv rtl/rkm_counters.sv rtl/rkm_ahb_regs.sv
  tb/models/fakeram7_64x256.sv tb/unit/ctl_a/fakeram7_256x32.sv
  tb/unit/ctl_a/fakeram_256x64.sv tb/models/asap7_icg_cells.sv
  tb/unit/ctl_a/tb_ctl_a.sv
)

# build DIR FILE...
build() {
  local dir=$1
  shift
  mkdir -p "$dir"
  verilator --binary --timing --assert --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_ctl_a -Mdir "$dir/obj" -o tb_ctl_a "$@" > "$dir/build.log" 2>&1 \
    || { grep -E "%Error|error:" "$dir/build.log" | head -20; return 1; }
}

mode=plain
case "${1:-}" in
  --flip)       mode=flip; shift ;;
  --assertions) mode=assertions; shift ;;
  --reverts)    mode=reverts; shift ;;
  --icarus)     mode=icarus; shift ;;
esac

# ----------------------------------------------------------------------
# Assertion faults
# ----------------------------------------------------------------------

if [ "$mode" = assertions ]; then
  # name # file # sed expression # test
  faults=(
    "a_keys_in_six#rtl/rkm_key_store.sv#s/end else if (load_destination \&\& !lookup_cancelled) begin/end else if (load_source \&\& 1'b0) begin/#basic"
    "a_no_write_in_lookup#rtl/rkm_key_store.sv#s/assign hold_window = lookup_stage\[0\] || lookup_stage\[1\] || lookup_stage\[2\];/assign hold_window = lookup_stage[0] || lookup_stage[1];/#key_timing"
    "a_lookup_allowed#tb/unit/ctl_a/tb_ctl_a.sv#s/while (!lookup_allowed) begin/while (1'b0) begin/#collide"
    "a_single_access#rtl/rkm_tag_unit.sv#s/assign op_read        = op_waiting \&\& !lookup_read \&\& !lookup_write;/assign op_read        = op_waiting \&\& !lookup_read;/#collide"
  )
  status=0
  for fault in "${faults[@]}"; do
    IFS='#' read -r name file expression test <<< "$fault"
    dir=$root/fault_$name
    mkdir -p "$dir"
    sed "$expression" "$file" > "$dir/$(basename "$file")"
    if cmp -s "$file" "$dir/$(basename "$file")"; then
      echo "FAIL $name: the fault did not apply to $file"
      status=1
      continue
    fi
    files=()
    for source in "${sources[@]}"; do
      if [ "$source" = "$file" ]; then
        files+=("$dir/$(basename "$file")")
      else
        files+=("$source")
      fi
    done
    build "$dir" "${files[@]}" || { status=1; continue; }
    "$dir/obj/tb_ctl_a" +test="$test" > "$dir/$test.log" 2>&1
    if grep -q "$name" "$dir/$test.log" && grep -q -i "assert" "$dir/$test.log"; then
      echo "PASS $name fires on its fault"
    else
      echo "FAIL $name did not fire (log $dir/$test.log)"
      status=1
    fi
  done
  exit $status
fi

# ----------------------------------------------------------------------
# Reverted fixes
# ----------------------------------------------------------------------

if [ "$mode" = reverts ]; then
  # name # file # sed expression # test
  reverts=(
    "response_reset#rtl/rkm_ahb_regs.sv#s/assign response_load = busy \&\& done;/assign response_load = busy \&\& done || rst_core;/;s/core_response <= request_table ? table_read_data : status_read_data;/core_response <= rst_core ? 32'd0 : request_table ? table_read_data : status_read_data;/#read_reset"
    "reset_report#rtl/rkm_ahb_regs.sv#s/core_reset_report <= reset_stretch != 2'd0;/core_reset_report <= !core_ready;/#reset_seen"
  )
  status=0
  for revert in "${reverts[@]}"; do
    IFS='#' read -r name file expression test <<< "$revert"
    dir=$root/revert_$name
    mkdir -p "$dir"
    sed "$expression" "$file" > "$dir/$(basename "$file")"
    if cmp -s "$file" "$dir/$(basename "$file")"; then
      echo "FAIL $name: the revert did not apply to $file"
      status=1
      continue
    fi
    files=()
    for source in "${sources[@]}"; do
      if [ "$source" = "$file" ]; then
        files+=("$dir/$(basename "$file")")
      else
        files+=("$source")
      fi
    done
    build "$dir" "${files[@]}" || { status=1; continue; }
    "$dir/obj/tb_ctl_a" +test="$test" > "$dir/$test.log" 2>&1
    if grep -q "^BENCH FAIL" "$dir/$test.log"; then
      echo "PASS $name: $test fails without the fix"
      grep -m 3 "MISMATCH" "$dir/$test.log" | sed 's/^/  /'
    else
      echo "FAIL $name: $test passes without the fix (log $dir/$test.log)"
      status=1
    fi
  done
  exit $status
fi

# ----------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------

build=$root/main
tests="${*:-$tests_all}"
if [ "$mode" = icarus ]; then
  build=$root/icarus
  mkdir -p "$build"
  iverilog -g2012 -gsupported-assertions -s tb_ctl_a -o "$build/tb_ctl_a.vvp" "${sources[@]}" \
    > "$build/build.log" 2>&1 || { grep -v "sorry: constant selects" "$build/build.log" | head -20; exit 1; }
  mkdir -p "$build/obj"
  printf '#!/bin/sh\nexec vvp -n %s "$@"\n' "$build/tb_ctl_a.vvp" > "$build/obj/tb_ctl_a"
  chmod +x "$build/obj/tb_ctl_a"
else
  build "$build" "${sources[@]}" || exit 1
fi

status=0
for test in $tests; do
  log="$build/$test.log"
  "$build/obj/tb_ctl_a" +test="$test" > "$log" 2>&1
  last=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  summary=$(grep -E "checks," "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E "Assertion failed|%Error|ERROR:" "$log"; then
    echo "PASS $test ($summary)"
  else
    echo "FAIL $test ($summary)"
    grep -E "MISMATCH|Assertion|%Error|BENCH FAIL" "$log" | head -10
    status=1
    continue
  fi

  if [ "$mode" = flip ]; then
    count=$(echo "$summary" | sed -E 's/.*: ([0-9]+) checks.*/\1/')
    if ! [[ "$count" =~ ^[0-9]+$ ]] || [ "$count" = 0 ]; then
      echo "  no check count in $log"
      status=1
      continue
    fi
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
