# =============================================================================
# eco_cap_extract.tcl  Parasitics of the ECO database for flow/eco_cap.tcl
# =============================================================================

source flow/config.tcl
source flow/procs.tcl

read_db $build/eco.odb
write_corner_spefs $build/eco_cap_in
