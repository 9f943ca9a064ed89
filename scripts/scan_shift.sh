#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
top=""
name=""
limit=7200
chains=()
inputs=()
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --chain) chains+=("$2"); shift 2 ;;
    --name) name=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    *) inputs+=("$1"); shift ;;
  esac
done
if [ -z "$top" ] || [ ${#chains[@]} -eq 0 ] || [ ${#inputs[@]} -eq 0 ]; then
  echo "usage: scripts/scan_shift.sh --top MODULE --chain SCAN_IN:SCAN_OUT... [--name NAME] [--timeout SECONDS] NETLIST.v|DATABASE.odb..."
  echo "scan_shift: FAIL, nothing to run"
  exit 2
fi
out=build/ownchecks/scan-${name:-$top}
rm -rf "$out"
mkdir -p "$out"

# NETLISTS
netlists=()
for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "scan_shift: FAIL, $input not found"
    exit 1
  fi
  if [[ "$input" == *.odb ]]; then
    netlist=$out/netlist${#netlists[@]}.v
    SCAN_DATABASE=$input SCAN_NETLIST=$netlist \
      openroad -no_init -no_splash -exit -threads 4 scripts/scan_netlist.tcl > "$out/write_verilog.log" 2>&1
    grep "^Renamed" "$out/write_verilog.log"
    if [ ! -s "$netlist" ]; then
      echo "scan_shift: FAIL, no netlist written from $input (see $out/write_verilog.log)"
      exit 1
    fi
    netlists+=("$netlist")
  else
    netlists+=("$input")
  fi
done

# CHAIN WALK
SCAN_OUT=$out SCAN_TOP=$top SCAN_NETLISTS="${netlists[*]}" SCAN_CHAINS="${chains[*]}" \
  openroad -no_init -no_splash -exit -threads 4 scripts/scan_chains.tcl > "$out/chains.log" 2>&1
walk=$?
grep "^Chain" "$out/chains.log"
if [ "$walk" -ne 0 ] || [ ! -s "$out/chains.txt" ]; then
  grep -v "^Chain\|^\[INFO\|^\[WARNING" "$out/chains.log" | tail -n 5
  echo "scan_shift: FAIL, the chain walk failed (see $out/chains.log)"
  exit 1
fi

plusargs=()
while read -r index in_port out_port length invert _; do
  if [ "$length" -eq 0 ]; then
    echo "scan_shift: FAIL, chain $in_port:$out_port holds no flop"
    exit 1
  fi
  plusargs+=("+length$index=$length" "+invert$index=$invert")
done < "$out/chains.txt"

# CELL MODELS
# Verilator takes neither the UDPs nor the specify blocks of the kit's Verilog models, so the
# cells are modelled from the Liberty files of all three flavours. Liberty gives the ICG cells
# no function, so they take the model in models/asap7_clock_gate.v. Clock buffers and gates are
# then combinational, so every flop of one clock takes its edge in the same time step and the
# flops need no output delay.
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=()
for flavor in R L SL; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    files=("$liberty"/asap7sc7p5t_${group}_${flavor}VT_TT_nldm_*.lib*)
    if [ ${#files[@]} -ne 1 ] || [ ! -f "${files[0]}" ]; then
      echo "scan_shift: FAIL, no single TT Liberty file for ${group}_${flavor}VT in $liberty"
      exit 1
    fi
    reads+=("read_liberty -ignore_miss_func ${files[0]};")
  done
done
if ! yosys -p "${reads[*]} write_verilog -noattr $out/cells_liberty.v" > "$out/liberty.log" 2>&1; then
  tail -n 5 "$out/liberty.log"
  echo "scan_shift: FAIL, no cell models written (see $out/liberty.log)"
  exit 1
fi
sed -n 's/^Ignoring cell \([^ ]*\) .*/\1/p' "$out/liberty.log" | sort -u > "$out/cells_unmodelled.txt"
sed -n 's/^module \([^(]*\)(.*/\1/p' "$out/cells_liberty.v" | sort -u > "$out/cells_modelled.txt"
awk '$1 ~ /_ASAP7_75t_(R|L|SL)$/ {print $1}' "${netlists[@]}" | sort -u > "$out/cells_used.txt"

models=$out/asap7_cells.v
cp "$out/cells_liberty.v" "$models"
missing=()
while read -r cell; do
  if grep -qx "$cell" "$out/cells_modelled.txt"; then
    continue
  fi
  case $cell in
    ICGx*)
      printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n' "$cell"
      printf '  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n'
      printf 'endmodule\n'
      ;;
    DECAP*|FILLER*|TAPCELL*)
      printf 'module %s;\nendmodule\n' "$cell"
      ;;
    *)
      missing+=("$cell")
      ;;
  esac
done < "$out/cells_used.txt" >> "$models"
if [ ${#missing[@]} -gt 0 ]; then
  echo "scan_shift: FAIL, no model for ${missing[*]} (see $out/cells_unmodelled.txt)"
  exit 1
fi

# SHIFT SIMULATION
# Flops and memories start from random values, the nearest two-state match to the unknown start
# of a four-state simulator. The scoped DFG pass is turned off because it takes two thirds of
# Verilator's time on the top's netlists and saves nothing worth having in a run of one second.
if ! verilator --binary -j 4 -fno-dfg-scoped --x-assign unique --x-initial unique \
    --timescale 1ns/10ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_shift_tb -GCHAINS=${#chains[@]} --Mdir "$out/obj" -o scan_shift \
    tb/scan_shift_tb.sv "$out/scan_shift_dut.v" "${netlists[@]}" models/fakeregfile_128x64.v \
    models/asap7_clock_gate.v "$models" > "$out/compile.log" 2>&1; then
  grep "%Error\|error:" "$out/compile.log" | head -n 20
  echo "scan_shift: FAIL, the netlist did not compile (see $out/compile.log)"
  exit 1
fi
timeout "$limit" "$out/obj/scan_shift" "${plusargs[@]}" +verilator+rand+reset+2 +verilator+seed+1 \
  > "$out/scan.log" 2>&1
grep "^chain" "$out/scan.log"
verdict=$(grep "^SCAN SHIFT" "$out/scan.log" | tail -n 1)
if [ -z "$verdict" ]; then
  echo "scan_shift: FAIL, $top gave no verdict (see $out/scan.log)"
  exit 1
fi
if [[ "$verdict" != "SCAN SHIFT PASS"* ]]; then
  echo "scan_shift: FAIL, $top: ${verdict#SCAN SHIFT FAIL: }"
  exit 1
fi
echo "scan_shift: PASS, $top: ${verdict#SCAN SHIFT PASS: }"
