# -----------------------------------------------------------------------------
# abstract.tcl
# Solver tile LEF and timing view of one corner
# -----------------------------------------------------------------------------
source flow/setup.tcl
source flow/nse_tile/settings.tcl

set corner $::env(VIEW_CORNER)
read_views {}
read_corner $corner {}
read_db $build_dir/place.odb

# The views are written without a clock driver, derates or uncertainty,
# because the top applies its own to the model's arcs.
set ::timing_view 1
read_constraints $func_sdc
unset_timing_derate
set_clock_uncertainty 0 [get_clocks clk]

source $platform_dir/setRC.tcl
estimate_parasitics -placement

file mkdir $build_dir/abstract
write_timing_model -library_name nse_tile_$corner $build_dir/abstract/nse_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/nse_tile.lef
}
