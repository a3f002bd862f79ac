# =============================================================================
# eco_extract.tcl  Parasitics of the routed database for the ECO
# =============================================================================

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own and the ECO reads the SPEF files

source flow/config.tcl
source flow/procs.tcl

read_db $build/route.odb
write_corner_spefs $build/eco_in
