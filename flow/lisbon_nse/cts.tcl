# -----------------------------------------------------------------------------
# cts.tcl
# Top level clock tree, tile balance and timing repair
# -----------------------------------------------------------------------------
source flow/setup.tcl
source flow/corners.tcl
source flow/lisbon_nse/settings.tcl
source flow/lisbon_nse/clock.tcl
source flow/lisbon_nse/balance.tcl

read_views [concat [sram_lefs] [list $tile_dir/nse_tile.lef]]
read_corners {slow fast} 1
foreach corner {slow fast} {
  read_liberty -corner $corner $tile_dir/nse_tile_$corner.lib
  set tile_min_insertion($corner) [tile_insertion $tile_dir/nse_tile_$corner.lib min]
  set tile_max_insertion($corner) [tile_insertion $tile_dir/nse_tile_$corner.lib max]
}

# The placed database still holds the tile's abstract from the floorplan.
# It passes through a DEF, so that the tile master comes from its routed
# views, and the supply rules, which a DEF does not carry, are set again.
set placed [odb::dbDatabase_create]
odb::read_db $placed $build_dir/place.odb
odb::write_def [[$placed getChip] getBlock] $build_dir/cts_input.def
read_def $build_dir/cts_input.def
add_global_connection -net VDD -pin_pattern {^VDD$}              -power
add_global_connection -net VDD -pin_pattern {^(VDD!|VDDARRAY!)$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}              -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}             -ground
global_connect
read_constraints $func_sdc

source $platform_dir/setRC.tcl
set_fitted_layer_rc {slow fast}
set_wire_rc -clock -layers [split [string map {- " "} $clock_layers]]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# -----------------------------------------------------------------------------
# Test ports
# -----------------------------------------------------------------------------
# scan_en and test_mode are constant in each sign-off mode, so the flow's
# case analysis hides their nets from repair. Both are left free while their
# trees are buffered. Timing repair keeps scan_en free, which gives the shift
# paths hold repair, and test_mode low, since its paths to the reset pins
# never switch.
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net $port -buffer_name input_$port -net_name ${port}_buffered
}
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Sinks kept off the tree
# -----------------------------------------------------------------------------
# The tree builder would put the SRAMs on its macro tree with the clock
# gates. Their clock pins are hung on the built tree with a lead of their
# own.
set clk_net  [$block findNet clk]
set sram_pins [sram_clock_pins]
foreach pins $sram_pins {
  foreach iterm $pins {
    $iterm disconnect
  }
}

# The tiles' clock pins hang on the trunk, which is built after the tree
set tile_pins {}
for {set index 0} {$index < 6} {incr index} {
  set pin [tile_clock_pin $index]
  $pin disconnect
  lappend tile_pins $pin
}

