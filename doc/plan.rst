==========================
LISBON-NSE specification
==========================

1. Design
=========

LISBON-NSE is the network solver of a real-time grid simulator. The grid is cut into subsystems that are decoupled by line delays of a whole number of steps. Once per simulation step of 1 us the block computes the node voltages of each subsystem as the product of the subsystem's precomputed inverse matrix and an injection vector (v = Z i). The injection vector holds the source injections of the step and the line waves that left the far ends of the subsystem's lines some steps earlier. After the solve the block forms the outgoing wave of every line end (b = 2v - a) and keeps it in a history memory until it is due at the far end.

Six identical solver tiles hold ``LANES`` = 4 MAC lanes each, so that 24 node voltages are computed in parallel. One operand is broadcast to every lane in each ``clk`` cycle, while each tile reads the matching matrix column from its own coefficient memory. A 24-node subsystem with 48 injections therefore takes 48 issue cycles plus the pipeline, and a step of 140 cycles at 140 MHz leaves room for a second subsystem that runs on every step or on alternate steps.

The block is hardened in IHP SG13G2 at two levels. The tile (``nse_tile``) is a hardened partition that is placed six times. The top (``lisbon_nse``) holds the six tiles, the eight SRAM macros and its own logic. The names below are fixed, because the sign-off limits use them.

==================  ==================  ==================================================
Item                Name                Value
==================  ==================  ==================================================
Top level           ``lisbon_nse``      configuration ``signoff/lisbon_nse.toml``
Tile level          ``nse_tile``        configuration ``signoff/nse_tile.toml``
Solver clock        ``clk``             7.14 ns, setup uncertainty 0.21 ns, hold 0.05 ns
APB clock           ``pclk``            20 ns, asynchronous to ``clk``
Functional mode     ``func``            ``scan_en`` = 0, ``test_mode`` = 0
Scan shift mode     ``shift``           ``scan_en`` = 1, ``test_mode`` = 1, both clocks 40 ns
Sizing parameter    ``nse_pkg::LANES``  4, and 3 is allowed after trial synthesis
Slow corner         slow_1p08V_125C     setup and hold
Fast corner         fast_1p32V_m40C     hold
==================  ==================  ==================================================

The ports, the word formats and the registers are specified in the LISBON-NSE interface specification.

This specification describes revision 1 of the function. The ID register gives the revision in bits 15:8 and reads 0x4E530104 with ``LANES`` = 4. Revision 1 added the history port interlock of section 5 to the function of releases 1.0 and 1.1, whose ID gives revision 0. Release 1.2 carried it as a change on release 1.1's layout (run record "Runs 18 and 19: the revision 1 change (release 1.2)"), and from release 1.3 on it is part of the RTL. The ID register is answered on ``pclk`` by ``nse_apb_slave``, which holds the revision as ``REVISION``.

2. Units and sizes
==================

The units of the top and their planned sizes are listed below.

=========================  ===================  ==========  ==========================================================
Unit                       Module               Cells       Function
=========================  ===================  ==========  ==========================================================
APB register block         ``nse_apb_regs``     2,500       APB slave on ``pclk``, handshake into ``clk``, registers
Step sequencer             ``nse_sequencer``    2,000       ticks, steps, passes, column issue, stall decision
Injection assembler        ``nse_assembler``    1,500       source FIFO of 16 words, wave prefetch, I0 operand
Coefficient feeder (6)     ``nse_feeder``       400 each    SRAM control, DOUT capture, operand delay, stall copy
Broadcast stage (4)        ``nse_bcast_stage``  160 flops   one repeater stage in each wing channel
Wave crossbar              ``nse_wave_xbar``    2,800       wave update, 8 x 8 crossbar, history writes, ring clear
Result collector           ``nse_collector``    1,500       readout chains, output FIFO of 8 words, result stream
=========================  ===================  ==========  ==========================================================

The tile contains ``LANES`` instances of ``nse_lane`` and one ``nse_tile_ctrl``. A lane multiplies, accumulates, rounds and saturates, and holds its result register. The control block holds the input registers, the clock-gate enables and the readout multiplexer. The lane is estimated at 3,400 cells, so a tile of four lanes comes to about 15,000 cells. Six tiles and the top's 14,000 cells make about 104,000 cells in all.

Every SRAM, clock gate and synchronizer stands behind a wrapper: ``nse_coef_ram``, ``nse_hist_ram``, ``nse_clock_gate`` (sg13g2_slgcp_1), ``nse_sync`` (two flops) and ``nse_reset_sync``.

3. Issue pipeline
=================

The issue pipeline is the same for every tile. One column is issued in each cycle that is not stalled, and each column carries its operand, its coefficient address and its first, last and valid bits. The registers that load at each edge are listed below.

=====  ===========================================================  ====================================
Edge   Register                                                     Place
=====  ===========================================================  ====================================
I0     issue register (valid, first, last, address, operand)        hub (sequencer and assembler)
I1     broadcast stage                                              wing channel, where both hops are equal
I2     SRAM address latch, operand delay flop                       feeder
I3     DOUT capture register, operand delay flop                    feeder, at the SRAM pin edge
I4     coefficient and operand input registers                      tile, at its pins
I5     multiplier, partial products in carry-save form              lane
I6     carry-propagate product, 40 bits                             lane
I7     accumulator, 48 bits                                         lane
I8     rounded and saturated result register, on the last column    lane
=====  ===========================================================  ====================================

The coefficient read at I2 reaches the accumulator at I7 five cycles later, against the limit of eight. Every tile is fed through one broadcast stage and one feeder, so the delay is the same in all six tiles and the columns stay aligned across all 24 lanes.

Data registers load when their stage holds a valid column and the stall copy of their group is clear. The valid, first and last flops load on every edge that is not stalled, so that a stage empties after the last column of a pass. The result register of a lane loads at the edge where the last column of a pass moves from I7 to I8.

4. Number formats
=================

The formats below are exact. The product and the accumulator carry 26 fraction bits.

=================================  =====  =========  ==============================
Quantity                           Bits   Fraction   Range
=================================  =====  =========  ==============================
Coefficient                        16     14         -2 to 2 - 2^-14
Operand, voltage, wave             24     12         -2,048 to 2,048 - 2^-12
Product                            40     26         exact
Accumulator                        48     26         exact for up to 256 columns
=================================  =====  =========  ==============================

