# four-state reset simulation of the RTL, and scan shift simulation of the placed bank
.PHONY: four-state scan-shift-bank

FOUR_STATE_RTL_OVERRIDE ?=
four-state:
	FOUR_STATE_RTL_OVERRIDE="$(FOUR_STATE_RTL_OVERRIDE)" tests/four_state.sh

SCAN_SHIFT_NETLIST ?=
scan-shift-bank:
	SCAN_SHIFT_NETLIST="$(SCAN_SHIFT_NETLIST)" tests/scan_shift_bank.sh