# Each site's stall and readout registers get nets of their own, which the
# tree builder buffers like gated branches. Their drivers move to the
# tile's branch afterwards. The placer leaves some of these registers in
# the other channel or several hundred um along it. Each cluster of them
# gets a net and a buffer of its own, so that no site net crosses the tile
# row. A cluster away from the tile's clock pin that holds no stall copy
# stays on the register tree, since a branch from the tap would cost it a
# long string and save it nothing.
set site_buffers {}
for {set index 0} {$index < 6} {incr index} {
  set cluster 0
  lassign [iterm_xy [tile_clock_pin $index]] pin_x pin_y
  foreach pins [pin_clusters [site_clock_pins $index] $site_reach] {
    lassign [centroid $pins] x y
    set near [expr {abs($x - $pin_x) + abs($y - $pin_y) <= [ord::microns_to_dbu $site_reach]}]
    set stall [llength [lsearch -all -regexp [lmap iterm $pins { [$iterm getInst] getName }] {/stall\$_DFF}]]
    if {!$near && !$stall} continue
    set name site_clock_${index}_$cluster
    set net  [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    set buffer [add_clock_buffer sg13g2_buf_4 site_clock_buffer_${index}_$cluster $clk_net $net $x $y]
    lappend site_buffers [list $index $cluster $buffer $pins $near]
    incr cluster
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the clock nets too, so a leaf cluster
# holds at most eight sinks. With the tiles off the tree, the builder's
# only macro sinks are the clock gates, whose subtrees it balances against
# the free registers. It adds no dummy loads, which drive nothing.
# Strong buffers 300 um apart bring the register tree's insertion down to
# the tiles' own (2.01 against 2.27 ns on placement estimates with
# sg13g2_buf_2 to sg13g2_buf_8 at 200 um).
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 50 \
  -distance_between_buffers $clock_buffer_step \
  -repair_clock_nets \
  -dont_use_dummy_load

global_connect
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Free register tree and buffer sizes
# -----------------------------------------------------------------------------
# The builder hangs the free registers on a tree of their own and delays it
# to the gated branches by a string of sg13g2_buf_16, each driving the next
# one alone. That string goes, and one string of small delay cells takes its
# place once the tree is sized.
set free_root  [$block findInst clkbuf_regs_0_clk]
set macro_root [$block findInst clkbuf_0_clk]
if {$free_root eq "NULL" || $macro_root eq "NULL"} {
  utl::error FLW 69 "the tree builder made no free register tree (clkbuf_regs_0_clk) or no gate tree (clkbuf_0_clk)"
}

# Strings between the gated branches keep their delay in small cells. Each
# is timed before any edit, since an edited net loses its parasitics.
set macro_buffers [concat $macro_root [buffers_below [[clock_iterm $macro_root X] getNet]]]
set chains {}
foreach inst $macro_buffers {
  if {![string_buffer $inst]} continue
  set driver ""
  foreach iterm [[[clock_iterm $inst A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string_buffer $driver]} continue
  set members [list $inst]
  while {[string_buffer [set next [[string_load [lindex $members end]] getInst]]]} {
    lappend members $next
  }
  set load  [string_load [lindex $members end]]
  set delay [expr {[arrival_ns $load slow] - [arrival_ns [clock_iterm $inst A] slow]}]
  lappend chains [list $members $load $delay]
}
set string_members {}
foreach chain $chains {
  lassign $chain members load delay
  foreach inst $members {
    $inst swapMaster [[ord::get_db] findMaster $delay_cell]
    lappend string_members $inst
  }
}
set free_input [clock_iterm $free_root A]
while {1} {
  set driver ""
  foreach iterm [[$free_input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string_buffer $driver]} break
  bypass_buffer $driver
}

# Each buffer of the free tree and of the site trees is sized to its load
set sized [concat $free_root [buffers_below [[clock_iterm $free_root X] getNet]]]
foreach site $site_buffers {
  lappend sized {*}[buffers_below [[clock_iterm [lindex $site 2] X] getNet]]
}
size_tree_buffers [unique_by_name $sized] $tree_slew $report_dir/5_1_tree_sizes.rpt

# On the gated registers' path, above and below the gates, a tighter slew
# keeps their insertion, which sets the mean
set upper {}
foreach inst $macro_buffers {
  if {$inst ni $string_members} {
    lappend upper $inst
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    lappend upper {*}[buffers_below [[clock_iterm $inst GCLK] getNet]]
  }
}
size_tree_buffers [unique_by_name $upper] $upper_tree_slew $report_dir/5_1_upper_tree_sizes.rpt
global_connect
detailed_placement
estimate_parasitics -placement

# Each string gains or loses stages to its former delay
set added   0
set removed 0
set index   0
foreach chain $chains {
  lassign $chain members load delay
  set head [clock_iterm [lindex $members 0] A]
  set gap [expr {$delay - ([arrival_ns $load slow] - [arrival_ns $head slow])}]
  set stages [expr {int(round($gap / $delay_step))}]
  if {$stages > 0} {
    delay_string $head delaybuf_string_$index $stages
    incr added $stages
  }
  for {set stage 0} {$stage < -$stages && $stage < [llength $members]} {incr stage} {
    bypass_buffer [lindex $members $stage]
    incr removed
  }
  incr index
}
utl::info FLW 71 "[llength $chains] strings between gated branches in $delay_cell: $added stages added, $removed removed"
global_connect
detailed_placement
estimate_parasitics -placement

# The string brings the free registers' mean to that of the gated ones
set free_registers [net_registers [[clock_iterm $free_root X] getNet]]
set site_inputs [lmap site $site_buffers { clock_iterm [lindex $site 2] A }]
set gated_registers {}
foreach iterm [$clk_net getITerms] {
  if {[$iterm isOutputSignal] || $iterm eq $free_input || $iterm in $site_inputs} continue
  lappend gated_registers {*}[registers_behind [list $iterm]]
  set inst [$iterm getInst]
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    lappend gated_registers {*}[net_registers [[clock_iterm $inst X] getNet]]
  }
}
set gated_mean [mean_arrival_ns $gated_registers slow]
set predicted  [expr {[stages_for [expr {$gated_mean - [mean_arrival_ns $free_registers slow]}]] - 1}]
set stage 0
set anchor $free_input
while {$stage < 24 && ($stage < $predicted || [mean_arrival_ns $free_registers slow] < $gated_mean - 0.05)} {
  set anchor [delay_string $anchor free_delay_$stage 1]
  incr stage
  if {$stage >= $predicted} {
    estimate_parasitics -placement
  }
}
utl::info FLW 70 [format "free registers: %d at %.3f ns against %d gated at %.3f ns, %d delay stages" \
  [llength $free_registers] [mean_arrival_ns $free_registers slow] [llength $gated_registers] $gated_mean $stage]
global_connect
detailed_placement
estimate_parasitics -placement
report_register_arrivals $report_dir/5_1_register_tree.rpt

# -----------------------------------------------------------------------------
# Trunk to the tiles
# -----------------------------------------------------------------------------
# The root buffer stands at the clk port and drives the register tree and
# both split points. Each tile's arm leaves its split point on a buffer of
# its own, is repeated halfway and ends on the tap beside the tile's clock
# pin.
set dbu       [$block getDbUnitsPerMicron]
set port_box  [[$block findBTerm clk] getBBox]
set port_x    [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y    [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set west_tile [[lindex $tile_pins 2] getInst]
set east_tile [[lindex $tile_pins 3] getInst]
set hub_x     [expr {([[$west_tile getBBox] xMax] + [[$east_tile getBBox] xMin]) / 2.0 / $dbu}]

set trunk_nets {}
set register_roots [$clk_net getITerms]
set root_net [trunk_stage clock_root $clk_net $port_x [expr {$port_y + 10.0}]]
foreach iterm $register_roots {
  $iterm disconnect
  $iterm connect $root_net
}

foreach pin $tile_pins index {0 1 2 3 4 5} {
  lassign [iterm_xy $pin] x y
  set box [[$pin getInst] getBBox]
  set tap_x($index) [expr {double($x) / $dbu}]
  if {$y > ([$box yMin] + [$box yMax]) / 2} {
    set side($index)  north
    set tap_y($index) [expr {double($y) / $dbu + $trunk_tap_offset}]
  } else {
    set side($index)  south
    set tap_y($index) [expr {double($y) / $dbu - $trunk_tap_offset}]
  }
  set split_y($side($index)) $tap_y($index)
}
foreach channel {north south} {
  set split($channel) [trunk_stage clock_split_$channel $root_net $hub_x $split_y($channel)]
}
foreach pin $tile_pins index {0 1 2 3 4 5} {
  set arm  [trunk_stage clock_arm_$index $split($side($index)) $hub_x $tap_y($index)]
  set half [trunk_stage clock_half_$index $arm [expr {($hub_x + $tap_x($index)) / 2}] $tap_y($index)]
  set tap_net($index) [trunk_stage clock_tap_$index $half $tap_x($index) $tap_y($index)]
  $pin connect $tap_net($index)
}

global_connect
detailed_placement

# Every later legalization would move trunk buffers aside for new cells, and
# each move reroutes a trunk net across the channel in the repair rounds.
# The buffers stay where they now stand.
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setPlacementStatus FIRM
    }
  }
}
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Tile pins against the registers
# -----------------------------------------------------------------------------
# Each tile's pin is set so that the middle of its inner registers'
# window, by its Liberty clock tree paths, meets the top registers' mean.
# Where the taps come later than that, the register tree is delayed at its
# root instead. The strong buffer at each pin counts there as one stage,
# since every pin gets one.
set tile_middle [expr {($tile_min_insertion(slow) + $tile_max_insertion(slow)) / 2}]
set register_mean [register_mean_ns slow]
set latest_tile -1e9
foreach pin $tile_pins {
  set latest_tile [expr {max($latest_tile, [arrival_ns $pin slow] + $tile_middle + $delay_step)}]
}
set root_stages [stages_for [expr {$latest_tile - $register_mean}]]
utl::info FLW 66 [format "register mean %.3f ns, latest tile middle %.3f ns: %d root delay stages" \
  $register_mean $latest_tile $root_stages]
if {$root_stages} {
  foreach iterm $register_roots {
    delay_string $iterm register_root_delay_[[$iterm getInst] getName] $root_stages
  }
  estimate_parasitics -placement
  set register_mean [register_mean_ns slow]
}

# The tile's own insertion holds only for a sharp edge at its pin: behind a
# weak buffer its inner registers came up to 0.09 ns later than its
# Liberty view states. The buffer next to the pin is therefore a strong one,
# and the first pass stops one stage short, since a buffer with the pin and
# its site clusters to drive takes a little more than the step.
foreach pin $tile_pins index {0 1 2 3 4 5} {
  set total 0
  set anchor $pin
  for {set pass 0} {$pass < 3} {incr pass} {
    set stages [stages_for [expr {$register_mean - $tile_middle - [arrival_ns $pin slow]}]]
    if {$pass == 0} {
      set stages [expr {max(1, $stages - 1)}]
    }
    if {!$stages} break
    if {$pass == 0} {
      delay_string $pin tile_delay_${index}_$pass $stages $tile_pin_cell
      set anchor [clock_iterm [$block findInst tile_delay_${index}_0_buffer_0] A]
    } else {
      delay_string $anchor tile_delay_${index}_$pass $stages
    }
    estimate_parasitics -placement
    incr total $stages
  }
  utl::info FLW 67 [format "g_tile\[%d\]: %d delay stages, inner middle %.3f ns against %.3f ns" \
    $index $total [expr {[arrival_ns $pin slow] + $tile_middle}] $register_mean]
}

# -----------------------------------------------------------------------------
# Site branches
# -----------------------------------------------------------------------------
# A site's stall copy drives its tile's stall pin, and its readout flops take
# the tile's rd_data, so they hang on the tile's branch. A cluster beside
# the tile's clock pin hangs on the pin's own net, a far one on the tap.
# Both are early by the tile's insertion delay, so a string of buffers at
# each cluster brings its registers back to the registers' mean arrival.
set target [register_mean_ns slow]
foreach site $site_buffers {
  lassign $site index cluster site_buffer pins near
  set site_input [clock_iterm $site_buffer A]
  set registers  [registers_behind $pins]
  lassign [$site_buffer getLocation] x y
  $site_input disconnect
  if {$near} {
    $site_input connect [[tile_clock_pin $index] getNet]
  } else {
    $site_input connect $tap_net($index)
  }
  estimate_parasitics -placement

  # All but the last of the stages that the gap predicts go in at once
  set predicted [expr {[stages_for [expr {$target - [mean_arrival_ns $registers slow]}]] - 1}]
  set stage 0
  while {$stage < 24 && ($stage < $predicted || [mean_arrival_ns $registers slow] < $target - 0.05)} {
    set net [odb::dbNet_create $block site_delay_${index}_${cluster}_$stage]
    $net setSigType CLOCK
    set feed [$site_input getNet]
    $site_input disconnect
    $site_input connect $net
    add_clock_buffer $delay_cell site_delay_buffer_${index}_${cluster}_$stage $feed $net $x $y
    incr stage
    if {$stage >= $predicted} {
      estimate_parasitics -placement
    }
  }
  utl::info FLW 63 [format "site %d cluster %d: %d registers, %d delay buffers, registers at %.3f ns against %.3f ns" \
    $index $cluster [llength $registers] $stage [mean_arrival_ns $registers slow] $target]
}
global_connect
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------
# The SRAMs' read paths bind, while their inputs have time to spare, so each
# SRAM is clocked a little ahead of the registers. It gets a buffer of its
# own, fed from the ungated tree net or site string nearby whose arrival
# comes closest to that lead.
set sram_lead 0.30

# A clock buffer whose input comes from the clock port through buffers only
proc ungated_buffer {inst} {
  set visited 0
  while {[incr visited] < 64} {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master]} {
      return 0
    }
    set net [[clock_iterm $inst A] getNet]
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst $driver
  }
  return 0
}

