# -----------------------------------------------------------------------------
# settings.tcl
# Top level floorplan, grid, scan and placement settings
# -----------------------------------------------------------------------------
set design      lisbon_nse
set build_dir   build/lisbon_nse
set report_dir  build/lisbon_nse/reports
set func_sdc    constraints/lisbon_nse_func.sdc
set shift_sdc   constraints/lisbon_nse_shift.sdc
set tile_dir    build/nse_tile/views

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The tile row holds three tiles in each wing and the hub column between
# them. Widths are whole sites and heights whole rows. The outline keeps its
# 4:1 shape, so the channels between the tile row and the macro strips take
# the height that the tiles leave, and the hub logic spreads into them. The
# core stands one site in from the east and west edges, so that no rail ends
# on the die edge as a supply pin.
set tile_master     nse_tile
set tile_channel    24.96
set hub_width       230.40
set outline_aspect  4.0
set edge_margin     3.78
set edge_margin_x   0.48
set macro_halo      10.0

# Tile site of each coefficient macro and the strip it stands in
set north_tiles     {0 2 4}
set south_tiles     {1 3 5}

# Macro x ranges of the plan, west edges in um
array set coef_x {0 0.0 1 353.0 2 1066.0 3 2130.0 4 2843.0 5 3196.0}
array set hist_x {0 2130.0 1 1147.0}
set north_hist      0
set south_hist      1
set coef_master     RM_IHPSG13_1P_256x64_c2_bm_bist
set hist_master     RM_IHPSG13_2P_256x32_c2_bm_bist

# Port bands at the hub, x ranges in um
set source_band     {1860.0 2120.0}
set result_band     {1860.0 2120.0}
set pin_layer_v     Metal4
set pin_layer_h     Metal3
set pin_size        {0.20 1.00}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
set rail_width        0.44
set strap_width       2.20
set strap_pitch       75.60
set strap_offset      13.60
set macro_strap_width 2.00
set macro_strap_pitch 20.16
set supply_nets       {VDD VSS}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# Chains 0 to 11 are the tiles' own; the top stitches 12 to 15
set clk_chains       {12 13 14}
set pclk_chains      {15}
set scan_strip       15.12

# -----------------------------------------------------------------------------
# Placement and routing layers
# -----------------------------------------------------------------------------
set place_density    0.60
set signal_layers    Metal2-Metal5
