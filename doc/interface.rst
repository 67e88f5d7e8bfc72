====================================
LISBON-NSE interface specification
====================================

1. Overview
===========

LISBON-NSE takes source injections on a 32-bit valid/ready stream, solves the configured passes once per step tick, and sends the node voltages on a second 32-bit valid/ready stream. Software configures it through an APB slave on its own clock. The streams and the tick are synchronous to ``clk``, and the APB is synchronous to ``pclk``, which is asynchronous to ``clk``. ``clk`` runs at up to 140 MHz and ``pclk`` at up to 50 MHz, and ``pclk`` must not be faster than ``clk``. The arithmetic, the ring rules and the step sequence are those of the LISBON-NSE specification, sections 4 to 8. The tables below are written for ``LANES`` = 4, where a pass has 24 nodes.

2. Top ports
============

The top ports are listed below. A budget is the part of the period that lies outside the block, counted from the mean clock arrival at the block's registers. "In" is an input delay and "out" an output delay, and the minimum delay of every budget is 0 ns.

===============  =========  =====  ============  ======  ===================
Port             Direction  Width  Clock         Edge    Budget (ns)
===============  =========  =====  ============  ======  ===================
``clk``          in         1                    south   clock, 7.14 ns
``rst_n``        in         1      async         west    asynchronous
``step_tick``    in         1      ``clk``       west    2.9 in
``src_valid``    in         1      ``clk``       north   2.9 in
``src_data``     in         32     ``clk``       north   2.9 in
``src_ready``    out        1      ``clk``       north   3.2 out
``res_valid``    out        1      ``clk``       south   3.2 out
``res_data``     out        32     ``clk``       south   3.2 out
``res_ready``    in         1      ``clk``       south   2.9 in
``pclk``         in         1                    west    clock, 20 ns
``presetn``      in         1      async         west    asynchronous
``paddr``        in         16     ``pclk``      west    9.0 in
``psel``         in         1      ``pclk``      west    9.0 in
``penable``      in         1      ``pclk``      west    9.0 in
``pwrite``       in         1      ``pclk``      west    9.0 in
``pwdata``       in         32     ``pclk``      west    9.0 in
``prdata``       out        32     ``pclk``      west    9.0 out
``pready``       out        1      ``pclk``      west    9.0 out
``pslverr``      out        1      ``pclk``      west    9.0 out
``scan_en``      in         1                    west    static in ``func``
``test_mode``    in         1                    west    static in ``func``
``scan_in``      in         16     see below     west    ``shift`` only
``scan_out``     out        16     see below     west    ``shift`` only
===============  =========  =====  ============  ======  ===================

The source port band lies on the north edge at x = 1,860 to 2,120 um, and the result port band and ``clk`` lie on the south edge over the same range. The west edge carries 123 pins. Scan chains 0 to 14 shift on ``clk`` and chain 15 on ``pclk``, with chain k on ``scan_in[k]`` and ``scan_out[k]``. In ``func`` mode ``scan_en`` and ``test_mode`` are held at 0, and in ``shift`` mode both are held at 1 with both clocks at 40 ns.

3. Streams
==========

3.1 Source stream
-----------------

A source word is taken at a ``clk`` edge where ``src_valid`` and ``src_ready`` are both high. ``src_ready`` is a flop. It is high only while STATUS.RUNNING is set and the source FIFO of 16 words has room. It is therefore low during the ring clear and from ``rst_n`` until the run bit is set and the clear has ended. When the run bit has been cleared, ``src_ready`` falls at the second edge after the completion edge of the last step, because RUNNING is itself a flop. Words taken in that window stay in the FIFO, and the framing check of the next run discards them unless they begin a frame. The words are used in arrival order. The format of a source word is given below.

=======  =========  ===============================================================
Bits     Field      Meaning
=======  =========  ===============================================================
31       MARK       set on the first source word of a step
30:24               ignored
23:0     INJECTION  signed, 12 fraction bits
=======  =========  ===============================================================

