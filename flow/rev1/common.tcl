# -----------------------------------------------------------------------------
# common.tcl
# Netlist edits, placement and reports of the change
# -----------------------------------------------------------------------------
set rev1_cells   {}
set rev1_touched [dict create]
set rev1_anchor  [dict create]

proc rev1_touch {net} {
  dict set ::rev1_touched [$net getName] 1
}

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------
proc history_macro {index} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} continue
    if {[string match "g_hist\\\\\\\[$index\\\\\\\].*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 200 "history macro $index: [llength $found] instances"
  }
  return [lindex $found 0]
}

# A register of the release by its RTL name; Yosys appends the flop type
proc register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$_" [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 201 "register $name: [llength $found] instances"
  }
  set inst [lindex $found 0]
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    utl::error FLW 202 "register $name is a [[$inst getMaster] getName]"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 203 "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The first cell behind a net that is not a buffer or a delay cell
proc source_cell {net} {
  while 1 {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [pin_net $inst A]
  }
}

# Logic loads of the release on a register's output: every load but the
# scan input of the next flop in the chain and the change's own cells
proc logic_loads {register} {
  set loads {}
  foreach iterm [[pin_net $register Q] getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
    if {[lsearch -exact $::rev1_cells [$iterm getInst]] >= 0} continue
    lappend loads $iterm
  }
  return $loads
}

