=========================
LISBON-NSE design review
=========================

1. Findings
===========

The plan was reviewed twice. The first review (R1 to R16) worked concrete cases through the plan against the requirements: ordinary operation, limits, errors and mode changes, and the budgets. The second review (S1 to S6) worked cases through the fixed plan, and the plan of revision 1 (release 1.2) was worked through in the same way (C1 to C5). Finding D1 comes from the timing reports of release 1.3's first build, and P1 to P5 from the plan of release 1.4. Every finding comes with the case that fails, and each fix is now part of the LISBON-NSE specification. A finding is serious when its case gives wrong results, loses data or hangs the block, and minor otherwise. The findings are listed below, with the testbench run or flow run that covers each.

+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| ID  | Failing case                                 | Severity | Fix, or reason for none                      | Covered by                 |
+=====+==============================================+==========+==============================================+============================+
| R1  | ``presetn`` falls while a memory write A     | Serious  | Handshake flops cleared by either reset and  | reset_apb, reset_clk,      |
|     | waits for the SRAM. The ``pclk`` side clears |          | released through synchronizers, data         | reset_both                 |
|     | its flops and starts write B, the ``clk``    |          | registers without reset, ``pslverr`` while   |                            |
|     | side finishes A and raises ``ack``, and B is |          | the other side is in reset, a minimum reset  |                            |
|     | taken as done and lost.                      |          | length.                                      |                            |
+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R2  | After ``rst_n`` alone the producer still     | Serious  | Bit 31 marks the first word of a step, a     | reset_clk, framing         |
|     | sends the rest of the interrupted step, so   |          | mismatch discards up to the next mark and    |                            |
|     | every later step is shifted by those words   |          | sets FRAMING_ERROR, the solver waits for     |                            |
|     | without an error. The rings hold waves of    |          | RUN, and the rings are zeroed on RUN.        |                            |
|     | other step numbers.                          |          |                                              |                            |
+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R3  | A step that overran its tick took the new    | Serious  | Ticks counted outside every stalled group, a | steps, stalls, lines       |
|     | pass table half-way through. A tick caught   |          | step starts only after the previous step is  |                            |
|     | by a stalled flop was lost. With a delay of  |          | complete, tables and step number switch at   |                            |
|     | 1 the next step read slot s + 1 before it    |          | the start, overrun count, write slot from    |                            |
|     | was written.                                 |          | the step of each voltage.                    |                            |
+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R4  | A pass on alternate steps writes its wave    | Serious  | A slow line end is written into slots s + d  | lines                      |
|     | only on its own steps, so a fast far end     |          | and s + d + 1, with delays of 1 to 62, and   |                            |
|     | reads slots that were never written, and two |          | the model holds waves the same way.          |                            |
|     | slow passes on opposite phases never         |          |                                              |                            |
|     | exchange waves.                              |          |                                              |                            |
+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R5  | In shift mode the reset retiming flops are   | Serious  | A ``test_mode`` multiplexer after the last   | scan shift simulation      |
|     | scan flops, so a 0 shifted through the last  |          | flop of every reset tree selects the reset   |                            |
|     | one resets tile k and chains 2k and 2k + 1   |          | pin.                                         |                            |
|     | unload zeros.                                |          |                                              |                            |
+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R6  | An SRAM access in a stalled cycle overwrote  | Serious  | A_MEN is low while the feeder's stall copy   | stalls, apb_stall          |
|     | the column that existed only on A_DOUT, and  |          | is set, APB accesses only in bubbles,        |                            |
|     | one tile used the wrong coefficients.        |          | read-back data in its own register.          |                            |
+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R7  | The stall was decided for the next load, one | Serious  | ``stall_next`` in cycle t decides edge t + 2 | stalls, one_column         |
|     | edge too late. With one word left and        |          | without counting words that arrive in cycle  |                            |
|     | ``src_valid`` low, column 11 took a stale    |          | t, and the result rule acts while the last   |                            |
|     | FIFO head, and a one-column pass after a     |          | column is at I6.                             |                            |
|     | full pass overwrote undrained results.       |          |                                              |                            |
+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R8  | With a 15% stall budget at the tile pin, a   | Serious  | ``stall`` and ``rd_sel`` take 30% in, and    | flat timing of the stall   |
|     | site copy 0.7 ns late and 0.43 ns of         |          | their site flops are clocked from the branch | path, tile placement       |
|     | clock-to-Q put the stall at the pin at 1.15  |          | that feeds its tile.                         | timing                     |
|     | ns against 1.07 ns.                          |          |                                              |                            |
+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R9  | After a single pass of 48 columns the I4     | Serious  | Valid, first and last flops load on every    | one_column                 |
|     | gate closed with valid and last still set,   |          | edge that is not stalled, and only data      |                            |
|     | so the accumulator kept adding and the       |          | registers are gated by valid.                |                            |
|     | result register reloaded during readout.     |          |                                              |                            |
+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R10 | With ``LANES`` = 3, ``macs_per_cycle`` is 18 | Minor    | None. ``LANES`` = 4 is planned, and a build  | workload                   |
|     | against the goal of 24.                      |          | with 3 would stand as a listed miss.         |                            |
+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R11 | A line delay of 0 acts as 0 or 64 steps,     | Minor    | An enabled LINE write with DELAY = 0 is      | apb                        |
|     | depending on the pass order.                 |          | refused with ``pslverr``.                    |                            |
+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R12 | "Inputs registered at the pins" also took in | Minor    | The registered tile inputs are named         | tile placement timing      |
|     | ``rst_n``, ``scan_en``, ``test_mode`` and    |          | (``op_*`` and ``coef_data``).                |                            |
|     | ``scan_in``.                                 |          |                                              |                            |
+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R13 | A source FIFO write side inside a stalled    | Minor    | The FIFO write side, ``src_ready``, the tick | stalls                     |
|     | group hangs the block at the first dry       |          | counting and the readout lie outside every   |                            |
|     | stall.                                       |          | stalled group.                               |                            |
+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R14 | One broadcast stage at the channel midpoint  | Minor    | Each stage sits where its two hops are       | top placement timing       |
|     | made the longer hop at least 1,343 um        |          | equal, about 960 um at most.                 | flat timing of the         |
|     | against 1,100 um.                            |          |                                              | broadcast paths, floorplan |
|     |                                              |          |                                              | check                      |
|     |                                              |          |                                              |                            |
+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R15 | A 590 x 585 um tile is 58.7% full with no    | Minor    | The core is sized for 58% and the margin     | floorplan check            |
|     | core margin and 66% with the stock margin.   |          | added. The first synthesis gave              |                            |
|     |                                              |          | 600 x 434.7 um and 3,981 x 994 um.           |                            |
+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R16 | ``rd_sel`` at 30% in could not be driven     | Minor    | ``rd_sel`` is registered at each site.       | flat timing of the tile    |
|     | from the hub to the farthest tile, about     |          |                                              | ports, tile placement      |
|     | 1,933 um away.                               |          |                                              | timing                     |
+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| S1  | A coefficient access waits for a bubble.     | Serious  | An access that has waited 256 stalled cycles | apb_stall                  |
|     | During a stall that does not end, such as a  |          | is cancelled with ``pslverr`` and no effect. |                            |
|     | dry source, no bubble comes, ``pready``      |          |                                              |                            |
|     | stays low and the APB bus is blocked for     |          |                                              |                            |
|     | good.                                        |          |                                              |                            |
+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| S2  | The result rule acted only while the last    | Serious  | A second term keeps the stall up while the   | stalls, one_column         |
|     | column was at I6. Once that column was held  |          | last column waits at I7 and results are      |                            |
|     | at I7 the stall fell after one cycle, and    |          | undrained.                                   |                            |
|     | the column moved on to I8 over undrained     |          |                                              |                            |
|     | voltages.                                    |          |                                              |                            |
+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| S3  | Nothing cleared the rings at a start, so the | Serious  | The rings are zeroed after RUN is set,       | steps, lines               |
|     | first steps read history slots that no step  |          | before the first step, and the model starts  |                            |
|     | had written and used whatever the macros     |          | from zero waves.                             |                            |
|     | held.                                        |          |                                              |                            |
+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| S4  | A reset cleared the other domain's handshake | Serious  | Each side brings the other domain's reset    | reset_clk, reset_apb,      |
|     | flop asynchronously, so it could change next |          | assertion in through a synchronizer and      | reset_both                 |
|     | to the sampling edge of the logic and        |          | clears its own handshake flops synchronously |                            |
|     | synchronizer that read it.                   |          | with it.                                     |                            |
+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| S5  | A step could start while the collector still | Serious  | A step starts only after the previous step's | steps, stalls              |
|     | read out the last pass of the previous step, |          | results have been read out and accepted and  |                            |
|     | so the new tables took effect for those      |          | its history writes have been made.           |                            |
|     | results and their waves.                     |          |                                              |                            |
+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| S6  | One pending-tick flop held one tick. A       | Serious  | A counter of up to 7 pending ticks. A tick   | steps, stalls              |
|     | second tick during a long stall was lost,    |          | at 7 sets TICK_OVERFLOW and clears RUN.      |                            |
|     | and the solver stayed one step behind its    |          |                                              |                            |
|     | source from then on.                         |          |                                              |                            |
+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| C1  | The read hold placed only at the macro pins. | Serious  | The hold gates apb_go itself, so that the    | collision (read data       |
|     | Port B is not enabled, but read_apb and the  |          | port B enables, the clear of the pending     | against the model),        |
|     | pending clear go on, so the APB read returns |          | read and the read tracking wait together.    | equivalence                |
|     | the word left in the pin register by an      |          |                                              |                            |
|     | earlier read.                                |          |                                              |                            |
+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| C2  | An APB write granted in the cycle before the | Serious  | The crossbar's APB write also waits while    | collision (solved steps    |
|     | prefetch reads its word is made at the same  |          | the prefetch reads its word at the next      | against the model)         |
|     | edge as the read, so the step takes an       |          | edge.                                        |                            |
|     | undefined operand with no status bit set.    |          |                                              |                            |
+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| C3  | A check at the top ports cannot fail on      | Serious  | A check at both history macros, in the       | collision on release 1.1   |
|     | release 1.1, because the APB request crosses |          | testbench's own model of the two-port macro: | (fails) and on revision 1  |
|     | a synchronizer that may take one edge more,  |          | port A never writes and port B never reads   | (passes)                   |
|     | so a read made in a write's cycle looks like |          | one word at one edge.                        |                            |
|     | one made a cycle earlier.                    |          |                                              |                            |
+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| C4  | A compare on the APB request registers'      | Minor    | A compare at each macro's pins on the        | probes of the change       |
|     | address loads the start of release 1.1's     |          | macro's own address nets, buffers at the     | stage, sign-off timing     |
|     | worst path, and the two history macros stand |          | drivers of every far net that the change     |                            |
|     | in different strips, so one compare in the   |          | reads, and each gated term gated where it is |                            |
|     | hub reaches one macro across the die.        |          | made.                                        |                            |
+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| C5  | The longest wait of an APB read was given as | Minor    | The interface specification gives two cycles | collision (step end        |
|     | one cycle. With the software rules held, a   |          | with the software rules held, one for each   | followed by a ring clear)  |
|     | step's last write of a word can be followed  |          | consecutive write otherwise. The collision   |                            |
|     | by the ring clear's first write of it, which |          | run measured one: the clear's first write    |                            |
|     | holds the read for two.                      |          | came about five cycles after the step's      |                            |
|     |                                              |          | last.                                        |                            |
+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| D1  | The APB request crosses from the slave's     | Minor    | A ``clk`` copy of the request fields and of  | apb, apb_stall, reset_apb, |
|     | ``pclk`` registers to every register of the  |          | their address decode beside the bank, loaded | reset_both, collision, and |
|     | bank through a wire across the hub and about |          | while the synchronized request is high, from | sign-off timing of the top |
|     | 20 levels of decode and read multiplexer,    |          | which the request is taken one ``clk`` edge  |                            |
|     | all within the one ``clk`` period that       |          | later. Every APB access takes one ``clk``    |                            |
|     | bounds the crossing. It left +0.037 ns of    |          | cycle longer (interface specification,       |                            |
|     | setup in release 1.2, and +0.09 ns after the |          | section 5).                                  |                            |
|     | clock tree of release 1.3's first build.     |          |                                              |                            |
+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+


