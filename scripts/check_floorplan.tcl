# -----------------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan and scan targets against the placed design
# -----------------------------------------------------------------------------
# Run in OpenROAD from the project root with CHECK_LEVEL set to nse_tile or
# lisbon_nse. CHECK_SETTINGS names another settings file, and CHECK_DB
# another database in place of the level's placed one.
set level    $::env(CHECK_LEVEL)
set settings flow/$level/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  set settings $::env(CHECK_SETTINGS)
}
source $settings
source flow/scan_chains.tcl

set checked_db $::build_dir/place.odb
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set checked_db $::env(CHECK_DB)
}

set passed 0
set failed 0
proc check {name ok detail} {
  if {$ok} {
    puts "PASS  $name: $detail"
    incr ::passed
  } else {
    puts "FAIL  $name: $detail"
    incr ::failed
  }
}

# -----------------------------------------------------------------------------
# Targets of the specification
# -----------------------------------------------------------------------------
set tile_start_utilization 0.58
set utilization_tolerance  0.01
set tile_signal_layer      Metal4
set tile_supply_layer      Metal5
set top_signal_layer       Metal5
set top_supply_layers      {Metal5 TopMetal1 TopMetal2}
set tile_chains            2
set top_chains             {12 13 14 15}
set max_tile_channel       25.0
set min_macro_halo         10.0
set outline_ratio          4.0
set outline_tolerance      0.02

set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
proc layer_at_most {layer limit} {
  expr {[lsearch $::layer_order $layer] <= [lsearch $::layer_order $limit]}
}

# Top layer of the flow's signal layer range, as Metal2-Metal4
proc signal_top {} {
  lindex [split $::signal_layers -] end
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Edge of a pin: the die side that its box touches
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMax] == [$die yMax]} { return north }
      if {[$box yMin] == [$die yMin]} { return south }
      if {[$box xMin] == [$die xMin]} { return west }
      if {[$box xMax] == [$die xMax]} { return east }
    }
  }
  return none
}

proc pin_layers {bterm} {
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  lsort -unique $layers
}

# Signal pins on the expected edges and layers, supply pins on their layers
proc check_pins {edges signal_limit supply_layers} {
  set wrong_edge {}
  set wrong_layer {}
  set wrong_supply {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach layer [pin_layers $bterm] {
        if {$layer ni $supply_layers} {
          lappend wrong_supply "$name on $layer"
        }
      }
      continue
    }
    set expected ""
    foreach {pattern edge} $edges {
      if {[string match $pattern $name]} {
        set expected $edge
        break
      }
    }
    if {[pin_edge $bterm] ne $expected} {
      lappend wrong_edge "$name on [pin_edge $bterm], not $expected"
    }
    foreach layer [pin_layers $bterm] {
      if {![layer_at_most $layer $signal_limit]} {
        lappend wrong_layer "$name on $layer"
      }
    }
  }
  check "pin sides" [expr {![llength $wrong_edge]}] \
    [expr {[llength $wrong_edge] ? [join [lrange $wrong_edge 0 4] ", "] : "every signal pin on its edge"}]
  check "pin layers" [expr {![llength $wrong_layer]}] \
    [expr {[llength $wrong_layer] ? [join [lrange $wrong_layer 0 4] ", "] : "signal pins up to $signal_limit"}]
  check "supply pins" [expr {![llength $wrong_supply]}] \
    [expr {[llength $wrong_supply] ? [join [lrange $wrong_supply 0 4] ", "] : "on [join $supply_layers {, }]"}]
}

# No signal wire above the level's top layer. A routed wire is read with the
# wire decoder, whose current layer after a point, via or rectangle is the
# layer that the element lies on or, for a via, reaches.
proc check_wires {limit} {
  set high     0
  set decoder  [odb::dbWireDecoder]
  set elements [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_VIA \
    $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_RECT]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in $elements && ![layer_at_most [[$decoder getLayer] getName] $limit]} {
        incr high
      }
    }
  }
  check "routing layers" [expr {$high == 0}] "$high signal wire shapes above $limit"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Scan data pins and scan outputs that a net reaches, through buffers. Hold
