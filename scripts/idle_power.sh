#!/usr/bin/env bash
# ==========================================================================
# idle_power.sh  idle against sustained standard-cell power
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

# Each level's final netlist and TT parasitics come from its sign-off run,
# in build/signoff/LEVEL or where RUN_LEVEL points. With SOURCE=db a level
# that has no such run takes its latest flow database instead, with
# parasitics estimated from placement, and the check then fails.
# IDLE_POWER_OUT, IDLE_POWER_BENCH and OWN_SUFFIX serve the ECO's data.
source=${SOURCE:-final}
threads=${THREADS:-4}
half=$(( threads > 1 ? threads / 2 : 1 ))
limit_pct=15
min_annotated_pct=95
levels="ste_tile ste_xbar bressay_ste"
own=${IDLE_POWER_OUT:-build/own}/idle_power
out=$own/$source
bench=${IDLE_POWER_BENCH:-tb/bressay_ste_tb.sv}
key=idle_power${OWN_SUFFIX:-}
mkdir -p "$out"

miss() {
    echo "$key bressay_ste: FAIL $*"
    exit 1
}

for tool in yosys verilator sta openroad python3; do
    command -v $tool >/dev/null || miss "cannot run: $tool is not installed"
done

# ==========================================================================
# Netlists and parasitics
# ==========================================================================

[ "$source" = final ] || [ "$source" = db ] || miss "cannot run: SOURCE is final or db, not $source"
estimated=""
for level in $levels; do
    run_variable=RUN_$level
    run=${!run_variable:-build/signoff/$level}
    if [ -s $run/layout/final.v ] && [ -s $run/parasitics/TT.spef ]; then
        echo "$level: $run/layout/final.v, $run/parasitics/TT.spef"
        cmp -s $run/layout/final.v "$out/$level.v" || cp $run/layout/final.v "$out/$level.v"
        cmp -s $run/parasitics/TT.spef "$out/$level.spef" || cp $run/parasitics/TT.spef "$out/$level.spef"
        continue
    fi
    [ "$source" = db ] || miss "cannot run: $run/layout/final.v or $run/parasitics/TT.spef is missing"

    database=""
    for stage in 9_final 8_route 7_grt 6_cts 5_place; do
        [ -z "$database" ] && [ -s build/$level/$stage.odb ] && database=build/$level/$stage.odb
    done
    [ -n "$database" ] || miss "cannot run: build/$level has no placed database"
    echo "$level: $database, estimated parasitics"
    estimated="$estimated $level"
    if [ ! "$out/$level.spef" -nt "$database" ] || [ ! "$out/$level.v" -nt "$database" ]; then
        DATABASE=$database LEVEL=$level OUT=$out \
            openroad -no_splash -no_init -threads "$threads" -exit /dev/stdin > "$out/$level.export.log" 2>&1 <<'EOF' \
            || miss "cannot run: netlist export of $level failed, see $out/$level.export.log"
foreach lib [glob build/kit/*_TT.lib build/kit/fakeram*.lib] {
    read_liberty $lib
}
read_db $::env(DATABASE)

set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach pin [$master getMTerms] {
            incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(OUT)/$::env(LEVEL).v

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(OUT)/$::env(LEVEL).spef
EOF
    fi
done

# ==========================================================================
# Cell models
# ==========================================================================

# Functional models come from the typical Liberty of the kit. Tracing is
# turned off for the models' internal nets, so that the dump holds the
# cell pins alone.
models=$own/cells.v
if [ ! -s $models ]; then
    ls build/kit/asap7sc7p5t_*_TT.lib >/dev/null 2>&1 || miss "cannot run: the kit's Liberty is not unpacked in build/kit"
    for lib in build/kit/asap7sc7p5t_*_TT.lib; do
        echo "read_liberty -ignore_miss_func $lib"
    done > $own/cells.ys
    echo "write_verilog -noattr $models.raw" >> $own/cells.ys
    yosys -q $own/cells.ys > $own/cells.log 2>&1 \
        || miss "cannot run: Yosys could not read the kit's Liberty, see $own/cells.log"
    awk '
        /^module / {
            split("", port)
            list = $0
            sub(/^[^(]*\(/, "", list)
            sub(/\).*$/, "", list)
            count = split(list, names, /, */)
            for (i = 1; i <= count; i++) port[names[i]] = 1
            print "/*verilator tracing_on*/"
            print
            next
        }
        /^  (wire|reg) / {
            name = $NF
            sub(/;$/, "", name)
            if (!(name in port)) print "/*verilator tracing_off*/"
        }
        { print }
    ' $models.raw > $models.tmp
    mv $models.tmp $models
    rm -f $models.raw
