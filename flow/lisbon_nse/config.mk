# -----------------------------------------------------------------------------
# config.mk
# Top level synthesis settings for the stock flow
# -----------------------------------------------------------------------------
export DESIGN_NAME     = lisbon_nse
export DESIGN_NICKNAME = lisbon_nse
export PLATFORM        = ihp-sg13g2

# Sources of the whole design, less the tile's own modules
TILE_SOURCES  = rtl/nse_lane.sv rtl/nse_tile_ctrl.sv rtl/nse_tile.sv
export VERILOG_FILES = $(filter-out $(TILE_SOURCES), \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
export SDC_FILE      = constraints/lisbon_nse_func.sdc

# The tile is hardened on its own and the SRAMs are kit macros, so both are
# black boxes here, read from their timing views.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS     = $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
                             $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
                             build/nse_tile/abstract/nse_tile.lef
export ADDITIONAL_LIBS     = $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
                             $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
                             build/nse_tile/abstract/nse_tile_typ.lib
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 7140

# Flat synthesis would merge the stall copies and reset retiming flops of the
# six sites into one flop, so every module keeps its own registers.
export SYNTH_HIERARCHICAL = 1

# The area script maps for delay on this kit and meets the period where the
# speed script does not.
export ABC_AREA = 1
