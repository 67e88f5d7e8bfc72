# -----------------------------------------------------------------------------
# balance.tcl
# Clock arrival balance on the routed top
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Sink groups
# -----------------------------------------------------------------------------
# Every net of the clk tree that clocks a register or an SRAM makes a group,
# listed parents first, with the driver's input as the place for its delay.
# A site's own net makes one too, since its delay string sits ahead of it.
# The tree builder hung the register tree's delay buffers on the tiles'
# nets, so each tile makes a group of its own, with its clock pin and the
# input of its site's delay string as the places for its delay. A group's
# window is that of its registers, and of a tile's inner registers by its
# Liberty clock tree paths.
proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {$master eq $::tile_master} {
    return tile
  } elseif {$master in $::sram_masters} {
    return sram
  } elseif {[string match sg13g2_buf_* $master]} {
    return buffer
  } elseif {[string match sg13g2_*lgcp_* $master]} {
    return gate
  } elseif {[$inst findITerm CLK] ne "NULL"} {
    return register
  }
  return other
}

proc site_index {inst} {
  if {[regexp {^site_(delay|clock)_buffer_(\d+)} [$inst getName]  -> kind index]} {
    return $index
  }
  return ""
}

proc driver_input {driver} {
  if {$driver eq ""} {
    return {}
  }
  if {[cell_kind $driver] eq "gate"} {
    return [list [clock_iterm $driver CLK]]
  }
  return [list [clock_iterm $driver A]]
}

proc clock_groups {root} {
  set groups {}
  set pending [list [list $root 0 -1 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net site parent gated
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    if {[string match site_clock_* [$net getName]]} {
      set site 1
    }
    set registers {}
    set srams {}
    set driver ""
    set children {}
    array unset tile_pins
    array unset site_pins
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      switch [cell_kind $inst] {
        buffer {
          set index [site_index $inst]
          if {$index ne ""} {
            lappend site_pins($index) $iterm
          }
          lappend children [list [[clock_iterm $inst X] getNet] $index $gated]
        }
        gate     { lappend children [list [[clock_iterm $inst GCLK] getNet] "" 1] }
        register { if {[[$iterm getMTerm] getName] eq "CLK"} { lappend registers $iterm } }
        tile {
          if {![regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
            utl::error FLW 98 "no tile index in [$inst getName]"
          }
          set tile_pins($index) $iterm
        }
        sram     { lappend srams $iterm }
      }
    }
    if {[llength $registers] || [llength $srams] || [string match site_clock_* [$net getName]]} {
      lappend groups [dict create net $net inputs [driver_input $driver] site $site parent $parent \
        gated $gated registers $registers tiles {} srams $srams]
      set parent [expr {[llength $groups] - 1}]
    }
    array unset tile_group
    foreach index [lsort [array names tile_pins]] {
      set inputs [list $tile_pins($index)]
      if {[info exists site_pins($index)]} {
        lappend inputs {*}$site_pins($index)
      }
      lappend groups [dict create net $net inputs $inputs site $site parent $parent \
        gated $gated registers {} tiles [list $tile_pins($index)] srams {} name "g_tile\[$index\] clock"]
      set tile_group($index) [expr {[llength $groups] - 1}]
    }
    foreach child $children {
      lassign $child child_net index child_gated
      set child_parent $parent
      if {$index ne "" && [info exists tile_group($index)]} {
        set child_parent $tile_group($index)
      }
      lappend pending [list $child_net $site $child_parent $child_gated]
    }
  }
  return $groups
}

proc group_name {group} {
  if {[dict exists $group name]} {
    return [dict get $group name]
  }
  return [[dict get $group net] getName]
}

# Register and tile arrivals on a group's own net at one corner
proc group_times {group corner} {
  set times {}
  foreach iterm [dict get $group registers] {
    lappend times [arrival_ns $iterm $corner]
  }
  foreach iterm [dict get $group tiles] {
    set pin [arrival_ns $iterm $corner]
    lappend times [expr {$pin + $::tile_min_insertion($corner)}] [expr {$pin + $::tile_max_insertion($corner)}]
  }
  return $times
}

proc tile_insertion {lib kind} {
  set file [open $lib r]
  set text [read $file]
  close $file
  set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
    utl::error FLW 91 "$lib states no ${kind}_clock_tree_path on clk"
  }
  return $value
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------
# One buffer ahead of a set of clock pins on one net
proc delay_pins {iterms name master} {
  set block [ord::get_db_block]
  set feed  [[lindex $iterms 0] getNet]
  lassign [centroid $iterms] x y
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  add_clock_buffer $master ${name}_buffer $feed $net $x $y
  return $feed
}

# The delay buffer that drives a pin alone, if it is one of the site strings
# or of an earlier balance
proc removable_delay {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    return ""
  }
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      set buffer [$other getInst]
    }
  }
  if {[regexp {^(site_delay_buffer_|balance\d*_\d+_buffer$)} [$buffer getName]]} {
    return $buffer
  }
  return ""
}

