#!/usr/bin/env bash
# scan shift simulation of the placed bank: the chains are traced in the netlist, then shifted in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

out=${SCAN_SHIFT_OUT:-build/checks/scan_shift}
odb=${SCAN_SHIFT_ODB:-build/amo_bank/results/asap7/amo_bank/base/3_place.odb}
netlist=${SCAN_SHIFT_NETLIST:-}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "SCAN-SHIFT FAIL: $*"
  exit 1
}

for tool in openroad iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
test -d "$cells" || fail "no cell models in $cells"

rm -rf "$out"
mkdir -p "$out/cells"

# netlist of the placed bank, without supply pins
if [[ -z $netlist ]]; then
  test -f "$odb" || fail "no placed database $odb"
  netlist=$out/amo_bank.v
  cat > "$out/write_netlist.tcl" <<EOF
read_db $odb
write_verilog $netlist
EOF
  openroad -no_init -no_splash -threads 2 -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || fail "openroad could not write the netlist (log $out/write_netlist.log)"
else
  test -f "$netlist" || fail "no netlist $netlist"
  echo "scan_shift: netlist $netlist"
fi

# The kit ships models of the R cells only. The placed bank also uses L and SL cells, which have the same
# function, so each model file is read again with the suffix changed. The primitives are kept once, and the
# kit's ICGx1_ASAP7_75t_R gives way to the project's model of it.
for file in "$cells"/asap7sc7p5t_*.v "$cells"/empty.v; do
  for suffix in R L SL; do
    awk -v suffix=$suffix '
      /^primitive/ { primitive = 1 }
      suffix == "R" && /^module ICGx1_ASAP7_75t_R[ (]/ { skipped = 1 }
      !skipped && !(primitive && suffix != "R") { print }
      /^endprimitive/ { primitive = 0 }
      /^endmodule/ { skipped = 0 }
    ' "$file" | sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$suffix/g" > "$out/cells/$(basename "$file" .v)_$suffix.v"
  done
done

# chain lengths and output polarity
python3 tests/scan_chains.py "$netlist" --plusargs "$out/chains.plusargs" | tee "$out/chains.log" \
  || fail "chain lengths could not be determined from $netlist"

if ! iverilog -g2012 -s scan_shift_bank_tb -o "$out/scan_shift.vvp" "$netlist" macros/*.v \
    tests/ICGx1_ASAP7_75t_R.v "$out"/cells/*_R.v "$out"/cells/*_L.v "$out"/cells/*_SL.v tests/scan_shift_bank_tb.sv > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone\|warning:" "$out/compile.log" | head -n 20 || true
  fail "iverilog could not compile the netlist (log $out/compile.log)"
fi

# vvp exits non-zero on $fatal; a run that ends without the pass line also fails
status=0
timeout 1800 vvp -n "$out/scan_shift.vvp" $(cat "$out/chains.plusargs") > "$out/simulation.log" 2>&1 || status=$?
grep -E "^scan_shift:|SCAN-SHIFT" "$out/simulation.log" || true
if [[ $status -ne 0 ]] || ! grep -q "^SCAN-SHIFT PASS" "$out/simulation.log"; then
  grep -q "SCAN-SHIFT FAIL" "$out/simulation.log" || fail "simulation ended with status $status"
  exit 1
fi
