#!/usr/bin/env bash
# ==========================================================================
# check.sh  the checks that CI runs, with a pass and fail count
# ==========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/check

# Steps
step() {
  local name=$1
  shift
  local log=build/check/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 30 "$log"
  fi
}

# A step passes only on the verdict it names
verdict() {
  local expected=$1
  shift
  "$@" | tee /dev/stderr | tail -n 1 | grep -q "^SIGNOFF $expected"
}

step model_tests python3 -m pytest -q model
for level in ste_tile ste_xbar bressay_ste; do
  step "bench_$level" verdict PARTIAL signoff run "signoff/$level.toml" --only lock,design,bench -j 8 --out "build/signoff/$level.bench"
done
for level in ste_tile ste_xbar bressay_ste; do
  step "mutants_$level" verdict PARTIAL signoff run "signoff/$level.toml" --only mutants -j 12 --out "build/signoff/$level.mutants"
done
step flow_ste_tile make flow-ci
step floorplan_check make floorplan-check
step early_ste_tile verdict PARTIAL signoff run signoff/ste_tile.toml --early build/ste_tile/4_gpl.odb -j 8 --out build/signoff/ste_tile.early
step early_ste_xbar verdict PARTIAL signoff run signoff/ste_xbar.toml --early build/ste_xbar/synth.v -j 8 --out build/signoff/ste_xbar.early
step early_bressay_ste verdict PARTIAL signoff run signoff/bressay_ste.toml --early build/bressay_ste/synth.v -j 8 --out build/signoff/bressay_ste.early

if ((failed)); then
  echo "failed steps: ${failures[*]}"
fi
echo "check: $passed passed, $failed failed"
((failed == 0))
