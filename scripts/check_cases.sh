#!/usr/bin/env bash
set -uo pipefail

# Each own check must fail on its bad input from tests/cases. A case that passes, or a check that
# cannot be run on it, fails this script.
cd "$(dirname "$0")/.."
out=build/ownchecks/cases
rm -rf "$out"
mkdir -p "$out"
failed=0

expect_failure() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    echo "case $name: the check passed a bad input"
    failed=1
    return
  fi
  local verdict
  verdict=$(grep -h "FAIL" "$out/$name.log" | tail -n 1)
  if [ -z "$verdict" ]; then
    echo "case $name: the check stopped without a verdict (see $out/$name.log)"
    failed=1
    return
  fi
  echo "case $name: failed as it must: $verdict"
}

# RESET SIMULATION
expect_failure reset_sweep_set_unreset bash scripts/reset_sim.sh --patch tests/cases/reset_sweep_set_unreset.patch

# SCAN SHIFT
database=${CASE_DB:-build/cpe_bank/placed.odb}
SCAN_DATABASE=$database SCAN_NETLIST=$out/cpe_bank.v \
  openroad -no_init -no_splash -exit -threads 4 scripts/scan_netlist.tcl > "$out/write_verilog.log" 2>&1
if [ ! -s "$out/cpe_bank.v" ]; then
  echo "cases: FAIL, no netlist written from $database"
  exit 1
fi
for case in scan_cut_link scan_enable_stuck; do
  sed -f "tests/cases/$case.sed" "$out/cpe_bank.v" > "$out/$case.v"
  if cmp -s "$out/cpe_bank.v" "$out/$case.v"; then
    echo "case $case: the edit does not apply to this netlist"
    failed=1
    continue
  fi
  expect_failure "$case" bash scripts/scan_shift.sh --top cpe_bank --name "case-$case" --chain scan_in:scan_out "$out/$case.v"
done

# FLOORPLAN CHECK
CASE_IN=$database CASE_OUT=$out/feedthrough_on_m4.odb \
  openroad -no_init -no_splash -exit -threads 4 tests/cases/feedthrough_on_m4.tcl > "$out/feedthrough_on_m4_edit.log" 2>&1
if [ ! -s "$out/feedthrough_on_m4.odb" ]; then
  echo "case feedthrough_on_m4: the edit wrote no database (see $out/feedthrough_on_m4_edit.log)"
  failed=1
else
  expect_failure feedthrough_on_m4 env CHECK_DB=$out/feedthrough_on_m4.odb \
    openroad -no_init -no_splash -exit -threads 4 scripts/check_floorplan.tcl
fi

if [ "$failed" -ne 0 ]; then
  echo "cases: FAIL"
  exit 1
fi
echo "cases: PASS, every own check failed on its bad input"
