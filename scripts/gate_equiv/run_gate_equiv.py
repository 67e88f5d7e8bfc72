#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run_gate_equiv.py
# Gated modules proven equal to release 1.3
# -----------------------------------------------------------------------------
import argparse
import json
import os
import re
import shutil
from concurrent.futures import ThreadPoolExecutor
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
PROJECT = HERE.parents[1]
RELEASE = "0a5f65b"

STUB = """(* blackbox *)
module nse_clock_gate (input clk, input enable, input test_enable, output gated_clk);
endmodule
"""

# Module under proof and the sources it elaborates, in read order
COMMON = ["nse_pkg.sv", "nse_sync.sv", "nse_reset_sync.sv"]
MODULES = {
    "nse_reg_bank":   COMMON + ["nse_reg_bank.sv"],
    "nse_apb_regs":   COMMON + ["nse_apb_slave.sv", "nse_reg_bank.sv", "nse_apb_regs.sv"],
    "nse_wave_xbar":  COMMON + ["nse_wave_xbar.sv"],
    "nse_collector":  COMMON + ["nse_collector.sv"],
    "nse_sequencer":  COMMON + ["nse_sequencer.sv"],
    "nse_feeder":     COMMON + ["nse_feeder.sv"],
    "lisbon_nse":     COMMON + ["nse_coef_ram.sv", "nse_hist_ram.sv", "nse_lane.sv", "nse_tile_ctrl.sv",
                                "nse_tile.sv", "nse_apb_slave.sv", "nse_reg_bank.sv", "nse_apb_regs.sv",
                                "nse_sequencer.sv", "nse_assembler.sv", "nse_bcast_stage.sv", "nse_feeder.sv",
                                "nse_collector.sv", "nse_wave_xbar.sv", "lisbon_nse.sv"],
}

# The top is proven on its own logic and wiring. Its submodules are black
# boxes whose pins become shared ports of both sides, because the changed
# ones are proven above and the others are the same source in both releases.
SRAM_MACROS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
BOXES = {"lisbon_nse": ["nse_reset_sync", "nse_apb_regs", "nse_sequencer", "nse_assembler",
                        "nse_bcast_stage", "nse_feeder", "nse_coef_ram", "nse_tile", "nse_collector",
                        "nse_wave_xbar", "nse_hist_ram"]}

# Held low in the proof, because scan shift is not a function of the design
TIED = ["scan_en=0"]

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
         "$dffsr", "$dffsre"}

SBY_CONFIG = """[options]
mode prove
depth {depth}

[engines]
smtbmc z3

[script]
read_rtlil pair.il
read_verilog -formal equiv_top.sv
prep -top equiv_top

[files]
pair.il
equiv_top.sv
"""


class RunError(Exception):
    pass


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise RunError(f"{command[0]} timed out after {timeout} s (log {log})")
        except OSError as error:
            raise RunError(f"{command[0]} did not start: {error}")
    return result.returncode


def release_sources(files, folder):
    folder.mkdir(parents=True, exist_ok=True)
    for name in files:
        try:
            text = subprocess.run(["git", "-C", str(PROJECT), "show", f"{RELEASE}:rtl/{name}"],
                                  check=True, capture_output=True, text=True).stdout
        except (subprocess.CalledProcessError, OSError) as error:
            detail = getattr(error, "stderr", "") or str(error)
            raise RunError(f"release {RELEASE} source rtl/{name} unavailable: {detail.strip()}")
        (folder / name).write_text(text)
    return [folder / name for name in files]


