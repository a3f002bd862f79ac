# =============================================================================
# check_macros.tcl  Macro places against a reference database
# =============================================================================

# openroad -exit -no_init scripts/check_macros.tcl, with DATABASE and
# REFERENCE set. FAULT=move first moves u_buf3 one row down in the checked
# database, and the check must then fail.

source scripts/targets.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(REFERENCE)
set reference_block [[$reference getChip] getBlock]

proc macros {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $found
}

# Fault case
if {[info exists ::env(FAULT)] && $::env(FAULT) eq "move"} {
  set victim [$block findInst u_line_buffer.u_buf3.u_macro]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  lassign [$victim getLocation] x y
  $victim setPlacementStatus PLACED
  $victim setLocation $x [expr {$y - $row_height}]
  $victim setPlacementStatus FIRM
  puts "fault: u_buf3 moved [expr {$row_height / 1000.0}] um down"
}

# -----------------------------------------------------------------------------
# Compare
# -----------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
set layout [macros $block]
set wanted [macros $reference_block]
foreach name [lsort [dict keys $wanted]] {
  lassign [dict get $wanted $name] master x y orient
  if {![dict exists $layout $name]} {
    target place_[lindex [split $name .] end-1] 0 "missing, reference $master at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) $orient"
    continue
  }
  lassign [dict get $layout $name] got_master got_x got_y got_orient
  target place_[lindex [split $name .] end-1] [expr {$got_master eq $master && $got_x == $x && $got_y == $y && $got_orient eq $orient}] \
    [format "%s at (%.2f, %.2f) %s, reference (%.2f, %.2f) %s" $got_master [expr {$got_x / double($dbu)}] \
       [expr {$got_y / double($dbu)}] $got_orient [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient]
}
set extra {}
foreach name [dict keys $layout] {
  if {![dict exists $wanted $name]} {
    lappend extra $name
  }
}
target macro_count [expr {[dict size $wanted] == 5 && ![llength $extra]}] \
  "[dict size $layout] macros, [dict size $wanted] in the reference[expr {[llength $extra] ? ", extra $extra" : ""}]"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
