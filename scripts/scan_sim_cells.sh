#!/usr/bin/env bash
# ==========================================================================
# scan_sim_cells.sh  kit cell models for zero-delay netlist simulation
# ==========================================================================
set -euo pipefail

output=$1
stdcell=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
sources=()
for family in INVBUF SIMPLE AO OA SEQ; do
  sources+=("$(ls "$stdcell"/asap7sc7p5t_${family}_RVT_TT_*.v)")
done
sources+=("$stdcell/empty.v")
for source in "${sources[@]}"; do
  [[ -f $source ]] || { echo "missing kit model $source"; exit 1; }
done
mkdir -p "$(dirname "$output")"

# The kit has RVT models only. The LVT and SLVT cells share their function
# and get copies under their own names.
#
# Timing checks and the nets that serve them are dropped, since nothing
# here has delays, which halves the run time. Flop and latch outputs get
# 10 ps, so that a zero-delay clock tree of any depth can't race the data
# of the next flop.
for vt in R L SL; do
  for source in "${sources[@]}"; do
    awk '
      /^[ \t]*\/\/ (Timing|Additional timing)/ { skip = 1 }
      /^[ \t]*specify/                           { skip = 1 }
      /^[ \t]*endspecify/                        { skip = 0; next }
      /^endmodule/                               { skip = 0 }
      skip                                       { next }
      /^[ \t]*wire delayed_/                     { next }
      /^[ \t]*reg notifier;/                     { next }
      { print }
    ' "$source" | sed \
      -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
      -e 's/delayed_//g' \
      -e "s/notifier/1'b0/g" \
      -e 's/buf (Q\(N\?\), int_fwire_IQ\(N\?\));/buf #0.01 (Q\1, int_fwire_IQ\2);/'
    echo
  done
done > "$output.$$"

if [[ $(grep -c 'buf #0.01' "$output.$$") -eq 0 ]]; then
  echo "no flop output found to delay in the kit models"
  exit 1
fi
mv "$output.$$" "$output"
