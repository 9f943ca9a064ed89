#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
cores=${NUM_CORES:-8}
mkdir -p build/signoff/logs
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "build/signoff/logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 2 "build/signoff/logs/$name.log"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 20 "build/signoff/logs/$name.log"
  fi
}

# SIGN-OFF COMMAND, PARTITION FIRST
# Each run writes its figures to runs/signoff.csv.
step cpe_bank signoff run signoff/cpe_bank.toml -j "$cores" --record --out build/signoff/cpe_bank-full
step cpe signoff run signoff/cpe.toml -j "$cores" --record --out build/signoff/cpe-full

# FLAT TIMING ACROSS BOTH LEVELS
for mode in func shift; do
  for corner in slow fast; do
    step flat_${mode}_${corner} env FLAT_MODE=$mode FLAT_CORNER=$corner \
      sta -no_init -exit scripts/flat_timing.tcl
  done
done

# OWN CHECKS
step reset_simulation bash scripts/reset_sim.sh
step cpe_bank_scan_shift bash scripts/scan_shift.sh --top cpe_bank --chain scan_in:scan_out build/cpe_bank/final.odb
step cpe_bank_targets env CHECK_DB=build/cpe_bank/placed.odb \
  openroad -no_init -no_splash -exit -threads 4 scripts/check_floorplan.tcl
step cpe_targets env CHECK_DB=build/cpe/final.odb \
  openroad -no_init -no_splash -exit -threads 4 scripts/check_top.tcl
# The top's shift simulation is the longest step, so it runs last.
step cpe_scan_shift bash scripts/scan_shift.sh --top cpe --timeout 7200 \
  $(for chain in 0 1 2 3 4 5 6 7 8 9; do echo "--chain scan_in[$chain]:scan_out[$chain]"; done) \
  build/cpe/final.odb build/cpe_bank/final.odb

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed"
test "$failed" -eq 0