Before the first column of a step that has source columns, unmarked words at the head of the FIFO are discarded until a marked word is at the head, and each discard sets STATUS.FRAMING_ERROR. The mark of every later word of the step is ignored. A step without source columns takes no word and checks no mark. The source FIFO keeps its words when the run bit is cleared.

3.2 Result stream
-----------------

A result word is delivered at a ``clk`` edge where ``res_valid`` and ``res_ready`` are both high. ``res_valid`` and ``res_data`` are flops, and once ``res_valid`` is high it stays high with ``res_data`` unchanged until the word is taken. The output FIFO holds 8 words. While ``res_ready`` is low the FIFO fills, the readout stops and the solver stalls, and no result is lost. The format of a result word is given below.

=======  =========  ===============================================================
Bits     Field      Meaning
=======  =========  ===============================================================
31       LAST       set on the last word of the last pass that ran in the step
30:29    PASS       pass number
28:24    NODE       node number, 0 to 6 x ``LANES`` - 1
23:0     VOLTAGE    signed, 12 fraction bits
=======  =========  ===============================================================

Every pass that runs yields one word for each of its 6 x ``LANES`` nodes, and passes come out in issue order, which is ascending pass number. Within a pass the words come out lane by lane, and within a lane in the tile order 2, 3, 1, 4, 0, 5, where node n = tile x ``LANES`` + lane. A step in which no pass runs sends no word. The node order of every pass is listed below.

====  ==========================
Lane  Nodes in output order
====  ==========================
0     8, 12, 4, 16, 0, 20
1     9, 13, 5, 17, 1, 21
2     10, 14, 6, 18, 2, 22
3     11, 15, 7, 19, 3, 23
====  ==========================

4. Step tick and step timing
============================

``step_tick`` is registered at its pin. A tick is a rising edge of the registered signal, so the tick must be low for at least one ``clk`` edge and high for at least the next one. Ticks are counted only while the run bit is set and the ring clear has ended. The counting, the pending limit of 7 and the overrun count are those of the LISBON-NSE specification, section 6.

If edge E is the first ``clk`` edge that samples ``step_tick`` high, and the solver is idle with no tick pending, the step starts at edge E + TICK_TO_START, with TICK_TO_START = 2. A step completes at the later of the edge that delivers its last result word and the edge that makes its last history write. If port A makes an APB history write at the edge after that edge, the step completes at that edge instead. A pending step starts 2 edges after the completion edge of the step before. A step in which no pass runs completes 7 cycles after its start, or 8 under the same rule. The prefetch reads the rings at the second to fifth edges after the start, and with the software rules held the last history write comes at most 8 cycles after the edge that delivers the step's last result word. STEP_CYCLES gives the number of cycles from the start edge to the completion edge of the last completed step, and MAX_STEP_CYCLES the largest such number since the run bit was set. The testbench's ``step_cycles`` figure is the larger of its own count, from edge E to the edge that delivers the step's last result word, and TICK_TO_START + MAX_STEP_CYCLES.

A tick, a step start, a step completion and a change of the run state are each decided in one cycle. For a tick sampled within 3 cycles of one of the other events, which of the two comes first is free. Every other tick is counted, added to the overrun count or ignored exactly as section 6 of the LISBON-NSE specification gives.

5. Registers
============

5.1 Register map
----------------

The registers are 32 bits wide at byte addresses on ``paddr``. The APB is APB3 with wait states (``pready``) and ``pslverr``. Every register but ID lives in the ``clk`` domain and is reached through the handshake, so an access takes several ``pclk`` cycles and the number of wait states is not fixed. The ``clk`` side copies the request's address, write data and direction into ``clk`` registers while the synchronized request is high and takes the request from that copy one ``clk`` cycle later. From release 1.3 every access therefore takes one ``clk`` cycle (7.14 ns) longer than in release 1.2, which adds at most one ``pclk`` wait state. ``pready`` is high for one ``pclk`` cycle, the last cycle of a transfer. ``pslverr`` and ``prdata`` change only at the edge that raises ``pready``, and in every other cycle, wait states included, they keep the values of the last completed transfer (0 after ``presetn``). In the last cycle of a read ``prdata`` carries the read data. In the last cycle of a write ``prdata`` has no meaning. Whenever ``pslverr`` is set, ``prdata`` is 0. The access types are R (read only), RW (read and write), W1C (write 1 to clear) and WC (any write clears). The register map is given below.

