#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
cores=${NUM_CORES:-8}
mkdir -p build/signoff/logs build/ownchecks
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

# PIN ORDERS
# Written again from the final databases, they must equal the committed tables but for the line
# that names the database's checksum.
for level in cpe_bank cpe; do
  step pins_$level bash -c "PIN_DB=build/$level/final.odb PIN_DOC=doc/pins_$level.rst \
    openroad -no_init -no_splash -exit -threads 1 scripts/pin_order.tcl && git diff --exit-code -I 'SHA-256' -- doc/pins_$level.rst"
done

# CHECKSUMS
step checksums sha256sum build/cpe_bank/final.odb build/cpe_bank/final.gds build/cpe/final.odb \
  build/cpe/results/asap7/cpe/base/6_final.gds

# PARTITION EDGES AGAINST THE TOP'S SIGN-OFF
for mode in func shift; do
  for corner in slow fast; do
    step flat_edges_${mode}_${corner} env FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_EDGES=1 \
      sta -no_init -threads 4 -exit scripts/flat_timing.tcl
  done
done

# OWN CHECKS
step reset_simulation bash scripts/reset_sim.sh
step cpe_bank_scan_shift bash scripts/scan_shift.sh --top cpe_bank --chain scan_in:scan_out build/cpe_bank/final.odb
step cpe_bank_targets env CHECK_DB=build/cpe_bank/placed.odb \
  openroad -no_init -no_splash -exit -threads 4 scripts/check_floorplan.tcl
for level in cpe_bank cpe; do
  step ${level}_spares env SPARE_START=build/$level/spared.odb SPARE_FINAL=build/$level/final.odb \
    openroad -no_init -no_splash -exit -threads 1 scripts/check_spares.tcl
done
step cpe_targets env CHECK_DB=build/cpe/final.odb \
  openroad -no_init -no_splash -exit -threads 4 scripts/check_top.tcl

# REGISTER PORT ECO
# The repaired top is judged again in full: the sign-off command, flat timing with the
# partition, the edges, and the own checks on its patched sources and database.
step cpe_eco signoff run signoff/cpe_eco.toml -j "$cores" --record --out build/signoff/cpe_eco-full
for mode in func shift; do
  extra=$(ls eco/cpe_$mode.sdc 2>/dev/null)
  for corner in slow fast; do
    step eco_flat_${mode}_${corner} env FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_EXTRA_SDC="$extra" \
      FLAT_TOP=build/signoff/cpe_eco-full FLAT_OUT=build/signoff/eco-flat-$mode-$corner \
      sta -no_init -exit scripts/flat_timing.tcl
    step eco_flat_edges_${mode}_${corner} env FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_EDGES=1 \
      FLAT_EXTRA_SDC="$extra" FLAT_TOP=build/signoff/cpe_eco-full FLAT_OUT=build/signoff/eco-flat-edges-$mode-$corner \
      sta -no_init -threads 4 -exit scripts/flat_timing.tcl
  done
done
step eco_reset_simulation bash scripts/reset_sim.sh --source build/eco/source
step eco_reg_port_timing bash eco/reg_port_timing/run.sh
step cpe_eco_spares env SPARE_START=build/cpe/spared.odb SPARE_FINAL=build/eco/final.odb \
  openroad -no_init -no_splash -exit -threads 1 scripts/check_spares.tcl
step cpe_eco_targets env CHECK_DB=build/eco/final.odb \
  openroad -no_init -no_splash -exit -threads 4 scripts/check_top.tcl
step pins_cpe_eco bash -c "PIN_DB=build/eco/final.odb PIN_DOC=build/ownchecks/pins_cpe_eco.rst \
  openroad -no_init -no_splash -exit -threads 1 scripts/pin_order.tcl && \
  diff -I 'SHA-256' doc/pins_cpe.rst build/ownchecks/pins_cpe_eco.rst"
step eco_checksums sha256sum build/eco/final.odb build/cpe/results/asap7/cpe/eco/6_final.gds

# HAND-OFF FIGURES
# The top is handed off as the ECO made it. The views check compares each level's timing models
# with its flat timing. The budget tables are written into doc/budgets.rst of this checkout, and
# once more with the top's inputs counted from the mean arrival over every register of the engine.
step views_check make --no-print-directory views-check NUM_CORES="$cores"
step port_clock env PORT_CLOCK_TOP=cpe_eco-full sta -no_init -exit scripts/port_clock.tcl
step port_budgets env BUDGET_COMMIT="$(git rev-parse --short HEAD)" BUDGET_TOP=cpe_eco-full \
  sta -no_init -exit scripts/port_budgets.tcl
step port_budgets_engine env BUDGET_COMMIT="$(git rev-parse --short HEAD)" BUDGET_TOP=cpe_eco-full \
  BUDGET_REFERENCE=engine BUDGET_DOC=build/ownchecks/budgets_engine.rst \
  BUDGET_WORK=build/ownchecks/port_budgets_engine sta -no_init -exit scripts/port_budgets.tcl

# The shift simulations are the longest steps, so they run last.
step cpe_scan_shift bash scripts/scan_shift.sh --top cpe --timeout 7200 \
  $(for chain in 0 1 2 3 4 5 6 7 8 9; do echo "--chain scan_in[$chain]:scan_out[$chain]"; done) \
  build/cpe/final.odb build/cpe_bank/final.odb
step cpe_eco_scan_shift bash scripts/scan_shift.sh --top cpe --timeout 7200 \
  $(for chain in 0 1 2 3 4 5 6 7 8 9; do echo "--chain scan_in[$chain]:scan_out[$chain]"; done) \
  build/eco/final.odb build/cpe_bank/final.odb

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed"
test "$failed" -eq 0
