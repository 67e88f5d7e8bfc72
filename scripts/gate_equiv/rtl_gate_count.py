#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# rtl_gate_count.py
# Top clk registers behind clock gates, from RTL
# -----------------------------------------------------------------------------
import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
TILE_SOURCES = {"nse_lane.sv", "nse_tile_ctrl.sv", "nse_tile.sv"}
SRAM_MACROS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
GATE_CELL = "sg13g2_slgcp_1"
STUB = f"""(* blackbox *)
module {GATE_CELL} (output GCLK, input GATE, input CLK, input SCE);
endmodule
"""


class CountError(Exception):
    pass


def sources(revision, folder):
    """The design's source list and files at a revision, or in the work tree."""
    def read(path):
        if revision is None:
            return (PROJECT / path).read_text()
        try:
            return subprocess.run(["git", "-C", str(PROJECT), "show", f"{revision}:{path}"],
                                  check=True, capture_output=True, text=True).stdout
        except (subprocess.CalledProcessError, OSError) as error:
            raise CountError(f"{path} at {revision} unavailable: {str(getattr(error, 'stderr', error)).strip()}")

    design = json.loads(read("design.json"))
    files = []
    for path in design["files"]:
        target = folder / Path(path).name
        target.write_text(read(path))
        files.append(target)
    return design["top"], files


def census(top, files, folder, yosys):
    liberty = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    libs = " ".join(str(liberty / f"{macro}_typ_1p20V_25C.lib") for macro in SRAM_MACROS)
    stub = folder / "gate_stub.v"
    stub.write_text(STUB)
    netlist = folder / "census.json"
    script = (f"read_liberty -lib {libs}; read_verilog -lib -sv {stub}; "
              f"read_slang {' '.join(str(f) for f in files)} --top {top}; "
              f"synth -top {top} -flatten -run begin:fine; opt -full; techmap; opt -fast; opt_clean; "
              f"write_json {netlist}")
    with open(folder / "yosys.log", "w") as log:
        try:
            code = subprocess.run([yosys, "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            raise CountError(f"yosys did not start: {error}")
    if code != 0 or not netlist.exists():
        raise CountError(f"yosys failed (log {folder / 'yosys.log'})")
    module = json.loads(netlist.read_text())["modules"][top]

    drivers = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                drivers[bit] = f"port {name}"
    for name, cell in module["cells"].items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    drivers[bit] = f"gate {name}" if cell["type"] == GATE_CELL else f"cell {cell['type']}"

    counts = collections.Counter()
    for name, cell in module["cells"].items():
        if not re.match(r"\$_(S?DFF|DFFSR|ALDFF)", cell["type"]):
            continue
        source = cell.get("attributes", {}).get("src", "")
        if Path(source.split(":")[0]).name in TILE_SOURCES:
            continue
        clock = drivers.get(cell["connections"]["C"][0], "undriven")
        if clock.startswith("gate "):
            counts["gated"] += 1
        elif clock == "port clk":
            counts["free"] += 1
        elif clock == "port pclk":
            counts["pclk"] += 1
        else:
            raise CountError(f"flop {name} ({source}) is clocked by {clock}")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Count the top's clk registers behind clock gates in RTL")
    parser.add_argument("--rev", help="git revision (default the work tree)")
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory(prefix="rtl_gate_count") as work:
        try:
            top, files = sources(args.rev, Path(work))
            counts = census(top, files, Path(work), args.yosys)
        except CountError as error:
            print(f"rtl_gate_count FAIL {error}")
            return 1
    total = counts["gated"] + counts["free"]
    if total == 0:
        print("rtl_gate_count FAIL no clk flops found")
        return 1
    print(f"rtl_gate_count {args.rev or 'work tree'}: {total} top clk flops, {counts['gated']} behind gates, "
          f"{counts['free']} free ({100.0 * counts['gated'] / total:.1f}% gated); {counts['pclk']} pclk flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
