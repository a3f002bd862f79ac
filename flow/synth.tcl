# =============================================================================
# synth.tcl  RTL to SG13G2 gates with Yosys
# =============================================================================

yosys -import
package require json
source flow/config.tcl

set design [json::json2dict [read [open design.json]]]
file mkdir $build

# -----------------------------------------------------------------------------
# Read
# -----------------------------------------------------------------------------

# Clock gate cells and SRAMs stay black boxes
read_liberty -lib $cell_lib(slow)
foreach lib $macro_libs(slow) {
  read_liberty -lib $lib
}

set lanes [expr {[info exists ::env(LANES)] && $::env(LANES) ne "" ? [list -G LANES=$::env(LANES)] : {}}]
read_slang --top $design_name {*}$lanes {*}[dict get $design files]
hierarchy -check -top $design_name

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------

# Register arrays become registers one word each before synthesis, whose
# memory sharing would otherwise pair words into wider rows and give their
# registers names that do not match the RTL's words
memory_collect
memory_map

synth -top $design_name -flatten -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# Registers take the names of their outputs, for equivalence
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------

set dont_use_args [concat {*}[lmap cell $dont_use { list -dont_use $cell }]]
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load [expr {$abc_load_ff / 1000.0}]"
close $constraints

abc -D $clock_period_ps -liberty $cell_lib(slow) -constr $build/abc.constr {*}$dont_use_args
opt_clean -purge

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge
check -assert -mapped

# -----------------------------------------------------------------------------
# Netlist and reports
# -----------------------------------------------------------------------------

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
set liberty_args [concat -liberty $cell_lib(slow) {*}[lmap lib $macro_libs(slow) { list -liberty $lib }]]
tee -q -o $build/synth_stat.txt stat {*}$liberty_args

# Cell counts by group
proc count {selection} {
  global build liberty_args
  tee -q -o $build/count.json stat -json {*}$liberty_args $selection
  set top [lindex [dict values [dict get [json::json2dict [read [open $build/count.json]]] modules]] 0]
  return [list [dict get $top num_cells] [dict get $top area]]
}

set groups {
  all         *
  macros      t:RM_*
  standard    t:sg13g2_*
  buffers     t:sg13g2_buf_*
  ties        t:sg13g2_tie*
  flops       t:sg13g2_*df*
  clock_gates t:sg13g2_slgcp_1
}
set report [open $build/synth_cells.txt w]
puts $report [format "%-12s %8s %12s" group cells area_um2]
foreach {group selection} $groups {
  lassign [count $selection] cells($group) area($group)
  puts $report [format "%-12s %8d %12.1f" $group $cells($group) $area($group)]
}
set logic [expr {$cells(standard) - $cells(buffers) - $cells(ties)}]
puts $report [format "%-12s %8d %12.1f" logic $logic [expr {$area(standard) - $area(buffers) - $area(ties)}]]
close $report
file delete $build/count.json
