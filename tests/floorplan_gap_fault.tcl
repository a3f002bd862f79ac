# =============================================================================
# floorplan_gap_fault.tcl  Placed database with u_buf2 against u_buf1
# =============================================================================

# u_buf2 moves north until it abuts u_buf1, as in releases 1.0 and 1.1, so
# scripts/check_floorplan.tcl must fail its column_gap target

read_db $::env(DATABASE)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *u_buf1.u_macro [$inst getName]]} {
    set buffer1 $inst
  } elseif {[string match *u_buf2.u_macro [$inst getName]]} {
    set buffer2 $inst
  }
}
set height [[$buffer2 getMaster] getHeight]
lassign [$buffer2 getLocation] x y
$buffer2 setPlacementStatus PLACED
$buffer2 setLocation $x [expr {[[$buffer1 getBBox] yMin] - $height}]
$buffer2 setPlacementStatus FIRM

write_db $::env(BUILD)/fault/scan_gap.odb
