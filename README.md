# LISBON-NSE

LISBON-NSE is the network solver of a real-time grid simulator, hardened on IHP SG13G2 at 140 MHz. Once per 1 us step it computes the node voltages of up to four subsystems as the product of each subsystem's precomputed inverse matrix and an injection vector of source injections and line waves, and it forms the outgoing line waves (b = 2v - a) into a history memory. Six identical solver tiles (`nse_tile`) of four MAC lanes each give 24 multiply-accumulates per cycle. The top (`lisbon_nse`) holds the tiles, six coefficient SRAMs, two history SRAMs, the step sequencer, the injection assembler, the wave crossbar, the result collector and an APB register block on its own clock.

![Routed top level](doc/images/lisbon_nse_release_1_4_routed.png)

The picture shows the routed top of run 29, release 1.4's build from an empty folder: the six tiles (white) in the middle row, the coefficient and history SRAMs in the north and south strips, and the hub column between tiles 2 and 3. Release 1.3's picture (run 25) is `doc/images/lisbon_nse_release_1_3_routed.png`, release 1.2's (run 18) `doc/images/lisbon_nse_rev1_routed.png` and release 1.1's (run 17) `doc/images/lisbon_nse_routed.png`.

## Status

Release 1.4 is signed off. It recovers power in the top's clock tree and registers with release 1.3's function: 42 new clock gates in the top's RTL, a register tree sized to its loads, and power read on the solve window (section Release 1.4). Run 29 built commit 62d246c by `FLOW_THREADS=8 make -j2 signoff SIGNOFF_ARGS=--record` in a clean clone with an empty build folder (1 h 30 min to the views). Its top views differed from the committed ones, which came from the development build (run 27), so they were committed (5784152) and the same command was run again on run 29's folder, where every stage was up to date. It gave `SIGNOFF PASS nse_tile: 28 passed` and `SIGNOFF PASS lisbon_nse: 30 passed`, and every own check passed. `signoff run --release` then passed at both levels on run 29's folder in a checkout of commit 172f80a with the pending list empty: `SIGNOFF PASS nse_tile: 30 passed` and `SIGNOFF PASS lisbon_nse: 32 passed` (`runs/excerpts/release_1_4_signoff.txt`). `make handoff` built release 1.4's set from run 29's layouts, 34 files checked against the manifest. Run 30, the second build from an empty folder, ran the same command in a clean clone of commit 03d9e13, which holds run 29's views, and gave `SIGNOFF PASS nse_tile: 28 passed` and `SIGNOFF PASS lisbon_nse: 30 passed` on the committed views in 1 h 53 min, with the recorded figures, the repair rounds and every own check equal to run 29's (record of runs 26 and on, section 10, and `runs/excerpts/release_1_4_second_build_run30.txt`). Release 1.4 is built from commit 172f80a (tag `v1.4`), whose build inputs equal 62d246c's; the commits after it change documents and records only. The figures of release 1.4 in this file come from run 29.

Release 1.3 is signed off as well. It has revision 1's function (the history port interlock and the ID revision field, ID 0x4E530104) in `rtl/` and `tb/`, a `clk` copy of the APB request and its address decode in the register bank, a 1.0 ns transition limit in every SDC, and the flow fixes of the run records. Run 24 built it by `FLOW_THREADS=8 make -j2 signoff SIGNOFF_ARGS=--record` in a clean clone of commit 286c3b2 with an empty build folder (1 h 40 min), and its top views were committed. Run 25 ran the same command on commit 0a5f65b, again from an empty build folder (1 h 34 min), and gave `SIGNOFF PASS nse_tile: 28 passed` and `SIGNOFF PASS lisbon_nse: 30 passed` on the committed views, with every own check passing. `signoff run --release` then passed at both levels on run 25's build folder with the pending list empty: `SIGNOFF PASS nse_tile: 30 passed` and `SIGNOFF PASS lisbon_nse: 32 passed` (`runs/excerpts/release_1_3_signoff.txt`). Release 1.3 is built from commit 0a5f65b (tag `v1.3`), the commit of run 25 and of both release runs; the commits after it change documents and records only. The figures of release 1.3 in this file come from runs 24 and 25 (`runs/run24_release_1_3_builds.rst`), whose layouts are the same. The workload power missed its release aim, which release 1.4 answers.

