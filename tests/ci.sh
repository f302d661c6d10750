#!/usr/bin/env bash
# the checks that CI runs on every landing, each counted as passed or failed
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p $out
rm -f $out/*.count
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "ci: $name"
  if "$@" > $out/$name.log 2>&1; then
    passed=$((passed + 1))
    tail -n 3 $out/$name.log
  else
    failed=$((failed + 1))
    tail -n 40 $out/$name.log
    echo "ci: $name FAILED (log $out/$name.log)"
  fi
}

# function checks run beside the flow, coverage in runs of its own so that it overlaps the bench
background=()
beside() {
  local name=$1 config=$2 checks=$3 cores=$4
  ( step $name signoff run signoff/$config.toml -j $cores --only $checks --out $out/$name
    echo "$passed $failed" > $out/$name.count ) &
  background+=($name)
}

beside amo_bank_function amo_bank lock,design,bench,mutants 3
beside lyttelton_amo_function lyttelton_amo lock,design,bench,mutants 3
beside amo_bank_coverage amo_bank coverage 2
beside lyttelton_amo_coverage lyttelton_amo coverage 2

step four_state make four-state
step amo_bank_place flow/ci_bank_place.sh
step amo_bank_early signoff run signoff/amo_bank.toml --early build/amo_bank/results/asap7/amo_bank/base/3_3_place_gp.odb
step lyttelton_amo_synth make top-synth-ci
step lyttelton_amo_early signoff run signoff/lyttelton_amo.toml --early build/lyttelton_amo_ci/results/asap7/lyttelton_amo/base/1_2_yosys.v

wait
for name in "${background[@]}"; do
  if read level_passed level_failed 2>/dev/null < $out/$name.count; then
    passed=$((passed + level_passed))
    failed=$((failed + level_failed))
  else
    failed=$((failed + 1))
    echo "ci: $name left no count"
  fi
done

echo "ci: $passed passed, $failed failed"
test $failed -eq 0
