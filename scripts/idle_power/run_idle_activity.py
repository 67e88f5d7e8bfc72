#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run_idle_activity.py
# Idle point activity of the final netlists
# -----------------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent))
sys.path.insert(0, str(HERE.parent / "scan_shift"))

import netlist  # noqa: E402
import run_scan_shift  # noqa: E402

PROJECT = netlist.PROJECT
SRAM_VERILOG = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
SRAM_MASTERS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# Bench figures, handed to idle_tb.sv as parameters
CLK_PERIOD_NS = 7.14
PCLK_PERIOD_NS = 20.0
RESET_CYCLES = 20
SETTLE_CYCLES = 100
WINDOW_CYCLES = 2000

TILES = 6
TILE_SCOPE = "g_tile[{}].u_tile"
BENCH_SCOPE = ("idle_tb", "dut")
SEED = 1


class IdleError(Exception):
    pass


REPORT = []


def say(text):
    print(text)
    REPORT.append(text)


def default_netlist(level):
    signed = PROJECT / "build" / "signoff" / level / "layout" / "final.v"
    return signed if signed.is_file() else PROJECT / "build" / level / "final" / "final.v"


# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------
# A module with tracing off leaves its instances' pins out of the dump as
# well, so only the memories' behavioural cores are left out. Their wrappers
# and the cells stay, and the pins are read from each instance's scope.
def write_config(work):
    lines = ["`verilator_config"]
    lines += [f'tracing_off -file "{SRAM_VERILOG / core}"' for core in SRAM_CORES]
    path = work / "idle.vlt"
    path.write_text("\n".join(lines) + "\n")
    return path


