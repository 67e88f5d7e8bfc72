===========================================
Runs 26 and on: release 1.4, power recovery
===========================================

Release 1.4 recovers power in the top's clock tree and registers, with the function, the throughput, the APB latency and release 1.3's margins kept. This record gives release 1.3's power read again on the solve window, its breakdown by part, the prediction for each lever, and the runs that built release 1.4.

1. Power window
===============

The workload run holds 876 APB configuration writes and 512 history read-backs around 16 steps, so its whole-run figure mostly shows the solver waiting. The window was found by ``scripts/power_window/power_window.py``, which runs the locked testbench's workload on the RTL with a monitor bound into the top, with sign-off's simulator options and ``+period_ns=7.14``. Sign-off's RTL and netlist logs of the workload run in run 25 are identical, so the RTL's times are the netlist's.

========================================  ==============
Event                                     Time (ns)
========================================  ==============
First ``step_tick`` (falling edge)        173,317.66
Last history write of step 16             188,950.69
Last accepted result word of step 16      188,986.39
Window opens (rising edge before tick)    173,314.09
Window closes                             188,986.39
========================================  ==============

Sign-off counts transitions in (from, to], so the window holds exactly 2,195 ``clk`` cycles. The same script on release 1.4's RTL found the same four times, so the window brackets the same steps in both releases (``make power-window``, 64 s). With ``to_ns`` one period late the script fails.

2. Release 1.3 on the window
============================

Release 1.3 was read again from run 25's layout with the window set (``signoff run --only power,ir`` at both levels). The tile's windowed report was not taken up by the top in that partial run (sign-off noted that the tile's power was only what Liberty and ``power.macro_mw`` state), so the top's windowed figure was read once more with ``macro_mw.nse_tile`` set by hand to the tile's windowed 8.356 mW. That setting was not committed. The whole-run figures are run 25's.

==========================  ===========  ========  ============  =========
Figure (typical, mW)        Top, window  Top, run  Tile, window  Tile, run
==========================  ===========  ========  ============  =========
``power_mw``                97.72        27.92     8.356         1.088
``clock_power_mw``          15.50        12.39     2.159         0.656
``sequential_power_mw``     11.25        6.62      3.152         0.257
``combinational_power_mw``  2.26         0.64      3.044         0.175
``macro_power_mw``          68.70        8.27      0             0
IR drop                     0.172%       0.132%    0.097%        0.052%
==========================  ===========  ========  ============  =========

Note that ``macro_power_mw`` holds the six tiles as well as the SRAMs. Release 1.3's 8.27 mW over the whole run are 1.74 mW of SRAMs and 6.53 mW of tiles, and on the window 18.57 mW and 50.13 mW.

3. Breakdown of release 1.3
===========================

``scripts/power_breakdown/breakdown.py`` splits sign-off's power of both levels by part, on sign-off's netlists, parasitics and activity. ``instance_power.tcl`` reads each instance's power as sign-off's power script does (it reproduces sign-off's ``instances.tsv`` exactly), and a second pass with every register's data pins quiet gives the registers' clock pin power. The parts sum to sign-off's figure with an error of 0.00% on both readings, and the script fails on a truncated table and on a mismatch of 1.9%. The full tables are in ``runs/excerpts/power_breakdown_release_1_3_window.txt``, ``..._whole_run.txt`` and ``..._idle.txt``. Their main rows are given below.

=================================  ============  ==========  ==========
Part (mW)                          Window        Whole run   Idle (own)
=================================  ============  ==========  ==========
Top clock tree                     15.51         12.39       12.16
Top registers, clock pins          7.45          5.26        5.52
Top registers, other               3.80          1.36        0.00
Top combinational and hold         2.26          0.65        0.00
SRAMs                              18.57         1.74        0.26
Tiles (six)                        50.13         6.53        3.84
Sum                                97.72         27.92       21.79
=================================  ============  ==========  ==========

On the window the top's clock tree splits as follows. The free register tree holds 241 sg13g2_buf_16 (8.13 mW, of which its leaf level takes 3.62 mW). The tree builder's delay buffers are 54 sg13g2_buf_16 and two sg13g2_buf_2 (1.64 mW), the gated branches take 3.17 mW, the trunk 0.87 mW, the balance strings 0.56 mW, the site branches 0.44 mW and the 84 clock gates 0.26 mW. Of the top's registers, 877 of 4,138 ``clk`` registers are free (78.8% gated in the flow's synthesis), and their clock pins take 5.00 mW: the APB block's ``clk`` side 394 registers and 2.34 mW, the hub 307 registers and 1.66 mW, and the feeders 120 registers and 0.69 mW. The existing gates are open in 0 to 44% of the window's cycles. Of the SRAMs, each coefficient macro takes 3.09 mW, with its enable high in 43.7% of the cycles, and the history macros take 0.02 mW each.

The idle point is the project's own figure (``make idle-power``): the signed-off netlists are simulated with the clock running, ``RUN`` clear and no traffic, over 2,000 ``clk`` cycles from 100 cycles after reset, and every instance's power is read on that activity. Only clock nets toggle, every top clock gate stays closed, and one gate of each tile is open. Release 1.3 takes 21.79 mW there, of which 12.16 mW is the top's clock tree.

4. Predictions
==============

Each lever was predicted from the breakdown on the window before a run tried it. The figures overlap and do not add.

======================================================  ===========  =================================================
Lever                                                   Predicted    Basis
======================================================  ===========  =================================================
1. Gate the top's free registers                        about 4.9    the APB block's clock pins and leaf buffers
                                                                     (2.34 + 1.75 mW) closed in 92% of cycles, half
                                                                     of the other free registers closed in 56%, less
                                                                     3 uW for each new gate
2. One string of small cells for the free registers     about 1.25   the builder's buf_16 string (1.105 mW internal
                                                                     and 0.187 mW of input pins), less about 0.03 mW
                                                                     for eight sg13g2_buf_2
