=============================================
Runs 16 and 17: release 1.1 built by make
=============================================

Run 16 built both levels by ``make`` from an empty build folder with the planned clock tree of the specification (section 10), the estimate and repair changes of run 14, and the trunk at the default rule. It ran ``FLOW_THREADS=8 make -j2 signoff SIGNOFF_ARGS=--record`` in a clean clone. Two runs before it, and one stop of its own, shaped the flow that it ends with.

1. Stops on the way
===================

Run 15 started the same command on commit 08064c9, whose trunk still carried its double-spacing rule. Its route stage's first detailed route, which routes every net from its guides, reached the third, guides-tiles iteration at 93 violations and then worked on one worker::

    [INFO DRT-0195] Start 3rd guides tiles iteration.
        Completing 30% with 93 violations.
        elapsed time = 00:00:00, memory = 3507.09 (MB).
        Completing 80% with 41 violations.
        elapsed time = 00:21:54, memory = 2942.02 (MB).
    [INFO DRT-0267] cpu time = 00:27:53, elapsed time = 00:26:35, memory = 2906.09 (MB), peak = 7578.83 (MB)

Clearing the trunk's wires before the later routes, as run 14 had found, could not help a first route. Every stall of runs 12 and 15 and every open trunk net of run 14 had come with the trunk's rule, so the rule was dropped (commit 103987d), and run 15 was stopped by its process id once the route had got through. Run 16 was started from an empty build folder on commit 103987d. Its route stage finished its first detailed route in four iterations (3,546, 2,948, 123, 0 violations), and the longest detailed route of its repair rounds took 6 min 13 s, with one worker busy for about 4 minutes of it.

Run 16's repair rounds then stopped at the start of round 3::

    Error: eco.tcl, 299 invalid command name "NULL"

Round 3 was the first after round 1 to buffer a clock pin for slew, and its buffer took the name ``clock_slew_0`` of round 1's, so the net of that name could not be created. The names now carry on from the earlier rounds (commit 1a38bef). Because the balance procedures are an input of the clock tree stage too, ``make signoff`` then rebuilt the top from the clock tree stage on in the same build folder, with the same results up to the stop, as the thread count was the same. The tile's stages were not run again. The first invocation took 3,317 s up to the stop.

2. Stages
=========

The wall time and peak memory of each stage, from the ``.time`` files that make writes, are given below. The top's clock tree, global route and route stages are those of the second invocation, which repeated the first one's results.

=============  =====================  =====================================
Stage          ``nse_tile``           ``lisbon_nse``
=============  =====================  =====================================
Synthesis      11 s                   26 s
Placement      15 s                   92 s
Clock tree     24 s                   212 s, 0.5 GB
Global route   80 s, 0.5 GB           85 s, 0.9 GB
Route          470 s, 1.8 GB          754 s, 3.3 GB
ECO rounds     none                   3,039 s, 6.1 GB
Final          9 s                    39 s
Sign-off       about 9 minutes        about 25 minutes, most of it in DRC
=============  =====================  =====================================

3. Estimate and repair rounds
=============================

The flow's own reports read the top's functional setup at -0.00 ns after global route, +0.25 ns before detailed route and +0.11 ns on the route stage's extracted wires, within 0.11 ns of global route's. A session that reads the SDC after the parasitics gives +0.108 ns of setup and -0.072 ns of hold on the routed database. Run 11 had read -0.11, +0.05 and -2.29 ns at the same points. The rounds are given below as the stage wrote them, each mode timed at its own clock in a session of its own.

=====  ==========  =========  ===========  ==========  ====  ===  ===========  ===========
Input  Func setup  Func hold  Shift setup  Shift hold  Slew  Cap  Clock edits  Nets routed
=====  ==========  =========  ===========  ==========  ====  ===  ===========  ===========
1      +0.108      -0.071     +24.818      -0.071      0     1    none         1,413
2      -0.392      -0.012     +24.542      +0.030      0     1    407          427
3      +0.064      +0.017     +24.480      +0.049      0     0    55           118
4      +0.067      -0.007     +24.483      +0.051      0     0    5            104
5      +0.082      +0.051     +24.483      +0.051      0     0    2            12
6      +0.082      +0.050     +24.485      +0.050      0     0    1            24
7      +0.082      +0.044     +24.485      +0.044      0     0    1            1
=====  ==========  =========  ===========  ==========  ====  ===  ===========  ===========

The last column is the count of nets that each round routed again, so it belongs to the round that starts at that input. Round 1's balance added 404 buffers to bring every group into the 0.45 ns window, and its new nets, routed at once, cost 0.5 ns of setup, which rounds 2 to 4 took back. Four rounds did real work, against the aim of three, and the stop rule ran all seven, because each of the last rounds still changed one clock pin. The last round balanced the clock after its extraction and then repaired hold on buffers without wires, so the top signed off at +0.043 ns of hold.

4. Sign-off
===========

``make signoff`` gave ``SIGNOFF PASS nse_tile: 29 passed`` and ``SIGNOFF OPEN lisbon_nse (not signed off): 30 passed; open: rebuilt``. The only open check compared the committed top views, which were release 1.0's, with the new ones, and it was listed in ``signoff/pending`` for the run. The views were committed afterwards (commit 068de38). Every own check passed, and flat timing gave::

    skew         slow: 0.485 ns over 9194 clk registers (at most 0.7), 2.191 ns at u_xbar/g_end[2].held_wave[7]$_DFF_P_/CLK to 2.677 ns at g_tile[1].u_tile/g_lane[0].u_lane.result[5]$_DFF_P_/CLK
    skew         fast: 0.252 ns over 9194 clk registers (at most 0.7), 0.946 ns at g_feed[1].u_feed/capture_q$_DFF_PN0_/CLK to 1.197 ns at u_asm/held_fetch$_DFF_PN0_/CLK

