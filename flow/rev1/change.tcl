# -----------------------------------------------------------------------------
# change.tcl
# History port interlock and ID revision on the released top
# -----------------------------------------------------------------------------
source flow/setup.tcl
source flow/corners.tcl
source flow/parasitics.tcl
source flow/stages.tcl
source flow/lisbon_nse/settings.tcl
source flow/lisbon_nse/clock.tcl
source flow/rev1/common.tcl

set start_dir  $build_dir
set build_dir  build/lisbon_nse_rev1
set report_dir $build_dir/reports
set work_dir   $build_dir/work
file mkdir $report_dir $work_dir

read_views [concat [sram_lefs] [list $tile_dir/nse_tile.lef]]
read_corners {slow fast} 1
foreach corner {slow fast} {
  read_liberty -corner $corner $tile_dir/nse_tile_$corner.lib
}
read_db $start_dir/final/final.odb
set ::clock_tree_built 1
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Objects of the release
# -----------------------------------------------------------------------------
# Port A of each history macro: address, write enable and port B address at
# the macro's own pins
foreach macro {0 1} {
  set sram($macro) [history_macro $macro]
  foreach bit {0 1 2 3 4 5 6 7} {
    set a_addr($macro,$bit) [pin_net $sram($macro) "A_ADDR\[$bit\]"]
    set b_addr($macro,$bit) [pin_net $sram($macro) "B_ADDR\[$bit\]"]
  }
  set a_wen($macro) [pin_net $sram($macro) A_WEN]
}

# Assembler: the pending APB read, the prefetch flag, the macro select and
# the read tracking. apb_go is the D input of read_apb, and the D input of
# read_macro[m] is port B enable m ahead of the wrapper's test-mode gate.
set read_pending  [register u_asm/apb_pending]
set fetch_active  [register u_asm/fetch_active]
set read_select   [register u_apb/u_bank/mem_target\\\[0\\\]]
set read_track    [register u_asm/read_apb]
foreach macro {0 1} {
  set port_enable($macro) [pin_net [register u_asm/read_macro\\\[$macro\\\]] D]
  check_reaches $port_enable($macro) [$sram($macro) findITerm B_MEN] 4
}

# Prefetch of the next cycle: the next state of the prefetch flag and of the
# ring count, and the slot, which is the step number. Every net of the
# release that a new cell far from its driver reads gets a buffer or an
# inverter at the driver, so that the release's paths keep their load.
set fetch_next [pin_net $fetch_active D]
foreach bit {0 1} {
  set ring_next($bit) [pin_net [register u_asm/fetch_ring\\\[$bit\\\]] D]
}
foreach bit {0 1 2 3 4 5} {
  set slot($bit) [tap_buffer [pin_net [register u_seq/prefetch_slot\\\[$bit\\\]] Q] rev1_slot$bit]
}

# Crossbar: the pending APB write and its word
set write_pending [register u_xbar/apb_pending]
foreach bit {0 1 2 3 4 5} {
  set write_addr($bit) [pin_net [register u_xbar/apb_addr\\\[$bit\\\]] Q]
}
foreach bit {6 7} {
  set write_addr($bit) [tap_buffer [pin_net [register u_xbar/apb_addr\\\[$bit\\\]] Q] rev1_write_ring$bit]
}

# APB slave: bit 8 of the read data, and the ID read decode. _103_ is
# NAND(start, paddr == 0) of the release netlist, whose structure the check
# below confirms.
set id_data    [register u_apb/u_slave/prdata\\\[8\\\]]
set id_decode  [$block findNet u_apb/u_slave/net583]
check_id_decode $id_decode


# -----------------------------------------------------------------------------
# Port A write hit at each history macro
# -----------------------------------------------------------------------------
# write_hit = A_WEN & (A_ADDR == B_ADDR), next to the macro's pins
foreach macro {0 1} {
  set prefix rev1_hit$macro
  set pairs {}
  foreach bit {0 1 2 3 4 5 6 7} {
    lappend pairs $a_addr($macro,$bit) $b_addr($macro,$bit)
  }
  set differences [compare_bits $prefix $pairs sg13g2_xor2_1]
  set same($macro,0) [none_set ${prefix}_same0 [lrange $differences 0 3]]
  set same($macro,1) [none_set ${prefix}_same1 [lrange $differences 4 7]]
  set write_hit($macro) [add_gate sg13g2_and3_2 $prefix \
    [list A $same($macro,0) B $same($macro,1) C $a_wen($macro)] X]
  anchor $prefix [$sram($macro) findITerm A_WEN]
}

