#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
mkdir -p "$out"

status=0
for model in directory pipeline; do
    rumur --quiet --threads 4 --output "$out/$model.c" "$root/murphi/$model.m"
    cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread

    # A run cut off by the time-out counts as a failure.
    if timeout 300 "$out/$model" > "$out/$model.log" 2>&1 && grep -q 'No error found' "$out/$model.log"; then
        echo "$model: $(grep -E 'states, [0-9]+ rules fired' "$out/$model.log" | tail -1 | sed 's/^[[:space:]]*//')"
    else
        echo "$model: FAILED, see $out/$model.log"
        status=1
    fi
done
exit $status