The largest product magnitude is 2^15 x 2^23 = 2^38 LSB, reached only by -2^15 x -2^23. A signed 40-bit product holds it, since its largest positive value is 2^39 - 1. A pass has at most 256 columns, so the accumulator stays within 256 x 2^38 = 2^46 LSB, which a signed 48-bit register holds with no overflow. The first column of a pass loads the sign-extended product and every later column adds it.

On the last column the accumulator is shifted right by 14 bits and rounded to nearest with ties to even. With q the accumulator shifted right and r its 14 dropped bits, q is incremented when r > 2^13, or when r = 2^13 and q is odd. The result is then saturated to the range -2^23 to 2^23 - 1. For example, dropped bits of exactly one half leave q = 6 at 6 and take q = 7 to 8.

The outgoing wave of a line end is b = 2v - a, formed exactly in 26 bits and saturated to 24 bits. Here v is the node voltage of the step and a is the incoming wave that the same line end used in that step.

5. Memories and ring addressing
===============================

The eight macros are kit SRAMs. All their pins lie on one long edge. Read data appears 5.15 ns (single port) and 5.25 ns (two port) after the clock edge at the slow corner, so every DOUT bit is registered at the pin edge with no logic before the flop. The A_DLY and B_DLY pins are tied high, the BIST pins are tied off, and the memory enables are forced low in test mode.

=================  ================================  ================  ===================================================
Macro              Kit cell                          Size (um)         Use
=================  ================================  ================  ===================================================
``u_coef[0..5]``   RM_IHPSG13_1P_256x64_c2_bm_bist   784.48 x 118.78   one matrix column of four coefficients per word
``u_hist[0..1]``   RM_IHPSG13_2P_256x32_c2_bm_bist   702.83 x 136.97   four wave rings each, port A writes, port B reads
=================  ================================  ================  ===================================================

Node n of a pass is computed by tile t = n / ``LANES`` in lane l = n mod ``LANES``. Word (base + k) of tile t's macro holds the coefficient of node t x ``LANES`` + l for column k in bits 16l + 15 to 16l. With ``LANES`` = 3 the top 16 bits of every word are unused.

Each line end r (0 to 7) has ring r, which holds its incoming waves in 64 slots of history macro r / 4 at word (r mod 4) x 64 + slot. A word holds the wave in bits 23 to 0 and its sign extension in bits 31 to 24. Before its first column, step s reads slot s mod 64 of all eight rings, which gives the incoming wave of every line end. When the voltage of line end e has been computed in step s, the crossbar writes the outgoing wave into the ring of the far end f at slot (s + d) mod 64, where d is the delay of the line.

A line end whose pass runs on alternate steps (phase EVEN or ODD) is called slow. Its wave is held for two steps, so the crossbar writes it into slots (s + d) mod 64 and (s + d + 1) mod 64. Without the second write, a far end that runs on every step would read a slot that no step of the current lap had written. Delays run from 1 to 63 steps, and slow line ends take 1 to 62, so that neither write reaches the slot that the writing step read itself. The reference model holds the waves in the same way.

The rings are zeroed when the run bit goes from 0 to 1. The clear writes all 256 words of both macros in parallel before the first step, so the first steps after a start read zero waves in slots that no step has written yet. The model starts from zero waves as well.

Port A of a history macro only writes and port B only reads. The crossbar drives port A from registers, which load at the edge after it grants a write, and the macro writes at the edge after that. The assembler drives the enable and address of port B from logic, and the macro reads at the end of the cycle in which the enable is set. On port B the wave prefetch goes ahead of APB reads, and on port A the ring clear and the solver's writes go ahead of APB writes.

The two ports must never meet on one word at one edge, because the read data of such an edge is undefined. The solver's own accesses never meet, since a step's prefetch comes after every history write of the step before and ahead of the step's own writes, and the ring clear ends before the first step. An APB access can meet a solver access, so each APB access is held by the term below until its word is free. The holds delay only the APB access and never the solver.

=========  ==================================================  ==============  ==================================
Access     Held while                                          Hold            Gated signal
=========  ==================================================  ==============  ==================================
APB read   port A writes the word at the coming edge           ``read_hold``   ``apb_go`` in ``nse_assembler``
APB write  the prefetch reads the word in the next cycle       ``write_hold``  ``apb_go[m]`` in ``nse_wave_xbar``
=========  ==================================================  ==============  ==================================

Each ``nse_hist_ram`` makes the write hit of its macro from its own port signals, and the assembler returns ``fetch_next`` and ``fetch_next_addr``, the prefetch's read of the next cycle, to the crossbar. The terms are::

    write_hit[m] = a_men[m] & a_wen[m] & (a_addr[m] == b_addr[m])
    read_hold    = write_hit[hist_rd_sel]
    write_hold   = fetch_next & (fetch_next_addr == apb_addr)

The read hold gates ``apb_go`` itself, so that the port B enables, the clear of the pending read and the read tracking wait together. A hold at the enable pins alone would let the tracking return the word of an earlier read. The write hold compares the address without the macro select, because the prefetch reads the same word of both macros. ``fetch_next_addr`` takes the current slot, since the slot changes only at a step start and no prefetch cycle meets one.

An APB read waits one cycle for each consecutive port A write of its word, and then returns the word as written. With the software rules of the interface specification (section 5.2) held, the longest wait is two cycles: a step's last write of word 0 followed at the next edge by the ring clear's first write, which also goes to word 0. An APB write waits one cycle at most, because the prefetch reads each word once.

6. Step sequencing
==================

The step tick is registered at its pin, and a tick is a rising edge of the registered signal. Ticks are counted only while the run bit is set and the ring clear has ended. Each tick adds one to a counter of pending ticks, which holds 0 to 7, and each step start takes one from it. A tick that finds the counter at 7 is lost. It sets the sticky TICK_OVERFLOW, clears the run bit and starts no step, and the step in progress still completes. A tick that arrives while a step is in progress also adds one to the saturating 8-bit overrun count. Ticks that arrive during a long stall are therefore kept, and a solver that falls more than seven steps behind its source stops with an error.

A step starts when the solver is running, a tick is pending, and the previous step is complete. A step is complete when every column has been issued and has passed I8, the collector has read every result of the step out of the tiles, the last result word has been accepted at the result port, and the crossbar has made every history write of the step. The tables therefore never switch while results of the previous step are still being read out or turned into waves.

At the start, the shadow pass and line tables are copied into the active tables and the step takes its number s from the step counter, which then increments. The first step after the run bit is set has number 0. The sequencer then prefetches the eight incoming waves from slot s mod 64, aligns the source stream and issues the columns.