proc reaches {net target depth} {
  foreach iterm [$net getITerms] {
    if {$iterm eq $target} {
      return 1
    }
    if {$depth > 1 && ![$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
      set out [output_net $inst]
      if {$out ne "NULL" && [reaches $out $target [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# The one logic load of a register's output that makes its next state, with
# the register's D pin at most depth cells behind it
proc next_state_load {register depth} {
  set d_pin [$register findITerm D]
  set found {}
  foreach iterm [logic_loads $register] {
    set out [output_net [$iterm getInst]]
    if {$out ne "NULL" && [reaches $out $d_pin $depth]} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 204 "[$register getName]: [llength $found] next-state loads"
  }
  return [lindex $found 0]
}

# The input pin of a cell that the given register drives, through buffers
proc source_pin {inst register} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[source_cell [$iterm getNet]] eq $register} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 205 "[$inst getName]: [llength $found] pins from [$register getName]"
  }
  return [lindex $found 0]
}

# The input pin of a cell that an inverter of the given register drives
proc inverted_source_pin {inst register} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set cell [source_cell [$iterm getNet]]
    if {$cell eq "NULL" || ![string match sg13g2_inv_* [[$cell getMaster] getName]]} continue
    if {[source_cell [pin_net $cell A]] eq $register} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 209 "[$inst getName]: [llength $found] pins from the inverted [$register getName]"
  }
  return [lindex $found 0]
}

# The load of a net whose cell leads to the given pin
proc load_toward {net target depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set out [output_net [$iterm getInst]]
    if {$out ne "NULL" && [reaches $out $target $depth]} {
      return $iterm
    }
  }
  utl::error FLW 219 "no load of [$net getName] leads to [[$target getInst] getName]"
}

proc check_reaches {net iterm depth} {
  if {![reaches $net $iterm $depth]} {
    utl::error FLW 217 "[$net getName] does not reach [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}

# The ID decode NAND(start, paddr == 0): its cone reaches every paddr bit,
# psel and penable and no other port, and the busy flag of the slave
proc check_id_decode {net} {
  set ports {}
  set registers {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend registers [$inst getName]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  set expected [concat [lmap bit [lsort -integer [list 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15]] { format "paddr\[%d\]" $bit }] penable psel]
  if {[lsort $ports] ne [lsort $expected]} {
    utl::error FLW 206 "ID decode reaches ports [lsort $ports]"
  }
  if {[lsearch -glob $registers {u_apb/u_slave/busy$*}] < 0} {
    utl::error FLW 207 "ID decode does not read busy: $registers"
  }
  utl::info FLW 208 "ID decode: [llength $ports] ports, registers [lsort -unique $registers]"
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------
# A new cell with its output on a new net, named after the cell
proc add_gate {master name pins output} {
  set block [ord::get_db_block]
  set lib_cell [[ord::get_db] findMaster $master]
  if {$lib_cell eq "NULL"} {
    utl::error FLW 210 "no master $master"
  }
  set inst [odb::dbInst_create $block $lib_cell $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    rev1_touch $net
  }
  set out [odb::dbNet_create $block ${name}_out]
  [$inst findITerm $output] connect $out
  rev1_touch $out
  lappend ::rev1_cells $inst
  return $out
}

proc move_pin {iterm net} {
  rev1_touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  rev1_touch $net
}

# A buffer on a branch of a net, next to the net's driver
proc tap_buffer {net name} {
  set out [add_gate sg13g2_buf_4 $name [list A $net] X]
  anchor $name [driver_iterm $net]
  return $out
}

# A new cell placed next to the given pin rather than at its nets' centre
proc anchor {name iterm} {
  dict set ::rev1_anchor $name $iterm
}

# Every load of the release on a net moves to a new net
proc move_loads {net new_net} {
  set moved 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [lsearch -exact $::rev1_cells [$iterm getInst]] >= 0} continue
    move_pin $iterm $new_net
    incr moved
  }
  utl::info FLW 218 "[$net getName]: $moved loads on [$new_net getName]"
}

# Every logic load of the release on a register but the kept one moves to a
# new net
proc move_logic_loads {register keep net} {
  set moved 0
  foreach iterm [logic_loads $register] {
    if {$iterm eq $keep || [lsearch -exact $::rev1_cells [$iterm getInst]] >= 0} continue
    move_pin $iterm $net
    incr moved
  }
  if {!$moved} {
    utl::error FLW 211 "[$register getName]: no load to move"
  }
  utl::info FLW 212 "[$register getName]: $moved loads on [$net getName]"
}

# One XOR or XNOR for each pair of nets
proc compare_bits {prefix pairs master} {
  set outputs {}
  set index 0
  foreach {a b} $pairs {
    lappend outputs [add_gate $master ${prefix}_diff$index [list A $a B $b] [expr {[string match *xnor* $master] ? "Y" : "X"}]]
    incr index
  }
  return $outputs
}

# High when none of up to four nets is; these drive wires across the hub,
# so they are of the stronger size
proc none_set {name nets} {
  set master [dict get {2 sg13g2_nor2_2 3 sg13g2_nor3_2 4 sg13g2_nor4_2} [llength $nets]]
  set pins {}
  foreach pin {A B C D} net $nets {
    if {$net ne ""} {
      lappend pins $pin $net
    }
  }
  return [add_gate $master $name $pins Y]
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# Each new cell at the centre of the placed pins on its nets, in the order
# of creation, so that a cell follows the cells that feed it. A second pass
# takes in the loads that were placed after their driver.
proc place_new_cells {} {
  foreach inst [concat $::rev1_cells $::rev1_cells] {
    set iterms {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer ne $inst && [$peer isPlaced]} {
          lappend iterms $other
        }
      }
    }
    if {[dict exists $::rev1_anchor [$inst getName]]} {
      set iterms [list [dict get $::rev1_anchor [$inst getName]]]
    }
    lassign [centroid $iterms] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Every placed cell but the new ones is locked while the legalizer runs
proc legalize_new_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::rev1_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  foreach inst $::rev1_cells {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      utl::error FLW 213 "[$inst getName] is not placed"
    }
  }
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# The resizer may buffer the nets that the new cells drive and size the new
# cells, and must leave every other net and instance as released. Its new
# buffers join the change's cells and their nets its touched nets.
proc repair_change {report repair} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach inst [$block getInsts] {
    dict set names [$inst getName] [[$inst getMaster] getName]
    $inst setDoNotTouch [expr {[lsearch -exact $::rev1_cells $inst] < 0}]
  }
  foreach net [$block getNets] {
    set driver [driver_iterm $net]
    set new [expr {$driver ne "NULL" && [lsearch -exact $::rev1_cells [$driver getInst]] >= 0}]
    $net setDoNotTouch [expr {!$new}]
    # A buffer ahead of a load needs the load's cell free; the check below
    # makes sure that no such cell is changed
    if {$new} {
      foreach iterm [$net getITerms] {
        [$iterm getInst] setDoNotTouch 0
      }
    }
  }

  # A new net is held to a sharp edge, so that a small gate of the change
  # never drives a wire across the hub. The release's own nets are not
  # touched, so the limit binds only on the change.
  {*}$repair

  set added {}
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    set name [$inst getName]
    if {[dict exists $names $name] && [lsearch -exact $::rev1_cells $inst] < 0 \
        && [dict get $names $name] ne [[$inst getMaster] getName]} {
      utl::error FLW 220 "repair resized $name of the release"
    }
    if {[dict exists $names $name] && [dict get $names $name] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          rev1_touch [$iterm getNet]
        }
      }
    }
    if {![dict exists $names $name]} {
      lappend added $inst
      lappend ::rev1_cells $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          rev1_touch [$iterm getNet]
        }
      }
    }
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  set out [open $report w]
  puts $out "cells added by repair: [llength $added]"
  foreach inst $added {
    puts $out "  [$inst getName] [[$inst getMaster] getName]"
  }
  close $out
  utl::info FLW 214 "repair added [llength $added] cells"
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# Every touched net loses its wires and is routed again; the router keeps
# the wires of the others
proc destroy_touched_wires {} {
  set block [ord::get_db_block]
  set count 0
  foreach name [dict keys $::rev1_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  utl::info FLW 215 "$count touched nets lose their wires, [dict size $::rev1_touched] touched in all"
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
proc report_change {path} {
  set out [open $path w]
  puts $out "new cells: [llength $::rev1_cells]"
  foreach inst $::rev1_cells {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
      }
    }
    lassign [$inst getLocation] x y
    puts $out [format "  %-22s %-16s (%8.2f, %7.2f)  %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [join $pins " "]]
  }
  puts $out "touched nets: [dict size $::rev1_touched]"
  foreach name [lsort [dict keys $::rev1_touched]] {
    puts $out "  $name"
  }
  close $out
}

# Worst setup and hold slack at the endpoints that the change reaches, over
# both corners
set rev1_probes {
  u_asm/read_apb$_DFF_PN0_/D
  u_asm/apb_pending$_DFFE_PN0P_/D
  u_asm/read_macro\[0\]$_DFF_PN0_/D
  u_asm/read_macro\[1\]$_DFF_PN0_/D
  u_asm/fetch_active$_DFF_PN0_/D
  u_asm/fetch_ring\[0\]$_DFFE_PN0P_/D
  u_asm/fetch_ring\[1\]$_DFFE_PN0P_/D
  g_hist\[0\].u_hist/u_macro/B_MEN
  g_hist\[1\].u_hist/u_macro/B_MEN
  g_hist\[0\].u_hist/u_macro/B_ADDR*
  g_hist\[1\].u_hist/u_macro/B_ADDR*
  g_hist\[0\].u_hist/u_macro/A_ADDR*
  g_hist\[1\].u_hist/u_macro/A_ADDR*
  u_xbar/apb_pending$_DFFE_PN0P_/D
  u_xbar/hist_wr_done$_DFF_PN0_/D
  u_xbar/a_men\[0\]$_DFF_PN0_/D
  u_xbar/a_men\[1\]$_DFF_PN0_/D
  u_xbar/g_macro\[0\].u_port_gate/u_cell/GATE
  u_xbar/g_macro\[1\].u_port_gate/u_cell/GATE
  u_apb/u_slave/prdata\[8\]$_DFFE_PN0P_/D
}

proc slack_text {value} {
  if {[string is double -strict $value] && abs($value) < 1e6} {
    return [format %.3f $value]
  }
  return $value
}

proc probe_worst_setup {} {
  set worst 1e9
  foreach pattern $::rev1_probes {
    foreach pin [get_pins -quiet $pattern] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc report_probes {path} {
  set out [open $path w]
  puts $out [format "%-52s %9s %9s" endpoint setup hold]
  foreach pattern $::rev1_probes {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
      utl::error FLW 216 "no pin matches $pattern"
    }
    set worst_setup 1e9
    set worst_hold 1e9
    foreach pin $pins {
      set setup [get_property $pin slack_max]
      set hold  [get_property $pin slack_min]
      if {[string is double -strict $setup] && $setup < $worst_setup} { set worst_setup $setup }
      if {[string is double -strict $hold] && $hold < $worst_hold} { set worst_hold $hold }
    }
    set name [expr {[llength $pins] > 1 ? $pattern : [get_full_name $pins]}]
    puts $out [format "%-52s %9s %9s" $name [slack_text $worst_setup] [slack_text $worst_hold]]
  }
  close $out
}

# Paths through the outputs of the change's cells
proc report_change_paths {path} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rev1_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  utl::redirectFileBegin $path
  foreach corner {slow fast} {
    foreach {side name} {max setup min hold} {
      puts "corner $corner, $name, through the change's cells"
      report_checks -scenes $corner -path_delay $side -through $pins -fields {slew cap fanout} -format full_clock_expanded
      report_checks -scenes $corner -path_delay $side -through $pins -group_path_count 10 -endpoint_path_count 1 -format end
    }
  }
  utl::redirectFileEnd
}

# -----------------------------------------------------------------------------
# Between sessions
# -----------------------------------------------------------------------------
proc write_change_cells {path} {
  set out [open $path w]
  foreach inst $::rev1_cells {
    puts $out [$inst getName]
  }
  close $out
}

proc read_change_cells {path} {
  set in [open $path r]
  set block [ord::get_db_block]
  foreach name [split [string trim [read $in]] "\n"] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 221 "change cell $name is missing"
    }
    lappend ::rev1_cells $inst
  }
  close $in
}
