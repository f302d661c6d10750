SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -ec

FLOW_HOME ?= /opt/orfs/flow
BANK_THREADS ?= 8
BANK_WORK := $(CURDIR)/build/amo_bank
BANK_RESULTS := $(BANK_WORK)/results/asap7/amo_bank/base
BANK_STAMPS := $(BANK_WORK)/stamps

# the platform overwrites DONT_USE_CELLS, so it is given here; DFFHQx4 and DFFLQx4 have no scan twin
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
BANK_CONFIG ?= $(CURDIR)/flow/amo_bank/config.mk
BANK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(BANK_CONFIG) \
  WORK_HOME=$(BANK_WORK) FLOW_VARIANT=base NUM_CORES=$(BANK_THREADS) \
  DONT_USE_CELLS="$(BANK_DONT_USE)" $(BANK_ORFS_ARGS)

BANK_RTL = rtl/amo_pkg.sv rtl/amo_clock_gate.sv $(sort $(wildcard rtl/amo_sram_*.sv rtl/amo_bank_*.sv)) rtl/amo_bank.sv
BANK_LIBRARY = flow/lib/clock.tcl flow/lib/pins.tcl flow/lib/report.tcl flow/lib/scan.tcl
BANK_COMMON = flow/amo_bank/config.mk flow/amo_bank/func.sdc flow/amo_bank/setup.tcl $(BANK_LIBRARY)

