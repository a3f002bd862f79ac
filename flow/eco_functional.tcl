# =============================================================================
# eco_functional.tcl  Release 1.1 patch on the routed release 1.0 database
# =============================================================================

source flow/config.tcl
source flow/procs.tcl

set release   $::env(RELEASE_BUILD)
set signoff   $::env(RELEASE_PARASITICS)

define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $cell_lib($corner)
  foreach lib $macro_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $release/final.odb

set ::clock_tree_built 1
source constraints/func.sdc
source flow/wire_rc.tcl
set_dont_use $dont_use
set_routing_layers -signal [lindex $signal_layers 0]-$top_layer -clock [lindex $clock_layers 0]-$top_layer

set block [ord::get_db_block]

# The pins of a net with their cells' masters and places; a net whose
# signature changes in the ECO loses its wires
proc net_signatures {} {
  global block
  set result [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]@[join [$inst getLocation] ,]:[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}

proc report_state {tag} {
  global build
  set report $build/eco_$tag.txt
  report_worst_slack -max -digits 3                                     > $report
  report_tns -digits 3                                                 >> $report
  report_worst_slack -min -digits 3                                    >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 >> $report
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $report
}

# Every released cell that is still in place and unchanged is held while
# the new ones are legalized
proc hold_released {status} {
  global block released
  set held 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $released $name]} continue
    if {[dict get $released $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    if {$status eq "LOCKED" && [$inst getPlacementStatus] ne "PLACED"} continue
    if {$status eq "PLACED" && [$inst getPlacementStatus] ne "LOCKED"} continue
    $inst setPlacementStatus $status
    incr held
  }
  return $held
}

# -----------------------------------------------------------------------------
# Functional patch
# -----------------------------------------------------------------------------

remove_fillers
set before [net_signatures]
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The incremental global router follows every edit from here on, so that
# new and changed nets get routes of their own
global_route -start_incremental
source $build/patch.tcl
global_connect
puts "ECO patch: [llength $eco_new_cells] cells added, [llength $eco_removed_cells] removed"

# New cells start where the patch computed them and are legalized with
# every released cell held. Legalization ends the router's incremental
# state, so it is closed here and opened again for the repair.
set held [hold_released LOCKED]
detailed_placement
hold_released PLACED
check_placement -verbose
puts "ECO placement: $held cells held"
global_route -end_incremental

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# The released nets take sign-off's extracted parasitics of each corner,
# the new and changed ones placement estimates. Global-route estimates are
# not used, because the released database's routes miss some pins and
# repair_design then stops (RSZ-0074).
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner slow $signoff/slow_1p08V_125C.spef
read_spef -corner fast $signoff/fast_1p32V_m40C.spef
report_state before

# The repair works only on the nets that the patch touched and on the
# cells on them, and every other net and cell is kept as it is. Scan enable
# is free, so that the shift paths get hold repair.
set patched [net_signatures]
set kept_nets {}
set free_cells [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $patched $name]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  } else {
    foreach iterm [$net getITerms] {
      dict set free_cells [[$iterm getInst] getName] 1
    }
  }
}
set kept_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $free_cells [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
  $inst setDoNotTouch 1
  lappend kept_cells $inst
}
puts "ECO repair: [llength $kept_nets] nets and [llength $kept_cells] cells kept, [dict size $free_cells] cells free"

unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports scan_en]

foreach net $kept_nets {
  $net setDoNotTouch 0
}
foreach inst $kept_cells {
  $inst setDoNotTouch 0
}

set held [hold_released LOCKED]
detailed_placement
hold_released PLACED
check_placement -verbose
report_state repaired

# -----------------------------------------------------------------------------
# Wires of changed nets
# -----------------------------------------------------------------------------

set after [net_signatures]
set changed {}
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed $name
}
set report [open $build/eco_nets.txt w]
puts $report [join [lsort $changed] \n]
close $report
set added 0
set report [open $build/eco_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    puts $report [$inst getName]
    incr added
  }
}
close $report
puts "ECO: [llength $changed] nets to route, $added cells added, $held cells held"
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose
route_with_antennas eco $build/eco.odb
