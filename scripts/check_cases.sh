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

# REGISTER PORT TIMING
# The ECO's patch with the request sampling the core reset on a path of its own, so that a fall
# of rst_n just before an edge can reach request and reg_ack differently.
sed -f tests/cases/reg_port_request_masked.sed eco/rtl.patch > "$out/reg_port_request_masked.patch"
if cmp -s eco/rtl.patch "$out/reg_port_request_masked.patch"; then
  echo "case reg_port_request_masked: the edit does not apply to eco/rtl.patch"
  failed=1
else
  expect_failure reg_port_request_masked bash eco/reg_port_timing/run.sh "$out/reg_port_request_masked.patch"
fi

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

# SPARE CELLS
spares=${CASE_SPARES:-build/cpe_bank/spared.odb}
CASE_IN=$spares CASE_OUT=$out/spare_moved.odb \
  openroad -no_init -no_splash -exit -threads 1 tests/cases/spare_moved.tcl > "$out/spare_moved_edit.log" 2>&1
if [ ! -s "$out/spare_moved.odb" ]; then
  echo "case spare_moved: the edit wrote no database (see $out/spare_moved_edit.log)"
  failed=1
else
  expect_failure spare_moved env SPARE_START=$spares SPARE_FINAL=$out/spare_moved.odb \
    openroad -no_init -no_splash -exit -threads 1 scripts/check_spares.tcl
fi

