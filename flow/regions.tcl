# =============================================================================
# regions.tcl  Floorplan regions around the macro column
# =============================================================================

# The strip west of the column, the two channels, the area under the
# column, and beside it the rows level with u_coef (north) and below them
# (east). Boxes are xMin yMin xMax yMax in database units.
proc floorplan_regions {block} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach {key pattern} {buffer0 *u_buf0.u_macro buffer1 *u_buf1.u_macro buffer2 *u_buf2.u_macro
                           buffer3 *u_buf3.u_macro coef *u_coef*.u_macro} {
      if {[string match $pattern [$inst getName]]} {
        set box($key) [$inst getBBox]
      }
    }
  }
  foreach key {buffer0 buffer1 buffer2 buffer3 coef} {
    if {![info exists box($key)]} {
      error "no macro for $key"
    }
  }
  set core  [$block getCoreArea]
  set left  [$box(buffer0) xMin]
  set right [$box(buffer0) xMax]
  return [list \
    west  [list [$core xMin] [$core yMin] $left [$core yMax]] \
    C1    [list $left [$box(buffer1) yMax] $right [$box(buffer0) yMin]] \
    C2    [list $left [$box(buffer3) yMax] $right [$box(buffer2) yMin]] \
    south [list $left [$core yMin] $right [$box(buffer3) yMin]] \
    north [list $right [$box(coef) yMin] [$core xMax] [$core yMax]] \
    east  [list $right [$core yMin] [$core xMax] [$box(coef) yMin]]]
}

proc region_of {regions x y} {
  foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return none
}
