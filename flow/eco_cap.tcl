# =============================================================================
# eco_cap.tcl  Capacitance ECO on the routed database
# =============================================================================

# Release 1.2's ECO leaves a few register outputs that drive a wire across
# the macro column over their 300 fF limit, since repair_design finds no
# place for a buffer along a route over the macros. Each such driver gets a
# strong buffer beside it for its far loads. Reads the ECO database and the
# parasitics that flow/eco_extract.tcl wrote from it, writes the database back.

source flow/config.tcl
source flow/procs.tcl

define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $cell_lib($corner)
  foreach lib $macro_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $build/eco.odb

set ::clock_tree_built 1
source constraints/func.sdc
source flow/wire_rc.tcl
set_dont_use $dont_use
set_routing_layers -signal [lindex $signal_layers 0]-$top_layer -clock [lindex $clock_layers 0]-$top_layer
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

read_spef -corner slow $build/eco_cap_in_slow.spef
read_spef -corner fast $build/eco_cap_in_fast.spef

# -----------------------------------------------------------------------------
# Drivers over their limit
# -----------------------------------------------------------------------------

set text [sta::redirect_string_begin]
report_check_types -max_capacitance -violators -no_line_splits
set text [sta::redirect_string_end]
set drivers {}
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
    lappend drivers $pin
  }
}
puts "Drivers over their capacitance limit: [llength $drivers]"
if {![llength $drivers]} {
  exit
}
remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# Buffers
# -----------------------------------------------------------------------------

# Loads more than 100 um from the driver move behind an sg13g2_buf_8 placed
# at the driver, so the register keeps only its near loads
proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
}

set old_nets [dict create]
foreach net [$block getNets] {
  dict set old_nets [$net getName] [net_pins $net]
}
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] 1
}

# The buffer is made in the database, since insert_buffer with a location
# crashes in legalization here
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set added 0
foreach name $drivers {
  set driver [get_pins $name]
  lassign [pin_location $driver] driver_x driver_y
  set far {}
  foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
    lassign [pin_location $load] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 100 * $dbu} {
      lappend far [sta::sta_to_db_pin $load]
    }
  }
  if {![llength $far]} {
    puts "$name has no load beyond 100 um, left as it is"
    continue
  }
  incr added
  set net    [[sta::sta_to_db_pin $driver] getNet]
  set buffer [odb::dbInst_create $block $buffer_master eco_cap_$added]
  set output [odb::dbNet_create $block eco_cap_net_$added]
  foreach load $far {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation $driver_x $driver_y
  $buffer setPlacementStatus PLACED
  puts "$name: [llength $far] far loads behind eco_cap_$added"
}

# -----------------------------------------------------------------------------
# Legalization and wires
# -----------------------------------------------------------------------------

# Only the new buffers move
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $old_insts [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $old_nets $name] && [dict get $old_nets $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "Capacitance ECO: $added buffers, $changed nets to route"
global_route -end_incremental -congestion_report_file $build/eco_cap_congestion.rpt

filler_placement $filler_cells
global_connect
check_placement -verbose
route_with_antennas eco_cap $build/eco.odb
