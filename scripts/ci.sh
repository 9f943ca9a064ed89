#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 3 "build/ci/$name.log"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 40 "build/ci/$name.log"
  fi
}

# FUNCTION AT BOTH LEVELS
step cpe_function signoff run signoff/cpe.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/cpe-function
step cpe_bank_function signoff run signoff/cpe_bank.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/cpe_bank-function
step reset_simulation bash scripts/reset_sim.sh

# REGISTER PORT ECO, FUNCTION
# The patched sources are what the repaired top holds, so their bench, coverage and mutants run
# as well.
step cpe_eco_source make eco-source
step cpe_eco_function signoff run signoff/cpe_eco.toml --only design,bench,coverage,mutants -j 8 --out build/signoff/cpe_eco-function
step eco_reset_simulation bash scripts/reset_sim.sh --source build/eco/source
step eco_reg_port_timing bash eco/reg_port_timing/run.sh

# PARTITION THROUGH GLOBAL PLACEMENT
step cpe_bank_place make bank-place
step cpe_bank_spares make bank-spares
step cpe_bank_floorplan_targets make bank-check
step cpe_bank_scan_shift bash scripts/scan_shift.sh --top cpe_bank --chain scan_in:scan_out build/cpe_bank/placed.odb
step own_check_cases bash scripts/check_cases.sh
step cpe_bank_early signoff run signoff/cpe_bank.toml --early build/cpe_bank/spared.odb --out build/signoff/cpe_bank-early

# TOP CONSTRAINTS ON ITS NETLIST
step cpe_synth make top-synth
step cpe_early signoff run signoff/cpe.toml --early build/cpe/synth.v --out build/signoff/cpe-early

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
