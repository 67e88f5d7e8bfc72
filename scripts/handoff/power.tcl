# -----------------------------------------------------------------------------
# power.tcl
# Workload power of one level at the typical and slow corners
# -----------------------------------------------------------------------------
# Inputs from the environment: POWER_LEVEL, POWER_BUILD (build folder,
# default build), POWER_FOLDER (the level's folder, default
# POWER_BUILD/LEVEL), POWER_SAIF (activity of the workload run), POWER_PINS
# (the run's pins that the SAIF cannot name), POWER_SCOPES
# (the level's instances in the SAIF), POWER_SDC (resolved functional
# constraints), POWER_OUT (the report to write) and, at the top,
# POWER_TILES (the tile's report)
source flow/setup.tcl
source flow/corners.tcl
source flow/parasitics.tcl

set level    $::env(POWER_LEVEL)
set build    [expr {[info exists ::env(POWER_BUILD)] ? $::env(POWER_BUILD) : "build"}]
set folder   [expr {[info exists ::env(POWER_FOLDER)] ? $::env(POWER_FOLDER) : "$build/$level"}]
set saif     $::env(POWER_SAIF)
set pin_file $::env(POWER_PINS)
set corners  {typ slow}

# Share of the pins that the workload must annotate, clock pins included
set least_annotated 0.95

# -----------------------------------------------------------------------------
# Final database with its parasitics
# -----------------------------------------------------------------------------
if {$level eq "lisbon_nse"} {
  read_corners $corners 1
  foreach corner $corners {
    read_liberty -corner $corner $build/nse_tile/views/nse_tile_$corner.lib
  }
} else {
  read_corners $corners
}
read_db $folder/final/final.odb
foreach corner $corners {
  read_corner_spef $corner $folder/final/${level}_$corner.spef
}
read_constraints $::env(POWER_SDC)

# -----------------------------------------------------------------------------
# Power of each instance of the level in the workload
# -----------------------------------------------------------------------------
# Groups of report_power, in mW: total, internal, switching, leakage, and
# the clock tree's buffers, inverters and gates
proc corner_power {corner} {
  utl::redirectStringBegin
  report_power -scene $corner -format json -digits 6
  set text [utl::redirectStringEnd]
  foreach group {Total Clock} {
    if {![regexp "\"$group\": \\{\\s*\"internal\": (\\S+),\\s*\"switching\": (\\S+),\\s*\"leakage\": (\\S+),\\s*\"total\": (\\S+)\\s*\\}" \
            $text -> internal switching leakage total]} {
      utl::error FLW 140 "report_power at $corner has no $group group"
    }
    set figures($group) [lmap watts [list $total $internal $switching $leakage] { expr {$watts * 1e3} }]
  }
  return [concat $figures(Total) [lindex $figures(Clock) 0]]
}

# report_activity_annotation counts the pins that each source annotated
# and those left unannotated. The pins of the table count as input, and
# nothing else sets activity here, so both count as annotated.
proc annotated_share {} {
  utl::redirectStringBegin
  report_activity_annotation
  set text [utl::redirectStringEnd]
  set counts [dict create saif 0 input 0]
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\s*(vcd|saif|input|unannotated)\s+(\d+)\s*$} $line -> source count]} {
      utl::error FLW 146 "report_activity_annotation gave an unknown line: $line"
    }
    dict set counts $source $count
  }
  if {![dict exists $counts unannotated]} {
    utl::error FLW 141 "report_activity_annotation gave no count of unannotated pins:\n$text"
  }
  set total 0
  foreach count [dict values $counts] {
    incr total $count
  }
  list [expr {[dict get $counts saif] + [dict get $counts input]}] $total
}

# Pins of the table under one scope: parent, instance, pin, duty and
# transitions per ns. Brackets in the instance's name are escaped, while
# those of a pin name index a bus.
proc read_pin_table {file_name scope} {
  set file [open $file_name r]
  set count 0
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    if {[llength $line] != 5} {
      utl::error FLW 147 "$file_name: unknown line $line"
    }
    lassign $line parent instance pin duty density
    if {$parent ne $scope} {
      continue
    }
    set pattern [string map {\[ \\[ \] \\] * \\* ? \\?} $instance]/$pin
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 1} {
      set_power_activity -pins $pins -density $density -duty $duty
      incr count
    }
  }
  close $file
  return $count
}

