# -----------------------------------------------------------------------------
# corners.tcl
# Several timing corners in one session
# -----------------------------------------------------------------------------
# Repair after the clock tree needs setup at the slow corner and hold at the
# fast one, so both are loaded together. Views and sign-off reports take one
# corner a session instead.
proc read_corners {corners {macro_libs 0}} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::platform_dir/lib/sg13g2_stdcell_$::cell_corner($corner).lib
    if {$macro_libs} {
      foreach lib [sram_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
  }
}

# The kit's extraction rules are nominal. The slow and fast corners take the
# spread of its other rule sets as a scale on every capacitance.
array set capacitance_scale {
  slow 1.12
  typ  1.00
  fast 0.88
}

proc write_corner_spef {nominal corner path} {
  set in   [open $nominal r]
  set text [read $in]
  close $in
  set scaled "*C_UNIT $::capacitance_scale($corner) PF"
  if {![regsub {\*C_UNIT 1 PF} $text $scaled text]} {
    utl::error FLW 40 "$nominal has no capacitance unit of 1 PF"
  }
  set out [open $path w]
  puts -nonewline $out $text
  close $out
}

# Insertion delay and spread of the clock arrivals at the registers, at each
# corner. report_clock_skew pairs launch and capture and reads far more than
# the spread, so the arrivals are listed from the measurement in the signoff SDC procedures.
proc report_register_arrivals {path} {
  lassign [::clock_arrival::measure clk] name pins means
  set file [open $path w]
  dict for {corner mean} $means {
    set times {}
    dict for {pin corners} $pins {
      lappend times [dict get $corners $corner]
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest   [tcl::mathfunc::max {*}$times]
    set line [format "%-6s registers %4d  insertion mean %.3f ns  min %.3f ns  max %.3f ns  spread %.3f ns" \
      $corner [llength $times] [sta::time_sta_ui $mean] [sta::time_sta_ui $earliest] \
      [sta::time_sta_ui $latest] [sta::time_sta_ui [expr {$latest - $earliest}]]]
    puts $file $line
    utl::info FLW 41 $line
  }
  close $file
}
