# -----------------------------------------------------------------------------
# views.tcl
# Solver tile LEF and timing view of one routed corner
# -----------------------------------------------------------------------------
source flow/setup.tcl
source flow/nse_tile/settings.tcl

# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
read_views {}
read_corner $corner {}
read_db $build_dir/final/final.odb
read_spef $build_dir/final/nse_tile_$corner.spef

# The views are written without a clock driver, derates or uncertainty,
# because the top applies its own to the model's arcs.
set ::timing_view 1
set ::clock_tree_built 1
read_constraints $func_sdc
unset_timing_derate
set_clock_uncertainty 0 [get_clocks clk]

set view_dir $build_dir/views
file mkdir $view_dir
write_timing_model -library_name nse_tile_$corner $view_dir/nse_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/nse_tile_abstract.lef
}
