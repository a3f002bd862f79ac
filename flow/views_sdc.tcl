# =============================================================================
# views_sdc.tcl  Stand-alone constraints of one mode at one corner
# =============================================================================

# Chip integration has no /opt/signoff/sdc.tcl, so the reference registers'
# clock arrivals are written into the copy as numbers. Each mode and corner
# runs in a session of its own, because with several corners loaded the
# arrivals of the corners mix.

source flow/config.tcl

set corner $::env(CORNER)
set mode   $::env(MODE)

# -----------------------------------------------------------------------------
# Corner
# -----------------------------------------------------------------------------

# Typical views, which config.tcl leaves out
set cell_lib(typ)   $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_libs(typ) [lmap name $macro_names { string cat $kit/sg13g2_sram/lib/${name}_typ_1p20V_25C.lib }]
set spef(slow)      $build/final_slow.spef
set spef(typ)       $build/final.spef
set spef(fast)      $build/final_fast.spef

if {![info exists spef($corner)]} {
  error "CORNER must be slow, typ or fast, not '$corner'"
}
set sdc constraints/$mode.sdc
if {![file exists $sdc]} {
  error "MODE must name an SDC in constraints/, not '$mode'"
}

read_liberty $cell_lib($corner)
foreach lib $macro_libs($corner) {
  read_liberty $lib
}
read_db   $build/final.odb
read_spef $spef($corner)

set ::clock_tree_built 1
source $sdc

# -----------------------------------------------------------------------------
# Reference arrivals
# -----------------------------------------------------------------------------

# A delay with -reference_pin counts from the clock's arrival at that pin,
# the late one for -max and the early one for -min, rising edge
set in [open $sdc]
set text [read $in]
close $in

set references {}
foreach {line variable clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text] {
  set words [set $variable]
  if {![dict exists $words -reference_pin] || [dict get $words -clock] ne $clock} {
    error "$variable is '$words', not a reference pin of $clock; is the clock tree in final.odb?"
  }
  set pin [dict get $words -reference_pin]
  dict set references $variable [list $clock [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
if {![dict size $references]} {
  error "$sdc calls no at_mean_arrival"
}

set notes [list \
  "# Port budgets count from the clock arrival at one register near the mean," \
  "# measured on final.odb with [file tail $spef($corner)]. Input delays add the" \
  "# late arrival to -max and the early one to -min, output delays subtract" \
  "# them. The arrivals in ns:" \
  "#"]
dict for {variable reference} $references {
  lassign $reference clock pin early late
  lappend notes [format "#   %-5s %-52s early %.6f  late %.6f" $clock $pin $early $late]
}

# -----------------------------------------------------------------------------
# Stand-alone copy
# -----------------------------------------------------------------------------

set propagated {if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}}
if {[string first $propagated $text] < 0} {
  error "$sdc no longer sets propagated clocks under ::clock_tree_built"
}
set text [string map [list $propagated \
  "# The port delays below hold for the routed tree only\nset_propagated_clock \[all_clocks\]"] $text]

set view lazurite_${mode}_${corner}.sdc
set text [regsub {^(# =+\n# )\S+(  [^\n]*)} $text "\\1$view\\2, $corner corner"]

set kept {}
foreach line [split $text \n] {
  if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
    lappend kept {*}$notes
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s} $line]} {
    continue
  }
  if {[regexp {^(\s*)(set_input_delay|set_output_delay)(\s+)\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)(\s.*)$} $line \
         -> indent command gap variable side budget rest]} {
    if {![dict exists $references $variable]} {
      error "no reference for \$$variable in: $line"
    }
    lassign [dict get $references $variable] clock pin early late
    set arrival [expr {$side eq "max" ? $late : $early}]
    set delay [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
    set line [format "%s%s%s-clock %s -%s %9.6f %s" $indent $command $gap $clock $side $delay [string trim $rest]]
  }
  lappend kept $line
}
set text [join $kept \n]

# Nothing of the sign-off helper may remain
foreach word {source at_mean_arrival mean_clock_arrival clock_arrival \{*\}$} {
  foreach line [split $text \n] {
    if {![regexp {^\s*#} $line] && [string first $word $line] >= 0} {
      error "$view would still hold '$word': $line"
    }
  }
}

set views $build/views
file mkdir $views
set out [open $views/$view w]
puts -nonewline $out $text
close $out
puts "$views/$view: [dict size $references] reference registers"
dict for {variable reference} $references {
  puts "  $reference"
}
