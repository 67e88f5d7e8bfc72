# -----------------------------------------------------------------------------
# views.tcl
# Top level LEF and timing view of the change, one corner
# -----------------------------------------------------------------------------
# The release's view script runs unchanged on the change's final database:
# the build folder is pointed at the change's as soon as the release's
# settings have set it.
rename source release_source
proc source {path} {
  uplevel 1 [list release_source $path]
  if {$path eq "flow/lisbon_nse/settings.tcl"} {
    set ::build_dir build/lisbon_nse_rev1
  }
}
release_source flow/lisbon_nse/views.tcl
