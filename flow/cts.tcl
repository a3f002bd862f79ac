# =============================================================================
# cts.tcl  Clock tree from the gate structure, then repair
# =============================================================================

source flow/config.tcl

define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $cell_lib($corner)
  foreach lib $macro_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $build/place.odb

source constraints/func.sdc
source flow/wire_rc.tcl
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set db    [ord::get_db]
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move loads of a net behind a new buffer, which then drives them
proc insert_driver {net loads master name x y} {
  global block
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  set buffer [odb::dbInst_create $block $master $name]
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# -----------------------------------------------------------------------------
# Port drivers
# -----------------------------------------------------------------------------

# The port buffers become sg13g2_buf_8, which the tree builder does not use
# itself, so that it still builds the root net behind them
set driver_master [$db findMaster sg13g2_buf_8]
foreach port {clk hclk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    [$iterm getInst] swapMaster $driver_master
  }
}

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# Each gate moves to the centre of its loads, the stage gates first and then
# the unit gates, to the centre of their stage gates and registers
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}

set pending $gates
while {[llength $pending]} {
  set waiting {}
  foreach gate $pending {
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    set blocked 0
    foreach load $loads {
      if {$load in $pending} {
        set blocked 1
      }
    }
    if {$blocked} {
      lappend waiting $gate
      continue
    }
    set x 0.0
    set y 0.0
    foreach load $loads {
      lassign [centre $load] load_x load_y
      set x [expr {$x + $load_x / double([llength $loads])}]
      set y [expr {$y + $load_y / double([llength $loads])}]
    }
    $gate setLocation [expr {int($x)}] [expr {int($y)}]
  }
  if {[llength $waiting] == [llength $pending]} {
    error "clock gates drive each other in a loop"
  }
  set pending $waiting
}

# A gate drives one sg13g2_buf_8 beside it, because the tree builder splits
# a gated net into a tree for registers and one for gates and macros, and
# the gate alone cannot drive the wire to both roots
foreach gate $gates {
  lassign [centre $gate] x y
  set net [[$gate findITerm GCLK] getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
  insert_driver $net $loads $driver_master [$gate getName]_drive $x $y
}
detailed_placement

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------

# IHP's fanout limit of 8 binds the tree too, so leaves hold at most eight
# sinks. Buffers 300 um apart halve the levels of the stock 100 um spacing.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 300 \
  -apply_ndr none
repair_clock_nets

# With 300 um between buffers a subtree root can drive 16 branches or more,
# beyond IHP's fanout limit, so such a buffer gets a twin for the half of its
# loads that lies farther along the longer side of their spread, and both
# halves are split again while they hold more than eight
set split   0
set drivers [lmap inst [$block getInsts] { expr {[string match clkbuf_* [$inst getName]] ? $inst : [continue]} }]
while {[llength $drivers]} {
  set inst    [lindex $drivers 0]
  set drivers [lrange $drivers 1 end]
  set net   [[$inst findITerm X] getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
  if {[llength $loads] <= 8} continue
  set placed [lmap load $loads { concat [centre [$load getInst]] $load }]
  set box    [$net getTermBBox]
  set axis   [expr {[$box dx] >= [$box dy] ? 0 : 1}]
  set placed [lsort -integer -index $axis $placed]
  set far    [lrange $placed [expr {[llength $placed] / 2}] end]
  set x      [expr {int([tcl::mathop::+ {*}[lmap entry $far { lindex $entry 0 }]] / [llength $far])}]
  set y      [expr {int([tcl::mathop::+ {*}[lmap entry $far { lindex $entry 1 }]] / [llength $far])}]
  set name   [$inst getName]_twin
  for {set copy 2} {[$block findInst $name] ne "NULL"} {incr copy} {
    set name [$inst getName]_twin$copy
  }
  set twin   [insert_driver $net [lmap entry $far { lindex $entry 2 }] [$inst getMaster] $name $x $y]
  [$twin findITerm A] disconnect
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  lappend drivers $inst $twin
  incr split
}
puts "Clock buffers split: $split"
detailed_placement

# A leaf buffer can come to rest across the macro column from some of its
# sinks, and then drives them over 800 um of wire, far beyond the clock-pin
# slew limit. Flip-flops beyond the reach (300 um in release 1.0) from their
# driver move to a twin of the driver at their centre, one for each side of
# it, so that they keep the number of stages and the long wire moves up to
# the stronger net above.
# Where the net above already has eight loads, the driver itself drives the
# new buffer.
set reach      [expr {$clock_twin_reach_um * [$block getDbUnitsPerMicron]}]
set max_fanout 8
set far_buffers 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  lassign [centre $inst] x0 y0
  set sides [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [centre [$iterm getInst]] x y
    if {abs($x - $x0) + abs($y - $y0) > $reach} {
      dict lappend sides [expr {$x < $x0 ? "west" : "east"}] $iterm
    }
  }
  set near [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
  dict for {side loads} $sides {
    set x [expr {int([tcl::mathop::+ {*}[lmap load $loads { lindex [centre [$load getInst]] 0 }]] / [llength $loads])}]
    set y [expr {int([tcl::mathop::+ {*}[lmap load $loads { lindex [centre [$load getInst]] 1 }]] / [llength $loads])}]

    # A driver all of whose loads are distant moves to the first group instead
    if {[llength $loads] == $near} {
      $inst setLocation $x $y
      incr far_buffers
      break
    }
    set near  [expr {$near - [llength $loads]}]
    set twin  [insert_driver $net $loads [$inst getMaster] [$inst getName]_$side $x $y]
    set above [[$inst findITerm A] getNet]
    if {[llength [lmap iterm [$above getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]] < $max_fanout} {
      [$twin findITerm A] disconnect
      [$twin findITerm A] connect $above
    }
    incr far_buffers
  }
}
puts "Twins for distant clock loads: $far_buffers"
detailed_placement

set ::clock_tree_built 1
source constraints/func.sdc

# -----------------------------------------------------------------------------
# Early leaves
# -----------------------------------------------------------------------------

# The tree builder clocks the macros early by their internal insertion
# delay, and leaves a few small gated nets short. Such leaf nets get buffers
# beside their sinks until they reach the floor ($clock_leaf_floor_ns of
# flow/config.tcl), at the slow corner.
set floor_ns   $clock_leaf_floor_ns
set delay_cell [$db findMaster sg13g2_buf_4]
set leaves     [dict create]

# Each macro clock pin first gets a driver of its own at the pin, because
# the macros of one leaf net lie up to 400 um apart
set macro_drivers 0
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    dict lappend leaves [get_nets -of_objects $pin] $pin
    continue
  }
  lassign [$iterm getAvgXY] found x y
  insert_driver [$iterm getNet] [list $iterm] $driver_master clkmacro_$macro_drivers $x $y
  dict set leaves [get_nets clkmacro_${macro_drivers}_net] [list $pin]
  incr macro_drivers
}
detailed_placement

set added 0
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set early {}
  foreach net [dict keys $leaves] {
    set first 1e9
    foreach pin [dict get $leaves $net] {
      set first [expr {min($first, [get_property $pin arrival_max_rise])}]
    }
    if {$first < $floor_ns} {
      lappend early $net
    }
  }
  if {![llength $early]} break
  foreach net $early {
    set sinks [dict get $leaves $net]
    set x 0.0
    set y 0.0
    foreach pin $sinks {
      lassign [centre [sta::sta_to_db_inst [get_cells -of_objects $pin]]] sink_x sink_y
      set x [expr {$x + $sink_x / double([llength $sinks])}]
      set y [expr {$y + $sink_y / double([llength $sinks])}]
    }
    insert_driver [sta::sta_to_db_net $net] [lmap pin $sinks { sta::sta_to_db_pin $pin }] \
      $delay_cell clkdelay_$added [expr {int($x)}] [expr {int($y)}]
    dict unset leaves $net
    dict set leaves [get_nets clkdelay_${added}_net] $sinks
    incr added
  }
  detailed_placement
}
puts "Leaf delay buffers: $added"

