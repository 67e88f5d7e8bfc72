#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gated_share.py
# Share of flops clocked through a clock gate, tile and top
# -----------------------------------------------------------------------------
import argparse
import fnmatch
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import netlist

# The specification's target for the solver tile, and the top's target for
# its clk registers
MIN_GATED_SHARE_PCT = 85.0

TOP = "lisbon_nse"
TOP_CLOCK = "clk"
OWN_CLOCK_PORTS = {"pclk"}
FREE_LIST = netlist.PROJECT / "scripts" / "top_free_registers.txt"
SRAM_LIB_DIR = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
SRAM_LIBS = [SRAM_LIB_DIR / f"{master}_slow_1p08V_125C.lib"
             for master in ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")]
MACROS = re.compile(r"nse_tile|RM_IHPSG13_\w+")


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


def clock_root(design, instance, pin):
    """The clock gates between a clock pin and its root, and the root: a port
    name, or what else drives the clock there."""
    gates = []
    net = design.net_of(instance, pin)
    for _ in range(1024):
        if net is None:
            return gates, None, "unconnected"
        driver = design.driver(net)
        if driver is None:
            return gates, None, f"undriven net {net}"
        source, source_pin = driver
        if source == "port":
            return gates, source_pin, None
        cell = design.cell(source)
        if cell is None:
            return gates, None, f"{source.master} {source.name}"
        if cell.is_clock_gate and source_pin == cell.gate_output:
            gates.append(source)
            net = design.net_of(source, cell.gate_clock)
        elif cell.is_repeater:
            net = design.net_of(source, cell.inputs[0])
        else:
            return gates, None, f"{cell.name} {source.name}"
    return gates, None, "a loop of repeaters"


# -----------------------------------------------------------------------------
# Top: clk registers by module group
# -----------------------------------------------------------------------------
def group_of(name):
    """Module group of a flat instance name (g_feed[3].u_feed/x -> g_feed)."""
    if "/" not in name:
        return "(top)"
    return re.split(r"[.\[]", name.split("/", 1)[0], maxsplit=1)[0]


def register_pattern(name):
    """Bit indices and the synthesis suffix dropped, so that one pattern
    names a register of several bits."""
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def read_free_list(path):
    entries = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split(None, 1)
        if len(fields) != 2 or not fields[1].strip():
            raise netlist.NetlistError(f"{path}:{number}: a pattern needs a reason")
        entries.append((fields[0], fields[1].strip()))
    return entries


def top_share(design, module, free_list_path, show_all):
    counts = defaultdict(lambda: [0, 0])
    per_gate = Counter()
    own_clock = Counter()
    free = defaultdict(list)
    for instance in module.instances:
        cell = design.cell(instance)
        if cell is None or not cell.is_flop:
            continue
        gates, root, other = clock_root(design, instance, cell.clock_pin)
        if root in OWN_CLOCK_PORTS:
            own_clock[root] += 1
            continue
        if root is not None and root != TOP_CLOCK:
            other = f"port {root}"
        group = group_of(instance.name)
        if gates and other is None:
            counts[group][0] += 1
            per_gate[gates[0].name] += 1
        else:
            counts[group][1] += 1
            free[register_pattern(instance.name)].append((instance.name, other or f"port {root}"))

    gated = sum(count[0] for count in counts.values())
    registers = gated + sum(count[1] for count in counts.values())
    if registers == 0:
        raise netlist.NetlistError(f"{module.name} holds no {TOP_CLOCK} registers")

    print(f"{TOP_CLOCK} registers {registers}, gated {gated} behind {len(per_gate)} clock gates, "
          f"free {registers - gated}")
    for port, count in sorted(own_clock.items()):
        print(f"{port} registers {count}, on their own clock and not counted")
    print(f"  {'group':16s} {'gated':>6s} {'free':>6s} {'share':>7s}")
    for group, (group_gated, group_free) in sorted(counts.items()):
        group_share = 100.0 * group_gated / (group_gated + group_free)
        print(f"  {group:16s} {group_gated:6d} {group_free:6d} {group_share:6.1f}%")

    share = 100.0 * gated / registers
    checked = share < MIN_GATED_SHARE_PCT
    entries = read_free_list(free_list_path) if checked else []
    used = Counter()
    unlisted = []
    print("free registers" + ("" if checked else " (the list of reasons is not read at this share)"))
    for pattern, members in sorted(free.items()):
        sources = ", ".join(source for source, _ in Counter(source for _, source in members).most_common())
        reasons = set()
        for name, _ in members:
            matches = [(entry, reason) for entry, reason in entries if fnmatch.fnmatchcase(name, entry)]
            if matches:
                used[matches[0][0]] += 1
                reasons.add(matches[0][1])
            else:
                reasons.add(None)
        if None in reasons and checked:
            unlisted.append(pattern)
            note = "UNLISTED"
        else:
            note = "; ".join(sorted(reason for reason in reasons if reason))
        print(f"  {pattern:56s} {len(members):4d}  {sources:10s} {note}")
        if show_all:
            for name, source in sorted(members):
                print(f"    {name} ({source})")
    stale = [entry for entry, _ in entries if used[entry] == 0]
    for entry in stale:
        print(f"  stale list entry {entry} (matches no free register)")

    print(f"top_gated_share_pct {share:.1f}")
    if not checked:
        print(f"gated_share PASS {share:.1f}% of {TOP_CLOCK} registers against at least {MIN_GATED_SHARE_PCT:.0f}%")
        return 0
    print(f"free list    {free_list_path}, {len(entries)} patterns")
    if unlisted or stale:
        print(f"gated_share FAIL {share:.1f}% of {TOP_CLOCK} registers behind clock gates, under "
              f"{MIN_GATED_SHARE_PCT:.0f}%, with {len(unlisted)} free register patterns not listed with a reason"
              f" and {len(stale)} stale entries")
        return 1
    print(f"gated_share PASS {share:.1f}% of {TOP_CLOCK} registers, under {MIN_GATED_SHARE_PCT:.0f}% with every "
          f"free register listed with its reason")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Share of flops behind clock gates, of the tile or the top")
    parser.add_argument("netlist", type=Path, help="netlist (.v), or a placed database (.odb)")
    parser.add_argument("--top", default="nse_tile", help=f"module to count (default nse_tile; {TOP} counts "
                        f"the top's {TOP_CLOCK} registers by group)")
    parser.add_argument("--work", type=Path, default=netlist.PROJECT / "build" / "checks" / "gated_share",
                        help="folder for the netlist written from a database")
    parser.add_argument("--liberty", type=Path, default=netlist.CELL_LIBERTY)
    parser.add_argument("--list", action="store_true", help="list every flop that no gate clocks")
    parser.add_argument("--free-list", type=Path, default=FREE_LIST,
                        help="top's free registers with their reasons (default scripts/top_free_registers.txt)")
    args = parser.parse_args()

    if args.top == TOP:
        try:
            path = netlist.netlist_of(args.netlist, args.work, SRAM_LIBS, TOP)
            cells = netlist.read_liberty(args.liberty)
            module = netlist.top_module(netlist.read_verilog(path), TOP)
            design = netlist.Design(module, cells)
            unknown = sorted(master for master in design.unknown if not MACROS.fullmatch(master))
            if unknown:
                raise netlist.NetlistError(f"cells without a Liberty view: {', '.join(unknown)}")
            macros = Counter(instance.master for instance in module.instances if instance.master in design.unknown)
            print(f"netlist      {path}")
            print("macros       " + ", ".join(f"{count} {master}" for master, count in sorted(macros.items())))
            return top_share(design, module, args.free_list, args.list)
        except (netlist.NetlistError, OSError) as error:
            print(f"gated_share FAIL {error}")
            return 1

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
