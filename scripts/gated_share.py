#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gated_share.py
# Share of tile flops clocked through a clock gate
# -----------------------------------------------------------------------------
import argparse
import sys
from collections import Counter
from pathlib import Path

import netlist

# The specification's target for the solver tile
MIN_GATED_SHARE_PCT = 85.0


def clock_source(design, instance, pin):
    """The clock gate behind a clock pin, through repeaters, or what else
    drives the clock there."""
    net = design.net_of(instance, pin)
    for _ in range(256):
        if net is None:
            return None, "unconnected"
        driver = design.driver(net)
        if driver is None:
            return None, f"undriven net {net}"
        source, source_pin = driver
        if source == "port":
            return None, f"port {source_pin}"
        cell = design.cell(source)
        if cell is None:
            return None, f"{source.master} {source.name}"
        if cell.is_clock_gate and source_pin == cell.gate_output:
            return source, None
        if not cell.is_repeater:
            return None, f"{cell.name} {source.name}"
        net = design.net_of(source, cell.inputs[0])
    return None, "a loop of repeaters"


def main():
    parser = argparse.ArgumentParser(description="Share of the tile's flops behind clock gates")
    parser.add_argument("netlist", type=Path, help="tile netlist (.v), or a placed database (.odb)")
    parser.add_argument("--top", default="nse_tile", help="module to count (default nse_tile)")
    parser.add_argument("--work", type=Path, default=netlist.PROJECT / "build" / "checks" / "gated_share",
                        help="folder for the netlist written from a database")
    parser.add_argument("--liberty", type=Path, default=netlist.CELL_LIBERTY)
    parser.add_argument("--list", action="store_true", help="list every flop that no gate clocks")
    args = parser.parse_args()

    try:
        path = netlist.netlist_of(args.netlist, args.work)
        cells = netlist.read_liberty(args.liberty)
        module = netlist.top_module(netlist.read_verilog(path), args.top)
        design = netlist.Design(module, cells)
    except (netlist.NetlistError, OSError) as error:
        print(f"gated_share FAIL {error}")
        return 1
    if design.unknown:
        print(f"gated_share FAIL cells without a Liberty view (or submodules): {', '.join(sorted(design.unknown))}")
        return 1

    # -------------------------------------------------------------------------
    # Flops and their clock sources
    # -------------------------------------------------------------------------
    flops = 0
    gated = 0
    per_gate = Counter()
    free = Counter()
    free_flops = []
    for instance in module.instances:
        cell = design.cell(instance)
        if not cell.is_flop:
            continue
        flops += 1
        try:
            gate, other = clock_source(design, instance, cell.clock_pin)
        except netlist.NetlistError as error:
            print(f"gated_share FAIL {instance.name}: {error}")
            return 1
        if gate is not None:
            gated += 1
            per_gate[gate.name] += 1
        else:
            free[other] += 1
            free_flops.append((instance.name, other))

    if flops == 0:
        print(f"gated_share FAIL {path} holds no flops")
        return 1

    # -------------------------------------------------------------------------
    # Report
    # -------------------------------------------------------------------------
    share = 100.0 * gated / flops
    print(f"netlist      {path}")
    print(f"flops        {flops}")
    print(f"gated flops  {gated}, behind {len(per_gate)} clock gates")
    print(f"free flops   {flops - gated}")
    for gate, count in sorted(per_gate.items()):
        print(f"  gate {gate:60s} {count:5d}")
    for source, count in free.most_common():
        print(f"  clocked by {source:54s} {count:5d}")
    if args.list:
        for name, source in sorted(free_flops):
            print(f"  free {name} ({source})")

    print(f"gated_share_pct {share:.1f}")
    if share < MIN_GATED_SHARE_PCT:
        print(f"gated_share FAIL {share:.1f}% of tile flops behind clock gates, under {MIN_GATED_SHARE_PCT:.0f}%")
        return 1
    print(f"gated_share PASS {share:.1f}% against at least {MIN_GATED_SHARE_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
