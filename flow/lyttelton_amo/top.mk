TOP_THREADS ?= 4
TOP_WORK := $(CURDIR)/build/lyttelton_amo
TOP_RESULTS := $(TOP_WORK)/results/asap7/lyttelton_amo/base
TOP_STAMPS := $(TOP_WORK)/stamps

# the bank's hardened views, as its own flow writes them
TOP_BANK_LEF ?= $(CURDIR)/build/amo_bank/results/asap7/amo_bank/base/amo_bank.lef
TOP_BANK_VIEWS ?= $(CURDIR)/build/amo_bank/views
TOP_BANK_FINAL_VIEWS ?= $(CURDIR)/build/amo_bank/views_final

TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
TOP_CONFIG ?= $(CURDIR)/flow/lyttelton_amo/config.mk
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)" BANK_LEF=$(TOP_BANK_LEF) BANK_VIEWS=$(TOP_BANK_VIEWS) $(TOP_ORFS_ARGS)

TOP_RTL = $(filter-out rtl/amo_bank% rtl/amo_sram_%,$(sort $(wildcard rtl/amo_*.sv))) rtl/lyttelton_amo.sv
# The top is placed on views of the placed bank, so that it need not wait for the bank's routing;
# its tree, repair and routing read the routed bank's views.
TOP_BANK = $(TOP_BANK_LEF) $(TOP_BANK_VIEWS)/amo_bank_slow.lib $(TOP_BANK_VIEWS)/amo_bank_fast.lib
TOP_BANK_FINAL = $(TOP_BANK_LEF) $(TOP_BANK_FINAL_VIEWS)/amo_bank_slow.lib $(TOP_BANK_FINAL_VIEWS)/amo_bank_fast.lib
TOP_BANK_GDS ?= $(CURDIR)/build/amo_bank/results/asap7/amo_bank/base/6_final.gds
# Settings of the stages from the tree on, given here so that the stamps of synthesis, floorplan and
# placement, which hash config.mk, stay valid; on make's command line they override config.mk and the
# earlier NUM_CORES. The hold margin is in ps, as the platform's Liberty is: the 0.02 in config.mk is
# no margin at all. Setup repair works on the worst fifth of the failing endpoints, to bound its time
# (top-cts-2 spent 1,400 rounds on 459 endpoints and took TNS from -87 to -85 ns). The stock metrics
# reports take minutes a stage at this size and are left out; each stage prints its own figures.
TOP_LATE_THREADS ?= 8
# the detailed router's rounds are capped, as the bank's are, to bound a route that stops gaining
TOP_DRT_ITERATIONS ?= 16
TOP_LATE_SETTINGS = NUM_CORES=$(TOP_LATE_THREADS) HOLD_SLACK_MARGIN=10 TNS_END_PERCENT=20 SKIP_REPORT_METRICS=1 ADDITIONAL_GDS=$(TOP_BANK_GDS) GDS_ALLOW_EMPTY=fake.\* \
  DETAILED_ROUTE_END_ITERATION=$(TOP_DRT_ITERATIONS) MAX_REPAIR_ANTENNAS_ITER_DRT=1
