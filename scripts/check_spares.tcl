# =============================================================================
# check_spares.tcl  Spare clusters and decap cells of a layout
# =============================================================================

# openroad -exit -no_init scripts/check_spares.tcl, with VARIANT=r1p3,
# DATABASE, CLUSTERS (clusters in the specification), DECAPS and
# DECAP_SHARE (least decap count and share of the free rows) and RESERVE
# (least plain filler by region, "region um2 ..."). FAULT=cluster removes
# cluster 0 and FAULT=input ties a spare input to logic; the check must
# then fail.

source flow/config.tcl
source flow/regions.tcl
source scripts/targets.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

# -----------------------------------------------------------------------------
# Fault cases
# -----------------------------------------------------------------------------

if {$fault eq "cluster"} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match spare_0_* [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "fault: cluster 0 removed, $removed cells"
} elseif {$fault eq "input"} {
  set victim [lindex [signal_pins [$block findInst spare_0_nand2_1_0] INPUT] 0]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
      set net [[lindex [signal_pins $inst OUTPUT] 0] getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} break
    }
  }
  $victim disconnect
  $victim connect $net
  puts "fault: [[$victim getInst] getName]/[[$victim getMTerm] getName] on net [$net getName]"
}

# -----------------------------------------------------------------------------
# Clusters by kind
# -----------------------------------------------------------------------------

set tie_master [lindex $tie_low 0]
set members [dict create]
set cells   [dict create]
set ties    [dict create]
set loose   {}
set standard {}
set decaps  0
set decap_area 0.0
set filler  [dict create]
set unlocked 0
set regions [floorplan_regions $block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$master isBlock]} continue
  if {[$master getName] in $decap_cells} {
    incr decaps
    set decap_area [expr {$decap_area + $area}]
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      incr unlocked
    }
    continue
  }
  if {[$master getName] in $filler_cells} {
    set region [region_of $regions $x $y]
    dict set filler $region [expr {([dict exists $filler $region] ? [dict get $filler $region] : 0.0) + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^spare_(\d+)_} $name -> cluster]} {
    lappend standard [list $x $y]
    continue
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend loose $name
  }
  if {[$master getName] eq $tie_master} {
    dict lappend ties $cluster $inst
  } else {
    dict lappend cells $cluster $inst
    dict lappend members $cluster [$master getName]
  }
}

set wanted {}
foreach {name count} $spare_cluster {
  lappend wanted {*}[lrepeat $count $name]
}
set wanted [lsort $wanted]
set complete {}
set incomplete {}
set kinds [dict create]
dict for {cluster names} $members {
  foreach name $names {
    dict incr kinds $name
  }
  if {[lsort $names] eq $wanted} {
    lappend complete $cluster
  } else {
    lappend incomplete $cluster
  }
}
set clusters $::env(CLUSTERS)
target spare_clusters [expr {[llength $complete] == $clusters && ![llength $incomplete]}] \
  "[llength $complete] complete clusters, specification $clusters[expr {[llength $incomplete] ? ", incomplete [lrange $incomplete 0 9]" : ""}]"
set counts {}
set short 0
foreach {name count} $spare_cluster {
  set found [expr {[dict exists $kinds $name] ? [dict get $kinds $name] : 0}]
  lappend counts "[string map {sg13g2_ {}} $name] $found"
  if {$found != $count * $clusters} {
    incr short
  }
}
target spare_kinds [expr {!$short}] "[join $counts {, }] (each [expr {$clusters}] times its count in a cluster)"
set spares 0
dict for {name count} $kinds {
  incr spares $count
}
set share [expr {100.0 * $spares / [llength $standard]}]
target spare_share [expr {$share >= 1.0 && $share <= 2.0}] \
  [format "%d spare cells, %.2f%% of %d standard cells (1%% to 2%%)" $spares $share [llength $standard]]
target spare_fixed [expr {![llength $loose]}] "[llength $loose] spare or tie cells not fixed[expr {[llength $loose] ? " ([lrange $loose 0 4])" : ""}]"