def build(work, sources, threads):
    model = work / "obj"
    parameters = [f"-GCLK_PERIOD={CLK_PERIOD_NS}", f"-GPCLK_PERIOD={PCLK_PERIOD_NS}",
                  f"-GRESET_CYCLES={RESET_CYCLES}", f"-GSETTLE_CYCLES={SETTLE_CYCLES}",
                  f"-GWINDOW_CYCLES={WINDOW_CYCLES}"]
    command = ["verilator", "--binary", "-j", str(threads), "--timing", "--timescale", "1ns/1ps",
               "--trace", "--trace-underscore", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "-Wno-LATCH", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", "idle_tb", "-Mdir", str(model),
               *parameters, *map(str, sources), str(HERE / "idle_tb.sv")]
    with open(work / "build.log", "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work)
    binary = model / "Vidle_tb"
    if built.returncode != 0 or not binary.is_file():
        raise IdleError(f"verilator stopped with exit code {built.returncode} (see {work / 'build.log'})")
    return binary


def simulate(work, binary):
    vcd = work / "idle.vcd"
    vcd.unlink(missing_ok=True)
    run = subprocess.run([str(binary), f"+verilator+seed+{SEED}", "+verilator+rand+reset+2"], cwd=work,
                         capture_output=True, text=True, timeout=1800)
    (work / "sim.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        raise IdleError(f"the simulation stopped with exit code {run.returncode} (see {work / 'sim.log'})")
    return run.stdout, vcd


def window_of(log):
    errors = [line for line in log.splitlines() if line.startswith("IDLE ERROR")]
    if errors:
        raise IdleError(errors[0][len("IDLE ERROR "):])
    opened = re.search(r"^IDLE window opens at ([\d.]+) ns", log, re.MULTILINE)
    closed = re.search(r"^IDLE window closes at ([\d.]+) ns", log, re.MULTILINE)
    if not opened or not closed:
        raise IdleError("the simulation log holds no window")
    return round(float(opened.group(1)) * 1000), round(float(closed.group(1)) * 1000)


# -----------------------------------------------------------------------------
# Dump
# -----------------------------------------------------------------------------
class Signal:
    def __init__(self, width):
        self.width = width
        self.value = None
        self.since = 0
        self.toggles = [0] * width
        self.high = [0] * width


class Dump:
    """Toggles and high time per bit of every traced signal over one window
    of the dump, in picoseconds."""

    def __init__(self, path, opened, closed):
        self.opened = opened
        self.closed = closed
        self.scopes = {}
        self.signals = {}
        self.first_time = None
        self.read(path)

    def read(self, path):
        scope = []
        time = None
        with open(path) as text:
            for line in text:
                if line.startswith("$enddefinitions"):
                    break
                words = line.split()
                if not words:
                    continue
                if words[0] == "$timescale" and words[1] != "1ps":
                    raise IdleError(f"dump timescale {words[1]}, expected 1ps")
                elif words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    width, code, name = int(words[2]), words[3], words[4]
                    span = None
                    if len(words) > 6 and words[5].startswith("["):
                        bounds = words[5].strip("[]").split(":")
                        span = (int(bounds[0]), int(bounds[-1]))
                    self.scopes.setdefault(tuple(scope), {})[name] = (code, width, span)
                    self.signals.setdefault(code, Signal(width))
            for line in text:
                head = line[0] if line else ""
                if head == "#":
                    time = int(line[1:])
                    if self.first_time is None:
                        self.first_time = time
                    if time > self.closed:
                        break
                elif head in "01xzXZ":
                    self.change(line[1:].strip(), head, time)
                elif head in "bB":
                    bits, code = line[1:].split()
                    self.change(code, bits, time)
                elif head in "rR$" or line.strip() == "":
                    continue
                else:
                    raise IdleError(f"unread dump line {line.strip()!r}")
        if self.first_time != self.opened:
            raise IdleError(f"the dump starts at {self.first_time} ps, the window at {self.opened} ps")
        for signal in self.signals.values():
            self.settle(signal, None, self.closed)
        if time is None or time < self.closed:
            raise IdleError(f"the dump ends at {time} ps, before the window closes at {self.closed} ps")

    def change(self, code, bits, time):
        signal = self.signals.get(code)
        if signal is None:
            raise IdleError(f"dump value for undeclared signal {code}")
        bits = bits.lower()
        if len(bits) < signal.width:
            bits = ("0" if bits[0] == "1" else bits[0]) * (signal.width - len(bits)) + bits
        self.settle(signal, bits[-signal.width:], time)

    def settle(self, signal, bits, time):
        old = signal.value
        if old is not None:
            for index in range(signal.width):
                if old[index] == "1":
                    signal.high[index] += time - signal.since
        if old is not None and bits is not None and time > self.opened:
            for index in range(signal.width):
                if old[index] != bits[index]:
                    signal.toggles[index] += 1
        signal.since = time
        if bits is not None:
            signal.value = bits

    def lookup(self, scope, bit):
        """Toggles and high time of one bit of a net or pin in a scope."""
        variables = self.scopes.get(scope)
        if variables is None:
            return None
        found = variables.get(bit)
        index = 0
        if found is None:
            match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
            if not match or match.group(1) not in variables:
                return None
            found = variables[match.group(1)]
            span = found[2]
            if span is None:
                return None
            position = int(match.group(2))
            msb, lsb = span
            if not min(msb, lsb) <= position <= max(msb, lsb):
                return None
            index = msb - position if msb >= lsb else position - msb
        elif found[1] != 1:
            return None
        code, width, _ = found
        signal = self.signals[code]
        if signal.value is None or "x" in signal.value[index] or "z" in signal.value[index]:
            return None
        return signal.toggles[index], signal.high[index]


# -----------------------------------------------------------------------------
# Activity per level
# -----------------------------------------------------------------------------
def level_activity(dump, scope, design):
    """Activity of every port bit and every connected pin of one netlist
    module, the names that the dump does not show, and the net counts."""
    module = design.module
    activity = {}
    missing = []
    nets = set()
    for bit, _ in module.port_bits():
        nets.add(bit)
        found = dump.lookup(scope, bit)
        if found is None:
            missing.append(f"port {bit}")
        else:
            activity[bit] = found
    for instance in module.instances:
        for pin, bit in design.pin_bits(instance):
            if design.direction(instance, pin) is None:
                missing.append(f"pin {instance.name}/{pin} of {instance.master} (no direction)")
                continue
            found = dump.lookup(scope + (instance.name,), pin)
            if found is None:
                missing.append(f"pin {instance.name}/{pin}")
            else:
                activity[f"{instance.name}/{pin}"] = found
            if not netlist.is_constant(bit):
                nets.add(bit)
    toggling = 0
    for bit in sorted(nets):
        found = dump.lookup(scope, bit)
        if found is None:
            missing.append(f"net {bit}")
        elif found[0] > 0:
            toggling += 1
    return activity, missing, len(nets), toggling


def tcl_key(name):
    name = name.replace("/", ".")
    return re.sub(r'([\[\]$\\"{}])', r"\\\1", name)


def write_activity(path, activity, window_ps, source):
    seconds = window_ps * 1e-12
    lines = [f"# Idle point activity of {source}",
             f"# Written by scripts/idle_power/run_idle_activity.py over {window_ps / 1000:.3f} ns",
             "# Each entry holds transitions per second and the share of time at 1.",
             "namespace eval ::so {}"]
    for name in sorted(activity, key=lambda item: ("/" in item, item)):
        toggles, high = activity[name]
        lines.append(f'set "::so::activity({tcl_key(name)})" {{{toggles / seconds:.6g} {high / window_ps:.6g}}}')
    lines += [
        "",
        "# Annotation of every pin and input port named above",
        "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity \\",
        "                               [get_ports *] sta::set_power_input_port_activity] {",
        "    foreach object $objects {",
        "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
        "        if {[info exists ::so::activity($name)]} {",
        "            $setter $object {*}$::so::activity($name)",
        "        }",
        "    }",
        "}",
        ""]
    path.write_text("\n".join(lines))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Idle point activity of the top and tile final netlists")
    parser.add_argument("--top", type=Path, default=default_netlist("lisbon_nse"), help="top netlist (.v)")
    parser.add_argument("--tile", type=Path, default=default_netlist("nse_tile"), help="tile netlist (.v)")
    parser.add_argument("--out", type=Path, default=PROJECT / "build" / "idle_power",
                        help="folder for the model, the dump and the activity files")
    parser.add_argument("--threads", type=int, default=3, help="threads of the model build")
    parser.add_argument("--dump", type=Path, help="read this dump and sim.log beside it, without a build or run")
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        cells = netlist.read_liberty()
        tile_module = netlist.top_module(netlist.read_verilog(args.tile), "nse_tile")
        tile_design = netlist.Design(tile_module, cells)
        if tile_design.unknown:
            raise IdleError(f"the tile holds cells without a view: {', '.join(sorted(tile_design.unknown))}")
        cell_models, sram_models = run_scan_shift.write_models(out)
        blocks = {"nse_tile": tile_module}
        blocks.update(netlist.read_verilog(sram_models))
        top_module = netlist.top_module(netlist.read_verilog(args.top), "lisbon_nse")
        top_design = netlist.Design(top_module, cells, blocks)
        if top_design.unknown:
            raise IdleError(f"the top holds cells without a view: {', '.join(sorted(top_design.unknown))}")
        tiles = sorted(instance.name for instance in top_module.instances if instance.master == "nse_tile")
        if tiles != sorted(TILE_SCOPE.format(index) for index in range(TILES)):
            raise IdleError(f"the top holds tiles {', '.join(tiles)}")
        say(f"top netlist  {args.top}")
        say(f"tile netlist {args.tile}")

        # ---------------------------------------------------------------------
        # Model and run
        # ---------------------------------------------------------------------
        if args.dump is None:
            sources = [write_config(out), cell_models, HERE.parent / "scan_shift" / "clock_gates.v"]
            sources += [SRAM_VERILOG / f"{master}.v" for master in SRAM_MASTERS]
            sources += [SRAM_VERILOG / core for core in SRAM_CORES]
            sources.append(run_scan_shift.simulation_copy(args.tile, tile_module, out))
            sources.append(run_scan_shift.simulation_copy(args.top, top_module, out))
            version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
            say(f"simulator    {version}")
            binary = build(out, sources, args.threads)
            log, dump_path = simulate(out, binary)
        else:
            dump_path = args.dump.resolve()
            log = (dump_path.parent / "sim.log").read_text()
        opened, closed = window_of(log)
        if not dump_path.is_file():
            raise IdleError(f"no dump at {dump_path}")

        # ---------------------------------------------------------------------
        # Window and clocks
        # ---------------------------------------------------------------------
        dump = Dump(dump_path, opened, closed)
        window = closed - opened
        expected = round(WINDOW_CYCLES * CLK_PERIOD_NS * 1000)
        if window != expected:
            raise IdleError(f"window of {window} ps, expected {WINDOW_CYCLES} clk cycles of {expected} ps")
        clock = dump.lookup(BENCH_SCOPE, "clk")
        pclock = dump.lookup(BENCH_SCOPE, "pclk")
        if clock is None or pclock is None:
            raise IdleError("the dump holds no clk or pclk at the design's ports")
        if clock[0] != 2 * WINDOW_CYCLES:
            raise IdleError(f"clk made {clock[0]} transitions in the window, expected {2 * WINDOW_CYCLES}")
        pclk_expected = 2 * window / (PCLK_PERIOD_NS * 1000)
        if abs(pclock[0] - pclk_expected) > 1:
            raise IdleError(f"pclk made {pclock[0]} transitions in the window, expected {pclk_expected:.0f}")
        for reset in ("rst_n", "presetn"):
            found = dump.lookup(BENCH_SCOPE, reset)
            if found is None or found[0] != 0 or found[1] != window:
                raise IdleError(f"{reset} is not held high through the window")
        say(f"window       {window / 1000:.3f} ns from {opened / 1000:.3f} ns, {clock[0] // 2} clk cycles, "
              f"{pclock[0] / 2:.1f} pclk cycles")

        # ---------------------------------------------------------------------
        # Activity files
        # ---------------------------------------------------------------------
        failed = []
        top_activity, missing, total, active = level_activity(dump, BENCH_SCOPE, top_design)
        failed += [f"lisbon_nse {item}" for item in missing]
        say(f"lisbon_nse   {len(top_activity)} pins and ports, {total} nets, {active} nets toggling, "
              f"{len(missing)} without a value")
        write_activity(out / "lisbon_nse.activity.tcl", top_activity, window, f"lisbon_nse ({args.top})")

        tile_activity = []
        for index in range(TILES):
            scope = BENCH_SCOPE + (TILE_SCOPE.format(index),)
            activity, missing, total, active = level_activity(dump, scope, tile_design)
            failed += [f"{TILE_SCOPE.format(index)} {item}" for item in missing]
            say(f"tile {index}       {len(activity)} pins and ports, {total} nets, {active} nets toggling, "
                  f"{len(missing)} without a value")
            write_activity(out / f"nse_tile_{index}.activity.tcl", activity, window,
                           f"nse_tile as {TILE_SCOPE.format(index)} ({args.tile})")
            tile_activity.append(activity)
        for index in range(1, TILES):
            toggles = sum(1 for name, value in tile_activity[index].items()
                          if tile_activity[0].get(name, (None,))[0] != value[0])
            levels = sum(1 for name, value in tile_activity[index].items() if tile_activity[0].get(name) != value)
            say(f"tile {index}       against tile 0: {toggles} entries differ in transitions, {levels} in all")

        if failed:
            for item in failed[:20]:
                say(f"  no value: {item}")
            raise IdleError(f"{len(failed)} ports, pins or nets have no value in the dump")
    except (netlist.NetlistError, run_scan_shift.ScanError, IdleError, OSError, subprocess.SubprocessError) as error:
        say(f"IDLE FAIL {error}")
        (out / "summary.txt").write_text("\n".join(REPORT) + "\n")
        return 1

    say(f"activity     {out}")
    say(f"IDLE PASS {WINDOW_CYCLES} clk cycles")
    (out / "summary.txt").write_text("\n".join(REPORT) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
