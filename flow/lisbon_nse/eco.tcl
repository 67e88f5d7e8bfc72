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
# make no long new net that repair saw as short. The loop ends
# before a round when the one before gained nothing, that is, changed no
# clock pin and improved neither setup nor hold by 5 ps in the worse of the
# two modes nor cut the slew and capacitance violations, or when nothing is
# left to repair.
# ECO_FIRST_ROUND resumes from a round's saved database. It is a debugging
# aid, and the make flow never sets it.
source flow/setup.tcl
source flow/corners.tcl
source flow/parasitics.tcl
source flow/stages.tcl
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
# Parasitics
# -----------------------------------------------------------------------------
# Extraction rewrites the router's patch wires, so the database as it stands
# is extracted in a session of its own and only the SPEF comes back.
proc extract_current {name} {
  set prefix $::eco_dir/$name
  write_db $prefix.odb
  exec env EXTRACT_DB=$prefix.odb EXTRACT_PREFIX=$prefix EXTRACT_CORNERS=slow\ fast \
    openroad -exit -no_init flow/extract.tcl > $::build_dir/logs/eco_extract_$name.log 2>@1
  foreach corner {slow fast} {
    read_corner_spef $corner ${prefix}_$corner.spef
  }

  # The port budgets count from the registers' mean arrival, which the SDC
  # measures as it is read, so it is read again on the new parasitics.
  # Left as read on the routed database without them, the functional
  # setup read -0.27 ns at a port where it is +0.11 ns.
  read_constraints $::func_sdc
  unset_case_analysis [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Detailed route input
# -----------------------------------------------------------------------------
# Each detailed route's input is kept, so that a route that stalls can be
# read
proc prepare_route {name args} {
  write_db $::eco_dir/[join [concat $name $args] _].odb
}

# -----------------------------------------------------------------------------
# Nets to reroute
# -----------------------------------------------------------------------------
# A net is routed again when its pins or their cells change. The pins and
# the cells' masters and places are kept before the edits.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc destroy_changed_wires {before} {
  set after [net_signatures]
  set count 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  utl::info FLW 93 "$count changed nets lose their wires"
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
  if {![regexp {^setup (\S+) hold (\S+)$} $line -> setup hold]} {
    utl::error FLW 98 "$mode mode timing of $name gave '$line'"
  }
  list $setup $hold
}

proc round_figures {name} {
  lassign [mode_figures $name func $::func_sdc] func_setup func_hold
  lassign [mode_figures $name shift $::shift_sdc] shift_setup shift_hold
  dict create \
    func_setup  $func_setup \
    func_hold   $func_hold \
    shift_setup $shift_setup \
    shift_hold  $shift_hold \
    setup [expr {min($func_setup, $shift_setup)}] \
    hold  [expr {min($func_hold, $shift_hold)}] \
    slew  [sta::max_slew_violation_count] \
    cap   [sta::max_capacitance_violation_count]
}

proc round_gained {before after clock_edits} {
  if {$clock_edits} {
    return 1
  }
  if {[dict get $after setup] > [dict get $before setup] + 0.005} {
    return 1
  }
  if {[dict get $after hold] > [dict get $before hold] + 0.005} {
    return 1
  }
  expr {[dict get $after slew] + [dict get $after cap] < [dict get $before slew] + [dict get $before cap]}
}

proc nothing_left {figures clock_edits} {
  expr {!$clock_edits && [dict get $figures setup] >= 0.03 && [dict get $figures hold] >= 0.03 &&
        [dict get $figures slew] == 0 && [dict get $figures cap] == 0}
}

set last_round  7
set rounds_file [open $report_dir/9_rounds.rpt w]
puts $rounds_file [format "%-6s %10s %10s %10s %10s %6s %6s %12s" round func_setup func_hold \
  shift_setup shift_hold slew cap clock_edits]
set previous    ""
set clock_edits 1
for {set round $first_round} {$round <= $last_round} {incr round} {
  extract_current round_$round
  report_stage $report_dir 9_${round}_0_input
  set figures [round_figures round_$round]
  puts $rounds_file [format "%-6s %10.3f %10.3f %10.3f %10.3f %6d %6d %12s" "in $round" \
    [dict get $figures func_setup] [dict get $figures func_hold] [dict get $figures shift_setup] \
    [dict get $figures shift_hold] [dict get $figures slew] [dict get $figures cap] \
    [expr {$previous eq "" ? "-" : $clock_edits}]]
  flush $rounds_file
  if {$previous ne "" && [nothing_left $figures $clock_edits]} {
    utl::info FLW 87 "ECO ends before round $round: nothing left to repair"
    break
  }
  if {$previous ne "" && ![round_gained $previous $figures $clock_edits]} {
    utl::info FLW 88 "ECO ends before round $round: round [expr {$round - 1}] gained nothing"
    break
  }
  set previous $figures
  remove_fillers
  set before [net_signatures]

  # Clock pins over 0.17 ns of slew at the slow corner are near sign-off's
  # 150 ps bound at the typical one, so they are buffered ahead of the
  # balance. The balance keeps the clock tree stage's window of 0.45 ns, so
  # that the skew across the hierarchy stays under 0.5 ns.
  set clock_edits [repair_clock_slew 0.17 $report_dir/9_${round}_1_clock_slew.rpt]
  if {[catch {balance_clock $clock_window $delay_step slow balance$round $report_dir/9_${round}_1_clock_balance.rpt} balanced]} {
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
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
  } else {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_gate_cloning
  }
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 0.05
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
  # wires that are left.
  set_global_routing_layer_adjustment Metal2 0.40
  set_global_routing_layer_adjustment Metal3 0.30
  set_global_routing_layer_adjustment Metal4 0.10
  set_global_routing_layer_adjustment Metal5 0.10
  global_route -congestion_iterations 100 -congestion_report_file $report_dir/9_${round}_3_congestion.rpt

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
extract_current eco
report_stage $report_dir 9_4_eco
report_register_arrivals $report_dir/9_4_clock.rpt
report_clock_balance $report_dir/9_4_clock_balance.rpt {slow fast}
set_case_analysis 0 [get_ports scan_en]
report_stage $report_dir 9_5_eco_func
