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

# The core holds the scan netlist and the macros at the starting
# utilization. The die adds a margin on every side for the pins and is
# 1.5 times as wide as tall, so with margin m, aspect a and core area A:
#   (a H - 2 m) (H - 2 m) = A
# The margin is a whole number of rows and of sites, so the rows and the
# tracks start on the die's own grid. At LANES = 1 the scan netlist holds
# 657,499 um2 of cells beside 650,899 um2 of macros, for a core of
# 1941.12 x 1273.86 um in a die of 2001.60 x 1334.34 um. LANES = 2 would
# hold 883,176 um2 of cells, for a die of 2160.48 x 1440.18 um.
set dbu [$block getDbUnitsPerMicron]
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
set core_area [expr {($cell_area + $macro_area) / $utilization}]

set site_width 0.48
set row_height 3.78
set margin     30.24

set a          $aspect_ratio
set m          $margin
set die_height [expr {(2*$m*($a + 1) + sqrt(4*$m*$m*($a + 1)**2 - 4*$a*(4*$m*$m - $core_area))) / (2*$a)}]
set die_height [expr {2*$m + round(($die_height - 2*$m) / $row_height) * $row_height}]
set die_width  [expr {2*$m + round(($a*$die_height - 2*$m) / $site_width) * $site_width}]

set core_left   $margin
set core_bottom $margin
set core_right  [expr {$die_width - $margin}]
set core_top    [expr {$die_height - $margin}]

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
set ingress_strip 150.0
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
set buffer2_bottom [expr {$buffer1_bottom - $buffer_height}]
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
# Pins
# -----------------------------------------------------------------------------

# Beamformer stream on the west edge between the channels, uplink on the
# east edge beside the egress, AHB-Lite, scan, clocks and resets south
set channel1_middle [expr {$buffer1_bottom + $buffer_height + $channel / 2}]
set channel2_middle [expr {$buffer3_bottom + $buffer_height + $channel / 2}]
set east_middle     [expr {($channel1_middle + $channel2_middle) / 2}]
set up_span         200.0

set_io_pin_constraint -region left:$channel2_middle-$channel1_middle \
  -pin_names [get_ports {bf_*}]
set_io_pin_constraint -region right:[expr {$east_middle - $up_span}]-[expr {$east_middle + $up_span}] \
  -pin_names [get_ports {up_*}]
set_io_pin_constraint -region bottom:$core_left-[expr {$column_right}] \
  -pin_names [get_ports {ahb_* hclk hresetn}]
set_io_pin_constraint -region bottom:[expr {$column_right}]-$core_right \
  -pin_names [get_ports {scan_* rst_n}]

# The compute clock enters below the middle of the free core area, where
# the register population centres once placed
set free_x 0.0
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set area [$box area]
  set free_x [expr {$free_x + $area * [$box xCenter]}]
  set free_area [expr {$free_area + $area}]
}
set clock_x [expr {round($free_x / $free_area / $dbu / $site_width) * $site_width}]
place_pin -pin_name clk -layer $pin_layer_x -location [list $clock_x 0] -pin_size {0.2 1.0}

place_pins -hor_layers $pin_layer_y -ver_layers $pin_layer_x -min_distance 2 -min_distance_in_tracks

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

set report [open $build/floorplan.txt w]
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
