# -----------------------------------------------------------------------------
# views.tcl
# Top level LEF and timing view of one corner
# -----------------------------------------------------------------------------
source flow/setup.tcl
source flow/lisbon_nse/settings.tcl

# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
read_views [concat [sram_lefs] [list $tile_dir/nse_tile.lef]]
read_corner $corner [concat [sram_libs $corner] [list $tile_dir/nse_tile_$corner.lib]]
read_db $build_dir/final/final.odb

# Instance names hold slashes, so the SPEF is read under the divider that it
# states (a bar), and the divider goes back to a slash for the constraints.
set spef $build_dir/final/lisbon_nse_$corner.spef
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

# The chip applies its own clock driver, derates and uncertainty to the
# model's arcs, and write_timing_model would add a clock driver's delay to
# every arc. The clock ports get an ideal drive in place of the SDC's driving
# cell, and the derates and uncertainty are removed.
set ::clock_tree_built 1
read_constraints $func_sdc
set_drive 0 [get_ports {clk pclk}]
unset_timing_derate
set_clock_uncertainty 0 [get_clocks {clk pclk}]

set view_dir $build_dir/views
file mkdir $view_dir
write_timing_model -library_name lisbon_nse_$corner $view_dir/lisbon_nse_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/lisbon_nse.lef
}
