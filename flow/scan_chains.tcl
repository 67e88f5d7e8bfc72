# -----------------------------------------------------------------------------
# scan_chains.tcl
# Scan enable hook-up and chain stitching by location
# -----------------------------------------------------------------------------
set scan_flop_pattern {sg13g2_sdf*}

# Flop names of the synchronizer wrappers. No chain may end on one, because
# its output would then reach a scan port.
set synchronizer_patterns {*meta_q* *stage_q*}

proc scan_flops {} {
  lmap cell [get_cells -filter "ref_name =~ $::scan_flop_pattern"] {
    sta::sta_to_db_inst $cell
  }
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 20 "no port $name"
  }
  return [$bterm getNet]
}

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------
proc connect_scan_enable {port} {
  set net   [port_net $port]
  set count 0
  foreach flop [scan_flops] {
    set pin [$flop findITerm SCE]
    $pin disconnect
    $pin connect $net
    incr count
  }
  utl::info FLW 21 "$count scan flops enabled by $port"
}

# -----------------------------------------------------------------------------
# Clock domains
# -----------------------------------------------------------------------------
# The clock port behind a clock pin, through clock gates, buffers and
# inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    set clock_input [$inst findITerm CLK]
    if {$clock_input ne "NULL"} {
      set net [$clock_input getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# -----------------------------------------------------------------------------
# Ordering
# -----------------------------------------------------------------------------
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# One chain runs down the west half of its band and back up the east half,
# in strips that alternate direction, so it starts and ends at the north.
proc order_band {flops strip} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set strip [expr {int(round($strip * $dbu))}]
  set rows  {}
  foreach flop $flops {
    lappend rows [list $flop {*}[centre $flop]]
  }
  set rows   [lsort -integer -index 1 $rows]
  set middle [expr {[llength $rows] / 2}]
  set order  {}
  foreach half [list [lrange $rows 0 [expr {$middle - 1}]] [lrange $rows $middle end]] direction {down up} {
    set strips {}
    foreach row $half {
      dict lappend strips [expr {[lindex $row 2] / $strip}] $row
    }
    set keys [lsort -integer [dict keys $strips]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set west_first [expr {$direction eq "down"}]
    foreach key $keys {
      set members [lsort -integer -index 1 [dict get $strips $key]]
      if {!$west_first} {
        set members [lreverse $members]
      }
      set west_first [expr {!$west_first}]
      foreach member $members {
        lappend order [lindex $member 0]
      }
    }
  }
  return $order
}

proc is_synchronizer {flop} {
  foreach pattern $::synchronizer_patterns {
    if {[string match $pattern [$flop getName]]} {
      return 1
    }
  }
  return 0
}

# Move the last non-synchronizer flop to the end of the chain
proc end_on_plain_flop {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![is_synchronizer [lindex $order $index]]} {
      set flop [lindex $order $index]
      return [concat [lreplace $order $index $index] [list $flop]]
    }
  }
  utl::error FLW 22 "a chain holds only synchronizer flops"
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
# The chain's last Q drives the scan output in place of the RTL's tie-off.
# The port gets its own buffer in placement.
proc connect_scan_out {port q_net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old   [$bterm getNet]
  $bterm disconnect
  $bterm connect $q_net
  release_tie_off $old
}

# Remove the tie cell or buffer behind a net that no longer has a load
proc release_tie_off {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      odb::dbInst_destroy $driver
    } elseif {[string match sg13g2_buf_* $master]} {
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      if {$input ne "NULL"} {
        release_tie_off $input
      }
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
}

proc stitch_chain {flops scan_in scan_out} {
  set block    [ord::get_db_block]
  set previous [port_net $scan_in]
  foreach flop $flops {
    set data [$flop findITerm SCD]
    $data disconnect
    $data connect $previous
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
      $q connect $net
    }
    set previous [$q getNet]
  }
  connect_scan_out $scan_out $previous
}

# Stitch the scan flops of one clock domain into chains of equal length, each
# over its own band of x, from the named scan ports
proc stitch_domain {domain ports strip} {
  set flops {}
  foreach flop [scan_flops] {
    if {[clock_port [$flop findITerm CLK]] eq $domain} {
      lappend flops [list $flop [lindex [centre $flop] 0]]
    }
  }
  set flops  [lmap entry [lsort -integer -index 1 $flops] { lindex $entry 0 }]
  set chains [llength $ports]
  set total  [llength $flops]
  if {$total < $chains} {
    utl::error FLW 23 "$domain has $total scan flops for $chains chains"
  }
  set first 0
  set index 0
  foreach pair $ports {
    set last  [expr {($index + 1) * $total / $chains - 1}]
    set order [end_on_plain_flop [order_band [lrange $flops $first $last] $strip]]
    stitch_chain $order {*}$pair
    utl::info FLW 24 "chain [lindex $pair 0] to [lindex $pair 1]: [llength $order] flops of $domain"
    set first [expr {$last + 1}]
    incr index
  }
  return $total
}

proc check_all_stitched {stitched} {
  set total [llength [scan_flops]]
  if {$stitched != $total} {
    utl::error FLW 25 "$stitched of $total scan flops are on a chain"
  }
}