set tree_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|delaybuf|site_delay_buffer)_} [$inst getName]] && [ungated_buffer $inst]} {
    lappend tree_buffers $inst
  }
}
set sram_target [expr {[register_mean_ns slow] - $sram_lead}]
set count 0
foreach pins $sram_pins {
  lassign [centroid $pins] x y
  set net [odb::dbNet_create $block sram_clock_$count]
  $net setSigType CLOCK
  foreach iterm $pins {
    $iterm connect $net
  }
  set ranked {}
  foreach inst $tree_buffers {
    set output [clock_iterm $inst X]
    if {[sink_count [$output getNet]] >= 8} continue
    lassign [$inst getLocation] buffer_x buffer_y
    set distance [expr {(abs($buffer_x - $x) + abs($buffer_y - $y)) / 1000.0}]
    if {$distance > 400} continue
    # A buffer adds about 0.15 ns and its wire 0.05 ns per 100 um
    set estimate [expr {[arrival_ns $output slow] + 0.15 + $distance * 0.0005}]
    lappend ranked [list [expr {abs($estimate - $sram_target)}] $inst]
  }
  if {![llength $ranked]} {
    utl::error FLW 64 "no clock tree buffer within 400 um of SRAM clock pins at $x $y"
  }
  set source [lindex [lsort -real -index 0 $ranked] 0 1]
  add_clock_buffer sg13g2_buf_8 sram_clock_buffer_$count [[clock_iterm $source X] getNet] $net $x $y
  incr count
}
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------
# The builder hangs a few leaves at the ends of the wings on long branches
# and balances gated branches only coarsely. Late leaves move to earlier
# nets, and groups of registers that start early are delayed into a window,
# as on the routed top.
report_register_arrivals $report_dir/5_1_before_balance.rpt
rehang_late_leaves $clock_late_limit slow $report_dir/5_1_late_leaves.rpt
global_connect
detailed_placement
estimate_parasitics -placement
balance_clock $clock_window $delay_step slow balance0 $report_dir/5_1_clock_balance_plan.rpt
global_connect
detailed_placement
estimate_parasitics -placement

