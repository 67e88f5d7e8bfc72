# -----------------------------------------------------------------------------
# settings.tcl
# Solver tile floorplan, grid, scan and placement settings
# -----------------------------------------------------------------------------
set design      nse_tile
set build_dir   build/nse_tile
set report_dir  build/nse_tile/reports
set func_sdc    constraints/nse_tile_func.sdc

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The tile width follows the macro strips of the top, where each coefficient
# macro must overlap 490 um of its tile. The height follows from the area.
set core_utilization 0.58
set die_width        600.00
set margin_x         4.80
set margin_y         3.78
set pin_layer        Metal4
set pin_edge         north
set pin_size         {0.20 1.00}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
set rail_layer       Metal1
set rail_width       0.44
set strap_layer      Metal4
set strap_width      1.60
set strap_pitch      50.40
set strap_offset     12.60
set pin_strap_layer  Metal5
set pin_strap_width  2.00
set pin_strap_pitch  50.40
set pin_strap_offset 12.60
set supply_nets      {VDD VSS}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set scan_chains      2
set scan_strip       15.12

# -----------------------------------------------------------------------------
# Placement and routing layers
# -----------------------------------------------------------------------------
set place_density    0.70
set signal_layers    Metal2-Metal4
