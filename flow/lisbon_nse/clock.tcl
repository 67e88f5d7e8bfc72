# -----------------------------------------------------------------------------
# clock.tcl
# Top level clock tree edits and arrival reports
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
# The trunk leaves the clk port for a split point in each channel at the hub
# and runs along the channel to one tap beside each tile's clock pin, three
# trunk stages from its split point. Clock nets above the leaves route on
# Metal4 and Metal5 at the default rule. With twice the width and spacing on
# the trunk, the detailed router worked for half an hour on one worker, in
# the route stage as in the repair rounds, or left trunk nets open
# (DRT-0206) where it reworked their wires.
set trunk_cell        sg13g2_buf_16
set trunk_tap_offset  20.0
set clock_layers      Metal4-Metal5
set clock_buffer_step 300
set delay_cell        sg13g2_buf_2
set tile_pin_cell     sg13g2_buf_8
set delay_step        0.10
set clock_window      0.45
set clock_late_limit  0.20
set site_reach        150.0
set tree_cells        {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_slew         0.12
set upper_tree_slew   0.06

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------
proc clock_iterm {inst name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} {
      return $iterm
    }
  }
  return ""
}

# Clock pins of the SRAMs, one list for each macro
proc sram_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::sram_masters} continue
    set pins {}
    foreach name {A_CLK B_CLK} {
      set iterm [clock_iterm $inst $name]
      if {$iterm ne ""} {
        lappend pins $iterm
      }
    }
    lappend found $pins
  }
  return $found
}

proc tile_clock_pin {index} {
  set inst [[ord::get_db_block] findInst "g_tile\\\[$index\\\].u_tile"]
  return [clock_iterm $inst clk]
}

# Registers of a feeder site that face its tile: the stall copy, the readout
# select, capture and shift flops, and the readout chain's clock gate
proc site_clock_pins {index} {
  set prefix "g_feed\\\[$index\\\].u_feed/"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string first $prefix $name] != 0} continue
    set local [string range $name [string length $prefix] end]
    if {[regexp {^(stall|rd_sel\\\[\d\\\]|capture_q|shift_q)\$_DFF} $local] || $local eq "u_chain_gate/u_cell"} {
      lappend found [clock_iterm $inst CLK]
    }
  }
  if {[llength $found] != 6} {
    utl::error FLW 60 "site $index has [llength $found] clock pins facing its tile, expected 6"
  }
  return $found
}

# Clock pins in clusters of pins within a distance in um of the cluster's
# first pin
proc pin_clusters {iterms reach} {
  set reach [ord::microns_to_dbu $reach]
  set clusters {}
  while {[llength $iterms]} {
    lassign [iterm_xy [lindex $iterms 0]] seed_x seed_y
    set cluster {}
    set rest {}
    foreach iterm $iterms {
      lassign [iterm_xy $iterm] x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
        lappend cluster $iterm
      } else {
        lappend rest $iterm
      }
    }
    lappend clusters $cluster
    set iterms $rest
  }
  return $clusters
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# A placed buffer between two nets
proc add_clock_buffer {master_name name input output x y} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [clock_iterm $inst A] connect $input
  [clock_iterm $inst X] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

# -----------------------------------------------------------------------------
# Tree buffer sizes
# -----------------------------------------------------------------------------
# Buffers that a net drives, through buffers only
proc buffers_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      lappend found $inst
      lappend pending [[clock_iterm $inst X] getNet]
    }
  }
  return $found
}

# Worst slew in ns at the slow corner on the clock pins that a buffer drives
proc load_slew_ns {inst} {
  set worst 0.0
  foreach iterm [[[clock_iterm $inst X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
  }
  return $worst
}

# Instances each once, in the order of their names. Handles sort by their
# addresses, which change from run to run, and the order in which buffers are
# swapped decides the order of the pins on their nets and so the estimated
# wires.
proc unique_by_name {insts} {
  set named [dict create]
  foreach inst $insts {
    dict set named [$inst getName] $inst
  }
  lmap name [lsort [dict keys $named]] { dict get $named $name }
}

# Every buffer starts at the smallest cell, and each round moves the
# buffers whose loads see more than the slew limit one size up, since a
# larger child also loads its parent more. A round judges every buffer
# before it changes any, so that the order of the list does not matter. Without a fresh start, buffers
# only grow, for loads hung on the tree after it was sized.
proc size_tree_buffers {insts limit report {fresh 1}} {
  set file [open $report w]
  foreach inst $insts {
    if {$fresh} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $::tree_cells 0]]
    }
    set size($inst) [lsearch $::tree_cells [[$inst getMaster] getName]]
  }
  set round 0
  while {1} {
    estimate_parasitics -placement
    set raised {}
    foreach inst $insts {
      if {$size($inst) < [llength $::tree_cells] - 1 && [load_slew_ns $inst] > $limit} {
        lappend raised $inst
      }
    }
    foreach inst $raised {
      incr size($inst)
      $inst swapMaster [[ord::get_db] findMaster [lindex $::tree_cells $size($inst)]]
    }
    puts $file "round $round: [llength $raised] buffers one size up"
    if {![llength $raised] || [incr round] >= 10} break
  }
  set over 0
  foreach inst $insts {
    incr count([lindex $::tree_cells $size($inst)])
    if {[load_slew_ns $inst] > $limit} {
      puts $file [format "%-40s %-16s %.3f ns over the limit" [$inst getName] [lindex $::tree_cells $size($inst)] [load_slew_ns $inst]]
      incr over
    }
  }
  foreach cell $::tree_cells {
    if {[info exists count($cell)]} {
      puts $file [format "%-16s %5d" $cell $count($cell)]
    }
  }
  close $file
  utl::info FLW 73 [format "%d clock buffers sized for %.2f ns of slew, %d still over it" [llength $insts] $limit $over]
}

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------
# A trunk buffer at a point in um, driving a net of its own
proc trunk_stage {name input x y} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  add_clock_buffer $::trunk_cell ${name}_buffer $input $net [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  lappend ::trunk_nets $net
  return $net
}

