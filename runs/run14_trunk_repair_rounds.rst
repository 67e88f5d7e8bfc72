=========================================================
Run 14: the planned clock tree through the repair rounds
=========================================================

Run 14 takes the trunk tree of the specification (section 10) through routing and the repair rounds, which run 12 could not finish. It answers four questions on the way: where the first repair round's detailed route stalled, why the route stage read setup 2.3 ns worse on extracted wires than global route did, which mode the rounds time, and which cells serve no function. Its stages ran by hand in a build folder seeded with run 11's synthesis, at ``FLOW_THREADS`` 8 for the route and repair stages and 4 for the clock tree trials. The flow that came out of it is that of commit 2f6c192. Run 15 started the release from that flow and stopped on the same kind of stall in the route stage, after which the trunk lost its rule (commit 103987d), as ``runs/run16_release_1_1.rst`` records.

1. The stall in the first repair round
======================================

Run 12's first round was run again from its routed database, with the round's database written before every detailed route. The router's first call after the round's edits went from 14,146 violations to none. The call after the first antenna pass (94 diodes) reached the third, guides-tiles iteration and then worked on one thread::

    Completing 80% with 44 violations.
        elapsed time = 00:00:17, memory = 4054.38 (MB).
    Completing 90% with 19 violations.
        elapsed time = 00:04:05, memory = 3051.62 (MB).
    Completing 100% with 0 violations.
        elapsed time = 00:35:48, memory = 3081.16 (MB).

A stack read with gdb during the wait held one worker in ``FlexGridGraph::search`` under ``FlexDRWorker::routeNet``. Run 12 was stopped 25 minutes into the same wait. The database before that call was then routed three more ways, and the outcomes are given below.

=====================================================  =======  ====================================================
Input to the antenna pass's detailed route             Threads  Outcome
=====================================================  =======  ====================================================
As written, trunk with its double-spacing rule         8        31 minutes on one worker, then clean (above)
As written                                             4        0 violations, then ``DRT-0206``, six trunk nets open
Trunk rule removed, its wires kept                     8        0 violations, then ``DRT-0206``, the same six nets
Wires of the 14 ruled trunk nets removed               8        3,540, 157, 101, 0 violations, clean, 2 min 50 s
=====================================================  =======  ====================================================

The open nets were ``clock_arm_1``, ``clock_half_1``, ``clock_arm_3``, ``clock_half_3``, ``clock_half_4`` and ``clock_arm_5``::

    Error: clock_arm_1 1 pin not visited #guides = 33
    Error: clock_half_3 2 pin not visited #guides = 16
    [ERROR DRT-0206] checkConnectivity error.

Their unvisited pieces lie in the south channel at y = 254 to 260 um between x = 1,468 and 1,946 um, on Metal2 to Metal5, where the three south arms leave the hub side by side. Their pins, guides and buffers were the same before and after the antenna pass, so the router broke wires that it had been given whole, while it reworked the nets around them. A diode on ``clock_half_5`` and a legalization move of ``clock_half_0_buffer`` (0.96 um) had sent two more trunk nets back to the router in the same round. The cause is therefore the router's repair of existing double-width trunk wires among changed neighbours, with or without the rule. A trunk net routed from its guides, as in the route stage and in the round's first call, came out clean every time.

The flow of this run fixed the trunk buffers once they were placed, and cleared the wires of the ruled trunk nets before every detailed route after the route stage's first one, so that they were routed afresh. Each round keeps its databases before each detailed route (``eco/round_N_route.odb``, ``eco/round_N_antenna_K.odb``). No detailed route of this run's rounds took more than a few minutes. Run 15's route stage then worked on one worker for over ten minutes in its first detailed route, where the trunk is routed from its guides, so the rule was dropped altogether, and the trunk's buffers stay fixed.

2. Global route against extraction
==================================

The ten worst setup endpoints of run 11's route stage were timed on the same pins with the global route estimate just before detailed route, which was replayed from run 11's databases with the same result (+0.05 ns). They are given below.

