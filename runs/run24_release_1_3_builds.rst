======================================================
Runs 24 and 25: release 1.3 from an empty build folder
======================================================

Runs 24 and 25 build release 1.3 twice from a clean clone with an empty build folder, by ``FLOW_THREADS=8 make -j2 signoff SIGNOFF_ARGS=--record``. Run 24 is the first build of the current flow, whose views were then committed, and run 25 is the second build, which must match them. Two flow changes came before run 24, both in the top's repair rounds and hold stage. Each run took its own clone and build folder under ``/var/cache``.

1. Stop rule of the repair rounds
=================================

The rounds stopped when a round gained less than 5 ps of worst slack and less than 1% of total negative slack against the round before. In run 23, hold at the rounds' inputs moved from +0.049 to +0.044 and back to +0.051 ns while nothing else changed, and each rise counted as gain, so six rounds ran. A round is now judged against the best of each figure over all earlier rounds. The rounds' hold aim was 0.08 ns, while their hold repair works to a margin of 0.05 ns, so the aim could never end the loop. The aim is now the repair margin, and the hold stage that follows adds the rest.

The rule was replayed on the round figures of runs 22 and 23 (``9_rounds.rpt``) in a Tcl session with the stage's own procedures.

=====================  =============================  =============================
Round figures of       Rule of run 22                 Rule of runs 24 and 25
=====================  =============================  =============================
Run 22                 stops before round 4           stops before round 4 (margins reached)
Run 23                 stops before round 7           stops before round 5
=====================  =============================  =============================

2. EST-0026 in the repair rounds and the hold stage
===================================================

Run 22 printed EST-0026 (missing route to a pin) up to its limit of 1,000 in the repair rounds and in the hold stage. Probes on run 22's hold input (hold repair, removal of the changed nets' wires, then global route) found the cause in the global router's timing-driven pass. That pass estimates every net from its global route to find the critical ones, and in the rounds most nets keep their detailed wires and have no global route, so the estimate misses their pins. The changed nets are extracted before any timing that counts, so the pass weighed nothing useful there.

=====================================================  ===========
Probe on run 22's hold input                           EST-0026
=====================================================  ===========
Global route as in run 22                              1,001 (limit)
Guides of the changed nets cleared before it           1,001 (limit)
The same database routed in a session without timing   0
``global_route -critical_nets_percentage 0``           0
=====================================================  ===========

The repair rounds and the hold stage now route without the timing-driven pass (commit 286c3b2). The groute and route stages keep it, since they route every net from scratch.

3. Run 24: first build
======================

Run 24 ran ``FLOW_THREADS=8 make -j2 signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 286c3b2 with an empty build folder, from 20:18 to 21:58 (5,998 s). The tile's views came out equal to the committed ones (run 22's), so the tile signed off. The top's views differed from the committed ones, which were run 22's and listed in ``signoff/pending`` for the run, and the top was open on them alone::

    SIGNOFF PASS nse_tile: 28 passed; not applicable: lock, frozen, macros, levels, faults, record
    SIGNOFF OPEN lisbon_nse (not signed off): 29 passed; open: rebuilt; not applicable: lock, frozen, faults, record

``lock`` and ``record`` were not applicable because the clone stood outside the project's workspace. Every own check passed, the stage log check included (45 logs, none at a message limit, no EST-0026). The top's views of run 24 were committed (commit 0a5f65b) and the pending list emptied, together with the recorded figures of run 24.

The top's route stage gave the same round 1 input as run 22 (+0.077 ns of setup, +0.010 ns of hold), in 1,000 s against 1,401 s. The rounds then differ from run 22's, because the balance drives the tile clock pins from ``sg13g2_buf_8`` and the global route has no timing-driven pass. The inputs of the rounds are given below as ``9_rounds.rpt`` gives them.

