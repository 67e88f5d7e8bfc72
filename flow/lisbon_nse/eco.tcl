# -----------------------------------------------------------------------------
# eco.tcl
# Top level repair rounds on the routed database
# -----------------------------------------------------------------------------
# Up to seven rounds run in one session from route.odb. Each round extracts
# the database as it stands, then buffers clock pins over 0.17 ns of slew,
# balances the clock arrivals, pulls SRAM capture flops to their pins,
# repairs slew, capacitance, setup and hold, and routes the changed nets
# again with up to three antenna passes. Rounds 1 to 3 may buffer for
# setup; from round 4 setup repair only resizes, so that the last rounds
# make no long new net that repair saw as short. The loop ends before a
# round when the one before gained too little to pay for another route:
# under 5 ps of worst slack and under 1% of total negative slack in setup
# and in hold, in the worse of the two modes, and no fewer slew and
# capacitance violations. Clock pins that the balance moved do not count
# as a gain. It also ends when the margins are reached.
# ECO_FIRST_ROUND resumes from a round's saved database. It is a debugging
# aid, and the make flow never sets it.
source flow/setup.tcl
source flow/corners.tcl
source flow/parasitics.tcl
source flow/stages.tcl
source flow/lisbon_nse/settings.tcl
source flow/lisbon_nse/clock.tcl
source flow/lisbon_nse/balance.tcl
source flow/lisbon_nse/rework.tcl

read_views [concat [sram_lefs] [list $tile_dir/nse_tile.lef]]
read_corners {slow fast} 1
foreach corner {slow fast} {
  read_liberty -corner $corner $tile_dir/nse_tile_$corner.lib
  set tile_min_insertion($corner) [tile_insertion $tile_dir/nse_tile_$corner.lib min]
  set tile_max_insertion($corner) [tile_insertion $tile_dir/nse_tile_$corner.lib max]
}
# A rerun can start at a later round from the database that an earlier run
# saved at that round's start.
set first_round 1
if {[info exists ::env(ECO_FIRST_ROUND)]} {
  set first_round $::env(ECO_FIRST_ROUND)
}
if {$first_round > 1} {
  read_db $build_dir/eco/round_$first_round.odb
} else {
  read_db $build_dir/route.odb
  plain_names
}

set ::clock_tree_built 1
read_constraints $func_sdc
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
# Nets that repair makes have no parasitics until the next extraction, so
# repair takes them as short. Without the weakest buffer, and with long wires
# split by length, a new net cannot end up on a buffer that cannot drive it.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}

set eco_dir $build_dir/eco
file mkdir $eco_dir $report_dir
set sram_lead 0.30
set route_args [list -output_drc $report_dir/9_route_drc.rpt -verbose 1]

# -----------------------------------------------------------------------------
# Detailed route input
# -----------------------------------------------------------------------------
# Each detailed route's input is kept, so that a route that stalls can be
# read
proc prepare_route {name args} {
  write_db $::eco_dir/[join [concat $name $args] _].odb
}

# -----------------------------------------------------------------------------
# SRAM output registers
# -----------------------------------------------------------------------------
# The placer left a few DOUT capture flops nearly 300 um from their pins,
# and their wires went over the pins' 64 fF load limit. The flops of every
# SRAM output with more than a share of that limit move to the pin's x in
# their own rows, and legalization places them nearby.
proc net_load_pf {net} {
  return [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]
}

proc pull_sram_loads {share limit_pf} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::sram_masters} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set load [net_load_pf [get_nets -of_objects [sta_pin $iterm]]]
      if {$load <= $share * $limit_pf} continue
      lassign [iterm_xy $iterm] pin_x pin_y
      foreach other [[$iterm getNet] getITerms] {
        if {$other eq $iterm || [cell_kind [$other getInst]] ne "register"} continue
        set flop [$other getInst]
        lassign [$flop getLocation] x y
        $flop setLocation $pin_x $y
        incr moved
      }
    }
  }
  utl::info FLW 89 "$moved SRAM output registers moved to their pins"
  return $moved
}

# -----------------------------------------------------------------------------
# Rounds
# -----------------------------------------------------------------------------
# Nets that a round makes or changes have no parasitics until the next
# extraction, so repair sees them short, and each later round corrects what
# the one before got wrong.