Release 1.2 is signed off and is built from commit 0064d1a (tag `v1.2`): release 1.1's top with the revision 1 change made as patches and as a scripted stage on release 1.1's signed-off top (runs 18 and 19). Release 1.1 (run 17) is signed off at both levels and is built from commit 38b09c5 (tag `v1.1`). Release 1.0 (run 11) is built from commit 0778427 (tag `v1.0`). The tags are set in the release checkouts and are not carried by every clone, so the commits are named here.

The die is 3,981.12 x 994.14 um with a core of 3,980.16 x 986.58 um.

Closed: specification and interface, reference model and bench cases, every RTL unit at full size (`LANES` = 4) with revision 1 in the RTL, the testbench of twelve runs with the own history SRAM model and its comparison with the kit's model, constraints of both modes at both levels, both levels from synthesis to GDS by `make` with the repair rounds and the hold stage as scripted stages, the planned clock tree sized to its loads, the top's clock gates with their proof against release 1.3, the power window, breakdown and idle point, the hand-off set (`make handoff`) and the integration notes (`doc/integration.rst`). Closed in release 1.4: every aim of the release (section Release 1.4). Closed after it: the second build of release 1.4 from an empty folder on its committed views (run 30). Open: the items under Weaknesses.

## Targets and results

The table below holds each target of the hand-off sheet against the measured result of release 1.4 (run 29). Run records are in `runs/`.