proc bypass_delay {iterm} {
  set buffer [removable_delay $iterm]
  if {$buffer eq ""} {
    return 0
  }
  set net  [$iterm getNet]
  set feed [[clock_iterm $buffer A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $iterm connect $feed
  return 1
}

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------
# Only delay can be added, so the latest group sets the window's top, and a
# group that starts below its bottom gets buffers ahead of its driver, as
# long as its latest register stays inside. A group spans its own sinks and
# every group below it, and inherits the delay given above it. A group that
# a delay string drives alone (a site's, or one of an earlier balance) can
# also lose buffers, so it takes no part in setting the top. Every step is planned
# on the extracted arrivals before any edit, because an edited net loses its
# parasitics. The SRAMs keep their lead on the registers' mean.
proc merge_span {span times} {
  if {![llength $times]} {
    return $span
  }
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  if {[llength $span]} {
    set low  [expr {min($low, [lindex $span 0])}]
    set high [expr {max($high, [lindex $span 1])}]
  }
  return [list $low $high]
}

# -----------------------------------------------------------------------------
# Late branches
# -----------------------------------------------------------------------------
# The tree builder balances its gated branches on placement estimates with
# strings of delay buffers. On routed wires some of those branches come out
# up to 0.5 ns later than the rest of the tree (run 21), and their latest
# group would set the window's top for every other group. Where a string
# buffer drives one pin and every group below it stays inside the window
# without it, the buffer goes instead, and its whole branch moves earlier.
proc string_buffer {inst} {
  if {![regexp {^delaybuf_(\d+_clk|string_\d+_buffer_\d+)$} [$inst getName]]} {
    return 0
  }
  set net [[clock_iterm $inst X] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
    return 0
  }
  expr {[cell_kind [[string_load $inst] getInst]] in {buffer gate}}
}

proc string_load {inst} {
  set output [clock_iterm $inst X]
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output} {
      return $iterm
    }
  }
  return ""
}

# Cells between the clock root and a group's first input
proc group_ancestors {group} {
  set found {}
  set iterm [lindex [dict get $group inputs] 0]
  while {$iterm ne ""} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} break
    lappend found $driver
    set iterm [lindex [driver_input $driver] 0]
  }
  return $found
}

proc bypass_buffer {inst} {
  set output [[clock_iterm $inst X] getNet]
  set feed   [[clock_iterm $inst A] getNet]
  set load   [string_load $inst]
  $load disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  $load connect $feed
}

