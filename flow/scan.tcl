# =============================================================================
# scan.tcl  Global placement and scan chains by location
# =============================================================================

source flow/config.tcl

read_db $build/pdn.odb
read_liberty $cell_lib(slow)
foreach lib $macro_libs(slow) {
  read_liberty $lib
}
set block [ord::get_db_block]

# Constraints, failing on any name that matches nothing
sta::redirect_string_begin
source constraints/func.sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp {not found} $messages]} {
  error "constraints/func.sdc names an object that does not exist"
}

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

source flow/wire_rc.tcl
set_dont_use $dont_use

# The area under the macro column belongs to the bus interface at its east
# end, next to the AHB pins, the west strip to the ingress beside the
# beamformer pins, and the middle rows of each channel to nothing, since the
# macros' interface cells fill the rows next to the pins. Left free, these
# areas take operand and product registers whose clock and data paths then
# span the column. The blockages hold only during global placement, so that
# repair and the clock tree can still buffer across them.
set halo            10.0
lassign $south_opening bus_width bus_height
set interface_rows  4
set dbu             [$block getDbUnitsPerMicron]
set core            [$block getCoreArea]
set column          [lmap inst [$block getInsts] { expr {[string match *u_buf?.u_macro [$inst getName]] ? [$inst getBBox] : [continue]} }]
set column_left     [tcl::mathfunc::min {*}[lmap box $column { $box xMin }]]
set column_right    [tcl::mathfunc::max {*}[lmap box $column { $box xMax }]]
set column_bottom   [tcl::mathfunc::min {*}[lmap box $column { $box yMin }]]
set beamformer_pins [lmap bterm [$block getBTerms] { expr {[string match bf_* [$bterm getName]] ? [lindex [$bterm getFirstPinLocation] 2] : [continue]} }]
set ingress_bottom  [expr {[tcl::mathfunc::min {*}$beamformer_pins] - round($ingress_margin * $dbu)}]
set ingress_top     [expr {[tcl::mathfunc::max {*}$beamformer_pins] + round($ingress_margin * $dbu)}]
set strip_right     [expr {$column_left - round($halo * $dbu)}]
set south_top       [expr {$column_bottom - round($halo * $dbu)}]
set bus_left        [expr {$column_right - round($bus_width * $dbu)}]
set bus_top         [expr {[$core yMin] + round($bus_height * $dbu)}]

# Release 2.0 keeps the area under the column for logic ($south_guide 0)
set guides {}
if {$south_guide} {
  lappend guides \
    [odb::dbBlockage_create $block [$core xMin] [$core yMin] $bus_left $south_top] \
    [odb::dbBlockage_create $block $bus_left $bus_top $column_right $south_top]
}
lappend guides \
  [odb::dbBlockage_create $block [$core xMin] $south_top $strip_right $ingress_bottom] \
  [odb::dbBlockage_create $block [$core xMin] $ingress_top $strip_right [$core yMax]]

# Each channel lies above a macro that faces north
set reserved [expr {round(($halo + $interface_rows * 3.78) * $dbu)}]
foreach lower $column {
  foreach upper $column {
    set gap [expr {[$upper yMin] - [$lower yMax]}]
    if {$gap > 0 && $gap < round(100 * $dbu)} {
      lappend guides [odb::dbBlockage_create $block $column_left [expr {[$lower yMax] + $reserved}] \
        $column_right [expr {[$upper yMin] - $reserved}]]
    }
  }
}

global_placement -timing_driven -density $place_density

foreach guide $guides {
  odb::dbBlockage_destroy $guide
}

# The compute clock enters below the middle of the register population,
# which the guides move east of where the floorplan could place it. Release
# 2.0 keeps release 1.1's pin order, so its clk stays where the plan put it.
if {$clock_pin_moved} {
  set flop_x 0.0
  set flops  0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set box [$inst getBBox]
    set flop_x [expr {$flop_x + ([$box xMin] + [$box xMax]) / 2.0}]
    incr flops
  }
  set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
  set clock_x    [expr {round($flop_x / $flops / $dbu / $site_width) * $site_width}]
  place_pin -pin_name clk -layer $pin_layer_x -location [list $clock_x 0.5] -pin_size {0.2 1.0}
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

# One chain holds every hclk flop, seven balanced chains hold the clk flops
# in strips from west to east. A synchronizer's second stage follows its
# first stage, so that no chain ends on a first stage.
proc scan_flops {clock} {
  set found {}
  foreach cell [all_registers -clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

proc placed {insts} {
  return [lmap inst $insts {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst
  }]
}

# Up the west half of a group and down the east half, so that both ends lie
# near the scan pins on the south edge
proc order {insts} {
  set by_x   [lsort -integer -index 0 [placed $insts]]
  set middle [expr {[llength $by_x] / 2}]
  set up     [lsort -integer -index 1 [lrange $by_x 0 [expr {$middle - 1}]]]
  set down   [lsort -integer -index 1 -decreasing [lrange $by_x $middle end]]
  return [lmap entry [concat $up $down] { lindex $entry 2 }]
}

set second_stage [dict create]
foreach inst [$block getInsts] {
  if {![string match *_sync.first_reg [$inst getName]]} continue
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "D"} {
      dict set second_stage $inst [$load getInst]
    }
  }
}
set followers [dict values $second_stage]

set hclk_flops [scan_flops hclk]
set clk_flops  [lmap entry [lsort -integer -index 0 [placed [scan_flops clk]]] { lindex $entry 2 }]
set total      0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr total
  }
}
if {[llength $hclk_flops] + [llength $clk_flops] != $total} {
  error "[expr {$total - [llength $hclk_flops] - [llength $clk_flops]}] scan flops are clocked by neither clk nor hclk"
}

set clk_chains [expr {$scan_chains - 1}]
set groups {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * [llength $clk_flops] / $clk_chains}]
  set last  [expr {($chain + 1) * [llength $clk_flops] / $clk_chains - 1}]
  lappend groups [lrange $clk_flops $first $last]
}
lappend groups $hclk_flops

# Stitch: scan_in to the first SCD, each Q to the next SCD, the last Q to
# scan_out in place of the tie that synthesis left on it
set tie_masters [list [lindex $tie_high 0] [lindex $tie_low 0]]
set report [open $build/scan.txt w]
puts $report [format "%-6s %-6s %7s  %-40s %s" chain clock flops first last]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops {}
  foreach inst [order [lindex $groups $chain]] {
    if {$inst in $followers} continue
    lappend flops $inst
    if {[dict exists $second_stage $inst]} {
      lappend flops [dict get $second_stage $inst]
    }
  }

  set previous [[sta::sta_to_db_port [get_ports "scan_in\[$chain\]"]] getNet]
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  [sta::sta_to_db_port [get_ports "scan_out\[$chain\]"]] connect $previous

  set clock [expr {$chain < $clk_chains ? "clk" : "hclk"}]
  puts $report [format "%-6d %-6s %7d  %-40s %s" $chain $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

# Ties left without loads
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $tie_masters} {
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
    }
  }
}

# -----------------------------------------------------------------------------
# Legalization and checks
# -----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp {unconstrained endpoint|no clock|combinational loop} $messages]} {
  error "timing constraints are incomplete"
}

write_db $build/scan.odb