# -----------------------------------------------------------------------------
# Padding trim
# -----------------------------------------------------------------------------

# The tree builder pads short branches up to the latency that its own wire
# model gives the deepest branch, which lies about 0.2 ns beyond the deepest
# unpadded branch on the correlated estimates. Padding buffers whose sinks
# all stay within the skew budget without them are bypassed, latest first,
# until no sink arrives after the deepest unpadded one.
set trim_margin 0.02
set skew_budget 0.45
set trimmed     0

proc padding {inst} {
  return [expr {[string match delaybuf_* [$inst getName]] || [string match clkdelay_* [$inst getName]]}]
}

for {set round 0} {$round < 30} {incr round} {
  estimate_parasitics -placement
  set arrival [dict create]
  set below   [dict create]
  set deepest 0.0
  foreach pin [all_registers -clock clk -clock_pins] {
    set time   [get_property $pin arrival_max_rise]
    set name   [get_full_name $pin]
    set padded 0
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    while {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[padding $inst]} {
        dict lappend below [$inst getName] $name
        set padded 1
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set driver [[$input getNet] getFirstOutput]
    }
    dict set arrival $name $time
    if {!$padded} {
      set deepest [expr {max($deepest, $time)}]
    }
  }
  set target [expr {$deepest + $trim_margin}]
  set floor  [expr {$target - $skew_budget}]

  # Latest branches first, each sink moved once a round
  set candidates {}
  dict for {name sinks} $below {
    set times [lmap sink $sinks { dict get $arrival $sink }]
    set late  [tcl::mathfunc::max {*}$times]
    if {$late <= $target} continue
    set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    if {[tcl::mathfunc::min {*}$times] - $delay < $floor} continue

    # The driver takes over the buffer's loads, within the fanout limit
    set buffer [$block findInst $name]
    set fanout [expr {[llength [[[$buffer findITerm A] getNet] getITerms]] - 2 + [llength [[[$buffer findITerm X] getNet] getITerms]] - 1}]
    if {$fanout > $max_fanout} continue
    lappend candidates [list $late $name $sinks]
  }
  if {![llength $candidates]} break
  set moved  [dict create]
  set bypass {}
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate late name sinks
    if {[llength [lmap sink $sinks { expr {[dict exists $moved $sink] ? $sink : [continue]} }]]} continue
    foreach sink $sinks {
      dict set moved $sink 1
    }
    lappend bypass [get_cells $name]
  }

  # remove_buffers with no instance strips every buffer, the tree's too
  if {![llength $bypass]} break
  remove_buffers {*}$bypass
  incr trimmed [llength $bypass]
}
puts [format "Padding buffers trimmed: %d, deepest unpadded sink %.3f ns" $trimmed $deepest]

# -----------------------------------------------------------------------------
# Repair at both corners
# -----------------------------------------------------------------------------

# Scan enable is free, so that the shift paths get hold repair as well
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100 -max_passes 10

# Buffer removal in timing repair can leave fanout over the limit
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

write_db $build/cts.odb

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set report $build/cts_timing.txt
report_worst_slack -max -digits 3                                         > $report
report_tns -digits 3                                                     >> $report
report_worst_slack -min -digits 3                                        >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > $build/cts_paths_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $build/cts_paths_hold.txt
