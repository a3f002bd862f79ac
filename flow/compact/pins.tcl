# =============================================================================
# pins.tcl  Release 2.0 pins: release 1.1's edges and order on the new die
# =============================================================================

# Sourced by flow/floorplan.tcl with VARIANT=compact, once the macros are
# placed. $pin_plan lists release 1.1's pins in order along each edge, as
# scripts/pin_order.tcl wrote them from release 1.1's database. Each pin
# keeps its edge, its layer and its place in the order:
# - west and east edges keep their distance from the north edge, since the
#   macro column hangs from it and the pins face its channels;
# - south and north edges are mapped piece by piece between the core's west
#   edge, the column's east edge and the die's east edge, so that the AHB
#   pins stay under the column and the scan pins east of it.
# Places are then put on the layer's tracks, at least two tracks apart.

proc map_between {value from to} {
  for {set i 1} {$i < [llength $from]} {incr i} {
    set a [lindex $from [expr {$i - 1}]]
    set b [lindex $from $i]
    if {$value <= $b || $i == [llength $from] - 1} {
      set c [lindex $to [expr {$i - 1}]]
      set d [lindex $to $i]
      return [expr {$c + ($value - $a) * ($d - $c) / ($b - $a)}]
    }
  }
}

lassign $release_die_size release_width release_height
set release_column_right [expr {$release_core_left + round($release_ingress_strip / $site_width) * $site_width + $buffer_width}]
set from_x [list 0.0 $release_core_left $release_column_right $release_width]
set to_x   [list 0.0 $core_left $column_right $die_width]
set pitch  [dict create $pin_layer_x 0.48 $pin_layer_y 0.42]

set plan [open $pin_plan]
set planned {}
while {[gets $plan line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  lassign $line name edge layer x y
  if {[get_ports -quiet $name] eq ""} {
    error "pin plan names $name, which the netlist does not have"
  }
  lappend planned [list $name $edge $layer $x $y]
}
close $plan
set ports [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]} }]
if {[llength $planned] != [llength $ports]} {
  error "pin plan holds [llength $planned] pins, the netlist [llength $ports]"
}

# Places along each edge in tracks: mapped, then pushed apart from the
# west or south end, then pulled back from the end of each mapped segment,
# so that no pin leaves the span between the breakpoints that it lay in
set placed 0
foreach edge {west east south north} {
  set entries [lsearch -all -inline -index 1 $planned $edge]
  if {![llength $entries]} continue
  set step  [dict get $pitch [lindex $entries 0 2]]
  set ends  {}
  set along {}
  foreach entry $entries {
    lassign $entry name - layer x y
    if {[dict get $pitch $layer] != $step} {
      error "pins of the $edge edge lie on more than one layer pitch"
    }
    if {$edge in {west east}} {
      lappend along [expr {round(($y - ($release_height - $die_height)) / $step)}]
      lappend ends  [expr {round($die_height / $step)}]
    } else {
      lappend along [expr {round([map_between $x $from_x $to_x] / $step)}]
      set end [lindex $to_x end]
      foreach a $from_x b $to_x {
        if {$x <= $a} {
          set end $b
          break
        }
      }
      lappend ends [expr {int(floor($end / $step))}]
    }
  }
  for {set i 1} {$i < [llength $along]} {incr i} {
    lset along $i [expr {max([lindex $along $i], [lindex $along [expr {$i - 1}]] + 2)}]
  }
  for {set i [expr {[llength $along] - 1}]} {$i >= 0} {incr i -1} {
    set limit [lindex $ends $i]
    if {$i < [llength $along] - 1} {
      set limit [expr {min($limit, [lindex $along [expr {$i + 1}]] - 2)}]
    }
    lset along $i [expr {min([lindex $along $i], $limit)}]
  }
  for {set i 1} {$i < [llength $along]} {incr i} {
    if {[lindex $along $i] - [lindex $along [expr {$i - 1}]] < 2} {
      error "the $edge edge has no room for its pins two tracks apart"
    }
  }

  foreach entry $entries track $along {
    lassign $entry name - layer x y
    set along_um [expr {$track * $step}]
    set depth [expr {$name eq "clk" ? 1.0 : 0.72}]
    switch $edge {
      west  { set location [list [expr {$depth / 2}] $along_um]; set size [list $depth 0.2] }
      east  { set location [list [expr {$die_width - $depth / 2}] $along_um]; set size [list $depth 0.2] }
      south { set location [list $along_um [expr {$depth / 2}]]; set size [list 0.2 $depth] }
      north { set location [list $along_um [expr {$die_height - $depth / 2}]]; set size [list 0.2 $depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr placed
  }
}
puts "Placed $placed pins in release 1.1's order along each edge"