# TIMING ABSTRACT
# The partition's slow abstract is written and calibrated from the placed database by the views'
# own scripts, with placement parasitics, and must agree with flat timing on the evt_e_tag
# feedthroughs. The edit then lengthens those arcs by 100 ps, which the check must report.
flow_home=${FLOW_HOME:-/opt/orfs/flow}
views=$out/views/cpe_bank
mkdir -p "$views"
libs=$(make -s --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$PWD/flow/cpe_bank/config.mk" \
  print-SLOW_LIB_FILES | sed 's/^[A-Z_]*: //')
VIEW_LIBS="$libs" CASE_DB=$database CASE_VIEWS=$views FLOW_HOME=$flow_home \
  openroad -no_init -no_splash -exit -threads 3 tests/cases/views_placed.tcl > "$out/views_placed.log" 2>&1
mkdir -p "$out/views_raw"
VIEW_LIBS="$libs" VIEW_DESIGN=cpe_bank VIEW_CORNER=slow VIEW_DIR=$out/views_raw VIEW_WORK=$out VIEW_DB=$database \
  VIEW_SPEF=$views/cpe_bank_slow.spef VIEW_SDC=constraints/cpe_bank_func.sdc \
  openroad -no_init -no_splash -exit -threads 3 flow/views/timing.tcl > "$out/views_model.log" 2>&1
FLOW_HOME=$flow_home VIEW_DESIGN=cpe_bank VIEW_CORNER=slow VIEW_RAW=$out/views_raw VIEW_DIR=$views VIEW_WORK=$out \
  VIEW_VIEWS=$out/views sta -no_init -exit flow/views/calibrate.tcl >> "$out/views_model.log" 2>&1
if [ ! -s "$views/cpe_bank_slow.lib" ]; then
  echo "case views_feedthrough_delay: no abstract written from $database (see $out/views_model.log)"
  failed=1
else
  FLOW_HOME=$flow_home CHECK_DESIGN=cpe_bank CHECK_VIEWS=$out/views CHECK_CORNERS=slow CHECK_WORK=$out/views_clean \
    sta -no_init -exit scripts/check_views.tcl > "$out/views_clean.log" 2>&1
  mkdir -p "$out/views_bad"
  sed -f tests/cases/views_feedthrough_delay.sed "$views/cpe_bank_slow.lib" > "$out/views_bad/cpe_bank_slow.lib"
  cp "$views/cpe_bank_slow_min.lib" "$out/views_bad/"
  if ! grep -q "VIEWS cpe_bank slow" "$out/views_clean.log"; then
    echo "case views_feedthrough_delay: the check did not run on the clean abstract (see $out/views_clean.log)"
    failed=1
  elif grep -q "^MISS slow evt_e_tag" "$out/views_clean.log"; then
    echo "case views_feedthrough_delay: evt_e_tag misses on the clean abstract already"
    failed=1
  elif cmp -s "$views/cpe_bank_slow.lib" "$out/views_bad/cpe_bank_slow.lib"; then
    echo "case views_feedthrough_delay: the edit does not apply to this abstract"
    failed=1
  else
    expect_failure views_feedthrough_delay env FLOW_HOME=$flow_home CHECK_DESIGN=cpe_bank CHECK_VIEWS=$out/views \
      CHECK_MODELS=$out/views_bad CHECK_CORNERS=slow CHECK_WORK=$out/views_bad sta -no_init -exit scripts/check_views.tcl
    if ! grep -q "^MISS slow evt_e_tag" "$out/views_feedthrough_delay.log"; then
      echo "case views_feedthrough_delay: the check failed without naming evt_e_tag"
      failed=1
    fi
  fi
fi

# The same abstract with every table over data slew cut back to its first row, as a view indexed
# by load alone would be. The check must miss on the evt_e_tag feedthroughs at the high input
# slew, where the clean abstract does not. The placed database has no clock tree, and one buffer
# on the clock net of every register is far off the clock axis, so ports timed from the clock
# miss at the high drive on the clean abstract too and are not judged here.
if [ -s "$views/cpe_bank_slow.lib" ]; then
  mkdir -p "$out/views_flat_slew"
  for suffix in "" _min; do
    python3 tests/cases/views_flat_slew.py "$views/cpe_bank_slow$suffix.lib" \
      "$out/views_flat_slew/cpe_bank_slow$suffix.lib" || failed=1
  done
  expect_failure views_flat_slew env FLOW_HOME=$flow_home CHECK_DESIGN=cpe_bank CHECK_VIEWS=$out/views \
    CHECK_MODELS=$out/views_flat_slew CHECK_CORNERS=slow CHECK_WORK=$out/views_flat_slew sta -no_init -exit scripts/check_views.tcl
  if ! grep -q "^MISS slow evt_e_tag.*(SDC load, inputs at 100 ps" "$out/views_flat_slew.log"; then
    echo "case views_flat_slew: the check failed without an evt_e_tag miss at the high input slew"
    failed=1
  fi
fi

# FLAT PARASITICS
# A two-copy strip of three nets, joined once as written and then with each edit. A port that
# loses its wire passes the join and is left to the timer's annotation check in flat_timing.tcl.
bash tests/cases/flat_spef_strip.sh "$out/flat_spef"
join_spef() {
  python3 scripts/flat_spef.py --top "$out/flat_spef/top.spef" --partition "$1" \
    --instance u_bank0 --instance u_bank1 --out "$2" || { echo "flat_spef: FAIL"; return 1; }
}
if ! join_spef "$out/flat_spef/partition.spef" "$out/flat_spef/clean" > "$out/flat_spef_clean.log" 2>&1; then
  echo "case flat_spef: the join fails on the clean pair (see $out/flat_spef_clean.log)"
  failed=1
fi
for case in flat_spef_unparsed_line flat_spef_port_dropped flat_spef_port_node_renamed; do
  sed -f "tests/cases/$case.sed" "$out/flat_spef/partition.spef" > "$out/flat_spef/$case.spef"
  if cmp -s "$out/flat_spef/partition.spef" "$out/flat_spef/$case.spef"; then
    echo "case $case: the edit does not apply to the partition SPEF"
    failed=1
    continue
  fi
  expect_failure "$case" join_spef "$out/flat_spef/$case.spef" "$out/flat_spef/$case"
done

if [ "$failed" -ne 0 ]; then
  echo "cases: FAIL"
  exit 1
fi
echo "cases: PASS, every own check failed on its bad input"
