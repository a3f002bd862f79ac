# =============================================================================
# layout_boxes.tcl  Instance outlines of a database for the layout picture
# =============================================================================

# openroad -exit -no_init scripts/layout_boxes.tcl, with DATABASE and BOXES set

read_db $::env(DATABASE)
set block [ord::get_db_block]
set out   [open $::env(BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind   [expr {[$master isBlock] ? "macro" : "cell"}]
  if {[string match *fill* [$master getName]]} continue
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
