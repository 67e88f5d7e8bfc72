# LISBON-NSE

LISBON-NSE is the network solver of a real-time grid simulator, hardened on IHP SG13G2 at 140 MHz. Once per 1 us step it computes the node voltages of up to four subsystems as the product of each subsystem's precomputed inverse matrix and an injection vector of source injections and line waves, and it forms the outgoing line waves (b = 2v - a) into a history memory. Six identical solver tiles (`nse_tile`) of four MAC lanes each give 24 multiply-accumulates per cycle. The top (`lisbon_nse`) holds the tiles, six coefficient SRAMs, two history SRAMs, the step sequencer, the injection assembler, the wave crossbar, the result collector and an APB register block on its own clock.

![Routed top level](doc/images/lisbon_nse_routed.png)

The picture shows the routed top of run 8: the six tiles (white) in the middle row, the coefficient and history SRAMs in the north and south strips, and the hub column between tiles 2 and 3.

## Status

Both levels are signed off by the sign-off command. The solver tile `nse_tile` gave `SIGNOFF PASS nse_tile: 28 passed` (run 6, repeated on commit 807c0e0 with the finished testbench). The top `lisbon_nse` gave `SIGNOFF PASS lisbon_nse: 30 passed` in run 9, a whole run with `--record` on the layout built with the flow of commit 8ebc7be, whose ECO rounds (`flow/lisbon_nse/eco.tcl`) repaired the routed top. Setup (+0.057 ns), hold (+0.047 ns), clock slew (88 ps), antennas, crossings, slew, capacitance, DRC, LVS, equivalence, IR drop and power pass, and `signoff/pending` is empty. The project's own checks passed on run 9's layout: flat timing of the stall and broadcast paths (66 groups), the skew across the hierarchy (0.671 ns), the scan shift of all 16 chains, the floorplan check and the summed IR drop (0.225%). The four-state check passed on the RTL of the freeze.

RTL freeze is declared: the RTL and the testbench are frozen as of commit 2d74060, from which they have not changed. Runs 7 to 9 called for no RTL change, since the request path of run 7 was a flow fault. The laid-out outline is a die of 3,981.12 x 994.14 um with a core of 3,980.16 x 986.58 um. Later RTL changes need a reason from a report, a review or a failing test.

Closed: specification and interface (`doc/`), reference model and bench cases, every RTL unit at full size (`LANES` = 4), the self-checking testbench of twelve runs (all pass at both levels, with coverage and mutant bars met), constraints of both modes at both levels, the tile from synthesis to GDS and its views, the top through routing, ECO, GDS and its views, and RTL freeze. Open: the surviving mutants listed under Verification, and a rebuild of the top by `make` in one session (the ECO rounds of runs 8 and 9 were run by hand with the committed scripts, see `runs/run08_top_eco.rst`).

## Targets and results

The table below holds each target of the hand-off sheet against the measured result. Figures come from the run named in the last column; run records are in `runs/`.

| Target | Required | Measured | Source |
|---|---|---|---|
| `clk`, slow corner (1.08 V, 125 C) | 7.14 ns | tile setup slack +0.013 ns; top +0.057 ns | sign-off of runs 6 and 9 |
| Hold, fast corner (1.32 V, -40 C) | no violation | tile +0.074 ns in both modes; top +0.047 ns (`func`), +0.057 ns (`shift`) | sign-off of runs 6 and 9 |
| `pclk` | 20 ns, asynchronous | met, with the request and response bounds of one `clk` period | sign-off of run 8 |
| Scan shift | 25 MHz | met in mode `shift` at both levels (top setup +25.1 ns) | sign-off of runs 6 and 8 |
| Setup and hold uncertainty | 0.21 ns, 0.05 ns | in every SDC, held by the check `sdc` | sign-off of run 6 |
| Skew within `clk`, across the hierarchy | 0.7 ns | 0.671 ns slow, 0.427 ns fast, over 9,194 registers (1.305 ns in run 7) | `scripts/flat_timing.tcl` on the sign-off layout of run 9 |
| Port budgets | as locked | tile met; top met, port skew 0.135 ns | sign-off of runs 6 and 9 |
| Outline | 4:1 | 3,981 x 994 um (4.004:1) | run 5 |
| Tile utilization at start | 58% | 57.8% | run 4 |
| Channels between tiles | at most 25 um | 24.96 um | floorplan check, run 5 |
| Pin edges | as specified | held by `scripts/check_floorplan.tcl` | run 5 |
| Routing layers | tile Metal1 to Metal4, top up to Metal5 | met at both levels | sign-off of runs 6 and 8 |
| Static IR drop | 3% per rail (1.0% tile, 2.0% top) | tile 0.063%, top 0.162%, sum 0.225% (`scripts/ir_sum.py`) | sign-off of runs 6, 8 and 9 |
| Tile flops behind clock gates | at least 85% | 99.9% (851 of 852) | `scripts/gated_share.py`, run 6 |
| `FIGURE step_cycles` | at most 140 | 118 | bench, workload run |
| `FIGURE macs_per_cycle` | at least 24 | 24 | bench, workload run |
| Cells | tile 15,000, top 14,000 of its own (ceiling twice) | tile 11,438 synthesized (10,680 logic); top 13,746 logic | runs 6 and 8 |

