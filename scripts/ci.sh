#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci.sh
# Landing checks, one line of verdict each
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local log="build/ci/${name}.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS  %-24s %4d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf 'FAIL  %-24s %4d s  (log %s)\n' "$name" $((SECONDS - start)) "$log"
    tail -n 20 "$log" | sed 's/^/      /'
  fi
}

# Reference model
step model python3 model/test_model.py

# Function and coverage at both levels; coverage runs from RTL freeze on
step tile_function signoff run signoff/nse_tile.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff_tile -j 4
step top_function  signoff run signoff/lisbon_nse.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff_top -j 4

# Own history SRAM model against the kit's, and against a changed copy
step sram_compare          make sram-compare
step sram_compare_negative make sram-compare-negative

# Gated modules against release 1.3, and a wrong enable that must fail
step gate_equiv          make gate-equiv GATE_EQUIV_THREADS=4
step gate_equiv_negative make gate-equiv-negative GATE_EQUIV_THREADS=4

# Tile flow through placement
step tile_place make tile-place
step tile_early  signoff run signoff/nse_tile.toml --early build/nse_tile/place.odb --out build/ci/early_tile -j 4
step tile_check  make tile-check

# Top synthesis; its floorplan needs the routed tile, which CI does not build
step top_synth     make top-synth
step top_early     signoff run signoff/lisbon_nse.toml --early build/lisbon_nse/synth/1_synth.v --out build/ci/early_top -j 4

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