# Delay stages that the window needs, each group counted on its own, with
# the branch members moved earlier by delay
proc window_stages {spans pulls tops inputs members delay window step} {
  array set span $spans
  array set pull $pulls
  array set sets_top $tops
  array set input_count $inputs
  foreach index $members {
    set pull($index) [expr {$pull($index) - $delay}]
  }
  set top -1e9
  foreach index [array names span] {
    if {$sets_top($index)} {
      set top [expr {max($top, [lindex $span($index) 1] + $pull($index))}]
    }
  }
  set bottom [expr {$top - $window}]
  set stages 0
  foreach index [array names span] {
    if {![llength $span($index)] || !$input_count($index)} continue
    set low [expr {[lindex $span($index) 0] + $pull($index)}]
    if {$low < $bottom} {
      incr stages [expr {int(ceil(($bottom - $low) / $step)) * $input_count($index)}]
    }
  }
  return $stages
}

proc balance_clock {window step corner prefix report {pull_branches 0}} {
  set file   [open $report w]
  set block  [ord::get_db_block]
  set groups [clock_groups [$block findNet clk]]
  set count  [llength $groups]

  # Arrivals
  set register_sum   0.0
  set register_count 0
  for {set index 0} {$index < $count} {incr index} {
    set group [lindex $groups $index]
    set times [group_times $group $corner]
    set own($index)  [llength [dict get $group registers]]
    set sum($index)  0.0
    foreach time [lrange $times 0 [expr {$own($index) - 1}]] {
      set sum($index) [expr {$sum($index) + $time}]
    }
    set span($index) [merge_span {} $times]
    incr register_count $own($index)
  }
  for {set index 0} {$index < $count} {incr index} {
    set inputs [dict get [lindex $groups $index] inputs]
    set removable($index) [expr {[llength $inputs] && [removable_delay [lindex $inputs 0]] ne ""}]
    set sets_top($index) [expr {![dict get [lindex $groups $index] site] && !$removable($index) && [llength $span($index)]}]
    set pull($index) 0.0
  }

  # Late branches. Each step removes the string buffer that most cuts the
  # delay stages that the window would need, counted group by group.
  set pulled {}
  if {$pull_branches} {
    set candidates [dict create]
    for {set index 0} {$index < $count} {incr index} {
      set input_count($index) [llength [dict get [lindex $groups $index] inputs]]
      foreach inst [group_ancestors [lindex $groups $index]] {
        if {[string_buffer $inst]} {
          dict lappend candidates [$inst getName] $index
        }
      }
    }
    dict for {name members} $candidates {
      set inst [$block findInst $name]
      set string_delay($name) [expr {[arrival_ns [string_load $inst] $corner] - [arrival_ns [clock_iterm $inst A] $corner]}]
    }
    set cost [window_stages [array get span] [array get pull] [array get sets_top] [array get input_count] {} 0.0 $window $step]
    while {1} {
      set best ""
      set best_cost $cost
      dict for {name members} $candidates {
        if {$name in $pulled} continue
        set trial [window_stages [array get span] [array get pull] [array get sets_top] [array get input_count] \
          $members $string_delay($name) $window $step]
        if {$trial < $best_cost} {
          set best      $name
          set best_cost $trial
        }
      }
      if {$best eq ""} break
      lappend pulled $best
      foreach index [dict get $candidates $best] {
        set pull($index) [expr {$pull($index) - $string_delay($best)}]
      }
      puts $file [format "%-56s  string buffer removed, branch %.3f ns earlier, %d to %d stages" \
        $best $string_delay($best) $cost $best_cost]
      set cost $best_cost
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    if {[llength $span($index)]} {
      lassign $span($index) low high
      set span($index) [list [expr {$low + $pull($index)}] [expr {$high + $pull($index)}]]
    }
    set sum($index) [expr {$sum($index) + $own($index) * $pull($index)}]
    set register_sum [expr {$register_sum + $sum($index)}]
  }

  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    set group  [lindex $groups $index]
    set parent [dict get $group parent]
    if {$parent < 0 || ![llength $span($index)]} continue
    if {[dict get $group site] && ![dict get [lindex $groups $parent] site]} continue
    set span($parent) [merge_span $span($parent) $span($index)]
  }
  set top -1e9
  for {set index 0} {$index < $count} {incr index} {
    if {!$sets_top($index)} continue
    set top [expr {max($top, [lindex $span($index) 1])}]
  }
  set bottom [expr {$top - $window}]
  puts $file [format "window %.3f to %.3f ns at %s, %d groups, %.3f ns a stage" $bottom $top $corner $count $step]

  # Plan
  set shifted_sum $register_sum
  for {set index 0} {$index < $count} {incr index} {
    set group  [lindex $groups $index]
    set parent [dict get $group parent]
    set inherited [expr {$parent < 0 ? 0.0 : $shift($parent)}]
    set stages 0
    if {[llength $span($index)] && [llength [dict get $group inputs]]} {
      lassign $span($index) low high
      set low  [expr {$low + $inherited}]
      set high [expr {$high + $inherited}]
      if {$removable($index) && $high > $top} {
        set stages [expr {-int(ceil(($high - $top) / $step))}]
      } elseif {$low < $bottom} {
        set stages [expr {int(ceil(($bottom - $low) / $step))}]
        while {$stages > 0 && $high + $stages * $step > $top + 0.02} {
          incr stages -1
        }
      }
    }
    set plan($index)  $stages
    set shift($index) [expr {$inherited + $stages * $step}]
    set shifted_sum   [expr {$shifted_sum + $own($index) * ($shift($index))}]
  }
  set mean [expr {$shifted_sum / $register_count}]

  # Edits
  foreach name $pulled {
    bypass_buffer [$block findInst $name]
  }
  set added   0
  set removed 0
  for {set index 0} {$index < $count} {incr index} {
    set group  [lindex $groups $index]
    set inputs [dict get $group inputs]
    set stages $plan($index)
    # Each stage goes right ahead of the pin, so the last one drives it. A
    # tile's clock pin gets a strong driver there, because behind the weak
    # one its registers came up to 0.09 ns later than its views state, which
    # the window does not see (runs 22 and 23).
    foreach input $inputs {
      set master_at_pin sg13g2_buf_2
      if {[cell_kind [$input getInst]] eq "tile"} {
        set master_at_pin sg13g2_buf_8
      }
      for {set stage 0} {$stage < $stages} {incr stage} {
        set master [expr {$stage == $stages - 1 ? $master_at_pin : "sg13g2_buf_2"}]
        set feed [delay_pins [list $input] [format "%s_%d" $prefix $added] $master]
        if {$stage == 0 && ![info exists chain_start($index)]} {
          set chain_start($index) $feed
        }
        incr added
      }
    }
    for {set stage 0} {$stage < -$stages} {incr stage} {
      if {![bypass_delay [lindex $inputs 0]]} {
        set stages [expr {-$stage}]
        break
      }
      incr removed
    }
    if {$stages} {
      lassign $span($index) low high
      puts $file [format "%-56s %3d  %.3f-%.3f, %+.3f ns" [group_name $group] $stages $low $high $shift($index)]
    }
  }

  # An SRAM whose buffer now hangs on a delayed net moves to the ungated
  # group net nearby whose planned arrival comes closest to its lead, as the
  # clock tree stage chose it. A buffer adds about 0.15 ns and its wire 0.05 ns a 100 um.
  set lead_target [expr {$mean - $::sram_lead}]
  for {set index 0} {$index < $count} {incr index} {
    set group [lindex $groups $index]
    foreach iterm [dict get $group srams] {
      set time  [expr {[arrival_ns $iterm $corner] + $pull($index) + $shift($index)}]
      set moved ""
      set input [lindex [dict get $group inputs] 0]
      if {$time > $lead_target + 0.10 && $input ne ""} {
        lassign [iterm_xy $input] x y
        set ranked {}
        for {set other 0} {$other < $count} {incr other} {
          set candidate [lindex $groups $other]
          set net [dict get $candidate net]
          if {[dict get $candidate site] || [dict get $candidate gated] || [llength [dict get $candidate tiles]]} continue
          if {[sink_count $net] >= 8} continue
          set driver ""
          foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
              set driver $pin
            }
          }
          if {$driver eq ""} continue
          lassign [iterm_xy $driver] driver_x driver_y
          set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / 1000.0}]
          if {$distance > 400} continue
          set estimate [expr {[arrival_ns $driver $corner] + $shift($other) + 0.15 + $distance * 0.0005}]
          lappend ranked [list [expr {abs($estimate - $lead_target)}] $net $estimate]
        }
        if {[llength $ranked]} {
          lassign [lindex [lsort -real -index 0 $ranked] 0] miss net estimate
          if {$estimate < $time} {
            $input disconnect
            $input connect $net
            set time $estimate
            set moved " (moved to [$net getName])"
          }
        }
      }
      set stages 0
      while {$time + $stages * $step < $lead_target - 0.05 && $stages < 12} {
        incr stages
      }
      for {set stage 0} {$stage < $stages} {incr stage} {
        delay_pins [list $iterm] [format "%s_%d" $prefix $added] sg13g2_buf_2
        incr added
      }
      set time [expr {$time + $stages * $step}]
      puts $file [format "%-56s %3d  SRAM clock %.3f ns, lead target %.3f ns%s" \
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $stages $time $lead_target $moved]
    }
  }
  puts $file [format "planned register mean %.3f ns; %d buffers added, %d site delay buffers removed, %d string buffers removed" \
    $mean $added $removed [llength $pulled]]
  close $file
  utl::info FLW 92 "clock balance: $added buffers added, $removed removed, [llength $pulled] string buffers removed"
  return [expr {$added + $removed + [llength $pulled] + [remove_dangling_clock_buffers]}]
}

