# -----------------------------------------------------------------------------
# extract.tcl
# Parasitics of a routed database in a session of its own
# -----------------------------------------------------------------------------
# Extraction rewrites the router's patch wires, and the detailed router then
# stops on them as non-orthogonal wires, so a database that is routed again
# is extracted in a separate session.
source flow/setup.tcl
source flow/corners.tcl
source flow/parasitics.tcl

read_db $::env(EXTRACT_DB)
extract_corners $::env(EXTRACT_PREFIX) $::env(EXTRACT_CORNERS)
