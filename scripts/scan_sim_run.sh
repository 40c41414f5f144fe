#!/usr/bin/env bash
# ==========================================================================
# scan_sim_run.sh  scan shift simulation of every level
# ==========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# SIM_OUT moves the results and OWN_SUFFIX marks the verdicts, as for
# the ECO's data.
own=${SIM_OUT:-build/own}
out=$own/scan_shift_simulation
cells=$own/cells/asap7_cells.v
key=scan_shift_simulation${OWN_SUFFIX:-}
levels=${*:-ste_tile ste_xbar bressay_ste}
mkdir -p "$out"

# ==========================================================================
# One level
# ==========================================================================

run_level() {
  local level=$1
  local dir=$out/$level
  rm -rf "$dir"
  mkdir -p "$dir"

  local source
  if ! source=$(scripts/scan_sim_netlist.sh "$level" "$dir/netlist.v"); then
    echo "$key $level: FAIL $source"
    return 1
  fi
  echo "$source" > "$dir/source"

  # The partitions' chains are traced and linked from their own runs.
  local blocks=() files=("$dir/netlist.v")
  if [[ $level == bressay_ste ]]; then
    for block in ste_tile ste_xbar; do
      if [[ ! -f $out/$block/chains.json || ! -f $out/$block/netlist.v ]]; then
        echo "$key $level: FAIL the $block netlist has no traced chains"
        return 1
      fi
      blocks+=(--block "$block=$out/$block/netlist.v=$out/$block/chains.json")
      files+=("$out/$block/netlist.v")
    done
  fi

  if ! python3 scripts/scan_sim_trace.py --netlist "$dir/netlist.v" --top "$level" \
      "${blocks[@]}" --out "$dir" > "$dir/trace.log" 2>&1; then
    cat "$dir/trace.log"
    echo "$key $level: FAIL trace: $(grep -m1 'error' "$dir/trace.log")"
    return 1
  fi

  if ! iverilog -g2012 -o "$dir/sim.vvp" -s scan_shift_tb -I "$dir" \
      tests/sim/scan_shift_tb.sv "${files[@]}" tests/sim/scan_sram_stub.v "$cells" \
      > "$dir/compile.log" 2>&1; then
    grep -v 'sorry: ifnone' "$dir/compile.log" | head -20
    echo "$key $level: FAIL the netlist did not compile"
    return 1
  fi

  timeout 600 vvp -n "$dir/sim.vvp" > "$dir/sim.log" 2>&1
  local status=$?
  grep '^chain' "$dir/sim.log"
  local chains flops
  chains=$(grep -c '^trace chain' "$dir/trace.log")
  flops=$(python3 -c "import json,sys; print(sum(c['length'] for c in json.load(open(sys.argv[1]))['chains']))" \
    "$dir/chains.json")
  if [[ $status -ne 0 ]] || ! grep -q '^SCAN PASS' "$dir/sim.log"; then
    echo "$key $level: FAIL shift simulation: $(grep -m1 -E '^SCAN FAIL|error' "$dir/sim.log" || echo "exit $status") ($source)"
    return 1
  fi
  echo "$key $level: PASS $chains chains, $flops flops shifted ($source)"
}

# ==========================================================================
# Levels
# ==========================================================================

# The partitions run side by side, then the top that links them.
failed=0
pids=()
for level in $levels; do
  [[ $level == bressay_ste ]] && continue
  run_level "$level" > "$out/$level.result" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || failed=1
done
for level in $levels; do
  [[ $level == bressay_ste ]] && continue
  cat "$out/$level.result"
done
if [[ " $levels " == *" bressay_ste "* ]]; then
  run_level bressay_ste || failed=1
fi
exit $failed
