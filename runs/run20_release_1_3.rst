==========================================
Runs 20 to 23: release 1.3 built from RTL
==========================================

Release 1.3 has revision 1's function in ``rtl/`` and ``tb/`` and is built from RTL to GDS by the release flow. Run 20 was the first build of the folded RTL with the 1.0 ns transition limit (commit e926ad0). It built and signed off the tile and stopped after the top's clock tree stage, because the tile's sign-off failed on the committed views and ``make signoff`` then builds no more. Run 21 built both levels to their views with the flow fixes of section 3 and the register bank's request copy (commit 541f4dd, ``make top-final top-views`` with ``FLOW_THREADS=8``). Run 22 is the first build of release 1.3 from a clean clone of commit f602dde with an empty build folder, by ``FLOW_THREADS=8 make -j2 signoff SIGNOFF_ARGS=--record``. Run 23 is the second attempt at the skew: run 22's top from its route database onwards with a change of the clock balance (section 7). Its top sign-off gave ``SIGNOFF OPEN lisbon_nse: 29 passed; open: rebuilt, levels``, open on the views of its clone and on the tile's open verdict, with 0 DRC markers. Each run took its own clone and build folder under ``/var/cache``.

1. Revision 1 in the RTL
========================

``eco/rev1_rtl.patch`` and ``eco/rev1_tb.patch`` were applied to ``rtl/`` and ``tb/`` (commit 3d8af1a), and ``signoff lock`` then passed on the locked testbench and SRAM model. The revision 1 stage, its patches, its sign-off configuration and its views left the branch, and release 1.2 is built from commit 0064d1a. Both sign-off configurations name ``tb/history_sram_model.sv`` as the two-port macro's model, and the collision run (``+collide``) follows the ``apb_stall`` run in both design descriptions. A local run of ``.ci/run`` in a clean clone of commit 541f4dd passed its 10 steps (882 s of steps), with both levels' lock, design, bench, mutants and coverage on the folded RTL: the top's mutant score was 93.3% and its control score 95%, with the same three survivors as release 1.2 and none in the new logic.

The own comparison of the two SRAM models (``tests/sram_compare``, ``make sram-compare``) runs the kit's two-port model and the own model side by side in Verilator. It ran 100,384 random cycles without a same-word collision and compared 94,494 reads with no mismatch. A copy of the own model with bit 8 of port B's read data flipped fails it with 50,342 mismatches (``make sram-compare-negative``). Both run in CI and among the own checks. The comparison found one difference outside its scope: with ``A_WEN`` or ``B_WEN`` unknown during a read, the kit's model returns the stored word and the own model an unknown mix, which a two-state simulator cannot show.

2. Register bank request copy
=============================

Run 20's clock tree report put the crossing from the APB slave's request registers to the register bank at +0.09 ns, the worst of all groups. The path ran from ``u_apb/u_slave/req_addr[2]`` (``pclk``) through a 0.8 ns wire across the hub and about 20 levels of decode and read multiplexer to ``u_apb/u_bank/max_cycles[7]`` (``clk``), all within the one ``clk`` period that bounds the crossing. Release 1.2's worst path, to ``rsp_rdata[1]``, was the same crossing.

The bank now copies the request fields into ``clk`` registers while the synchronized request is high and takes the request from the copy one edge later, so every APB access takes one ``clk`` cycle longer (interface specification, section 5, review row D1). In run 21 the crossing had +5.3 ns of slack, and the worst ``clk`` path was the decode from the copy, ``u_apb/u_bank/request_addr[13]`` to ``line_shadow[120]`` at +0.09 ns at the final stage, 1.8 ns of it in the space decode. The decode was then moved onto the crossing and copied with the request (commit f602dde), so that only the table logic and the read multiplexer run between ``clk`` flops. The testbench passed after each change (16 of 16).

3. Flow faults
==============

