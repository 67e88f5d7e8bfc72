==========================================
Run 8: top repair rounds on extracted wires
==========================================

Run 7 left the top with a setup miss of -1.078 ns that the flow's own post-route report had not shown. The cause was in the flow, not in the design. The extractor writes names that hold slashes (``u_apb/fanout1919``) under a slash divider, and the clock tree's escaped slashes gave a second form of name, so about 2,000 nets of the top were read without parasitics after routing. Repair after detailed routing therefore saw short wires, and a ``sg13g2_buf_1`` was left driving 253 fF across the APB request path. The SPEF files now state a bar divider, every reader uses the divider that its file states, and escaped slashes are made plain, as the sign-off command's own export does. The flow's timing of the route database then read -1.08 ns, the same as sign-off.

The routed database of run 7 was then repaired by a new stage, ``flow/lisbon_nse/eco.tcl``, in four rounds. Each round extracts the database in a session of its own (extraction rewrites the router's patch wires, and the detailed router then stops on them as non-orthogonal wires), reads the SPEF of both corners, buffers clock pins whose slew is over 0.17 ns at the slow corner, balances the clock arrivals (``flow/lisbon_nse/balance.tcl``), repairs slew, capacitance, setup and hold, gives every net new guides and routes the changed nets again, with up to three antenna passes. Nets made in a round have no parasitics until the next extraction, so repair sees them as short. The first round put ``sg13g2_buf_1`` cells on 590 fF nets (-3.10 ns at the start of round 2), so the weakest buffer is left out and wires are split at 1,400 um. The last round only resizes for setup, so that it makes no new net.

The clock balance plans every step on extracted arrivals before any edit, since an edited net loses its parasitics. The latest group of registers fixes the top of a 0.6 ns window, and earlier groups get strings of ``sg13g2_buf_2`` ahead of their drivers. Each tile's pin and its site branch get strings of their own, and the site branches and earlier strings can also lose buffers. The SRAM clock pins keep a lead of 0.3 ns on the registers' mean.

Three attempts failed on the way and are kept here because they shaped the stage. Incremental global routing crashed in ``updateDirtyRoutes`` on nets that repair had destroyed. Mixing extracted parasitics with placement estimates stopped repair with EST-0104. Splitting wires at 500 um added 1,600 buffers and global routing overflowed.

=============================================  ===============  ===============  ===============
Figure (slow corner unless stated)             Run 7 (routed)   After round 2    After round 3
=============================================  ===============  ===============  ===============
Setup, func mode, flow's extracted timing      -1.08 ns         -0.18 ns         -0.35 ns
Top register arrivals, min to max              3.53 to 4.66 ns  3.95 to 5.05 ns  3.98 to 4.65 ns
Top register spread                            1.13 ns          1.10 ns          0.66 ns
Tile clock pins, earliest to latest            2.29 to 2.94 ns  3.03 to 3.19 ns  3.04 to 3.20 ns
Router markers, antenna nets                   0, 10            0, 0             0, 0
=============================================  ===============  ===============  ===============

The rounds were run with the committed script at four threads. Rounds 1 and 2 ran in one session. Rounds 3 and 4 were added afterwards and started from the database that round 2 (and then round 3) had written, through ``ECO_FIRST_ROUND``, so a rebuild by ``make``, which runs all four rounds in one session, may differ slightly from these figures.