======  ==========  =========  ===========  ==========  ===========
Input   func setup  func hold  shift setup  shift hold  clock edits
======  ==========  =========  ===========  ==========  ===========
1       +0.077      +0.010     +24.495      +0.010      n/a
2       +0.257      +0.010     +24.495      +0.045      97
3       +0.266      +0.035     +24.489      +0.050      12
4       +0.251      +0.050     +24.486      +0.053      0
======  ==========  =========  ===========  ==========  ===========

Round 1 added 91 balance buffers and removed one string buffer (``delaybuf_67``), 90 repair buffers and 38 hold buffers, and rerouted 1,075 nets. Rounds 2 and 3 rerouted 353 and 40 nets. The loop ended before round 4 because the margins were reached, in 1,671 s (run 22: 1,801 s).

The wall time and peak memory of each stage are given below.

=====================  =====================  =====================
Stage                  ``nse_tile``           ``lisbon_nse``
=====================  =====================  =====================
Synthesis              10 s                   28 s
Floorplan to scan      3 s                    7 s
Placement              17 s                   141 s, 0.5 GB
Clock tree             23 s                   252 s, 0.5 GB
Global route           45 s, 0.5 GB           330 s, 1.0 GB
Route                  402 s, 1.7 GB          1,000 s, 3.3 GB
Repair rounds          none                   1,671 s, 4.0 GB
Hold stage             none                   503 s, 3.4 GB
Final                  10 s                   38 s
=====================  =====================  =====================

The sign-off runs, the views and the own checks took the rest of the 1 h 40 min.

4. Run 25: second build
=======================

Run 25 ran the same command in a clean clone of commit 0a5f65b, which holds run 24's top views, with an empty build folder, from 22:00 to 23:34 (5,621 s, peak 4.1 GB, exit status 0). Both levels signed off on the committed views, and every own check passed (``runs/excerpts/release_1_3_builds.txt``)::

    SIGNOFF PASS nse_tile: 28 passed; not applicable: lock, frozen, macros, levels, faults, record
    SIGNOFF PASS lisbon_nse: 30 passed; not applicable: lock, frozen, faults, record

The rounds' inputs, the views and the recorded figures equal run 24's. The own checks gave the SRAM model comparison and its negative run (100,384 cycles, 0 and 50,342 mismatches), the four-state check (1,076 samples, ID 0x4E530104), the gated share (99.9%), the scan shift of all 2 and 16 chains, both floorplan checks (12 and 18 passed), flat timing (66 checks, skew across the hierarchy 0.439 ns slow and 0.290 ns fast), the summed IR drop (0.052% + 0.132% = 0.184%) and the stage log check (45 logs, no message at its limit).

The wall time and peak memory of each stage are given below.

=====================  =====================  =====================
Stage                  ``nse_tile``           ``lisbon_nse``
=====================  =====================  =====================
Synthesis              9 s                    22 s
Floorplan to scan      2 s                    6 s
Placement              14 s                   125 s, 0.4 GB
Clock tree             18 s                   277 s, 0.5 GB
Global route           35 s, 0.5 GB           397 s, 1.0 GB
Route                  337 s, 1.7 GB          1,067 s, 3.3 GB
Repair rounds          none                   1,309 s, 4.1 GB
Hold stage             none                   434 s, 3.5 GB
Final                  10 s                   35 s
=====================  =====================  =====================

5. Stage log warnings
=====================

