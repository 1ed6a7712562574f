export DESIGN_NAME = pamir_chip
export DESIGN_NICKNAME = pamir
export PLATFORM = ihp-sg13g2

# Paths count from the project's root, where make runs, so that the netlist's
# source attributes do not depend on where the project is checked out.
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.v)) flow/io_cells.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/pamir_func.sdc

# SRAM views from the PDK
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)

# Synthesis maps against the slow corner, where setup is signed off.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# synthesis
# Flat names keep the hierarchy with slashes, as the constraints name them.
# The floorplan stage removes the ABC buffers.
export SYNTH_HIERARCHICAL = 0
export SYNTH_HIER_SEPARATOR = /
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8680

# ABC would otherwise use input pads as buffers.
export DONT_USE_CELLS += sg13g2_IOPad*