TOP_ORFS_FINAL = $(TOP_ORFS) BANK_VIEWS=$(TOP_BANK_FINAL_VIEWS) $(TOP_LATE_SETTINGS)
# Synthesis (Yosys) reads the bank only as a black box from the placed bank's slow Liberty view, whose
# timing it does not use, so its stamp hashes the bank's RTL port list and it waits only for the bank's
# placement, not its route. The database that the floorplan starts from (1_synth.odb) embeds
# the bank's abstract as the LEF gives it then, so it is written in the floorplan stage, whose stamp
# hashes the LEF. Written with synthesis, it kept the placed bank's abstract in top-route-6, whose
# obstructions end 1.05 um below the routed bank's (signoff macros:lef/amo_bank, top-signoff-1).
TOP_BANK_PORTS = rtl/amo_bank.sv
TOP_COMMON = flow/lyttelton_amo/config.mk flow/lyttelton_amo/func.sdc flow/lyttelton_amo/setup.tcl \
  $(sort $(wildcard flow/lib/*.tcl))

# run a stage only when the content of its inputs, or its command, has changed since its last run;
# a missing input, such as bank views not yet written, stops it
# $(1) stage, $(2) input files, $(3) command
define top_stage
	@mkdir -p $(TOP_STAMPS)
	@hash=$$( { echo '$(strip $(3))'; sha256sum $(2); } | sha256sum | cut -c1-64); \
	if [ "$$hash" = "$$(cat $(TOP_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "top $(1): inputs unchanged"; \
	else \
	  rm -f $(TOP_STAMPS)/$(1); \
	  $(3); \
	  echo "$$hash" > $(TOP_STAMPS)/$(1); \
	fi
endef

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final
top-synth: bank-views-place
	$(call top_stage,synth,$(TOP_RTL) $(TOP_BANK_PORTS) flow/lyttelton_amo/config.mk flow/lyttelton_amo/func.sdc,\
	  $(TOP_ORFS) clean_synth && $(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v)

top-floorplan: top-synth
	$(call top_stage,floorplan,$(TOP_STAMPS)/synth $(TOP_BANK_LEF) $(TOP_COMMON) flow/lyttelton_amo/floorplan.tcl flow/lyttelton_amo/scan_swap.tcl flow/lyttelton_amo/pdn.tcl,\
	  $(TOP_ORFS) do-1_synth do-floorplan)

top-place: top-floorplan bank-views-place
	$(call top_stage,place,$(TOP_STAMPS)/floorplan $(TOP_BANK) $(TOP_COMMON) flow/lyttelton_amo/scan.tcl flow/lyttelton_amo/legalize.tcl flow/lyttelton_amo/repair.tcl,$(TOP_ORFS) do-place)

top-cts: top-place bank-views
	$(call top_stage,cts,$(TOP_STAMPS)/place $(TOP_BANK_FINAL) $(TOP_COMMON) flow/lyttelton_amo/clock_pre.tcl flow/lyttelton_amo/clock.tcl,$(TOP_ORFS_FINAL) do-cts)

# the top's own global route (flow/lyttelton_amo/global_route.tcl), as the bank's, lets overflow through
.PHONY: top-grt
top-grt: top-cts
	$(call top_stage,grt,$(TOP_STAMPS)/cts $(TOP_COMMON) flow/lyttelton_amo/global_route.tcl,\
	  $(TOP_ORFS_FINAL) run RUN_SCRIPT=$(CURDIR)/flow/lyttelton_amo/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt)

# The detailed router's end iteration counts from 0. Its first round on top-cts-4 took 51 minutes on
# 8 threads and 38 on 12 and left 50,491 violations either way (top-route-4, top-route-5), on the first
# pass's congested floorplan, whose route was therefore cut to its first round. The spread floorplan
# leaves global route without overflow, and the tree step now meets hold before it (top-grt-16), so the
# route runs its rounds as the bank's does: the router stops by itself at no violation, and 20 gives at
# most twenty-one rounds. The kit has no antenna rules (the bank's route found no violation), so no
# antenna repair follows. The router runs on more threads than the other late stages, since it is most
# of the run's time and nothing else runs beside it; its own setting leaves the stamps of the tree and
# global route valid.
TOP_ROUTE_ROUNDS ?= 20
TOP_ROUTE_THREADS ?= 12
top-route: top-grt
	$(call top_stage,route,$(TOP_STAMPS)/grt $(TOP_COMMON),\
	  $(TOP_ORFS_FINAL) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	    DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_ROUNDS) SKIP_ANTENNA_REPAIR_POST_DRT=1 NUM_CORES=$(TOP_ROUTE_THREADS))

# The last repair on the routed top, as the bank's (flow/eco/base.tcl): cells on failing setup paths and
# the drivers of pins over the slew limit swap to a faster Vt of the same footprint, and cells on hold
# misses to a slower one, so that every wire stays. It starts from the router's own database each time,
# so that a rerun repeats it.
TOP_ECO_SETTINGS = ECO_SETUP_MARGIN=10 ECO_SETUP_ROUNDS=20 ECO_HOLD_SWAP_MARGIN=0 ECO_HOLD_SWAP_ROUNDS=10
.PHONY: top-eco
top-eco: top-route
	$(call top_stage,eco,$(TOP_STAMPS)/route $(TOP_COMMON) flow/eco/base.tcl flow/eco/common.tcl flow/eco/swap.tcl,\
	  $(TOP_ORFS_FINAL) run RUN_SCRIPT=$(CURDIR)/flow/eco/base.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_BASE_START=5_3_fillcell.odb \
	    ECO_BASE_SDC=$(CURDIR)/flow/lyttelton_amo/func.sdc $(TOP_ECO_SETTINGS) && \
	  $(TOP_ORFS_FINAL) run RUN_SCRIPT=$(CURDIR)/flow/eco/swap.tcl RUN_LOG_NAME_STEM=5_5_eco_swap ECO_BASE_START=5_3_fillcell.odb \
	    ECO_ROUTED=5_route.odb)

top-final: top-eco
	$(call top_stage,final,$(TOP_STAMPS)/eco $(TOP_COMMON),$(TOP_ORFS_FINAL) do-finish)

# the stock finish step writes no GDS; the merge takes the bank's from its own flow
.PHONY: top-gds
top-gds: top-final bank-gds
	$(call top_stage,gds,$(TOP_STAMPS)/final $(TOP_COMMON) $(TOP_BANK_GDS),$(TOP_ORFS_FINAL) do-gds)

# an openroad script in the top's flow environment
.PHONY: top-run
top-run:
	$(TOP_ORFS) run RUN_SCRIPT=$(RUN_SCRIPT) RUN_LOG_NAME_STEM=$(RUN_LOG)