# run a stage only when the content of its inputs, or its command, has changed since its last run
# $(1) stage, $(2) input files, $(3) command
define stage
	@mkdir -p $(BANK_STAMPS)
	@hash=$$( { echo '$(strip $(3))'; sha256sum $(2); } | sha256sum | cut -c1-64); \
	if [ "$$hash" = "$$(cat $(BANK_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(BANK_STAMPS)/$(1); \
	  $(3); \
	  echo "$$hash" > $(BANK_STAMPS)/$(1); \
	fi
endef

.PHONY: model
model:
	$(MAKE) -C model

.PHONY: bank-synth bank-floorplan bank-global-place bank-place bank-cts bank-route bank-final bank-views
bank-synth:
	$(call stage,synth,$(BANK_RTL) flow/amo_bank/config.mk flow/amo_bank/synth.mk flow/amo_bank/func.sdc,$(BANK_ORFS) clean_synth && $(BANK_ORFS) synth)

bank-floorplan: bank-synth
	$(call stage,floorplan,$(BANK_STAMPS)/synth $(BANK_COMMON) flow/amo_bank/floorplan.mk flow/amo_bank/floorplan.tcl flow/amo_bank/pdn.tcl,$(BANK_ORFS) do-floorplan)

bank-global-place: bank-floorplan
	$(call stage,global-place,$(BANK_STAMPS)/floorplan $(BANK_COMMON) flow/amo_bank/place.mk flow/amo_bank/scan.tcl,$(BANK_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

bank-place: bank-global-place
	$(call stage,place,$(BANK_STAMPS)/global-place $(BANK_COMMON) flow/amo_bank/place.mk flow/amo_bank/legalize.tcl flow/amo_bank/repair.tcl,$(BANK_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

bank-cts: bank-place
	$(call stage,cts,$(BANK_STAMPS)/place $(BANK_COMMON) flow/amo_bank/clock.mk flow/amo_bank/clock.tcl flow/amo_bank/clock_repair.tcl flow/lib/clock_balance.tcl,$(BANK_ORFS) do-cts)

# The bank's own global route (flow/amo_bank/global_route.tcl) repairs on global-route parasitics
# and fails on any overflow left, so that the detailed router starts only from a clean guide.
.PHONY: bank-grt
bank-grt: bank-cts
	$(call stage,grt,$(BANK_STAMPS)/cts $(BANK_COMMON) flow/amo_bank/global_route.tcl flow/lib/split.tcl,\
	  $(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/amo_bank/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt)

# The detailed router's rounds are capped. On bank-route-10 its fifth to ninth rounds took about 3 minutes
# each and ended at 17, 10, 9 and 9 markers, so later rounds, whose rip-up grows, cost little; the
# router stops by itself at none. Its end iteration counts from 0, so 20 gives at most twenty-one.
BANK_DRT_ITERATIONS ?= 20
# The detailed route has a thread count of its own, pinned, since the router's result follows it; at 12
# threads bank-eco-2's route of the whole block took 3 h 20 min, against 3 h 59 min at 8 for bank-route-14.
BANK_ROUTE_THREADS ?= 12
bank-route: bank-grt
	$(call stage,route,$(BANK_STAMPS)/grt $(BANK_COMMON),\
	  $(BANK_ORFS) NUM_CORES=$(BANK_ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	    DETAILED_ROUTE_END_ITERATION=$(BANK_DRT_ITERATIONS) MAX_REPAIR_ANTENNAS_ITER_DRT=1)

# recorded mends of the markers that the detailed route left (flow/amo_bank/route_fix.tcl)
.PHONY: bank-route-fix
bank-route-fix: bank-route
	$(call stage,route-fix,$(BANK_STAMPS)/route $(BANK_COMMON) flow/amo_bank/route_fix.tcl flow/amo_bank/route_mends.tcl flow/amo_bank/wire_edit.tcl,\
	  $(BANK_ORFS) run NUM_CORES=$(BANK_ROUTE_THREADS) RUN_SCRIPT=$(CURDIR)/flow/amo_bank/route_fix.tcl RUN_LOG_NAME_STEM=5_3_route_fix)

# The repair of transition and capacitance on the routed database (flow/eco/base_route.tcl): nets
# over the functional limits, on parasitics extracted from the routed wires, get buffers, and the block is
# routed again over its kept guides; with none over, the database passes unchanged. Its thread count is
# its own, pinned, so that the other stages keep theirs. The repair aims 10% under the limits, since the
# route that follows moves every wire (the production ECO's route, eco-prod-1, left 228 pins over its
# limit where its repair had left 35).
BANK_ECO_ROUTE_THREADS ?= 12
BANK_ECO_SLEW_MARGIN ?= 10
# a net over the limit on its routed wires is split into groups of loads, each behind a buffer
BANK_ECO_SPLIT_LOADS ?= 12
BANK_ECO_SPLIT_BUFFER ?= BUFx4f_ASAP7_75t_SL
# Whether a miss on the routed wires buys a second route of the whole block (about the detailed route's
# 5 h 8 min at 12 threads, bank-route-18). At 0 the misses are left to the last repair's driver swaps:
# on route-fix-1's database these took 9 pins to 2, and the bank's sign-off failed its electrical check
# on those 2 (bank-signoff-14), so the repair with buffers and the second route stay on.
BANK_ECO_REROUTE ?= 1
.PHONY: bank-eco-route
bank-eco-route: bank-route-fix
	$(call stage,eco-route,$(BANK_STAMPS)/route-fix $(BANK_COMMON) flow/eco/base_route.tcl flow/eco/route.tcl flow/eco/common.tcl flow/lib/split.tcl,\
	  $(BANK_ORFS) run NUM_CORES=$(BANK_ECO_ROUTE_THREADS) RUN_SCRIPT=$(CURDIR)/flow/eco/base_route.tcl \
	    RUN_LOG_NAME_STEM=5_3_eco_route ECO_BASE_START=5_3_fix.odb ECO_ROUTED=5_3_eco_route.odb \
	    ECO_BASE_SDC=$(CURDIR)/flow/amo_bank/func.sdc ECO_DRT_ITERATIONS=$(BANK_DRT_ITERATIONS) \
	    ECO_SLEW_MARGIN=$(BANK_ECO_SLEW_MARGIN) ECO_SPLIT_LOADS=$(BANK_ECO_SPLIT_LOADS) \
	    ECO_SPLIT_BUFFER=$(BANK_ECO_SPLIT_BUFFER) ECO_REROUTE=$(BANK_ECO_REROUTE))

# recorded mends of the markers that the routed repair's second route left (flow/amo_bank/eco_route_fix.tcl);
# without that route the database is copied
.PHONY: bank-eco-route-fix
bank-eco-route-fix: bank-eco-route
	$(call stage,eco-route-fix,$(BANK_STAMPS)/eco-route $(BANK_COMMON) flow/amo_bank/eco_route_fix.tcl flow/amo_bank/eco_route_mends.tcl flow/amo_bank/mend.tcl flow/amo_bank/wire_edit.tcl,\
	  $(BANK_ORFS) run NUM_CORES=$(BANK_ROUTE_THREADS) RUN_SCRIPT=$(CURDIR)/flow/amo_bank/eco_route_fix.tcl RUN_LOG_NAME_STEM=5_3_eco_route_fix)

# The last repair on the routed database (flow/eco/base.tcl), with parasitics extracted at both corners:
# cells on failing setup paths swap to a faster Vt of the same footprint, 10 ps past zero for what flat
# timing loses inside a block, so that the routed wires stay as they are. One session chooses the swaps
# and a second, without the global router, makes them on the router's database and writes the one that
# the final step reads. Paths under 8 ps of hold swap a cell with setup to spare to a slower flavor, since
# hold inside a block reads 4 to 6 ps worse in flat timing than alone, and bank-signoff-13 met by 4.1 ps.
BANK_ECO_SETTINGS = ECO_SETUP_MARGIN=10 ECO_SETUP_ROUNDS=20 ECO_HOLD_SWAP_MARGIN=8 ECO_HOLD_SWAP_ROUNDS=10
.PHONY: bank-eco
bank-eco: bank-eco-route-fix
	$(call stage,eco,$(BANK_STAMPS)/eco-route-fix $(BANK_COMMON) flow/eco/base.tcl flow/eco/common.tcl flow/eco/swap.tcl flow/lib/split.tcl,\
	  $(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/base.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_BASE_START=5_3_eco_route_fixed.odb ECO_BASE_SDC=$(CURDIR)/flow/amo_bank/func.sdc \
	    $(BANK_ECO_SETTINGS) && \
	  $(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/swap.tcl RUN_LOG_NAME_STEM=5_5_eco_swap ECO_BASE_START=5_3_eco_route_fixed.odb \
	    ECO_ROUTED=5_route.odb)

# OpenROAD's power-grid analysis marks every rail of this floorplan unconnected once the register
# files' own grid is defined, although the core grid alone passes (bank-route-9); the final report
# leaves it out, and sign-off's ir check judges the grid.
bank-final: bank-eco
	$(call stage,final,$(BANK_STAMPS)/eco $(BANK_COMMON),$(BANK_ORFS) do-finish PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES=)

# the stock finish step writes no GDS; the register files have none, so their cells stay empty
.PHONY: bank-gds
bank-gds: bank-final
	$(call stage,gds,$(BANK_STAMPS)/final $(BANK_COMMON),$(BANK_ORFS) do-gds)

# one session a corner, since several corners loaded together give every view the slow clock-to-output;
# after the placed bank's views, whose slow run writes the placed abstract to the same LEF, so that a run of
# those views always brings this stage after it and the routed bank's abstract is the one left
bank-views: bank-final bank-views-place
	$(call stage,views,$(BANK_STAMPS)/final $(BANK_STAMPS)/views-place $(BANK_COMMON) flow/amo_bank/views.tcl,\
	  for corner in slow fast typ; do \
	    $(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/amo_bank/views.tcl RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner; \
	  done)

# views of the placed bank, so that the top can be placed before the bank is routed
.PHONY: bank-views-place
bank-views-place: bank-place
	$(call stage,views-place,$(BANK_STAMPS)/place $(BANK_COMMON) flow/amo_bank/views.tcl,\
	  for corner in slow fast typ; do \
	    $(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/amo_bank/views.tcl RUN_LOG_NAME_STEM=views_place_$$corner VIEW_CORNER=$$corner VIEW_STAGE=place; \
	  done)

# top level
-include flow/lyttelton_amo/top.mk

# the project's own checks beyond the sign-off command
-include tests/checks.mk
-include tests/metrics.mk
-include tests/mutants.mk

# the production stepping's ECO on each routed base, and the hand-off views
-include flow/eco.mk

# checks
.PHONY: check-floorplan ci signoff
check-floorplan: bank-global-place
	$(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/tests/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(BANK_RESULTS)/3_3_place_gp.odb

ci:
	tests/ci.sh

# the top synthesized with the bank as a black box made from its RTL's port list, for
# the early constraint checks in CI, where no bank views exist
.PHONY: top-synth-ci
top-synth-ci:
	mkdir -p build/lyttelton_amo_ci
	sed -n '1,/^);/p' rtl/amo_bank.sv > build/lyttelton_amo_ci/amo_bank_ports.sv
	echo endmodule >> build/lyttelton_amo_ci/amo_bank_ports.sv
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/lyttelton_amo/config.mk \
	  WORK_HOME=$(CURDIR)/build/lyttelton_amo_ci FLOW_VARIANT=base NUM_CORES=4 \
	  DONT_USE_CELLS="$(BANK_DONT_USE)" \
	  VERILOG_FILES="$(addprefix $(CURDIR)/,$(filter-out rtl/amo_bank%,$(TOP_RTL)) build/lyttelton_amo_ci/amo_bank_ports.sv)" \
	  SYNTH_BLACKBOXES=amo_bank ADDITIONAL_LEFS= ADDITIONAL_LIBS= \
	  $(CURDIR)/build/lyttelton_amo_ci/results/asap7/lyttelton_amo/base/1_2_yosys.v

# an openroad script in the bank's flow environment, by default with the signoff modes' case analysis
RUN_SCAN_FREE ?= 0
.PHONY: bank-run
bank-run:
	$(BANK_ORFS) run RUN_SCRIPT=$(RUN_SCRIPT) RUN_LOG_NAME_STEM=$(RUN_LOG) FLOW_SCAN_FREE=$(RUN_SCAN_FREE)

# both levels of both revisions to GDS, the sign-off command on all four configurations and the
# project's own measurements, each reported even where another failed (summary in build/signoff)
signoff:
	tests/signoff.sh