The figures of the tile are from the sign-off run on commit 807c0e0, and those of the top from the sign-off run of run 9 with the flow of commit 8ebc7be (see `runs/run08_top_eco.rst`). Figures at placement were taken with ideal clocks.

## Verification

The testbench (`tb/lisbon_nse_tb.sv`) was written from the specification, not from the RTL, and checks every result word and the history contents against the reference model's cases. Its twelve runs pass at both levels, and the tile is tested where it stands in the top. The sign-off command's coverage and mutant bars are met at both levels. The project's own checks are `scripts/xcheck` (four-state Icarus run, no control output unknown after reset), `scripts/scan_shift` (shift through every chain of the netlists), `scripts/gated_share.py`, `scripts/flat_timing.tcl` (stall and broadcast paths across the hierarchy), `scripts/check_floorplan.tcl` and `scripts/ir_sum.py`. Each was seen to fail once on a deliberately broken input.

Weaknesses that are known and not yet answered:

- Mutants that survive without failing the bars: the sticky bit of one lane stuck at 1, the lost resets of the tile's first valid flop and of its reset retiming flop (both flushed while the reset is held with the clock running), `prdata` outside completing cycles (left unspecified), and the deferred crossbar write address against a same-cycle APB write to the same history word (not timeable from the ports). The top's run 8 also listed two control survivors, `u_seq.xbar_idle` stuck at 1 in the crossbar and one term of `coef_req` in `lisbon_nse`, within the bars.
- RTL simulation does not model two synchronizers that resolve on different edges, so the cross-reset handshake cases rest on the structure and the crossing check.
- The margins are thin: the skew across the hierarchy is 0.671 ns against 0.7 ns, the tile's setup margin after routing is +0.013 ns and the top's +0.057 ns.
- The ECO rounds of runs 8 and 9 were run by hand, the later ones restarted from saved round databases; `make` runs all seven in one session, and that rebuild has not been run.
- The route stage's own extracted report (`7_3_route`) still reads its SPEF under a slash divider and so misses parasitics on about 2,000 nets; the ECO stage's first report replaces it.
- The tile's abstract has no antenna figures, so the antenna check does not see the tiles' inputs; diodes stand beside each of them.

## Building

The tools that the project needs are on the machine: OpenROAD-flow-scripts (synthesis), OpenROAD, OpenSTA, Yosys with the slang front end, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the sign-off command `signoff`, which is the project's sign-off. Only `SIGNOFF PASS` is signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the testbench, mutants and coverage at both levels, the tile flow through placement, the early sign-off runs and the floorplan check |
| `make model` | regenerates the bench cases in `tests/cases/` from the reference model |
| `make tile-place`, `make top-place` | the flow of a level up to placement, stage by stage |
| `make top-eco` | the ECO rounds on the routed top (`flow/lisbon_nse/eco.tcl`) |
| `make top-views`, `make handoff` | the top's LEF and Liberty, and the hand-off set of both levels under `build/handoff` with a manifest |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks |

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
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | the run table and the run records |
