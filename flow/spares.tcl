# =============================================================================
# spares.tcl  Spare clusters and decap cells in the free rows
# =============================================================================

source flow/config.tcl
source flow/procs.tcl
source flow/regions.tcl

read_liberty $cell_lib(slow)
foreach lib $macro_libs(slow) {
  read_liberty $lib
}
read_db $::env(SPARE_BASE)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set routed [expr {$::env(SPARE_ROUTE) eq "1"}]

# -----------------------------------------------------------------------------
# Free sites
# -----------------------------------------------------------------------------

# Free intervals of each row as {x0 x1} in database units, keyed by the
# row's origin, with the row's site width and orientation beside them
remove_fillers
set site_width 0
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set key [list [$box xMin] [$box yMin]]
  set site_width [[$row getSite] getWidth]
  dict set rows $key [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient]]
}

set rows_at [dict create]
dict for {key row} $rows {
  dict lappend rows_at [lindex $row 2] $key
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [[$block getCoreArea] yMin]
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$box yMax] - [$box yMin] == $row_height} {
    set lines [expr {[dict exists $rows_at [$box yMin]] ? [list [$box yMin] [dict get $rows_at [$box yMin]]] : {}}]
  } else {
    set lines $rows_at
  }
  foreach {y keys} $lines {
    if {[$box yMax] <= $y || [$box yMin] >= $y + $row_height} continue
    foreach key $keys {
      lassign [dict get $rows $key] x0 x1
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
      dict lappend taken $key [list [expr {max($x0, [$box xMin])}] [expr {min($x1, [$box xMax])}]]
    }
  }
}

set free [dict create]
dict for {key row} $rows {
  lassign $row x0 x1
  set intervals {}
  set start $x0
  set used [expr {[dict exists $taken $key] ? [lsort -integer -index 0 [dict get $taken $key]] : {}}]
  foreach interval $used {
    lassign $interval a b
    if {$a > $start} {
      lappend intervals [list $start $a]
    }
    set start [expr {max($start, $b)}]
  }
  if {$start < $x1} {
    lappend intervals [list $start $x1]
  }
  dict set free $key $intervals
}

