# Top level, with the four banks as hardened macros

export DESIGN_NAME = prach_top
export DESIGN_NICKNAME = prach_top
export PLATFORM = ihp-sg13g2

# sources
# The bank's RTL is read for its ports only; it is a black box here and is
# linked to its own abstract at the floorplan.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= rtl/prach_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/bank/*.sv)) $(sort $(wildcard rtl/top/*.sv))
export SDC_FILE ?= flow/constraints/prach_top.sdc
export SYNTH_BLACKBOXES = prach_bank

# memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_1P = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_2P = RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_1P).lef
# The two-port RAM is listed only so that the bank's RAM wrapper, which is
# parsed with the bank's RTL, finds its module.
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_1P)_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM_2P)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_1P)_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# synthesis
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0
