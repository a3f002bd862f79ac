# =============================================================================
# pin_order.tcl  Signal pins of a database by edge, in order along the edge
# =============================================================================

# openroad -exit -no_init scripts/pin_order.tcl, with DATABASE and OUT set.
# Each line holds pin, edge, layer, the pin centre and the pin size in um. West and east
# edges run from south to north, south and north edges from west to east.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "pin [$bterm getName] has [llength $bpins] shapes"
  }
  set box [[lindex $bpins 0] getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set along $y
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along $y
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along $x
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set along $x
  } else {
    error "pin [$bterm getName] lies on no edge of the die"
  }
  set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
  lappend pins [list $edge $along [$bterm getName] $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}]]
}

set out [open $::env(OUT) w]
puts $out "# pin edge layer x_um y_um width_um height_um, written by scripts/pin_order.tcl from $::env(DATABASE)"
puts $out [format "# die %.2f %.2f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
foreach edge {west south east north} {
  foreach entry [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $entry edge - name layer x y width height
    puts $out [format "%-16s %-6s %-8s %10.3f %10.3f %7.3f %7.3f" $name $edge $layer $x $y $width $height]
  }
}
close $out
puts "Wrote [llength $pins] pins to $::env(OUT)"
