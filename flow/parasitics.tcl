# -----------------------------------------------------------------------------
# parasitics.tcl
# Plain names, extraction and SPEF reading
# -----------------------------------------------------------------------------

# The tree builder escapes the slashes of the hierarchical names that it
# copies into its nets, and a SPEF holds only one form of a name, so about
# 900 nets of the top went unannotated in the flow's own timing. Escaped
# slashes are made plain, as sign-off's export does.
proc plain_names {} {
  set block [ord::get_db_block]
  set count 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
      incr count
    }
  }
  utl::info FLW 90 "$count escaped names made plain"
}

# One nominal extraction, scaled to each corner
proc extract_corners {prefix corners} {
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 nominal
    set ::extraction_corner nominal
  }
  extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
  write_spef ${prefix}_nominal.spef
  foreach corner $corners {
    write_corner_spef ${prefix}_nominal.spef $corner ${prefix}_$corner.spef
    bar_divider ${prefix}_$corner.spef
  }
  file delete ${prefix}_nominal.spef
}

# The extractor writes hierarchical names with plain slashes under a slash
# divider, and a reader then looks for modules that a flat netlist lacks.
# The divider becomes a bar, under which a slash is part of the name.
proc bar_divider {path} {
  set in   [open $path r]
  set text [read $in]
  close $in
  if {![regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text]} {
    utl::error FLW 96 "$path states no slash divider"
  }
  set out [open $path w]
  puts -nonewline $out $text
  close $out
}

# Instance names hold slashes, so a SPEF is read with the divider it states
proc read_corner_spef {corner path} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
  sta::set_path_divider $divider
  read_spef -corner $corner $path
  sta::set_path_divider /
}