The warnings of every stage log of run 25 are those of run 22 (record of runs 20 to 23, section 3) without EST-0026, and with one GRT-0121 in the hold stage, whose detailed route left one antenna violation to repair (run 22's left none) (``runs/excerpts/log_warnings_run25.txt``). Each remaining class keeps the reason given there.

6. Margins
==========

The aims of release 1.3 against release 1.2 are given below, from the sign-off command of run 25 unless stated.

=============================================  ===================  ===================  ========================================
Figure                                         Release 1.2          Runs 24 and 25       Aim of release 1.3
=============================================  ===================  ===================  ========================================
Setup, ``func``, slow, top                     +0.037 ns            +0.252 ns            at least +0.15 ns, met
Setup, ``func``, slow, tile                    +0.145 ns            +0.194 ns            at least +0.15 ns, met
Hold, fast, top ``func`` and ``shift``         +0.050, +0.068 ns    +0.063, +0.070 ns    at least +0.05 ns, met
Hold, fast, tile, worse mode                   +0.075 ns            +0.078 ns            at least +0.05 ns, met
Transition of every standard-cell net, slow    up to 1.71 ns        at most 1.0 ns       at most 1.0 ns by the SDC, met (check
                                                                                         ``electrical`` at both levels)
Clock slew, top                                118 ps               85 ps                at most 150 ps, met
Skew of ``clk`` across the hierarchy, slow     0.485 ns             0.439 ns             at most 0.5 ns, met
Workload power, typical, sign-off              27.76 mW             27.92 mW             not above release 1.2, missed
Clock power, typical, sign-off                 12.09 mW             12.39 mW             not above release 1.2, missed
Repair rounds with real work                   4 (run 17)           3                    at most 3, met
Route stage's estimate against extraction      +0.11 against        +0.25 against        within 0.3 ns, met
                                               -0.00 ns (run 17)    +0.08 ns
=============================================  ===================  ===================  ========================================

The skew comes from ``scripts/flat_timing.tcl``: 2.207 ns at ``u_asm/g_pin[0].pin_q[24]`` against 2.646 ns at ``g_feed[1].u_feed/readback[34]``, a top register, with the tile clock pins at 1.157 to 1.238 ns. The worst setup path runs from ``u_xbar/clear_busy`` to ``u_xbar/g_macro[1].port_din[23]`` (+0.252 ns), and the 100 worst endpoints lie between +0.252 and +0.662 ns, none under +0.15 ns among 11,163 (``runs/excerpts/lisbon_nse_release_1_3_setup_histogram.txt``).

The power aim is missed and had no attempt aimed at it. Two changes of the release add to it. The register bank's request copy adds 56 enable flops that are clocked every cycle (0.28 mW at the typical corner in run 22's power table), and the ``sg13g2_buf_8`` drivers at the tile clock pins added 0.04 mW of clock power between runs 22 and 23. The rest of the clock power's rise (0.30 mW in all) was not traced to its cells.

7. Release
==========

``signoff run --release`` ran at both levels at commit 0a5f65b, in a checkout inside the project's workspace whose build folder was run 25's, each level with its own ``--out``. Both passed with the pending list empty, the lock compared and the recorded figures matched (``runs/excerpts/release_1_3_signoff.txt``)::

    SIGNOFF PASS nse_tile: 30 passed; not applicable: frozen, macros, levels, faults
    SIGNOFF PASS lisbon_nse: 32 passed; not applicable: frozen, faults

Release 1.3 is tagged ``v1.3`` at commit 0a5f65b. ``make handoff`` then built release 1.3's set from run 25's layouts in 1,885 s: 32 files checked against the manifest, and a workload power of the block with its tiles of 27.87 mW at the typical corner and 22.91 mW at the slow one, 58.6% of it in the clock trees (``runs/excerpts/handoff_run25.txt``; release 1.2: 27.70 mW, 22.78 mW, 58.1%).

8. Not run or not met
=====================

- The workload power (27.92 mW, clock 12.39 mW) is above release 1.2's (27.76 and 12.09 mW). No attempt aimed at it was made, and the part of the clock power's rise beyond the two changes named in section 6 was not traced.
- The stop rule was replayed on recorded round figures, not tested on a layout where it would end the loop on the best-figure comparison; in runs 24 and 25 the loop ended on the margins.
- The probes of section 2 ran on run 22's hold input only. No run isolates the effect on slack of turning the timing-driven pass off, since runs 24 and 25 also differ from run 22 in the clock balance of the rounds.
- The comparison of the SRAM models runs on two-state values only, and both ports share one clock.