| Target | Required | Measured | Source |
|---|---|---|---|
| `clk`, slow corner (1.08 V, 125 C) | 7.14 ns | tile setup slack +0.194 ns; top +0.373 ns | sign-off, run 29 |
| Hold, fast corner (1.32 V, -40 C) | no violation | tile +0.078 ns; top +0.070 ns (`func`), +0.070 ns (`shift`) | sign-off, run 29 |
| `pclk` | 20 ns, asynchronous | met, with the request and response bounds of one `clk` period | sign-off, run 29 |
| Scan shift | 25 MHz | met in mode `shift` at both levels (top setup +24.6 ns) | sign-off, run 29 |
| Setup and hold uncertainty | 0.21 ns, 0.05 ns | in every SDC, held by the check `sdc` | sign-off, run 29 |
| Skew within `clk`, across the hierarchy | 0.7 ns | 0.438 ns slow, 0.290 ns fast, over 9,252 registers | `scripts/flat_timing.tcl`, run 29 |
| Clock slew | 150 ps | tile 44 ps, top 106 ps | sign-off, run 29 |
| Port budgets | as locked | met at both levels; port skew tile 0.123 ns, top 0.208 ns | sign-off, run 29 |
| Outline | 4:1 | 3,981 x 994 um (4.005:1) | floorplan check, run 29 |
| Tile utilization at start | 58% | 57.8% | floorplan check, run 29 |
| Channels between tiles | at most 25 um | 24.96 um | floorplan check, run 29 |
| Pin edges and routing layers | as specified | held by `scripts/check_floorplan.tcl` | run 29 |
| Static IR drop | 3% per rail (1.0% tile, 2.0% top) | at the solve's current tile 0.097%, top 0.176%, sum 0.273% | sign-off and `scripts/ir_sum.py`, run 29 |
| Tile flops behind clock gates | at least 85% | 99.9% (851 of 852) | `scripts/gated_share.py`, run 29 |
| Top `clk` registers behind clock gates | at least 85% (release 1.4 aim) | 93.6% (3,875 of 4,140) | `scripts/gated_share.py`, run 29 |
| `FIGURE step_cycles` | at most 140 | 118 | bench, workload run |
| `FIGURE macs_per_cycle` | at least 24 | 24 | bench, workload run |
| Power, workload, typical | not set | 87.43 mW on the solve window (top clock tree 8.64 mW, SRAMs 18.57 mW, tiles 50.13 mW); 18.96 mW over the whole run | sign-off, run 29 |
| Cells | about 104,000 placed (tile 15,000, top 14,000) | 95,071 placed cells as sign-off counts them (six tiles of 12,426 and the top's 20,515); 77,177 logic cells (`all_levels_cells`) | sign-off, run 29 |

The planned size is corrected to the measured one in the specification (section 13): the design is neither padded nor cut.

## Release 1.0

Release 1.0 is the layout of run 11 at commit 5cc89ce. `signoff run --release` passed at both levels on it: `SIGNOFF PASS nse_tile: 30 passed` and `SIGNOFF PASS lisbon_nse: 32 passed`, with the committed views matched to the rebuilt ones and the recorded figures matched to the measured ones (`runs/excerpts/release_1_0_signoff.txt`). A first release run of the top, started beside the tile's, failed because the tile's report was being rewritten under it; it was run again alone. The release holds:

- the RTL and testbench, the reference model and its cases, the constraints of both modes, and the flow that builds both levels by `make` from an empty build folder, ECO included;
- the views of both levels in `views/`, and the hand-off set of `make handoff` (`doc/integration.rst`, section 8), which was built from the layout of run 11 with its 32 files checked against the manifest; its workload power of the block is 31.31 mW at the typical corner and 25.71 mW at the slow one, 62% of it in the clock trees (`runs/excerpts/handoff_run13.txt`);
- the figures of the table above, from runs 11 and 13.

Its known limits are those under Weaknesses below and in the integration notes, section 9. The main ones are the long `clk` insertion (4.17 ns at the slow corner) with a skew across the hierarchy of 0.597 ns, the thin setup and hold margins of the top, and the planned trunk tree that is not yet built.

## Release 1.1

Release 1.1 is the layout of run 17, tagged `v1.1`. It changes the following since release 1.0.

- The top's clock tree follows the specification (section 10): a trunk of `sg13g2_buf_16` at the default rule from a root at the `clk` pin to a tap beside each tile, a register tree of `sg13g2_buf_4` to `sg13g2_buf_16` 300 um apart without the root string, short strings at the tile pins, and a balance in a 0.45 ns window in the clock tree stage and in the repair rounds. The trunk's double-spacing rule was dropped, because it held the detailed router on one worker for half an hour (runs 12 and 15), and the trunk's buffers are fixed once placed.
- Global route and route estimate with layer capacitance fitted to the extracted top and the corner scale. The kit's Metal5 figure was less than half the extracted one, which made run 11's route stage read setup 2.3 ns worse than global route (run 14). The route stage repairs twice with margins.
- The repair rounds repair setup in the functional mode only, read both modes at their own clocks for the stop rule in sessions that read the SDC after the parasitics, read the SDC again after every extraction, and keep each detailed route's input database. A hold stage follows them (run 17).
- Neither level's tree builder adds dummy loads, clock buffers that drive nothing are removed after every balance, and the final stage of both levels fails on a cell that drives nothing (release 1.0 had 191 at the top and 27 in the tile, release 1.1 has none).
- The tile's views carry antenna figures, so the top no longer places a diode at every tile pin (1,508 diodes at the top in release 1.0, 738 in release 1.1).
- The views of both levels in `views/` and the hand-off set of `make handoff` come from run 17 (32 files checked against the manifest; workload power of the block 27.69 mW at the typical corner and 22.77 mW at the slow one, 58% of it in the clock trees, against 31.31 mW, 25.71 mW and 62% in release 1.0; `runs/excerpts/handoff_run17.txt`).

The aims of the release against release 1.0 are given below, at the slow corner unless stated.

| Aim | Release 1.0 (run 13) | Release 1.1 (run 17) | Met |
|---|---|---|---|
| Mean `clk` arrival at the top's registers, at most 2.5 ns | 4.17 ns | 2.32 ns | yes |
| Skew across the hierarchy, at most 0.5 ns | 0.597 ns | 0.485 ns | yes |
| Clock power, workload, typical, at least 20% below 15.60 mW | 15.60 mW | 12.08 mW (-22.6%) | yes |
| Top setup slack, at least +0.10 ns | +0.047 ns | +0.065 ns | no |
| Top hold slack, fast, both modes, at least +0.05 ns | +0.051, +0.051 ns | +0.050, +0.070 ns | yes, 0.9 ps under release 1.0 in `func` |
| Clock slew, typical, held | 100 ps | 118 ps | under the 150 ps limit, but higher |
| Repair rounds with real work, at most 3 | 7 (3,067 s) | 4 of 7 (3,039 s) | no |
| Route stage's extracted setup within 0.3 ns of global route's | -2.29 against -0.11 ns | +0.11 against -0.00 ns | yes |

The sources are the sign-off command, `scripts/flat_timing.tcl` for the skew, and the stages' own reports for the route stage and the rounds (runs 14, 16 and 17). Setup misses its aim after one attempt in the flow as it stands: the worst path runs from `u_apb/u_slave/req_addr[2]` to `u_apb/u_bank/rsp_rdata[1]`, and the hold stage took 17 ps of it (run 16 reached +0.082 ns). The repair rounds miss their aim because round 1's balance of 404 buffers left 0.5 ns of setup to recover in rounds 2 to 4. Three trials of the register tree for the insertion aim are in run 14's record, section 5. The worst setup and hold paths of both levels are in `runs/excerpts/*_release_1_1_*.txt`.

## Release 1.2

Release 1.2 changes the following since release 1.1.

- An APB history read waits while port A of its macro writes the read word, so it returns the word as written, and an APB history write waits while the prefetch reads its word, so the step reads the old word whole and the APB value stands (interface specification, section 7). In release 1.1 both cases were left to the macro, which makes no promise for them.
- The ID register reads 0x4E530104: bits 15:8 hold the revision, 0 up to release 1.1 and 1 in release 1.2.
- The layout is release 1.1's with 71 cells added in free sites: a compare at each history macro's pins on the macro's own address nets, the holds gated where each term is made in the hub, the write hold's ring part beside the prefetch registers and its slot part beside the crossbar, buffers at the drivers of far nets, and one gate for the ID bit. No cell of release 1.1 is moved, resized or removed, and the pins, outline and clock tree are unchanged (`[frozen]`). 182 nets were rerouted.
- The testbench's collision test runs after the `apb_stall` run, and an own model of the two-port history SRAM (`tb/history_sram_model.sv` in the patched bench, named as the macro's model in the sign-off configuration) fails any run in which port A writes and port B reads one word at one edge. It fails on release 1.1's RTL (27 collisions) and passes on revision 1.

