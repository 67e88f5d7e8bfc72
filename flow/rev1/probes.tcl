# -----------------------------------------------------------------------------
# probes.tcl
# Release 1.1 timing at the endpoints that the change reaches
# -----------------------------------------------------------------------------
source flow/setup.tcl
source flow/corners.tcl
source flow/parasitics.tcl
source flow/lisbon_nse/settings.tcl
source flow/rev1/common.tcl

read_views [concat [sram_lefs] [list $tile_dir/nse_tile.lef]]
read_corners {slow fast} 1
foreach corner {slow fast} {
  read_liberty -corner $corner $tile_dir/nse_tile_$corner.lib
}
read_db $build_dir/final/final.odb
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_corner_spef $corner $build_dir/final/lisbon_nse_$corner.spef
}
read_constraints $func_sdc
file mkdir build/lisbon_nse_rev1/reports
report_probes build/lisbon_nse_rev1/reports/11_0_probes_release.rpt