=================  =================  =======  ============  ==================================================
Address            Name               Access   Reset         Contents
=================  =================  =======  ============  ==================================================
0x0000             ID                 R        0x4E530104    device, revision and ``LANES``, answered on ``pclk``
0x0004             CONTROL            RW       0x00000000    run bit
0x0008             STATUS             R, W1C   0x00000000    run state, sticky errors, pending ticks
0x000C             OVERRUN            R, WC    0x00000000    overrun count
0x0010             STEP               R        0x00000000    number of the next step
0x0014             STEP_CYCLES        R        0x00000000    cycles of the last completed step
0x0018             MAX_STEP_CYCLES    R, WC    0x00000000    largest step cycles since the run bit was set
0x0020 + 4p        PASS[p], p = 0..3  RW       0x00000000    shadow pass table
0x0040 + 4e        LINE[e], e = 0..7  RW       0x00000000    shadow line table
0x4000 to 0x6FFF   COEF window        RW       kept          coefficient macros, section 6
0x8000 to 0x87FF   HIST window        RW       kept          history macros, section 6
=================  =================  =======  ============  ==================================================

Every other address, including every address with ``paddr[1:0]`` not 0, completes with ``pslverr``, read data 0 and no effect. Unused bits read 0 and ignore writes. A write to an R register or to an R field is ignored and completes without error. The reset values are those after ``rst_n``, and ``presetn`` changes no register.

5.2 Fields
----------

The fields of every register are listed below.

=================  =======  ===============  ======  ===================================================================
Register           Bits     Field            Access  Meaning
=================  =======  ===============  ======  ===================================================================
ID                 31:16    DEVICE           R       0x4E53
ID                 15:8     REVISION         R       0 in the layouts up to release 1.1, 1 from release 1.2
ID                 7:0      LANES            R       lanes of a tile, 4
CONTROL            0        RUN              RW      0 to 1 clears PENDING, STEP and MAX_STEP_CYCLES, zeroes the rings
                                                     and then sets RUNNING. 1 to 0 lets the step in progress complete.
                                                     Cleared by hardware on a tick overflow
STATUS             0        RUNNING          R       a step may start or is in progress. Set at the end of the ring
                                                     clear, cleared when RUN is 0 and no step is in progress
STATUS             1        CLEARING         R       the rings are being zeroed (256 ``clk`` cycles)
STATUS             2        FRAMING_ERROR    W1C     a source word was discarded
STATUS             3        TICK_OVERFLOW    W1C     a tick found 7 ticks pending and was lost
STATUS             6:4      PENDING          R       ticks pending, 0 to 7
OVERRUN            7:0      COUNT            WC      ticks that arrived while a step was in progress, saturating at 255
STEP               15:0     STEP             R       number of the next step, wrapping at 65,536
STEP_CYCLES        15:0     CYCLES           R       start to completion of the last completed step, saturating at
                                                     65,535
MAX_STEP_CYCLES    15:0     CYCLES           WC      largest STEP_CYCLES since RUN went from 0 to 1, saturating
PASS[p]            7:0      BASE             RW      coefficient word of the pass's first column
PASS[p]            15:8     SOURCES          RW      number of source columns
PASS[p]            17:16    PHASE            RW      0 OFF, 1 EVERY, 2 EVEN, 3 ODD
LINE[e]            4:0      NODE             RW      node whose voltage drives line end e
LINE[e]            6:5      PASS             RW      pass that computes that node
LINE[e]            7        EN               RW      line end enabled
LINE[e]            10:8     FAR              RW      far end, whose ring receives the outgoing wave
LINE[e]            16:11    DELAY            RW      line delay in steps
=================  =======  ===============  ======  ===================================================================