# Figures at a round's input, on extracted wires, for each mode at its own
# clock as sign-off times it: setup at the slow corner, hold at the fast
# one, and the violation counts. Each mode is timed in a session of its
# own on the round's database, which reads the SDC after the parasitics.
proc mode_figures {name mode sdc} {
  set prefix $::eco_dir/$name
  exec env MODE_DB=$prefix.odb MODE_SPEF=$prefix MODE_SDC=$sdc MODE_OUT=$prefix.$mode \
    openroad -exit -no_init flow/lisbon_nse/mode_timing.tcl > $::build_dir/logs/eco_${mode}_$name.log 2>@1
  set file [open $prefix.$mode r]
  set line [gets $file]
  close $file
  if {![regexp {^setup (\S+) hold (\S+) setup_tns (\S+) hold_tns (\S+)$} $line -> setup hold setup_tns hold_tns]} {
    utl::error FLW 98 "$mode mode timing of $name gave '$line'"
  }
  list $setup $hold $setup_tns $hold_tns
}

proc round_figures {name} {
  lassign [mode_figures $name func $::func_sdc] func_setup func_hold func_setup_tns func_hold_tns
  lassign [mode_figures $name shift $::shift_sdc] shift_setup shift_hold shift_setup_tns shift_hold_tns
  dict create \
    func_setup  $func_setup \
    func_hold   $func_hold \
    shift_setup $shift_setup \
    shift_hold  $shift_hold \
    setup       [expr {min($func_setup, $shift_setup)}] \
    hold        [expr {min($func_hold, $shift_hold)}] \
    setup_tns   [expr {$func_setup_tns + $shift_setup_tns}] \
    hold_tns    [expr {$func_hold_tns + $shift_hold_tns}] \
    slew        [sta::max_slew_violation_count] \
    cap         [sta::max_capacitance_violation_count]
}

# A check gains when its worst slack rises by 5 ps, or when its total
# negative slack shrinks by 1%
proc check_gained {before after check} {
  if {[dict get $after $check] > [dict get $before $check] + 0.005} {
    return 1
  }
  set tns_before [dict get $before ${check}_tns]
  set tns_after  [dict get $after ${check}_tns]
  expr {$tns_before < 0 && $tns_after > $tns_before * 0.99}
}

proc round_gained {before after} {
  if {[check_gained $before $after setup] || [check_gained $before $after hold]} {
    return 1
  }
  expr {[dict get $after slew] + [dict get $after cap] < [dict get $before slew] + [dict get $before cap]}
}

# A round is judged against the best of each figure so far, because hold
# moved 5 to 7 ps back and forth between rounds that changed nothing else,
# and each move counted as gain against the round before
proc best_figures {best figures} {
  if {$best eq ""} {
    return $figures
  }
  foreach key {setup hold setup_tns hold_tns} {
    dict set best $key [expr {max([dict get $best $key], [dict get $figures $key])}]
  }
  if {[dict get $figures slew] + [dict get $figures cap] < [dict get $best slew] + [dict get $best cap]} {
    dict set best slew [dict get $figures slew]
    dict set best cap  [dict get $figures cap]
  }
  return $best
}

proc nothing_left {figures} {
  expr {[dict get $figures setup] >= $::setup_aim && [dict get $figures hold] >= $::hold_aim &&
        [dict get $figures slew] == 0 && [dict get $figures cap] == 0}
}

# Setup keeps room for the hold stage and the final wires. Hold is aimed
# at the rounds' own repair margin, since the hold stage adds the rest.
set setup_aim   0.18
set hold_aim    0.05
set last_round  7
set rounds_file [open $report_dir/9_rounds.rpt w]
puts $rounds_file [format "%-6s %10s %10s %10s %10s %10s %10s %6s %6s %12s" round func_setup func_hold \
  shift_setup shift_hold setup_tns hold_tns slew cap clock_edits]
