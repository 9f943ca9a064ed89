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
# The kit ships Verilog for its RVT cells only. The LVT and SLVT cells have the same functions,
# so the models are copied here under their names. Each flop output gets 10 ps of delay, so that
# no flop can take its neighbour's new output at the same edge, whatever order the zero-delay
# clock buffers and gates are evaluated in.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=$out/asap7_cells.v
cat "$cells"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_RVT_TT_*.v "$cells/empty.v" \
  | sed 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' > "$out/cells_R.v"
cp "$out/cells_R.v" "$models"
for flavor in L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$out/cells_R.v" >> "$models"
done

# SHIFT SIMULATION
if ! iverilog -g2012 -o "$out/scan.vvp" -s scan_shift_tb -P scan_shift_tb.CHAINS=${#chains[@]} \
    tb/scan_shift_tb.sv "$out/scan_shift_dut.v" "${netlists[@]}" models/fakeregfile_128x64.v \
    -l "$models" > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/compile.log" | head -n 20
  echo "scan_shift: FAIL, the netlist did not compile (see $out/compile.log)"
  exit 1
fi
timeout "$limit" vvp -n "$out/scan.vvp" "${plusargs[@]}" > "$out/scan.log" 2>&1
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
