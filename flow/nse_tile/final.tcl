# -----------------------------------------------------------------------------
# final.tcl
# Solver tile final database, netlist, parasitics and reports
# -----------------------------------------------------------------------------
source flow/setup.tcl
source flow/corners.tcl
source flow/parasitics.tcl
source flow/stages.tcl
source flow/nse_tile/settings.tcl

read_views {}
read_corners {slow fast}
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints $func_sdc

# -----------------------------------------------------------------------------
# Database, DEF, netlist and parasitics
# -----------------------------------------------------------------------------
file mkdir $report_dir
check_idle_cells $report_dir/8_idle_cells.rpt
write_final $build_dir/final nse_tile
final_reports $report_dir