# -----------------------------------------------------------------------------
# Dangling clock buffers
# -----------------------------------------------------------------------------
# A balance that moves a buffer to another net can leave the string that
# fed it driving nothing, and the detailed router stops on such an output
# pin (DRT-0222). These buffers go, back along their strings, after every
# balance and every move of late leaves.
proc remove_dangling_clock_buffers {} {
  set block   [ord::get_db_block]
  set removed 0
  set found   1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
      if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
  utl::info FLW 86 "$removed clock buffers that drove nothing removed"
  return $removed
}

# -----------------------------------------------------------------------------
# Late leaves
# -----------------------------------------------------------------------------
# The tree builder hangs a few leaf buffers at the ends of the wings on
# branches that cross half a wing, and their registers come up to 0.6 ns
# after the mean. Every ungated leaf whose registers end more than a limit
# after the mean moves its buffer to the ungated tree net nearby whose
# arrival, with the buffer and its wire, brings the registers closest to
# the mean, and delay buffers make up what is left. The moves are planned
# on the arrivals before any edit.
proc tree_buffer_nets {} {
  set found {}
  set pending [list [[ord::get_db_block] findNet clk]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[cell_kind $inst] ne "buffer"} continue
      set output [[clock_iterm $inst X] getNet]
      if {$output eq "NULL"} continue
      lappend pending $output
      if {[regexp {^(clkbuf|delaybuf)_} [$inst getName]] && ![string match *site_clock* [$output getName]]} {
        lappend found $output
      }
    }
  }
  return $found
}