# The SRAM buffers, site strings and balance hang new loads on sized nets
set tree_buffers {}
foreach net [clock_tree_nets $clk_net] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
      lappend tree_buffers $inst
    }
  }
}
size_tree_buffers $tree_buffers $tree_slew $report_dir/5_1_tree_sizes_balanced.rpt 0
global_connect
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Constraints on the built tree
# -----------------------------------------------------------------------------
# The port budgets count from the registers' mean clock arrival, which only
# exists once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
estimate_parasitics -placement
constraints_on_parasitics $func_sdc free

file mkdir $report_dir
report_cts -out_file $report_dir/5_1_cts_tree.rpt
report_register_arrivals $report_dir/5_1_clock.rpt
report_clock_balance $report_dir/5_1_clock_balance.rpt {slow fast}
utl::redirectFileBegin $report_dir/5_1_clock_skew.rpt
report_clock_skew -setup
report_clock_skew -hold
utl::redirectFileEnd
report_stage $report_dir 5_1_cts
write_db $build_dir/cts_tree.odb

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Setup is repaired at the slow corner and hold at the fast one. The hold
# margin covers the change from placement estimates to extracted wires.
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.08 -repair_tns 100
remove_rebuffer_chains
repair_design
split_wide_nets 8
global_connect
detailed_placement
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.08 -repair_tns 100
global_connect
detailed_placement
estimate_parasitics -placement
constraints_on_parasitics $func_sdc free

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check_legal
check_macros
check_supplies
check_constraints
report_clock_balance $report_dir/5_2_clock_balance.rpt {slow fast}
report_stage $report_dir 5_2_cts_repair

# Functional mode, as sign-off times it
set_case_analysis 0 [get_ports scan_en]
report_stage $report_dir 5_3_cts_func

write_db $build_dir/cts.odb
