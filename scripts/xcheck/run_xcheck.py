#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run_xcheck.py
# Icarus four-state run of the top after reset
# -----------------------------------------------------------------------------
import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
PROJECT = HERE.parent.parent

# Kit models: the SRAMs' functional view and the standard cells with their
# primitives
SRAM_MODELS = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
CELL_MODELS = ["sg13g2_udp.v", "sg13g2_stdcell.v"]

# Notes of Icarus on the kit's specify blocks, which it does not time, and on
# the sensitivity of always_comb blocks, which only makes them run more often
KNOWN_NOISE = (
    "ifnone with an edge-sensitive path is not supported",
    "constant selects in always_* processes are not fully supported",
)


def fail(message):
    print(f"XCHECK FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, default=PROJECT, help="checkout holding design.json and rtl/")
    parser.add_argument("--design", type=Path, default=None,
                        help="design description whose files are checked (default: ROOT/design.json)")
    parser.add_argument("--work", type=Path, default=None, help="folder for the compiled model and log")
    args = parser.parse_args()

    root = args.root.resolve()
    work = (args.work or PROJECT / "build" / "checks" / "xcheck").resolve()
    work.mkdir(parents=True, exist_ok=True)

    # -------------------------------------------------------------------------
    # Sources
    # -------------------------------------------------------------------------
    design = json.loads((args.design or root / "design.json").read_text())
    rtl = [str(root / name) for name in design["files"]]
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    models = [str(kit / "sg13g2_sram" / "verilog" / name) for name in SRAM_MODELS]
    models += [str(kit / "sg13g2_stdcell" / "verilog" / name) for name in CELL_MODELS]
    for path in rtl + models:
        if not Path(path).is_file():
            fail(f"missing source {path}")

    # -------------------------------------------------------------------------
    # Compile
    # -------------------------------------------------------------------------
    image = work / "xcheck.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xcheck_tb", "-o", str(image),
               *[f"-I{root / path}" for path in design.get("inc", [])],
               str(HERE / "xcheck_tb.sv"), *rtl, *models]
    compiled = subprocess.run(command, cwd=root, capture_output=True, text=True)
    output = compiled.stdout + compiled.stderr
    (work / "compile.log").write_text(output)
    for line in output.splitlines():
        if not any(noise in line for noise in KNOWN_NOISE):
            print(line)
    if compiled.returncode != 0 or not image.is_file():
        fail(f"iverilog stopped with exit code {compiled.returncode}; the RTL does not compile in Icarus")

    # -------------------------------------------------------------------------
    # Simulate
    # -------------------------------------------------------------------------
    try:
        run = subprocess.run(["vvp", "-n", str(image)], cwd=root, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        fail("vvp ran past 600 s")
    output = run.stdout + run.stderr
    (work / "sim.log").write_text(output)
    for line in output.splitlines():
        if line.startswith("XCHECK") or "error" in line.lower():
            print(line)

    passed = any(line.startswith("XCHECK PASS") for line in output.splitlines())
    if run.returncode != 0:
        fail(f"vvp stopped with exit code {run.returncode}")
    if not passed:
        fail("a control output was unknown, or the run did not finish (see the lines above)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