Each fault of release 1.2's list was fixed at its cause. The figures before and after are given below.

=========================================  ==============================================  ==============================================
Fault                                      Before                                          After
=========================================  ==============================================  ==============================================
The route stage and the stage reports      Run 21's route database read with the SDC       The SDC is read after every new set of
before the repair rounds read the SDC      before the parasitics: input setup +0.336 ns,   parasitics at both levels
before the parasitics                      output setup +2.517 ns, input hold +0.083 ns    (``constraints_on_parasitics``). On the same
                                                                                           database: +0.356, +2.497 and +0.071 ns
                                                                                           (``scripts/constraint_order.tcl``)
STA-1652 on tie-cell node names in the     Run 21's route stage: the message reached its   Split tie nets are named apart from their
SPEF reads, and logs reaching a message    limit of 1,000 (``route.log``), and flat        cells where they are made; floorplan and
limit                                      timing and the slack histogram passed such      stage checks fail on a net named like a cell
                                           warnings                                        (seen failing on run 21's floorplan, 555
                                                                                           nets). Run 22: no STA-1652 warning in any stage log
The hold stage repeats three procedures    ``hold.tcl`` and ``eco.tcl`` each defined       Both source ``flow/lisbon_nse/rework.tcl``
of the repair rounds                       ``extract_current``, ``net_signatures`` and
                                           ``destroy_changed_wires``
The repair rounds stop on any changed      Run 17: 7 rounds, 4 with real work, 3,039 s.    Stop when a round gains under 5 ps of worst
clock pin                                  Run 21: 4 rounds, stopped before round 5,       slack and under 1% of total negative slack
                                           1,925 s                                         in setup and in hold; clock edits do not
                                                                                           count. Run 22: 3 rounds, all with real work, stopped before round 4, 1,801 s
Layer capacitance fitted to run 11         Metal2 to Metal5: 1.703, 1.731, 1.936,          Fitted to run 21's extracted top by
                                           1.904e-4 pF/um, predicting 0.991 of run 21's    ``scripts/fit_layer_rc.tcl``: 1.795, 1.755,
                                           extracted capacitance                           1.778, 1.921e-4 pF/um, predicting 0.998
                                                                                           (``runs/excerpts/layer_rc_fit_run21.txt``)
Route stage's estimate against its         Run 21: +0.25 ns estimated, -0.04 ns            Run 22: +0.25 ns estimated, +0.08 ns
extraction                                 extracted (0.29 ns apart)                       extracted (0.17 ns apart)
=========================================  ==============================================  ==============================================

The fit covers 11,920 signal nets over 20 um, with an R squared of 0.96 and 19.6% rms scatter per net, so the figures are a mean per um rather than a per-net estimate. Clock nets are left out of the fit, and the fitted figures read them 4.6% high.

The warnings of every stage log of run 22, counted by message ID by the new own check ``scripts/log_warnings.py`` (``runs/excerpts/log_warnings_run22.txt``), are given below with their reasons. One class reaches its print limit, so that check failed, and that fault is open (section 7).

=================  ============================  ======================================================================
Message            Logs, count                   Reason
=================  ============================  ======================================================================
EST-0026           top ``eco`` 1,001,            Missing route to a pin when the estimator updates the changed nets
                   ``hold`` 1,001 (limit)        after the global route of a repair round or of the hold stage. Those
                                                 nets are routed and extracted afterwards, so the estimate is not
                                                 used, but the cause inside the estimator's incremental update is not
                                                 found and the message reaches its limit. Open.
RSZ-0104           top ``groute`` 71,            One-pin nets: the unused read data outputs of the history macros'
                   ``route`` 142                 port A (``a_dout_unused``), left open by design
DRT-0349           tile ``route`` 10, top        The kit's LEF58_ENCLOSURE rules without a cut class, which the router
                   ``route``, ``eco``, ``hold``  skips; sign-off's DRC deck checks them (0 markers)
                   10 each
