==============================
Runs 2 and 4: tile placement
==============================

The tile was placed on its floorplan of 600 x 434.7 um, with two scan chains of 426 flops stitched by location and the grid of Metal1 rails, Metal4 straps and Metal5 straps. Timing is at the slow corner with scan flops, clock gates, 5% derates, 0.21 ns setup uncertainty and ideal clocks.

Run 2 missed the target of the tile by 0.22 ns. Its worst paths ran from ``rd_sel`` through the readout multiplexer to ``rd_data``, a pin-to-pin path that the first port budgets (30% in, 50% out) left 1.22 ns::

    Startpoint: rd_sel[1] (input port clocked by clk)
    Endpoint:   rd_data[20] (output port clocked by clk)
    slack (VIOLATED)                                  -0.222

The next worst path was the I7 accumulator, where the first-column select sat in front of the 48-bit adder and drove 48 bits of each lane (+0.023 ns).

Two changes followed. The site's chain register that captures ``rd_data`` stands in the channel right at the tile's north edge, so the ``rd_data`` budget was cut to 30% out, which leaves the multiplexer 2.86 ns. In ``nse_lane`` the first-column select was moved after the adder, so that its fanout settles while the carry chain runs. The lane's tile-level testbench of the RTL author passed on three seeds after the change.

=====  ===========  ==========  ==========  =============  ===============
Run    WNS (ns)     TNS (ns)    Util. (%)   Cell area      Global route
=====  ===========  ==========  ==========  =============  ===============
2      -0.222       -2.44       61          153,747 um2    0 overflow
4      +0.020       0.00        60          153,859 um2    not run
=====  ===========  ==========  ==========  =============  ===============

The worst path of run 4 is the reset release into the control flops (recovery, +0.02 ns at placement, ahead of the clock tree). Of the clock paths, the I8 rounding stage is the worst (+0.02 ns). Not checked in these runs: hold, which waits for the clock tree, and the shift mode.