# A string of delay buffers ahead of one clock pin, placed at the pin. The
# buffer next to the pin can be of another cell.
proc delay_string {iterm name stages {pin_cell ""}} {
  set block [ord::get_db_block]
  lassign [iterm_xy $iterm] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set feed [$iterm getNet]
    set net  [odb::dbNet_create $block ${name}_$stage]
    $net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    set cell $::delay_cell
    if {$stage == 0 && $pin_cell ne ""} {
      set cell $pin_cell
    }
    add_clock_buffer $cell ${name}_buffer_$stage $feed $net $x $y
    set iterm [clock_iterm [$block findInst ${name}_buffer_$stage] A]
  }
  return $iterm
}

proc stages_for {delay} {
  expr {max(0, int(round($delay / $::delay_step)))}
}

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------
proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Rising clk arrival at a pin in ns, midway between early and late
proc arrival_ns {iterm corner} {
  sta::worst_slack_cmd max
  set pin   [sta_pin $iterm]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk $corner]} {
    utl::error FLW 61 "no clk arrival at [get_full_name $pin]"
  }
  return [expr {[dict get $times clk $corner] * 1e9}]
}

# Register clock pins behind a set of clock pins, through clock gates
proc registers_behind {iterms} {
  set found {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      lappend found $iterm
      continue
    }
    set net [[clock_iterm $inst GCLK] getNet]
    lappend found {*}[net_registers $net]
  }
  return $found
}

proc net_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend found {*}[net_registers [[clock_iterm $inst X] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend found {*}[registers_behind [list $iterm]]
    }
  }
  return $found
}

proc mean_arrival_ns {iterms corner} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival_ns $iterm $corner]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc register_mean_ns {corner} {
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure clk] name pins means
  return [expr {[dict get $means $corner] * 1e9}]
}

# The tile's own insertion delay, as its Liberty view states it
proc tile_insertion_ns {lib} {
  set file [open $lib r]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
    utl::error FLW 62 "$lib states no max_clock_tree_path on clk"
  }
  return $value
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
proc report_clock_balance {path corners} {
  set file [open $path w]
  foreach corner $corners {
    set mean [register_mean_ns $corner]
    set tile_delay [tile_insertion_ns $::tile_dir/nse_tile_$corner.lib]
    puts $file [format "%-6s top registers mean arrival %.3f ns" $corner $mean]
    for {set index 0} {$index < 6} {incr index} {
      set pin   [arrival_ns [tile_clock_pin $index] $corner]
      set site  [mean_arrival_ns [registers_behind [site_clock_pins $index]] $corner]
      puts $file [format "%-6s g_tile\[%d\] clk pin %.3f ns  inner registers %.3f ns (%+.3f)  site registers %.3f ns (%+.3f)" \
        $corner $index $pin [expr {$pin + $tile_delay}] [expr {$pin + $tile_delay - $mean}] $site [expr {$site - $mean}]]
    }
    foreach pins [sram_clock_pins] {
      foreach iterm $pins {
        set time [arrival_ns $iterm $corner]
        puts $file [format "%-6s %s/%s %.3f ns (%+.3f)" $corner [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] $time [expr {$time - $mean}]]
      }
    }
  }
  close $file
}

# -----------------------------------------------------------------------------
# Fanout
# -----------------------------------------------------------------------------
# Liberty's fanout limit of 8 holds on clock nets too, and repair_design
# leaves some nets into the SRAMs and some of the tree's gated roots above
# it. Their loads are split by position over new buffers of at most eight
# loads each.
proc split_wide_nets {limit} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [[ord::get_db] findMaster sg13g2_antennanp]} {
        lappend loads [concat [iterm_xy $iterm] [list $iterm]]
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit} continue
    set master sg13g2_buf_4
    if {[$net getSigType] eq "CLOCK"} {
      set master sg13g2_buf_8
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size   [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set iterms  [lmap member $members { lindex $member 2 }]
      set name    [format "split_%d" $count]
      set output  [odb::dbNet_create $block ${name}_net]
      $output setSigType [$net getSigType]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
      }
      add_clock_buffer $master $name $net $output {*}[centroid $iterms]
      incr count
    }
  }
  utl::info FLW 65 "$count buffers split nets of over $limit loads"
}