Each of the four passes runs in step s when its phase is EVERY, or EVEN with s even, or ODD with s odd. The active passes are issued in ascending order and back to back. A pass p has N = SOURCES + W columns, where W is the number of enabled line ends of pass p. Columns 0 to SOURCES - 1 take the next source words in arrival order, and the remaining columns take the incoming waves of those line ends in ascending order. A pass with no column is skipped. Every pass produces all 6 x ``LANES`` node results, and software keeps base + N within 256.

Before the first column of a step that has source columns, the head of the source FIFO must be a marked word. Unmarked words at the head are discarded until a marked word arrives there, and each discard sets the sticky FRAMING_ERROR. Later words of the step are not checked. This realigns the stream after a ``clk`` reset, when the producer still holds words of an interrupted step.

Setting the run bit clears the pending count, the step counter and the largest step time, then zeroes the rings (256 cycles, with CLEARING set), and then sets RUNNING. Clearing the run bit lets the step in progress complete and starts no new step. RUNNING stays set until that step is complete. If the run bit is set again before then, the ring clear starts once the step is complete.

7. Stall
========

A single stall holds the pipeline when the source FIFO runs dry or the result registers still hold results that have not been read out. The stall is decided once in the sequencer as ``stall_next``, from flops only, so that no port input is in its cone. Eleven copies load ``stall_next`` on every edge: one in the hub, one in each broadcast stage and one at each feeder site, which also drives its tile's ``stall`` pin. While a copy is set, every register of its group holds at the next edge. ``stall_next`` in cycle t therefore holds the loads at edge t + 2, and both rules below look two edges ahead.

Let copy(t) be the value of the copies in cycle t. Let A be the column that I0 loads at edge t + 1 if copy(t) is clear, and B the column after A. The column that I0 loads at edge t + 2 is then C = A if copy(t) is set and C = B otherwise. fifo_count(t) is the registered count of the source FIFO, so words written at edge t + 1 are not counted. The source rule is::

    stall_src(t) = C exists and C is a source column and
                   fifo_count(t) - (copy(t) = 0 and A exists and A is a source column) < 1

A last column is a valid column with its last bit set, and undrained means that the tiles' result registers hold results that the collector has not yet captured. The result rule is::

    stall_res(t) = (last column at I7 and undrained)                            if copy(t) = 1
    stall_res(t) = (last column at I6 and (undrained or last column at I7))     if copy(t) = 0

    stall_next(t) = stall_src(t) or stall_res(t)

With the copies clear, the column at I6 reaches I7 at edge t + 1 and I8 at edge t + 2, so the rule stops it while the previous pass is undrained, and also when another last column is at I7 and will make the results undrained at edge t + 1 (a one-column pass right behind a full pass). With the copies set, nothing moves at edge t + 1, and the column that would load I8 at edge t + 2 is the one at I7. The stall therefore stays up for as long as the last column waits at I7 with results undrained, and never lasts just one cycle. An OR of the two forms is wrong, because with the copies set and last columns at both I6 and I7 it never releases. When both causes meet in one cycle they give one stall, which ends when both have cleared.

The hub keeps a shadow pipeline of valid, last, pass and step-last bits for I1 to I8, held by the hub copy, so that it knows where each last column is. While its copy is set, a feeder holds the SRAM's A_MEN low, so that the column in flight on A_DOUT survives the stall.

The source FIFO write side, ``src_ready``, the tick sampling and the pending count, the collector with its readout chains and output FIFO, the result port, the crossbar and the APB paths lie outside every stalled group. No stall can therefore block the event that ends it.

8. Resets
=========

Each clock domain has its own active-low reset, ``rst_n`` for ``clk`` and ``presetn`` for ``pclk``. Each is asserted asynchronously and released through an ``nse_reset_sync`` in its own domain. The ``clk`` reset leaves its synchronizer in the hub and reaches every tile through the same retiming flops, so that all tiles leave reset in the same cycle. Every retiming flop has an asynchronous clear from its input, so assertion reaches every flop at once. The stages of the two trees are listed below.

=====================================  ======  ======================================
Stage                                  Flops   Released (edges after the pin rises)
=====================================  ======  ======================================
``rst_n`` synchronizer, hub            2       2 ``clk``
Retiming flop, broadcast stage         1       3 ``clk``
Retiming flop, feeder site             1       4 ``clk``
Retiming flop, inside the tile         1       5 ``clk``
``presetn`` synchronizer, APB block    2       2 ``pclk``
=====================================  ======  ======================================

Each synchronizer may take one edge more when its first flop resolves late. In test mode a multiplexer behind every ``nse_reset_sync`` selects its reset input, so every tree follows its pin, because scan data in the retiming flops would otherwise reset tiles during shift.

The APB handshake is a four-phase request and acknowledge. The request flop is on the ``pclk`` side and the acknowledge flop on the ``clk`` side. Each side brings the other domain's reset in through an ``nse_sync``, so that both its assertion and its release are synchronized. The handshake flops of each side are cleared asynchronously by their own reset and synchronously by the synchronized reset of the other domain, so that neither reset changes a flop asynchronously while the other domain samples it. The request data and the response data registers have no reset and load only on a request or an acknowledge. The ``clk`` side copies the request data and their address decode into registers beside the register bank while its synchronized request is high, and takes the request from the copy one edge later, so the long wires from the APB slave and the decode lie on the crossing, and only the bank's table logic and read multiplexer run between ``clk`` flops.

The effect of each reset is given below. Memory contents survive every reset.

==============  ==========================================================  ==========================================
Reset           Cleared                                                     Kept
==============  ==========================================================  ==========================================
``rst_n``       every ``clk`` register, including the run bit, the tables,  the ``pclk`` side and the memories
                the status, the counts, the FIFOs, the pipeline and the
                acknowledge flop
``presetn``     the APB slave and the request flop, and on the ``clk``      every other ``clk`` register, so steps and
                side the acknowledge flop and the answer of an access in    both streams go on, and the memories
                flight
Both            every register                                              the memories
==============  ==========================================================  ==========================================

No port accepts a transfer while the logic behind it is in reset. After ``rst_n`` the solver stays stopped, with ``src_ready`` low and ticks ignored, until software sets the run bit. While the ``pclk`` side sees the ``clk`` domain in reset, it completes every access to a ``clk`` resource at once with ``pslverr``.

