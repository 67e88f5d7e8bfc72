# -----------------------------------------------------------------------------
# pdn.tcl
# Solver tile power grid
# -----------------------------------------------------------------------------
source flow/setup.tcl
source flow/nse_tile/settings.tcl

read_views {}
read_corner slow {}
read_db $build_dir/scan.odb

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------
# Metal1 rails joined by upright Metal4 straps. The Metal5 straps are the
# tile's supply pins, which the top crosses with TopMetal1.
define_pdn_grid -name tile_grid -voltage_domains CORE -pins $pin_strap_layer

add_pdn_stripe -grid tile_grid -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid tile_grid -layer $strap_layer -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset -spacing [expr {$strap_pitch / 2 - $strap_width}]
add_pdn_stripe -grid tile_grid -layer $pin_strap_layer -width $pin_strap_width \
  -pitch $pin_strap_pitch -offset $pin_strap_offset -spacing [expr {$pin_strap_pitch / 2 - $pin_strap_width}]

add_pdn_connect -grid tile_grid -layers [list $rail_layer $strap_layer]
add_pdn_connect -grid tile_grid -layers [list $strap_layer $pin_strap_layer]

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check_supplies
check_grid $supply_nets

write_db $build_dir/pdn.odb
