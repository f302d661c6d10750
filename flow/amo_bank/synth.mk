# synthesis
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/amo_pkg.sv \
                        $(PROJECT_DIR)/rtl/amo_clock_gate.sv \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/amo_sram_*.sv)) \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/amo_bank_*.sv)) \
                        $(PROJECT_DIR)/rtl/amo_bank.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(BLOCK_DIR)/func.sdc
export FLOW_SCAN_FREE = 1
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# register files
export MACRO_NAMES = fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# timing corners for the openroad stages
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