| Figure | Release 1.1 (run 17) | Release 1.2 (runs 18 and 19) |
|---|---|---|
| Setup, `func`, slow | +0.065 ns | +0.037 ns |
| Hold, `func`, fast | +0.050 ns | +0.050 ns |
| Setup and hold, `shift` | +24.483, +0.070 ns | +24.486, +0.068 ns |
| Worst setup path | `u_apb/u_slave/req_addr[2]` to `u_apb/u_bank/rsp_rdata[1]` | the same path |
| Worst path through the change | none | +0.161 ns, `u_apb/u_bank/mem_addr[2]` through macro 0's compare to `u_asm/apb_pending` (stage extraction) |
| Cells added, removed, moved | none | 71, 0, 0 |
| Nets rerouted | none | 182 |
| Power, workload, typical | 27.75 mW | 27.76 mW |
| DRC markers | 0 | 0 |

The setup slack of release 1.1's worst path fell by 28 ps without any change to its cells or wires, because a new buffered net runs 188 um beside one of its nets (run 18's record, section 4).

## Release 1.3

Release 1.3 is the next full implementation, built from RTL with revision 1's function. It changes the following since release 1.2.

- Revision 1 is part of `rtl/` and `tb/`, the testbench with the own two-port history SRAM model is the locked one, and both sign-off configurations name that model. `make sram-compare` runs the own model against the kit's on 100,384 random cycles without a same-word collision (94,494 reads, no mismatch) and fails on a copy with one read bit flipped.
- The register bank copies the APB request and its address decode into `clk` registers while the synchronized request is high and takes the request from the copy one `clk` edge later, so every APB access takes one `clk` cycle longer (interface specification, section 5, review row D1). Release 1.2's worst path, the crossing from `u_apb/u_slave/req_addr[2]` to `u_apb/u_bank/rsp_rdata[1]`, now has over 5 ns of slack.
- Every SDC sets a maximum transition of 1.0 ns (specification, section 13).
- The flow reads the SDC after every new set of parasitics, names split tie nets apart from their cells, shares one file of procedures between the repair rounds and the hold stage, stops the rounds on gain against the best figures so far, routes the rounds and the hold stage without the global router's timing-driven pass (which printed EST-0026 up to its limit), uses layer capacitance refitted on run 21's extracted top, and lets the rounds' clock balance remove the tree builder's delay buffers ahead of branches that routing made late and drive each tile clock pin from a `sg13g2_buf_8` (records of runs 20 to 23, sections 3, 4 and 7, and of runs 24 and 25, sections 1 and 2).

