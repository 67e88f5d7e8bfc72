#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run_scan_shift.py
# Scan chain tracing and Verilator shift run of one level
# -----------------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent))

import netlist  # noqa: E402

PROJECT = netlist.PROJECT
SRAM_DIR = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
SRAM_LIBS = [SRAM_DIR / f"{master}_slow_1p08V_125C.lib"
             for master in ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")]

# Chains per level, as the specification numbers them
CHAINS = {"nse_tile": 2, "lisbon_nse": 16}

# Pins of the flow's scan flops (flow/scan_chains.tcl)
SCAN_DATA_PIN = "SCD"
SCAN_OUTPUT_PIN = "Q"

# Wrapper levels: clocks follow the bench clock, these inputs are held high
# (scan_en, test_mode, and the resets released), and every other input low
CLOCK_PORTS = {"clk", "pclk"}
HIGH_PORTS = {"scan_en", "test_mode", "rst_n", "presetn"}

EXTRA_CYCLES = 256


class ScanError(Exception):
    pass


def default_database(level):
    final = PROJECT / "build" / level / "final" / "final.odb"
    return final if final.is_file() else PROJECT / "build" / level / "place.odb"


# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------
def chain_links(design, net, block_chains):
    """Next elements of a chain from a net, through buffers and inverters."""
    links = []
    frontier = [(net, False)]
    seen = set()
    while frontier:
        net, inverted = frontier.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for load, pin in design.loads.get(net, []):
            if load == "port":
                if pin.startswith("scan_out["):
                    links.append(("port", pin, inverted))
                continue
            cell = design.cell(load)
            if cell is not None:
                if cell.is_flop and pin == SCAN_DATA_PIN:
                    links.append(("flop", load, inverted))
                elif cell.is_repeater:
                    frontier.append((design.net_of(load, cell.outputs[0]), inverted ^ cell.is_inverting))
            elif load.master in block_chains and pin.startswith("scan_in["):
                links.append(("block", (load, pin), inverted))
    return links


def trace_chain(design, index, block_chains):
    """Flops from scan_in[index] to scan_out[index], and whether the chain
    inverts."""
    net = design.find(f"scan_in[{index}]")
    length = 0
    inverted = False
    visited = set()
    while True:
        links = chain_links(design, net, block_chains)
        if len(links) != 1:
            names = ", ".join(f"{kind} {getattr(item, 'name', item)}" for kind, item, _ in links) or "nothing"
            raise ScanError(f"chain {index}: after {length} flops net {net} leads to {names}")
        kind, item, link_inverted = links[0]
        inverted ^= link_inverted
        if kind == "port":
            if item != f"scan_out[{index}]":
                raise ScanError(f"chain {index} ends on {item}")
            return length, inverted
        if kind == "flop":
            if item.name in visited:
                raise ScanError(f"chain {index} loops at {item.name}")
            visited.add(item.name)
            length += 1
            net = design.net_of(item, SCAN_OUTPUT_PIN)
        else:
            instance, pin = item
            block_index = int(pin[len("scan_in["):-1])
            block_length, block_inverted = block_chains[instance.master][block_index]
            length += block_length
            inverted ^= block_inverted
            net = design.net_of(instance, f"scan_out[{block_index}]")


def count_flops(design, block_flops):
    count = 0
    for instance in design.module.instances:
        cell = design.cell(instance)
        if cell is not None and cell.is_flop:
            count += 1
        count += block_flops.get(instance.master, 0)
    return count


# -----------------------------------------------------------------------------
# Generated sources
# -----------------------------------------------------------------------------
# The flow names each split tie net after its tie cell, and Verilator refuses
# a net that shares an instance's name. Such nets get a suffix in a copy.
NET_USE = re.compile(r"(?<![\w$\\])([A-Za-z_][\w$]*)(?=\s*[),;}])")


def simulation_copy(path, module, work):
    nets = {bit for instance in module.instances for bits in instance.connections.values() for bit in bits}
    clashes = {instance.name for instance in module.instances} & nets
    if not clashes:
        return path
    text = Path(path).read_text()
    text = NET_USE.sub(lambda match: match.group(1) + "_net" if match.group(1) in clashes else match.group(1), text)
    copy = work / f"{module.name}_sim.v"
    copy.write_text(text)
    return copy


def write_models(work):
    cells = work / "cells.v"
    srams = work / "srams.v"
    script = (f"read_liberty -ignore_miss_func {netlist.CELL_LIBERTY}; write_verilog -noattr {cells}; "
              f"design -reset; read_liberty -lib {' '.join(str(lib) for lib in SRAM_LIBS)}; "
              f"write_verilog -noattr -blackboxes {srams}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        raise ScanError(f"yosys could not write the cell models: {result.stderr.strip()[-400:]}")
    return cells, srams


def write_wrapper(work, module, chains):
    lines = [
        "// Generated by run_scan_shift.py",
        "module scan_dut (",
        "  input  logic clock,",
        f"  input  logic [{chains - 1}:0] scan_in,",
        f"  output logic [{chains - 1}:0] scan_out",
        ");",
        f"  {module.name} u_dut (",
    ]
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port in ("scan_in", "scan_out"):
            if len(module.bits(port)) != chains:
                raise ScanError(f"{module.name}.{port} has {len(module.bits(port))} bits for {chains} chains")
            connections.append(f".{port}({port})")
        elif direction != "input":
            connections.append(f".{port}()")
        elif port in CLOCK_PORTS:
            connections.append(f".{port}(clock)")
        elif port in HIGH_PORTS:
            connections.append(f".{port}(1'b1)")
        else:
            connections.append(f".{port}('0)")
    lines += ["    " + text + ("," if index < len(connections) - 1 else "")
              for index, text in enumerate(connections)]
    lines += ["  );", "endmodule", ""]
    path = work / "scan_dut.sv"
    path.write_text("\n".join(lines))
    return path


def write_chains(work, chains):
    lengths = ", ".join(str(length) for length, _ in chains)
    inverted = ", ".join(f"1'b{int(flag)}" for _, flag in chains)
    cycles = max(length for length, _ in chains) + EXTRA_CYCLES
    (work / "chains.svh").write_text(
        "// Generated by run_scan_shift.py\n"
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{inverted}}};\n"
        f"localparam int CYCLES = {cycles};\n")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of one level")
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("--tile", type=Path, help="tile netlist or database (default: final, else placed)")
    parser.add_argument("--top", type=Path, help="top netlist or database (default: final, else placed)")
    parser.add_argument("--work", type=Path, help="folder for generated files and the model")
    args = parser.parse_args()

    work = (args.work or PROJECT / "build" / "checks" / "scan_shift" / args.level).resolve()
    work.mkdir(parents=True, exist_ok=True)

    try:
        cells = netlist.read_liberty()

        # Tile chains
        tile_path = netlist.netlist_of(args.tile or default_database("nse_tile"), work, name="nse_tile")
        tile_module = netlist.top_module(netlist.read_verilog(tile_path), "nse_tile")
        tile_design = netlist.Design(tile_module, cells)
        if tile_design.unknown:
            raise ScanError(f"the tile holds cells without a view: {', '.join(sorted(tile_design.unknown))}")
        tile_chains = [trace_chain(tile_design, index, {}) for index in range(CHAINS["nse_tile"])]
        tile_flops = count_flops(tile_design, {})
        sources = [simulation_copy(tile_path, tile_module, work)]
        print(f"tile netlist {tile_path}")

        if args.level == "nse_tile":
            design, chains, total = tile_design, tile_chains, tile_flops
        else:
            top_path = netlist.netlist_of(args.top or default_database("lisbon_nse"), work, SRAM_LIBS, "lisbon_nse")
            print(f"top netlist  {top_path}")
            cell_models, sram_models = write_models(work)
            blocks = {"nse_tile": tile_module}
            blocks.update(netlist.read_verilog(sram_models))
            top_module = netlist.top_module(netlist.read_verilog(top_path), "lisbon_nse")
            design = netlist.Design(top_module, cells, blocks)
            if design.unknown:
                raise ScanError(f"the top holds cells without a view: {', '.join(sorted(design.unknown))}")
            chains = [trace_chain(design, index, {"nse_tile": tile_chains}) for index in range(CHAINS["lisbon_nse"])]
            total = count_flops(design, {"nse_tile": tile_flops})
            sources.append(simulation_copy(top_path, top_module, work))
    except (netlist.NetlistError, ScanError, OSError) as error:
        print(f"SCAN FAIL {error}")
        return 1

    for index, (length, inverted) in enumerate(chains):
        print(f"chain {index:2d}  {length:5d} flops{'  inverting' if inverted else ''}")
    chained = sum(length for length, _ in chains)
    print(f"{chained} of {total} flops on chains")
    if chained != total:
        print(f"SCAN FAIL {total - chained} flops are on no chain")
        return 1

    # -------------------------------------------------------------------------
    # Build and run
    # -------------------------------------------------------------------------
    if args.level == "nse_tile":
        cell_models, _ = write_models(work)
    wrapper = write_wrapper(work, design.module, len(chains))
    write_chains(work, chains)

    model = work / "obj"
    command = ["verilator", "--binary", "-j", "4", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-LATCH", "--top-module", "scan_shift_tb", "-Mdir", str(model),
               f"-I{work}", str(cell_models), str(HERE / "clock_gates.v")]
    if args.level == "lisbon_nse":
        command.append(str(sram_models))
    command += [*map(str, sources), str(wrapper), str(HERE / "scan_shift_tb.sv")]
    with open(work / "build.log", "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        print(f"SCAN FAIL verilator stopped with exit code {built.returncode} (see {work / 'build.log'})")
        return 1

    run = subprocess.run([str(model / "Vscan_shift_tb")], capture_output=True, text=True, timeout=1800)
    (work / "sim.log").write_text(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith("SCAN"):
            print(line)
    if run.returncode != 0 or "SCAN PASS" not in run.stdout:
        print(f"SCAN FAIL the shift did not pass (see {work / 'sim.log'})")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
