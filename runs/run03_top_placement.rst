===========================
Runs 3 and 5: top placement
===========================

The top was placed with the six tiles as hardened blocks, from the timing views of the placed tile, on a die of 3,981 x 994 um. Tiles 0, 2 and 4 stand R0 with their coefficient macros in the north strip, and tiles 1, 3 and 5 stand MX with theirs in the south strip. The hub column of 230 um holds the sequencer, assembler, crossbar, collector and the ``clk`` side of the register block. Scan chains 12 to 14 hold 1,338, 1,339 and 1,339 ``clk`` flops and chain 15 holds 91 ``pclk`` flops. Timing is at the slow corner with 5% derates, 0.21 ns setup uncertainty and ideal clocks.

Run 3 used the views of the tile of run 2 and an early top RTL. Its worst paths were the wave update in the crossbar (2v - a with saturation, fed from the assembler's wave register, -0.013 ns) and the register bank's decode of the ``pclk``-side request address under its one-period crossing bound (-0.007 ns). With the first outline study of 45 um channels, the hub logic spread up to 1,500 um and the crossbar path missed by 2.53 ns, which is why the channels between the tile row and the strips stayed at 139 um.

Run 5 used the views of the tile of run 4 and the integrated RTL with the step timing registers. It met the period at placement.

=====  ===========  ==========  ==========  ================
Run    WNS (ns)     TNS (ns)    Util. (%)   Area (um2)
=====  ===========  ==========  ==========  ================
3      -0.013       -0.04       69          2,694,384
5      +0.020       0.00        69          2,716,218
=====  ===========  ==========  ==========  ================

Utilization here counts the macros over the core. The worst path of run 5 is the hub reset's release into the sequencer's table flops (recovery). Hold at the SRAM inputs fails with ideal clocks (down to -0.66 ns at a history macro's data pin) and is left to the repair after the clock tree. Not checked: the shift mode and flat timing across the tiles, which scripts/flat_timing.tcl gives.

Flat timing of run 5 (``scripts/flat_timing.tcl`` on both placed databases, placement parasitics, ideal clocks with the 0.7 ns skew allowance added to the setup uncertainty) reported six findings. The stall fan-out from the hub copy through ``stall_next`` to the copies in the broadcast stages of the east wing and in feeder 1 missed setup by up to 0.266 ns, and the SRAM address pins of macros 1 and 3 missed hold by up to 0.136 ns before any hold repair::

    FAIL stall_next to g_bcast[3].u_bcast copy: setup slack -0.266 ns at g_bcast[3].u_bcast/stall_copy$_DFF_PN0_/D
    FAIL g_bcast[3] to g_feed[3]: hold slack -0.136 ns at g_coef[3].u_coef/u_macro/A_ADDR[4]

The broadcast hops (I0 to stage at least +3.7 ns, stage to feeder at least +1.5 ns) and the feeder-to-tile paths (at least +4.4 ns) pass with margin. The stall path is the one that the plan names as its risk, and it is judged again with the real clock tree in place of the allowance.
