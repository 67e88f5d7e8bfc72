#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# breakdown.py
# Power breakdown by clock stage, sink group and macro
# -----------------------------------------------------------------------------
import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TOLERANCE = 0.01
CLOCK_PORTS = ("clk", "pclk")

# Clock stage classes by the names that the clock flow gives its cells
STAGE_NAMES = [
    ("root and trunk", r"^clock_(root|split_\w+|arm_\d+|half_\d+|tap_\d+)_buffer$"),
    ("tile strings", r"^tile_delay_\d+_\d+_buffer_\d+$"),
    ("site branches", r"^site_(clock|delay)_buffer_"),
    ("SRAM clock buffers", r"^sram_clock_buffer_\d+$"),
    ("builder delay buffers", r"^(delaybuf_\d+_clk|register_root_delay_.*)$"),
    ("balance strings", r"^balance\d*_\d+_buffer$"),
    ("slew repair", r"^clock_slew_\d+$"),
    ("net splits", r"^split_\d+$"),
    ("clock gates", r"(^|[/.])u_cell$"),
]
TREE = "register tree"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_table(path, columns):
    if not path.is_file():
        fail(f"missing {path}")
    with open(path) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    for number, row in enumerate(rows, 2):
        if None in row.values() or None in row or any(row.get(column) in (None, "") for column in columns):
            fail(f"{path}:{number}: short or unparsed row")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity in {path}")
    return activity


