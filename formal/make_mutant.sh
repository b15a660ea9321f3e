#!/usr/bin/env bash
# ----------------------------------------------------------------------
# make_mutant.sh    Mutated copy of rkm_ahb_regs for the response proof
# ----------------------------------------------------------------------
# Usage: formal/make_mutant.sh EDIT OUTPUT
#
# EDIT is a sed script that changes one line of rtl/rkm_ahb_regs.sv. The
# copy is renamed rkm_ahb_regs_mutant so that it stands beside the design.

set -euo pipefail

edit=$1
output=$2
source_file=rtl/rkm_ahb_regs.sv

mkdir -p "$(dirname "$output")"
sed -f "$edit" -e 's/^module rkm_ahb_regs (/module rkm_ahb_regs_mutant (/' "$source_file" > "$output"

# An edit that no longer matches the RTL must not leave the copy unchanged
changed=$(diff "$source_file" "$output" | grep -c '^>' || true)
if [ "$changed" -ne 2 ]; then
  echo "make_mutant.sh: $edit changed $changed lines of $source_file, expected the module name and one more" >&2
  exit 1
fi
