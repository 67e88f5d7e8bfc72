# ------------------------------------------------------------------
# nse_tile.toml
# Solver tile sign-off configuration
# ------------------------------------------------------------------
include = "signoff/nse_tile.limits.toml"
design  = "designs/nse_tile.json"

[files]
synth = "build/nse_tile/synth/1_synth.v"
odb   = "build/nse_tile/final/final.odb"
gds   = "build/nse_tile/final/final.gds"
