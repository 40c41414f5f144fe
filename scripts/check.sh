#!/usr/bin/env bash
# ==========================================================================
# check.sh  the checks that CI runs, with a pass and fail count
# ==========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

levels="ste_tile ste_xbar bressay_ste"
results=build/check
rm -rf "$results"
mkdir -p "$results"

# One step, logged, its outcome kept as a file
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$results/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" >"$results/$name.result"
  else
    echo "FAIL $name ($((SECONDS - start)) s)" >"$results/$name.result"
  fi
}

# A sign-off step passes only on the verdict it names
verdict() {
  local expected=$1
  shift
  "$@"
  tail -n 1 "$results/$current.log" | grep -q "^SIGNOFF $expected"
}

signoff_step() {
  local name=$1
  shift
  current=$name step "$name" verdict PARTIAL signoff run "$@"
}

# Sources, bench and flow
step model_tests python3 -m pytest -q model &
for level in $levels; do
  signoff_step "bench_$level" "signoff/$level.toml" --only lock,design,bench -j 3 --out "build/signoff/$level.bench" &
done
# The ECO's benches run on the patched copies
(
  step eco_rtl make eco-rtl
  for level in ste_tile bressay_ste; do
    signoff_step "bench_${level}_eco" "signoff/${level}_eco.toml" --only lock,design,bench -j 2 --out "build/signoff/${level}_eco.bench" &
  done
  wait
) &
# The two flow steps share the kit views that the first one makes
(
  step flow_ste_tile make flow-ci
  step synth_ste_xbar_bressay_ste make ste_xbar.synth bressay_ste.synth
) &
wait

# Mutants and coverage
# Coverage spends most of its time compiling the bench, at about 1.5 cores
# on average, so its three steps share the 15 cores with the mutants.
for level in $levels; do
  signoff_step "mutants_$level" "signoff/$level.toml" --only mutants -j 4 --out "build/signoff/$level.mutants" &
  signoff_step "coverage_$level" "signoff/$level.toml" --only coverage -j 3 --out "build/signoff/$level.coverage" &
done
wait

# Early sign-off
signoff_step early_ste_tile signoff/ste_tile.toml --early build/ste_tile/4_gpl.odb -j 4 --out build/signoff/ste_tile.early &
signoff_step early_ste_xbar signoff/ste_xbar.toml --early build/ste_xbar/synth.v -j 4 --out build/signoff/ste_xbar.early &
signoff_step early_bressay_ste signoff/bressay_ste.toml --early build/bressay_ste/synth.v -j 4 --out build/signoff/bressay_ste.early &
wait

# Summary
passed=0
failed=0
for result in "$results"/*.result; do
  name=$(basename "$result" .result)
  cat "$result"
  if grep -q "^PASS" "$result"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "---- last lines of $name.log"
    tail -n 25 "$results/$name.log"
  fi
done
echo "check: $passed passed, $failed failed"
((failed == 0))
