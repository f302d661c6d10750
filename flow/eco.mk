# The production stepping (specification, section Targets) is an ECO on each level's routed base
# database: 10 ps of hold uncertainty and 140 ps on data nets, with the clock tree and macros frozen.
# Each level's prod is a FLOW_VARIANT of its own beside the base, and the base stays as it is.
# Pinned, since the router's result follows it. The ECO routes the whole block where swaps alone do not
# meet the prod limits; at 3 threads that route was stopped in its first round (eco-prod-2), and the
# base's route of the same block takes about 1 h 50 min at 12 (bank-route-15).
ECO_THREADS ?= 12
ECO_HOLD_MARGIN ?= 0
ECO_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R
# setup recovery after the slew repair: rounds on the worst 2% of failing endpoints, five repairs each
ECO_SETUP_ROUNDS ?= 20
ECO_SETUP_TNS_PCT ?= 2
ECO_SETUP_REPAIRS ?= 5
# the prod data-path limit in ps, as flow/eco/*_func.sdc sets it
ECO_DATA_SLEW_PS ?= 140
# the repair's aim below the transition and capacitance limits, in per cent, for what the route moves
ECO_SLEW_MARGIN ?= 10
# a net over the prod limit with more loads than this is split into load groups behind buffers
ECO_SPLIT_LOADS ?= 12
ECO_SPLIT_BUFFER ?= BUFx4f_ASAP7_75t_SL
# the setup margin of the Vt swaps after the route, as in the base's last repair (flow/eco/base.tcl)
ECO_SWAP_SETTINGS = ECO_SETUP_MARGIN=10 ECO_SETUP_ROUNDS=20

# the specification's caps on the ECO
ECO_CHANGE_PCT ?= 3
ECO_SLVT_PCT ?= 25
ECO_HOLD_AREA_PCT ?= 8

ECO_SETTINGS = ECO_CHANGE_PCT=$(ECO_CHANGE_PCT) ECO_HOLD_AREA_PCT=$(ECO_HOLD_AREA_PCT) \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) ECO_DATA_SLEW_PS=$(ECO_DATA_SLEW_PS) \
  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_SPLIT_LOADS=$(ECO_SPLIT_LOADS) ECO_SPLIT_BUFFER=$(ECO_SPLIT_BUFFER) \
  ECO_SETUP_ROUNDS=$(ECO_SETUP_ROUNDS) ECO_SETUP_TNS_PCT=$(ECO_SETUP_TNS_PCT) ECO_SETUP_REPAIRS=$(ECO_SETUP_REPAIRS)
ECO_SCRIPTS = flow/eco/eco.tcl flow/eco/common.tcl flow/lib/report.tcl flow/lib/split.tcl
ECO_SWAP_SCRIPTS = flow/eco/base.tcl flow/eco/swap.tcl flow/eco/common.tcl flow/lib/split.tcl
ECO_REPORTER = flow/eco/report.py flow/eco/figures.tcl flow/eco/cells.tcl
ECO_REPORT_CAPS = --change-pct $(ECO_CHANGE_PCT) --slvt-pct $(ECO_SLVT_PCT) --hold-area-pct $(ECO_HOLD_AREA_PCT)

# the kit's Liberty by corner, as the sign-off runs read it
ECO_KIT_LIBS = $(shell MAKEFLAGS= make -s -f tests/metrics/liberty.mk FLOW_HOME=$(FLOW_HOME) print-$(1)_NLDM_LIB_FILES)
ECO_REGFILE_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

# run a stage only when the content of its inputs, or its command, has changed since its last run;
# a command of several steps joined by && fails the stage at the first that fails
# $(1) stamp folder, $(2) stage, $(3) input files, $(4) command
define eco_stage
	@mkdir -p $(1)
	@hash=$$( { echo '$(strip $(4))'; sha256sum $(3); } | sha256sum | cut -c1-64); \
	if [ "$$hash" = "$$(cat $(1)/$(2) 2>/dev/null)" ]; then \
	  echo "eco $(2): inputs unchanged"; \
	else \
	  rm -f $(1)/$(2); \
	  $(4) || exit 1; \
	  echo "$$hash" > $(1)/$(2); \
	fi
endef

