# Wallowa-PRACH implementation flow, release 2.0 (the 135 MHz grade)
#
# Synthesis runs in ORFS, every later stage in the project's own openroad
# scripts. Each stage keeps a stamp holding the hash of its inputs, so a stage
# is redone when the content of a script, source or setting changes.

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

NUM_CORES ?= 8
PLACE_DENSITY ?= 0.60

# clock tree
# Leaf clusters of 8 at most, since the kit's fanout limit binds clock nets.
CTS_CLUSTER_SIZE ?= 8
CTS_CLUSTER_DIAMETER ?= 60
CTS_BUF_DISTANCE ?= 300
CTS_NDR ?= none
# The bank's leaves more than this before its 99th-percentile sink get a pad.
# At 0.28 ns the pads reached 371 of 441 leaves on placement's estimate, whose
# spread from the 1st to the 95th percentile is 0.44 ns (probe p1), and so
# raised the whole tree; at 0.45 ns only the early tail is padded.
CTS_LEAF_SPREAD ?= 0.45
CTS_TOP_TAPS ?= 16
CTS_TOP_SPINE_FANOUT ?= 4
CTS_TOP_LEAF_SPREAD ?= 0.45
CTS_TOP_GROUP_SPREAD ?= 0.35
CTS_TOP_GATE_LATE ?= 0.15
HOLD_MARGIN ?= 0.04
CTS_SETTINGS = CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) \
  CTS_BUF_DISTANCE=$(CTS_BUF_DISTANCE) CTS_NDR=$(CTS_NDR) CTS_LEAF_SPREAD=$(CTS_LEAF_SPREAD) HOLD_MARGIN=$(HOLD_MARGIN)
# The top's strip is fed by a spine of equal-length branches to taps a few
# hundred um apart, each with a local tree.
CTS_TOP_SETTINGS = CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) \
  CTS_BUF_DISTANCE=$(CTS_BUF_DISTANCE) CTS_NDR=$(CTS_NDR) CTS_LEAF_SPREAD=$(CTS_TOP_LEAF_SPREAD) HOLD_MARGIN=$(HOLD_MARGIN) \
  CTS_TOP_TAPS=$(CTS_TOP_TAPS) CTS_TOP_SPINE_FANOUT=$(CTS_TOP_SPINE_FANOUT) CTS_TOP_GROUP_SPREAD=$(CTS_TOP_GROUP_SPREAD) CTS_TOP_GATE_LATE=$(CTS_TOP_GATE_LATE)

# routing
ROUTE_SETTINGS = HOLD_MARGIN=$(HOLD_MARGIN)

OPENROAD ?= openroad
# ORFS runs its synthesis steps in order, so its make gets no job slots.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES)

BANK = build/prach_bank_135
TOP = build/prach_top_135
ECO = $(TOP)/eco

