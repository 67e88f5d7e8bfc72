# -----------------------------------------------------------------------------
# route.tcl
# Top level fill and detailed routing
# -----------------------------------------------------------------------------
source flow/setup.tcl
source flow/corners.tcl
source flow/lisbon_nse/settings.tcl

read_views [concat [sram_lefs] [list $tile_dir/nse_tile.lef]]
read_corners {slow fast} 1
foreach corner {slow fast} {
  read_liberty -corner $corner $tile_dir/nse_tile_$corner.lib
}
read_db $build_dir/groute.odb
set ::clock_tree_built 1
read_constraints $func_sdc

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Plain fill only: the kit's decap cells break M1.b next to some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_legal

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
file mkdir $report_dir
set route_args [list \
  -bottom_routing_layer Metal2 \
  -top_routing_layer    Metal5 \
  -output_drc           $report_dir/7_1_route_drc.rpt \
  -verbose              1]
detailed_route {*}$route_args

# Diodes added here reopen the router's first passes, so the loop is short
for {set round 1} {$round <= 2} {incr round} {
  if {![check_antennas -report_file $report_dir/7_2_antennas.rpt]} break
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  global_connect
  detailed_route {*}$route_args
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check_legal
check_supplies
check_grid $supply_nets
set antenna_nets [check_antennas -report_file $report_dir/7_2_antennas.rpt]

set markers 0
if {[file exists $report_dir/7_1_route_drc.rpt]} {
  set drc [open $report_dir/7_1_route_drc.rpt r]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
set count [open $report_dir/7_1_route_drc_count.rpt w]
puts $count "detailed route markers $markers"
puts $count "antenna nets $antenna_nets"
close $count
utl::info FLW 71 "detailed route markers $markers, antenna nets $antenna_nets"

# The database is written before extraction, which drops the router's patches
write_db $build_dir/route.odb

# -----------------------------------------------------------------------------
# Timing on extracted wires
# -----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/route.spef
foreach corner {slow fast} {
  write_corner_spef $build_dir/route.spef $corner $build_dir/route_$corner.spef
  read_spef -corner $corner $build_dir/route_$corner.spef
}
report_stage $report_dir 7_3_route
