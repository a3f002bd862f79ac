# =============================================================================
# floorplan_fault.tcl  Placed database with u_buf1 flipped
# =============================================================================

read_db $::env(DATABASE)

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_buf1.u_macro [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

write_db $::env(BUILD)/fault/scan.odb
