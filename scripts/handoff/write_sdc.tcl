# -----------------------------------------------------------------------------
# write_sdc.tcl
# Constraints of one mode with every value resolved
# -----------------------------------------------------------------------------
# Inputs from the environment: SDC_LEVEL, SDC_MODE, SDC_BUILD (build folder,
# default build), SDC_FOLDER (the level's folder, default SDC_BUILD/LEVEL),
# SDC_OUT (the SDC to write or check), SDC_TIMING (slack summary of the
# constraints as written) and SDC_STEP (write, else check); SDC_IN replaces
# constraints/LEVEL_MODE.sdc
source flow/setup.tcl
source flow/corners.tcl
source flow/parasitics.tcl

set level    $::env(SDC_LEVEL)
set mode     $::env(SDC_MODE)
set build    [expr {[info exists ::env(SDC_BUILD)] ? $::env(SDC_BUILD) : "build"}]
set folder   [expr {[info exists ::env(SDC_FOLDER)] ? $::env(SDC_FOLDER) : "$build/$level"}]
set sdc      [expr {[info exists ::env(SDC_IN)] ? $::env(SDC_IN) : "constraints/${level}_$mode.sdc"}]
set out_path $::env(SDC_OUT)
set step     [expr {[info exists ::env(SDC_STEP)] ? $::env(SDC_STEP) : "write"}]
set corners  {slow fast}

# -----------------------------------------------------------------------------
# Final database at the sign-off corners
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

# -----------------------------------------------------------------------------
# Slack summary
# -----------------------------------------------------------------------------
# Worst slack of every path group and its ten worst endpoints at each corner
proc slack_summary {path corners} {
  utl::redirectFileBegin $path
  foreach corner $corners {
    foreach side {max min} {
      puts "corner $corner, $side"
      report_checks -path_delay $side -format slack_only -digits 4 -scenes $corner
      report_checks -path_delay $side -group_path_count 10 -format end -digits 4 -scenes $corner
    }
  }
  utl::redirectFileEnd
}

proc read_text {path} {
  set file [open $path r]
  set text [read $file]
  close $file
  return $text
}

# Text without lines that match pattern
proc text_without {path pattern} {
  join [lsearch -all -inline -not -regexp [split [read_text $path] "\n"] $pattern] "\n"
}

# -----------------------------------------------------------------------------
# Evaluated constraints, or a standalone read of the written ones
# -----------------------------------------------------------------------------
if {$step eq "write"} {
  set ::clock_tree_built 1
  read_constraints $sdc
  file mkdir [file dirname $out_path]
  write_sdc -no_timestamp -digits 4 $out_path
  set text [read_text $out_path]
  set out [open $out_path w]
  puts $out "# ${level}_$mode.sdc: $mode mode of $level, written by scripts/handoff/write_sdc.tcl"
  puts $out "# from $sdc on the final layout, with every value resolved"
  puts -nonewline $out $text
  close $out
  slack_summary $::env(SDC_TIMING) $corners
  utl::info FLW 131 "$sdc evaluated on $folder/final/final.odb, written to $out_path"
} else {
  # This session never sources the sign-off helper, so a call to it fails the
  # read. The file must also name neither the helper nor a sourced file.
  set text [read_text $out_path]
  if {[regexp -line {^\s*source\M.*|.*(at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff).*} $text line]} {
    utl::error FLW 132 "$out_path is not standalone: $line"
  }
  if {[llength [info commands at_mean_arrival]]} {
    utl::error FLW 133 "the sign-off helper is loaded in the checking session"
  }
  read_constraints $out_path

  # The same slacks as the constraints that it was written from
  set summary [file rootname $::env(SDC_TIMING)]_standalone[file extension $::env(SDC_TIMING)]
  slack_summary $summary $corners
  # A tool message comes once in a session, wherever the timing is first
  # updated, so it is no part of the comparison
  set message {^\[(WARNING|INFO) }
  if {[text_without $summary $message] ne [text_without $::env(SDC_TIMING) $message]} {
    utl::error FLW 134 "$out_path times differently from $sdc (compare $summary with $::env(SDC_TIMING))"
  }

  # Written again, the constraints come out the same
  set again [file rootname $summary].sdc
  write_sdc -no_timestamp -digits 4 $again
  if {[text_without $again {^#}] ne [text_without $out_path {^#}]} {
    utl::error FLW 135 "$out_path does not come back unchanged through read_sdc and write_sdc (see $again)"
  }
  utl::info FLW 136 "$out_path reads on its own and times as $sdc"
}
