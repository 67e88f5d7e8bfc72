=============================
LISBON-NSE integration notes
=============================

LISBON-NSE is a hard block of the simulator chip, hardened in IHP SG13G2 for a 140 MHz ``clk`` and a 50 MHz ``pclk``. It is placed R0 between the analog I/O sequencer on its north edge and the host interface on its south edge. These notes give what the chip needs to place, route, time, verify and test it. Every figure names the run that made it, and the run records are in runs/. The ports and their behaviour are specified in the LISBON-NSE interface specification.

1. Outline and pins
===================

The outline is 3,981.12 x 994.14 um (4.00:1), and the core is 3,980.16 x 986.58 um. The pins, as the block's LEF abstract of run 11 gives them (listed by ``scripts/pin_table.py``), are listed below. Pins are 0.20 um wide, and a centre is that of the pin on its edge. The east edge carries no pin.

=====  =========  ====  ======  ========================
Edge   Port       Bits  Layer   Centres (um)
=====  =========  ====  ======  ========================
north  src_valid  1     Metal4  x = 1,863.84
north  src_data   32    Metal4  x = 1,871.52 to 2,108.64
north  src_ready  1     Metal4  x = 2,116.32
south  res_valid  1     Metal4  x = 1,863.84
south  res_data   32    Metal4  x = 1,871.04 to 2,108.64
south  clk        1     Metal4  x = 1,990.08
south  res_ready  1     Metal4  x = 2,116.32
west   pclk       1     Metal3  y = 6.72
west   presetn    1     Metal3  y = 9.24
west   psel       1     Metal3  y = 11.34
west   penable    1     Metal3  y = 13.44
west   pwrite     1     Metal3  y = 15.54
west   pready     1     Metal3  y = 18.06
west   pslverr    1     Metal3  y = 20.16
west   paddr      16    Metal3  y = 22.26 to 55.02
west   pwdata     32    Metal3  y = 57.54 to 125.58
west   prdata     32    Metal3  y = 127.68 to 195.72
west   step_tick  1     Metal3  y = 197.82
west   rst_n      1     Metal3  y = 199.92
west   scan_en    1     Metal3  y = 202.44
west   test_mode  1     Metal3  y = 204.54
west   scan_in    16    Metal3  y = 206.64 to 239.40
west   scan_out   16    Metal3  y = 241.92 to 274.68
=====  =========  ====  ======  ========================

The source and result pins face the block's hub at the middle of the north and south edges. Every input is timed as driven by ``sg13g2_buf_4`` and every output as loaded with 10 fF, so the chip's drivers at the pins should be no weaker and its loads no heavier.

2. Layers over the block
========================

The block uses every signal layer from Metal1 to Metal5, and its power grid takes Metal5, TopMetal1 and TopMetal2. The chip must route no signal over the block and place no shape on any layer inside the outline, except its own connections to the block's TopMetal2 supply straps. Signals reach the pins from outside the outline on the pin's layer.

3. Clocks
=========

``clk`` enters on the south edge at x = 1,990 um and ``pclk`` on the west edge. The insertion delay from each clock pin to the registers of release 1.4 (run 29) is given below, from the Liberty views of both levels, the sign-off command's mean arrival and, for the tiles' clock pins, the repair rounds' last balance report. The chip's clock tree must deliver ``clk`` to the pin so that the block's registers meet the chip's registers on the paths between them, counting these delays. Section 10 gives the change since release 1.2.

================================================  ===============  ===============  ===============
Insertion delay (ns)                              Slow             Typical          Fast
================================================  ===============  ===============  ===============
``clk`` to the top's registers, Liberty view      1.967 to 2.517   1.239 to 1.626   0.842 to 1.132
``clk`` to the top's registers, mean (sign-off)   2.348            1.506            1.024
``clk`` pin of a tile to its registers            1.050 to 1.277   0.663 to 0.799   0.453 to 0.538
``clk`` to the tiles' clock pins                  1.112 to 1.197   n/a              0.503 to 0.562
``clk`` to the tiles' registers                   2.16 to 2.47     n/a              0.96 to 1.10
``pclk`` to its registers, Liberty view           0.431 to 0.437   0.283 to 0.287   0.194 to 0.199
================================================  ===============  ===============  ===============