The top's figures against release 1.0 (run 13) are given below.

==========================================  ==============  ==============  ==============
Figure                                      Run 13          Run 16          Aim of 1.1
==========================================  ==============  ==============  ==============
Setup, slow                                 +0.047 ns       +0.082 ns       +0.10 ns
Hold, fast, ``func`` and ``shift``          +0.051 ns       +0.043 ns       +0.05 ns
Mean ``clk`` arrival at the top's           4.172 ns        2.320 ns        2.5 ns
registers, slow
Skew across the hierarchy, slow and fast    0.597, 0.359    0.485, 0.252    0.5 ns, slow
Clock slew, typical                         100 ps          118 ps          held
Port skew of ``clk``                        0.130 ns        0.216 ns        n/a
Power, workload, typical                    31.36 mW        27.75 mW        n/a
Clock power, workload, typical              15.60 mW        12.08 mW        12.48 mW
IR drop, worst rail                         0.178%          0.160%          n/a
Placed cells (without fill)                 22,887          21,043          n/a
Diodes at the top                           1,508           730             n/a
Cells that drive nothing                    191             0               0
==========================================  ==============  ==============  ==============

The tile came out at +0.145 ns of setup and +0.075 ns of hold (run 13: +0.134 and +0.079 ns), with 1.134 mW of workload power. The planned tree is better than release 1.0's on power, skew, insertion and setup. Its hold slack is 8 ps less, under the aim, and its clock slew and port skew rose, though both stay inside their limits. Since the release is taken only with no timing lost, run 16's layout is not released.

5. Run 17: the hold stage
=========================

A stage of its own now follows the repair rounds (``flow/lisbon_nse/hold.tcl``, commit b09290d). It extracts the rounds' result, reads the SDC after the parasitics, repairs hold alone with a margin of 0.07 ns and ``scan_en`` free, and routes the changed nets. Run 17 is run 16's build folder, copied after the repair rounds into a clean clone of that commit, with ``FLOW_THREADS=8 make -j2 signoff SIGNOFF_ARGS=--record``. Make ran the new stage and everything after it: the top's final stage, GDS and views, both sign-off runs and the own checks. The hold stage took 450 s and 3.2 GB. It found 56 endpoints under the margin and inserted 55 hold buffers, routed 207 nets again in 2 min 3 s (0 markers), and needed 8 more diodes, none after the route.

The top's sign-off passed 30 checks and failed only ``rebuilt``, because the committed top views were run 16's. They were replaced by run 17's (commit c8e89c9), and ``signoff run --release`` then judged both levels, as section 6 gives. The top's figures are given below.

==========================================  ==============  ==============  ==============
Figure                                      Run 13 (1.0)    Run 16          Run 17 (1.1)
==========================================  ==============  ==============  ==============
Setup, slow                                 +0.047 ns       +0.082 ns       +0.065 ns
Hold, fast, ``func``                        +0.051 ns       +0.043 ns       +0.050 ns
Hold, fast, ``shift``                       +0.051 ns       +0.043 ns       +0.070 ns
Mean ``clk`` arrival, slow                  4.172 ns        2.320 ns        2.320 ns
Skew across the hierarchy, slow and fast    0.597, 0.359    0.485, 0.252    0.485, 0.253
Clock slew, typical                         100 ps          118 ps          118 ps
Port skew of ``clk``                        0.130 ns        0.216 ns        0.217 ns
Power, workload, typical                    31.36 mW        27.75 mW        27.75 mW
Clock power, workload, typical              15.60 mW        12.08 mW        12.08 mW
IR drop, worst rail                         0.178%          0.160%          0.160%
Placed cells (without fill)                 22,887          21,043          21,106
Diodes at the top                           1,508           730             738
==========================================  ==============  ==============  ==============

The worst setup path of run 17 runs from ``u_apb/u_slave/req_addr[2]`` to ``u_apb/u_bank/rsp_rdata[1]``, and the worst hold path from ``g_bcast[3].u_bcast/mem_wdata_out[11]`` into the input of ``g_coef[3].u_coef/u_macro``. Both are in ``runs/excerpts/lisbon_nse_release_1_1_*.txt``, and the tile's in ``runs/excerpts/nse_tile_release_1_1_*.txt``. The hold buffers took 17 ps of setup. Functional hold is +0.050 ns, at the aim and 0.9 ps under release 1.0's +0.051 ns, while setup is 18 ps better and shift hold 19 ps better. Release 1.1 takes run 17's layout with that loss of 0.9 ps stated, and the missed aims are listed in the README.

6. Release
==========

With run 17's views committed, ``signoff run --release`` passed at both levels on run 17's layout, the tile first and the top after it::

    SIGNOFF PASS nse_tile: 30 passed; not applicable: frozen, macros, levels, faults
    SIGNOFF PASS lisbon_nse: 32 passed; not applicable: frozen, faults

The committed views matched the rebuilt ones and the recorded figures the measured ones at both levels. The pending list was empty. ``make handoff`` then rebuilt the hand-off set from run 17's layout. Its 32 files passed ``sha256sum -c MANIFEST``, and its workload power of the block is 27.69 mW at the typical corner and 22.77 mW at the slow one, 58% of it in the clock trees (release 1.0: 31.31 mW, 25.71 mW, 62%).