====  =================================  ==========  ==========
Path  Endpoint                           Estimate    Extracted
====  =================================  ==========  ==========
1     ``g_feed[0].u_feed/stall``         +0.485 ns   -2.293 ns
2     ``g_bcast[1].u_bcast/stall_copy``  +0.717 ns   -1.936 ns
3     ``g_feed[1].u_feed/stall``         +0.860 ns   -1.808 ns
4     ``g_bcast[3].u_bcast/stall_copy``  +1.055 ns   -1.572 ns
5     ``g_bcast[0].u_bcast/stall_copy``  +1.354 ns   -1.292 ns
6     ``g_bcast[2].u_bcast/stall_copy``  +1.297 ns   -1.260 ns
7     ``g_feed[2].u_feed/stall``         +1.179 ns   -1.111 ns
8     ``u_apb/u_bank/line_shadow[102]``  +1.022 ns   -1.082 ns
9     ``u_apb/u_bank/line_shadow[120]``  +1.066 ns   -0.918 ns
10    ``u_apb/u_bank/line_shadow[123]``  +1.130 ns   -0.913 ns
====  =================================  ==========  ==========

Paths 1 to 7 share the stall cone from ``u_asm/fifo_count[1]`` through ``u_seq/_1220_`` (``sg13g2_nor4_2``) and ``stall_next``, and paths 8 to 10 the APB shadow writes. With the extracted parasitics of one net at a time swapped for the estimate's, ``u_seq/_0795_`` recovered 1.69 ns (0.172 against 0.305 pF, a slew of 2.31 against 4.02 ns), ``u_apb/net1916`` 0.92 ns, ``u_apb/u_bank/net1915`` 0.49 ns, ``net2655`` 0.46 ns and ``stall_next`` 0.38 ns. All 16 path nets swapped together brought the paths back to within 0.2 ns of the estimate. These nets run 0.4 to 1.2 mm on Metal4 and Metal5. Routed lengths were 14% shorter to 4% longer than their guides, no route-stage diode sat on them, every one of them existed before detailed route, and none touched a tile or SRAM pin.

The estimate takes its layer values from the kit's setRC.tcl, which gives Metal5 0.086 fF/um. A least-squares fit of extracted capacitance against routed length over 8,833 nets gives 0.170, 0.173, 0.194 and 0.190 fF/um on Metal2 to Metal5 at the nominal corner, and the slow corner's SPEF carries the 1.12 scale of the flow's extraction, which the estimate lacked. On the worst path the missing scale explains 0.43 ns of the 2.78 ns, the layer capacitance (mostly Metal5) 1.79 ns, and coupling and resistance above the fitted mean 0.56 ns. Global route, route and the clock tree stage's repairs now set the fitted capacitance with each corner's scale (``set_fitted_layer_rc``), the route stage repairs in two passes with setup, slew and capacitance margins (0.25 ns, 20%, 20%), and the top's repair at global route uses a setup margin of 0.20 ns. The results of the stages are given below. Run 14 has the register tree of run 10; run 16 has the tree of section 5.

==============================================  ==================  ===========  ===========
Stage, functional mode, flow's own report       Run 11              Run 14       Run 16
==============================================  ==================  ===========  ===========
Global route, after repair and diodes           -0.11 ns            -0.06 ns     see run 16
Route stage before detailed route (estimate)    +0.05 ns            +0.20 ns     see run 16
Route stage on extracted wires                  -2.29 ns            +0.14 ns     see run 16
Repair rounds with work                         7                   4            see run 16
Repair rounds, wall time                        3,067 s             2,518 s      see run 16
==============================================  ==================  ===========  ===========

The route stage's extracted setup is within 0.2 ns of global route's in run 14, where the aim was 0.3 ns. The flow's reports read the SDC before the parasitics, as section 3 explains, and the route stage still does. Run 14's first round therefore started from +0.144 ns and -0.112 ns of hold, and balanced 239 clock buffers, which the later rounds took up.

3. Modes in the repair rounds
=============================

The rounds repaired setup over both modes at the functional clock, so from run 11's sixth round the stop rule read a shift path from ``scan_en`` (-0.60 ns) that sign-off times at 40 ns. Setup is now repaired with ``scan_en`` held low, as the functional mode holds it, and hold with ``scan_en`` free, so that the shift paths are still repaired. The stop rule reads each mode at its own clock, in a session of its own on the round's database (``flow/lisbon_nse/mode_timing.tcl``), and takes the worse of the two.

