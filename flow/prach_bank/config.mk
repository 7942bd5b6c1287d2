# Hypothesis bank, synthesized by ORFS and placed by the flow's own stages

export DESIGN_NAME = prach_bank
export DESIGN_NICKNAME = prach_bank
export PLATFORM = ihp-sg13g2

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= rtl/prach_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/bank/*.sv))
export SDC_FILE ?= flow/constraints/prach_bank.sdc

# memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_2P = RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_2P).lef
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_2P)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_2P)_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# synthesis
# The area script gives faster logic on this kit than the delay script, and
# the buffers that ABC adds are taken out again at the floorplan.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0