The aims of the release are given below, read at sign-off with the same extraction, uncertainty and OCV as before. Release 1.3's figures are those of runs 24 and 25, the two builds from an empty build folder, whose layouts are the same.

| Figure | Release 1.2 (runs 18, 19) | Release 1.3 (runs 24, 25) | Aim | Met |
|---|---|---|---|---|
| Setup slack, `func`, slow, top | +0.037 ns | +0.252 ns | at least +0.15 ns | yes |
| Setup slack, `func`, slow, tile | +0.145 ns | +0.194 ns | at least +0.15 ns | yes |
| Hold slack, fast, `func` and `shift`, top | +0.050, +0.068 ns | +0.063, +0.070 ns | at least +0.05 ns | yes |
| Hold slack, fast, tile | +0.075 ns | +0.078 ns | at least +0.05 ns | yes |
| Transition of every standard-cell net, slow, both levels | up to 1.71 ns | at most 1.0 ns (`set_max_transition` in the SDC, check `electrical`) | at most 1.0 ns | yes |
| Clock slew, top | 118 ps | 85 ps | at most 150 ps | yes |
| Skew of `clk` across the hierarchy, slow | 0.485 ns | 0.439 ns | at most 0.5 ns | yes |
| Workload power, typical | 27.76 mW, clock 12.09 mW | 27.92 mW, clock 12.39 mW | neither above release 1.2 | no |
| Repair rounds with real work | 4 (run 17) | 3 | at most 3 | yes |
| Route stage's estimate against extraction | +0.11 against -0.00 ns (run 17) | +0.25 against +0.08 ns | within 0.3 ns | yes |

The skew met its aim once the balance drove the tile clock pins from strong buffers (0.507 ns in run 22, 0.433 ns in run 23, 0.439 ns in runs 24 and 25). The power aim is missed: the workload power is 0.16 mW and the clock power 0.30 mW above release 1.2's. No attempt aimed at power was made. The changes of the release that touch it are the register bank's request copy, whose 56 flops are clocked every cycle and take 0.28 mW in run 22's power table, and the stronger drivers at the tile clock pins (+0.04 mW of clock power between runs 22 and 23). A clock gate on the request copy is the first candidate for a later release. `make handoff` builds release 1.3's set from run 25's layouts: 32 files checked against the manifest, workload power of the block with its tiles 27.87 mW at the typical corner and 22.91 mW at the slow one, 58.6% of it in the clock trees (`runs/excerpts/handoff_run25.txt`). The worst setup and hold paths of both levels are in `runs/excerpts/*_release_1_3_*.txt`, and the 100 worst setup endpoints of the top in `runs/excerpts/lisbon_nse_release_1_3_setup_histogram.txt`.

## Release 1.4

Release 1.4 recovers power in the top's clock tree and registers. The function, the throughput, the APB latency, the ID (0x4E530104), the pins, the outline and the trunk are release 1.3's. It changes the following.