# read_saif keeps annotating after the end of its scope, matching later
# instances by name from the level's top (the top's own cells share names
# such as _10135_ with the tile's). Each scope is therefore read from a
# copy of the SAIF that holds that scope alone.
proc scope_saif {saif scope file_name} {
  set source [open $saif r]
  set target [open $file_name w]
  set blocks {}
  set names {}
  set inside 0
  set found 0
  while {[gets $source line] >= 0} {
    set text [string trim $line]
    if {[string match "(INSTANCE *" $text]} {
      lappend names [lindex $text 1]
      set path [join $names /]
      if {!$inside && $path eq $scope} {
        set inside [llength $blocks]
        set found 1
      }
      set keep [expr {$inside || [string first $path/ $scope/] == 0}]
      lappend blocks [list instance $keep]
    } elseif {$text eq "(SAIFILE" || $text eq "(NET"} {
      set keep [expr {$inside || [llength $blocks] == 0}]
      lappend blocks [list block $keep]
    } elseif {$text eq ")"} {
      lassign [lindex $blocks end] kind keep
      set blocks [lrange $blocks 0 end-1]
      if {$kind eq "instance"} {
        set names [lrange $names 0 end-1]
      }
      if {$inside && [llength $blocks] == $inside} {
        set inside 0
      }
    } else {
      set keep [expr {[llength $blocks] == 0 || [lindex $blocks end 1]}]
    }
    if {$keep} {
      puts $target $line
    }
  }
  close $source
  close $target
  if {!$found} {
    utl::error FLW 149 "$saif holds no scope $scope"
  }
}

set rows {}
set scope_file [file join [file dirname $saif] [file rootname [file tail $saif]]_${level}_scope.saif]
foreach scope $::env(POWER_SCOPES) {
  scope_saif $saif $scope $scope_file
  read_saif -scope $scope $scope_file
  utl::info FLW 148 "[read_pin_table $pin_file $scope] pin activities set from [file tail $pin_file]"
  lassign [annotated_share] annotated total
  set share [expr {double($annotated) / $total}]
  utl::info FLW 142 [format "%s: %d of %d pins annotated (%.1f%%)" $scope $annotated $total [expr {100 * $share}]]
  if {$share < $least_annotated} {
    utl::error FLW 143 [format "%s annotates %.1f%% of the pins, below %.0f%%" $saif [expr {100 * $share}] \
                          [expr {100 * $least_annotated}]]
  }
  foreach corner $corners {
    lappend rows [list [lindex [split $scope /] end] $corner {*}[corner_power $corner]]
  }
}

file delete $scope_file

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set out [open $::env(POWER_OUT) w]
puts $out "# Workload power of $level, written by scripts/handoff/power.tcl"
puts $out "# activity [file tail $saif], constraints [file tail $::env(POWER_SDC)], parasitics of each corner"
puts $out "# figures in mW; the clock tree counts its buffers, inverters and gates"
puts $out [format "%-20s %-6s %9s %9s %9s %9s %9s %7s" instance corner total internal switching leakage clock_tree share]
foreach row $rows {
  lassign $row name corner total internal switching leakage clock
  puts $out [format "%-20s %-6s %9.4f %9.4f %9.4f %9.4f %9.4f %6.1f%%" \
               $name $corner $total $internal $switching $leakage $clock [expr {100 * $clock / $total}]]
}

# The tiles' timing views hold no power, so the top adds each tile's own
# figure from the tile's report
if {$level eq "lisbon_nse"} {
  set file [open $::env(POWER_TILES) r]
  set tile_rows [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^(#|instance|\s*$)}]
  close $file
  puts $out ""
  puts $out [format "%-21s %-6s %9s %9s %9s %11s" sum corner total top tiles clock_share]
  foreach row $rows {
    lassign $row name corner total internal switching leakage clock
    set tiles 0.0
    set tile_clock 0.0
    set count 0
    foreach tile_row $tile_rows {
      if {[lindex $tile_row 1] eq $corner} {
        set tiles      [expr {$tiles + [lindex $tile_row 2]}]
        set tile_clock [expr {$tile_clock + [lindex $tile_row 6]}]
        incr count
      }
    }
    if {$count != 6} {
      utl::error FLW 144 "$::env(POWER_TILES) holds $count tiles at $corner, not 6"
    }
    set all [expr {$total + $tiles}]
    puts $out [format "%-21s %-6s %9.4f %9.4f %9.4f %10.1f%%" \
                 "$level with tiles" $corner $all $total $tiles [expr {100 * ($clock + $tile_clock) / $all}]]
  }
}
close $out
utl::info FLW 145 "written $::env(POWER_OUT)"