Each reset must be held low for at least 4 ``pclk`` periods (80 ns) with both clocks running. The other domain sees an assertion through a two-flop synchronizer, which takes up to three edges of the slower ``pclk`` (one to sample it and two to pass it on), and the handshake flop is cleared at the next edge. A reset of 4 ``pclk`` periods has therefore cleared both handshake flops and every synchronizer before it ends, so no stale acknowledge survives it. A memory access that ``presetn`` drops is still made or cancelled on the ``clk`` side, and the next access waits until then. The same length covers the ``clk`` side, which needs about 4 ``clk`` periods (29 ns).

9. Floorplan
============

The outline is a 4:1 rectangle between the analog I/O sequencer in the north and the host interface in the south. The source stream enters on the north edge, the results leave on the south edge, and the APB, the step tick, the resets and the test ports are on the west edge. The sizes below are first estimates from the planned cell counts, and they are recomputed from the first synthesis in the run records (runs/).

The tile core is sized for 15,000 cells of 13.5 um2 on average, scan flops included, at 58% utilization::

    15,000 x 13.5 um2 / 0.58 = 349,000 um2, a core of about 592 x 590 um
    core plus a 4 um margin on each side = tile of about 600 x 598 um

The tiles stand in one row, three in the west wing and three in the east wing, at a pitch of 625 um (600 um of tile and a 25 um channel). A hub column of 230 um stands between tiles 2 and 3, with a 25 um channel on each side. The width and the height follow from this::

    6 x 600 + 4 x 25 (wing channels) + 2 x 25 (hub channels) + 230 = 3,980 um
    3,980 / 4 = 995 um, an area of about 3.96 mm2

The hub holds the sequencer, the assembler, the crossbar, the collector and the ``clk`` side of the register block. Over the full height, with the port bands at its ends, the column gives 229,000 um2. Its four main units take about 7,800 cells (105,000 um2, 46%), which leaves about 2,000 cells at 58% for the ``clk`` side of the register block and the buffers of the long nets.

The tiles are placed at the x positions below. Tiles 0, 2 and 4 are placed R0, and tiles 1, 3 and 5 are placed MX, so that every tile's pins face its own macro.

========  ================  ======  ===============
Tile      x (um)            Place   Macro strip
========  ================  ======  ===============
0         0 to 600          R0      north
1         625 to 1,225      MX      south
2         1,250 to 1,850    R0      north
Hub       1,875 to 2,105
3         2,130 to 2,730    MX      south
4         2,755 to 3,355    R0      north
5         3,380 to 3,980    MX      south
========  ================  ======  ===============

The macros form two strips along the north and south edges. North-strip macros are placed R0 and south-strip macros MX, so that all their pins face the tile row. The pin edges of all macros lie 45 um from the tile row, and each coefficient macro overlaps at least 490 um of its tile's width. The strips hold the objects below, from west to east.

======  ========================================================================================================
Strip   Contents, with x ranges in um
======  ========================================================================================================
North   ``u_coef[0]`` 0 to 784, ``u_coef[2]`` 1,066 to 1,850, source port band 1,860 to 2,120,
        ``u_hist[0]`` 2,130 to 2,833, ``u_coef[4]`` 2,843 to 3,627, free to 3,980
South   APB block 0 to 343, ``u_coef[1]`` 353 to 1,137, ``u_hist[1]`` 1,147 to 1,850, result port band
        1,860 to 2,120, ``u_coef[3]`` 2,130 to 2,914, ``u_coef[5]`` 3,196 to 3,980
======  ========================================================================================================

The height is shared as follows::

    16.5 (edge) + 136.97 (tallest macro) + 45 (channel) + 598 (tile)
      + 45 (channel) + 136.97 (tallest macro) + 16.5 (edge) = 995 um

Macros keep a 10 um halo, since they have no pins on their short sides. Each feeder lies in the channel between its tile and its macro. The four wing channels carry the operand broadcast, the readout chains and the memory write bus. Horizontal buses may also run on Metal5 over the macros, between the straps of the macro grids.

Each broadcast stage sits where its two hops are equal for the farthest feeder it serves. The hub's issue registers are taken at the middle of the hub (x = 1,990 um, y = 498 um), and each feeder at the control pins of its macro (388 um from the macro's west end), in a channel about 321 um above or below the hub's middle. The resulting first positions are listed below, against a limit of 1,100 um per hop.

===============  =======  ===========  =================  ============  =========
Stage            Channel  Tiles        Farthest feeder x  Stage x       Each hop
===============  =======  ===========  =================  ============  =========
``u_bcast[0]``   NW       0, 2         388 um             1,350 um      960 um
``u_bcast[1]``   SW       1            741 um             1,525 um      785 um
``u_bcast[2]``   NE       4            3,231 um           2,450 um      780 um
``u_bcast[3]``   SE       3, 5         3,584 um           2,625 um      960 um
===============  =======  ===========  =================  ============  =========

10. Clocking
============

``clk`` enters on the south edge at the hub, and one tree serves the whole hierarchy. A root buffer beside the port drives two parts. The trunk carries the clock along the channels to one tap beside each tile's clock pin, and the register tree clocks the top's own registers. Every tile holds about 1.16 ns of clock tree behind its pin, so its pin must be reached that much ahead of the top's registers. The trunk reaches the taps in under 0.8 ns, so no delay waits for the tiles at the root of the register tree, and short strings on the tile branches make up the difference. ``pclk`` enters on the west edge and has its own small tree in the APB block.

The flow builds this plan from run 14 on, and release 1.1 (run 17) is built to it. Release 1.0 (run 11) took the tree builder's tree, in which the tile pins sat on the builder's macro tree and a string of 17 sg13g2_buf_16 (1.7 ns) at the root of the register tree waited for them. Its register mean was 4.17 ns and its skew across the hierarchy 0.597 ns at the slow corner.

10.1 Sink groups
----------------

The sinks of ``clk`` fall into the groups below. The counts include every register behind the group's clock gates.

=======================  =================================================================  =====================
Group                    Sinks                                                              Branch
=======================  =================================================================  =====================
Tile clock pins          ``g_tile[k].u_tile/clk``, each with 852 registers behind it at     trunk tap k
                         1.044 to 1.274 ns (slow) and 0.450 to 0.537 ns (fast) by the
                         tile's Liberty view
Site flops               the stall copy, ``rd_sel[1:0]``, ``capture_q`` and ``shift_q`` of  tile k's branch (10.4)
                         each feeder (30 flops), and its readout chain gate with 24 chain
                         flops
Feeders                  the other 1,170 registers of ``g_feed[0..5]``                      register tree
Broadcast stages         472 registers of ``g_bcast[0..3]``                                 register tree
Hub                      ``u_asm`` 708, ``u_seq`` 435, ``u_xbar`` 421, ``u_collector`` 362  register tree
                         and ``u_reset_sync`` 2 registers