The plan of release 1.4 (power recovery) was worked through in the same way, and its findings P1 to P5 are listed below. G1 is the breakdown's finding that the RTL change of the release answers.

+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| ID  | Failing case                                 | Severity | Fix, or reason for none                      | Covered by                 |
+=====+==============================================+==========+==============================================+============================+
| P1  | A clock gate whose enable is not the exact   | Serious  | Each changed module is proven equal to       | make gate-equiv and gate-  |
|     | load condition passes every existing check.  |          | release 1.3's with every gate modelled as a  | equiv-negative (CI and     |
|     | The register bank's drop flag behind the     |          | load enable, and a flag that must change     | make signoff), locked      |
|     | memory window's gate never sets, so a        |          | while its neighbours hold keeps its own      | testbench                  |
|     | coefficient read that waits across a presetn |          | condition. The proof fails on drop moved     |                            |
|     | reset ends the next APB request with the old |          | behind the window gate.                      |                            |
|     | read's data.                                 |          |                                              |                            |
+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| P2  | Sizing the tree by the slew limit alone      | Minor    | The trunk stages and the sg13g2_buf_8 at     | flat timing at sign-off    |
|     | would let sg13g2_buf_2 drive a tile clock    |          | each tile pin are never resized, and every   | (run 29)                   |
|     | pin, behind which the tile's registers       |          | tile pin gets its sg13g2_buf_8. A change     |                            |
|     | arrive up to 0.09 ns later than its view     |          | near a tile pin is judged by the skew from   |                            |
|     | states, and the skew across the hierarchy    |          | flat timing.                                 |                            |
|     | reached 0.507 ns in run 22.                  |          |                                              |                            |
+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| P3  | Gating more registers does not remove the    | Minor    | One string of sg13g2_buf_2 at the root of    | run 29 (predicted and      |
|     | free registers' delay. M stays near the tile |          | the free register tree, with its length      | measured clock power,      |
|     | pins' arrival plus 1.16 ns, while the free   |          | taken from the measured arrivals, replaces   | skew)                      |
|     | tree without its string reaches its          |          | the builder's strings of sg13g2_buf_16. Its  |                            |
|     | registers about 0.5 ns earlier.              |          | saving is predicted as the difference of the |                            |
|     |                                              |          | cells.                                       |                            |
+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| P4  | The power figure averages mostly APB         | Minor    | Both sign-off configurations take the power  | make power-window, run 29  |
|     | traffic. The workload run holds 876 APB      |          | window over the 16 steps, release 1.3 is     | (releases 1.3 and 1.4 on   |
|     | writes and 512 read-backs around 16 steps,   |          | read again on it, and the whole-run figure   | the window)                |
|     | so the whole-run figure shows the solver     |          | stays as a second row. A script checks that  |                            |
|     | waiting, and release 1.3's longer APB access |          | the window holds exactly the 16 steps.       |                            |
|     | lowered its SRAM and tile figures.           |          |                                              |                            |
+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| P5  | An idle point cannot come from the bench,    | Minor    | The idle point (clock running, RUN clear, no | make idle-power, run 29    |
|     | which is locked and has its twelve runs, of  |          | traffic) is a simulation of the signed-off   | (both releases)            |
|     | which sign-off reads one workload run.       |          | netlists of its own, read by the breakdown   |                            |
|     |                                              |          | script and labelled as the project's own     |                            |
|     |                                              |          | figure.                                      |                            |
+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| G1  | Release 1.3's breakdown on the solve window: | Minor    | 42 gates over 614 registers in the register  | make gate-equiv, locked    |
|     | 877 of the top's 4,138 clk registers are     |          | bank, crossbar, collector, sequencer and     | testbench, top gated share |
|     | clocked on every edge, whose clock pins take |          | feeders, each enabled by its group's exact   | (run 29)                   |
|     | 5.00 mW and their leaf buffers most of the   |          | load condition. Registers that load on every |                            |
|     | free tree's 8.1 mW. The APB block's 394      |          | edge and groups under five registers stay    |                            |
|     | registers alone take 2.34 mW, while its      |          | free, and are listed in the specification.   |                            |
|     | request copy loads in 7.7% of the window's   |          |                                              |                            |
|     | cycles.                                      |          |                                              |                            |
+-----+----------------------------------------------+----------+----------------------------------------------+----------------------------+


2. Runs
=======

The testbench runs named above are those of the LISBON-NSE specification, section 14. The flow runs are the placement timing of the tile and of the top, the flat timing of the stall and broadcast paths and of the tile ports (``scripts/flat_timing.tcl``), the floorplan check (``scripts/check_floorplan.py``) and the scan shift simulation through every chain. Their results are kept in runs/.
