# -----------------------------------------------------------------------------
# place.tcl
# Solver tile placement, scan stitching and repair
# -----------------------------------------------------------------------------
source flow/setup.tcl
source flow/nse_tile/settings.tcl
source flow/scan_chains.tcl

read_views {}
read_corner slow {}
read_db $build_dir/pdn.odb
read_constraints $func_sdc

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
global_placement -density $place_density
report_stage $report_dir 4_1_global_place

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Two chains of the one clock domain, over the west and east halves
set stitched [stitch_domain clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}} $scan_strip]
check_all_stitched $stitched

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
global_connect
detailed_placement
estimate_parasitics -placement
report_stage $report_dir 4_2_repair_design

repair_timing -setup -repair_tns 100
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
global_connect
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check_legal
check_macros
check_supplies
check_grid $supply_nets
check_constraints
report_stage $report_dir 4_3_place

write_db $build_dir/place.odb