def netlist(top, sources, folder, yosys):
    folder.mkdir(parents=True, exist_ok=True)
    stub = folder / "nse_clock_gate_stub.v"
    stub.write_text(STUB)
    flat = folder / f"{top}_flat.json"
    model = folder / f"{top}.json"
    # The wrapper's own source would replace the stub
    sources = [s for s in sources if s.name != "nse_clock_gate.sv"]
    boxes = "".join(f" --blackboxed-module {m}" for m in BOXES.get(top, []))
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    libraries = "".join(f"read_liberty -lib {kit / (m + '_typ_1p20V_25C.lib')}; " for m in SRAM_MACROS)
    script = (f"{libraries}read_verilog -sv {stub}; "
              f"read_slang {' '.join(str(s) for s in sources)} --top {top}{boxes}; "
              f"hierarchy -top {top}; proc; flatten; opt_clean; write_json {flat}")
    if run([yosys, "-q", "-p", script], folder / "yosys.log") != 0 or not flat.exists():
        raise RunError(f"yosys could not read {top} (log {folder / 'yosys.log'})")
    command = [sys.executable, str(HERE / "gate_model.py"), str(flat), str(model), "--top", top]
    for tie in TIED:
        command += ["--tie", tie]
    if top in BOXES:
        command.append("--cut-boxes")
    if run(command, folder / "gate_model.log") != 0:
        raise RunError((folder / "gate_model.log").read_text().strip())
    return model, (folder / "gate_model.log").read_text().strip()


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def register_bits(module):
    bits = set()
    for cell in module["cells"].values():
        if cell["type"] in FLOPS:
            bits.update(b for b in cell["connections"]["Q"] if isinstance(b, int))
    return bits


def miter(pair, folder):
    """Both designs side by side with every register exposed. Registers of
    equal name start equal, and every output and register must stay equal."""
    gold = pair["modules"]["gold"]
    gate = pair["modules"]["gate"]
    gold_ports = gold["ports"]
    gate_ports = gate["ports"]
    inputs = [n for n, p in gold_ports.items() if p["direction"] == "input"]
    gate_inputs = [n for n, p in gate_ports.items() if p["direction"] == "input"]
    if sorted(inputs) != sorted(gate_inputs):
        raise RunError(f"inputs differ: {sorted(set(inputs) ^ set(gate_inputs))}")
    outputs = [n for n, p in gold_ports.items() if p["direction"] == "output"]
    unmatched = sorted(set(outputs) ^ {n for n, p in gate_ports.items() if p["direction"] == "output"})
    outputs = [n for n in outputs if n in gate_ports]
    for name in outputs:
        if len(gold_ports[name]["bits"]) != len(gate_ports[name]["bits"]):
            raise RunError(f"output or register {name} differs in width")
    gold_registers = register_bits(gold)
    gate_registers = register_bits(gate)

    lines = ["module equiv_top ("]
    lines.append(",\n".join(f"  input [{len(gold_ports[n]['bits']) - 1}:0] {verilog_name('in_' + n)}"
                            for n in inputs))
    lines.append(");")
    for name in outputs:
        width = len(gold_ports[name]["bits"])
        for side in ("gold", "gate"):
            lines.append(f"  wire [{width - 1}:0] {verilog_name(side + '_' + name)};")
    for side in ("gold", "gate"):
        pins = [f".{verilog_name(n)}({verilog_name('in_' + n)})" for n in inputs]
        pins += [f".{verilog_name(n)}({verilog_name(side + '_' + n)})" for n in outputs]
        lines.append(f"  {side} u_{side} (" + ", ".join(pins) + ");")
    starts = 0
    for name in outputs:
        gold_name = verilog_name("gold_" + name)
        gate_name = verilog_name("gate_" + name)
        for index, (a, b) in enumerate(zip(gold_ports[name]["bits"], gate_ports[name]["bits"])):
            if a in gold_registers and b in gate_registers:
                lines.append(f"  always @* if ($initstate) assume ({gold_name}[{index}] == {gate_name}[{index}]);")
                starts += 1
        lines.append(f"  always @* assert ({gold_name} == {gate_name});")
    lines.append("endmodule")
    (folder / "equiv_top.sv").write_text("\n".join(lines) + "\n")
    return len(outputs), starts, unmatched


