# -----------------------------------------------------------------------------
# repair.tcl
# Timing repair of the change on extracted wires
# -----------------------------------------------------------------------------
source flow/setup.tcl
source flow/corners.tcl
source flow/parasitics.tcl
source flow/stages.tcl
source flow/lisbon_nse/settings.tcl
source flow/lisbon_nse/clock.tcl
source flow/rev1/common.tcl

set build_dir  build/lisbon_nse_rev1
set report_dir $build_dir/reports
set work_dir   $build_dir/work
file mkdir $report_dir $work_dir

read_views [concat [sram_lefs] [list $tile_dir/nse_tile.lef]]
read_corners {slow fast} 1
foreach corner {slow fast} {
  read_liberty -corner $corner $tile_dir/nse_tile_$corner.lib
}
read_db $build_dir/change_route.odb
read_change_cells $build_dir/change_cells.txt
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
set route_args [list -output_drc $report_dir/12_route_drc.rpt -verbose 1]

# -----------------------------------------------------------------------------
# Rounds
# -----------------------------------------------------------------------------
# Each round extracts the routed change in a session of its own, repairs
# setup on the new cells and their nets with the functional mode's scan_en
# held low, and routes what the repair changed. New nets have no wires
# until they are routed, so the margin covers them. The rounds stop once
# every endpoint that the change reaches meets setup with the margin.
set margin 0.10
for {set round 1} {$round <= 3} {incr round} {
  set prefix $work_dir/round_$round
  write_db $prefix.odb
  exec env EXTRACT_DB=$prefix.odb EXTRACT_PREFIX=$prefix EXTRACT_CORNERS=slow\ fast \
    openroad -exit -no_init flow/extract.tcl > $build_dir/logs/repair_extract_$round.log 2>@1
  foreach corner {slow fast} {
    read_corner_spef $corner ${prefix}_$corner.spef
  }
  read_constraints $func_sdc
  set_case_analysis 0 [get_ports scan_en]
  set worst [probe_worst_setup]
  utl::info FLW 230 "round $round: worst setup slack [format %.3f $worst] ns at the change, [format %.3f [worst_slack -max]] ns in all"
  report_probes $report_dir/12_${round}_probes.rpt
  if {$worst >= $margin} break

  set rev1_touched [dict create]
  remove_fillers
  repair_change $report_dir/12_${round}_repair.rpt \
    [list repair_timing -setup -setup_margin [expr {$margin + 0.05}] -skip_pin_swap -skip_gate_cloning]
  legalize_new_cells
  filler_placement -prefix REV1_FILL_${round}_ $fill_cells
  global_connect
  check_legal
  destroy_touched_wires

  set_global_routing_layer_adjustment Metal2 0.40
  set_global_routing_layer_adjustment Metal3 0.30
  set_global_routing_layer_adjustment Metal4 0.10
  set_global_routing_layer_adjustment Metal5 0.10
  global_route -congestion_iterations 100 -congestion_report_file $report_dir/12_${round}_congestion.rpt
  detailed_route {*}$route_args
  antenna_rounds $report_dir/12_antennas.rpt $route_args 3
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check_legal
check_supplies
check_grid $supply_nets
set antenna_nets [check_antennas -report_file $report_dir/12_antennas.rpt]
count_route_markers $report_dir/12_route_drc.rpt $report_dir/12_route_drc_count.rpt $antenna_nets
check_idle_cells $report_dir/12_idle_cells.rpt
report_change $report_dir/12_change.rpt
write_db $build_dir/change.odb