3. Size the register tree to its loads                  4 to 5       Liberty energy per edge (buf_16 0.082 pJ,
                                                                     buf_8 0.041, buf_4 0.020): 586 stages of up to
                                                                     42 fF to buf_4, 302 to buf_8, less where lever 1
                                                                     closes their branches
4. No SRAM access whose data nobody uses                about 0      the coefficient enable is high for about 60
                                                                     cycles a step, each reading a column in use
======================================================  ===========  =================================================

The aim of 10% on the window asks for 9.8 mW, and levers 1 to 3 come to roughly 8 to 10 mW, so it is tight. Lever 4 finds no access whose data is unused, so no RTL change was made for it. Gating each coefficient macro's ``A_CLK`` while its enable is low would save at most 0.3 mW and was not tried.

Levers 2 and 3 were first tried at the clock tree stage on release 1.3's placement, with OpenSTA at the typical corner on sign-off's whole-run activity (the method reads 12.394 mW on run 25's final netlist against sign-off's 12.393 mW).

==========================================  ===================  =====================
Figure at the clock tree stage              Release 1.3's tree   Sized tree
==========================================  ===================  =====================
Clock cells buf_16 / buf_8 / buf_4 / buf_2  1078 / 32 / 10 / 98  219 / 522 / 283 / 212
Clock cell power, whole-run activity        11.12 mW             6.33 mW
M, slow (spread)                            2.026 ns (0.515)     2.135 ns (0.492)
Tile pins, M less pin arrival               1.105 to 1.213 ns    1.099 to 1.211 ns
Worst clock slew at a register, slow        0.168 ns             0.145 ns
Setup / hold after the stage's repair       +0.053 / +0.080 ns   +0.059 / +0.080 ns
==========================================  ===================  =====================

