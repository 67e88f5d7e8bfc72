# -----------------------------------------------------------------------------
# hold.tcl
# Top level hold repair after the repair rounds
# -----------------------------------------------------------------------------
# The last repair round can still balance the clock after its extraction,
# and then repairs hold on clock buffers that have no wires yet (run 16
# ended at +0.043 ns). This stage extracts the rounds' result once more and
# repairs hold alone, with no clock edit, then routes the changed nets.
source flow/setup.tcl
source flow/corners.tcl
source flow/parasitics.tcl
source flow/stages.tcl
source flow/lisbon_nse/settings.tcl
source flow/lisbon_nse/clock.tcl
source flow/lisbon_nse/rework.tcl

read_views [concat [sram_lefs] [list $tile_dir/nse_tile.lef]]
read_corners {slow fast} 1
foreach corner {slow fast} {
  read_liberty -corner $corner $tile_dir/nse_tile_$corner.lib
}
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_constraints $func_sdc
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}

set hold_dir $build_dir/hold
file mkdir $hold_dir $report_dir
set route_args [list -output_drc $report_dir/10_route_drc.rpt -verbose 1]

# -----------------------------------------------------------------------------
# Hold repair
# -----------------------------------------------------------------------------
# scan_en stays free, so that the shift paths are repaired as well. The
# margin covers the wires of the new buffers.
extract_current $hold_dir input
report_stage $report_dir 10_0_hold_input
remove_fillers
set before [net_signatures]
repair_timing -hold -hold_margin 0.07
global_connect
detailed_placement
check_legal
destroy_changed_wires $before

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
# No timing-driven pass, as in the repair rounds
global_route -congestion_iterations 100 -critical_nets_percentage 0 -congestion_report_file $report_dir/10_congestion.rpt
filler_placement $fill_cells
global_connect
check_legal
write_db $hold_dir/route_input.odb
detailed_route {*}$route_args
antenna_rounds $report_dir/10_antennas.rpt $route_args 3

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check_legal
check_supplies
check_grid $supply_nets
set antenna_nets [check_antennas -report_file $report_dir/10_antennas.rpt]
count_route_markers $report_dir/10_route_drc.rpt $report_dir/10_route_drc_count.rpt $antenna_nets
write_db $build_dir/hold.odb

extract_current $hold_dir hold
report_stage $report_dir 10_1_hold
set_case_analysis 0 [get_ports scan_en]
report_stage $report_dir 10_2_hold_func