A pass p has SOURCES + W columns, where W is the number of enabled line ends with PASS = p. Its source columns come first, followed by the incoming waves of those line ends in ascending e. A pass runs in step s when it has at least one column and PHASE is EVERY, or EVEN with s even, or ODD with s odd. A line end is slow when the PHASE of its pass is EVEN or ODD. Software keeps BASE + SOURCES + W within 256, NODE below 6 x ``LANES`` and the FAR entries paired. These rules are not checked.

The writes below are refused with ``pslverr`` and have no effect. The checks use the shadow tables as they stand when the write arrives.

* A LINE write with EN = 1 and DELAY = 0.
* A LINE write with EN = 1 and DELAY = 63 when the shadow PASS[LINE.PASS] has PHASE EVEN or ODD.
* A PASS write with PHASE EVEN or ODD while an enabled shadow LINE of that pass has DELAY = 63.

Reads of PASS and LINE return the shadow tables. The shadow tables are copied into the active tables at every step start.

6. Memory windows
=================

The coefficient window reaches one 32-bit half of a coefficient word at the address below, with t = 0 to 5, w = 0 to 255 and h = 0 or 1. Half 0 holds bits 31 to 0 (lanes 0 and 1) and half 1 holds bits 63 to 32 (lanes 2 and 3). Tiles 6 and 7 (0x7000 to 0x7FFF) are not listed. A write changes only its own half::

    COEF address = 0x4000 + t x 0x800 + w x 8 + h x 4

The history window reaches one 32-bit word of history macro m (0 or 1) at the address below. Word w of macro m is slot w mod 64 of ring 4m + w / 64, so ring r, slot k lies at word (r mod 4) x 64 + k of macro r / 4. For example, ring 5, slot 10 lies at 0x8528. The solver uses bits 23 to 0 of a word and writes bits 31 to 24 as the sign extension. An APB write stores all 32 bits as written::

    HIST address = 0x8000 + m x 0x400 + w x 4

Coefficient accesses go through the feeder of tile t, and history reads through port B and history writes through port A of the macro. Their order against the solver is given in section 7.

7. Where requests meet
======================

Wherever two requests can meet on one address or resource, the outcome is given below. From release 1.2, port A of a history macro never writes a word in the cycle in which port B reads the same word. Where it says free, either order can occur, and a test must accept both.