- Both sign-off configurations read power on the solve window, the 16 steps of the workload run (173,314.09 to 188,986.39 ns, 2,195 `clk` cycles). The whole run, which is mostly APB traffic with the solver waiting, is read as a second figure. `make power-window` fails unless the window holds exactly those steps, and found the same times on both releases.
- The top has 42 new clock gates over 614 registers in the register bank (the request copy, the response, the memory window, the step and overrun registers and each table entry), the crossbar, the collector, the sequencer and the feeders, each enabled by its group's exact load condition (specification, section 10.6). Gates whose registers have a reset stay open while that reset is low. `make gate-equiv` proves each changed module equal to release 1.3's with the gates taken as load enables, and fails as it must when `drop` is moved behind the memory window's gate. The share of the top's `clk` registers behind gates rose from 78.8% to 93.6%.
- The register tree's buffers are sized to their loads from `sg13g2_buf_2` up, the tree builder's `sg13g2_buf_16` strings ahead of the free registers are replaced by one string of `sg13g2_buf_2` at the root of the free tree, and the strings between gated branches are rebuilt in `sg13g2_buf_2` (specification, section 10.4). The trunk and the `sg13g2_buf_8` at each tile pin are unchanged.
- `make power-breakdown` splits sign-off's power by part and fails when the parts miss sign-off's figure by more than 1%, and `make idle-power` gives the idle point, the project's own figure from a simulation of the signed-off netlists with `RUN` clear and no traffic.

The breakdown's main rows on the solve window are given below (typical corner, mW; `runs/excerpts/power_breakdown_release_1_*`).

| Part | Release 1.3 (run 25) | Release 1.4 (run 29) |
|---|---|---|
| Top clock tree | 15.51 | 8.64 |
| Top registers, clock pins | 7.45 | 4.03 |
| Top registers, other | 3.80 | 3.77 |
| Top combinational and hold | 2.26 | 2.29 |
| SRAMs | 18.57 | 18.57 |
| Six tiles | 50.13 | 50.13 |
| Workload power | 97.72 | 87.43 |

The aims of the release are given below, read at sign-off with release 1.3's extraction, uncertainty and OCV.

| Figure | Release 1.3 (run 25) | Release 1.4 (run 29) | Aim | Met |
|---|---|---|---|---|
| Workload power, typical, solve window | 97.72 mW | 87.43 mW (-10.5%) | at least 10% below | yes |
| Top clock tree power, typical, solve window | 15.50 mW | 8.64 mW (-44.3%) | at least 20% below | yes |
| Workload power, typical, whole run | 27.92 mW | 18.96 mW | below release 1.3 | yes |
| Clock power, typical, whole run | 12.39 mW | 6.73 mW | below release 1.3 | yes |
| Top `clk` registers behind clock gates | 78.8% (3,261 of 4,138) | 93.6% (3,875 of 4,140) | at least 85% | yes |
| Idle power, typical (own figure) | 21.79 mW | 12.26 mW | measured for both | yes |
| Setup slack, `func`, slow, top | +0.252 ns | +0.373 ns | at least +0.15 ns | yes |
| Setup slack, `func`, slow, tile | +0.194 ns | +0.194 ns | at least +0.15 ns | yes |
| Hold slack, fast, `func` and `shift`, top | +0.063, +0.070 ns | +0.070, +0.070 ns | at least +0.05 ns | yes |
| Hold slack, fast, tile | +0.078 ns | +0.078 ns | at least +0.05 ns | yes |
| Skew of `clk` across the hierarchy, slow | 0.439 ns | 0.438 ns | at most 0.5 ns | yes |
| Clock slew, top | 85 ps | 106 ps | at most 150 ps | yes |
| Data transition | at most 1.0 ns | at most 1.0 ns | at most 1.0 ns | yes |
| Step cycles, MACs per cycle | 118, 24 | 118, 24 | unchanged | yes |
| APB access | release 1.3's | unchanged, the bench's APB runs pass | unchanged | yes |
| IR drop (top and tile on the window), DRC, antennas, log limits | 0.172% + 0.097% | 0.176% + 0.097%, no DRC or antenna fault, no log at a limit | as release 1.3 | yes |

`make handoff` builds release 1.4's set from run 29's layouts: 34 files checked against the manifest (each level now has `NAME_power_run.rpt` beside `NAME_power.rpt`), with the workload power of the block with its tiles at 86.59 mW typical and 72.23 mW slow on the solve window and 18.91 mW and 15.81 mW over the whole run (`runs/excerpts/handoff_run29.txt`). The 100 worst setup endpoints of the top are in `runs/excerpts/lisbon_nse_release_1_4_setup_histogram.txt`. Three of the ten worst are enables of the new line entry gates (+0.400 ns), which had 2.9 ns or more on ideal clocks at placement, because a latch-based gate closes earlier than its registers by its leaf insertion.

