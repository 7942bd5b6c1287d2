# Project's own sign-off scripts, for the items that the signoff command does not measure.
# Each prints one line per item and fails on a miss or on an input that it cannot read.

SIGNOFF_THREADS ?= 3
SIGNOFF_MODES ?= func shift
SIGNOFF_CORNERS ?= slow fast

# the signed-off top layout, and the table of the spares that its patch uses
TOP_LAYOUT ?= build/prach_top_135/eco
SPARE_TABLE ?=

ANTENNA_THREADS ?= 4

.PHONY: signoff-scripts scan-shift reset-xstate flat-timing clock-metrics utilization-bank hold-share bank-budgets spare-cells \
  antenna-gds

signoff-scripts: scan-shift reset-xstate flat-timing clock-metrics utilization-bank hold-share bank-budgets spare-cells \
  antenna-gds

scan-shift:
	@status=0; \
	python3 scripts/signoff/scan_shift.py prach_bank || status=1; \
	python3 scripts/signoff/scan_shift.py prach_top --netlist build/prach_bank_135/eco/final.v \
	  --netlist $(TOP_LAYOUT)/final.v || status=1; \
	exit $$status

reset-xstate:
	scripts/signoff/reset_xstate.sh build/prach_bank_135/eco/final.v $(TOP_LAYOUT)/final.v

# one sta session for each mode and corner
flat-timing clock-metrics:
	@status=0; \
	for mode in $(SIGNOFF_MODES); do \
	  for corner in $(SIGNOFF_CORNERS); do \
	    rc=$$(case $$corner in slow) echo slow_1p08V_125C;; *) echo fast_1p32V_m40C;; esac); \
	    MODE=$$mode CORNER=$$corner TOP_NETLIST=$(TOP_LAYOUT)/final.v TOP_SPEF=$(TOP_LAYOUT)/rc/parasitics/$$rc.spef \
	      sta -threads $(SIGNOFF_THREADS) -no_init -no_splash -exit scripts/signoff/$(subst -,_,$@).tcl || status=1; \
	  done; \
	done; \
	exit $$status

utilization-bank:
	openroad -threads $(SIGNOFF_THREADS) -no_init -no_splash -exit scripts/signoff/utilization.tcl

hold-share:
	TOP_DB=$(TOP_LAYOUT)/final.odb openroad -threads $(SIGNOFF_THREADS) -no_init -no_splash -exit scripts/signoff/hold_share.tcl

# bank port budgets in every placed copy, one sta session for each mode and corner
bank-budgets:
	@status=0; \
	for mode in $(SIGNOFF_MODES); do \
	  for corner in $(SIGNOFF_CORNERS); do \
	    rc=$$(case $$corner in slow) echo slow_1p08V_125C;; *) echo fast_1p32V_m40C;; esac); \
	    MODE=$$mode CORNER=$$corner TOP_NETLIST=$(TOP_LAYOUT)/final.v TOP_SPEF=$(TOP_LAYOUT)/rc/parasitics/$$rc.spef \
	      sta -threads $(SIGNOFF_THREADS) -no_init -no_splash -exit scripts/signoff/bank_budgets.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# spare clusters of each level's final database against its placement; the
# bank's four copies share the bank's database
spare-cells:
	@status=0; \
	LEVEL=prach_bank openroad -threads $(SIGNOFF_THREADS) -no_init -no_splash -exit scripts/signoff/spare_cells.tcl || status=1; \
	LEVEL=prach_top DATABASE=$(TOP_LAYOUT)/final.odb TABLE=$(SPARE_TABLE) \
	  openroad -threads $(SIGNOFF_THREADS) -no_init -no_splash -exit scripts/signoff/spare_cells.tcl || status=1; \
	exit $$status

# antenna ratios of the top's GDS, the banks' and RAMs' own metal and gates
# included, where the signoff command's check_antennas sees only abstracts
antenna-gds:
	python3 scripts/signoff/antenna_gds.py $(TOP_LAYOUT)/final.gds --top prach_top --out build/signoff/antenna_gds \
	  --threads $(ANTENNA_THREADS)
