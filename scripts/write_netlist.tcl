# -----------------------------------------------------------------------------
# write_netlist.tcl
# Netlist and estimated parasitics of a placed database
# -----------------------------------------------------------------------------
source flow/setup.tcl

set database $::env(NETLIST_DB)
set netlist  $::env(NETLIST_OUT)

# Kit and macro timing views, so that wire loads see real pin capacitances
set macro_libs {}
if {[info exists ::env(NETLIST_LIBS)]} {
  set macro_libs $::env(NETLIST_LIBS)
}
read_corner slow $macro_libs
read_db $database

file mkdir [file dirname $netlist]
write_verilog $netlist
utl::info CHK 1 "netlist of $database written to $netlist"

# Parasitics are estimated from the placement, wires routed on the
# platform's layer averages
if {[info exists ::env(NETLIST_SPEF)] && $::env(NETLIST_SPEF) ne ""} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(NETLIST_SPEF)
  utl::info CHK 2 "placement parasitics written to $::env(NETLIST_SPEF)"
}