The Liberty views state the insertion from each clock pin as its clock tree path (``min_clock_tree_path`` and ``max_clock_tree_path``). They were written each in a session with its corner alone loaded, with no driver on the clock pins and without derates or uncertainty, so the chip applies its own. At the top, a trunk from a root buffer beside the ``clk`` pin reaches a tap beside each tile's pin, and short strings put the middle of each tile's window near the mean of the top's registers. A parent that uses the tile on its own must drive the tile's ``clk`` pin from a strong buffer, because behind a weak one the tile's registers come up to 0.09 ns later than its view states, and must place the pin's arrival so that the tile's window sits on its own registers. Within ``clk`` the registers of the top and the six tiles lie within 0.438 ns of each other at the slow corner and 0.290 ns at the fast one (target 0.7 ns, ``scripts/flat_timing.tcl`` on the sign-off layout, run 29).

``pclk`` is asynchronous to ``clk``. Its registers sit in the APB block, 0.526 ns after the pin at the slow corner on average (run 29). ``step_tick`` is sampled as a ``clk`` signal, so a tick from another domain must be synchronized to ``clk`` before the pin.

4. Port budgets
===============

A port budget is the part of the period that lies outside the block, counted from the mean clock arrival at the block's registers. The budgets of the functional mode are given below. In the ``shift`` mode both clocks run at 25 MHz (40 ns), the scan ports take 30% of the period (12 ns) in and out, and the functional ports keep the budgets above.

==============================================================  ============  ====================================================
Ports                                                           Budget        Assumed outside
==============================================================  ============  ====================================================
``src_valid``, ``src_data``, ``res_ready``, ``step_tick``       2.9 ns in     chip register on ``clk``, driver ``sg13g2_buf_4``
``src_ready``, ``res_valid``, ``res_data``                      3.2 ns out    chip register on ``clk``, 10 fF load
``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``        9.0 ns in     APB master on ``pclk``
``prdata``, ``pready``, ``pslverr``                             9.0 ns out    APB master on ``pclk``
``rst_n``, ``presetn``                                          asynchronous  released through synchronizers inside the block
``scan_en``, ``test_mode``                                      static        held at 0 in ``func`` and at 1 in ``shift``
==============================================================  ============  ====================================================

The block meets these budgets with the skew of its port registers counted (port skew of ``clk`` 0.208 ns at the slow corner, run 29). The budgets are unchanged since release 1.0. The chip must meet its own side of each budget from the same mean clock arrival.

5. Resets
=========

Both resets are active low and may be asserted asynchronously. ``rst_n`` resets the solver on ``clk`` and ``presetn`` the APB slave on ``pclk``. Each is released through a synchronizer inside the block, so the chip needs no synchronizer of its own. Each reset may be used alone, and each must be held low for at least 4 ``pclk`` periods (80 ns) while both clocks run. After ``rst_n`` the solver stays stopped until software sets CONTROL.RUN. A power-on sequence asserts both resets together, runs both clocks for at least 80 ns, and releases them in either order.

6. Power
========

The supply nets are VDD and VSS at 1.2 V. The block's supply pins are horizontal TopMetal2 straps across the whole width of the outline, as listed below (run 11).

======  ======================  =====  ============  =========================
Net     Layer                   Count  Width (um)    Lower edges (um)
======  ======================  =====  ============  =========================
VDD     TopMetal2, x = 0.48     13     2.20          y = 54.08 to 961.28,
        to 3,980.64 um                               every 75.6 um
VSS     TopMetal2, x = 0.48     13     2.20          y = 16.28 to 923.48,
        to 3,980.64 um                               every 75.6 um
======  ======================  =====  ============  =========================

The chip grid connects to these straps from above or at their ends. The static IR drop limit of 3% per rail is shared between the levels, 2.0% for the top and 1.0% for each tile. The measured drop from the TopMetal2 pins to the cells at the solve's current is 0.176% at the top and 0.097% in a tile, 0.273% in all (run 29), fed from every strap, and the chip adds its own drop up to the straps. The workload power at the typical corner by the sign-off command (run 29) is 87.43 mW over the solve window, the 16 steps of the workload run, of which the top's clock tree takes 8.64 mW, the SRAMs 18.57 mW and the six tiles 50.13 mW. Over the whole workload run, which is mostly APB traffic with the solver waiting, it is 18.96 mW. The idle point, with the clock running, ``RUN`` clear and no traffic, is 12.26 mW by the project's own simulation of run 29's netlists. The hand-off set gives both workload figures at the slow corner as well.

