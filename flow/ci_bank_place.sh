#!/usr/bin/env bash
# bank flow through global placement, then its constraint, macro, supply and floorplan checks
set -euo pipefail
cd "$(dirname "$0")/.."

[ -n "${CHECK_ODB:-}" ] || make bank-global-place

results=build/amo_bank/results/asap7/amo_bank/base
logs=build/amo_bank/logs/asap7/amo_bank/base
status=0

# the flow's own mode has scan_en and scan_mode free, the signoff modes hold them by case analysis
checks() {
  local mode=$1 sdc=$2 scan_free=$3 endpoints=$4
  local log=$logs/ci_checks_$mode.log
  make --no-print-directory -s bank-run RUN_SCRIPT="$PWD/flow/ci_place_checks.tcl" RUN_LOG=ci_checks_$mode \
    RUN_SCAN_FREE=$scan_free CHECK_MODE=$mode CHECK_ENDPOINTS=$endpoints \
    CHECK_ODB="${CHECK_ODB:-$PWD/$results/3_3_place_gp.odb}" CHECK_SDC="$sdc" || status=1
  # an SDC object that matches nothing only warns in OpenSTA, so it is made an error here
  if grep -E '^\[WARNING STA-[0-9]+\].* not found' "$log"; then
    echo "CHECK FAIL: mode $mode names objects that do not exist in $sdc"
    status=1
  fi
}

checks flow "${CHECK_FUNC_SDC:-$PWD/flow/amo_bank/func.sdc}" 1 1
checks func "${CHECK_FUNC_SDC:-$PWD/flow/amo_bank/func.sdc}" 0 1
checks shift "${CHECK_SHIFT_SDC:-$PWD/flow/amo_bank/shift.sdc}" 0 0

make --no-print-directory -s bank-run RUN_SCRIPT="$PWD/tests/check_floorplan.tcl" RUN_LOG=check_floorplan \
  CHECK_ODB="${CHECK_ODB:-$PWD/$results/3_3_place_gp.odb}" || status=1

if [ $status -ne 0 ]; then
  echo "bank placement checks failed"
fi
exit $status
