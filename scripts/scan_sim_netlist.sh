#!/usr/bin/env bash
# ==========================================================================
# scan_sim_netlist.sh  final gate netlist of a level for simulation
# ==========================================================================
set -uo pipefail

level=$1
target=$2
report=build/signoff/$level/report.json

# The hand-off netlist is preferred, then the one that a whole sign-off
# run wrote. A partial run may have read a placed database, so its netlist
# is never taken. SIM_STAGE=5_place (or another stage) writes one from
# that database instead, for work before the layout is finished, and
# SIM_NETLIST_<level> names another netlist or database, such as an ECO's.
override=SIM_NETLIST_$level
if [[ -n ${!override:-} ]]; then
  source=${!override}
elif [[ -n ${SIM_STAGE:-} ]]; then
  source=build/$level/$SIM_STAGE.odb
elif [[ -f build/$level/views/$level.v ]]; then
  source=build/$level/views/$level.v
elif [[ -f build/signoff/$level/layout/final.v && -f $report ]] \
    && ! grep -q '"verdict": *"PARTIAL"' "$report"; then
  source=build/signoff/$level/layout/final.v
else
  echo "no final netlist (build/$level/views/$level.v or build/signoff/$level/layout/final.v)"
  exit 1
fi
if [[ ! -f $source ]]; then
  echo "no $source"
  exit 1
fi

# The netlist is copied, so that every step of a run reads the same file.
mkdir -p "$(dirname "$target")"
case $source in
  *.odb)
    if ! ODB=$source NETLIST=$target openroad -no_splash -no_init -threads 1 -exit \
        scripts/scan_sim_netlist.tcl > "$target.log" 2>&1; then
      echo "could not write a netlist from $source"
      exit 1
    fi
    ;;
  *)
    cp "$source" "$target" || exit 1
    ;;
esac
echo "$source"