# repair puts delay cells on scan paths of a routed database, and those are
# followed as buffers too.
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[scan_loads $out]
      }
    }
  }
  return $found
}

# Follow one chain from its scan input, returning its flops and the port it
# ends at
proc trace_chain {scan_in} {
  set net   [[[ord::get_db_block] findBTerm $scan_in] getNet]
  set flops {}
  for {set guard 0} {$guard < 100000} {incr guard} {
    set loads [scan_loads $net]
    set next  [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $next] == 1 && ![llength $ports]} {
      set flop [lindex $next 0 1]
      lappend flops $flop
      set net [[$flop findITerm Q] getNet]
      if {$net eq "NULL"} {
        return [list $flops ""]
      }
    } elseif {![llength $next] && [llength $ports] == 1} {
      return [list $flops [lindex $ports 0 1]]
    } else {
      return [list $flops ""]
    }
  }
  return [list $flops ""]
}

proc check_chains {chains} {
  set total [llength [scan_flops]]
  set seen  0
  foreach chain $chains {
    lassign [trace_chain "scan_in\[$chain\]"] flops end
    set domains {}
    foreach flop $flops {
      lappend domains [clock_port [$flop findITerm CLK]]
    }
    set domains [lsort -unique $domains]
    set last    [lindex $flops end]
    set ok [expr {$end eq "scan_out\[$chain\]" && [llength $domains] == 1 && [llength $flops] > 0 \
      && ![is_synchronizer $last]}]
    check "chain $chain" $ok [format "%d flops of %s, ends at %s%s" [llength $flops] \
      [join $domains /] [expr {$end eq "" ? "no port" : $end}] \
      [expr {[llength $flops] && [is_synchronizer $last] ? " after a synchronizer" : ""}]]
    incr seen [llength $flops]
  }
  check "scan flops on chains" [expr {$seen == $total}] "$seen of $total"
}

# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------
proc check_tile {} {
  check "start utilization setting" \
    [expr {abs($::core_utilization - $::tile_start_utilization) < 1e-6}] \
    [format "core sized for %.1f%%" [expr {100 * $::core_utilization}]]
  check "signal layer setting" [expr {[signal_top] eq $::tile_signal_layer}] \
    "signals on $::signal_layers"
  check "supply pin setting" [expr {$::pin_strap_layer eq $::tile_supply_layer}] \
    "supply pins on $::pin_strap_layer"
  check "chain setting" [expr {$::scan_chains == $::tile_chains}] "$::scan_chains chains"

  # Utilization at the start, on the scan netlist before any repair, read
  # into a database of its own
  set start [odb::dbDatabase_create]
  odb::read_db $start $::build_dir/scan.odb
  set block [[$start getChip] getBlock]
  set dbu   [$block getDbUnitsPerMicron]
  set area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  set core [$block getCoreArea]
  set utilization [expr {$area * $dbu * $dbu / (double([$core dx]) * [$core dy])}]
  check "start utilization" [expr {abs($utilization - $::tile_start_utilization) <= $::utilization_tolerance}] \
    [format "%.1f%% of the core after scan replacement" [expr {100 * $utilization}]]

  read_db $::checked_db
  check_pins {* north} $::tile_signal_layer [list $::tile_supply_layer]
  check_wires $::tile_signal_layer
  set chains {}
  for {set chain 0} {$chain < $::tile_chains} {incr chain} {
    lappend chains $chain
  }
  check_chains $chains
}

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
proc instances_of {master} {
  lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]}
  }
}