COMMON_RTL = rtl/prach_pkg.sv $(sort $(wildcard rtl/common/*.sv))
BANK_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/bank/*.sv))
TOP_RTL ?= $(BANK_RTL) $(sort $(wildcard rtl/top/*.sv))
BANK_SDC ?= flow/constraints/prach_bank.sdc
TOP_SDC ?= flow/constraints/prach_top.sdc

SETUP_SCRIPTS = flow/scripts/setup.tcl flow/scripts/checks.tcl
FLOORPLAN_SCRIPTS = $(SETUP_SCRIPTS) flow/scripts/floorplan_util.tcl flow/scripts/floorplan_sizes.tcl
PLACE_SCRIPTS = $(SETUP_SCRIPTS) flow/scripts/place_global.tcl flow/scripts/scan_stitch.tcl flow/scripts/spare_cells.tcl \
  flow/scripts/floorplan_sizes.tcl
BANK_VIEWS = $(BANK)/views/prach_bank.lef $(BANK)/views/prach_bank_slow.lib $(BANK)/views/prach_bank_typ.lib \
  $(BANK)/views/prach_bank_fast.lib

.PHONY: all synth-bank place-bank cts-bank route-bank eco-bank latency-bank gds-bank views-bank synth-top place-top \
  cts-top route-top gds-top eco-top check-floorplan check-floorplan-top \
  ci-flow early early-bank early-top early-top-netlist images image-top image-bank clean FORCE

all: place-top

synth-bank: $(BANK)/synth.v
place-bank: $(BANK)/placed.odb
cts-bank: $(BANK)/cts.odb
route-bank: $(BANK)/final.odb
eco-bank: $(BANK)/eco/final.odb
latency-bank: $(BANK)/latency_sheet.csv
gds-bank: $(BANK)/eco/final.gds
views-bank: $(BANK_VIEWS)
synth-top: $(TOP)/synth.v
place-top: $(TOP)/placed.odb
cts-top: $(TOP)/cts.odb
route-top: $(TOP)/final.odb
gds-top: $(ECO)/final.gds
eco-top: $(ECO)/final.odb

# Bank flow through global placement, with the stage checks: unconstrained
# endpoints, constraints that match nothing, illegal macros, open supplies.
ci-flow: $(BANK)/place_global.odb

# Floorplan and scan targets of the placed bank (the level that CI places)
check-floorplan: $(BANK)/placed.odb
	DATABASE=$(BANK)/placed.odb DESIGN=prach_bank SDC_FILE=$(BANK_SDC) NUM_CORES=$(NUM_CORES) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-top: $(TOP)/placed.odb
	DATABASE=$(TOP)/placed.odb DESIGN=prach_top SDC_FILE=$(TOP_SDC) NUM_CORES=$(NUM_CORES) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# Early sign-off on each level's placed database; early-top-netlist judges
# the top's netlist alone, as CI does without placing the top.
early: early-bank early-top

early-bank: $(BANK)/placed.odb
	signoff run signoff/prach_bank_135.toml --early $(BANK)/placed.odb

early-top: $(TOP)/placed.odb
	signoff run signoff/prach_top_135.toml --early $(TOP)/placed.odb

early-top-netlist: $(TOP)/synth.v
	signoff run signoff/prach_top_135.toml --early $(TOP)/synth.v

clean:
	rm -rf $(BANK) $(TOP)

# Top function checks with the bench runs too long for CI (the counters run).
# Sign-off empties its out folder, so this one has its own.
BENCH_LONG_CORES ?= 4
.PHONY: bench-long
bench-long:
	signoff run -j $(BENCH_LONG_CORES) signoff/prach_top_135_long.toml --only lock,design,bench,coverage,mutants \
	  --out build/bench_long_135

# Whole sign-off: both levels to GDS, the signoff command at each level, then
# the project's own scripts. Every part runs, and any failure fails the target.
# This signs off the 135 MHz grade; make signoff-1.3 signs off release 1.3.
# The bank's run goes first, as the top's levels check reads it; with make -j
# it runs while the top is built, and the own scripts run beside the top's.
# SIGNOFF_ARGS may add --record, which writes the runs' figures to
# runs/signoff.csv in place of comparing them.
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS ?=
SIGNOFF_STATUS = build/signoff/status_135

.PHONY: signoff signoff-bank signoff-top signoff-own
signoff: signoff-bank signoff-top signoff-own
	@status=0; \
	for part in prach_bank_135 prach_top_135 scripts; do \
	  result=$$(cat $(SIGNOFF_STATUS)/$$part 2>/dev/null || echo missing); \
	  echo "$$part: exit status $$result"; \
	  [ "$$result" = 0 ] || status=1; \
	done; \
	exit $$status

signoff-bank: $(BANK)/eco/final.gds $(BANK_VIEWS) $(BANK)/latency_sheet.csv
	@mkdir -p $(SIGNOFF_STATUS); rm -f $(SIGNOFF_STATUS)/prach_bank_135
	@status=0; signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) signoff/prach_bank_135.toml || status=$$?; \
	echo $$status > $(SIGNOFF_STATUS)/prach_bank_135

signoff-top: signoff-bank $(ECO)/final.gds $(ECO)/rc/done
	@mkdir -p $(SIGNOFF_STATUS); rm -f $(SIGNOFF_STATUS)/prach_top_135
	@status=0; signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) signoff/prach_top_135.toml || status=$$?; \
	echo $$status > $(SIGNOFF_STATUS)/prach_top_135

signoff-own: $(BANK)/eco/rc/done $(BANK)/latency_sheet.csv $(ECO)/final.gds $(ECO)/rc/done
	@mkdir -p $(SIGNOFF_STATUS); rm -f $(SIGNOFF_STATUS)/scripts
	@status=0; $(MAKE) --no-print-directory -k signoff-scripts TOP_LAYOUT=$(ECO) \
	  2>&1 | tee build/signoff/scripts_135.log || status=$$?; \
	echo $$status > $(SIGNOFF_STATUS)/scripts

include scripts/signoff/signoff.mk
include flow/handoff.mk

# Runs one openroad stage of a level with its log; prints the log's end on failure.
# $(call stage,LEVEL_DIR,DESIGN,SDC,SCRIPT,LOG_NAME,EXTRA_ENV)
define stage
	@mkdir -p $(1)/logs
	@echo "== $(2) $(5)"
	@start=$$SECONDS; \
	if env DESIGN=$(2) SDC_FILE=$(3) NUM_CORES=$(NUM_CORES) PLACE_DENSITY=$(PLACE_DENSITY) $(6) \
	    $(OPENROAD) -no_init -no_splash -exit $(4) > $(1)/logs/$(5).log 2>&1; then \
	  echo "   done in $$((SECONDS - start)) s, log $(1)/logs/$(5).log"; \
	else \
	  tail -n 40 $(1)/logs/$(5).log; echo "   FAILED: $(2) $(5)"; exit 1; \
	fi
endef

# Synthesis by ORFS (its Yosys steps only) for one level, then the cell counts.
# $(call synthesize,LEVEL_DIR,DESIGN,RTL,SDC)
define synthesize
	@mkdir -p $(1)/logs
	@echo "== $(2) synthesis"
	@start=$$SECONDS; \
	if $(ORFS) DESIGN_CONFIG=flow/$(2)/config.mk WORK_HOME=$(CURDIR)/$(1)/orfs \
	    VERILOG_FILES="$(3)" SDC_FILE=$(4) clean_synth do-yosys-canonicalize do-yosys > $(1)/logs/synth.log 2>&1; then \
	  echo "   done in $$((SECONDS - start)) s, log $(1)/logs/synth.log"; \
	else \
	  tail -n 40 $(1)/logs/synth.log; echo "   FAILED: $(2) synthesis"; exit 1; \
	fi
	cp $(1)/orfs/results/ihp-sg13g2/$(2)/base/1_2_yosys.v $(1)/synth.v
	tclsh scripts/drop_block_parameters.tcl $(1)/synth.v prach_bank
	tclsh scripts/synth_cells.tcl $(1)/orfs/reports/ihp-sg13g2/$(2)/base/synth_stat.txt | tee $(1)/synth_cells.rpt
endef

# content stamps
$(BANK)/synth.stamp: FORCE
	@scripts/content_stamp $@ $(BANK_RTL) $(BANK_SDC) flow/prach_bank/config.mk -- "$(BANK_RTL)"
$(TOP)/synth.stamp: FORCE
	@scripts/content_stamp $@ $(TOP_RTL) $(TOP_SDC) flow/prach_top/config.mk -- "$(TOP_RTL)"
$(BANK)/floorplan.stamp: FORCE
	@scripts/content_stamp $@ $(FLOORPLAN_SCRIPTS) flow/scripts/floorplan_bank.tcl $(BANK_SDC)
$(TOP)/floorplan.stamp: FORCE
	@scripts/content_stamp $@ $(FLOORPLAN_SCRIPTS) flow/scripts/floorplan_top.tcl $(TOP_SDC)
$(BANK)/pdn.stamp: FORCE
	@scripts/content_stamp $@ $(SETUP_SCRIPTS) flow/scripts/pdn_bank.tcl $(BANK_SDC)
$(TOP)/pdn.stamp: FORCE
	@scripts/content_stamp $@ $(SETUP_SCRIPTS) flow/scripts/pdn_top.tcl $(TOP_SDC)
$(BANK)/place_global.stamp $(TOP)/place_global.stamp: FORCE
	@scripts/content_stamp $@ $(PLACE_SCRIPTS) $(if $(findstring bank,$@),$(BANK_SDC),$(TOP_SDC)) -- PLACE_DENSITY=$(PLACE_DENSITY)
$(BANK)/placed.stamp $(TOP)/placed.stamp: FORCE
	@scripts/content_stamp $@ $(SETUP_SCRIPTS) flow/scripts/place_detail.tcl $(if $(findstring bank,$@),$(BANK_SDC),$(TOP_SDC))
$(BANK)/cts.stamp: FORCE
	@scripts/content_stamp $@ $(SETUP_SCRIPTS) flow/scripts/clock_arrivals.tcl flow/scripts/clock_tree.tcl flow/scripts/cts_bank.tcl $(BANK_SDC) \
	  -- $(CTS_SETTINGS)
$(BANK)/grt.stamp: FORCE
	@scripts/content_stamp $@ $(SETUP_SCRIPTS) flow/scripts/clock_arrivals.tcl flow/scripts/clock_tree.tcl flow/scripts/diodes.tcl flow/scripts/route_global.tcl \
	  $(BANK_SDC) -- $(ROUTE_SETTINGS)
$(BANK)/final.stamp: FORCE
	@scripts/content_stamp $@ $(SETUP_SCRIPTS) flow/scripts/route_detail.tcl $(BANK_SDC)
$(BANK)/eco/gds.stamp: $(BANK)/eco/final.def FORCE
	@scripts/content_stamp $@ scripts/stream_gds.sh
$(BANK)/latency.stamp: $(BANK)/eco/rc/done FORCE
	@scripts/content_stamp $@ $(SETUP_SCRIPTS) flow/scripts/clock_arrivals.tcl flow/scripts/latency_sheet.tcl $(BANK_SDC) \
	  $(BANK)/eco/final.odb $(BANK)/eco/rc/done
$(TOP)/cts.stamp: FORCE
	@scripts/content_stamp $@ $(SETUP_SCRIPTS) flow/scripts/clock_arrivals.tcl flow/scripts/clock_tree.tcl flow/scripts/cts_top.tcl flow/scripts/ram_outputs.tcl \
	  $(TOP_SDC) -- $(CTS_TOP_SETTINGS)
$(TOP)/grt.stamp: FORCE
	@scripts/content_stamp $@ $(SETUP_SCRIPTS) flow/scripts/clock_arrivals.tcl flow/scripts/clock_tree.tcl flow/scripts/diodes.tcl flow/scripts/route_global.tcl \
	  $(TOP_SDC) -- $(ROUTE_SETTINGS)
$(TOP)/final.stamp: FORCE
	@scripts/content_stamp $@ $(SETUP_SCRIPTS) flow/scripts/route_detail.tcl $(TOP_SDC)
$(TOP)/parasitics.stamp: FORCE
	@scripts/content_stamp $@ $(SETUP_SCRIPTS) flow/scripts/clock_arrivals.tcl flow/scripts/parasitics.tcl $(TOP_SDC)
$(BANK)/views.stamp: $(BANK)/eco/rc/done FORCE
	@scripts/content_stamp $@ flow/scripts/setup.tcl flow/scripts/views.tcl $(BANK_SDC) $(BANK)/eco/final.odb $(BANK)/eco/rc/done

# bank
$(BANK)/synth.v: $(BANK)/synth.stamp
	$(call synthesize,$(BANK),prach_bank,$(BANK_RTL),$(BANK_SDC))

$(BANK)/floorplan.odb: $(BANK)/floorplan.stamp $(BANK)/synth.v
	$(call stage,$(BANK),prach_bank,$(BANK_SDC),flow/scripts/floorplan_bank.tcl,floorplan)

$(BANK)/pdn.odb: $(BANK)/pdn.stamp $(BANK)/floorplan.odb
	$(call stage,$(BANK),prach_bank,$(BANK_SDC),flow/scripts/pdn_bank.tcl,pdn)

$(BANK)/place_global.odb: $(BANK)/place_global.stamp $(BANK)/pdn.odb
	$(call stage,$(BANK),prach_bank,$(BANK_SDC),flow/scripts/place_global.tcl,place_global)

$(BANK)/placed.odb: $(BANK)/placed.stamp $(BANK)/place_global.odb
	$(call stage,$(BANK),prach_bank,$(BANK_SDC),flow/scripts/place_detail.tcl,place_detail)

$(BANK)/cts.odb: $(BANK)/cts.stamp $(BANK)/placed.odb
	$(call stage,$(BANK),prach_bank,$(BANK_SDC),flow/scripts/cts_bank.tcl,cts,$(CTS_SETTINGS))

$(BANK)/grt.odb: $(BANK)/grt.stamp $(BANK)/cts.odb
	$(call stage,$(BANK),prach_bank,$(BANK_SDC),flow/scripts/route_global.tcl,grt,$(ROUTE_SETTINGS))

$(BANK)/final.odb $(BANK)/final.def $(BANK)/final.v &: $(BANK)/final.stamp $(BANK)/grt.odb
	$(call stage,$(BANK),prach_bank,$(BANK_SDC),flow/scripts/route_detail.tcl,route,)

# Sign-off's own extraction of a routed level, one SPEF a corner, for its
# ECO and for the views and scripts that follow. The signoff command is run
# with --only parasitics on the level's database; the stamp holds the
# database's content, since the database is made by a rule of its own.
# The done file holds the hash of the SPEFs without their date lines, and
# the stages after an extraction hold it in their stamps and wait for it
# only in order: an extraction redone for a change of the configuration
# that gives the same parasitics then redoes nothing after it. With the
# done file's date as a prerequisite, a bench-only change of a sign-off
# configuration rebuilt both ECO rounds of the bank, its views and the
# whole top from its floorplan.
# $(call extraction,LEVEL_DIR,DESIGN,LAYOUT_DIR,OUT_DIR)
define extraction
	@echo "== $(2) sign-off extraction of $(3)"
	@rm -f $(4)/done
	@if signoff run signoff/$(2)_135.toml -D layout=$(3) --only parasitics --out $(4) -j $(ECO_CORES) \
	    > $(1)/logs/$(notdir $(4)).log 2>&1; then \
	  tail -n 2 $(1)/logs/$(notdir $(4)).log; \
	  for spef in $(4)/parasitics/*.spef; do grep -v '^\*DATE ' $$spef | sha256sum; done \
	    | sha256sum | cut -d' ' -f1 > $(4)/done; \
	else \
	  tail -n 20 $(1)/logs/$(notdir $(4)).log; echo "   FAILED: $(2) extraction of $(3)"; exit 1; \
	fi
endef

ECO_CORES ?= 4
# settings of one ECO round: $(call eco_round,INPUT_DIR,OUTPUT_DIR,ROUND)
eco_round = NUM_CORES=$(ECO_CORES) ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_ROUND=$(3) ECO_PARASITICS=$(1)/rc/parasitics

$(BANK)/rc.stamp: $(BANK)/final.odb FORCE
	@scripts/content_stamp $@ signoff/prach_bank_135.toml $(BANK)/final.odb
$(BANK)/rc/done: $(BANK)/rc.stamp $(BANK)/final.odb
	$(call extraction,$(BANK),prach_bank,$(BANK),$(BANK)/rc)

# ECO on the routed bank, timed on sign-off's extraction, in two rounds as
# at the top: the first (eco1) may add cells, the second (eco) only resizes
# them, on sign-off's extraction of the first. With one round, a fanout
# buffer that the round timed without its wire read -0.558 ns at sign-off
# (run g1).
BANK_ECO1 = $(BANK)/eco1
BANK_ECO_SCRIPTS = $(SETUP_SCRIPTS) flow/scripts/clock_arrivals.tcl flow/scripts/clock_tree.tcl flow/scripts/diodes.tcl flow/scripts/eco.tcl $(BANK_SDC)
$(BANK_ECO1)/eco.stamp: $(BANK)/rc/done FORCE
	@mkdir -p $(BANK_ECO1)
	@scripts/content_stamp $@ $(BANK_ECO_SCRIPTS) $(BANK)/final.odb $(BANK)/rc/done
$(BANK_ECO1)/final.odb $(BANK_ECO1)/final.def $(BANK_ECO1)/final.v $(BANK_ECO1)/final.spef &: $(BANK_ECO1)/eco.stamp | $(BANK)/rc/done
	$(call stage,$(BANK),prach_bank,$(BANK_SDC),flow/scripts/eco.tcl,eco1,$(call eco_round,$(BANK),$(BANK_ECO1),1))

$(BANK_ECO1)/rc.stamp: $(BANK_ECO1)/final.odb FORCE
	@scripts/content_stamp $@ signoff/prach_bank_135.toml $(BANK_ECO1)/final.odb
$(BANK_ECO1)/rc/done: $(BANK_ECO1)/rc.stamp $(BANK_ECO1)/final.odb
	$(call extraction,$(BANK),prach_bank,$(BANK_ECO1),$(BANK_ECO1)/rc)

$(BANK)/eco.stamp: $(BANK_ECO1)/rc/done FORCE
	@scripts/content_stamp $@ $(BANK_ECO_SCRIPTS) $(BANK_ECO1)/final.odb $(BANK_ECO1)/rc/done
$(BANK)/eco/final.odb $(BANK)/eco/final.def $(BANK)/eco/final.v $(BANK)/eco/final.spef &: $(BANK)/eco.stamp | $(BANK_ECO1)/rc/done
	@mkdir -p $(BANK)/eco
	$(call stage,$(BANK),prach_bank,$(BANK_SDC),flow/scripts/eco.tcl,eco,$(call eco_round,$(BANK_ECO1),$(BANK)/eco,2))
	$(call stage,$(BANK),prach_bank,$(BANK_SDC),flow/scripts/eco.tcl,eco_shift,$(call eco_round,$(BANK_ECO1),$(BANK)/eco,2) SIGNOFF_MODE=shift)

$(BANK)/eco/rc.stamp: $(BANK)/eco/final.odb FORCE
	@scripts/content_stamp $@ signoff/prach_bank_135.toml $(BANK)/eco/final.odb
$(BANK)/eco/rc/done: $(BANK)/eco/rc.stamp $(BANK)/eco/final.odb
	$(call extraction,$(BANK),prach_bank,$(BANK)/eco,$(BANK)/eco/rc)

# Clock latency sheet of the ECO'd bank for the top's tree
$(BANK)/latency_sheet.csv: $(BANK)/latency.stamp | $(BANK)/eco/rc/done
	$(call stage,$(BANK),prach_bank,$(BANK_SDC),flow/scripts/latency_sheet.tcl,latency_sheet,CLOCK_DRIVER=0 FINAL_DIR=$(BANK)/eco)

# GDS: the routed DEF streamed by KLayout with the kit's cell and RAM layouts
$(BANK)/eco/final.gds: $(BANK)/eco/gds.stamp $(BANK)/eco/final.def
	scripts/stream_gds.sh prach_bank $(BANK)/eco $(BANK)/eco/final.def $@ \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	  -- $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds

# Floorplan pictures for the README and the run records. The rules have no
# prerequisites, so that they draw the final databases of any run's folder
# (IMAGE_RUN=/path/to/build) and never start the flow.
IMAGE_RUN ?= build
IMAGE_DIR ?= build/images
IMAGE_WIDTH ?= 900

# $(call floorplan_image,LEVEL,DATABASE,PICTURE)
define floorplan_image
	@mkdir -p $(IMAGE_DIR)
	DATABASE=$(IMAGE_RUN)/$(2) BOXES=$(IMAGE_DIR)/$(1).boxes \
	  $(OPENROAD) -no_init -no_splash -exit scripts/floorplan_dump.tcl > $(IMAGE_DIR)/$(1).log 2>&1 \
	  || { tail -n 20 $(IMAGE_DIR)/$(1).log; exit 1; }
	python3 scripts/floorplan_image.py --width $(IMAGE_WIDTH) $(IMAGE_DIR)/$(1).boxes $(3)
endef

images: image-top image-bank

image-top:
	$(call floorplan_image,prach_top,prach_top_135/eco/final.odb,runs/images/grade_top_routed.png)

image-bank:
	$(call floorplan_image,prach_bank,prach_bank_135/eco/final.odb,runs/images/grade_bank_routed.png)

# Timing views, one corner a session: with both corners loaded the fast view
# would get the slow clock-to-output.
$(BANK)/views/prach_bank_slow.lib $(BANK)/views/prach_bank.lef &: $(BANK)/views.stamp | $(BANK)/eco/rc/done
	$(call stage,$(BANK),prach_bank,$(BANK_SDC),flow/scripts/views.tcl,views_slow,CORNER=slow CLOCK_DRIVER=0 FINAL_DIR=$(BANK)/eco)

$(BANK)/views/prach_bank_typ.lib: $(BANK)/views.stamp | $(BANK)/eco/rc/done
	$(call stage,$(BANK),prach_bank,$(BANK_SDC),flow/scripts/views.tcl,views_typ,CORNER=typ CLOCK_DRIVER=0 FINAL_DIR=$(BANK)/eco)

$(BANK)/views/prach_bank_fast.lib: $(BANK)/views.stamp | $(BANK)/eco/rc/done
	$(call stage,$(BANK),prach_bank,$(BANK_SDC),flow/scripts/views.tcl,views_fast,CORNER=fast CLOCK_DRIVER=0 FINAL_DIR=$(BANK)/eco)

# top
$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call synthesize,$(TOP),prach_top,$(TOP_RTL),$(TOP_SDC))

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp $(TOP)/synth.v $(BANK_VIEWS)
	$(call stage,$(TOP),prach_top,$(TOP_SDC),flow/scripts/floorplan_top.tcl,floorplan)

$(TOP)/pdn.odb: $(TOP)/pdn.stamp $(TOP)/floorplan.odb
	$(call stage,$(TOP),prach_top,$(TOP_SDC),flow/scripts/pdn_top.tcl,pdn)

$(TOP)/place_global.odb: $(TOP)/place_global.stamp $(TOP)/pdn.odb
	$(call stage,$(TOP),prach_top,$(TOP_SDC),flow/scripts/place_global.tcl,place_global)

$(TOP)/placed.odb: $(TOP)/placed.stamp $(TOP)/place_global.odb
	$(call stage,$(TOP),prach_top,$(TOP_SDC),flow/scripts/place_detail.tcl,place_detail)

# The top's tree balances its strip to the banks' latency sheet.
$(TOP)/cts.odb: $(TOP)/cts.stamp $(TOP)/placed.odb $(BANK)/latency_sheet.csv
	$(call stage,$(TOP),prach_top,$(TOP_SDC),flow/scripts/cts_top.tcl,cts,$(CTS_TOP_SETTINGS))

$(TOP)/grt.odb: $(TOP)/grt.stamp $(TOP)/cts.odb
	$(call stage,$(TOP),prach_top,$(TOP_SDC),flow/scripts/route_global.tcl,grt,$(ROUTE_SETTINGS))

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v &: $(TOP)/final.stamp $(TOP)/grt.odb
	$(call stage,$(TOP),prach_top,$(TOP_SDC),flow/scripts/route_detail.tcl,route,)

$(TOP)/final.spef: $(TOP)/parasitics.stamp $(TOP)/final.odb
	$(call stage,$(TOP),prach_top,$(TOP_SDC),flow/scripts/parasitics.tcl,parasitics,)

# ECO on the routed top, timed on sign-off's extraction, in two rounds: the
# first (eco1) may add cells, the second (eco) only resizes, each on
# sign-off's extraction of the database before it.
ECO1 = $(TOP)/eco1
# The first round pads the leaves of the strip's clock tree into a window
# CLOCK_TRIM_SPREAD wide, the report and ingress-ready flops to
# CLOCK_TRIM_PORT_LATEST at most; the second resizes the pads
# (clock_trim.tcl). The report flops' limit is 7.407 - 0.25 - 4.2 - t_out,
# and t_out through the sdfrbpq_2 and buf_8 that the tree stage gives them
# reached 0.735 ns behind a buf_4 leaf (probe e1), a limit of 2.222 ns; a
# leaf sized to the former cap of 2.25 ns read 2.272 ns after the reroute
# (probe e2). The cap sits about 0.01 ns under the lowest such limit.
CLOCK_TRIM_SPREAD ?= 0.12
CLOCK_TRIM_PORT_LATEST ?= 2.21
# The report flops lead the strip's mean by 0.2 ns at most: their leaves are
# padded to start 0.17 ns before it, where their cap leaves room.
CLOCK_TRIM_PORT_LEAD ?= 0.17
# A clock gate whose flops end more than this after the window is fed from
# a net above it (clock_trim.tcl), as the tree stage does by CTS_TOP_GATE_LATE.
CLOCK_TRIM_GATE_LATE ?= 0.15
TRIM_SETTINGS = CLOCK_TRIM_SPREAD=$(CLOCK_TRIM_SPREAD) CLOCK_TRIM_PORT_LATEST=$(CLOCK_TRIM_PORT_LATEST) \
  CLOCK_TRIM_PORT_LEAD=$(CLOCK_TRIM_PORT_LEAD) CLOCK_TRIM_GATE_LATE=$(CLOCK_TRIM_GATE_LATE)
TOP_ECO_SCRIPTS = $(SETUP_SCRIPTS) flow/scripts/clock_arrivals.tcl flow/scripts/clock_tree.tcl flow/scripts/diodes.tcl flow/scripts/clock_trim.tcl \
  flow/scripts/port_trees.tcl flow/scripts/eco.tcl $(TOP_SDC) $(BANK)/latency_sheet.csv
$(TOP)/rc.stamp: $(TOP)/final.odb $(BANK_VIEWS) FORCE
	@scripts/content_stamp $@ signoff/prach_top_135.toml $(TOP)/final.odb
$(TOP)/rc/done: $(TOP)/rc.stamp $(TOP)/final.odb $(BANK_VIEWS)
	$(call extraction,$(TOP),prach_top,$(TOP),$(TOP)/rc)

$(ECO1)/eco.stamp: $(TOP)/rc/done FORCE
	@mkdir -p $(ECO1)
	@scripts/content_stamp $@ $(TOP_ECO_SCRIPTS) $(TOP)/final.odb $(TOP)/rc/done -- $(TRIM_SETTINGS)
$(ECO1)/final.odb $(ECO1)/final.def $(ECO1)/final.v $(ECO1)/final.spef &: $(ECO1)/eco.stamp | $(TOP)/rc/done
	$(call stage,$(TOP),prach_top,$(TOP_SDC),flow/scripts/eco.tcl,eco1,$(call eco_round,$(TOP),$(ECO1),1) $(TRIM_SETTINGS))

$(ECO1)/rc.stamp: $(ECO1)/final.odb FORCE
	@scripts/content_stamp $@ signoff/prach_top_135.toml $(ECO1)/final.odb
$(ECO1)/rc/done: $(ECO1)/rc.stamp $(ECO1)/final.odb
	$(call extraction,$(TOP),prach_top,$(ECO1),$(ECO1)/rc)

$(ECO)/eco.stamp: $(ECO1)/rc/done FORCE
	@mkdir -p $(ECO)
	@scripts/content_stamp $@ $(TOP_ECO_SCRIPTS) $(ECO1)/final.odb $(ECO1)/rc/done -- $(TRIM_SETTINGS)
$(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef &: $(ECO)/eco.stamp | $(ECO1)/rc/done
	$(call stage,$(TOP),prach_top,$(TOP_SDC),flow/scripts/eco.tcl,eco,$(call eco_round,$(ECO1),$(ECO),2) $(TRIM_SETTINGS))
	$(call stage,$(TOP),prach_top,$(TOP_SDC),flow/scripts/eco.tcl,eco_shift,$(call eco_round,$(ECO1),$(ECO),2) SIGNOFF_MODE=shift)

$(ECO)/rc.stamp: $(ECO)/final.odb FORCE
	@scripts/content_stamp $@ signoff/prach_top_135.toml $(ECO)/final.odb
$(ECO)/rc/done: $(ECO)/rc.stamp $(ECO)/final.odb
	$(call extraction,$(TOP),prach_top,$(ECO),$(ECO)/rc)

# Top GDS with the four bank instances from the bank's own GDS
TOP_GDS_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(BANK)/views/prach_bank.lef
TOP_GDS_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds $(BANK)/eco/final.gds
$(ECO)/gds.stamp: $(TOP_GDS_CELLS) $(TOP_GDS_LEFS) FORCE
	@scripts/content_stamp $@ scripts/stream_gds.sh $(TOP_GDS_LEFS) $(TOP_GDS_CELLS)
$(ECO)/final.gds: $(ECO)/gds.stamp $(ECO)/final.def
	scripts/stream_gds.sh prach_top $(ECO) $(ECO)/final.def $@ $(TOP_GDS_LEFS) -- $(TOP_GDS_CELLS)

# Release 1.3, the 120 MHz product, kept apart with its own make file: it
# rebuilds release 1.2's bank and top from their frozen sources and applies
# the BANK_ENABLE patch to the top (release/1.3/Makefile).
RELEASE_1_3 = $(MAKE) --no-print-directory -f release/1.3/Makefile

.PHONY: signoff-1.3 handoff-1.3 images-1.3
signoff-1.3:
	$(RELEASE_1_3) signoff

handoff-1.3:
	$(RELEASE_1_3) handoff

images-1.3:
	$(RELEASE_1_3) images
