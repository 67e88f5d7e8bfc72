# -----------------------------------------------------------------------------
# final.tcl
# Final database, netlist, parasitics and reports of the change
# -----------------------------------------------------------------------------
source flow/setup.tcl
source flow/corners.tcl
source flow/stages.tcl
source flow/parasitics.tcl
source flow/lisbon_nse/settings.tcl
source flow/lisbon_nse/clock.tcl
source flow/rev1/common.tcl

set build_dir  build/lisbon_nse_rev1
set report_dir $build_dir/reports

read_views [concat [sram_lefs] [list $tile_dir/nse_tile.lef]]
read_corners {slow fast} 1
foreach corner {slow fast} {
  read_liberty -corner $corner $tile_dir/nse_tile_$corner.lib
}
read_db $build_dir/change.odb
set ::clock_tree_built 1

# -----------------------------------------------------------------------------
# Database, DEF, netlist and parasitics
# -----------------------------------------------------------------------------
file mkdir $report_dir
check_idle_cells $report_dir/8_idle_cells.rpt
write_final $build_dir/final lisbon_nse

# The SDC measures the registers' mean arrival as it is read, so it is read
# again on the extracted parasitics
read_constraints $func_sdc
final_reports $report_dir
report_clock_balance $report_dir/8_clock_balance.rpt {slow fast}
report_probes $report_dir/11_4_probes_change.rpt
report_change_paths $report_dir/11_5_change_paths.rpt
