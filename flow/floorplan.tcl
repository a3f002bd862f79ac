# =============================================================================
# floorplan.tcl  Die, scan flops, macros and pins
# =============================================================================

source flow/config.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_liberty $cell_lib(slow)
foreach lib $macro_libs(slow) {
  read_liberty $lib
}

read_verilog $build/synth.v
link_design $design_name
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Netlist clean-up
# -----------------------------------------------------------------------------

# One tie for each tied pin, then synthesis buffers go, since repair
# places its own where the wires need them
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]
remove_buffers

# Scan flops now, because on IHP scan_replace crashes once the grid exists
scan_replace

set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL"} {
    $enable connect $scan_enable
  }
}

# -----------------------------------------------------------------------------
# Die and core
# -----------------------------------------------------------------------------

# The outline is frozen with the RTL, so a later netlist keeps the die that
# the frozen scan netlist gave at 53% utilization (release 2.0: the die of
# flow/compact/config.tcl). The margin of 30.24 um is 8 rows and 63 sites,
# so rows and tracks start on the die's own grid.
set dbu        [$block getDbUnitsPerMicron]
lassign $die_size die_width die_height
set margin     $die_margin
set site_width 0.48
set row_height 3.78

set core_left   $margin
set core_bottom $margin
set core_right  [expr {$die_width - $margin}]
set core_top    [expr {$die_height - $margin}]

# Standard-cell area of the scan netlist, before the interface cells below,
# for the outline's derivation
set scan_netlist_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set scan_netlist_area [expr {$scan_netlist_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks $top_layer

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Four line buffers in a column beside the ingress strip, from the north
# edge down: u_buf0 over channel C1 over u_buf1, then u_buf2 over channel C2
# over u_buf3, each pair with its pins facing into its channel
set channel       [expr {21 * $row_height}]
set halo          10.0

proc macro {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] $pattern]
  if {[llength $found] != 1} {
    error "macro $pattern matches [llength $found] instances"
  }
  return [[ord::get_db_block] findInst $found]
}

set buffer_height [expr {[[[macro *u_buf0.u_macro] getMaster] getHeight] / double($dbu)}]
set buffer_width  [expr {[[[macro *u_buf0.u_macro] getMaster] getWidth] / double($dbu)}]
set column_left   [expr {$core_left + round($ingress_strip / $site_width) * $site_width}]
set column_right  [expr {$column_left + $buffer_width}]

set buffer0_bottom [expr {$core_top - $buffer_height}]
set buffer1_bottom [expr {$buffer0_bottom - $channel - $buffer_height}]
set buffer2_bottom [expr {$buffer1_bottom - $buffer_height - $column_gap}]
set buffer3_bottom [expr {$buffer2_bottom - $channel - $buffer_height}]

place_macro -macro_name [[macro *u_buf0.u_macro] getName] -location [list $column_left $buffer0_bottom] -orientation R0
place_macro -macro_name [[macro *u_buf1.u_macro] getName] -location [list $column_left $buffer1_bottom] -orientation MX
place_macro -macro_name [[macro *u_buf2.u_macro] getName] -location [list $column_left $buffer2_bottom] -orientation R0
place_macro -macro_name [[macro *u_buf3.u_macro] getName] -location [list $column_left $buffer3_bottom] -orientation MX

# Coefficient memory on the north edge of the east region, pins south
set coef          [macro *u_coef*.u_macro]
set coef_width    [expr {[[$coef getMaster] getWidth] / double($dbu)}]
set coef_height   [expr {[[$coef getMaster] getHeight] / double($dbu)}]
set east_left     [expr {$column_right + $halo}]
set coef_left     [expr {$east_left + round(($core_right - $east_left - $coef_width) / 2 / $site_width) * $site_width}]
place_macro -macro_name [$coef getName] -location [list $coef_left [expr {$core_top - $coef_height}]] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep-out ring around each macro: no rows, and a blockage that the global
# placer sees too
cut_rows -halo_width_x $halo -halo_width_y $halo
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
      [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
  }
}

# -----------------------------------------------------------------------------
# Macro interface cells
# -----------------------------------------------------------------------------

# Each macro's read registers and a buffer for each driven input sit in the
# rows next to its pins and stay there, so that the pins see short wires
# whatever the placer does with the logic behind them. The controls sit in
# the middle of a 784 um edge, 400 um from the nearest channel mouth.
set db           [ord::get_db]
set pin_buffer   sg13g2_buf_4
set search_sites 40
set tie_cells    [list [lindex $tie_high 0] [lindex $tie_low 0]]
set occupied     [dict create]

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Rows beside a macro's pin edge, nearest first
proc pin_rows {macro} {
  set box  [$macro getBBox]
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
    if {[$macro getOrient] eq "R0" && [$row_box yMax] <= [$box yMin]} {
      lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
    } elseif {[$macro getOrient] eq "MX" && [$row_box yMin] >= [$box yMax]} {
      lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
    }
  }
  return [lmap entry [lsort -integer -index 0 $rows] { lindex $entry 1 }]
}