# -----------------------------------------------------------------------------
# APB read hold in the assembler
# -----------------------------------------------------------------------------
# The read waits while port A of its macro writes the addressed word. The
# hold gates every term that the pending flag drives: apb_go, and with it
# read_apb, and both port B enables, and with them read_macro. The flag
# itself stays set while the hold lasts. Each term is gated where it is
# made, because the release routes the flag between the hub's two halves
# and the hit of macro 0 comes from the north strip.
set select [tap_buffer [pin_net $read_select Q] rev1_read_select]
set pending [pin_net $read_pending Q]
set idle [add_gate sg13g2_inv_2 rev1_fetch_idle [list A [pin_net $fetch_active Q]] Y]
anchor rev1_fetch_idle [driver_iterm [pin_net $fetch_active Q]]

# apb_go = pending & ~fetch & ~hold, from the release's NOR of fetch and
# the inverted flag
set go_pin [inverted_source_pin [[driver_iterm [pin_net $read_track D]] getInst] $read_pending]
set hold_north [add_gate sg13g2_mux2_1 rev1_read_hold_north \
  [list A0 $write_hit(0) A1 $write_hit(1) S $select] X]
set go_blocked [add_gate sg13g2_or2_1 rev1_read_go \
  [list A [$go_pin getNet] B $hold_north] X]
anchor rev1_read_hold_north $go_pin
anchor rev1_read_go $go_pin
move_pin $go_pin $go_blocked

# Port B enable 0 = fetch | (pending & ~select & ~hit0): the release's enable
# is cleared where the hit of macro 0 meets it outside a prefetch, at the
# branch to the macro's pin, from the compare's own terms
set hit_idle [add_gate sg13g2_and4_1 rev1_port0_hold \
  [list A $same(0,0) B $same(0,1) C $a_wen(0) D $idle] X]
set enable0 [add_gate sg13g2_nor2b_2 rev1_port0_enable \
  [list A $hit_idle B_N $port_enable(0)] Y]
set pin_branch [load_toward $port_enable(0) [$sram(0) findITerm B_MEN] 3]
anchor rev1_port0_hold $pin_branch
anchor rev1_port0_enable $pin_branch
move_loads $port_enable(0) $enable0

# Port B enable 1 = fetch | (pending & select & ~hit1): the flag's input of
# the release's AND-OR takes the flag without the hit of macro 1
set enable1_pin [source_pin [source_cell $port_enable(1)] $read_pending]
set pending1 [add_gate sg13g2_nor2b_1 rev1_port1_pending \
  [list A $write_hit(1) B_N $pending] Y]
anchor rev1_port1_pending $enable1_pin
move_pin $enable1_pin $pending1

# Next state = release's next state | pending & hold, at the flag's D pin.
# The select is merged with the flag ahead of the hits, which come late
# from the macros: keep = D | (pending & sel & hit1) | (pending & ~sel & hit0)
set pending_d [$read_pending findITerm D]
set pending_sel1 [add_gate sg13g2_and2_1 rev1_read_pending1 [list A $pending B $select] X]
set pending_sel0 [add_gate sg13g2_nor2b_1 rev1_read_pending0 [list A $select B_N $pending] Y]
set held_n [add_gate sg13g2_a22oi_1 rev1_read_held \
  [list A1 $pending_sel1 A2 $write_hit(1) B1 $pending_sel0 B2 $write_hit(0)] Y]
set kept [add_gate sg13g2_nand2b_1 rev1_read_keep \
  [list A_N [$pending_d getNet] B $held_n] Y]
foreach name {rev1_read_pending1 rev1_read_pending0 rev1_read_held rev1_read_keep} {
  anchor $name $pending_d
}
move_pin $pending_d $kept