MPL-0002           top ``floorplan`` 8           The SRAM pins are off the routing track grid; the router reaches
                                                 them (0 markers)
EST-0027           tile ``cts`` 1, top ``eco``   Timing of nets that the stage has just made (the clock tree, the
                   9                             balance's buffers), before their parasitics are estimated or
                                                 extracted
CTS-0041           top ``cts`` 3                 Site clock nets with one sink, which the tree builder leaves alone
ORD-2056           top ``cts`` 1                 Liberty cells without a LEF master (the kit's I/O and special
                                                 cells), marked don't-use
RSZ-0062           tile ``groute``, top          Setup repair stopped short of its margin (0.20 ns at global route,
                   ``route`` 1 each              0.25 ns before detailed routing); the later stages repair the rest
RSZ-0065           top ``eco`` 3                 The wire length limit of the rounds' repair (1,400 um) lies under
                                                 the resizer's own estimate of the best length
GRT-0121           top ``route`` 1, ``eco`` 3    Antenna repair on detailed routes does one iteration a call
=================  ============================  ======================================================================


4. Clock balance of the repair rounds
=====================================

Round 1 of run 21 added 1,341 delay buffers, against 404 in run 16. The branches of ``u_seq``'s gated clocks and of the west feeders came out of routing up to 0.5 ns later than the rest of the tree (2.73 ns against a bulk of 2.0 to 2.3 ns), because the tree builder's delay strings ahead of their clock gates carry twice the wire capacitance at global route that the placement estimate gave them (``delaybuf_77`` 0.14 against 0.36 pF). The latest group sets the window's top, so 800 groups were delayed by 0.2 to 0.4 ns, and the register mean rose from 1.93 to 2.36 ns.

The balance of the rounds may now remove a delay buffer of the tree builder that drives one buffer or clock gate, choosing at each step the buffer whose branch moved earlier most cuts the delay stages that the window needs. Planned on run 21's round 1 arrivals, it removes four (``delaybuf_76``, ``_81``, ``_73``, ``_82``) and adds 187 buffers, with a planned register mean of 2.14 ns. In run 22's round 1 the balance removed one such buffer (``delaybuf_67``, 0.118 ns, which cut the planned stages from 313 to 83) and added 91 buffers. Rounds 2 and 3 added 12 and none. The register mean came out at 2.387 ns at the slow corner (2.32 ns in release 1.1), with a spread of 0.442 ns at the top's registers.

5. Margins
==========

The aims of release 1.3 against release 1.2 are given below, from the sign-off command unless stated.

=============================================  ===================  ===================  ========================================
Figure                                         Release 1.2          Run 22               Aim of release 1.3
=============================================  ===================  ===================  ========================================
Setup, ``func``, slow, top                     +0.037 ns            +0.220 ns            at least +0.15 ns, met
Setup, ``func``, slow, tile                    +0.145 ns            +0.194 ns            at least +0.15 ns, met
Hold, fast, top ``func`` and ``shift``         +0.050, +0.068 ns    +0.070, +0.072 ns    at least +0.05 ns, met
Hold, fast, tile, worse mode                   +0.075 ns            +0.078 ns            at least +0.05 ns, met
Transition of every standard-cell net, slow    up to 1.71 ns        at most 1.0 ns       at most 1.0 ns by the SDC, met (check
                                                                                         ``electrical`` at both levels)
Clock slew, top                                118 ps               84 ps                at most 150 ps, met
Skew of ``clk`` across the hierarchy, slow     0.485 ns             0.507 ns             at most 0.5 ns, missed by 7 ps
Workload power, typical, sign-off              27.76 mW             27.88 mW             not above release 1.2, missed
Clock power, typical, sign-off                 12.09 mW             12.35 mW             not above release 1.2, missed
Repair rounds with real work                   4 (run 17)           3                    at most 3, met
Route stage's estimate against extraction      +0.11 against        +0.25 against        within 0.3 ns, met
                                               -0.00 ns (run 17)    +0.08 ns
=============================================  ===================  ===================  ========================================

The skew comes from ``scripts/flat_timing.tcl`` on sign-off's netlists and parasitics: 2.208 ns at ``u_asm/g_pin[0].pin_q[24]`` against 2.715 ns at a register of tile 2, whose clock pin came 0.19 ns after the others (1.353 ns against 1.162 to 1.292 ns). The balance keeps every group inside a 0.45 ns window of its own estimate, and the tile's window counts its registers from the Liberty clock tree paths, while flat timing counts them on the tile's extracted wires. The workload power rose by 0.13 mW, 0.26 mW of it in the clock (SRAMs 8.27 mW against 8.70 mW). The clock is 0.07 ns later on average than in release 1.1, and the rounds added 103 delay buffers. Neither miss has had a second attempt yet.

The worst setup path of the top now runs from ``u_xbar/clear_busy`` to ``u_xbar/g_macro[1].port_din[23]`` (+0.220 ns), and the 100 worst endpoints lie between +0.220 and +0.648 ns, none under +0.15 ns among 11,163 (``runs/excerpts/lisbon_nse_release_1_3_setup_histogram.txt``, ``make slack-histogram``). The register bank's paths are no longer among the first ten.

6. Sign-off and stage times
===========================

Run 22 ran ``FLOW_THREADS=8 make -j2 signoff SIGNOFF_ARGS=--record`` in a clean clone of commit f602dde with an empty build folder, in 7,136 s (1 h 59 min) with a peak of 3.4 GB. The committed views were still release 1.1's and were listed in ``signoff/pending`` for the run, so both levels ended open on them alone (``runs/excerpts/release_1_3_first_build.txt``)::

    SIGNOFF OPEN nse_tile (not signed off): 27 passed; open: rebuilt; not applicable: lock, frozen, macros, levels, faults, record
    SIGNOFF OPEN lisbon_nse (not signed off): 28 passed; open: rebuilt, levels; not applicable: lock, frozen, faults, record

The top's ``levels`` item was open only because the tile's verdict was. ``lock`` was not applicable because the clone stood outside the project's workspace. Every own check passed but one: the SRAM model comparison and its negative run, the four-state check (ID 0x4E530104), the gated share (99.9%), the scan shift of all 2 and 16 chains, both floorplan checks (12 and 18 passed, the top's on the routed database), flat timing (66 checks, skew across the hierarchy 0.507 ns slow and 0.272 ns fast) and the summed IR drop (0.052% + 0.132% = 0.184%). The stage log check failed on EST-0026 (section 3). The recorded figures of both levels were written to ``runs/signoff.csv``. The views of run 22 were committed afterwards, so that the same command from an empty folder can compare them, and that second run has not been made. The worst setup and hold paths of both levels are in ``runs/excerpts/*_release_1_3_*.txt``, and the routed top in ``doc/images/lisbon_nse_release_1_3_routed.png``.

The wall time and peak memory of each stage of run 22 are given below.

=====================  =====================  =====================
Stage                  ``nse_tile``           ``lisbon_nse``
=====================  =====================  =====================
Synthesis              10 s                   27 s
Floorplan to scan      3 s                    8 s
Placement              17 s                   224 s, 0.5 GB
Clock tree             22 s                   345 s, 0.5 GB
Global route           49 s, 0.5 GB           548 s, 1.0 GB
Route                  480 s, 1.7 GB          1,401 s, 3.2 GB
Repair rounds          none                   1,801 s, 3.4 GB
Hold stage             none                   331 s, 2.9 GB
Final                  10 s                   40 s
=====================  =====================  =====================

The top's route stage took 488 s more than in run 21 and its rounds 124 s less. The sign-off runs, the views and the own checks took the rest of the 1 h 59 min.

``make handoff`` then built release 1.3's set from run 22's layouts in the same folder: 32 files checked against the manifest, and a workload power of the block with its tiles of 27.83 mW at the typical corner and 22.88 mW at the slow one, 58.5% of it in the clock trees (``runs/excerpts/handoff_run22.txt``; release 1.2: 27.70 mW, 22.78 mW, 58.1%).

7. Run 23: strong drivers at the tile clock pins
=================================================

In run 22 the rounds' balance put its ``sg13g2_buf_2`` delay buffers directly in front of five of the six tile clock pins, whose slew was then 0.150 to 0.161 ns at the slow corner, against 0.062 ns behind tile 5's ``sg13g2_buf_8``. A tile's registers come later behind a slow edge than its views state, which the balance window does not see, and tile 2's registers set the top of run 22's skew. The balance now gives the stage that drives a tile's clock pin a ``sg13g2_buf_8``. Run 23 ran the repair rounds, the hold stage, the final stage, the views and the top's sign-off on a copy of run 22's build folder from its route database, with ``FLOW_THREADS=6``, the flow of run 22 otherwise, and the tile of run 22.

=============================================  ===================  ===================
Figure                                         Run 22               Run 23
=============================================  ===================  ===================
Slew at the tile clock pins, slow              0.150 to 0.161 ns    0.053 to 0.062 ns
Tile 2's clock pin, slow                       1.423 ns             1.271 ns
Skew across the hierarchy, slow                0.507 ns             0.433 ns
Skew across the hierarchy, fast                0.272 ns             0.281 ns
Register mean, slow (final stage report)       2.387 ns             2.381 ns
Repair rounds with real work                   3                    6 (stopped before 7)
Setup, top, sign-off                           +0.220 ns            +0.249 ns
Hold, top, ``func`` and ``shift``, sign-off    +0.070, +0.072 ns    +0.066, +0.070 ns
Clock slew, top                                84 ps                85 ps
Workload power, typical, sign-off              27.88 mW             27.92 mW
Clock power, typical, sign-off                 12.35 mW             12.39 mW
=============================================  ===================  ===================

The skew now meets its aim, and the latest register is a top register (``g_feed[1].u_feed/readback[34]``) rather than a tile's. The rounds ran six of their seven, because hold moved by 5 to 7 ps from round to round (+0.049, +0.044, +0.051 ns at the inputs of rounds 4 to 6), which the stop rule counts as gain. The change is in the flow from commit 637662c, so the top's committed views, which are run 22's, are listed in ``signoff/pending`` until the next first build.

8. Not run or not met
=====================

- EST-0026 reaches its print limit in the repair rounds and the hold stage, so the stage log check fails. A probe on run 22's hold input (repair, removal of the changed wires, global route) gave 1,001 of them, all printed by ``global_route`` itself, and the same with a placement estimate made just before it, so the estimate source of the session is not the cause. A global route in a session of its own, with no estimator behind it, was not tried.
- The skew across the hierarchy missed its aim in run 22 (0.507 ns) and met it in run 23 (0.433 ns), which was not a build from an empty folder. The workload power (27.88 mW in run 22, 27.92 mW in run 23, with 12.35 and 12.39 mW in the clock) is above release 1.2's 27.76 and 12.09 mW after two runs, neither of which aimed at it directly.
- The stop rule of the rounds counts hold changes of 5 to 7 ps back and forth as gain, so run 23 ran six rounds.
- The second build from an empty folder, which must match the committed views, has not been run, and neither has ``signoff run --release``.
- Run 21 built the tile without its GDS, so its top sign-off failed ``drc``, ``lvs``, ``power`` and ``ir`` on the missing file, and its power was not measured.
- The comparison of the SRAM models runs on two-state values only, and both ports share one clock.

The record of runs 24 and 25 takes up the message limit, the stop rule, the skew and the builds from an empty folder.
