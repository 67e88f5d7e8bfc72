# ------------------------------------------------------------------
# lisbon_nse.toml
# Top level sign-off configuration
# ------------------------------------------------------------------
include = "signoff/lisbon_nse.limits.toml"
design  = "design.json"

[files]
synth = "build/lisbon_nse/synth/1_synth.v"
odb   = "build/lisbon_nse/final/final.odb"
gds   = "build/lisbon_nse/final/final.gds"

# Kit memories
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
