# -----------------------------------------------------------------------------
# antenna_lef.tcl
# Abstract with antenna figures on every signal pin
# -----------------------------------------------------------------------------
# Inputs from the environment: ANTENNA_DB (final database), ANTENNA_ABSTRACT
# (the abstract that write_abstract_lef wrote), ANTENNA_LEFS (cell, macro and
# block LEFs that carry the figures) and ANTENNA_OUT (the LEF to write)
set database $::env(ANTENNA_DB)
set abstract $::env(ANTENNA_ABSTRACT)
set out_path $::env(ANTENNA_OUT)

# -----------------------------------------------------------------------------
# Pin figures of the cells and macros
# -----------------------------------------------------------------------------
# Gate and diffusion area of each MACRO and PIN, in um2. A pin that states
# several layers takes its largest figure.
proc read_antenna_figures {path} {
  set file [open $path r]
  set macro ""
  set pin   ""
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO {
        set macro [lindex $words 1]
      }
      PIN {
        set pin [lindex $words 1]
      }
      END {
        if {[lindex $words 1] eq $pin} {
          set pin ""
        } elseif {[lindex $words 1] eq $macro} {
          set macro ""
        }
      }
      ANTENNAGATEAREA -
      ANTENNADIFFAREA {
        if {$macro ne "" && $pin ne ""} {
          set key [list $macro $pin [lindex $words 0]]
          set value [lindex $words 1]
          if {![info exists ::figures($key)] || $value > $::figures($key)} {
            set ::figures($key) $value
          }
        }
      }
    }
  }
  close $file
}

foreach lef $::env(ANTENNA_LEFS) {
  read_antenna_figures $lef
}
utl::info FLW 101 "[array size figures] antenna figures read from [llength $::env(ANTENNA_LEFS)] LEFs"

proc figure {master pin kind} {
  set key [list $master $pin $kind]
  if {[info exists ::figures($key)]} {
    return $::figures($key)
  }
  return ""
}

# -----------------------------------------------------------------------------
# Areas on each port net
# -----------------------------------------------------------------------------
read_db $database
set block [ord::get_db_block]

# Every gate pin on the port's net adds its gate area, and every driver or
# diode its diffusion area. A pin that the LEFs give no figure for stops
# the script, since a missing gate would pass an integrator's check.
set missing {}
array set gate_area {}
array set diff_area {}
array set pin_layer {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set gate 0.0
  set diff 0.0
  set net  [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set master [[$iterm getInst] getMaster]
      set pin    [$mterm getName]
      set gate_figure [figure [$master getName] $pin ANTENNAGATEAREA]
      set diff_figure [figure [$master getName] $pin ANTENNADIFFAREA]
      if {$gate_figure eq "" && $diff_figure eq ""} {
        lappend missing "$name: [$master getName]/$pin ([$mterm getIoType])"
        continue
      }
      if {$gate_figure ne ""} {
        set gate [expr {$gate + $gate_figure}]
      }
      if {$diff_figure ne ""} {
        set diff [expr {$diff + $diff_figure}]
      }
    }
  }
  set gate_area($name) $gate
  set diff_area($name) $diff

  # The pin's own layer, the top one where it has several
  set top_level -1
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        set top_level [$layer getRoutingLevel]
        set pin_layer($name) [$layer getName]
      }
    }
  }
  if {$top_level < 0} {
    lappend missing "$name: no pin shape"
  }
}
foreach line [lrange $missing 0 19] {
  utl::warn FLW 102 "no antenna figure for $line"
}
if {[llength $missing]} {
  utl::error FLW 103 "[llength $missing] pins on port nets have no antenna figure in the LEFs"
}

# -----------------------------------------------------------------------------
# Abstract with the figures
# -----------------------------------------------------------------------------
# The figures go after each signal pin's USE statement, ahead of its ports,
# as the kit's own cell LEF places them.
set in   [open $abstract r]
set text [split [read $in] "\n"]
close $in

set lines   {}
set pin     ""
set written {}
foreach line $text {
  set words [regexp -all -inline {\S+} $line]
  lappend lines $line
  switch -- [lindex $words 0] {
    PIN {
      set pin [lindex $words 1]
    }
    END {
      if {[lindex $words 1] eq $pin} {
        set pin ""
      }
    }
    USE {
      if {$pin eq "" || [lindex $words 1] ni {SIGNAL CLOCK}} continue
      if {![info exists gate_area($pin)]} {
        utl::error FLW 104 "$abstract has pin $pin, which the database lacks"
      }
      set layer $pin_layer($pin)
      if {$gate_area($pin) > 0} {
        lappend lines [format "    ANTENNAGATEAREA %.4f LAYER %s ;" $gate_area($pin) $layer]
      }
      if {$diff_area($pin) > 0} {
        lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff_area($pin) $layer]
      }
      if {$gate_area($pin) == 0 && $diff_area($pin) == 0} {
        utl::warn FLW 105 "$pin reaches no gate and no diffusion"
      }
      lappend written $pin
    }
  }
}

# Every signal port of the database must have had its pin in the abstract
set expected [lsort [array names gate_area]]
if {[lsort $written] ne $expected} {
  set absent {}
  foreach name $expected {
    if {$name ni $written} {
      lappend absent $name
    }
  }
  utl::error FLW 106 "[llength $absent] signal ports have no pin in $abstract: [lrange $absent 0 9]"
}

file mkdir [file dirname $out_path]
set out [open $out_path w]
puts -nonewline $out [join $lines "\n"]
close $out

# -----------------------------------------------------------------------------
# Read-back
# -----------------------------------------------------------------------------
# The written LEF must read without a message and carry every figure
utl::teeStringBegin
set failed [catch {read_lef -library $out_path} message]
set text [utl::teeStringEnd]
if {$failed || [regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $text line]} {
  utl::error FLW 109 "$out_path does not read cleanly: [expr {$failed ? $message : $line}]"
}
array unset figures
read_antenna_figures $out_path
foreach name $written {
  foreach {kind area} [list ANTENNAGATEAREA $gate_area($name) ANTENNADIFFAREA $diff_area($name)] {
    set read_back [figure [$block getName] $name $kind]
    if {$area > 0 && ($read_back eq "" || abs($read_back - $area) > 0.0001)} {
      utl::error FLW 110 "$out_path: $name $kind reads back as '$read_back' for $area"
    }
  }
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
set inputs 0
set outputs 0
foreach name $written {
  if {[[$block findBTerm $name] getIoType] eq "INPUT"} {
    incr inputs
  } else {
    incr outputs
  }
}
set largest [lindex [lsort -real -decreasing [lmap name $written { set gate_area($name) }]] 0]
utl::info FLW 107 "figures on [llength $written] signal pins ($inputs in, $outputs out), largest gate area $largest um2"
utl::info FLW 108 "written $out_path"