The string and the sizing were predicted at 5.2 mW and measured at 4.14 mW, because the switching power of each leaf net stays whatever its driver's size. The string alone (five sg13g2_buf_16 for one sg13g2_buf_2) saves about 0.15 mW, and the sizing the rest. The gated branches' strings and upper tree were predicted at 1.3 mW and measured at 0.88 mW. A variant that added the root delay one stage at a time brought M at this stage down to 2.034 ns, but the spread rose to 0.547 ns and the skew across the hierarchy to 0.907 ns (a ``g_feed[5]`` stall flop), so it was dropped. Two runs of an earlier version of the sizing gave M of 2.050 and 2.143 ns, because a buffer's size depended on the order of the resizes within a round. Each round now judges every buffer before it resizes any, and a second run of that version gave the same tree up to the balance stage.

5. Run 26: first build of the change
====================================

Run 26 built the top from synthesis with the new gates and the sized tree in a development folder that held run 25's tile, and signed off the tile first (``FLOW_THREADS=8 make -j2 signoff``). The tile's sign-off failed in two checks, and the top's route was stopped.

::

    FAIL  gatesim      20 of 24 items passed, 340 s
            fail synth/test=apb,seed=7: fails from seed3: BENCH FAIL 35 errors in test apb, after:
            ERROR [apb] 655000 ps cycle 92: OVERRUN after reset (0x000c) reads 0x00000058, expected 0x00000000
    FAIL  record       16 of 17 items passed, 0 s
            fail power_mw: 8.3556, recorded as 1.088 (within 0.0218)

The tile's sign-off simulates the tile's netlists inside the top's RTL, and its seed 3 starts every register from a random value with the reset already low. The new gates were closed during reset, so the registers behind them saw neither a falling reset edge nor a clock edge, and OVERRUN, STEP, the step times and the table entries kept their random start values. Release 1.3 clocked those registers on every edge, so the first edge in reset cleared them. A flop with an asynchronous reset clears without a clock in silicon, so the fault lies in how the netlist simulations start. The fix keeps every new gate whose registers have a reset open while that reset is low. The crossbar's slot register, which shares its end's gate and has no reset, now holds unless its end is granted, so that the open gate changes nothing. The gate proof passed 7 of 7 modules again, and the tile's gatesim passed 24 of 24.

The record check compares the figures with ``runs/signoff.csv``. The tile's power moved from 1.088 to 8.356 mW because sign-off now reads the solve window, and the build of the release records the new figures (``SIGNOFF_ARGS=--record``).

6. Run 27: the change with reset-open gates
===========================================

Run 27 rebuilt the top from synthesis with the fixed RTL in the same folder and ran ``make signoff`` with ``SIGNOFF_ARGS=--record``. The tile passed (``SIGNOFF PASS nse_tile: 29 passed``). The top passed 30 checks and failed only ``rebuilt``, since its Liberty views are new, and every own check passed on its sign-off folders. Its views were committed.

======================================  ====================  ====================
Figure (top)                            Release 1.3 (run 25)  Run 27
======================================  ====================  ====================
Setup slack, ``func``, slow             +0.252 ns             +0.180 ns
Hold slack, fast, ``func`` / ``shift``  +0.063 / +0.070 ns    +0.070 / +0.070 ns
M, slow (sign-off mean arrival)         2.383 ns              2.351 ns
Skew within ``clk`` across hierarchy    0.439 ns              0.450 ns (slow), 0.312 ns (fast)
Port skew                               0.167 ns              0.193 ns
Clock slew                              85 ps                 109 ps
Placed cells                            21,450                20,573
Power on the window / clock             97.72 / 15.50 mW      87.39 / 8.59 mW
Power over the whole run / clock        27.92 / 12.39 mW      18.92 / 6.68 mW
Idle point (own figure)                 21.79 mW              12.22 mW
Top ``clk`` registers behind gates      78.8%                 93.6%
======================================  ====================  ====================

The global route stage read +0.06 ns of setup with a register spread of 0.836 ns at the slow corner (run 25: 0.684 ns), since the sized tree's small buffers answer the routed wires more than release 1.3's sg13g2_buf_16 did. The repair rounds brought it into the window: five rounds, of which four changed the layout, with 57 and 15 clock edits in rounds 2 and 3.

