#!/usr/bin/env bash
# four-state simulation of lyttelton_amo from reset, with every register and memory starting at X
set -euo pipefail
cd "$(dirname "$0")/.."

out=${FOUR_STATE_OUT:-build/checks/four_state}
rm -rf "$out"
mkdir -p "$out/rtl" "$out/elaborated"

for tool in iverilog vvp yosys; do
  command -v $tool > /dev/null || { echo "FOUR-STATE FAIL: $tool not found"; exit 1; }
done

# the RTL, with any file replaced by one of the same name from FOUR_STATE_RTL_OVERRIDE
cp rtl/*.sv "$out/rtl/"
for file in ${FOUR_STATE_RTL_OVERRIDE:-}; do
  test -f "$file" || { echo "FOUR-STATE FAIL: no file $file"; exit 1; }
  test -f "rtl/$(basename "$file")" || { echo "FOUR-STATE FAIL: $file replaces no RTL file"; exit 1; }
  cp "$file" "$out/rtl/"
  echo "four_state: rtl/$(basename "$file") replaced by $file"
done

# Icarus 13 rejects named struct patterns (amo_bank_memreq, amo_bank_pending, amo_bank_queue), a variable
# index ahead of a part select on a packed array of more than one dimension (amo_ingress, amo_dispatch) and a
# conditional of two enum constants assigned to an enum (amo_bank_pending). Those modules are elaborated by
# Yosys with read_slang and proc instead, and simulated as the Verilog that Yosys writes, in which an if becomes
# ?: so that an X condition gives X rather than the else branch. write_verilog has no expression for $bwmux, so
# those cells are split into bit muxes first.
elaborated="amo_ingress amo_dispatch amo_bank_memreq amo_bank_pending amo_bank_queue"
for module in $elaborated; do
  yosys -q -l "$out/elaborated/$module.log" -p "
    read_verilog -lib tests/ICGx1_ASAP7_75t_R.v
    read_slang $out/rtl/amo_pkg.sv $out/rtl/amo_clock_gate.sv $out/rtl/$module.sv --top $module
    proc
    opt_clean
    memory_collect
    simplemap t:\$bwmux
    select $module
    write_verilog -noattr -selected $out/elaborated/$module.v" > /dev/null \
    || { echo "FOUR-STATE FAIL: yosys could not elaborate $module (log $out/elaborated/$module.log)"; exit 1; }
done

sources=("$out/rtl/amo_pkg.sv")
for file in "$out"/rtl/*.sv; do
  module=$(basename "$file" .sv)
  if [[ $module != amo_pkg && " $elaborated " != *" $module "* ]]; then
    sources+=("$file")
  fi
done
sources+=("$out"/elaborated/*.v macros/*.v tests/ICGx1_ASAP7_75t_R.v tests/four_state_tb.sv)

if ! iverilog -g2012 -s four_state_tb -o "$out/four_state.vvp" "${sources[@]}" > "$out/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/compile.log" | head -n 20 || true
  echo "FOUR-STATE FAIL: iverilog could not compile the design (log $out/compile.log)"
  exit 1
fi

# vvp exits non-zero on $fatal; a run that ends without the pass line also fails
status=0
timeout 1200 vvp -n "$out/four_state.vvp" > "$out/simulation.log" 2>&1 || status=$?
grep -E "^four_state:|FOUR-STATE" "$out/simulation.log" || true
if [[ $status -ne 0 ]] || ! grep -q "^FOUR-STATE PASS" "$out/simulation.log"; then
  grep -q "FOUR-STATE FAIL" "$out/simulation.log" || echo "FOUR-STATE FAIL: simulation ended with status $status"
  exit 1
fi
