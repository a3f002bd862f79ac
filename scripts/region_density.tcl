# =============================================================================
# region_density.tcl  Cell area and density of the floorplan's regions
# =============================================================================

# openroad -exit -no_init scripts/region_density.tcl, with DATABASE and OUT
# set. The regions follow the macros: the strip west of the column, the two
# channels, the area under the column, and the east region beside it, split
# at u_coef's lower edge. Each line gives the region's free row area, the
# standard-cell area whose centres lie in it, the density, and the cells of
# each unit by their names (flip-flops keep their unit's name in the flat
# netlist; other cells count as "other").

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "no macro matches $pattern"
}

set buffer0 [macro *u_buf0.u_macro]
set buffer1 [macro *u_buf1.u_macro]
set buffer2 [macro *u_buf2.u_macro]
set buffer3 [macro *u_buf3.u_macro]
set coef    [macro *u_coef*.u_macro]
set left    [$buffer0 xMin]
set right   [$buffer0 xMax]

# Name, then the box xMin yMin xMax yMax in database units
set regions [list \
  west    [list [$core xMin] [$core yMin] $left [$core yMax]] \
  C1      [list $left [$buffer1 yMax] $right [$buffer0 yMin]] \
  C2      [list $left [$buffer3 yMax] $right [$buffer2 yMin]] \
  south   [list $left [$core yMin] $right [$buffer3 yMin]] \
  north   [list $right [$coef yMin] [$core xMax] [$core yMax]] \
  east    [list $right [$core yMin] [$core xMax] [$coef yMin]]]

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

set units {u_motion_estimator u_line_buffer g_lane u_cordic u_solver u_egress u_coefficient_memory u_ingress u_ahb_bridge u_register_file}
foreach {name box} $regions {
  set free($name) 0.0
  set used($name) 0.0
  foreach unit [concat $units other] {
    set count($name,$unit) 0
  }
}

foreach row [$block getRows] {
  set box [$row getBBox]
  foreach {name region} $regions {
    lassign $region x0 y0 x1 y1
    set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$dx > 0 && $dy > 0} {
      set free($name) [expr {$free($name) + double($dx) * $dy / $dbu / $dbu}]
    }
  }
}

set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set unit other
  foreach candidate $units {
    if {[string match ${candidate}* [$inst getName]]} {
      set unit $candidate
      break
    }
  }
  set found 0
  foreach {name region} $regions {
    if {[inside $x $y $region]} {
      set used($name) [expr {$used($name) + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
      incr count($name,$unit)
      set found 1
      break
    }
  }
  if {!$found} {
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced cells lie in no region"
}

set out [open $::env(OUT) w]
puts $out "# written by scripts/region_density.tcl from $::env(DATABASE)"
puts $out [format "%-6s %11s %11s %7s  %s" region free_um2 cells_um2 density "cells by unit"]
foreach {name box} $regions {
  set by {}
  foreach unit [concat $units other] {
    if {$count($name,$unit)} {
      lappend by "$unit=$count($name,$unit)"
    }
  }
  puts $out [format "%-6s %11.0f %11.0f %7.3f  %s" $name $free($name) $used($name) \
    [expr {$free($name) > 0 ? $used($name) / $free($name) : 0}] [join $by " "]]
}
close $out
puts [read [open $::env(OUT)]]