The tiles are unchanged, so more than half of the window's power (50.13 mW) lies outside what this release changes. The release 1.3 figures on the window come from run 25's layout read again with the window (record of runs 26 and on, section 2). The whole-run figures of release 1.4 were read the same way, from run 29's layout with the window left out of a scratch copy of the configurations and the tile's whole-run 1.088 mW set as its macro power. The development build (run 27) gave 87.39 mW on the window, setup +0.180 ns and a skew of 0.450 ns, since its clock tree stage sized one buffer differently (record of runs 26 and on, sections 6 and 7).

## Verification

The testbench (`tb/lisbon_nse_tb.sv`) was written from the specification, not from the RTL, and checks every result word and the history contents against the reference model's cases. Its twelve runs take 6.5 s together and pass at both levels, on the RTL and on the netlists, and the tile is tested where it stands in the top. The sign-off command's coverage and mutant bars are met at both levels. The project's own checks are `scripts/xcheck` (four-state Icarus run, no control output unknown after reset), `scripts/scan_shift` (shift through every chain of the netlists), `scripts/gated_share.py`, `scripts/flat_timing.tcl` (stall and broadcast paths across the hierarchy, the skew across it, and every signal driver annotated), `scripts/check_floorplan.tcl`, `scripts/ir_sum.py`, `scripts/log_warnings.py` (warnings of every stage log by message ID, failing on a message that reaches its print limit), the comparison of the own history SRAM model with the kit's (`tests/sram_compare`), the proof of the gated modules against release 1.3 (`scripts/gate_equiv`), the power window check (`scripts/power_window`), the power breakdown (`scripts/power_breakdown`) and the idle point (`scripts/idle_power`). Each was seen to fail once on a deliberately broken input. `make signoff` runs all of them after the sign-off command. `.ci/run` passed its 12 steps with an empty `HOME` in a clean clone of commit 03d9e13 (12 min 19 s), the commit of run 30, in a clean clone of commit 3b2d623 (17 min 23 s), the commit that records release 1.4, and in a clean clone of e899e08, the commit of its RTL (16 min 26 s).

Weaknesses that are known and not yet answered:

- Release 1.3: the workload power (27.92 mW, clock 12.39 mW in runs 24 and 25) is above release 1.2's (27.76 and 12.09 mW). Release 1.4 answers it (section Release 1.4).
- The gate proof treats `clk` and `pclk` as one clock, holds `scan_en` low, proves the feeder at one tile index only, and leaves the new `scan_en` port of the APB block out of the top's comparison, since release 1.3 has none. The whole top with only the tiles and SRAMs as black boxes was proven once outside the runner (14.5 minutes), not in CI.
- The new gates whose registers have a reset stay open while the reset is low. The netlist simulations start every register at a random value with the reset already low, and a closed gate gave those registers no edge to reset on. A flop with an asynchronous reset needs no edge in silicon, so the open gate only serves the simulations.
- The idle point's tile figure comes from each tile's own activity, while the tile's registers hold values from random SRAM contents, so the six tiles differ slightly in the share of time at 1 but not in toggles.
- Levers left for a later release, from the breakdown: the tiles' own clock trees (23 `sg13g2_buf_8` delay cells in each tile, about 0.31 mW a tile on the window), the site strings of `sg13g2_buf_2` that delay cells could replace (about 0.26 mW), the `pclk` tree of 17 `sg13g2_buf_16` (0.16 mW), and a gate on each coefficient macro's `A_CLK` while it is not enabled (at most 0.3 mW).
- Release 1.3: every APB access takes one `clk` cycle longer than in release 1.2, because the register bank takes the request from its own copy.
- The collision check sits in an own model of the history SRAM rather than in an assertion bound at the wrappers, because the sign-off command refuses a `bind` as a reach of the bench into the design. The model's counts of held accesses are taken at the macro pins and cannot tell a held access from one that became pending an edge later: on release 1.1's RTL they count 4 reads and 19 writes, so the test's check that it counted some holds does not fail release 1.1 by itself (its collision assertion does). The two-cycle read wait of the specification was not produced (the ring clear's first write came about five cycles after a step's last), a hand-written mutant that adds a needless wait to APB writes survives, and gate-level runs of the collision test were not made.
- Mutants that survive without failing the bars, each unreachable from the ports: the lost resets of the tile's first valid flop and of its reset retiming flop (stale flags only touch the accumulator and result registers, which the next pass overwrites before any readout, also after a reset with the clock stopped), and `~mem_target[3]` stuck at 1 in `coef_req` (a history request then changes only broadcast-stage registers and the pins of disabled coefficient macros). The top's draw also leaves a clock-gate pin inversion in a tile lane, the lost reset of the request synchronizer and `b_men` of a history macro stuck at 1. The mutants of the sticky bit, of `prdata` outside completing cycles and of `u_seq.xbar_idle` are now caught.
- The `prdata` rule and the same-cycle APB and crossbar write to one history word were settled in the interface specification against the RTL, not the other way round.
- RTL simulation does not model two synchronizers that resolve on different edges, so the cross-reset handshake cases rest on the structure and the crossing check.
- The detailed router's guides-tiles iteration can still spend minutes on one worker (7 min 19 s for the longest detailed route of run 16's rounds), and its cause inside the router is not known.
- The comparison of the SRAM models runs Verilator's two-state values with both ports on one clock, so it cannot show the one difference found by reading the models (with `A_WEN` or `B_WEN` unknown during a read the kit's model returns the stored word and the own model an unknown mix).
- The comparison bench drives ports A and B with two blocks of the same shape (`tests/sram_compare/sram_compare_tb.sv`), which `duplicates` lists.

