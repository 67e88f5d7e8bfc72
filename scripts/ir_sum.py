#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_sum.py
# Static IR drop of both levels summed against 3%
# -----------------------------------------------------------------------------
import json
import sys

LIMIT_PCT = 3.0

# Sign-off reports of the tile and the top
reports = {
    "nse_tile": sys.argv[1] if len(sys.argv) > 1 else "build/signoff/nse_tile/report.json",
    "lisbon_nse": sys.argv[2] if len(sys.argv) > 2 else "build/signoff/lisbon_nse/report.json",
}

total = 0.0
for level, path in reports.items():
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FAIL {level}: cannot read {path}: {error}")
        sys.exit(1)

    figure = report.get("figures", {}).get("ir_drop_pct")
    value = figure.get("value") if isinstance(figure, dict) else figure
    if not isinstance(value, (int, float)):
        print(f"FAIL {level}: {path} has no ir_drop_pct figure")
        sys.exit(1)

    print(f"{level:12s} ir_drop_pct {value:.3f}")
    total += value

# The drops of the two levels add, because the tile is fed through the top's grid
print(f"{'sum':12s} ir_drop_pct {total:.3f} (limit {LIMIT_PCT})")
if total > LIMIT_PCT:
    print("FAIL summed IR drop over the limit")
    sys.exit(1)
print("PASS")
