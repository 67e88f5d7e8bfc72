=================================
LISBON-NSE integration notes
=================================

1. Placement
============

LISBON-NSE is a hard block of the simulator chip, hardened in IHP SG13G2. Its outline is a 4:1 rectangle of about 3,980 x 995 um, placed R0 between the analog I/O sequencer on its north edge and the host interface on its south edge. The final outline and pin positions are those of the block's LEF. The block uses every signal layer up to Metal5 and its grid takes Metal5, TopMetal1 and TopMetal2, so the chip routes nothing over it.

2. Pin edges
============

The ports are grouped on three edges, as listed below. The east edge carries no pin. The ports, their budgets and their behaviour are specified in the LISBON-NSE interface specification.

=====  ====================================================================  =========================
Edge   Ports                                                                 Neighbour
=====  ====================================================================  =========================
North  source stream (``src_valid``, ``src_data``, ``src_ready``)            analog I/O sequencer
South  result stream (``res_valid``, ``res_data``, ``res_ready``), ``clk``   host interface
West   APB with ``pclk`` and ``presetn``, ``rst_n``, ``step_tick``,          chip-level routing
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
=====  ====================================================================  =========================

The source and result ports sit in bands of about 260 um at the middle of the north and south edges (x = 1,860 to 2,120 um), facing the block's hub. The budgets of the interface specification count from the mean clock arrival at the block's registers. Every input is timed as driven by ``sg13g2_buf_4`` and every output as loaded with 10 fF, so the chip's drivers and loads at the pins should be no weaker and no heavier.

3. Clocks and resets
====================

``clk`` runs at 140 MHz and enters on the south edge. ``pclk`` runs at 50 MHz, asynchronous to ``clk``, and enters on the west edge. The block's clock insertion delay from each clock pin to its registers is part of its timing views, and the chip's clock tree must balance against it. The figure comes from the run records. ``step_tick`` is sampled as a ``clk`` signal with a budget of 2.9 ns, so a tick that comes from another clock domain must be synchronized to ``clk`` before the pin.

Both resets are active low. They may be asserted asynchronously and are released through synchronizers inside the block, so the chip needs no synchronizer of its own. Each reset may be used alone, and each must be held low for at least 4 ``pclk`` periods (80 ns) while both clocks run. After ``rst_n`` the solver stays stopped until software sets CONTROL.RUN.

In functional mode ``scan_en`` and ``test_mode`` are held at 0. In scan shift both are held at 1, with both clocks at 25 MHz. The 16 chains use ``scan_in[k]`` and ``scan_out[k]`` (chains 0 to 14 on ``clk``, chain 15 on ``pclk``). The SRAMs are disabled in test mode and their BIST pins are tied off, so the block offers no memory BIST. The chain lengths come from the run records.

4. Power grid hand-off
======================

The supply nets are VDD and VSS. The block's supply pins are its horizontal TopMetal2 straps, which run over the whole length of the outline. The chip grid connects to these straps, at the positions given in the block's LEF, and places no other shape on TopMetal1 or TopMetal2 over the block.

The static IR drop limit of 3% per rail covers the block from its TopMetal2 pins to its cells. It is shared as 2.0% for the top level and 1.0% for each tile. The chip's own drop up to the block's pins is outside this limit. The measured drops come from the run records.

5. Hand-off views
=================

The hand-off views below are built by the project's Makefile for both levels, the top (``lisbon_nse``) and the tile (``nse_tile``).

==========  ===================================================================
View        Contents
==========  ===================================================================
GDS         layout of the top with the six tiles and the eight SRAM macros
LEF         abstract of each level, with pins, obstructions and supply straps
Netlists    gate-level Verilog of each level after routing
Liberty     timing view of each level at slow_1p08V_125C and fast_1p32V_m40C
SPEF        extracted parasitics of each level
SDC         constraints of each level in the ``func`` and ``shift`` modes
==========  ===================================================================

The kit characterizes the SRAM macros at its fast corner at 1.32 V and -55 C, and the block's fast views use those models with the standard cells at 1.32 V and -40 C. ``make handoff`` copies the set into ``build/handoff``, with a typical corner as well, and writes a manifest of SHA-256 sums. Each Liberty view was written in a session with its corner alone loaded, with an ideal drive on the clock ports and without derates or uncertainty, so the chip applies its own. The views cover the ``func`` mode.

The top's instance names hold slashes, so its SPEF states a bar (``|``) as the hierarchy divider, and a reader must use the divider that the file states. The SDC files source the sign-off command's helper procedures (``at_mean_arrival``) and are therefore not standalone.

Every figure of the layout (area, utilization, pin positions, insertion delay, slack, power and IR drop) comes from the run records in runs/. The README states whether the build that produced the views has signed off.
