#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh    Build and run the engine testbench
# ----------------------------------------------------------------------
# Usage: tb/unit/engines/run.sh [SBOX_COLUMNS] [icarus]
# SBOX_COLUMNS is 16 (default) or 8. With "icarus" the clean run is repeated
# as a four-state simulation.

set -euo pipefail

columns=${1:-16}
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/engines/sim_$columns
checks=11
sources=(
  "$root/tb/models/asap7_icg_cells.sv"
  "$root/rtl/rkm_aes_sbox.sv" "$root/rtl/rkm_aes_inv_sbox.sv"
  "$root/rtl/rkm_aes_mix_columns.sv" "$root/rtl/rkm_aes_inv_mix_columns.sv"
  "$root/rtl/rkm_aes_key_step.sv" "$root/rtl/rkm_xts_tweak_step.sv"
  "$root/rtl/rkm_aes_inv.sv" "$root/rtl/rkm_aes_fwd.sv"
  "$root/tb/unit/engines/rkm_engines_tb.sv"
)

mkdir -p "$build"
verilator --binary --timing --build-jobs 2 --unroll-count 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module rkm_engines_tb -GSBOX_COLUMNS="$columns" -Mdir "$build" \
  "${sources[@]}" > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; exit 1; }

# Clean run
status=0
"$build/Vrkm_engines_tb" > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"
if [ "$status" -ne 0 ] || ! grep -q "^${checks} passed, 0 failed$" "$build/run.log"; then
  echo "engines: clean run failed"
  exit 1
fi

# Each check must fail once on a corrupted expected value, and no other
mapfile -t names < <(grep "^PASS " "$build/run.log" | awk '{print $2}')
missed=0
for check in $(seq 1 $checks); do
  log=$build/corrupt_$check.log
  name=${names[$((check - 1))]}
  status=0
  "$build/Vrkm_engines_tb" +corrupt="$check" > "$log" 2>&1 || status=$?
  failed=$(grep "^FAIL " "$log" | awk '{print $2}' | tr '\n' ' ')
  if [ "$status" -ne 0 ] && [ "$failed" = "$name " ]; then
    echo "corrupt $check: $name fails as expected"
  else
    echo "corrupt $check: MISSED, the check passed on a bad expected value"
    missed=$((missed + 1))
  fi
done

if [ "$missed" -ne 0 ]; then
  echo "engines: $missed corrupted checks were not caught"
  exit 1
fi
# Four-state repeat of the clean run
if [ "${2:-}" = icarus ]; then
  iverilog -g2012 -P rkm_engines_tb.SBOX_COLUMNS="$columns" -s rkm_engines_tb \
    -o "$build/rkm_engines_tb.vvp" "${sources[@]}" > "$build/icarus_build.log" 2>&1 \
    || { tail -20 "$build/icarus_build.log"; exit 1; }
  status=0
  vvp -n "$build/rkm_engines_tb.vvp" > "$build/icarus_run.log" 2>&1 || status=$?
  if [ "$status" -ne 0 ] || ! grep -q "^${checks} passed, 0 failed$" "$build/icarus_run.log"; then
    tail -20 "$build/icarus_run.log"
    echo "engines: four-state run failed"
    exit 1
  fi
  echo "engines: four-state run passed"
fi

echo "engines: SBOX_COLUMNS=$columns passed, $checks checks seen failing on bad values"