# -----------------------------------------------------------------------------
# Reach
# -----------------------------------------------------------------------------

# Every standard cell within spare_reach of a spare of every kind, each
# measured to its own nearest member of a complete cluster
set places [dict create]
foreach cluster $complete {
  foreach inst [dict get $cells $cluster] {
    set box [$inst getBBox]
    dict lappend places [[$inst getMaster] getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set reach [expr {$spare_reach * $dbu}]
set farthest 0.0
set farthest_kind -
set beyond 0
foreach point $standard {
  lassign $point x y
  set worst 0.0
  dict for {kind spots} $places {
    set nearest 1e30
    foreach spot $spots {
      lassign $spot sx sy
      set nearest [expr {min($nearest, abs($x - $sx) + abs($y - $sy))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_kind $kind
    }
  }
  if {$worst > $farthest} {
    set farthest $worst
    set farthest_kind $worst_kind
  }
  if {$worst > $reach} {
    incr beyond
  }
}
target spare_reach [expr {[dict size $places] == [llength [lsort -unique $wanted]] && !$beyond}] \
  [format "farthest standard cell %.1f um from its nearest %s, %d beyond %.0f um of a spare of every kind" \
     [expr {$farthest / $dbu}] $farthest_kind $beyond $spare_reach]

# -----------------------------------------------------------------------------
# Tie-offs and open outputs
# -----------------------------------------------------------------------------

# Every spare input on a net that a tie cell of the same cluster drives and
# that only spare inputs load; every spare output open or unloaded
set untied {}
set loaded {}
dict for {cluster group} $cells {
  foreach inst $group {
    foreach iterm [signal_pins $inst INPUT] {
      set net [$iterm getNet]
      set ok [expr {$net ne "NULL" && [llength [$net getBTerms]] == 0}]
      set drivers 0
      if {$ok} {
        foreach pin [$net getITerms] {
          set other [$pin getInst]
          if {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
            incr drivers
            set ok [expr {$ok && [[$other getMaster] getName] eq $tie_master && [string match spare_${cluster}_* [$other getName]]}]
          } elseif {![string match spare_* [$other getName]] || [[$other getMaster] getName] eq $tie_master} {
            set ok 0
          }
        }
      }
      if {!$ok || $drivers != 1} {
        lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach iterm [signal_pins $inst OUTPUT] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        lappend loaded "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
target spare_ties [expr {[dict size $cells] > 0 && ![llength $untied]}] \
  "[llength $untied] spare inputs not on a tie net of their cluster[expr {[llength $untied] ? " ([lrange $untied 0 4])" : ""}]"
target spare_outputs [expr {![llength $loaded]}] \
  "[llength $loaded] spare outputs loaded[expr {[llength $loaded] ? " ([lrange $loaded 0 4])" : ""}]"

# -----------------------------------------------------------------------------
# Decap cells and filler reserve
# -----------------------------------------------------------------------------

set free_area [expr {$row_area - $cell_area}]
set decap_share [expr {100.0 * $decap_area / $free_area}]
target decap_count [expr {$decaps >= $::env(DECAPS) && !$unlocked}] \
  "$decaps decap cells (at least $::env(DECAPS)), $unlocked not locked"
target decap_share [expr {$decap_share >= $::env(DECAP_SHARE)}] \
  [format "%.0f um2 of decap, %.1f%% of %.0f um2 of free rows (at least %s%%)" $decap_area $decap_share $free_area $::env(DECAP_SHARE)]
set short {}
set listing {}
foreach {region least} $::env(RESERVE) {
  set area [expr {[dict exists $filler $region] ? [dict get $filler $region] : 0.0}]
  lappend listing [format "%s %.0f" $region $area]
  if {$area < $least} {
    lappend short $region
  }
}
target filler_reserve [expr {[llength $listing] == 6 && ![llength $short]}] \
  "plain filler um2 by region: [join $listing {, }][expr {[llength $short] ? ", short in $short" : ""}]"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