def read_wire_caps(path):
    """Total capacitance of each net in the SPEF, in pF."""
    names, caps, unit = {}, {}, 1.0
    units = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}
    in_map = False
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                unit = float(fields[1]) * units[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and " " in line and line[1].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                in_map = False
                _, key, total = line.split()
                caps[names.get(key, key.replace("\\", ""))] = float(total) * unit
    if not caps:
        fail(f"no nets in {path}")
    return caps


def stage_class(name):
    for label, pattern in STAGE_NAMES:
        if re.search(pattern, name):
            return label
    if name.startswith("clkbuf_"):
        return TREE
    return "other clock drivers"


class Level:
    """One level of the hierarchy: instances, clock tree and registers."""

    def __init__(self, tables, signoff, activity=None):
        self.instances = {row["instance"]: row for row in read_table(
            tables / "instances.tsv", ["instance", "cell", "total_w", "register", "clock_driver"])}
        self.loads = read_table(tables / "clock_loads.tsv", ["driver", "net", "load", "cell", "pin"])
        self.clocked = {row["instance"]: row for row in read_table(
            tables / "register_clock.tsv", ["instance", "clock_net", "clock_only_w", "leakage_w"])}
        self.report = json.loads((signoff / "report.json").read_text())
        self.figures = self.report["figures"]
        self.activity = read_activity(activity or signoff / "activity/activity.tcl")
        self.wire = read_wire_caps(next((signoff / "parasitics").glob("typ*.spef")))

        # Driver of each clock net and parent of each clock driver
        self.net_driver = {}
        for name, row in self.instances.items():
            if row["clock_driver"] == "1":
                for net in row["output_nets"].split(","):
                    if net:
                        self.net_driver[net] = name
        self.parent = {}
        self.feeder = {}
        self.children = defaultdict(list)
        for load in self.loads:
            self.children[load["driver"]].append(load)
            self.feeder[load["load"]] = load["driver"]
            if (load["load"] in self.instances and self.instances[load["load"]]["clock_driver"] == "1"
                    and not load["driver"].startswith("port:")):
                self.parent[load["load"]] = load["driver"]

    def power(self, name):
        return float(self.instances[name]["total_w"]) * 1e3

    def ancestors(self, name):
        chain = []
        while name in self.parent and len(chain) < 256:
            name = self.parent[name]
            chain.append(name)
        return chain

    def driver_chain(self, net):
        driver = self.net_driver.get(net)
        if driver is None:
            return []
        return [driver] + self.ancestors(driver)

    def domain(self, chain, net):
        top = chain[-1] if chain else None
        feed = self.input_driver(top) if top else self.port_of_net(net)
        return feed[len("port:"):] if feed and feed.startswith("port:") else "unknown"

    def port_of_net(self, net):
        for load in self.loads:
            if load["net"] == net and load["driver"].startswith("port:"):
                return load["driver"]
        return None

    def input_driver(self, name):
        return self.feeder.get(name)

    def input_net(self, name):
        for load in self.loads:
            if load["load"] == name:
                return load["net"]
        return None

    def check_sum(self, extra_mw, label):
        total = sum(float(row["total_w"]) for row in self.instances.values()) * 1e3 + extra_mw
        figure = self.figures["power_mw"]
        error = abs(total - figure) / figure
        return total, figure, error


def tree_level(level, name):
    """Register tree stages from the tree's root or its clock gate."""
    depth = 1
    for ancestor in level.ancestors(name):
        label = stage_class(ancestor)
        if label == "clock gates":
            break
        depth += label == TREE
    return depth


def group_of(register, chain, level):
    if any(stage_class(name) == "site branches" for name in chain):
        return "Site flops on a site branch"
    head = re.split(r"[/.]", register)[0]
    if head.startswith("g_feed"):
        return "Feeders"
    if head.startswith("g_bcast"):
        return "Broadcast stages"
    if head in ("u_asm", "u_seq", "u_xbar", "u_collector") or register.startswith("u_reset_sync/"):
        return "Hub"
    if head == "u_apb":
        return "APB block, clk side"
    return re.sub(r"\[\d+\]$", "", head)


def clock_tree(level, clock_only=False):
    rows = defaultdict(lambda: {"count": 0, "cells": Counter(), "wire_pf": 0.0, "pin_pf": 0.0, "power_mw": 0.0})
    for name, row in level.instances.items():
        if row["clock_driver"] != "1":
            continue
        label = stage_class(name)
        chain = [name] + level.ancestors(name)
        domain = level.domain(chain, None)
        if label == TREE:
            gated = any(stage_class(parent) == "clock gates" for parent in chain[1:])
            label = f"{TREE}, {'gated' if gated else 'free'}, level {tree_level(level, name)}"
        if domain == "pclk":
            label = f"pclk tree ({label})"
        entry = rows[label]
        entry["count"] += 1
        entry["cells"][row["cell"]] += 1
        for net in row["output_nets"].split(","):
            entry["wire_pf"] += level.wire.get(net, 0.0)
        entry["pin_pf"] += sum(float(load["pin_cap_pf"]) for load in level.children[name])
        entry["power_mw"] += level.power(name)
    return rows


def sink_groups(level):
    """Clock pin power of each register, by sink group, gate and domain."""
    groups = defaultdict(lambda: {"count": 0, "clock_pin_mw": 0.0, "other_mw": 0.0})
    gates = defaultdict(lambda: {"count": 0, "clock_pin_mw": 0.0, "group": Counter()})
    clk = level.activity.get("clk", (0.0, 0.0))[0]
    for name, row in level.clocked.items():
        chain = level.driver_chain(row["clock_net"])
        gate = next((parent for parent in chain if stage_class(parent) == "clock gates"), None)
        domain = level.domain(chain, row["clock_net"])
        group = "pclk" if domain == "pclk" else group_of(name, chain, level)
        key = (group, "gated" if gate else "free")
        clock_pin = (float(row["clock_only_w"]) - float(row["leakage_w"])) * 1e3
        groups[key]["count"] += 1
        groups[key]["clock_pin_mw"] += clock_pin
        groups[key]["other_mw"] += level.power(name) - clock_pin
        if gate:
            gates[gate]["count"] += 1
            gates[gate]["clock_pin_mw"] += clock_pin
            gates[gate]["group"][group] += 1
    for gate, entry in gates.items():
        output = gate.rsplit("/", 1)[0] + "/u_cell.GCLK" if "/" in gate else gate + ".GCLK"
        density = level.activity.get(output.replace("/", "."), (None, None))[0]
        entry["open_share"] = density / clk if density is not None and clk else None
    return groups, gates


def rest_of_logic(level):
    parts = defaultdict(lambda: {"count": 0, "power_mw": 0.0})
    for name, row in level.instances.items():
        cell = row["cell"]
        if row["clock_driver"] == "1" or name in level.clocked:
            continue
        if cell.startswith("RM_IHPSG13") or cell == "nse_tile":
            continue
        if re.match(r"^sg13g2_(fill|decap|antenna|tie)", cell) or "hold" in name:
            label = "hold buffers" if "hold" in name else "fill, decap, ties"
        else:
            label = "combinational"
        parts[label]["count"] += 1
        parts[label]["power_mw"] += level.power(name)
    return parts


def sram_rows(level):
    rows = {}
    for name, row in level.instances.items():
        if not row["cell"].startswith("RM_IHPSG13"):
            continue
        ports = {}
        for port in ("A", "B"):
            enable = level.activity.get(f"{name.replace('/', '.')}.{port}_MEN")
            clock = level.activity.get(f"{name.replace('/', '.')}.{port}_CLK")
            if enable is not None:
                ports[port] = {"enable_duty": enable[1], "enable_toggles_per_s": enable[0],
                               "clock_toggles_per_s": clock[0] if clock else None}
        rows[name] = {"cell": row["cell"], "power_mw": level.power(name),
                      "internal_mw": float(row["internal_w"]) * 1e3,
                      "switching_mw": float(row["switching_w"]) * 1e3, "ports": ports}
    return rows


def table(title, header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)] if rows else [len(h) for h in header]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "-" * len(title), "", rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(item).ljust(w) for item, w in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule, "", ""])