# -----------------------------------------------------------------------------
# APB write hold in the crossbar
# -----------------------------------------------------------------------------
# A write granted in one cycle is made at the next edge, so it waits while
# the prefetch reads its word at that edge:
# write_hold = fetch_next & (ring_next == apb_addr[7:6]) & (slot == apb_addr[5:0])
# The ring part is made beside the prefetch's registers, whose next state
# comes late, and the slot part beside the crossbar's address registers.
set ring_same [compare_bits rev1_ring [list $write_addr(6) $ring_next(0) $write_addr(7) $ring_next(1)] sg13g2_xnor2_1]
set ring_hit [add_gate sg13g2_and3_2 rev1_ring_hit \
  [list A [lindex $ring_same 0] B [lindex $ring_same 1] C $fetch_next] X]
anchor rev1_ring_diff0 [driver_iterm $ring_next(0)]
anchor rev1_ring_diff1 [driver_iterm $ring_next(1)]
anchor rev1_ring_hit [driver_iterm $fetch_next]

set pairs {}
foreach bit {0 1 2 3 4 5} {
  lappend pairs $write_addr($bit) $slot($bit)
  anchor rev1_slot_diff$bit [driver_iterm $write_addr($bit)]
}
set differences [compare_bits rev1_slot $pairs sg13g2_xor2_1]
set slot_same0 [none_set rev1_slot_same0 [lrange $differences 0 3]]
set slot_same1 [none_set rev1_slot_same1 [lrange $differences 4 5]]
set write_hold [add_gate sg13g2_and3_2 rev1_hold \
  [list A $slot_same0 B $slot_same1 C $ring_hit] X]
set write_go [add_gate sg13g2_nor2b_1 rev1_write_go \
  [list A $write_hold B_N [pin_net $write_pending Q]] Y]
anchor rev1_hold [driver_iterm [pin_net $write_pending Q]]
anchor rev1_write_go [driver_iterm [pin_net $write_pending Q]]

set keep [next_state_load $write_pending 2]
move_logic_loads $write_pending $keep $write_go

# -----------------------------------------------------------------------------
# ID revision
# -----------------------------------------------------------------------------
# Bit 8 of prdata loads 1 on an ID read: D = D_release | (start & id_hit)
set id_pin [$id_data findITerm D]
set id_next [add_gate sg13g2_nand2b_1 rev1_id_revision \
  [list A_N [$id_pin getNet] B $id_decode] Y]
move_pin $id_pin $id_next


# -----------------------------------------------------------------------------
# Placement and design rules
# -----------------------------------------------------------------------------
# Each new cell goes to the centre of the pins that it connects, inputs
# first, and the legalizer moves only the new cells into free sites. The
# resizer then sizes the new cells and buffers their nets to a sharp edge
# on placement estimates, with every other net and cell dont_touch.
source $platform_dir/setRC.tcl
set_fitted_layer_rc {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
place_new_cells
remove_fillers
legalize_new_cells
estimate_parasitics -placement
set_max_transition 0.50 [current_design]
repair_change $report_dir/11_2_repair.rpt {repair_design -slew_margin 10 -cap_margin 20 -max_wire_length 700}
legalize_new_cells
filler_placement -prefix REV1_FILL_ $fill_cells
global_connect
check_legal
report_change $report_dir/11_1_change.rpt

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
destroy_touched_wires
set route_args [list -output_drc $report_dir/11_route_drc.rpt -verbose 1]
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
global_route -congestion_iterations 100 -congestion_report_file $report_dir/11_congestion.rpt
write_db $work_dir/route_input.odb
detailed_route {*}$route_args
antenna_rounds $report_dir/11_antennas.rpt $route_args 3

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check_legal
check_supplies
check_grid $supply_nets
set antenna_nets [check_antennas -report_file $report_dir/11_antennas.rpt]
count_route_markers $report_dir/11_route_drc.rpt $report_dir/11_route_drc_count.rpt $antenna_nets
check_idle_cells $report_dir/11_idle_cells.rpt

write_db $build_dir/change.odb