# bank
# The parasitics default to the base's own extraction; a sign-off run's parasitics serve as well
# (ECO_BANK_SPEF_SLOW=build/signoff/amo_bank/parasitics/SS.spef, FF.spef and TT.spef). A trial on
# another build sets ECO_BANK_WORK and ECO_BANK_START, and ECO_BANK_AFTER empty.
ECO_BANK_AFTER ?= bank-final
ECO_BANK_WORK ?= $(BANK_WORK)
ECO_BANK_START ?= $(ECO_BANK_WORK)/results/asap7/amo_bank/base/6_final.odb
ECO_BANK_SPEF_SLOW ?= $(dir $(ECO_BANK_START))6_final.spef
ECO_BANK_SPEF_FAST ?= $(ECO_BANK_SPEF_SLOW)
ECO_BANK_SPEF_TYP ?= $(ECO_BANK_SPEF_SLOW)
# the detailed router's rounds, capped as in the base's route
ECO_BANK_DRT_ITERATIONS ?= $(BANK_DRT_ITERATIONS)
ECO_BANK_RESULTS = $(ECO_BANK_WORK)/results/asap7/amo_bank/prod
ECO_BANK_VIEWS ?= $(ECO_BANK_WORK)/views_prod
ECO_BANK_REPORT ?= runs/eco-amo_bank-prod
# sign-off runs of the base and the prod, for the report's IR drop
ECO_BANK_SIGNOFF ?=
ECO_BANK_STAMPS = $(ECO_BANK_WORK)/stamps/prod
ECO_BANK_ORFS = $(BANK_ORFS) WORK_HOME=$(ECO_BANK_WORK) FLOW_VARIANT=prod NUM_CORES=$(ECO_THREADS)
ECO_BANK_INPUTS = $(ECO_BANK_START) $(sort $(ECO_BANK_SPEF_SLOW) $(ECO_BANK_SPEF_FAST)) $(BANK_COMMON) \
  flow/eco/amo_bank_func.sdc $(ECO_SCRIPTS)

.PHONY: eco-bank eco-bank-route eco-bank-swap eco-bank-final eco-bank-views eco-bank-report eco-check-macros-bank
# The repair and the route of the touched nets run in one session: read from a file in a session of its
# own, the router took every net's stored guides and routed the whole block over its wires again.
# The bank's base route peaked at 15.8 GB (bank-route-8), and the ECO's route needs about as much.
# The prod first tries Vt swaps alone on the base's routed database: flow/eco/base.tcl with the prod's
# constraints, its setup and slew swaps and swaps to a slower flavor on paths that miss hold, then
# flow/eco/swap.tcl. Where they meet setup, hold and every limit outside the frozen clock tree (its
# verdict file), no wire changes and the route is left out; otherwise the repair with buffers and the
# route of the whole block follow, from the base's database as it was.
ECO_TRY_SETTINGS = ECO_SETUP_MARGIN=10 ECO_SETUP_ROUNDS=20 ECO_HOLD_SWAP_MARGIN=0 ECO_HOLD_SWAP_ROUNDS=10 \
  ECO_VERDICT=eco_try.verdict ECO_WRITE_SDC=1
# the command of a level's ECO route stage: Vt swaps tried alone on a copy of the base's routed database,
# then either the swaps alone or the repair with buffers and the route of the whole block
# $(1) ORFS command, $(2) results folder, $(3) start database, $(4) level, $(5) slow SPEF, $(6) fast SPEF,
# $(7) the router's end iteration
eco_route_command = mkdir -p $(2) && cp $(3) $(2)/6_0_base.odb && \
  $(1) run RUN_SCRIPT=$(CURDIR)/flow/eco/base.tcl RUN_LOG_NAME_STEM=eco_try ECO_BASE_START=6_0_base.odb \
    ECO_BASE_SDC="$(CURDIR)/flow/$(4)/func.sdc $(CURDIR)/flow/eco/$(4)_func.sdc" $(ECO_TRY_SETTINGS) && \
  if grep -qx clean $(2)/eco_try.verdict; then \
    $(1) run RUN_SCRIPT=$(CURDIR)/flow/eco/swap.tcl RUN_LOG_NAME_STEM=eco_try_swap \
      ECO_BASE_START=6_0_base.odb ECO_ROUTED=6_1_route.odb; \
  else \
    $(1) run RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=eco $(ECO_SETTINGS) \
      ECO_START=$(3) ECO_SPEF_SLOW=$(5) ECO_SPEF_FAST=$(6) \
      ECO_SDC=$(CURDIR)/flow/$(4)/func.sdc ECO_PROD_SDC=$(CURDIR)/flow/eco/$(4)_func.sdc \
      ECO_DRT_ITERATIONS=$(7) ECO_ROUTED=6_1_route.odb; \
  fi