APB block, ``clk`` side  338 registers                                                      register tree
SRAM clock pins          ``A_CLK`` of ``u_coef[0..5]``, ``A_CLK`` and ``B_CLK`` of          a buffer of their own
                         ``u_hist[0..1]``
``pclk``                 91 registers of the APB block                                      own tree
=======================  =================================================================  =====================

10.2 Insertion and skew
-----------------------

The aims for each group are given below at the slow corner. M is the mean clock arrival over the top's ``clk`` registers, from which the port budgets count.

========================================  ================================================================
Group                                     Aim at the slow corner
========================================  ================================================================
Top registers                             M at most 2.5 ns, every register within 0.45 ns of the latest
                                          after the balance (10.5)
Trunk taps                                under 0.8 ns, within 0.15 ns of each other
Tile clock pins                           M less 1.16 ns (the middle of the tile's window), within 0.05 ns
Site flops                                M, the mean of each cluster within 0.05 ns
SRAM clock pins                           M less 0.30 ns
Skew within ``clk`` across the hierarchy  at most 0.5 ns over every register of the top and the tiles
``pclk`` registers                        spread under 0.05 ns
========================================  ================================================================

The tile's own window is 0.23 ns wide at the slow corner. With its middle on M it lies inside the 0.45 ns window of the top's registers, so the skew across the hierarchy is that window and what routing adds to it. The aim of 0.5 ns leaves 0.05 ns over the window for the wires that the last repair round changes, and another 0.2 ns to the required 0.7 ns. The tile's Liberty window holds only for a sharp clock edge at its pin. Behind an sg13g2_buf_2 the tile's registers arrive up to 0.09 ns later than the view states, so every tile pin is driven by an sg13g2_buf_8.

10.3 Trunk
----------

The trunk's stages are listed below. Every tap is five buffers from the port.

======================  ======================  ===========================================  =================================
Stage                   Cell                    Place                                        Drives
======================  ======================  ===========================================  =================================
Root                    sg13g2_buf_16           10 um north of the ``clk`` port              register tree, both split buffers
Split, north and south  sg13g2_buf_16           middle of the hub (x = 1,990 um), 20 um off  the channel's three arm buffers
                                                the tile row in its channel
Arm k                   sg13g2_buf_16           at its split point                           half buffer k
Half k                  sg13g2_buf_16           halfway along the channel to tile k          tap k
Tap k                   sg13g2_buf_16           20 um off tile k's clock pin                 tile string k, far site clusters
Tile string k           sg13g2_buf_8 at the     at tile k's clock pin                        the pin and the site clusters
                        pin, then sg13g2_buf_2                                               beside it
======================  ======================  ===========================================  =================================

Tiles 0, 2 and 4 have their clock pins in the north channel, and tiles 1, 3 and 5 in the south channel. The arms run about 440 um to tiles 2 and 3, 1,065 um to tiles 1 and 4, and 1,690 um to tiles 0 and 5, so the taps differ only by the wire of their arm. Each sg13g2_buf_2 of a string adds about 0.1 ns.

The trunk's nets run on Metal5 along the channels and on Metal4 up the hub, at the default rule. Every other clock net above the leaves also routes on Metal4 and Metal5, and the leaf nets route on Metal2 to Metal5. A rule of twice the width (0.40 um) and twice the spacing (0.42 um) on the trunk was dropped, because with it the detailed router worked for over half an hour on one worker, in the route stage and in the repair rounds, or left trunk nets open where it reworked their wires among changed neighbours (runs 12, 14 and 15). The trunk's buffers are fixed once placed, so that no later legalization moves them and sends a trunk net back to the router.

10.4 Register tree, site branches and SRAMs
-------------------------------------------

The register tree is built by the tree builder from the root with the settings below. The tile pins and the SRAM clock pins are taken off the clock net first, so the builder has no tile insertion to wait for.

===============  =====================================================
Setting          Value
===============  =====================================================
Root buffer      sg13g2_buf_16
Tree buffers     sg13g2_buf_2, sg13g2_buf_4, sg13g2_buf_8 and sg13g2_buf_16, each sized to its load
Leaf clusters    at most 8 sinks (Liberty's fanout limit) within 50 um
Buffer distance  300 um
===============  =====================================================

The builder puts the gated branches about 0.5 ns after the free registers' own tree and fills the difference with strings of sg13g2_buf_16, each driving the next one alone. From release 1.4 the flow rebuilds those parts once the tree stands:

* The string ahead of the free register tree is removed. One string of sg13g2_buf_2 at the root of the free register tree takes its place, with its length computed from the measured means of the free and gated registers.
* The strings between gated branches become strings of sg13g2_buf_2 with the delay that they had.
* Every buffer of the register tree starts at sg13g2_buf_2 and is moved up one size at a time until the clock pins that it drives see at most 0.12 ns of slew at the slow corner on placement estimates. The buffers on the gated registers' path, above and below the gates, take 0.06 ns, because the gated registers set M.

The tree adds no dummy loads, because a cell that drives nothing serves no function, and the final stage of either level fails on one. The trunk stages and the sg13g2_buf_8 at each tile pin are never resized, because the tile's window holds only for a sharp edge at its pin (10.2).

The site flops of each feeder are gathered in clusters of 150 um. A cluster within 150 um of its tile's clock pin hangs on the pin's own net, and a cluster further away that holds the stall copy hangs on the tap. Each such cluster has a buffer and a string of its own, which brings its mean to M. The placer leaves some readout flops and chain gates several hundred um from their tile or in the other channel. Such a cluster without the stall copy stays on the register tree, because a branch from the tap would cost it a long string and share nothing with the tile. Every stall copy and every ``rd_sel`` flop stays on its tile's branch.

The SRAMs' read paths bind, while their inputs have time to spare, so each SRAM is clocked 0.30 ns ahead of M. It gets an sg13g2_buf_8 of its own, hung from the ungated tree net or site string nearby whose arrival comes closest to that lead.

10.5 Balance
------------

The tree builder balances gated branches and far leaves only coarsely, so the built tree is balanced in two steps on placement estimates. First, an ungated leaf whose registers end more than 0.2 ns after M moves its buffer to the tree net nearby that brings it closest to M. Then the latest group of registers fixes the top of a 0.45 ns window, and a group that starts below the window gets a string of sg13g2_buf_2 ahead of its driver, as long as its latest register stays inside. The routed top is balanced once more on extracted wires in the same 0.45 ns window by the repair rounds. Clock pins whose slew at the slow corner is over 0.17 ns get a buffer of their own first.

10.6 Clock gates and crossings
------------------------------

Every clock gate is ``sg13g2_slgcp_1`` behind ``nse_clock_gate``, with its test enable driven by ``scan_en``. In the top, every group of ``clk`` registers that shares a load condition stands behind one gate whose enable is exactly that condition, so the registers load on the same edges as a multiplexer flop would. A flag that must change while its neighbours hold keeps its own condition on the free clock. For example, the register bank's ``drop`` is set while a memory access waits across a ``presetn`` reset, when the memory window's fields hold, so it is never placed behind the window's gate.

In the tile, every data register is gated by its stage's valid bit and the stall, and the valid, first and last flops by the stall alone. At least 85% of the tile's flops must be behind clock gates, and at least 85% of the top's ``clk`` registers. The measured shares come from the run records.

The gates added to the top in release 1.4 are listed below. Register counts are flops after synthesis.

=================  ===========================================  ==============================================================  =========
Module             Instance                                     Enable                                                          Registers
=================  ===========================================  ==============================================================  =========
``nse_reg_bank``   ``u_request_gate``                           the synchronized APB request is high                            55
``nse_reg_bank``   ``u_response_gate``                          a response is finished                                          33
``nse_reg_bank``   ``u_window_gate``                            a memory window request is taken                                46
``nse_reg_bank``   ``u_overrun_gate``                           an OVERRUN write commits, or an overrun event below 255         8
``nse_reg_bank``   ``u_last_gate``                              a step completes                                                16
``nse_reg_bank``   ``u_max_gate``                               a longer step completes, a run starts or MAX is written         16
``nse_reg_bank``   ``g_pass_entry[p].u_entry_gate`` (4)         a pass table write to entry p commits                           72
``nse_reg_bank``   ``g_line_entry[e].u_entry_gate`` (8)         a line table write to entry e commits                           136
``nse_sequencer``  ``u_count_gate``                             a ring clear or a step starts                                   16
``nse_sequencer``  ``u_num_gate``                               a step starts                                                   6
``nse_sequencer``  ``u_cycle_gate``                             a step starts, or a step runs and the count is below 65,535     16
``nse_sequencer``  ``u_length_gate``                            a step completes                                                16
``nse_wave_xbar``  ``u_clear_gate``                             a ring clear starts or issues a word                            9
``nse_wave_xbar``  ``g_end[e].u_slot_gate`` (8)                 line end e matches the captured word or is granted a write      64
``nse_wave_xbar``  ``u_apb_gate``                               an APB history write is requested                               9
``nse_collector``  ``u_pending_gate``                           a pass is done                                                  9
``nse_collector``  ``u_chain_gate``                             a lane is captured into the readout chains                      11
``nse_collector``  ``u_command_gate``                           the chains shift                                                14
``nse_collector``  ``u_take_gate``                              a head is taken from the west or east chain                     14
``nse_feeder``     ``u_wait_gate`` (one per site, 6)            an access is requested, or it waits under a stall               48
=================  ===========================================  ==============================================================  =========

The 42 gates hold 614 registers. The top's ``clk`` registers behind gates are counted from a synthesis of the RTL (``scripts/gate_equiv/rtl_gate_count.py``), without the tiles, as listed below.

=========================================  ============  ============  ===========
Release and netlist                        Behind gates  Free          Gated share
=========================================  ============  ============  ===========
1.3 (commit 0a5f65b), RTL count            3,262         801           80.3%
1.4, RTL count                             3,876         189           95.4%
1.3, flow synthesis (run 25)               3,261         877           78.8%
1.4, flow synthesis                        3,875         265           93.6%
=========================================  ============  ============  ===========

The flow's hierarchical synthesis keeps some registers that the flat RTL count merges, so its free count is higher.

The ``clk`` registers that stay free are listed below with their reasons. They are 188 flops in the synthesis that the table's groups come from (the count above differs by one flop). A gate toggles on every ``clk`` edge like about two flop clock pins, so a group of fewer than five registers is not gated.

+----------------------------------------------------------------+-------+------------------------------------------+
| Registers                                                      | Count | Reason                                   |
+================================================================+=======+==========================================+
| Synchronizers and reset synchronizers                          | 8     | load on every edge                       |
+----------------------------------------------------------------+-------+------------------------------------------+
| Register bank ``req_copied``, ``mem_req``                      | 2     | load on every edge                       |
+----------------------------------------------------------------+-------+------------------------------------------+
| Register bank ``drop``                                         | 1     | must set while the window fields hold    |
+----------------------------------------------------------------+-------+------------------------------------------+
| Register bank ``ack``, ``mem_busy``, ``run``,                  | 5     | single flags with their own conditions   |
| ``framing_error``, ``tick_overflow``                           |       |                                          |
+----------------------------------------------------------------+-------+------------------------------------------+
| Sequencer state (``run_state``, ``step_state``,                | 16    | load on every edge                       |
| ``step_idle``), tick samples, ``run_q``, ``clear_start``,      |       |                                          |
| ``step_done``, prefetch start, ``pending``, ``stall_copy``     |       |                                          |
+----------------------------------------------------------------+-------+------------------------------------------+
| Sequencer ``restart_q``, ``gen_valid``, ``col_a_valid``,       | 6     | single flags with their own conditions   |
| ``col_b_valid``, ``prefetch_seen``, ``last_word_taken``        |       |                                          |
+----------------------------------------------------------------+-------+------------------------------------------+
| Sequencer I0 flags and shadow pipeline I1 to I8                | 39    | load on every edge without a hub stall   |
+----------------------------------------------------------------+-------+------------------------------------------+
| Crossbar ``captured_valid``, ``a_men``, ``hist_wr_done``,      | 6     | load on every edge, or single flags      |
| ``clear_active``, ``apb_pending``                              |       |                                          |
+----------------------------------------------------------------+-------+------------------------------------------+
| Collector handshake and FIFO (``shift_*``, ``take_*``,         | 18    | load on every edge                       |
| ``rd_capture``, pointers, ``fifo_count``, ``res_valid``)       |       |                                          |
+----------------------------------------------------------------+-------+------------------------------------------+
| Collector ``pending_valid``, ``undrained``, ``capture_lane``,  | 10    | small groups with their own conditions   |
| ``rd_lane``, ``chain_busy``, ``chain_position``                |       |                                          |
+----------------------------------------------------------------+-------+------------------------------------------+
| Assembler read tracking, FIFO pointers and count,              | 24    | load on every edge                       |
| ``src_ready``                                                  |       |                                          |
+----------------------------------------------------------------+-------+------------------------------------------+
| Assembler ``fetch_active``, ``fetch_ring``, ``apb_pending``    | 4     | small groups with their own conditions   |
+----------------------------------------------------------------+-------+------------------------------------------+
| Feeders (6) ``access_pending``, read and done flags, stall and | 36    | load on every edge, or single flags      |
| valid copies                                                   |       |                                          |
+----------------------------------------------------------------+-------+------------------------------------------+
| Broadcast stages (4) valid, request and done flags             | 13    | load on every edge, or single flags      |
+----------------------------------------------------------------+-------+------------------------------------------+

Each module changed in release 1.4 must stay cycle-equal to release 1.3 with every gated register taken as a register on ``clk`` that loads when its gate's enable or test enable is high, and with ``scan_en`` low.

The only paths between ``clk`` and ``pclk`` start at a handshake flop or at a request or response data register. They are constrained with ``set_max_delay -datapath_only`` to one ``clk`` period (7.14 ns), which keeps the data ahead of the synchronized request or acknowledge that qualifies it. The reset pins are asynchronous. In ``func`` mode they drive only the clears of their synchronizers, so only their wires are bounded and they carry no hold check.

11. Power grid
==============

Tiles route signals on Metal1 to Metal4. Their grid has the Metal1 rails, vertical Metal4 straps that join the rails, and horizontal Metal5 straps, which are the tile's supply pins. The top routes signals up to Metal5 and has its grid on Metal5, TopMetal1 and TopMetal2. Horizontal Metal5 straps over each macro cross the SRAM's vertical Metal4 supply pins (VDD!, VDDARRAY! and VSS!, joined to VDD and VSS). Vertical TopMetal1 straps cross the tiles' Metal5 pins and the Metal5 straps of the macro grids, and in the top's standard-cell areas they join the Metal1 rails through via stacks. Horizontal TopMetal2 straps cross the TopMetal1 straps and are the block's supply pins. Widths and pitches are set in the power grid scripts.

The static IR drop limit of 3% per rail is shared between the levels, because their drops add. The top takes 2.0%, since it carries the current of all six tiles along the length of the outline, and the tile takes 1.0% from its Metal5 pins to its cells. The measured drops come from the run records.

12. Scan and test
=================

Every flop is a scan flop. The chains are stitched by location with one clock domain per chain, and they shift at 25 MHz on both clocks. The chain map is given below.

==========  ================================  ============  ================================
Chains      Flops                             Clock         Ports
==========  ================================  ============  ================================
0 to 11     tile k holds chains 2k and 2k+1   ``clk``       ``scan_in[2k+1:2k]``, ``scan_out[2k+1:2k]``
12 to 14    top ``clk`` flops                 ``clk``       ``scan_in[14:12]``, ``scan_out[14:12]``
15          top ``pclk`` flops                ``pclk``      ``scan_in[15]``, ``scan_out[15]``
==========  ================================  ============  ================================

In the RTL each tile's ``scan_out`` and the top's ``scan_out[15:12]`` are tied to 0, and the flow stitches the chains. In test mode the SRAMs are disabled, every reset tree follows its pin, and every clock gate is open while ``scan_en`` is set. The chain lengths come from the run records.

13. Budgets
===========

The main timing budgets at the slow corner are given below.

==========================================  ================================================================
Path                                        Budget
==========================================  ================================================================
Register to register                        7.14 ns less 0.21 ns uncertainty, a 5% derate and the flop's
                                            clock-to-Q and setup, about 5.9 ns of logic and wire
SRAM DOUT to capture flop                   about 1.1 ns after the 5.15 ns access (1.0 ns after 5.25 ns),
                                            so the flop sits within 100 um of its pin
Hub to broadcast stage, stage to feeder     1,100 um each
``stall_next`` to the eleven copies         one cycle over up to 2,000 um
Skew within ``clk``, across the hierarchy   0.7 ns
==========================================  ================================================================

The tile port budgets count from the mean clock arrival at the registers, like the top port budgets. They follow from the case that broke the first stall budget of 15% (1.07 ns). The site copy's clock may arrive 0.7 ns late, and its derated clock-to-Q is about 0.43 ns, so the stall reached the pin at about 1.15 ns. At 30% of the period (2.14 ns) about 1 ns remains for the site's buffer and the route into the pin, and the tile keeps 7.14 - 2.14 - 0.21 = 4.8 ns, before derate, to spread the stall to its clock-gate enables. The budgets are listed below.

=====================================  ===========  =======================================================
Tile ports                             Budget       Reason
=====================================  ===========  =======================================================
``stall``, ``rd_sel``                  30% in       driven from site flops, within the 0.7 ns skew
``op_*``, ``coef_data``                50% in       registered at the pins, driven from I3 over the channel
``rd_data``                            30% out      captured by the site's chain register at the pin edge
=====================================  ===========  =======================================================

Because ``rd_data`` is a multiplexer of result registers selected by ``rd_sel``, the path from ``rd_sel`` to ``rd_data`` crosses the tile within one cycle. The first figure of 50% out left it 1.43 ns, and the placed tile missed that by 0.22 ns (run 2). The site's chain register stands in the channel right at the tile's north edge, so the output budget was cut to 30% (2.14 ns), which leaves the multiplexer 2.86 ns. Both levels model every input as driven by ``sg13g2_buf_4`` and every output as loaded with 10 fF, and the drivers of ports are held to drive 8 at most.

Every standard-cell net is held to a transition of 1.0 ns at the slow corner, which is 14% of the 7.14 ns ``clk`` period. Beyond it the input slope dominates a gate's delay, and coupling noise and short-circuit power grow, while the kit's Liberty allows up to 2.51 ns. The limit is set by ``set_max_transition 1.0`` in the SDC of both modes at both levels, so that the slew check of sign-off holds it. The transition limits are listed below.

====================  ========  ==============================================
Nets or pins          Limit     Set by
====================  ========  ==============================================
Standard-cell nets    1.0 ns    the SDC of both modes at both levels
SRAM inputs           0.595 ns  the macros' Liberty views, tighter than the SDC
Register clock pins   150 ps    the clock slew limit, at the typical corner
====================  ========  ==============================================

The planned cell counts were 15,000 for the tile and 14,000 for the top's own logic, about 104,000 placed in all, and the limits hold a ceiling of twice each. The planned size is corrected to the measured one, and the design is neither padded nor cut to reach a figure. At ``LANES`` = 4, the top of the accepted range, the counts of the final layouts of run 11 (``scripts/cell_counts.tcl``) are listed below, with the synthesized counts of the sign-off command.

=====================================  ===========  ============  ===========================
Count                                  Tile         Top           Block (top and six tiles)
=====================================  ===========  ============  ===========================
Synthesized cells                      11,438       15,330        83,958
Logic cells after synthesis            10,680       13,746        77,826 (``all_levels_cells``)
Placed standard cells                  12,331       21,379        95,365
Antenna diodes                         110          1,508         2,168
Fill cells                             11,215       73,362        140,652
Placed in all, with fill and diodes    23,656       96,263        238,193
=====================================  ===========  ============  ===========================

The placed counts include clock, repair and tie cells (106 ties in the tile, 594 at the top). The top's placed total also holds the eight SRAMs and the six tile instances, and the block's total counts the tiles' contents in place of the instances. The kit has no tap cells. The block therefore places about 95,000 standard cells against the planned 104,000, 8% fewer, because the tile synthesized to 11,438 cells where about 15,000 were estimated.

The step budget of the workload is 140 cycles. The two passes of an even step issue 72 columns, the last column reaches I8 eight cycles after it is issued, and its 24 result words leave at one per cycle. These 104 cycles leave 36 for the tick sampling, the wave prefetch, the source alignment and the last history write.

14. Verification
================

The reference model (``model/nse_model.py``, Python with NumPy) is bit-exact. It writes the test cases in ``tests/cases/``, each with its APB configuration, source stream, expected result words and expected history contents. The cases are ``workload``, ``lines``, ``extremes``, ``short``, ``one_column`` and ``framing``.

The top testbench is self-checking, written from this specification and the interface specification, and it tests the tiles where they stand. Its runs are listed below.

=============  ==========================================================================================
Run            Checks
=============  ==========================================================================================
workload       sustained workload, every result word and the final history, the figures below
stalls         gaps of one cycle and long dry periods on the source, ``res_ready`` held low at every
               column position, both stall causes at once, ticks during a result-port stall
one_column     a one-column pass right after a full pass, a single pass read out late
reset_clk      ``rst_n`` alone at its minimum length in mid-traffic, from a random state and in each
               cycle of a crossing, an access in the first cycle after it, a checked step after restart
reset_apb      ``presetn`` alone in the same way, while the solver keeps running
reset_both     both resets together in the same way
apb            every register, field, reset value and access type, refused writes, unlisted addresses
apb_stall      coefficient and history accesses during stalls and steps, the cancel after 256 cycles
steps          overruns, the pending count up to 7 and its overflow, run on and off, the ring clear,
               the step time registers, the table switch at a step start
lines          fast and slow line ends at both delay parities, delays 1, 62 and 63
extremes       rounding ties, saturation and the wave update at the format limits
framing        missing and extra marks on the source stream
collision      the ``apb_stall`` run with ``+collide``, then APB history accesses aimed at the solver's
               accesses of their word (section 5)
=============  ==========================================================================================

The workload run solves a pass of 6 x ``LANES`` nodes and 48 columns on every step, and a second pass of 6 x ``LANES`` nodes and 24 columns on even steps, with the source stream never dry and ``res_ready`` held high. It prints two figures, and its activity is used for the power analysis.

====================================  =======  ===============================================================
Figure                                Goal     Definition
====================================  =======  ===============================================================
``FIGURE step_cycles N``              <= 140   the largest number of ``clk`` cycles from a step tick to the
                                               later of the step's last accepted result word and its last
                                               history write
``FIGURE macs_per_cycle X``           >= 24    the nodes of a pass times 24, divided by the difference in those
                                               cycles between two equal steps with 48 and with 24 columns
====================================  =======  ===============================================================

With ``LANES`` = 3 the second figure is 18, which would stand as a listed miss against the goal of 24.

Power is read on the solve window, which holds the 16 steps of the workload run from the rising edge ahead of the first step tick to the edge of the 16th step's last accepted result word (173,314.09 to 188,986.39 ns, 2,195 ``clk`` cycles). Both sign-off configurations take it, and the IR-drop analysis therefore sees the solve's current. The whole run, which is mostly APB configuration and read-back with the solver waiting, is read as a second figure. ``make power-window`` simulates the RTL with a monitor and fails unless the configured window holds exactly those 16 steps.

The idle point is the project's own figure and comes from no bench run. ``make idle-power`` simulates the signed-off netlists with the clock running, ``RUN`` clear and no APB or source traffic, from 100 cycles after reset over 2,000 ``clk`` cycles, and reads the power of every instance on that activity in the way that sign-off does. ``make power-breakdown`` splits sign-off's windowed power by part and fails when the parts differ from sign-off's figure by more than 1%.

A check at the top ports cannot tell an APB read made in a write's cycle from one made a cycle earlier, because the request crosses a synchronizer that may take one edge more. The port rule of section 5 is therefore checked at both history macros by the testbench's own model of the two-port macro (``tb/history_sram_model.sv``), which both sign-off configurations name as the macro's model. The model is written from the macro's datasheet behaviour, with the read behaviour of the kit's model. A model is used in place of a bound assertion because sign-off refuses a ``bind`` as a reach of the testbench into the design. At every rising edge the model fails the run when port A writes and port B reads one word. At its pins it counts the reads that waited for a port A write of their word and the writes that waited for a prefetch read, and it records the longest read wait.

The collision run aims APB history reads at the crossbar's writes of their word, over fast and slow line ends and at a step's last write followed by the ring clear, and it aims APB history writes at the prefetch's reads of their word. Each aim is swept over seven cycles of the request's start while the ``pclk`` phase drifts. Every read and every solved step is checked against the reference model. The run also fails when the model does not stand for both macros, when no read or no write was held, or when a read waited more than two cycles. It fails on release 1.1's RTL (run record "Runs 18 and 19: the revision 1 change (release 1.2)", section 5).

The sign-off command checks the testbench on RTL and netlists, equivalence, clock-domain crossings, timing in both modes at both corners, the power grid and the layout. The project's own scripts cover the rest. These are the flat timing of the stall and broadcast paths and of the tile port budgets (``scripts/flat_timing.tcl``), the floorplan and scan check (``scripts/check_floorplan.py``), a scan shift simulation through every chain, a four-state simulation in which no control output is unknown after reset, the counts of gated flops of both levels, the proof of the gated modules against release 1.3 (``make gate-equiv``) and the power figures above. The results of every run are kept in runs/.
