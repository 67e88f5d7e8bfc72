# -----------------------------------------------------------------------------
# instance_power.tcl
# Instance power on sign-off's views with any activity
# -----------------------------------------------------------------------------
# Environment: POWER_SIGNOFF (a sign-off folder), POWER_ACTIVITY (optional,
# an activity file in sign-off's format), POWER_OUT (output folder).
# An activity file sets ::so::activity(PIN) to {transitions per second,
# share of time high} for each pin and port, with "." for the hierarchy and
# no escapes, and ends with the loop that applies them, as sign-off's does.
set signoff_dir $::env(POWER_SIGNOFF)
set out_dir     $::env(POWER_OUT)
set activity    $signoff_dir/activity/activity.tcl
if {[info exists ::env(POWER_ACTIVITY)] && $::env(POWER_ACTIVITY) ne ""} {
  set activity $::env(POWER_ACTIVITY)
}
file mkdir $out_dir

# Liberty, database and parasitics as sign-off's power script names them
namespace eval ::so {}
set recipe [open $signoff_dir/power/power.tcl]
set recipe_text [read $recipe]
close $recipe
foreach key {libs odb spef} {
  if {![regexp -line "^set ::so::$key (.*)\$" $recipe_text -> value]} {
    puts "Error: no ::so::$key in $signoff_dir/power/power.tcl"
    exit 1
  }
  set ::so::$key [eval list $value]
  set ::so::$key [lindex [set ::so::$key] 0]
}

if {[catch {

foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
if {$::so::spef ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
  read_spef $::so::spef
  sta::set_path_divider /
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff_dir/power/ports.sdc
source $activity

proc plain {object} { string map {\\ {}} [get_full_name $object] }

# Sign-off's own groups: an instance with a clock on an output, and the
# registers, as its clock tracing run found them with the mode's SDC
set groups [open $signoff_dir/power/clocks.log]
set clock_group [dict create]
set clock_ports {}
set registers [dict create]
foreach line [split [read $groups] \n] {
  if {[regexp {^GROUP clock (\S+)$} $line -> name]} { dict set clock_group $name 1 }
  if {[regexp {^GROUP sequential (\S+)$} $line -> name]} { dict set registers $name 1 }
  if {[regexp {^CLOCK (\S+) } $line -> name]} { lappend clock_ports $name }
}
close $groups
if {![dict size $clock_group] || ![dict size $registers]} {
  puts "Error: no groups in $signoff_dir/power/clocks.log"
  exit 1
}

# Instance table, as sign-off writes it, with each output net
set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tregister\tclock_driver\toutput_nets"
set clock_drivers {}
set flops {}
foreach inst [sta::network_leaf_instances] {
  set name [plain $inst]
  set clock_driver [dict exists $clock_group $name]
  set nets {}
  foreach pin [get_pins -quiet -of_objects $inst -filter {direction == output}] {
    set net [$pin net]
    if {$net ne "NULL"} { lappend nets [plain $net] }
  }
  if {$clock_driver} { lappend clock_drivers $inst }
  if {[dict exists $registers $name] && ![string match {RM_*} [get_property $inst ref_name]]
      && [get_property $inst ref_name] ne "nse_tile"} {
    lappend flops $inst
  }
  puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]] \
    [dict exists $registers $name] $clock_driver [join $nets ,]] \t]
}
close $table

# Loads of every clock net
set loads [open $out_dir/clock_loads.tsv w]
puts $loads "driver\tnet\tload\tcell\tpin\tpin_cap_pf"
proc write_loads {file driver net} {
  foreach load [get_pins -quiet -of_objects $net -filter {direction == input}] {
    set cap 0
    set port [$load liberty_port]
    if {$port ne "NULL"} { set cap [get_property $port capacitance] }
    puts $file [join [list $driver [plain $net] [plain [$load instance]] \
      [get_property [$load instance] ref_name] [get_property $load lib_pin_name] $cap] \t]
  }
}
foreach name $clock_ports {
  write_loads $loads port:$name [get_nets $name]
}
foreach inst $clock_drivers {
  foreach out [get_pins -quiet -of_objects $inst -filter {direction == output}] {
    set net [$out net]
    if {$net ne "NULL"} { write_loads $loads [plain $inst] $net }
  }
}
close $loads

# Flops with only their clock pin toggling: their power is then the clock
# pin's internal energy and leakage. This runs after the table, since the
# data pins keep no activity from here on.
set clock_pins {}
foreach inst $flops {
  set clock ""
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      set clock $pin
      continue
    }
    if {[get_property $pin direction] ni {input output}} continue
    set key [string map {\\ {} / .} [get_full_name $pin]]
    set duty 0
    if {[info exists ::so::activity($key)]} { set duty [lindex $::so::activity($key) 1] }
    sta::set_power_pin_activity $pin 0 $duty
  }
  if {$clock eq ""} {
    puts "Error: register [plain $inst] has no CLK pin"
    exit 1
  }
  lappend clock_pins $clock
}

# Power is found again once, after every data pin is quiet
set clocked [open $out_dir/register_clock.tsv w]
puts $clocked "instance\tcell\tclock_pin\tclock_net\tclock_only_w\tleakage_w"
foreach inst $flops clock $clock_pins {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $clocked [join [list [plain $inst] [get_property $inst ref_name] CLK [plain [$clock net]] \
    [lindex $power 3] [lindex $power 2]] \t]
}
close $clocked

} error]} { puts "Error: $error"; exit 1 }
puts "INSTANCE POWER DONE"