proc rehang_late_leaves {limit corner report} {
  set file [open $report w]
  set mean [register_mean_ns $corner]
  set nets [tree_buffer_nets]
  set candidates {}
  set moves {}
  foreach net $nets {
    set driver ""
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[cell_kind [$iterm getInst]] eq "register" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
    set time [arrival_ns $driver $corner]
    set room($net) [expr {8 - [sink_count $net]}]
    lappend candidates [concat [iterm_xy $driver] [list $time $net]]
    if {![llength $registers]} continue
    set times [lmap iterm $registers { arrival_ns $iterm $corner }]
    set high [tcl::mathfunc::max {*}$times]
    if {$high <= $mean + $limit} continue
    set middle [expr {([tcl::mathfunc::min {*}$times] + $high) / 2}]
    set input [clock_iterm [$driver getInst] A]
    lappend moves [list $input [expr {[arrival_ns $input $corner] - ($middle - $mean)}] $high $net]
  }

  set moved 0
  set added 0
  foreach move $moves {
    lassign $move input target high own
    lassign [iterm_xy $input] x y
    set best ""
    foreach candidate $candidates {
      lassign $candidate driver_x driver_y time net
      if {$net eq $own || $net eq [$input getNet] || $room($net) < 1} continue
      set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / 1000.0}]
      if {$distance > 400} continue
      set estimate [expr {$time + $distance * 0.0005}]
      if {$estimate > $target + 0.05} continue
      if {$best eq "" || $estimate > [lindex $best 0]} {
        set best [list $estimate $net]
      }
    }
    if {$best eq ""} {
      puts $file [format "%-40s registers to %.3f ns, no net nearby" [$own getName] $high]
      continue
    }
    lassign $best estimate net
    $input disconnect
    $input connect $net
    incr room($net) -1
    set stages [stages_for [expr {$target - $estimate}]]
    delay_string $input late_[$own getName] $stages
    incr moved
    incr added $stages
    puts $file [format "%-40s registers to %.3f ns, moved to %s (%.3f ns for %.3f), %d delay stages" \
      [$own getName] $high [$net getName] $estimate $target $stages]
  }
  puts $file "register mean $mean ns; $moved leaves moved, $added delay buffers added"
  close $file
  utl::info FLW 68 "late leaves: $moved moved, $added delay buffers added"
  remove_dangling_clock_buffers
}

