# LISBON-NSE

LISBON-NSE is the network solver of a real-time grid simulator, hardened on IHP SG13G2 at 140 MHz. Once per 1 us step it computes the node voltages of up to four subsystems as the product of each subsystem's precomputed inverse matrix and an injection vector of source injections and line waves, and it forms the outgoing line waves (b = 2v - a) into a history memory. Six identical solver tiles (`nse_tile`) of four MAC lanes each give 24 multiply-accumulates per cycle. The top (`lisbon_nse`) holds the tiles, six coefficient SRAMs, two history SRAMs, the step sequencer, the injection assembler, the wave crossbar, the result collector and an APB register block on its own clock.

![Routed top level](doc/images/lisbon_nse_routed.png)

The picture shows the routed top of run 16, built with the planned clock tree (release 1.0's layout of run 11 has the same floorplan): the six tiles (white) in the middle row, the coefficient and history SRAMs in the north and south strips, and the hub column between tiles 2 and 3.

## Status

Release 1.0 is signed off at both levels. `make signoff` on commit 0a21cf7 (run 13, with `--record`) gave `SIGNOFF PASS nse_tile: 28 passed` and `SIGNOFF PASS lisbon_nse: 30 passed` on the layout of run 11, which `make` built from an empty build folder in one session with the flow of commit 1279efa, the ECO rounds of the top included (`runs/run11_scripted_rebuild.rst`). The layout stages of the two commits are the same in content; run 13 rewrote only the top's views, whose script now leaves the SDC's driving cell off the clock ports. The project's own checks passed on that layout: the four-state check, the gated share, the scan shift of all 2 and 16 chains, both floorplan checks, flat timing of the stall and broadcast paths (66 groups) with a skew across the hierarchy of 0.597 ns, and the summed IR drop. `signoff/pending` is empty. The figures below come from run 13 unless another run is named.

RTL freeze stands: the RTL is as of commit 2d74060, and the die is 3,981.12 x 994.14 um with a core of 3,980.16 x 986.58 um. After the freeze the testbench gained the tests of the verification gaps, and the interface specification settled two rules against the RTL (commit b450fe4).

Work on release 1.1 is under way and not yet released. Run 16 built both levels by `make` from an empty build folder with the planned clock tree of the specification (section 10) and the flow changes of runs 14 to 16 (`runs/run16_release_1_1.rst`). It gave `SIGNOFF PASS nse_tile: 29 passed` and `SIGNOFF OPEN lisbon_nse` with only the committed top views open, and every own check passed, but the top's hold slack came out at +0.043 ns against release 1.0's +0.051 ns, so its layout is not released. Its figures are in the section below. The flow now repairs hold once more after the repair rounds (commit b09290d), and run 17 takes that stage to sign-off.

Release 1.0 stays buildable from commit 0778427, tagged `v1.0`. The committed views of both levels are run 16's, as the current flow builds them.

Closed: specification and interface, reference model and bench cases, every RTL unit at full size (`LANES` = 4), the testbench of twelve runs, constraints of both modes at both levels, both levels from synthesis to GDS by `make` with the ECO as one scripted stage, sign-off of both levels, the committed views with their comparison at sign-off, the hand-off set (`make handoff`) and the integration notes (`doc/integration.rst`). Open: release 1.1 with the planned clock tree (runs 14 to 17), and the items under Weaknesses.

## Targets and results

The table below holds each target of the hand-off sheet against the measured result. Run records are in `runs/`.

| Target | Required | Measured | Source |
|---|---|---|---|
| `clk`, slow corner (1.08 V, 125 C) | 7.14 ns | tile setup slack +0.134 ns; top +0.047 ns | sign-off, run 13 |
| Hold, fast corner (1.32 V, -40 C) | no violation | tile +0.079 ns; top +0.051 ns, in both modes | sign-off, run 13 |
| `pclk` | 20 ns, asynchronous | met, with the request and response bounds of one `clk` period | sign-off, run 13 |
| Scan shift | 25 MHz | met in mode `shift` at both levels (top setup +24.3 ns) | sign-off, run 13 |
| Setup and hold uncertainty | 0.21 ns, 0.05 ns | in every SDC, held by the check `sdc` | sign-off, run 13 |
| Skew within `clk`, across the hierarchy | 0.7 ns | 0.597 ns slow, 0.359 ns fast, over 9,194 registers | `scripts/flat_timing.tcl`, run 13 |
| Clock slew | 150 ps | tile 43 ps, top 100 ps | sign-off, run 13 |
| Port budgets | as locked | met at both levels; port skew tile 0.122 ns, top 0.130 ns | sign-off, run 13 |
| Outline | 4:1 | 3,981 x 994 um (4.005:1) | floorplan check, run 13 |
| Tile utilization at start | 58% | 57.8% | floorplan check, run 13 |
| Channels between tiles | at most 25 um | 24.96 um | floorplan check, run 13 |
| Pin edges and routing layers | as specified | held by `scripts/check_floorplan.tcl` | run 13 |
| Static IR drop | 3% per rail (1.0% tile, 2.0% top) | tile 0.063%, top 0.178%, sum 0.242% | sign-off and `scripts/ir_sum.py`, run 13 |
| Tile flops behind clock gates | at least 85% | 99.9% (851 of 852) | `scripts/gated_share.py`, run 13 |
| `FIGURE step_cycles` | at most 140 | 118 | bench, workload run |
| `FIGURE macs_per_cycle` | at least 24 | 24 | bench, workload run |
| Power, workload, typical | not set | 31.36 mW (clock 15.60 mW, SRAMs 8.78 mW) | sign-off, run 13 |
| Cells | about 104,000 placed (tile 15,000, top 14,000) | 95,365 standard cells placed (tile 12,331, top 21,379); 77,826 logic cells (`all_levels_cells`) | `scripts/cell_counts.tcl`, run 11 |

The planned size is corrected to the measured one in the specification (section 13): the design is neither padded nor cut.

## Release 1.0

Release 1.0 is the layout of run 11 at commit 5cc89ce. `signoff run --release` passed at both levels on it: `SIGNOFF PASS nse_tile: 30 passed` and `SIGNOFF PASS lisbon_nse: 32 passed`, with the committed views matched to the rebuilt ones and the recorded figures matched to the measured ones (`runs/excerpts/release_1_0_signoff.txt`). A first release run of the top, started beside the tile's, failed because the tile's report was being rewritten under it; it was run again alone. The release holds:

- the RTL and testbench, the reference model and its cases, the constraints of both modes, and the flow that builds both levels by `make` from an empty build folder, ECO included;
- the views of both levels in `views/`, and the hand-off set of `make handoff` (`doc/integration.rst`, section 8), which was built from the layout of run 11 with its 32 files checked against the manifest; its workload power of the block is 31.31 mW at the typical corner and 25.71 mW at the slow one, 62% of it in the clock trees (`runs/excerpts/handoff_run13.txt`);
- the figures of the table above, from runs 11 and 13.

Its known limits are those under Weaknesses below and in the integration notes, section 9. The main ones are the long `clk` insertion (4.17 ns at the slow corner) with a skew across the hierarchy of 0.597 ns, the thin setup and hold margins of the top, and the planned trunk tree that is not yet built.

## Release 1.1 candidate (run 16)

Run 16's layout has the planned clock tree: a trunk of `sg13g2_buf_16` at the default rule from a root at the `clk` pin to a tap beside each tile, and a register tree of `sg13g2_buf_4` to `sg13g2_buf_16` 300 um apart without the root string. Global route and route estimate with layer capacitance fitted to the extracted top and the corner scale, the repair rounds time each mode at its own clock, no cell drives nothing, and the tile's views carry antenna figures. Its top figures against release 1.0 are given below, at the slow corner unless stated.

| Aim | Release 1.0 (run 13) | Run 16 | Met |
|---|---|---|---|
| Mean `clk` arrival at the top's registers, at most 2.5 ns | 4.17 ns | 2.32 ns | yes |
| Skew across the hierarchy, at most 0.5 ns | 0.597 ns | 0.485 ns | yes |
| Clock power, workload, typical, at least 20% below 15.60 mW | 15.60 mW | 12.08 mW (-22.6%) | yes |
| Top setup slack, at least +0.10 ns | +0.047 ns | +0.082 ns | no |
| Top hold slack, fast, both modes, at least +0.05 ns | +0.051 ns | +0.043 ns | no |
| Clock slew, typical, held | 100 ps | 118 ps | under the 150 ps limit, but higher |
| Repair rounds with real work, at most 3 | 7 (3,067 s) | 4 of 7 (3,039 s) | no |
| Route stage's extracted setup within 0.3 ns of global route's | -2.29 against -0.11 ns | +0.11 against -0.00 ns | yes |
| Cells that drive nothing | 191 | 0 | yes |
| Diodes at the top | 1,508 | 730 | n/a |

The sources are the sign-off command (run 16), `scripts/flat_timing.tcl` for the skew, and the stages' own reports for the route stage and the rounds (`runs/run14_trunk_repair_rounds.rst`, `runs/run16_release_1_1.rst`). Three trials of the register tree for the insertion aim are in run 14's record, section 5. The worst setup path runs from `u_seq/stall_copy` to the stall copy of broadcast stage 3, and hold is limited by the last round's clock edit after its extraction.

## Verification

The testbench (`tb/lisbon_nse_tb.sv`) was written from the specification, not from the RTL, and checks every result word and the history contents against the reference model's cases. Its twelve runs take 6.5 s together and pass at both levels, on the RTL and on the netlists, and the tile is tested where it stands in the top. The sign-off command's coverage and mutant bars are met at both levels. The project's own checks are `scripts/xcheck` (four-state Icarus run, no control output unknown after reset), `scripts/scan_shift` (shift through every chain of the netlists), `scripts/gated_share.py`, `scripts/flat_timing.tcl` (stall and broadcast paths across the hierarchy, the skew across it, and every signal driver annotated), `scripts/check_floorplan.tcl` and `scripts/ir_sum.py`. Each was seen to fail once on a deliberately broken input.

Weaknesses that are known and not yet answered:

- Mutants that survive without failing the bars, each unreachable from the ports: the lost resets of the tile's first valid flop and of its reset retiming flop (stale flags only touch the accumulator and result registers, which the next pass overwrites before any readout, also after a reset with the clock stopped), and `~mem_target[3]` stuck at 1 in `coef_req` (a history request then changes only broadcast-stage registers and the pins of disabled coefficient macros). The top's draw also leaves a clock-gate pin inversion in a tile lane, the lost reset of the request synchronizer and `b_men` of a history macro stuck at 1. The mutants of the sticky bit, of `prdata` outside completing cycles and of `u_seq.xbar_idle` are now caught.
- The `prdata` rule and the same-cycle APB and crossbar write to one history word were settled in the interface specification against the RTL, not the other way round.
- RTL simulation does not model two synchronizers that resolve on different edges, so the cross-reset handshake cases rest on the structure and the crossing check.
- The margins are thin: the top's setup slack is +0.047 ns and its hold slack +0.051 ns, and the skew across the hierarchy is 0.597 ns against 0.7 ns.
- The `clk` insertion delay is 4.17 ns at the slow corner, because the tree builder waits for the tiles with a string of 17 `sg13g2_buf_16` at the register tree's root. The planned trunk tree is not in the release (runs 10 and 12).
- Three chains of the tree builder's delay buffers (7 cells) drive nothing in the layout.
- The ECO rounds time setup over both modes at the func clock, so from round 6 their worst path is a shift-only path from `scan_en` (-0.60 ns), which sign-off times at 40 ns; the stop rule reads that figure.
- The tile's abstract in the flow has no antenna figures, so the top places a diode beside each tile input; the hand-off abstracts carry them.

## Building

The tools that the project needs are on the machine: OpenROAD-flow-scripts (synthesis), OpenROAD, OpenSTA, Yosys with the slang front end, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the sign-off command `signoff`, which is the project's sign-off. Only `SIGNOFF PASS` is signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the testbench, mutants and coverage at both levels, the tile flow through placement, the early sign-off runs and the floorplan check |
| `make model` | regenerates the bench cases in `tests/cases/` from the reference model |
| `make tile-place`, `make top-place` | the flow of a level up to placement, stage by stage |
| `make top-eco` | the ECO rounds on the routed top (`flow/lisbon_nse/eco.tcl`) |
| `make top-views`, `make handoff` | the top's LEF and Liberty, and the hand-off set of both levels under `build/handoff` with a manifest (GDS, DEF, LEF with antenna figures, Liberty of three corners, logical and physical netlists, SPEF, resolved SDC, scan description and workload power) |
| `make signoff` | every level from a clean checkout to GDS, ECO included, then the sign-off command and the project's own checks (`SIGNOFF_ARGS=--record` records the figures); pin the thread count with `FLOW_THREADS`, since runs repeat exactly only at a fixed count |

`build/` receives every result. A stage is redone when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | bench cases written by the model |
| `constraints/` | SDC of each level and mode |
| `flow/` | synthesis settings and the OpenROAD stages of each level |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `views/` | the LEF and Liberty views of both levels, generated by their scripts |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | the run table and the run records |
