=================================
Run 6: tile routing and sign-off
=================================

The tile of run 4 was taken through the clock tree, global and detailed routing, fill, GDS and its timing views, and the sign-off command was run on it whole. The third sign-off run gave ``SIGNOFF PASS nse_tile: 28 passed``, after a run with ``--record`` wrote the tile's row of ``runs/signoff.csv``.

The clock tree is built within the kit's fanout limit of 8, with a buffer distance of 50 um. The first tree left buffers below the clock gates with a fanout of 16, which the buffer distance cured. ``scan_en`` had no buffer and drove 872 pins with a slew of 9.1 ns against a limit of 2.51 ns, because ``buffer_ports`` and ``repair_design`` skip an input that is held constant in both modes. The clock-tree stage now lifts the case analysis, buffers the input and builds a tree of 156 buffers for it. Antenna repair after detailed routing first failed (DPL-0036), since the fill had left no free sites, so the fill now comes out around each repair round.

The first sign-off run failed most netlist checks, because each split tie net carried the name of its tie cell, which Yosys refused in the final netlist and the SPEF reader dropped. The clock-tree stage renames those nets. The second run failed only the reset crossing of ``rst_n``, which is now listed.

=====================================  =====================
Figure                                 Run 6
=====================================  =====================
Setup slack, slow corner, ``func``     +0.013 ns
Hold slack, fast corner                +0.074 ns
Clock insertion, slow (mean)           1.257 ns
Clock skew at the registers, slow      0.230 ns
Clock skew at the registers, fast      0.087 ns
Port skew (limit 0.3 ns)               0.119 ns
Global-route overflow                  0
Router markers, KLayout DRC            0, 0
Cell area, utilization                 164,269 um2, 65%
Power (workload), IR drop              1.15 mW, 0.063%
=====================================  =====================

The worst setup path runs from the coefficient input register through the Booth rows of lane 3 into the carry-save register (I5)::

    Startpoint: u_ctrl.coef[53]$_DFF_P_
    Endpoint:   g_lane[3].u_lane.partial_sum[24]$_DFF_P_
                                      0.01   slack (MET)

The margin of +0.013 ns is thin. Not checked by sign-off in this run: metal density (the deck ran without the density rules), and the IR drop, which was fed over the tile's own Metal5 pins and so leaves out the top's grid. The share of the 3% budget is checked by scripts/ir_sum.py once the top has its own figure. The reset crossing of ``rst_n`` is listed as scheme ``other``, because the tile retimes the reset through one flop by design and the command's synchronizer scheme needs two. Three mutants survive the bench without failing the bar: the sticky bit of lane 1 stuck at 1, and the lost resets of ``u_ctrl.valid_i4`` and of the tile's reset retiming flop.
