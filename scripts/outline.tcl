# =============================================================================
# outline.tcl  Die outline, margins and utilization against the frozen figures
# =============================================================================

# FLOORPLAN=floorplan.odb DATABASE=final.odb DIE_WIDTH=um DIE_HEIGHT=um MARGIN=um \
#   [UTILIZATION=fraction] openroad -exit -no_init scripts/outline.tcl

# Starting utilization: 0.53 for release 1.0 (specification 8.1), or
# UTILIZATION for release 2.0 (section 11.2)
set aspect_ratio   1.5
set utilization    [expr {[info exists ::env(UTILIZATION)] ? $::env(UTILIZATION) : 0.53}]
set utilization_by 0.01

set missing {}
foreach name {FLOORPLAN DATABASE DIE_WIDTH DIE_HEIGHT MARGIN} {
  if {![info exists ::env($name)]} {
    lappend missing "no $name given"
  }
}
foreach name {FLOORPLAN DATABASE} {
  if {[info exists ::env($name)] && ![file isfile $::env($name)]} {
    lappend missing "no database $::env($name)"
  }
}
if {[llength $missing]} {
  foreach problem $missing {
    puts "FAIL  $problem"
  }
  puts "OUTLINE FAIL"
  exit 1
}

set die_width  $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set margin     $::env(MARGIN)

source scripts/targets.tcl

# -----------------------------------------------------------------------------
# Databases
# -----------------------------------------------------------------------------

proc load {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# Fill, decap, tap and antenna cells hold no logic and stay out of the
# cell area
proc areas {block} {
  set dbu    [$block getDbUnitsPerMicron]
  set cells  0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} && ![string match ENDCAP* [$master getType]]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core      [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [list $cells $macros $core_area]
}

set floorplan  [load $::env(FLOORPLAN)]
set final      [load $::env(DATABASE)]
set dbu        [$floorplan getDbUnitsPerMicron]
set grid       [[[$floorplan getDataBase] getTech] getManufacturingGrid]
set site       [[lindex [$floorplan getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set die [$floorplan getDieArea]
puts [format "Floorplan die %.3f x %.3f um, core %.3f x %.3f um, site %.2f x %.2f um" \
        [um [$die dx]] [um [$die dy]] [um [[$floorplan getCoreArea] dx]] [um [[$floorplan getCoreArea] dy]] \
        [um $site_width] [um $row_height]]

# The floorplan rounds the height to whole rows and then the width to whole
# sites, so the width is within one site of 1.5 times the height
set excess [expr {[$die dx] - $aspect_ratio * [$die dy]}]
target aspect [expr {abs($excess) <= $site_width}] \
  [format "width/height %.5f, width %+.3f um from %.1f x height (limit one site)" \
     [expr {double([$die dx]) / [$die dy]}] [um $excess] $aspect_ratio]

target frozen_width [expr {[$die dx] == round($die_width * $dbu)}] \
  [format "%.3f um, frozen %.3f um" [um [$die dx]] $die_width]
target frozen_height [expr {[$die dy] == round($die_height * $dbu)}] \
  [format "%.3f um, frozen %.3f um" [um [$die dy]] $die_height]

set final_die [$final getDieArea]
target final_die [expr {[$final_die xMin] == [$die xMin] && [$final_die yMin] == [$die yMin]
                        && [$final_die xMax] == [$die xMax] && [$final_die yMax] == [$die yMax]}] \
  [format "final die (%.3f %.3f) (%.3f %.3f) um" [um [$final_die xMin]] [um [$final_die yMin]] \
     [um [$final_die xMax]] [um [$final_die yMax]]]

# -----------------------------------------------------------------------------
# Margins
# -----------------------------------------------------------------------------

# The core starts on the die's grid at the lower left and ends on whole
# sites and rows at the upper right
set margin_dbu [expr {round($margin * $dbu)}]
foreach {stage block} [list floorplan $floorplan final $final] {
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  set sides [list \
    left   [expr {[$core xMin] - [$die xMin]}] $grid \
    bottom [expr {[$core yMin] - [$die yMin]}] $grid \
    right  [expr {[$die xMax] - [$core xMax]}] $site_width \
    top    [expr {[$die yMax] - [$core yMax]}] $row_height]
  set wrong {}
  foreach {side width allowed} $sides {
    if {abs($width - $margin_dbu) > $allowed} {
      lappend wrong $side
    }
  }
  target ${stage}_margins [expr {![llength $wrong]}] \
    [format "left %.3f, bottom %.3f, right %.3f, top %.3f um, stated %.3f um" \
       [um [lindex $sides 1]] [um [lindex $sides 4]] [um [lindex $sides 7]] [um [lindex $sides 10]] $margin]
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

lassign [areas $floorplan] cells macros core_area
set used [expr {($cells + $macros) / $core_area}]
puts [format "Floorplan cells %.1f um2, macros %.1f um2, core %.1f um2" $cells $macros $core_area]
target utilization [expr {abs($used - $utilization) <= $utilization_by}] \
  [format "%.4f at the floorplan (%.2f +- %.2f)" $used $utilization $utilization_by]

# Recorded, not held: the tree and repair add cells after the floorplan
lassign [areas $final] cells macros core_area
puts [format "Final cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.4f" \
        $cells $macros $core_area [expr {($cells + $macros) / $core_area}]]

puts "$passed passed, $failed failed"
if {$failed} {
  puts "OUTLINE FAIL"
  exit 1
}
puts "OUTLINE PASS"