+--------------------------------+------------------------------------------------------------------------------+
| Requests                       | Outcome                                                                      |
+================================+==============================================================================+
| APB and the solver on a        | The APB access is made only in a bubble of that tile's feeder, a cycle with  |
| coefficient macro              | no valid column at I1 and its stall copy clear. The cycles in which it waits |
|                                | with the copy set are counted from the request's arrival at the feeder, 5    |
|                                | ``clk`` edges after the ``pclk`` edge that ends the setup phase (6 when the  |
|                                | synchronizer resolves late, and later when fewer than 3 idle ``pclk`` cycles |
|                                | follow the previous transfer, whose acknowledge must fall first), and the    |
|                                | 256th cancels it with ``pslverr`` and no effect. Bubbles occur at least      |
|                                | between steps.                                                               |
+--------------------------------+------------------------------------------------------------------------------+
| APB write to a coefficient     | Free. Software loads a matrix into words that no active pass reads and then  |
| word that a running pass reads | switches BASE in the shadow table.                                           |
+--------------------------------+------------------------------------------------------------------------------+
| APB and the crossbar on port A | The crossbar's writes go first and the APB write waits. When both are        |
| of a history macro             | pending for the same word, also in the same cycle, the crossbar's write is   |
|                                | made first and the APB write second, so the APB value stands.                |
+--------------------------------+------------------------------------------------------------------------------+
| APB write to a history word    | An APB write whose setup phase begins after the delivery of the result word  |
| that line end e writes in the  | of LINE[e].NODE in that step is made after every crossbar write of end e in  |
| running step                   | the step, even while they are still queued, so the APB value stands. An APB  |
|                                | write that completes before the step's tick is sampled is overwritten by the |
|                                | step. Between the two, either value can stand, which is free.                |
+--------------------------------+------------------------------------------------------------------------------+
| APB and the wave prefetch on   | The prefetch goes first, and the APB read waits until it has finished.       |
| port B                         |                                                                              |
+--------------------------------+------------------------------------------------------------------------------+
| APB read and a port A write of | The read waits while port A writes the word, one cycle for each consecutive  |
| the same history word in one   | write of it, and returns the word as written. With the software rules held   |
| cycle                          | the wait is two cycles at most, a step's last write of the word followed by  |
|                                | the ring clear's first. Up to release 1.1 the read data was not specified.   |
+--------------------------------+------------------------------------------------------------------------------+
| APB write and the prefetch's   | The write waits while the prefetch reads the word, which takes one cycle, so |
| read of the same history word  | the prefetch reads the old word whole and the APB value stands. The          |
| in one cycle                   | crossbar's writes keep their priority over the APB write. Up to release 1.1  |
|                                | the prefetch could read an undefined word in that cycle.                     |
+--------------------------------+------------------------------------------------------------------------------+
| APB and the ring clear         | An APB history write waits until the clear has ended, so its value stands.   |
|                                | An APB history read returns either the old word or 0, which is free.         |
+--------------------------------+------------------------------------------------------------------------------+
| Prefetch of step s and the     | Step s starts only after every history write of step s - 1, so the prefetch  |
| history writes of step s - 1   | always reads them.                                                           |
+--------------------------------+------------------------------------------------------------------------------+
| A tick during a running step   | The tick is pending, and the overrun count adds one. A tick that finds 7     |
|                                | pending sets TICK_OVERFLOW, clears RUN and is lost.                          |
+--------------------------------+------------------------------------------------------------------------------+
| A tick and a step start in one | The pending count stays the same. At a count of 7 the tick overflows and no  |
| cycle                          | step starts.                                                                 |
+--------------------------------+------------------------------------------------------------------------------+
| Both stall causes in one cycle | One stall, which ends when both causes have cleared.                         |
+--------------------------------+------------------------------------------------------------------------------+
| Source words during a stall or | Taken while the FIFO has room, since the FIFO write side is never stalled.   |
| the source alignment           |                                                                              |
+--------------------------------+------------------------------------------------------------------------------+
| Table writes during a step     | Made in the shadow tables and active from the next step start. A write in    |
|                                | the cycle of a step start takes effect at the following start.               |
+--------------------------------+------------------------------------------------------------------------------+
| A hardware event and a         | The event wins. A W1C write loses to a new FRAMING_ERROR or TICK_OVERFLOW,   |
| software clear in one cycle    | and a write to OVERRUN in the cycle of an overrun leaves COUNT at 1.         |
+--------------------------------+------------------------------------------------------------------------------+
| A CONTROL write and the        | The hardware clear wins, so RUN is 0.                                        |
| hardware clear of RUN in one   |                                                                              |
| cycle                          |                                                                              |
+--------------------------------+------------------------------------------------------------------------------+
| RUN set again while a step     | The ring clear starts once that step is complete. PENDING and STEP are       |
| completes                      | cleared when the clear starts, and MAX_STEP_CYCLES at the write, so it then  |
|                                | holds that step's cycles. If RUN is cleared again before that step is        |
|                                | complete, no clear is made. If RUN is cleared during the clear, the clear    |
|                                | finishes and RUNNING stays 0. If RUN is set again before an interrupted      |
|                                | clear has ended, that clear goes on and RUNNING is set at its end.           |
+--------------------------------+------------------------------------------------------------------------------+
| An APB access while the other  | An access to a ``clk`` resource completes at once with ``pslverr`` and no    |
| domain is in reset             | effect. ID reads are answered normally.                                      |
+--------------------------------+------------------------------------------------------------------------------+
| An access in flight when a     | It may or may not take effect. Under ``rst_n`` it completes with             |
| reset asserts                  | ``pslverr``, or normally when its answer reached the ``pclk`` side before    |
|                                | that side saw the reset (up to 3 ``pclk`` edges after the assertion). A      |
|                                | write that completes normally was made. Under ``presetn`` it is dropped.     |
+--------------------------------+------------------------------------------------------------------------------+


