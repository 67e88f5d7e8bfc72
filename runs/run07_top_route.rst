===========================================
Run 7: top clock tree, routing and sign-off
===========================================

The top of run 5 was rebuilt from the routed views of the tile (run 6), taken through the clock tree, global and detailed routing and GDS with the tile's GDS merged in, and the sign-off command was run on it whole. The verdict was ``SIGNOFF FAIL``: DRC (no marker), LVS, routing, grid, IR drop, power and gate-level simulation passed, and slack, electrical, clocks, antenna, crossings, structure, equivalence and record failed. Every failed item stands in ``signoff/pending`` with its figure.

The clock tree uses the tiles' Liberty insertion delay and so added about 1.8 ns of delay buffers to the top's register tree. The SRAM clock pins were taken off the tree before the tree was built and hung from nearby branches with a lead of about 0.3 ns, and each site's stall, readout and chain flops hang on the net that feeds its tile's ``clk`` pin. The first global route ended with 1,203 overflow: about 37 nets had no path between the north and south channels but across the tiles, and the router gave up the clock's non-default rule one net at a time. Without the clock rules and with layer adjustments of 0.40, 0.30, 0.10 and 0.10 on Metal2 to Metal5 it routed with no overflow.

=========================================  =======================  ==========================
Figure                                     After the clock tree     Routed (sign-off)
=========================================  =======================  ==========================
Setup slack, slow corner                   +0.05 ns (flow)          -1.078 ns, 266 endpoints
Hold slack                                 +0.08 ns (flow)          -0.069 ns slow, -0.044 fast
Clock insertion at the top's registers     3.95 ns                  4.06 ns
Skew at the top's registers, slow          0.84 ns                  1.09 ns
Skew across the hierarchy, slow (flat)     0.88 ns                  1.31 ns
Global-route overflow                      n/a                      0
Router markers, KLayout DRC                n/a                      0, 0
Antenna nets                               n/a                      10 (worst ratio 347.9)
Slew, capacitance misses                   none                     49, 56
=========================================  =======================  ==========================

The worst setup path is the APB request data under its one-period bound from ``pclk`` to ``clk``::

    u_apb/u_slave/req_wdata[12] -> u_apb/u_bank/line_shadow[104]   slack (VIOLATED) -1.078

It runs from the APB block in the south-west corner to the register bank's tables in the hub through chains of ``sg13g2_buf_1``, and the flow's own extracted report did not show it. The hold misses sit at the data pins of history macro 0 and at one scan data pin of feeder 5. The slew and capacitance misses came from the antenna diodes added after detailed routing, which repair no longer saw. Flat timing of the routed top (``scripts/flat_timing.tcl`` with the extracted tile netlist and SPEF) failed two stall paths, from ``stall_next`` to the copies of feeder 0 (-0.375 ns) and of broadcast stage 1 (-0.116 ns), while every broadcast and hold group passed. The skew across the hierarchy of 1.31 ns misses the target of 0.7 ns, because the tiles' inner registers arrive up to 0.46 ns before the top's mean and one site's flops up to 0.42 ns after it.

The names of the split tie nets and of one net named like the port ``scan_out[12]`` made the final netlist fail structure, equivalence and rtl. The final stage now renames them, and a rerun of those three checks alone passed equivalence and rtl. The whole run has not been repeated on that database. Not done for lack of time: a post-route repair round for hold, slew and capacitance, another antenna round, the crossing entries, and the stricter antenna deck. The next work is, in this order: register the APB request on the ``clk`` side (or place the APB block's request flops next to the hub), a post-route repair round, and the clock balance across the hierarchy.
