# =============================================================================
# unit_cells.tcl  Standard cells per unit from a hierarchical synthesis
# =============================================================================

yosys -import
package require json
source flow/config.tcl

set design [json::json2dict [read [open design.json]]]
file mkdir $build

# -----------------------------------------------------------------------------
# Read
# -----------------------------------------------------------------------------

read_liberty -lib $cell_lib(slow)
foreach lib $macro_libs(slow) {
  read_liberty -lib $lib
}

# Hierarchy is kept so that every unit is mapped on its own. Nothing is
# optimized across unit boundaries, so the total lies above the flat count of
# flow/synth.tcl.
set lanes [expr {[info exists ::env(LANES)] && $::env(LANES) ne "" ? [list -G LANES=$::env(LANES)] : {}}]
read_slang --keep-hierarchy --top $design_name {*}$lanes {*}[dict get $design files]
hierarchy -check -top $design_name

# -----------------------------------------------------------------------------
# Synthesis and mapping, as flow/synth.tcl but without flattening
# -----------------------------------------------------------------------------

memory_collect
memory_map

synth -top $design_name -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

set dont_use_args [concat {*}[lmap cell $dont_use { list -dont_use $cell }]]
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt

set constraints [open $build/unit_cells.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load [expr {$abc_load_ff / 1000.0}]"
close $constraints

abc -D $clock_period_ps -liberty $cell_lib(slow) -constr $build/unit_cells.constr {*}$dont_use_args
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

# -----------------------------------------------------------------------------
# Counts per instance of the top
# -----------------------------------------------------------------------------

write_json $build/unit_cells.json
set modules [dict get [json::json2dict [read [open $build/unit_cells.json]]] modules]

# Cell areas from the slow Liberty, which holds the same areas as the others
set cell_area [dict create]
set liberty [read [open $cell_lib(slow)]]
foreach {- name area} [regexp -all -inline {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([0-9.]+)} $liberty] {
  dict set cell_area $name $area
}
if {[dict size $cell_area] == 0} {
  error "no cell areas read from $cell_lib(slow)"
}

# Kit standard cells of a module and of every module below it, macros
# aside, as a count and an area in um2
proc standard_cells {module {what count}} {
  global modules cell_area
  set total 0
  dict for {name cell} [dict get $modules $module cells] {
    set type [dict get $cell type]
    if {[string match sg13g2_* $type]} {
      if {$what eq "count"} {
        incr total
      } elseif {[dict exists $cell_area $type]} {
        set total [expr {$total + [dict get $cell_area $type]}]
      } else {
        error "no area for $type"
      }
    } elseif {[dict exists $modules $type]} {
      set total [expr {$total + [standard_cells $type $what]}]
    }
  }
  return $total
}

set report [open $build/unit_cells.txt w]
puts $report [format "%-30s %-22s %8s %12s" instance module cells area_um2]
set units 0
set unit_area 0.0
set cells [dict get $modules $design_name cells]
foreach name [lsort [dict keys $cells]] {
  set type [dict get $cells $name type]
  if {[dict exists $modules $type] && ![string match sg13g2_* $type]} {
    set count [standard_cells $type]
    set area  [standard_cells $type area]
    incr units $count
    set unit_area [expr {$unit_area + $area}]
    puts $report [format "%-30s %-22s %8d %12.1f" $name [lindex [split $type \$] 0] $count $area]
  }
}
if {$units == 0} {
  error "no unit instances below $design_name, so the hierarchy was not kept"
}
set top_cells [expr {[standard_cells $design_name] - $units}]
set top_area  [expr {[standard_cells $design_name area] - $unit_area}]
puts $report [format "%-30s %-22s %8d %12.1f" "(top level)" $design_name $top_cells $top_area]
puts $report [format "%-30s %-22s %8d %12.1f" total "" [standard_cells $design_name] [standard_cells $design_name area]]
close $report
log [read [open $build/unit_cells.txt]]
file delete $build/unit_cells.json
