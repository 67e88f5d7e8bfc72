#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_window.py
# Solve window of the workload run, checked against sign-off
# -----------------------------------------------------------------------------
import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
CONFIGS = ["signoff/nse_tile.toml", "signoff/lisbon_nse.toml"]
STEPS = 16


def kit_models():
    flow = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    return [
        flow / "platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
        pdk / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        ROOT / "tb/history_sram_model.sv",
        HERE / "models.sv",
    ]


def simulate(work, period_ns, threads):
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / design["files"][0]] + kit_models() + [ROOT / name for name in design["files"][1:]]
    sources += [ROOT / name for name in design["bench"]["files"]] + [HERE / "step_monitor.sv"]
    for source in sources:
        if not source.is_file():
            sys.exit(f"FAIL missing source {source}")

    # Same options as sign-off's workload run, plus the monitor. The bench's
    # main process is one very large function, which takes the compiler 45
    # minutes at -O1 and a few at -O0, while the run itself is short.
    work.mkdir(parents=True, exist_ok=True)
    compile_command = [
        "verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
        "--Mdir", str(work / "obj"), "--cc", "--main", "--exe", "--build", "-j", str(threads),
        "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "--output-groups", "4", "--output-split-cfuncs", "1000",
        "--top-module", design["bench"]["top"], "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
        f"-I{ROOT / 'tb'}", f"-I{ROOT / 'rtl'}", f"-I{ROOT}",
    ] + [str(source) for source in sources]
    with open(work / "compile.log", "w") as log:
        if subprocess.run(compile_command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"FAIL verilator, see {work / 'compile.log'}")

    run_command = [str(work / "obj/bench"), "+verilator+seed+1", "+test=workload", f"+period_ns={period_ns}"]
    result = subprocess.run(run_command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    (work / "run.log").write_text(result.stdout + result.stderr)
    if result.returncode or "BENCH PASS" not in result.stdout:
        sys.exit(f"FAIL workload run did not pass, see {work / 'run.log'}")
    return result.stdout


def step_span(log, period_ns):
    ticks, words, writes, edges = {}, [], [], []
    for line in log.splitlines():
        if not line.startswith("WINDOW "):
            continue
        fields = line.split()
        kind = fields[1]
        if kind == "tick":
            ticks[int(fields[2])] = float(fields[3])
        elif kind == "result":
            words.append((int(fields[2]), float(fields[3]), fields[4] == "1"))
        elif kind == "history_write":
            writes.append((int(fields[2]), float(fields[3]), int(fields[4]), fields[5] == "1"))
        elif kind == "clock":
            edges.append(float(fields[2]))
        else:
            sys.exit(f"FAIL unparsed monitor line: {line}")

    if sorted(ticks) != list(range(1, STEPS + 1)):
        sys.exit(f"FAIL expected {STEPS} step ticks, saw {len(ticks)}")
    last_words = [time for step, time, last in words if last]
    if len(last_words) != STEPS:
        sys.exit(f"FAIL expected {STEPS} last result words, saw {len(last_words)}")
    step_writes = [time for tick, time, _, apb in writes if tick == STEPS and not apb]
    if not step_writes:
        sys.exit(f"FAIL no history write after tick {STEPS}")
    apb_writes = [time for tick, time, _, apb in writes if tick >= 1 and apb]

    measured = [later - earlier for earlier, later in zip(edges, edges[1:])]
    if not measured or max(abs(step - period_ns) for step in measured) > 1e-3:
        sys.exit(f"FAIL clk edges are not {period_ns} ns apart")

    # The window opens on the rising edge before the first tick, which the
    # bench raises on a falling edge, and closes on the edge of the last event
    first_tick = ticks[1]
    opening = max(edge for edge in edges if edge < first_tick)
    last_word = last_words[-1]
    last_write = max(step_writes)
    closing = max(last_word, last_write)
    if closing not in edges:
        sys.exit(f"FAIL last event at {closing} ns is not on a clk edge")
    return {
        "first_tick_ns": first_tick,
        "last_result_ns": last_word,
        "last_history_write_ns": last_write,
        "apb_history_writes_after_first_tick": len(apb_writes),
        "from_ns": round(opening, 3),
        "to_ns": round(closing, 3),
        "cycles": round((closing - opening) / period_ns),
        "workload_end_ns": edges[-1],
    }


def committed(config):
    with open(ROOT / config, "rb") as file:
        power = tomllib.load(file).get("power", {})
    return power.get("from_ns"), power.get("to_ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, default=ROOT / "build/power_window")
    parser.add_argument("--period-ns", type=float, default=7.14)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--log", type=Path, help="read a monitor log instead of simulating")
    parser.add_argument("--json", type=Path, help="write the measured window")
    options = parser.parse_args()

    log = options.log.read_text() if options.log else simulate(options.work, options.period_ns, options.threads)
    span = step_span(log, options.period_ns)
    if options.json:
        options.json.write_text(json.dumps(span, indent=2) + "\n")

    print(f"first tick            {span['first_tick_ns']:12.3f} ns")
    print(f"last result word      {span['last_result_ns']:12.3f} ns")
    print(f"last history write    {span['last_history_write_ns']:12.3f} ns")
    print(f"window                {span['from_ns']:12.3f} to {span['to_ns']:.3f} ns, {span['cycles']} cycles")

    failures = 0
    for config in CONFIGS:
        from_ns, to_ns = committed(config)
        if from_ns is None or to_ns is None:
            print(f"FAIL {config}: power.from_ns or power.to_ns missing")
            failures += 1
        elif abs(from_ns - span["from_ns"]) > 5e-4 or abs(to_ns - span["to_ns"]) > 5e-4:
            print(f"FAIL {config}: window {from_ns} to {to_ns} ns, steps span {span['from_ns']} to {span['to_ns']} ns")
            failures += 1
        else:
            print(f"PASS {config}: window {from_ns} to {to_ns} ns brackets the {STEPS} steps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