# -----------------------------------------------------------------------------
# Clock slew
# -----------------------------------------------------------------------------
# The tree builder hangs a few registers and clock gates straight on trunk
# nets several hundred um long, and their clock pins see up to 0.6 ns of
# slew at the slow corner. Each cluster of such pins within 100 um gets a
# buffer of its own.
proc clock_tree_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      switch [cell_kind $inst] {
        buffer { lappend pending [[clock_iterm $inst X] getNet] }
        gate   { lappend pending [[clock_iterm $inst GCLK] getNet] }
      }
    }
  }
  return $nets
}

proc repair_clock_slew {limit report} {
  set block [ord::get_db_block]
  set file  [open $report w]
  set count 0
  set index 0
  foreach net [clock_tree_nets [$block findNet clk]] {
    set slow_pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [cell_kind [$iterm getInst]] ni {register gate}} continue
      set slew [get_property [sta_pin $iterm] slew_max]
      if {$slew > $limit} {
        lappend slow_pins [concat [iterm_xy $iterm] [list $iterm $slew]]
      }
    }
    while {[llength $slow_pins]} {
      lassign [lindex $slow_pins 0] seed_x seed_y
      set cluster {}
      set rest {}
      foreach pin $slow_pins {
        lassign $pin x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= 100000} {
          lappend cluster $pin
        } else {
          lappend rest $pin
        }
      }
      set slow_pins $rest
      set iterms [lmap pin $cluster { lindex $pin 2 }]

      # Names carry on from the buffers of earlier rounds
      while {[$block findInst clock_slew_$index] ne "NULL" || [$block findNet clock_slew_${index}_net] ne "NULL"} {
        incr index
      }
      set name clock_slew_$index
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
      }
      add_clock_buffer sg13g2_buf_8 $name $net $output {*}[centroid $iterms]
      puts $file [format "%-40s %2d pins, worst %.3f ns" [$net getName] [llength $iterms] \
        [tcl::mathfunc::max {*}[lmap pin $cluster { lindex $pin 3 }]]]
      incr count
    }
  }
  puts $file "$count buffers added"
  close $file
  utl::info FLW 97 "clock slew: $count buffers added"
  return $count
}