## Building

The tools that the project needs are on the machine: OpenROAD-flow-scripts (synthesis), OpenROAD, OpenSTA, Yosys with the slang front end, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the sign-off command `signoff`, which is the project's sign-off. Only `SIGNOFF PASS` is signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the testbench, mutants and coverage at both levels, the comparison of the own history SRAM model with the kit's, the gate proof and its failing case, the tile flow through placement, the early sign-off runs and the floorplan check |
| `make model` | regenerates the bench cases in `tests/cases/` from the reference model |
| `make tile-place`, `make top-place` | the flow of a level up to placement, stage by stage |
| `make top-eco`, `make top-hold` | the ECO rounds on the routed top (`flow/lisbon_nse/eco.tcl`) and the hold stage after them (`flow/lisbon_nse/hold.tcl`) |
| `make top-views`, `make handoff` | the top's LEF and Liberty, and the hand-off set of both levels under `build/handoff` with a manifest (GDS, DEF, LEF with antenna figures, Liberty of three corners, logical and physical netlists, SPEF, resolved SDC, scan description and workload power on the solve window and on the whole run) |
| `make signoff` | both levels from a clean checkout to GDS, then the sign-off command on both and the project's own checks (`SIGNOFF_ARGS=--record` records the figures); pin the thread count with `FLOW_THREADS`, since runs repeat exactly only at a fixed count |
| `make sram-compare`, `make sram-compare-negative` | the own two-port history SRAM model against the kit's model on 100,384 random cycles, and the same run on a copy with one read bit flipped, which must fail |
| `make slack-histogram` | the 100 worst setup endpoints of each signed-off level with a slack histogram, under `build/reports` |
| `make gate-equiv`, `make gate-equiv-negative` | the proof of each gated module against release 1.3's source (taken from git at commit 0a5f65b), and the same proof with `drop` behind the memory window's gate, which must fail |
| `make power-window`, `make power-breakdown`, `make idle-power` | the check that the power window holds the 16 steps, the breakdown of the signed-off power by part, and the idle point of the signed-off netlists |

`build/` receives every result. A stage is redone when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking top-level testbench and the own model of the two-port history SRAM |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | bench cases written by the model |
| `tests/sram_compare/` | the comparison of the own and the kit's two-port SRAM models |
| `constraints/` | SDC of each level and mode |
| `flow/` | synthesis settings and the OpenROAD stages of each level |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `views/` | the LEF and Liberty views of both levels, generated by their scripts |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | the run table and the run records |