::

    round  func_setup  func_hold shift_setup shift_hold  setup_tns   hold_tns   slew    cap  clock_edits
    in 1        0.162     -0.086     24.399     -0.039      0.000     -0.456     21      0            -
    in 2        0.164      0.038     24.383      0.046      0.000      0.000     11      0           57
    in 3        0.180      0.037     24.402      0.050      0.000      0.000      0      0           15
    in 4        0.180      0.050     24.402      0.050      0.000      0.000      0      0            0
    in 5        0.180      0.052     24.402      0.052      0.000      0.000      0      0            0

7. Run 28: a clean build that differed
======================================

Run 28 started the same command in a clean clone of the commit with run 27's views. Its placement was byte-equal to run 27's, but its clock tree stage sized one buffer differently (``1045 clock buffers sized for 0.06 ns of slew, 47 still over it`` in run 27, 48 in run 28), and its global route read +0.07 ns against +0.06 ns, so its views could not have matched. The sizing took its buffers in the order of their database handles, whose text follows memory addresses, and the order of the swaps decides the order of pins on each net and so the wires that the estimate builds. The buffers are now taken in the order of their names. Two clock tree stages run side by side on run 27's placement then gave byte-equal databases and logs. Run 28 was stopped.

8. Run 29: release 1.4
======================

Run 29 ran ``FLOW_THREADS=8 make -j2 signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 62d246c with an empty build folder. Its clock tree stage gave a database byte-equal to those of the two side-by-side stage runs on the same placement, so the stage now repeats. It reached the top's views in 1 h 30 min and failed at once on them, since the committed views were run 27's. The run was stopped there, run 29's views were committed (5784152), the clone was moved to that commit, and the same command was run again on run 29's folder. Every stage was up to date, so it ran the sign-off command on both levels and then the own checks.

::

    SIGNOFF PASS nse_tile: 28 passed; not applicable: lock, frozen, macros, levels, faults, record
    SIGNOFF PASS lisbon_nse: 30 passed; not applicable: lock, frozen, faults, record

The lock check is not applicable in a clone outside the project's own folder, and the record check writes the figures instead of comparing them. Both are judged by the release runs. The commits between 62d246c and 5784152 changed documents, records and the views only.

The repair rounds started from -0.008 ns of setup and reached +0.373 ns, with 57 and 12 clock edits in rounds 2 and 3.

::

    round  func_setup  func_hold shift_setup shift_hold  setup_tns   hold_tns   slew    cap  clock_edits
    in 1       -0.008     -0.073     24.403     -0.012     -0.008     -0.179     18      0            -
    in 2        0.382      0.009     24.620      0.014      0.000      0.000      0      0           57
    in 3        0.383      0.051     24.618      0.051      0.000      0.000      9      1           12
    in 4        0.373      0.051     24.619      0.051      0.000      0.000      0      0            1

The stages took the wall times below (seconds, 8 threads, with other runs beside them).

==========  =========  ============
Stage       Time (s)   Peak memory
==========  =========  ============
synthesis   29         0.2 GB
placement   139        0.4 GB
clock tree  304        0.5 GB
global      379        1.0 GB
route       1,275      4.1 GB
ECO         2,146      4.2 GB
hold        417        3.2 GB
final       42         0.6 GB
==========  =========  ============

The own checks all passed on run 29's folder. Their figures are given below.

=======================================  ==========================================
Check                                    Run 29
=======================================  ==========================================
Gate proof, wrong-enable case            7 of 7 modules proved, ``drop`` case fails
Power window                             the 16 steps, 2,195 cycles, on both files
Power breakdown                          87.426 mW against sign-off's 87.426 mW
Idle point (own figure)                  12.259 mW (top 8.416 mW, each tile 0.641)
Top ``clk`` registers behind gates       93.6% (3,875 of 4,140, behind 126 gates)
Tile flops behind gates                  99.9% (851 of 852)
Skew within ``clk``, flat timing         0.438 ns slow, 0.290 ns fast
IR drop, both levels                     0.273%
Scan shift                               2 tile chains, 16 top chains
Stage logs                               46 logs, none at a message limit
=======================================  ==========================================