7. Scan
=======

The block has 16 scan chains. Chains 0 to 14 shift on ``clk`` and chain 15 on ``pclk``, chain k on ``scan_in[k]`` and ``scan_out[k]``. For shift, ``test_mode`` and ``scan_en`` are held at 1 and both clocks run at 25 MHz. For capture, ``scan_en`` goes low with ``test_mode`` held at 1, which bypasses the reset synchronizers and disables the SRAMs, so the block offers no memory BIST. The chains and their lengths are given below (run 11), and the full order of each chain is part of the hand-off set.

==========  ==========  =============================  =========
Chains      Clock       Flops                          Length
==========  ==========  =============================  =========
0 to 11     ``clk``     tile k holds chains 2k, 2k+1   426 each
12          ``clk``     top registers, west            1,360
13          ``clk``     top registers, middle          1,361
14          ``clk``     top registers, east            1,361
15          ``pclk``    APB registers                  91
==========  ==========  =============================  =========

The longest chain takes 1,361 shift cycles, 54.4 us at 25 MHz.

8. Hand-off set
===============

``make handoff`` builds the set of both levels, the top (``lisbon_nse``) and the tile (``nse_tile``), under ``build/handoff`` from the final layouts (in release 1.2 the top's files came from the revision 1 layout), with a manifest of SHA-256 sums that ``sha256sum -c MANIFEST`` checks in that folder. The files of each level are listed below.

============================  ======================================================================
File                          Contents
============================  ======================================================================
``NAME.gds``, ``NAME.def``    final layout (the top's GDS holds the six tiles and the eight SRAMs)
``NAME.lef``                  abstract with pins, obstructions, supply straps and antenna gate and
                              diffusion areas on every signal pin
``NAME_slow.lib``,            timing view of each corner (1.08 V 125 C, 1.20 V 25 C, 1.32 V -40 C),
``NAME_typ.lib``,             ``func`` mode
``NAME_fast.lib``
``NAME.v``                    logical netlist, without fill and antenna cells
``NAME_physical.v``           physical netlist, with fill and antenna cells and the supply pins
``NAME_CORNER.spef``          extracted parasitics of each corner
``NAME_func.sdc``,            constraints of each mode with every value resolved
``NAME_shift.sdc``
``NAME_scan.txt``,            scan chains, ports, clocks, shift protocol and the order of each chain
``NAME_scan_order.txt``
``NAME_power.rpt``            workload power on the solve window at the typical and slow corners,
                              with the clock's share
``NAME_power_run.rpt``        the same over the whole workload run
============================  ======================================================================

The kit characterizes the SRAM macros at its fast corner at 1.32 V and -55 C, and the block's fast views use those models with the standard cells at 1.32 V and -40 C. Instance names of the top hold slashes, so its SPEF states a bar (``|``) as the hierarchy divider, and a reader must use the divider that the file states. The constraint files in constraints/ source the sign-off command's helper procedures, while the resolved files of the hand-off set read on their own.

9. Open items and known limits of release 1.4
=============================================

Release 1.4 is built on the layouts named in section 10. Its known limits are listed below.

- The six tiles are unchanged and take 50.13 mW of the 87.39 mW on the solve window, so the tiles' own clock trees are the largest part that this release leaves as it was.
- Every APB access takes one ``clk`` cycle longer than in release 1.2 (interface specification, section 5), which adds at most one ``pclk`` wait state.
- The seven bits ``src_data[30:24]`` are unused and drive nothing inside the block.
- The SRAMs have no BIST access, and the block has no memory test.
- Figures at the typical corner rest on the kit's typical models, and the fast views use the SRAMs' -55 C models.

10. Releases
============

Each release is identified by the ID register, as listed below. Every release can be rebuilt from its commit. Releases 1.3 and 1.4 keep revision 1's ID, since their function is revision 1's.

=======  ==============================  ================  ==========  =================================================
Release  Layout                          Tag, commit       ID          Change
=======  ==============================  ================  ==========  =================================================
1.0      run 11, tree builder's clock    v1.0, 0778427     0x4E530004  first release
1.1      run 17, planned clock tree      v1.1, 38b09c5     0x4E530004  clock tree, repair and antenna views
1.2      run 18, revision 1 on run 17    v1.2, 0064d1a     0x4E530104  history port interlock, ID revision field
1.3      run 25, second build            v1.3, 0a5f65b     0x4E530104  revision 1 in the RTL, request copy, margins
1.4      runs 29 and 30 (second build)   v1.4, 172f80a     0x4E530104  clock gates, sized clock tree, power window
=======  ==============================  ================  ==========  =================================================

Release 1.2 changes two rows of the interface specification's section 7 and adds one. An APB history read that meets a port A write of its word now waits and returns the word as written, where its data was not specified, and an APB history write that meets the prefetch's read of its word waits a cycle, where the step could read an undefined operand. Software needs no change, but the longer waits can add up to two ``clk`` cycles to a history read and one to a history write. ID bits 15:8 carry the revision, 1 in release 1.2.

The change adds 71 cells in free sites and moves none. The pins, the outline, the clock tree and the port budgets are those of release 1.1. The ``clk`` insertion of the Liberty views rose by up to 5 ps (slow corner 1.969 to 2.591 ns, against 1.965 to 2.586 ns), and the workload power of the block with its tiles by 0.01 mW (27.70 mW at the typical corner and 22.78 mW at the slow one, 58.1% of it in the clock trees, from ``make handoff`` on run 18's layout, ``runs/excerpts/handoff_run18.txt``). ``make handoff`` builds release 1.2's set: the tile's files as released and the top's from the change's layout, 32 files checked against the manifest.

Release 1.3 builds revision 1's function from RTL, so its layout, clock tree and views are new. Its pins, outline and port budgets are release 1.2's. The ``clk`` insertion of the top's Liberty views at the slow corner is 1.980 to 2.593 ns, against 1.969 to 2.591 ns in release 1.2, the mean arrival at the top's registers is 2.383 ns, against 2.320 ns in release 1.1, and the port skew of ``clk`` fell from 0.216 to 0.167 ns. Every APB access takes one ``clk`` cycle longer, since the register bank takes each request from a ``clk`` copy. The workload power of the block with its tiles is 27.87 mW at the typical corner and 22.91 mW at the slow one, 58.6% of it in the clock trees, against 27.70 mW, 22.78 mW and 58.1% in release 1.2 (``make handoff`` on run 25's layouts, 32 files checked against the manifest, ``runs/excerpts/handoff_run25.txt``). The top's clock trees take 12.39 mW against 12.09 mW, and the six tiles 6.55 mW against 6.82 mW.

Release 1.4 recovers power with the function, the pins, the outline, the trunk and the port budgets of release 1.3. The top has 42 new clock gates over 614 registers, so 93.6% of its ``clk`` registers stand behind gates, against 78.8%, and its register tree is sized to its loads with one string of small buffers at the root of the free tree (specification, sections 10.4 and 10.6). Sign-off now reads power on the solve window. The ``clk`` insertion of the top's Liberty views at the slow corner is 1.967 to 2.517 ns, against 1.980 to 2.593 ns, the mean arrival at the top's registers is 2.348 ns, against 2.383 ns, and the tiles' clock pins are reached at 1.112 to 1.197 ns, against 1.157 to 1.238 ns. The port skew of ``clk`` rose from 0.167 to 0.208 ns, within the budgets, which are unchanged. The workload power on the solve window fell from 97.72 to 87.43 mW and the top's clock tree from 15.50 to 8.64 mW, and over the whole run from 27.92 to 18.96 mW with the clock from 12.39 to 6.73 mW. The idle point fell from 21.79 to 12.26 mW (own figure). ``make handoff`` builds release 1.4's set from run 29's layouts, 34 files checked against the manifest, since each level now has ``NAME_power_run.rpt`` beside ``NAME_power.rpt``. The workload power of the block with its tiles by the hand-off set is 86.59 mW at the typical corner and 72.23 mW at the slow one on the solve window, and 18.91 mW and 15.81 mW over the whole run (``runs/excerpts/handoff_run29.txt``).