fi

# ==========================================================================
# Gate-level simulations
# ==========================================================================

# REUSE=1 takes the windows of the last run, for work on the power step.
netlists="$out/bressay_ste.v $out/ste_tile.v $out/ste_xbar.v"
verilate() {
    local name=$1
    shift
    rm -rf "$out/$name.obj"
    verilator --binary --timing --trace --trace-underscore --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
        --x-assign unique --x-initial unique \
        -O3 -j "$half" --build-jobs "$half" \
        --Mdir "$out/$name.obj" -o sim "$@" \
        $models tests/power/ste_power_cells.sv $netlists \
        > "$out/$name.build.log" 2>&1 \
        || miss "cannot run: Verilator could not build the $name simulation, see $out/$name.build.log"
}

reuse=${REUSE:-0}
for file in $netlists tests/power/*.sv $bench; do
    [ "$out/workload.window.vcd" -nt $file ] && [ "$out/idle.window.vcd" -nt $file ] || reuse=0
done
if [ "$reuse" != 1 ]; then
    rm -f "$out"/*.window.vcd

    verilate workload --top-module bressay_ste_workload_power $bench tests/power/bressay_ste_workload_power.sv &
    workload_job=$!
    verilate idle --top-module bressay_ste_idle_power tests/power/bressay_ste_idle_power.sv &
    idle_job=$!
    wait $workload_job || exit 1
    wait $idle_job || exit 1

    # The workload run is the testbench's own, which must still pass on
    # the netlists for its activity to count.
    "$out/workload.obj/sim" +test=workload +period_ns=1 +vcd="$out/workload.vcd" > "$out/workload.log" 2>&1 &
    workload_job=$!
    "$out/idle.obj/sim" +period_ns=1 +vcd="$out/idle.vcd" > "$out/idle.log" 2>&1 &
    idle_job=$!
    wait $workload_job || miss "cannot run: the workload simulation stopped, see $out/workload.log"
    wait $idle_job || miss "cannot run: the idle simulation stopped, see $out/idle.log"

    for run in workload idle; do
        read -r start end cycles < <(awk '/^POWER window_ns/ { print $3, $4, $6 }' "$out/$run.log")
        [ -n "${cycles:-}" ] || miss "cannot run: the $run simulation printed no window"
        python3 scripts/idle_power.py "$out/$run.vcd" "$out/$run.window.vcd" "$start" "$end" \
            || miss "cannot run: the $run dump could not be cut to its window"
        rm -f "$out/$run.vcd"
    done
fi

grep -q "^BENCH PASS" "$out/workload.log" && ! grep -q "^BENCH FAIL" "$out/workload.log" \
    || miss "the workload run does not pass on the netlists, see $out/workload.log"
grep -q "^IDLE DONE" "$out/idle.log" || miss "the idle bench did not finish, see $out/idle.log"
workload_cycles=$(awk '/^POWER window_ns/ { print $6 }' "$out/workload.log")
idle_cycles=$(awk '/^POWER window_ns/ { print $6 }' "$out/idle.log")
[ "$workload_cycles" = "$idle_cycles" ] \
    || miss "the windows differ: $workload_cycles workload cycles against $idle_cycles idle cycles"
echo "windows of $workload_cycles cycles, idle bench $(grep -m1 '^IDLE busy_cycles' "$out/idle.log")"

# ==========================================================================
# Power
# ==========================================================================

power() {
    RUN=$1 OUT=$out \
        sta -no_init -no_splash -threads "$half" -exit scripts/idle_power.tcl > "$out/$1.power.log" 2>&1
}
power workload &
workload_job=$!
power idle &
idle_job=$!
wait $workload_job || miss "cannot run: power of the workload failed, see $out/workload.power.log"
wait $idle_job || miss "cannot run: power of the idle run failed, see $out/idle.power.log"

python3 - "$out" "$limit_pct" "$min_annotated_pct" "$estimated" "$key" <<'EOF'
import re
import sys

out, limit, least, estimated, check = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4].split(), sys.argv[5]
figures = {}
for run in ("workload", "idle"):
    text = open(f"{out}/{run}.power.log").read()
    figures[run] = {key: float(value) for key, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M)}
    if "cells_total_mw" not in figures[run]:
        sys.exit(print(f"{check} bressay_ste: FAIL cannot run: {out}/{run}.power.log holds no figures") or 1)

lines = [f"{'':24s} {'workload':>10s} {'idle':>10s}"]
for key in ("internal_mw", "switching_mw", "leakage_mw", "cells_total_mw", "macro_mw", "total_mw",
            "instances", "unannotated_drivers", "annotated_pins", "pins", "annotated_pct"):
    lines.append(f"{key:24s} {figures['workload'][key]:10.4f} {figures['idle'][key]:10.4f}")
parts = {run: dict(re.findall(r"^PART (\S+) (\S+)$", open(f"{out}/{run}.power.log").read(), re.M)) for run in figures}
for part in sorted(parts["workload"]):
    lines.append(f"{part + '_mw':24s} {float(parts['workload'][part]):10.4f} {float(parts['idle'].get(part, 'nan')):10.4f}")
ratio = 100.0 * figures["idle"]["cells_total_mw"] / figures["workload"]["cells_total_mw"]
lines.append(f"{'ratio_pct':24s} {ratio:10.2f}")
open(f"{out}/summary.txt", "w").write("\n".join(lines) + "\n")
print("\n".join(lines))

faults = []
for run in ("workload", "idle"):
    if figures[run]["macros"] != 34:
        faults.append(f"cannot run: {run} found {figures[run]['macros']:.0f} SRAM macros, not 34")
    if abs(figures[run]["parts_mw"] - figures[run]["cells_total_mw"]) > 0.01 * figures[run]["cells_total_mw"]:
        faults.append(f"cannot run: the {run} cells add up to {figures[run]['parts_mw']:.3f} mW, not {figures[run]['cells_total_mw']:.3f} mW")
    if figures[run]["unannotated_drivers"] > 0.01 * figures[run]["instances"]:
        faults.append(f"{figures[run]['unannotated_drivers']:.0f} drivers of {run} have no parasitics")
    if figures[run]["annotated_pct"] < least:
        faults.append(f"activity of {run} annotates {figures[run]['annotated_pct']:.1f}% of pins, under {least:.0f}%")
if ratio > limit:
    faults.append(f"idle standard-cell power is {ratio:.1f}% of sustained, above {limit:.0f}%")
if estimated:
    faults.append(f"{', '.join(estimated)} from flow databases with estimated parasitics, not sign-off's")
verdict = "FAIL " + "; ".join(faults) if faults else "PASS"
print(f"{check} bressay_ste: {verdict} ratio {ratio:.2f}% "
      f"({figures['idle']['cells_total_mw']:.3f} mW idle, {figures['workload']['cells_total_mw']:.3f} mW sustained)")
sys.exit(1 if faults else 0)
EOF
