# -----------------------------------------------------------------------------
# config.mk
# Solver tile synthesis settings for the stock flow
# -----------------------------------------------------------------------------
export DESIGN_NAME     = nse_tile
export DESIGN_NICKNAME = nse_tile
export PLATFORM        = ihp-sg13g2

# Sources
export VERILOG_FILES = rtl/nse_pkg.sv \
                       rtl/nse_clock_gate.sv \
                       rtl/nse_reset_sync.sv \
                       rtl/nse_lane.sv \
                       rtl/nse_tile_ctrl.sv \
                       rtl/nse_tile.sv
export SDC_FILE      = constraints/nse_tile_func.sdc

# Synthesis
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ABC_CLOCK_PERIOD_IN_PS = 7140

# The area script maps for delay on this kit and meets the period where the
# speed script does not.
export ABC_AREA = 1