set previous    ""
set best        ""
set clock_edits 1
for {set round $first_round} {$round <= $last_round} {incr round} {
  extract_current $eco_dir round_$round
  report_stage $report_dir 9_${round}_0_input
  set figures [round_figures round_$round]
  puts $rounds_file [format "%-6s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %6d %6d %12s" "in $round" \
    [dict get $figures func_setup] [dict get $figures func_hold] [dict get $figures shift_setup] \
    [dict get $figures shift_hold] [dict get $figures setup_tns] [dict get $figures hold_tns] \
    [dict get $figures slew] [dict get $figures cap] [expr {$previous eq "" ? "-" : $clock_edits}]]
  flush $rounds_file
  if {$previous ne "" && [nothing_left $figures]} {
    utl::info FLW 87 "ECO ends before round $round: the margins are reached"
    break
  }
  if {$previous ne "" && ![round_gained $best $figures]} {
    utl::info FLW 88 "ECO ends before round $round: round [expr {$round - 1}] gained nothing"
    break
  }
  set previous $figures
  set best [best_figures $best $figures]
  remove_fillers
  set before [net_signatures]

  # Clock pins over 0.17 ns of slew at the slow corner are near sign-off's
  # 150 ps bound at the typical one, so they are buffered ahead of the
  # balance. The balance keeps the clock tree stage's window of 0.45 ns, so
  # that the skew across the hierarchy stays under 0.5 ns, and removes the
  # tree builder's delay buffers ahead of branches that routing made late.
  set clock_edits [repair_clock_slew 0.17 $report_dir/9_${round}_1_clock_slew.rpt]
  if {[catch {balance_clock $clock_window $delay_step slow balance$round $report_dir/9_${round}_1_clock_balance.rpt 1} balanced]} {
    puts $::errorInfo
    utl::error FLW 99 "clock balance of round $round: $balanced"
  }
  incr clock_edits $balanced

  # Margins on slew and capacitance leave room for the diodes of the
  # antenna rounds. Wires are split at 1,400 um, about the buffer distance
  # that repair reports as best here, since 500 um added 1,600 buffers and
  # global routing then overflowed.
  # test_mode is constant in both modes, so case analysis hides its tree
  # from repair, while sign-off still judges the tree's slew.
  incr clock_edits [pull_sram_loads 0.85 0.064]
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 30 -cap_margin 20 -max_wire_length 1400
  set_case_analysis 0 [get_ports test_mode]

  # Setup is repaired in the functional mode at its own clock, with scan_en
  # held low as sign-off holds it. Hold repair leaves scan_en free, so that
  # the shift paths are repaired as well.
  set_case_analysis 0 [get_ports scan_en]
  if {$round < 4} {
    repair_timing -setup -setup_margin $setup_aim -repair_tns 100
  } else {
    repair_timing -setup -setup_margin $setup_aim -repair_tns 100 -skip_buffering -skip_gate_cloning
  }
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_aim
  remove_rebuffer_chains
  split_wide_nets 8
  global_connect
  detailed_placement
  check_legal
  destroy_changed_wires $before
  report_stage $report_dir 9_${round}_2_repair

  # Extracted parasitics and estimates cannot be mixed in one session
  # (EST-0104), and incremental global routing crashed on nets that repair
  # had destroyed, so every net gets new guides and the router keeps the
  # wires that are left. Its timing-driven pass is off, because it estimates
  # the nets from global routes that the kept wires do not have (EST-0026 on
  # every pin of such a net), and the nets are extracted before timing.
  set_global_routing_layer_adjustment Metal2 0.40
  set_global_routing_layer_adjustment Metal3 0.30
  set_global_routing_layer_adjustment Metal4 0.10
  set_global_routing_layer_adjustment Metal5 0.10
  global_route -congestion_iterations 100 -critical_nets_percentage 0 -congestion_report_file $report_dir/9_${round}_3_congestion.rpt

  filler_placement $fill_cells
  global_connect
  check_legal
  prepare_route round_${round}_route
  detailed_route {*}$route_args
  antenna_rounds $report_dir/9_antennas.rpt $route_args 3 [list prepare_route round_${round}_antenna]
}
close $rounds_file

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check_legal
check_supplies
check_grid $supply_nets
set antenna_nets [check_antennas -report_file $report_dir/9_antennas.rpt]
count_route_markers $report_dir/9_route_drc.rpt $report_dir/9_route_drc_count.rpt $antenna_nets
write_db $build_dir/eco.odb

# -----------------------------------------------------------------------------
# Timing on extracted wires
# -----------------------------------------------------------------------------
extract_current $eco_dir eco
report_stage $report_dir 9_4_eco
report_register_arrivals $report_dir/9_4_clock.rpt
report_clock_balance $report_dir/9_4_clock_balance.rpt {slow fast}
set_case_analysis 0 [get_ports scan_en]
report_stage $report_dir 9_5_eco_func
