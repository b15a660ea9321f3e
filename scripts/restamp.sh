#!/usr/bin/env bash
# ----------------------------------------------------------------------
# restamp.sh    Flow inputs dated by content, not by edit time
# ----------------------------------------------------------------------
# Usage: scripts/restamp.sh RECORD FILE...
#
# The flow's make rules compare dates. A file whose content equals the
# recorded digest gets its recorded date back, so a checkout, a revert or
# an edit undone starts no stage again. A new or changed file is recorded
# with its present date.

set -euo pipefail

record=$1
shift
mkdir -p "$(dirname "$record")"
touch "$record"

declare -A digest_of date_of
while read -r digest date path; do
    digest_of[$path]=$digest
    date_of[$path]=$date
done < "$record"

for path in "$@"; do
    digest=$(sha256sum "$path" | cut -d' ' -f1)
    if [[ ${digest_of[$path]:-} == "$digest" ]]; then
        touch -m -d "@${date_of[$path]}" "$path"
    else
        digest_of[$path]=$digest
        date_of[$path]=$(stat -c %Y "$path")
    fi
done

for path in "${!digest_of[@]}"; do
    [[ -e $path ]] && echo "${digest_of[$path]} ${date_of[$path]} $path"
done | LC_ALL=C sort -k3 > "$record.new"
mv "$record.new" "$record"