The first version of those sessions read the SDC before the parasitics, and run 14's last rounds then read the shift mode's output hold at -0.088 ns (``res_valid`` against a reference register chosen on unannotated wires). The SDC measures the registers' mean clock arrival as it is read, and the port budgets count from it, so the sessions now read the SDC after the parasitics, as sign-off does. On the same database that gives +0.050 ns of hold in both modes and +0.110 ns of functional setup. The round session itself had kept the SDC that it read on the routed database without parasitics, and read -0.272 ns of functional setup there. It now reads the SDC again after every extraction, and so does the top's final stage. Run 14's rounds are given below as the stage wrote them, before both changes, with the worse of the two modes in the stop rule.

=====  ==========  =========  ===========  ==========  ====  ===  ===========
Input  Func setup  Func hold  Shift setup  Shift hold  Slew  Cap  Clock edits
=====  ==========  =========  ===========  ==========  ====  ===  ===========
1      +0.144      -0.112     +24.863      -0.112      8     2    none
2      -0.369      -0.024     +24.978      -0.024      0     0    253
3      +0.151      +0.039     +24.887      +0.026      0     0    6
4      +0.160      +0.051     +24.638      -0.088      0     0    15
5      +0.160      +0.051     +24.638      -0.088      0     0    1
6      +0.160      +0.051     +24.638      -0.088      0     0    0
=====  ==========  =========  ===========  ==========  ====  ===  ===========

The loop ended before round 6, since round 5 changed nothing. No detailed route of the rounds took more than a few minutes, and the last left 0 markers and 0 antenna nets.

4. Cells that drive nothing
===========================

The final stage of both levels now counts the cells none of whose outputs reaches a port or an input pin, tie, fill, tap, decap and antenna cells aside, and fails on any. On release 1.0 the count was 191 at the top and 27 in the tile: the tree builder's dummy loads (188 ``sg13g2_inv_16`` at the top, 27 in the tile) and the ends of three strings of delay buffers at the top (``delaybuf_74_clk``, ``delaybuf_104_clk`` and ``delaybuf_136_clk``). Neither level's tree builder adds dummy loads now, and the clock buffers that drive nothing are removed after every balance and every move of late leaves; the clock tree stage removed 14 after the move of late leaves, and the repair rounds 2. Run 14's tile and top both count 0.

The tile's views now carry the antenna figures of the gates and drivers behind each of its 126 signal pins (100 inputs, 26 outputs), so the top's global route repairs the nets to the tiles like any other and no longer places a diode at each tile pin. Release 1.0's top held 1,508 diodes, 750 of them at the tile pins; run 14's holds 812.

5. Insertion of the register tree
=================================

The specification asks for a mean ``clk`` arrival at the top's registers of at most 2.5 ns at the slow corner. With the tree builder's buffers of run 10 (``sg13g2_buf_2`` to ``sg13g2_buf_8``, 200 um apart) the mean was 2.27 ns on placement estimates, but 2.77 ns at global route with the fitted layer values, and 2.67 ns after run 14's last round. Three changes of the clock tree stage were tried, each on the same placement and compared at the clock tree stage or at global route.

=========================================================  ====================  ====================  ===========
Clock tree stage                                           Mean, clock tree      Mean, global route    Outcome
=========================================================  ====================  ====================  ===========
Run 10's settings (run 14)                                 2.273 ns, 0.442 ns    2.768 ns, 0.777 ns    replaced in run 15
``-no_insertion_delay``, gated branches left unbalanced    2.704 ns, 1.031 ns    not run               dropped
Fitted layer values for the tree's own estimates           2.873 ns, 0.478 ns    3.039 ns, 0.605 ns    dropped
``sg13g2_buf_4`` to ``sg13g2_buf_16``, 300 um apart        2.014 ns, 0.439 ns    2.337 ns, 0.657 ns    taken
=========================================================  ====================  ====================  ===========

Each cell gives the mean and the spread of the top's registers at the slow corner. Without the builder's balance of the gated branches, the balance of the clock tree stage needed 570 buffers and could not bring the spread under 1 ns. With the fitted values in its own estimates, the builder buffered the tree more finely, and the tile pins needed 7 to 9 delay stages against 3 to 4. The stronger buffers put the register tree's insertion level with the tiles' own (1 or 2 delay stages at each tile pin), and at global route the tiles' registers lie within 0.13 ns of the top's mean.

6. What was not run
===================

Run 14 did not reach sign-off. Its figures come from the flow's own reports and from single sessions on its databases, and its layout is not the released one.