# Take the free sites for MASTER nearest to (x, y), at most max_dx away in
# x and max_dy in y, and return {row left} or nothing
proc take_site {master x y max_dx max_dy} {
  global free rows rows_at row_height row_base site_width
  set width [$master getWidth]
  set best {}
  set best_cost 1e30
  set line [expr {round(double($y - $row_base - $row_height / 2) / $row_height)}]
  set reach_lines [expr {int($max_dy / $row_height)}]
  for {set step -$reach_lines} {$step <= $reach_lines} {incr step} {
    set row_y [expr {$row_base + ($line + $step) * $row_height}]
    if {![dict exists $rows_at $row_y]} continue
    set dy [expr {abs($row_y + $row_height / 2 - $y)}]
    foreach key [dict get $rows_at $row_y] {
      set row_x0 [lindex [dict get $rows $key] 0]
      set index 0
      foreach interval [dict get $free $key] {
        lassign $interval a b
        if {$b - $a >= $width && $b > $x - $max_dx - $width && $a < $x + $max_dx + $width} {
          set left [expr {min(max($x - $width / 2, $a), $b - $width)}]
          set left [expr {$row_x0 + (($left - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
          if {$left + $width > $b} {
            set left [expr {$row_x0 + (($left - $row_x0) / $site_width - 1) * $site_width}]
          }
          set dx [expr {abs($left + $width / 2 - $x)}]
          if {$left >= $a && $left + $width <= $b && $dx <= $max_dx && $dx + $dy < $best_cost} {
            set best_cost [expr {$dx + $dy}]
            set best [list $key $index $left]
          }
        }
        incr index
      }
    }
  }
  if {$best eq {}} {
    return {}
  }
  lassign $best key index left
  lassign [lindex [dict get $free $key] $index] a b
  set pieces {}
  if {$left > $a} {
    lappend pieces [list $a $left]
  }
  if {$left + $width < $b} {
    lappend pieces [list [expr {$left + $width}] $b]
  }
  dict set free $key [lreplace [dict get $free $key] $index $index {*}$pieces]
  return [list $key $left]
}

proc place_at {name master site status} {
  global block rows
  lassign $site key left
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [lindex [dict get $rows $key] 4]
  $inst setLocation $left [lindex [dict get $rows $key] 2]
  $inst setPlacementStatus $status
  return $inst
}

# -----------------------------------------------------------------------------
# Spare clusters
# -----------------------------------------------------------------------------

# Targets on a grid in each region, with tiles small enough that their
# corners lie within spare_reach of the centre
set reach  [expr {round($spare_reach * $dbu)}]
set regions [floorplan_regions $block]
set targets {}
foreach {region box} $regions {
  lassign $box x0 y0 x1 y1
  set columns [expr {int(ceil(double($x1 - $x0) / $reach))}]
  set tile_width [expr {double($x1 - $x0) / $columns}]
  set tile_height [expr {2.0 * $reach - $tile_width}]
  set lines [expr {int(ceil(double($y1 - $y0) / $tile_height))}]
  set tile_height [expr {double($y1 - $y0) / $lines}]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $lines} {incr j} {
      lappend targets [list $region [expr {round($x0 + ($i + 0.5) * $tile_width)}] [expr {round($y0 + ($j + 0.5) * $tile_height)}]]
    }
  }
}

# Cluster members, widest first, and the tie cells their inputs need
set members {}
set inputs 0
foreach {name count} $spare_cluster {
  set master [$db findMaster $name]
  for {set k 0} {$k < $count} {incr k} {
    lappend members $master
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
  }
}
set members [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $members]
set tie_master [$db findMaster [lindex $tie_low 0]]
set tie_pin [lindex $tie_low 1]
set ties_per_cluster [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]

proc nearest_cluster {x y} {
  global centres
  set best 1e30
  foreach centre $centres {
    lassign $centre cx cy
    set best [expr {min($best, abs($x - $cx) + abs($y - $cy))}]
  }
  return $best
}

# A cluster's members and ties go together into a window of spare_window
# around the target, or around the nearest point that has room for all of
# them; its inputs are tied low in groups of spare_tie_fanout, and its
# outputs stay open
set window_x [expr {round([lindex $spare_window 0] * $dbu)}]
set window_y [expr {round([lindex $spare_window 1] * $dbu)}]
set offsets {}
for {set i -12} {$i <= 12} {incr i} {
  for {set j -12} {$j <= 12} {incr j} {
    lappend offsets [list [expr {abs($i) + abs($j)}] [expr {$i * 8 * $dbu}] [expr {$j * 8 * $dbu}]]
  }
}
set offsets [lsort -integer -index 0 $offsets]

proc build_cluster {x y} {
  global block db members tie_master tie_pin ties_per_cluster spare_tie_fanout centres clusters
  global free offsets window_x window_y
  set index [llength $clusters]
  set group [concat $members [lrepeat $ties_per_cluster $tie_master]]
  set sites {}
  foreach offset $offsets {
    lassign $offset distance dx dy
    set saved $free
    set sites {}
    foreach master $group {
      set site [take_site $master [expr {$x + $dx}] [expr {$y + $dy}] $window_x $window_y]
      if {$site eq {}} break
      lappend sites $site
    }
    if {[llength $sites] == [llength $group]} break
    set free $saved
    set sites {}
  }
  if {![llength $sites]} {
    error "no room for spare cluster $index near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
  }

  set cells {}
  set ties {}
  set counts [dict create]
  foreach master $group site $sites {
    set kind [string map {sg13g2_ {}} [$master getName]]
    dict incr counts $kind
    set inst [place_at spare_${index}_${kind}_[expr {[dict get $counts $kind] - 1}] $master $site FIRM]
    if {$master eq $tie_master} {
      lappend ties $inst
    } else {
      lappend cells $inst
    }
  }
  set tied 0
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      set tie [lindex $ties [expr {$tied / $spare_tie_fanout}]]
      set net_name spare_${index}_tie_[expr {$tied / $spare_tie_fanout}]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        [$tie findITerm $tie_pin] connect $net
      }
      $iterm connect $net
      incr tied
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [concat $cells $ties] {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength [concat $cells $ties]]
  lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  foreach inst $cells {
    set box [$inst getBBox]
    dict lappend ::spots [[$inst getMaster] getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lappend clusters [list $index [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}] $count $tied]
}

if {$routed} {
  global_route -start_incremental
}

# A target over a macro moves to the nearest row of its region, or is left
# out when that row lies in another; the coverage pass below adds clusters
# where cells are left too far
set centres {}
set clusters {}
set spots [dict create]
foreach target $targets {
  lassign $target region x y
  set near 1e30
  dict for {key row} $rows {
    lassign $row x0 x1 y0 y1
    if {[llength [dict get $free $key]] == 0} continue
    set row_x [expr {min(max($x, $x0), $x1)}]
    set distance [expr {abs($row_x - $x) + abs(($y0 + $y1) / 2 - $y)}]
    if {$distance < $near} {
      set near $distance
      set point [list $row_x [expr {($y0 + $y1) / 2}]]
    }
  }
  if {[region_of $regions {*}$point] ne $region} {
    puts "Spare target in $region at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) left out, no row of the region near it"
    continue
  }
  build_cluster {*}$point
}

# Coverage pass, to the nearest spare of every kind; a cell near its
# nearest cluster's centre is within reach of all its members
set standard {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  lappend standard [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc farthest_kind {x y} {
  set worst 0
  dict for {kind spots} $::spots {
    set nearest 1e30
    foreach spot $spots {
      lassign $spot sx sy
      set nearest [expr {min($nearest, abs($x - $sx) + abs($y - $sy))}]
    }
    set worst [expr {max($worst, $nearest)}]
  }
  return $worst
}
set margin [expr {$window_x + $window_y}]
set added 0
while 1 {
  set worst 0
  set worst_point {}
  foreach point $standard {
    lassign $point x y
    if {[nearest_cluster $x $y] <= $reach - $margin} continue
    set distance [farthest_kind $x $y]
    if {$distance > $worst} {
      set worst $distance
      set worst_point $point
    }
  }
  if {$worst <= $reach} break
  lassign $worst_point x y
  puts "Spare cluster added at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]), [expr {$worst / 1000.0}] um from a spare of some kind"
  build_cluster $x $y
  incr added
}
puts "Spare clusters: [llength $clusters] ($added from the coverage pass), every standard cell within [expr {$worst / 1000.0}] um of a spare of each kind"

# -----------------------------------------------------------------------------
# Decap cells
# -----------------------------------------------------------------------------

# Decap cells are spacers to the kit, so remove_fillers would take them out
# in every later stage unless they are locked
set decap_masters [lmap name $decap_cells { $db findMaster $name }]
set reserve [expr {$decap_reserve_sites * $site_width}]
set decaps 0
dict for {key intervals} $free {
  lassign [dict get $rows $key] row_x0 row_x1 row_y0 row_y1 orient
  foreach interval $intervals {
    lassign $interval a b
    set x [expr {$a + $reserve}]
    foreach master $decap_masters {
      set width [$master getWidth]
      while {$x + $width <= $b} {
        set inst [odb::dbInst_create $block $master decap_$decaps]
        $inst setOrient $orient
        $inst setLocation $x $row_y0
        $inst setPlacementStatus LOCKED
        set x [expr {$x + $width}]
        incr decaps
      }
    }
  }
}
puts "Decap cells: $decaps"

global_connect
check_placement -verbose

set report [open $::env(SPARE_REPORT) w]
puts $report [format "%-8s %10s %10s %6s %6s" cluster x_um y_um cells inputs]
foreach cluster $clusters {
  puts $report [format "%-8s %10.2f %10.2f %6d %6d" {*}$cluster]
}
close $report
write_db $::env(SPARE_DB)

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Only the tie nets are new, and every other wire stays where it is unless
# the router must move it around the new cells
if {$routed} {
  set_routing_layers -signal [lindex $signal_layers 0]-$top_layer -clock [lindex $clock_layers 0]-$top_layer
  global_route -end_incremental -congestion_report_file $build/spares_congestion.rpt
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  route_with_antennas spares $build/eco.odb
}
