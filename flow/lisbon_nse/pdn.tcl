# -----------------------------------------------------------------------------
# pdn.tcl
# Top level power grid
# -----------------------------------------------------------------------------
source flow/setup.tcl
source flow/lisbon_nse/settings.tcl

read_views [concat [sram_lefs] [list $tile_dir/nse_tile.lef]]
read_corner slow [concat [sram_libs slow] [list $tile_dir/nse_tile_slow.lib]]
read_db $build_dir/scan.odb

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
# The SRAM array supply joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$}              -power
add_global_connection -net VDD -pin_pattern {^(VDD!|VDDARRAY!)$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}              -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}             -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# Metal1 rails joined by upright TopMetal1 straps, which TopMetal2 straps
# cross. The TopMetal2 straps are the block's supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset -spacing [expr {$strap_pitch / 2 - $strap_width}]
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset -spacing [expr {$strap_pitch / 2 - $strap_width}]

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# -----------------------------------------------------------------------------
# SRAM grids
# -----------------------------------------------------------------------------
# The SRAMs' supply pins run upright on Metal4. Metal5 straps cross them and
# are crossed in turn by the core grid's TopMetal1 straps.
define_pdn_grid -name sram_grid -macro -cells [list $coef_master $hist_master] \
  -grid_over_boundary

add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}] \
  -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}]

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# -----------------------------------------------------------------------------
# Tile grids
# -----------------------------------------------------------------------------
# The tiles' supply pins are their Metal5 straps, which the core grid's
# TopMetal1 straps cross.
define_pdn_grid -name tile_grid -macro -cells $tile_master -grid_over_boundary
add_pdn_connect -grid tile_grid -layers {Metal5 TopMetal1}

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check_supplies
check_grid $supply_nets

write_db $build_dir/pdn.odb