eco-bank-route: $(ECO_BANK_AFTER)
	$(call eco_stage,$(ECO_BANK_STAMPS),bank-route,$(ECO_BANK_INPUTS) flow/eco/route.tcl $(ECO_SWAP_SCRIPTS),\
	  $(call eco_route_command,$(ECO_BANK_ORFS),$(ECO_BANK_RESULTS),$(ECO_BANK_START),amo_bank,$(ECO_BANK_SPEF_SLOW),$(ECO_BANK_SPEF_FAST),$(ECO_BANK_DRT_ITERATIONS)))

# Setup lost in the route and drivers of pins over the prod limit are mended by Vt swaps of the same
# footprint on the routed database, read with parasitics extracted from it, so that no wire changes
# (flow/eco/base.tcl chooses them with the base's and the prod's constraints, flow/eco/swap.tcl makes
# them). eco-prod-1's route lost 24.8 ps of setup at the slow corner that its repair had kept.
eco-bank-swap: eco-bank-route
	$(call eco_stage,$(ECO_BANK_STAMPS),bank-swap,$(ECO_BANK_STAMPS)/bank-route $(BANK_COMMON) flow/eco/amo_bank_func.sdc $(ECO_SWAP_SCRIPTS),\
	  $(ECO_BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/base.tcl RUN_LOG_NAME_STEM=eco_swap_choose ECO_BASE_START=6_1_route.odb \
	    ECO_BASE_SDC="$(CURDIR)/flow/amo_bank/func.sdc $(CURDIR)/flow/eco/amo_bank_func.sdc" $(ECO_SWAP_SETTINGS) && \
	  $(ECO_BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/swap.tcl RUN_LOG_NAME_STEM=eco_swap ECO_BASE_START=6_1_route.odb \
	    ECO_ROUTED=6_1_fill.odb)

# the stock final step extracts the prod's parasitics and writes its netlist; the GDS merge follows
# As in the base's final step, the grid analysis is left out: it stops on this floorplan's grid (PSM-0069).
eco-bank-final: eco-bank-swap
	$(call eco_stage,$(ECO_BANK_STAMPS),bank-final,$(ECO_BANK_STAMPS)/bank-swap $(BANK_COMMON),\
	  $(ECO_BANK_ORFS) do-6_report PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= && $(ECO_BANK_ORFS) do-gds)

# one session a corner, as for the base's views
eco-bank-views: eco-bank-final
	$(call eco_stage,$(ECO_BANK_STAMPS),bank-views,$(ECO_BANK_STAMPS)/bank-final $(BANK_COMMON) flow/eco/amo_bank_func.sdc flow/eco/views.tcl,\
	  for corner in slow fast typ; do \
	    $(ECO_BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/views.tcl RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner \
	      ECO_VIEWS=$(ECO_BANK_VIEWS) ECO_LEF=$(ECO_BANK_RESULTS)/amo_bank.lef ECO_TYP_LIBS="$(ECO_REGFILE_LIBS)" \
	      ECO_PROD_SDC=$(CURDIR)/flow/eco/amo_bank_func.sdc; \
	  done)

ECO_BANK_REPORT_ARGS = --level amo_bank --start $(ECO_BANK_START) --prod $(ECO_BANK_RESULTS)/6_final.odb \
  --start-spef slow=$(ECO_BANK_SPEF_SLOW) fast=$(ECO_BANK_SPEF_FAST) typ=$(ECO_BANK_SPEF_TYP) \
  --prod-spef $(ECO_BANK_RESULTS)/6_final.spef \
  --libs slow="$(call ECO_KIT_LIBS,WC) $(ECO_REGFILE_LIBS)" fast="$(call ECO_KIT_LIBS,BC) $(ECO_REGFILE_LIBS)" \
    typ="$(call ECO_KIT_LIBS,TC) $(ECO_REGFILE_LIBS)" \
  --mode func flow/amo_bank/func.sdc flow/eco/amo_bank_func.sdc \
  --mode shift flow/amo_bank/shift.sdc flow/eco/amo_bank_shift.sdc \
  $(ECO_REPORT_CAPS) --jobs $(ECO_THREADS) --work $(ECO_BANK_RESULTS)/eco_report \
  $(if $(ECO_BANK_SIGNOFF),--signoff $(ECO_BANK_SIGNOFF))

# the report fails when the prod breaks a cap or misses the prod margins
eco-bank-report: eco-bank-final
	$(call eco_stage,$(ECO_BANK_STAMPS),bank-report,$(ECO_BANK_STAMPS)/bank-final $(ECO_REPORTER) flow/eco/amo_bank_shift.sdc,\
	  python3 flow/eco/report.py $(ECO_BANK_REPORT_ARGS) --report $(ECO_BANK_REPORT))

eco-check-macros-bank:
	ECO_START=$(ECO_BANK_START) ECO_FINAL=$(ECO_BANK_RESULTS)/6_final.odb \
	  openroad -no_init -no_splash -threads 1 -exit flow/eco/check_macros.tcl

eco-bank: eco-bank-views eco-bank-report eco-check-macros-bank

# top
# The top's ECO reads the prod bank's views and merges its GDS. Its sessions load the top one at a time.
ECO_TOP_AFTER ?= top-gds
ECO_TOP_WORK ?= $(TOP_WORK)
ECO_TOP_START ?= $(ECO_TOP_WORK)/results/asap7/lyttelton_amo/base/6_final.odb
ECO_TOP_SPEF_SLOW ?= $(dir $(ECO_TOP_START))6_final.spef
ECO_TOP_SPEF_FAST ?= $(ECO_TOP_SPEF_SLOW)
ECO_TOP_SPEF_TYP ?= $(ECO_TOP_SPEF_SLOW)
ECO_TOP_DRT_ITERATIONS ?= $(TOP_ROUTE_ROUNDS)
ECO_TOP_RESULTS = $(ECO_TOP_WORK)/results/asap7/lyttelton_amo/prod
ECO_TOP_VIEWS ?= $(ECO_TOP_WORK)/views_prod
ECO_TOP_REPORT ?= runs/eco-lyttelton_amo-prod
ECO_TOP_SIGNOFF ?=
ECO_TOP_STAMPS = $(ECO_TOP_WORK)/stamps/prod
ECO_TOP_BANK = $(ECO_BANK_RESULTS)/amo_bank.lef $(ECO_BANK_RESULTS)/6_final.gds \
  $(ECO_BANK_VIEWS)/amo_bank_slow.lib $(ECO_BANK_VIEWS)/amo_bank_fast.lib $(ECO_BANK_VIEWS)/amo_bank_typ.lib
ECO_TOP_ORFS = $(TOP_ORFS_FINAL) BANK_LEF=$(ECO_BANK_RESULTS)/amo_bank.lef BANK_VIEWS=$(ECO_BANK_VIEWS) \
  ADDITIONAL_GDS=$(ECO_BANK_RESULTS)/6_final.gds WORK_HOME=$(ECO_TOP_WORK) FLOW_VARIANT=prod NUM_CORES=$(ECO_THREADS)
ECO_TOP_INPUTS = $(ECO_TOP_START) $(sort $(ECO_TOP_SPEF_SLOW) $(ECO_TOP_SPEF_FAST)) $(ECO_TOP_BANK) $(TOP_COMMON) \
  flow/eco/lyttelton_amo_func.sdc $(ECO_SCRIPTS)

.PHONY: eco-top eco-top-route eco-top-swap eco-top-final eco-top-views eco-top-report eco-check-macros-top
# As for the bank, Vt swaps alone are tried first on a copy of the base's routed database, and the
# repair with buffers and the route of the whole top, in one session, follow only where their verdict
# is not clean.
eco-top-route: eco-bank-views $(ECO_TOP_AFTER)
	$(call eco_stage,$(ECO_TOP_STAMPS),top-route,$(ECO_TOP_INPUTS) flow/eco/route.tcl $(ECO_SWAP_SCRIPTS),\
	  $(call eco_route_command,$(ECO_TOP_ORFS),$(ECO_TOP_RESULTS),$(ECO_TOP_START),lyttelton_amo,$(ECO_TOP_SPEF_SLOW),$(ECO_TOP_SPEF_FAST),$(ECO_TOP_DRT_ITERATIONS)))

# Vt swaps on the routed database, as for the bank
eco-top-swap: eco-top-route
	$(call eco_stage,$(ECO_TOP_STAMPS),top-swap,$(ECO_TOP_STAMPS)/top-route $(ECO_TOP_BANK) $(TOP_COMMON) flow/eco/lyttelton_amo_func.sdc $(ECO_SWAP_SCRIPTS),\
	  $(ECO_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/base.tcl RUN_LOG_NAME_STEM=eco_swap_choose ECO_BASE_START=6_1_route.odb \
	    ECO_BASE_SDC="$(CURDIR)/flow/lyttelton_amo/func.sdc $(CURDIR)/flow/eco/lyttelton_amo_func.sdc" $(ECO_SWAP_SETTINGS) && \
	  $(ECO_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/swap.tcl RUN_LOG_NAME_STEM=eco_swap ECO_BASE_START=6_1_route.odb \
	    ECO_ROUTED=6_1_fill.odb)

eco-top-final: eco-top-swap
	$(call eco_stage,$(ECO_TOP_STAMPS),top-final,$(ECO_TOP_STAMPS)/top-swap $(ECO_TOP_BANK) $(TOP_COMMON),\
	  $(ECO_TOP_ORFS) do-6_report && $(ECO_TOP_ORFS) do-gds)

eco-top-views: eco-top-final
	$(call eco_stage,$(ECO_TOP_STAMPS),top-views,$(ECO_TOP_STAMPS)/top-final $(TOP_COMMON) flow/eco/lyttelton_amo_func.sdc flow/eco/views.tcl,\
	  for corner in slow fast typ; do \
	    $(ECO_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/views.tcl RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner \
	      ECO_VIEWS=$(ECO_TOP_VIEWS) ECO_LEF=$(ECO_TOP_RESULTS)/lyttelton_amo.lef ECO_TYP_LIBS=$(ECO_BANK_VIEWS)/amo_bank_typ.lib \
	      ECO_PROD_SDC=$(CURDIR)/flow/eco/lyttelton_amo_func.sdc; \
	  done)

ECO_TOP_REPORT_ARGS = --level lyttelton_amo --start $(ECO_TOP_START) --prod $(ECO_TOP_RESULTS)/6_final.odb \
  --start-spef slow=$(ECO_TOP_SPEF_SLOW) fast=$(ECO_TOP_SPEF_FAST) typ=$(ECO_TOP_SPEF_TYP) \
  --prod-spef $(ECO_TOP_RESULTS)/6_final.spef \
  --libs slow="$(call ECO_KIT_LIBS,WC) $(TOP_BANK_FINAL_VIEWS)/amo_bank_slow.lib" \
    fast="$(call ECO_KIT_LIBS,BC) $(TOP_BANK_FINAL_VIEWS)/amo_bank_fast.lib" \
    typ="$(call ECO_KIT_LIBS,TC) $(TOP_BANK_FINAL_VIEWS)/amo_bank_typ.lib" \
  --prod-libs slow="$(call ECO_KIT_LIBS,WC) $(ECO_BANK_VIEWS)/amo_bank_slow.lib" \
    fast="$(call ECO_KIT_LIBS,BC) $(ECO_BANK_VIEWS)/amo_bank_fast.lib" \
    typ="$(call ECO_KIT_LIBS,TC) $(ECO_BANK_VIEWS)/amo_bank_typ.lib" \
  --mode func flow/lyttelton_amo/func.sdc flow/eco/lyttelton_amo_func.sdc \
  --mode shift flow/lyttelton_amo/shift.sdc flow/eco/lyttelton_amo_shift.sdc \
  $(ECO_REPORT_CAPS) --jobs 1 --work $(ECO_TOP_RESULTS)/eco_report \
  $(if $(ECO_TOP_SIGNOFF),--signoff $(ECO_TOP_SIGNOFF))

eco-top-report: eco-top-final
	$(call eco_stage,$(ECO_TOP_STAMPS),top-report,$(ECO_TOP_STAMPS)/top-final $(ECO_REPORTER) flow/eco/lyttelton_amo_shift.sdc,\
	  python3 flow/eco/report.py $(ECO_TOP_REPORT_ARGS) --report $(ECO_TOP_REPORT))

eco-check-macros-top:
	ECO_START=$(ECO_TOP_START) ECO_FINAL=$(ECO_TOP_RESULTS)/6_final.odb \
	  openroad -no_init -no_splash -threads 1 -exit flow/eco/check_macros.tcl

eco-top: eco-top-views eco-top-report eco-check-macros-top

# hand-off views of both revisions (integration notes, section Hand-off views)
# The base top has no views of its own flow, so they are written here from its final database.
ECO_HANDOFF ?= build/handoff
ECO_TOP_BASE_RESULTS = $(dir $(ECO_TOP_START))
ECO_BANK_BASE_RESULTS = $(dir $(ECO_BANK_START))
ECO_TOP_BASE_ORFS = $(TOP_ORFS_FINAL) WORK_HOME=$(ECO_TOP_WORK) FLOW_VARIANT=base NUM_CORES=$(ECO_THREADS)

.PHONY: handoff handoff-top-base-views
handoff-top-base-views: $(ECO_TOP_AFTER)
	$(call eco_stage,$(ECO_TOP_STAMPS),top-base-views,$(ECO_TOP_START) $(TOP_BANK_FINAL) $(TOP_COMMON) flow/eco/views.tcl,\
	  for corner in slow fast typ; do \
	    $(ECO_TOP_BASE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/views.tcl RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner \
	      ECO_VIEWS=$(ECO_HANDOFF)/base/lyttelton_amo ECO_LEF=$(ECO_HANDOFF)/base/lyttelton_amo/lyttelton_amo.lef \
	      ECO_TYP_LIBS=$(TOP_BANK_FINAL_VIEWS)/amo_bank_typ.lib ECO_PROD_SDC=; \
	  done)

# $(1) folder, $(2) level, $(3) results, $(4) views, $(5) prod SDC folder or empty
define handoff_level
	mkdir -p $(1)
	cp $(3)/6_final.gds $(3)/6_final.v $(3)/6_final.spef $(1)/
	$(if $(filter amo_bank,$(2)),cp $(3)/amo_bank.lef $(4)/amo_bank_slow.lib $(4)/amo_bank_fast.lib $(4)/amo_bank_typ.lib $(1)/)
	for mode in func shift; do \
	  cat flow/$(2)/$$mode.sdc $(if $(5),flow/eco/$(2)_$$mode.sdc) > $(1)/$$mode.sdc; \
	done
endef

handoff: eco-bank eco-top handoff-top-base-views
	$(call handoff_level,$(ECO_HANDOFF)/base/amo_bank,amo_bank,$(ECO_BANK_BASE_RESULTS),$(TOP_BANK_FINAL_VIEWS),)
	$(call handoff_level,$(ECO_HANDOFF)/prod/amo_bank,amo_bank,$(ECO_BANK_RESULTS),$(ECO_BANK_VIEWS),prod)
	$(call handoff_level,$(ECO_HANDOFF)/base/lyttelton_amo,lyttelton_amo,$(ECO_TOP_BASE_RESULTS),,)
	$(call handoff_level,$(ECO_HANDOFF)/prod/lyttelton_amo,lyttelton_amo,$(ECO_TOP_RESULTS),,prod)
	cp $(ECO_TOP_RESULTS)/lyttelton_amo.lef $(ECO_TOP_VIEWS)/*.lib $(ECO_HANDOFF)/prod/lyttelton_amo/
	cp $(ECO_BANK_REPORT).rst $(ECO_BANK_REPORT).tsv $(ECO_HANDOFF)/prod/amo_bank/
	cp $(ECO_TOP_REPORT).rst $(ECO_TOP_REPORT).tsv $(ECO_HANDOFF)/prod/lyttelton_amo/
	cd $(ECO_HANDOFF) && find base prod -type f | sort | xargs sha256sum > MANIFEST.sha256
