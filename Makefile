# Wallowa-PRACH implementation flow
#
# Synthesis runs in ORFS, every later stage in the project's own openroad
# scripts. Each stage keeps a stamp holding the hash of its inputs, so a stage
# is redone when the content of a script, source or setting changes.

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

NUM_CORES ?= 8
PLACE_DENSITY ?= 0.60
OPENROAD ?= openroad
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES)

BANK = build/prach_bank
TOP = build/prach_top

COMMON_RTL = rtl/prach_pkg.sv $(sort $(wildcard rtl/common/*.sv))
BANK_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/bank/*.sv))
TOP_RTL ?= $(BANK_RTL) $(sort $(wildcard rtl/top/*.sv))
BANK_SDC ?= flow/constraints/prach_bank.sdc
TOP_SDC ?= flow/constraints/prach_top.sdc

SETUP_SCRIPTS = flow/scripts/setup.tcl flow/scripts/checks.tcl
FLOORPLAN_SCRIPTS = $(SETUP_SCRIPTS) flow/scripts/floorplan_util.tcl
PLACE_SCRIPTS = $(SETUP_SCRIPTS) flow/scripts/place_global.tcl flow/scripts/scan_stitch.tcl
BANK_VIEWS = $(BANK)/views/prach_bank.lef $(BANK)/views/prach_bank_slow.lib $(BANK)/views/prach_bank_typ.lib \
  $(BANK)/views/prach_bank_fast.lib

.PHONY: all synth-bank place-bank views-bank synth-top place-top check-floorplan check-floorplan-top \
  ci-flow early early-bank early-top early-top-netlist clean FORCE

all: place-top

synth-bank: $(BANK)/synth.v
place-bank: $(BANK)/placed.odb
views-bank: $(BANK_VIEWS)
synth-top: $(TOP)/synth.v
place-top: $(TOP)/placed.odb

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
	signoff run signoff/prach_bank.toml --early $(BANK)/placed.odb

early-top: $(TOP)/placed.odb
	signoff run signoff/prach_top.toml --early $(TOP)/placed.odb

early-top-netlist: $(TOP)/synth.v
	signoff run signoff/prach_top.toml --early $(TOP)/synth.v

clean:
	rm -rf $(BANK) $(TOP)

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
$(BANK)/views.stamp: FORCE
	@scripts/content_stamp $@ flow/scripts/setup.tcl flow/scripts/views.tcl $(BANK_SDC)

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

# Timing views, one corner a session: with both corners loaded the fast view
# would get the slow clock-to-output.
$(BANK)/views/prach_bank_slow.lib $(BANK)/views/prach_bank.lef &: $(BANK)/views.stamp $(BANK)/placed.odb
	$(call stage,$(BANK),prach_bank,$(BANK_SDC),flow/scripts/views.tcl,views_slow,CORNER=slow CLOCK_DRIVER=0)

$(BANK)/views/prach_bank_typ.lib: $(BANK)/views.stamp $(BANK)/placed.odb
	$(call stage,$(BANK),prach_bank,$(BANK_SDC),flow/scripts/views.tcl,views_typ,CORNER=typ CLOCK_DRIVER=0)

$(BANK)/views/prach_bank_fast.lib: $(BANK)/views.stamp $(BANK)/placed.odb
	$(call stage,$(BANK),prach_bank,$(BANK_SDC),flow/scripts/views.tcl,views_fast,CORNER=fast CLOCK_DRIVER=0)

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