8. Resets at the ports
======================

Each reset must be held for the minimum length given in the LISBON-NSE specification, section 8, and a shorter reset has no specified effect. What the ports show during and after each reset is given below.

=============  ===========================================================  ===========================================
Reset          During the reset                                             After the release
=============  ===========================================================  ===========================================
``rst_n``      ``src_ready`` and ``res_valid`` are 0 and ticks are          the solver stays stopped until RUN is set.
               ignored. The ``pclk`` side completes accesses to ``clk``     An access that starts within 4 ``pclk``
               resources with ``pslverr`` once it sees the reset            periods of the release may complete with
                                                                            ``pslverr`` or normally, which is free
``presetn``    ``pready``, ``pslverr`` and ``prdata`` are 0, so no          the slave leaves reset 2 ``pclk`` edges
               transfer completes. The streams and the steps go on          after the release (3 at most). An access
                                                                            presented earlier waits with ``pready``
                                                                            low, also until the ``clk`` side has
                                                                            finished an access that the reset
                                                                            dropped, and then completes normally
Both           all of the above                                             as for both resets alone
=============  ===========================================================  ===========================================

9. Tile ports
=============

The tile (``nse_tile``) has all its ports on its north edge, which faces its coefficient macro. Its budgets count from the mean clock arrival at the registers, as at the top, and their derivation is in the LISBON-NSE specification, section 13. The tile ports are listed below.

================  =========  ===========  =============================================  ===============
Port              Direction  Width        Use                                            Budget
================  =========  ===========  =============================================  ===============
``clk``           in         1            clock, from the site's branch                  clock
``rst_n``         in         1            reset, retimed by one flop inside the tile     asynchronous
``op_valid``      in         1            column valid, registered at the pin (I4)       50% in, 3.57 ns
``op_first``      in         1            first column of a pass, registered (I4)        50% in, 3.57 ns
``op_last``       in         1            last column of a pass, registered (I4)         50% in, 3.57 ns
``op_data``       in         24           operand, registered (I4)                       50% in, 3.57 ns
``coef_data``     in         16 x LANES   lane l in bits 16l + 15 to 16l, registered     50% in, 3.57 ns
``stall``         in         1            holds every tile register while high           30% in, 2.14 ns
``rd_sel``        in         2            lane whose result appears on ``rd_data``       30% in, 2.14 ns
``rd_data``       out        24           result register of lane ``rd_sel``             30% out, 2.14 ns
``scan_en``       in         1            scan enable and clock-gate test enable         static in ``func``
``test_mode``     in         1            reset bypass                                   static in ``func``
``scan_in``       in         2            chains 2k and 2k + 1 of tile k                 ``shift`` only
``scan_out``      out        2            chains 2k and 2k + 1 of tile k                 ``shift`` only
================  =========  ===========  =============================================  ===============

At every edge where ``stall`` is low, the valid, first and last input registers load, and the operand and coefficient registers load when ``op_valid`` is high. At an edge where ``stall`` is high, every register of the tile holds. A column registered at I4 reaches the accumulator at I7, and the result register of each lane loads the rounded and saturated accumulator at the edge where the last column moves from I7 to I8. ``rd_data`` is a multiplexer of the result registers with no register after it, and it reads 0 when ``rd_sel`` is ``LANES`` or more. The result registers keep their value while ``stall`` is high, so the readout goes on during a stall.
