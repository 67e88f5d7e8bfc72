# LISBON-NSE

LISBON-NSE is the network solver of a real-time grid simulator, hardened on IHP SG13G2 at 140 MHz. Once per 1 us step it computes the node voltages of up to four subsystems as the product of each subsystem's precomputed inverse matrix and an injection vector of source injections and line waves, and it forms the outgoing line waves (b = 2v - a) into a history memory. Six identical solver tiles (`nse_tile`) of four MAC lanes each give 24 multiply-accumulates per cycle. The top (`lisbon_nse`) holds the tiles, six coefficient SRAMs, two history SRAMs, the step sequencer, the injection assembler, the wave crossbar, the result collector and an APB register block on its own clock.

![Routed top level](doc/images/lisbon_nse_routed.png)

The picture shows the routed top of run 7: the six tiles (white) in the middle row, the coefficient and history SRAMs in the north and south strips, and the hub column between tiles 2 and 3.

## Status

The design is not signed off.

The solver tile `nse_tile` is signed off: `signoff run signoff/nse_tile.toml` gave `SIGNOFF PASS nse_tile: 28 passed` (run 6, repeated on commit 807c0e0 with the finished testbench). The top `lisbon_nse` is routed to GDS with no router marker and a clean DRC and LVS, but its first whole sign-off run (run 7) gave `SIGNOFF FAIL`. Its open items stand in `signoff/pending` with their figures: setup on the `pclk` to `clk` request bound (-1.078 ns), hold at the history macros (-0.069 ns), slew and capacitance after the post-route antenna diodes, five clock pins over the slew limit, ten antenna nets, the crossing entries, and the record row. The skew across the hierarchy (1.31 ns routed) misses its target of 0.7 ns, and flat timing of the routed top misses two stall paths by up to 0.375 ns.

Closed: specification and interface (`doc/`), reference model and bench cases, every RTL unit at full size (`LANES` = 4), the self-checking testbench of twelve runs (all pass at both levels, with coverage and mutant bars met), constraints of both modes at both levels, the tile from synthesis to GDS and its views, and the top through routing and GDS. Open: the top's sign-off items above, the surviving mutants listed under Verification, the top's hand-off views (LEF and Liberty), and RTL freeze, which has not been declared.

## Targets and results

The table below holds each target of the hand-off sheet against the measured result. Figures come from the run named in the last column; run records are in `runs/`.

| Target | Required | Measured | Source |
|---|---|---|---|
| `clk`, slow corner (1.08 V, 125 C) | 7.14 ns | tile setup slack +0.013 ns; top -1.078 ns (pclk to clk request bound), +0.02 ns at placement | sign-off of runs 6 and 7; run 5 |
| Hold, fast corner (1.32 V, -40 C) | no violation | tile +0.074 ns in both modes; top -0.044 ns | sign-off of runs 6 and 7 |
| `pclk` | 20 ns, asynchronous | met at top placement | run 5 |
| Scan shift | 25 MHz | tile met in mode `shift` | sign-off of run 6 |
| Setup and hold uncertainty | 0.21 ns, 0.05 ns | in every SDC, held by the check `sdc` | sign-off of run 6 |
| Skew within `clk`, across the hierarchy | 0.7 ns | 1.31 ns routed (0.88 ns after the clock tree), flat, slow corner; tile alone 0.230 ns | run 7 flat timing; run 6 |
| Port budgets | as locked | tile met; top port skew 0.18 ns | sign-off of runs 6 and 7 |
| Outline | 4:1 | 3,981 x 994 um (4.004:1) | run 5 |
| Tile utilization at start | 58% | 57.8% | run 4 |
| Channels between tiles | at most 25 um | 24.96 um | floorplan check, run 5 |
| Pin edges | as specified | held by `scripts/check_floorplan.tcl` | run 5 |
| Routing layers | tile Metal1 to Metal4, top up to Metal5 | met at both levels | sign-off of runs 6 and 7 |
| Static IR drop | 3% per rail (1.0% tile, 2.0% top) | tile 0.063%, top 0.164%, sum 0.227% (`scripts/ir_sum.py`) | sign-off of runs 6 and 7 |
| Tile flops behind clock gates | at least 85% | 99.9% (851 of 852) | `scripts/gated_share.py`, run 6 |
| `FIGURE step_cycles` | at most 140 | 118 | bench, workload run |
| `FIGURE macs_per_cycle` | at least 24 | 24 | bench, workload run |
| Cells | tile 15,000, top 14,000 of its own (ceiling twice) | tile 11,438 synthesized (10,680 logic); top 13,746 logic | runs 6 and 7 |

The figures of the tile are from the sign-off run on commit 807c0e0, and those of the top from run 7 with the flow of commit 78628ed (see `runs/run07_top_route.rst`). Figures at placement were taken with ideal clocks.

## Verification

The testbench (`tb/lisbon_nse_tb.sv`) was written from the specification, not from the RTL, and checks every result word and the history contents against the reference model's cases. Its twelve runs pass at both levels, and the tile is tested where it stands in the top. The sign-off command's coverage and mutant bars are met at both levels. The project's own checks are `scripts/xcheck` (four-state Icarus run, no control output unknown after reset), `scripts/scan_shift` (shift through every chain of the netlists), `scripts/gated_share.py`, `scripts/flat_timing.tcl` (stall and broadcast paths across the hierarchy), `scripts/check_floorplan.tcl` and `scripts/ir_sum.py`. Each was seen to fail once on a deliberately broken input.

Weaknesses that are known and not yet answered:

- Mutants that survive without failing the bars: the sticky bit of one lane stuck at 1, the lost resets of the tile's first valid flop and of its reset retiming flop (both flushed while the reset is held with the clock running), `prdata` outside completing cycles (left unspecified), and the deferred crossbar write address against a same-cycle APB write to the same history word (not timeable from the ports).
- RTL simulation does not model two synchronizers that resolve on different edges, so the cross-reset handshake cases rest on the structure and the crossing check.
- Flat timing of the routed top misses the stall fan-out to the copies of feeder 0 and broadcast stage 1 by up to 0.375 ns.
- The tile's setup margin after routing is +0.013 ns.
- The scan shift simulation has run on placed databases only at the top.

## Building

The tools that the project needs are on the machine: OpenROAD-flow-scripts (synthesis), OpenROAD, OpenSTA, Yosys with the slang front end, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the sign-off command `signoff`, which is the project's sign-off. Only `SIGNOFF PASS` is signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the testbench and mutants at both levels, the tile flow through placement, the early sign-off runs and the floorplan check |
| `make model` | regenerates the bench cases in `tests/cases/` from the reference model |
| `make tile-place`, `make top-place` | the flow of a level up to placement, stage by stage |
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
