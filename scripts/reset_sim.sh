#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
patch_file=""
source_dir=""
if [ "${1:-}" = "--patch" ]; then
  patch_file=$2
elif [ "${1:-}" = "--source" ]; then
  source_dir=$2
fi

# SOURCES
# The design's own files are simulated. A probe patch is applied to a copy of them, and an
# ECO's patched copy (make eco-source) is taken as it stands.
out=build/ownchecks/reset
rtl=rtl
benches=tb
if [ -n "$patch_file" ]; then
  out=build/ownchecks/reset-$(basename "$patch_file" .patch)
  rtl=$out/rtl
elif [ -n "$source_dir" ]; then
  out=build/ownchecks/reset-$(basename "$(dirname "$source_dir")")
  rtl=$source_dir/rtl
  benches=$source_dir/tb
  if [ ! -d "$rtl" ] || [ ! -d "$benches" ]; then
    echo "reset_sim: FAIL, $source_dir holds no rtl and tb"
    exit 1
  fi
fi
rm -rf "$out"
mkdir -p "$out"

if [ -n "$patch_file" ]; then
  cp -r rtl "$rtl"
  if ! patch -d "$out" -p0 --forward --batch < "$patch_file"; then
    echo "reset_sim: FAIL, $patch_file does not apply"
    exit 1
  fi
fi

# BUILD AND RUN
verdicts=()
failed=0
for design in cpe cpe_bank; do
  sources=$(jq -r '.files[]' "designs/$design.json" | sed "s|^rtl/|$rtl/|")
  log=$out/$design.log
  if ! iverilog -g2012 -o "$out/$design.vvp" -s "${design}_reset_tb" "$benches/${design}_reset_tb.sv" \
      $sources models/fakeregfile_128x64.v \
      -l "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" -l "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
      > "$out/$design.compile.log" 2>&1; then
    grep -v "sorry: constant selects\|sorry: ifnone" "$out/$design.compile.log" | head -n 20
    verdicts+=("$design did not compile")
    failed=1
    continue
  fi
  timeout 300 vvp -n "$out/$design.vvp" > "$log" 2>&1
  grep "^unknown:\|^failure:" "$log" | head -n 12
  verdict=$(grep "^RESET SIM" "$log" | tail -n 1)
  if [ -z "$verdict" ]; then
    verdicts+=("$design gave no verdict (see $log)")
    failed=1
  else
    verdicts+=("${verdict#RESET SIM ???? }")
    if [[ "$verdict" != "RESET SIM PASS"* ]]; then
      failed=1
    fi
  fi
done

if [ "$failed" -eq 0 ]; then
  echo "reset_sim: PASS, $(printf '%s; ' "${verdicts[@]}" | sed 's/; $//')"
else
  echo "reset_sim: FAIL, $(printf '%s; ' "${verdicts[@]}" | sed 's/; $//')"
fi
exit "$failed"