def cells_text(cells):
    return ", ".join(f"{count} {cell.replace('sg13g2_', '')}" for cell, count in sorted(cells.items()))


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of the top and tile sign-off")
    parser.add_argument("--top-tables", type=Path, required=True)
    parser.add_argument("--top-signoff", type=Path, required=True)
    parser.add_argument("--tile-tables", type=Path, required=True)
    parser.add_argument("--tile-signoff", type=Path, required=True)
    parser.add_argument("--activity", type=Path, help="the activity file that the tables were made with")
    parser.add_argument("--power-mw", type=float, help="the figure to sum to, when it is not sign-off's")
    parser.add_argument("--tile-mw", type=float, help="each tile's figure, when it is not its sign-off run's")
    parser.add_argument("--label", default="")
    parser.add_argument("--out", type=Path, required=True)
    options = parser.parse_args()

    top = Level(options.top_tables, options.top_signoff, options.activity)
    tile = Level(options.tile_tables, options.tile_signoff)
    tiles = sum(1 for row in top.instances.values() if row["cell"] == "nse_tile")
    tile_mw = options.tile_mw if options.tile_mw is not None else tile.figures["power_mw"]
    own_figure = options.power_mw is not None
    if own_figure:
        top.figures = {**top.figures, "power_mw": options.power_mw}

    tree = clock_tree(top)
    groups, gates = sink_groups(top)
    logic = rest_of_logic(top)
    srams = sram_rows(top)
    tile_tree = clock_tree(tile)
    tile_groups, tile_gates = sink_groups(tile)
    tile_logic = rest_of_logic(tile)

    # Parts of the top, each instance once
    parts = {
        "top clock tree": sum(entry["power_mw"] for entry in tree.values()),
        "top registers, clock pins": sum(entry["clock_pin_mw"] for entry in groups.values()),
        "top registers, other": sum(entry["other_mw"] for entry in groups.values()),
        "top combinational and hold": sum(entry["power_mw"] for entry in logic.values()),
        "SRAMs": sum(entry["power_mw"] for entry in srams.values()),
        f"tiles ({tiles} at their run's figure)": tiles * tile_mw,
    }
    total = sum(parts.values())
    figure = top.figures["power_mw"]
    error = abs(total - figure) / figure
    tile_parts = {
        "tile clock tree": sum(entry["power_mw"] for entry in tile_tree.values()),
        "tile registers, clock pins": sum(entry["clock_pin_mw"] for entry in tile_groups.values()),
        "tile registers, other": sum(entry["other_mw"] for entry in tile_groups.values()),
        "tile combinational and other": sum(entry["power_mw"] for entry in tile_logic.values()),
    }
    tile_total = sum(tile_parts.values())
    tile_error = abs(tile_total - tile_mw) / tile_mw

    # Tables
    text = [f"Power breakdown{', ' + options.label if options.label else ''}\n" + "=" * 40 + "\n\n"]
    text.append(table("Top level and tiles", ["Part", "mW", "Share"],
                      [[name, f"{value:.3f}", f"{100 * value / figure:.1f}%"] for name, value in parts.items()]
                      + [["sum of parts", f"{total:.3f}", f"{100 * total / figure:.1f}%"]]
                      + ([["own figure", f"{figure:.3f}", f"error {100 * error:.2f}%"]] if own_figure else
                         [["sign-off power_mw", f"{figure:.3f}", f"error {100 * error:.2f}%"],
                          ["sign-off clock_power_mw", f"{top.figures['clock_power_mw']:.3f}", ""]])))
    text.append(table("Clock tree of the top", ["Stage class", "Count", "Cells", "Wire pF", "Pin pF", "mW"],
                      [[label, entry["count"], cells_text(entry["cells"]), f"{entry['wire_pf']:.3f}",
                        f"{entry['pin_pf']:.3f}", f"{entry['power_mw']:.3f}"]
                       for label, entry in sorted(tree.items())]))
    text.append(table("Top registers by sink group", ["Group", "Clock", "Registers", "Clock pin mW", "Other mW"],
                      [[group, kind, entry["count"], f"{entry['clock_pin_mw']:.3f}", f"{entry['other_mw']:.3f}"]
                       for (group, kind), entry in sorted(groups.items())]))
    text.append(table("Clock gates of the top", ["Gate", "Group", "Registers", "Clock pin mW", "Open share"],
                      [[gate, entry["group"].most_common(1)[0][0], entry["count"], f"{entry['clock_pin_mw']:.3f}",
                        "n/a" if entry["open_share"] is None else f"{100 * entry['open_share']:.1f}%"]
                       for gate, entry in sorted(gates.items())]))
    text.append(table("Rest of the top's logic", ["Part", "Count", "mW"],
                      [[label, entry["count"], f"{entry['power_mw']:.3f}"] for label, entry in sorted(logic.items())]))
    text.append(table("SRAMs", ["Instance", "Cell", "mW", "Port A enable duty", "Port B enable duty"],
                      [[name, entry["cell"].replace("RM_IHPSG13_", ""), f"{entry['power_mw']:.3f}"]
                       + [f"{entry['ports'][port]['enable_duty']:.3f}" if port in entry["ports"] else "-"
                          for port in ("A", "B")] for name, entry in sorted(srams.items())]))
    text.append(table("One tile", ["Part", "mW"],
                      [[name, f"{value:.4f}"] for name, value in tile_parts.items()]
                      + [["sum of parts", f"{tile_total:.4f}"], ["tile power_mw", f"{tile_mw:.4f}"]]))
    text.append(table("Clock tree of the tile", ["Stage class", "Count", "Cells", "Wire pF", "Pin pF", "mW"],
                      [[label, entry["count"], cells_text(entry["cells"]), f"{entry['wire_pf']:.3f}",
                        f"{entry['pin_pf']:.3f}", f"{entry['power_mw']:.4f}"]
                       for label, entry in sorted(tile_tree.items())]))
    text.append(table("Tile registers", ["Group", "Clock", "Registers", "Clock pin mW", "Other mW"],
                      [[group, kind, entry["count"], f"{entry['clock_pin_mw']:.4f}", f"{entry['other_mw']:.4f}"]
                       for (group, kind), entry in sorted(tile_groups.items())]))

    options.out.mkdir(parents=True, exist_ok=True)
    (options.out / "breakdown.rst").write_text("".join(text))
    figures = {
        "label": options.label, "power_mw": figure, "clock_power_mw": None if own_figure else top.figures["clock_power_mw"],
        "sum_mw": total, "error": error, "parts_mw": parts,
        "clock_tree": {label: {**entry, "cells": dict(entry["cells"])} for label, entry in tree.items()},
        "sink_groups": {f"{group} / {kind}": entry for (group, kind), entry in groups.items()},
        "gates": {gate: {**entry, "group": dict(entry["group"])} for gate, entry in gates.items()},
        "logic": logic, "srams": srams,
        "tile": {"power_mw": tile_mw, "parts_mw": tile_parts, "sum_mw": tile_total, "error": tile_error,
                 "clock_tree": {label: {**entry, "cells": dict(entry["cells"])} for label, entry in tile_tree.items()},
                 "registers": {f"{group} / {kind}": entry for (group, kind), entry in tile_groups.items()},
                 "gates": {gate: {**entry, "group": dict(entry["group"])} for gate, entry in tile_gates.items()}},
    }
    (options.out / "breakdown.json").write_text(json.dumps(figures, indent=2) + "\n")
    reference = "the own figure" if own_figure else "sign-off"
    print(f"top: parts {total:.3f} mW against {reference} {figure:.3f} mW ({100 * error:.2f}%)")
    print(f"tile: parts {tile_total:.4f} mW against {reference} {tile_mw:.4f} mW ({100 * tile_error:.2f}%)")
    if error > TOLERANCE or tile_error > TOLERANCE:
        fail(f"parts differ from sign-off by more than {100 * TOLERANCE:.0f}%")
    print(f"PASS breakdown sums to {reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