# Nearest free sites to x in the first row that has them
proc place_beside {inst x rows} {
  upvar #0 occupied occupied search_sites search_sites
  set width [[$inst getMaster] getWidth]
  foreach row $rows {
    set site   [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set box    [$row getBBox]
    set start  [expr {$origin + round(($x - $width / 2 - $origin) / double($site)) * $site}]
    set taken  [expr {[dict exists $occupied $row] ? [dict get $occupied $row] : {}}]
    for {set step 0} {$step <= 2 * $search_sites} {incr step} {
      set shift [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
      set left  [expr {$start + $shift}]
      set right [expr {$left + $width}]
      if {$left < [$box xMin] || $right > [$box xMax]} continue
      set free 1
      foreach span $taken {
        if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {!$free} continue
      dict lappend occupied $row [list $left $right]
      $inst setOrient [$row getOrient]
      $inst setLocation $left [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "no free site beside [$inst getName]"
}

set read_registers 0
set pin_buffers    0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set rows    [pin_rows $macro]
  set inputs  {}
  set outputs {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "A_CLK"} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $tie_cells} continue
    lappend inputs $iterm
  }

  # Read registers first, since the read path binds
  foreach iterm [lsort -command {apply {{a b} { expr {[pin_center $a] - [pin_center $b]} }}} $outputs] {
    set loads [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
    if {[llength $loads] != 1} continue
    set register [[lindex $loads 0] getInst]
    if {![[$register getMaster] isSequential]} continue
    place_beside $register [pin_center $iterm] $rows
    incr read_registers
  }

  foreach iterm [lsort -command {apply {{a b} { expr {[pin_center $a] - [pin_center $b]} }}} $inputs] {
    set name   "[$macro getName]_[string map {[ _ ] {}} [[$iterm getMTerm] getName]]"
    set buffer [odb::dbInst_create $block [$db findMaster $pin_buffer] ${name}_buffer]
    set net    [odb::dbNet_create $block ${name}_pin]
    set driven [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $driven
    [$buffer findITerm X] connect $net
    $net setDoNotTouch 1
    place_beside $buffer [pin_center $iterm] $rows
    incr pin_buffers
  }
}
puts "Placed $read_registers read registers and $pin_buffers pin buffers beside the macro pins"

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Beamformer stream on the west edge between the channels, uplink on the
# east edge beside the egress, AHB-Lite, scan, clocks and resets south
set channel1_middle [expr {$buffer1_bottom + $buffer_height + $channel / 2}]
set channel2_middle [expr {$buffer3_bottom + $buffer_height + $channel / 2}]
set east_middle     [expr {($channel1_middle + $channel2_middle) / 2}]
set up_span         200.0

if {$pin_plan eq ""} {
  set_io_pin_constraint -region left:$channel2_middle-$channel1_middle \
    -pin_names [get_ports {bf_*}]
  set_io_pin_constraint -region right:[expr {$east_middle - $up_span}]-[expr {$east_middle + $up_span}] \
    -pin_names [get_ports {up_*}]
  set_io_pin_constraint -region bottom:$core_left-[expr {$column_right}] \
    -pin_names [get_ports {ahb_* hclk hresetn}]
  set_io_pin_constraint -region bottom:[expr {$column_right}]-$core_right \
    -pin_names [get_ports {scan_* rst_n}]

  # The compute clock starts below the middle of the free core area, and
  # flow/scan.tcl moves it below the middle of the placed registers
  set free_x 0.0
  set free_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [$box area]
    set free_x [expr {$free_x + $area * [$box xCenter]}]
    set free_area [expr {$free_area + $area}]
  }
  set clock_x [expr {round($free_x / $free_area / $dbu / $site_width) * $site_width}]
  # place_pin takes the centre, so the 1 um pin is centred 0.5 um inside the
  # edge to stay within the die
  place_pin -pin_name clk -layer $pin_layer_x -location [list $clock_x 0.5] -pin_size {0.2 1.0}

  place_pins -hor_layers $pin_layer_y -ver_layers $pin_layer_x -min_distance 2 -min_distance_in_tracks
} else {
  source flow/compact/pins.tcl
}

# -----------------------------------------------------------------------------
# Check and report
# -----------------------------------------------------------------------------

# place_macro refuses overlaps and places outside the core, which leaves
# the manufacturing grid
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set report [open $build/floorplan.txt w]
puts $report [format "%-22s %12.1f" scan_netlist_area_um2 $scan_netlist_area]
puts $report [format "%-22s %12.1f" cell_area_um2 $cell_area]
puts $report [format "%-22s %12.1f" macro_area_um2 $macro_area]
puts $report [format "%-22s %12.1f" core_area_um2 [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]]
puts $report [format "%-22s %12.2f" core_width_um [expr {$core_right - $core_left}]]
puts $report [format "%-22s %12.2f" core_height_um [expr {$core_top - $core_bottom}]]
puts $report [format "%-22s %12.2f" die_width_um $die_width]
puts $report [format "%-22s %12.2f" die_height_um $die_height]
puts $report [format "%-22s %12.4f" utilization [expr {($cell_area + $macro_area) / (($core_right - $core_left) * ($core_top - $core_bottom))}]]
close $report

write_db $build/floorplan.odb
