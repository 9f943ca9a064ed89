#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
here=$root/eco/reg_port_timing
patch_file=$(realpath "${1:-$root/eco/rtl.patch}")
patch_name=${patch_file#"$root"/}
cd "$root"

mkdir -p build
work=$(mktemp -d "$root/build/reg_port_timing.XXXXXX")
trap 'status=$?; if [ $status -eq 0 ]; then rm -rf "$work"; else echo "reg_port_timing: files kept in ${work#"$root"/}"; fi' EXIT

# PATCHED COPY
cp -r rtl "$work/rtl"
patch -p1 -s -N -d "$work" < "$patch_file"

# UNIT AROUND THE PORT
# The synchronizers on reg_clk and the port are taken from the patched top as they stand, so
# the unit has the same connections, test_mode ties included.
awk '
  /^  cpe_(reset_sync|reg_port) u_[a-z_]+ \($/ { block = ""; inside = 1 }
  inside { block = block $0 "\n" }
  inside && /^  \);$/ { inside = 0; if (block ~ /\(reg_clk\)/) printf "%s", block }
' "$work/rtl/cpe.sv" > "$work/instances.sv"
grep -q "cpe_reset_sync u_reg_reset_sync" "$work/instances.sv"
grep -q "cpe_reg_port u_reg_port" "$work/instances.sv"

{
  cat <<'EOF'
module reg_port_unit (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        write,
  output logic [15:0] address,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);
EOF
  sed -n 's/^ *\.rst_sync_n *(\([a-z_]*\)).*/  logic \1;/p' "$work/instances.sv"
  cat "$work/instances.sv"
  echo "endmodule"
} > "$work/reg_port_unit.sv"

# GATE NETLIST
# The clock gate stays a cell, with its own model in cells.v.
echo 'module ICGx2_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK); endmodule' > "$work/clock_gate_cell.v"
yosys -q -l "$work/yosys.log" -p "
  read_verilog -lib $work/clock_gate_cell.v
  read_slang --top reg_port_unit $work/rtl/cpe_sync.sv $work/rtl/cpe_reset_sync.sv \
    $work/rtl/cpe_clock_gate.sv $work/rtl/cpe_reg_port.sv $work/reg_port_unit.sv
  synth -flatten -top reg_port_unit
  dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFF_PN0_ 01 -cell \$_DFF_PN1_ 01
  abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX
  opt_clean
  check -assert
  write_verilog -noexpr -noattr $work/gates.v
"

# Writes a copy of the netlist with a delay on every cell, drawn from the given ranges in ps.
annotate() {
  awk -v seed="$1" -v gate_low="$2" -v gate_high="$3" -v flop_low="$4" -v flop_high="$5" '
    BEGIN { srand(seed) }
    /^  (\\\$_[A-Z0-9]+_|ICGx2_ASAP7_75t_R) / {
      if ($1 ~ /DFF|ICG/)
        delay = flop_low + int(rand() * (flop_high - flop_low + 1))
      else
        delay = gate_low + int(rand() * (gate_high - gate_low + 1))
      print "  " $1 " #(" delay ")" substr($0, length($1) + 3)
      next
    }
    { print }
  ' "$work/gates.v" > "$6"
}

# SWEEPS
early=300
late=200
step=1
planned=$(( 3 * ((early + late) / step + 1) ))
seeds=${SEEDS:-1 2 3}

delay_sets="fixed"
for seed in $seeds; do
  delay_sets="$delay_sets seed$seed"
done

total=0
failing_total=0
short=0
for delay_set in $delay_sets; do
  if [ "$delay_set" = fixed ]; then
    annotate 0 12 12 25 25 "$work/gates_$delay_set.v"
  else
    annotate "${delay_set#seed}" 5 40 15 40 "$work/gates_$delay_set.v"
  fi
  iverilog -g2012 -o "$work/sim_$delay_set" "$here/cells.v" "$work/gates_$delay_set.v" "$here/reg_port_timing_tb.sv"
  vvp -n "$work/sim_$delay_set" +early=$early +late=$late +step=$step > "$work/sim_$delay_set.log"

  log=$work/sim_$delay_set.log
  summary=$(grep -E '^reg_port_timing: [0-9]+ points, [0-9]+ failing, [0-9]+ errors$' "$log" || true)
  if [ -z "$summary" ]; then
    tail -5 "$log"
    echo "reg_port_timing: $delay_set: the simulation gave no summary"
    short=$((short + 1))
    continue
  fi
  read -r points failing errors <<< "$(echo "$summary" | awk '{ print $2, $4, $6 }')"
  total=$((total + points))
  failing_total=$((failing_total + failing))
  if [ "$points" -ne "$planned" ]; then
    short=$((short + 1))
  fi
  if [ "$errors" -ne 0 ] && [ "$failing" -eq 0 ]; then
    failing_total=$((failing_total + 1))
  fi
  if [ "$failing" -ne 0 ] || [ "$errors" -ne 0 ]; then
    grep -m5 '^ERROR' "$log" || true
    grep 'failing leads' "$log" || true
  fi
  window=$(sed -n 's/^reg_port_timing: read then write: completed before the reset for leads \(.*\) ps, after.*/\1/p' "$log")
  echo "reg_port_timing: $delay_set: $points of $planned points, $failing failing, read then write acknowledged before the reset for leads $window ps"
done

sets=$(echo $delay_sets | wc -w)
if [ "$failing_total" -ne 0 ] || [ "$short" -ne 0 ]; then
  echo "reg_port_timing FAIL $patch_name: $failing_total failing points, $total of $((planned * sets)) points run in $sets delay sets"
  exit 1
fi
echo "reg_port_timing PASS $patch_name: $total points in $sets delay sets, none failing"
