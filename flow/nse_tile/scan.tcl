# -----------------------------------------------------------------------------
# scan.tcl
# Solver tile scan flop replacement
# -----------------------------------------------------------------------------
source flow/setup.tcl
source flow/nse_tile/settings.tcl
source flow/scan_chains.tcl

read_views {}
read_corner slow {}
read_db $build_dir/floorplan.odb
read_constraints $func_sdc

# On this kit scan_replace crashes once the power grid exists, so it runs
# here. The chains are stitched after global placement.
scan_replace
connect_scan_enable scan_en

set flops [llength [scan_flops]]
set plain [llength [get_cells -filter "ref_name =~ sg13g2_dfrbp*"]]
if {$plain} {
  utl::error FLW 30 "$plain flops have no scan twin"
}
utl::info FLW 31 "$flops scan flops"

report_design_area
write_db $build_dir/scan.odb
