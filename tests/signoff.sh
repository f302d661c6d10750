#!/usr/bin/env bash
# make signoff: both revisions of both levels built to GDS, the sign-off command on each of the four
# configurations, and the project's own measurements. Every step runs even where an earlier one failed,
# so that each verdict is reported, and any failure fails the whole.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
out=build/signoff
logs=$out/logs
mkdir -p $logs
summary=()
failed=0

step() {
  local name=$1
  shift
  echo "signoff: $name"
  local start=$SECONDS
  if "$@" > $logs/$name.log 2>&1; then
    summary+=("$(printf '%-22s pass %6d s' $name $((SECONDS - start)))")
  else
    failed=$((failed + 1))
    summary+=("$(printf '%-22s FAIL %6d s  (%s)' $name $((SECONDS - start)) $logs/$name.log)")
  fi
  tail -n 3 $logs/$name.log
}

# builds
# The prod's report steps judge the ECO against its caps, so they are steps of their own below.
step build-base make bank-views bank-gds top-gds
step build-prod make -k eco-bank-views eco-bank-final eco-top-views eco-top-final

# the sign-off command, where only SIGNOFF PASS counts: OPEN also exits 0
judge() {
  local config=$1
  signoff run signoff/$config.toml --record -j $jobs --out $out/$config
  local status=$?
  test $status -eq 0 && grep -q 'SIGNOFF PASS' $logs/signoff-$config.log
}

for config in amo_bank amo_bank_prod lyttelton_amo lyttelton_amo_prod; do
  step signoff-$config judge $config
  summary+=("  $(grep -o 'SIGNOFF [A-Z]* .*' $logs/signoff-$config.log | tail -n 1)")
done

# the prod ECOs' caps and frozen macros
step eco-report-bank make eco-bank-report eco-check-macros-bank
step eco-report-top make eco-top-report eco-check-macros-top

# the project's own measurements
step metrics-bank make metrics-bank
step metrics-top make metrics-top
step flat-timing make flat-timing
step ir-split make ir-split
step scan-shift-bank make scan-shift-bank
step scan-shift-top make scan-shift-top
step four-state make four-state

printf '%s\n' "${summary[@]}" | tee $out/summary.txt
echo "signoff: $failed step(s) failed" | tee -a $out/summary.txt
test $failed -eq 0
