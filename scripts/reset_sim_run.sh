#!/usr/bin/env bash
# ==========================================================================
# reset_sim_run.sh  four-state reset simulation of bressay_ste
# ==========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

own=${SIM_OUT:-build/own}
out=$own/reset_four_state_simulation
cells=$own/cells/asap7_cells.v
key=reset_four_state_simulation${OWN_SUFFIX:-}
rtl=${SIM_RTL:-rtl}
runs="both core control"
rm -rf "$out"
mkdir -p "$out/rtl" "$out/netlist"

# ==========================================================================
# Builds
# ==========================================================================

# The RTL runs on its own sources (rtl/, or the ECO's patched copy),
# package first, with the kit's clock gate model and the four-state SRAM
# model.
rtl_files=($rtl/ste_pkg.sv $(ls $rtl/*.sv | grep -v '/ste_pkg.sv$'))
rtl_built=1
if ! iverilog -g2012 -o "$out/rtl/sim.vvp" -s reset_sim_tb tests/sim/reset_sim_tb.sv \
    "${rtl_files[@]}" tests/sim/reset_sim_sram.v "$cells" > "$out/rtl/compile.log" 2>&1; then
  grep -v 'sorry:' "$out/rtl/compile.log" | head -20
  rtl_built=0
fi

# The final netlists of the top and both partitions, linked
netlist_built=1
netlist_note=""
netlist_files=()
for level in bressay_ste ste_tile ste_xbar; do
  if ! source=$(scripts/scan_sim_netlist.sh "$level" "$out/netlist/$level.v"); then
    netlist_note="$level: $source"
    netlist_built=0
    break
  fi
  netlist_files+=("$out/netlist/$level.v")
  netlist_note="${netlist_note:+$netlist_note, }$source"
done
if [[ $netlist_built -eq 1 ]] && ! iverilog -g2012 -o "$out/netlist/sim.vvp" -s reset_sim_tb \
    tests/sim/reset_sim_tb.sv "${netlist_files[@]}" tests/sim/reset_sim_sram.v "$cells" \
    > "$out/netlist/compile.log" 2>&1; then
  grep -v 'sorry:' "$out/netlist/compile.log" | head -20
  netlist_note="the netlists did not compile"
  netlist_built=0
fi

# ==========================================================================
# Runs
# ==========================================================================

pids=()
for view in rtl netlist; do
  for run in $runs; do
    timeout 600 vvp -n "$out/$view/sim.vvp" +run=$run > "$out/$view/$run.log" 2>&1 &
    pids+=($!)
    while [[ $(jobs -rp | wc -l) -ge 3 ]]; do
      sleep 1
    done
  done
done
wait "${pids[@]}" 2>/dev/null

failed=0
summary=()
for view in rtl netlist; do
  built_var=${view}_built
  if [[ ${!built_var} -eq 0 ]]; then
    summary+=("$view not run")
    failed=1
    continue
  fi
  for run in $runs; do
    log=$out/$view/$run.log
    if grep -q "^RESET PASS $run" "$log"; then
      summary+=("$view $run pass")
    else
      failed=1
      echo "RESET FAIL $view $run: $(grep -m1 -E 'violation:|error' "$log" || tail -1 "$log")"
      summary+=("$view $run fail")
    fi
  done
done

if [[ $failed -eq 0 ]]; then
  echo "$key bressay_ste: PASS $(IFS=,; echo "${summary[*]}" | sed 's/,/, /g') ($netlist_note)"
else
  echo "$key bressay_ste: FAIL $(IFS=,; echo "${summary[*]}" | sed 's/,/, /g') ($netlist_note)"
fi
exit $failed
