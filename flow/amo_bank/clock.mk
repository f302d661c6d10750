export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BLOCK_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
