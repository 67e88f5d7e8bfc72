#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# idle_power.py
# Idle point power of the signed-off netlists
# -----------------------------------------------------------------------------
import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
PROJECT = HERE.parent.parent
TILES = 6


def fail(message):
    print(f"IDLE POWER FAIL {message}")
    sys.exit(1)


def run(command, log, environment=None):
    with open(log, "w") as file:
        done = subprocess.run(command, cwd=PROJECT, stdout=file, stderr=subprocess.STDOUT,
                              env=environment)
    if done.returncode != 0:
        fail(f"{' '.join(map(str, command[:3]))} stopped with exit code {done.returncode} (see {log})")


def instance_power(openroad, signoff, activity, out):
    out.mkdir(parents=True, exist_ok=True)
    environment = {**os.environ, "POWER_SIGNOFF": str(signoff), "POWER_ACTIVITY": str(activity),
                   "POWER_OUT": str(out)}
    run([openroad, "-exit", "-no_init", str(PROJECT / "scripts/power_breakdown/instance_power.tcl")],
        out / "instance_power.log", environment)
    table = out / "instances.tsv"
    rows = table.read_text().splitlines()[1:] if table.is_file() else []
    if not rows:
        fail(f"{table} holds no instance")
    try:
        return sum(float(row.split("\t")[5]) for row in rows) * 1e3
    except (IndexError, ValueError):
        fail(f"{table} has a row that does not parse")


def main():
    parser = argparse.ArgumentParser(description="Idle point power of the signed-off netlists")
    parser.add_argument("--top-signoff", type=Path, required=True, help="sign-off folder of the top")
    parser.add_argument("--tile-signoff", type=Path, required=True, help="sign-off folder of the tile")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    options.top_signoff = options.top_signoff.resolve()
    options.tile_signoff = options.tile_signoff.resolve()
    out = options.out.resolve()
    activity = out / "activity"
    out.mkdir(parents=True, exist_ok=True)

    # Idle simulation of the signed-off netlists
    run([sys.executable, str(HERE / "run_idle_activity.py"),
         "--top", str(options.top_signoff / "layout" / "final.v"),
         "--tile", str(options.tile_signoff / "layout" / "final.v"),
         "--out", str(activity), "--threads", str(options.threads)], out / "activity.log")

    # Instance power of the top and of each tile on its own activity
    jobs = [(options.top_signoff, activity / "lisbon_nse.activity.tcl", out / "top")]
    jobs += [(options.tile_signoff, activity / f"nse_tile_{index}.activity.tcl", out / f"tile_{index}")
             for index in range(TILES)]
    for _, file, _ in jobs:
        if not file.is_file():
            fail(f"no activity file {file}")
    with ThreadPoolExecutor(options.threads) as pool:
        figures = list(pool.map(lambda job: instance_power(options.openroad, *job), jobs))
    top_mw, tiles_mw = figures[0], figures[1:]

    # The breakdown shows tile 0, and the sum takes every tile's own figure
    power_mw = top_mw + sum(tiles_mw)
    run([sys.executable, str(PROJECT / "scripts/power_breakdown/breakdown.py"),
         "--top-tables", str(out / "top"), "--top-signoff", str(options.top_signoff),
         "--tile-tables", str(out / "tile_0"), "--tile-signoff", str(options.tile_signoff),
         "--activity", str(activity / "lisbon_nse.activity.tcl"),
         "--power-mw", f"{power_mw:.6f}", "--tile-mw", f"{sum(tiles_mw) / TILES:.6f}",
         "--label", "idle point, own simulation", "--out", str(out / "breakdown")], out / "breakdown.log")
    print(f"IDLE POWER {power_mw:.3f} mW (top {top_mw:.3f} mW, tiles "
          + " ".join(f"{figure:.4f}" for figure in tiles_mw) + " mW)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