proc check_top {} {
  check "halo setting" [expr {$::macro_halo >= $::min_macro_halo}] "$::macro_halo um"
  check "channel setting" [expr {$::tile_channel <= $::max_tile_channel}] "$::tile_channel um"
  check "signal layer setting" [expr {[signal_top] eq $::top_signal_layer}] \
    "signals on $::signal_layers"
  check "chain setting" [expr {[lsort -integer [concat $::clk_chains $::pclk_chains]] eq $::top_chains}] \
    "chains [concat $::clk_chains $::pclk_chains]"

  read_db $::checked_db
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  check "outline" [expr {abs($ratio - $::outline_ratio) <= $::outline_tolerance * $::outline_ratio}] \
    [format "%.2f x %.2f um, %.3f to 1" [microns [$die dx]] [microns [$die dy]] $ratio]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]

  # Tiles in one row, facing their macros, with narrow channels
  set tiles {}
  foreach inst [instances_of $::tile_master] {
    regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index
    lappend tiles [list $index $inst [[$inst getBBox] xMin]]
  }
  set tiles [lsort -integer -index 0 $tiles]
  set wrong {}
  foreach entry $tiles {
    lassign $entry index inst
    set expected [expr {$index in $::north_tiles ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
      lappend wrong "tile $index [$inst getOrient]"
    }
  }
  check "tile orientation" [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join $wrong ", "] : "tiles $::north_tiles R0, $::south_tiles MX"}]

  set widest 0.0
  set by_x [lsort -integer -index 2 $tiles]
  for {set k 1} {$k < [llength $by_x]} {incr k} {
    if {$k == 3} continue
    set gap [microns [expr {[[[lindex $by_x $k 1] getBBox] xMin] - [[[lindex $by_x [expr {$k - 1}] 1] getBBox] xMax]}]]
    set widest [expr {max($widest, $gap)}]
  }
  check "channels between tiles" [expr {$widest <= $::max_tile_channel}] \
    [format "widest %.2f um in the wings" $widest]

  # Macros in their strips, pins facing the tile row
  set wrong {}
  foreach master [list $::coef_master $::hist_master] {
    foreach inst [instances_of $master] {
      set box    [$inst getBBox]
      set north  [expr {[$box yMin] > $middle}]
      set expected [expr {$north ? "R0" : "MX"}]
      if {[$inst getOrient] ne $expected} {
        lappend wrong "[$inst getName] [$inst getOrient]"
      }
    }
  }
  foreach inst [instances_of $::coef_master] {
    regexp {g_coef\\?\[(\d+)\\?\]} [$inst getName] -> index
    set north [expr {[[$inst getBBox] yMin] > $middle}]
    if {$north != ($index in $::north_tiles)} {
      lappend wrong "coefficient macro $index in the wrong strip"
    }
  }
  check "macro orientation" [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join $wrong ", "] : "north R0, south MX, each by its tile"}]

  # No cell inside a halo or a channel between tiles
  set keepouts {}
  foreach master [list $::coef_master $::hist_master] {
    foreach inst [instances_of $master] {
      set box [$inst getBBox]
      set halo [expr {int($::min_macro_halo * [$block getDbUnitsPerMicron])}]
      lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  for {set k 1} {$k < [llength $by_x]} {incr k} {
    if {$k == 3} continue
    set west [[lindex $by_x [expr {$k - 1}] 1] getBBox]
    set east [[lindex $by_x $k 1] getBBox]
    lappend keepouts [list [$west xMax] [$west yMin] [$east xMin] [$east yMax]]
  }
  set inside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach area $keepouts {
      lassign $area x1 y1 x2 y2
      if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
        incr inside
        break
      }
    }
  }
  check "halos and keep-outs" [expr {$inside == 0}] "$inside cells inside a macro halo or a tile channel"

  check_pins {src_* north res_* south clk south * west} $::top_signal_layer $::top_supply_layers
  check_wires $::top_signal_layer
  check_chains $::top_chains
}

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------
if {$level eq "nse_tile"} {
  check_tile
} else {
  check_top
}
puts "floorplan: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