9. Release runs and hand-off
============================

``signoff run --release`` ran on run 29's folder in a checkout of commit 172f80a, which holds run 29's views and recorded figures, each level with its own output folder. Both passed with the pending list empty (``runs/excerpts/release_1_4_signoff.txt``).

::

    SIGNOFF PASS nse_tile: 30 passed; not applicable: frozen, macros, levels, faults
    SIGNOFF PASS lisbon_nse: 32 passed; not applicable: frozen, faults

``make handoff`` built release 1.4's set from run 29's layouts: 34 files checked against the manifest, since each level now also has a power report over the whole run. Its own gate-level runs give 86.59 mW at the typical corner and 72.23 mW at the slow one on the solve window (sign-off: 87.43 mW), and 18.91 mW and 15.81 mW over the whole run (sign-off: 18.96 mW). The window's activity is the difference of two traces that end at the window's edges, since Verilator's SAIF writer counts from time 0 whenever it is opened. The hand-off's activity build takes about 30 minutes, most of it the compiler on the bench's one large function.

Release 1.3 read on the window and release 1.4 are compared below (typical corner, mW).

==============================  ============  ============  ========
Figure                          Release 1.3   Release 1.4   Change
==============================  ============  ============  ========
Workload power, window          97.72         87.43         -10.5%
Top clock tree, window          15.50         8.64          -44.3%
Workload power, whole run       27.92         18.96         -32.1%
Clock power, whole run          12.39         6.73          -45.7%
Idle point (own figure)         21.79         12.26         -43.8%
==============================  ============  ============  ========

Against the predictions of section 4, the top's clock tree fell by 6.86 mW and the registers' clock pins by 3.43 mW on the window, 10.3 mW in all against the 9.8 mW that the aim needs. The tiles and SRAMs did not change. The second build of the commit with the views from an empty folder was run later, as run 30 (section 10).

10. Run 30: the second build
============================

Run 30 ran ``FLOW_THREADS=8 make -j2 signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 03d9e13, which holds run 29's views and recorded figures, with an empty build folder, from 14:43 to 16:37 (113 min, exit status 0). The commits after 172f80a change documents and records only. Both levels signed off on the committed views, and every own check passed (``runs/excerpts/release_1_4_second_build_run30.txt``).

::

    SIGNOFF PASS nse_tile: 28 passed; not applicable: lock, frozen, macros, levels, faults, record
    SIGNOFF PASS lisbon_nse: 30 passed; not applicable: lock, frozen, faults, record

The recorded figures that the run wrote equal the committed ones, so the clone had no changed file after it. The inputs of the top's repair rounds equal run 29's to the last digit, and so do the sign-off figures: setup +0.194 ns at the tile and +0.373 ns at the top, hold +0.078 and +0.070 ns, 87.43 mW on the window with the top's clock tree at 8.64 mW, and 20,515 placed cells at the top. The own checks gave the same figures as on run 29's folder (section 8): the gate proof 7 of 7 with its wrong-enable case failing, the window on both files, the breakdown at 0.00% from sign-off, the idle point at 12.259 mW, 93.6% and 99.9% behind gates, skew 0.438 ns slow and 0.290 ns fast, IR drop 0.273%, both scan shifts and both floorplan checks. The stage log check read 45 logs with the warnings of run 29's 46, the one less being the picture's log (``image_final.log``), which ``make signoff`` does not make.

The top's stages took 24 s (synthesis), 133 s (placement), 280 s (clock tree), 303 s (global route), 1,095 s (route, 4.4 GB), 1,958 s (repair rounds, 4.4 GB), 391 s (hold) and 34 s (final), with no other run beside them.