def prove(top, gate_sources, work, args):
    folder = work / top
    if folder.exists():
        shutil.rmtree(folder)
    gold, gold_note = netlist(top, release_sources(MODULES[top], folder / "release"),
                              folder / "gold", args.yosys)
    gate, gate_note = netlist(top, gate_sources, folder / "gate", args.yosys)

    # Registers become outputs named after them
    script = (f"read_json {gold}; rename {top} gold; read_json {gate}; rename {top} gate; "
              f"expose -dff gold gate; write_json {folder / 'pair.json'}; write_rtlil {folder / 'pair.il'}")
    if run([args.yosys, "-q", "-p", script], folder / "pair.log") != 0:
        raise RunError(f"yosys could not pair {top} (log {folder / 'pair.log'})")
    with open(folder / "pair.json") as handle:
        checked, starts, unmatched = miter(json.load(handle), folder)

    (folder / "equiv.sby").write_text(SBY_CONFIG.format(depth=args.depth))
    code = run([args.sby, "-f", "equiv.sby"], folder / "sby.log", cwd=folder, timeout=args.timeout)
    log = (folder / "sby.log").read_text()
    proved = code == 0 and "successful proof by k-induction" in log and "DONE (PASS" in log
    counterexample = "BMC failed!" in log
    failed = sorted(set(re.findall(r"failed assertion \S+ at \S*equiv_top\.sv:(\d+)", log)))
    lines = (folder / "equiv_top.sv").read_text().split("\n")
    failed = [re.sub(r"^\s*always @\* assert \(\\?gold_(\S+) ?==.*", r"\1", lines[int(n) - 1])
              for n in failed if int(n) <= len(lines)]
    note = (f"{checked} outputs and registers, {starts} register bits started equal; "
            f"release 1.3 {gold_note.split(': ', 1)[-1]}; now {gate_note.split(': ', 1)[-1]}")
    if unmatched:
        note += f"; unmatched {', '.join(unmatched)}"
    return proved, counterexample, failed, note, folder


def main():
    parser = argparse.ArgumentParser(description="Prove the gated modules equal to release 1.3")
    parser.add_argument("--module", action="append", choices=sorted(MODULES),
                        help="module to prove (default every one)")
    parser.add_argument("--rtl", type=Path, default=PROJECT / "rtl", help="sources under proof")
    parser.add_argument("--patch", type=Path, help="patch applied to a copy of the sources first")
    parser.add_argument("--expect-fail", metavar="REGISTER",
                        help="pass only if the proof fails on this output or register")
    parser.add_argument("--work", type=Path, default=PROJECT / "build" / "gate_equiv")
    parser.add_argument("--threads", type=int, default=4, help="modules proven at once")
    parser.add_argument("--timeout", type=int, default=900, help="seconds per module")
    parser.add_argument("--depth", type=int, default=2, help="induction depth")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--sby", default="sby")
    args = parser.parse_args()

    modules = args.module or list(MODULES)
    rtl = args.rtl.resolve()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    failures = 0
    try:
        if args.patch:
            patched = work / "rtl"
            if patched.exists():
                shutil.rmtree(patched)
            shutil.copytree(rtl, patched)
            if run(["patch", "-p1", "--forward", "-i", str(args.patch.resolve()), "-d", str(work)],
                   work / "patch.log") != 0:
                raise RunError(f"patch {args.patch} does not apply (log {work / 'patch.log'})")
            rtl = patched
        with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
            results = [pool.submit(prove, top, [rtl / name for name in MODULES[top]], work, args)
                       for top in modules]
        for top, result in zip(modules, results):
            proved, counterexample, failed, note, folder = result.result()
            if args.expect_fail:
                hit = [name for name in failed if args.expect_fail in name]
                if proved or not counterexample or not hit:
                    failures += 1
                    print(f"gate_equiv FAIL {top}: expected a failed assertion on {args.expect_fail}, "
                          f"got {'a proof' if proved else ', '.join(failed) or 'no result'} (log {folder / 'sby.log'})")
                else:
                    print(f"gate_equiv PASS {top}: counterexample from an equal start, as expected, "
                          f"on {', '.join(failed)}")
            elif proved:
                print(f"gate_equiv PASS {top}: proved by induction ({note})")
            else:
                failures += 1
                if counterexample:
                    reason = f"counterexample from an equal start on {', '.join(failed)}"
                elif failed:
                    reason = f"induction undecided on {', '.join(failed)}"
                else:
                    reason = "no proof"
                print(f"gate_equiv FAIL {top}: {reason} (log {folder / 'sby.log'})")
    except RunError as error:
        print(f"gate_equiv FAIL {error}")
        return 1
    print(f"gate_equiv {'PASS' if failures == 0 else 'FAIL'}: {len(modules) - failures} of {len(modules)} "
          f"modules {'failed as expected' if args.expect_fail else 'proved'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
