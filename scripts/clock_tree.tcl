# =============================================================================
# clock_tree.tcl  Clock insertion delay and skew at one corner
# =============================================================================

# CORNER=slow|typ|fast DATABASE=x.odb SPEF=x.spef OUT=dir \
#   openroad -exit -no_init -threads 1 scripts/clock_tree.tcl
# ESTIMATE=1 in place of SPEF takes placement parasitics, for a tree that is
# not routed yet.

source flow/config.tcl

set corner   $::env(CORNER)
set out      $::env(OUT)
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)}]
file mkdir $out
set report [open $out/clock_tree_$corner.txt w]

proc say {text} {
  puts $text
  puts $::report $text
}

source scripts/targets.tcl

# -----------------------------------------------------------------------------
# Limits and cells
# -----------------------------------------------------------------------------

set limit_insertion 2.7
set limit_skew      0.6

set buffer_cells   {sg13g2_buf_* sg13g2_dlygate*}
set inverter_cells {sg13g2_inv_*}
set gate_cells     {sg13g2_slgcp_* sg13g2_lgcp_*}

proc names {list} {
  if {![llength $list]} {
    return ""
  }
  return " ([join [lrange $list 0 2] {, }][expr {[llength $list] > 3 ? ", ..." : ""}])"
}

proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# -----------------------------------------------------------------------------
# Design at this corner
# -----------------------------------------------------------------------------

# One corner's views only, because a session with several corners reports
# the extremes over all of them
set cell_lib(typ)   $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_libs(typ) [lmap name $macro_names { string cat $kit/sg13g2_sram/lib/${name}_typ_1p20V_25C.lib }]
if {![info exists cell_lib($corner)]} {
  error "CORNER must be slow, typ or fast, not $corner"
}
if {!$estimate && ![info exists ::env(SPEF)]} {
  error "SPEF is required unless ESTIMATE=1"
}

read_liberty $cell_lib($corner)
foreach lib $macro_libs($corner) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# The constraints come before the parasitics, because a load set after
# read_spef is timed wrongly until the SPEF is read again
set ::clock_tree_built 1
source constraints/func.sdc

if {$estimate} {
  source flow/wire_rc.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  read_spef $::env(SPEF)
  set parasitics [file tail $::env(SPEF)]
}

say "Corner $corner, parasitics from $parasitics, arrivals with the SDC's early and late derates"

# -----------------------------------------------------------------------------
# Trees in the database
# -----------------------------------------------------------------------------

# Sinks, driver pins, dummy loads, diodes and other loads of the tree from
# a clock port, through buffers, inverters and clock gates. A sink carries
# the number of inversions above it. Names lose the database's escapes, to
# match the timer's.
proc tree {port} {
  global buffer_cells inverter_cells gate_cells
  set sinks   {}
  set drivers [list $port]
  set dummies 0
  set diodes  0
  set others  {}
  set seen    {}
  set queue   [list [list [[[ord::get_db_block] findBTerm $port] getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] ne $port} {
        lappend others [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set cell   [$master getName]
      set pin    [[$iterm getMTerm] getName]
      set name   [string map {\\ {}} [$inst getName]]/$pin
      set output ""
      set invert 0
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        incr diodes
        continue
      }
      if {[$master isBlock]} {
        if {$pin eq "A_CLK"} {
          dict set sinks $name [list macro $parity]
        } else {
          lappend others $name
        }
        continue
      }
      if {[matches $gate_cells $cell] && $pin eq "CLK"} {
        set output [$inst findITerm GCLK]
      } elseif {[matches $buffer_cells $cell]} {
        set output [$inst getFirstOutput]
      } elseif {[matches $inverter_cells $cell]} {
        set output [$inst getFirstOutput]
        set invert 1
      }
      if {$output ne ""} {
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          incr dummies
        } else {
          lappend drivers [string map {\\ {}} [$inst getName]]/[[$output getMTerm] getName]
          lappend queue [list [$output getNet] [expr {$parity ^ $invert}]]
        }
      } elseif {$pin eq "CLK"} {
        dict set sinks $name [list register $parity]
      } else {
        lappend others $name
      }
    }
  }
  return [dict create sinks $sinks drivers $drivers dummies $dummies diodes $diodes others $others]
}

set trees [dict create clk [tree clk] hclk [tree hclk]]

# Every clock pin of a register or macro in the database, clocked or not
set clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set pin    [expr {[$master isBlock] ? "A_CLK" : "CLK"}]
  if {[matches $gate_cells [$master getName]] || [$inst findITerm $pin] eq "NULL"} continue
  lappend clock_pins [string map {\\ {}} [$inst getName]]/$pin
}
# With SPARES=1, spare flops whose clock pin a tie cell holds and whose
# output is unloaded are left out
set spares {}
if {[info exists ::env(SPARES)] && $::env(SPARES) eq "1"} {
  foreach name $clock_pins {
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL" || ![string match spare_* [[$iterm getInst] getName]]} continue
    set output [[[$iterm getInst] findITerm Q] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          lappend spares $name
        }
      }
    }
  }
  set kept {}
  foreach name $clock_pins {
    if {$name ni $spares} {
      lappend kept $name
    }
  }
  set clock_pins $kept
  say "spare flops left out: [llength $spares]"
}
set unclocked {}
foreach name $clock_pins {
  if {![dict exists $trees clk sinks $name] && ![dict exists $trees hclk sinks $name]} {
    lappend unclocked $name
  }
}
target clocked [expr {[llength $clock_pins] > 0 && ![llength $unclocked]}] \
  [format "%d register and macro clock pins in the database, %d on neither tree%s" \
     [llength $clock_pins] [llength $unclocked] [names $unclocked]]

# -----------------------------------------------------------------------------
# Parasitics on the tree nets
# -----------------------------------------------------------------------------

# A tree net without parasitics would time as a bare pin load
report_parasitic_annotation -report_unannotated > $out/annotation_$corner.txt
set unannotated {}
set declared    {}
set file [open $out/annotation_$corner.txt]
foreach text [split [read $file] \n] {
  if {[regexp {^Found (\d+) } $text -> count]} {
    lappend declared $count
  } elseif {[string trim $text] ne ""} {
    dict set unannotated [string map {\\ {}} [string trim $text]] 1
  }
}
close $file
set readable [expr {[llength $declared] == 2 && [tcl::mathop::+ {*}$declared] == [dict size $unannotated]}]
set bare {}
foreach clock {clk hclk} {
  foreach driver [dict get $trees $clock drivers] {
    if {[dict exists $unannotated $driver]} {
      lappend bare $driver
    }
  }
}
target parasitics [expr {$readable && ![llength $bare]}] \
  [format "%d tree nets, %d without parasitics%s" \
     [expr {[llength [dict get $trees clk drivers]] + [llength [dict get $trees hclk drivers]]}] \
     [llength $bare] [names $bare]]

# -----------------------------------------------------------------------------
# Arrival at every sink
# -----------------------------------------------------------------------------

set listing [open $out/clock_tree_${corner}_sinks.txt w]
puts $listing [format "%-5s %9s %9s  %s" clock late_ns early_ns pin]

foreach clock {clk hclk} {
  set found [dict get $trees $clock sinks]
  set clock_object [sta::find_clock $clock]

  set sinks     {}
  set timer     {}
  set registers 0
  set macros    0
  set missing   {}
  set extra     {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[matches $gate_cells $cell]} continue
    set name [get_full_name $pin]
    dict set timer $name 1
    if {![dict exists $found $name]} {
      lappend extra $name
      continue
    }
    lassign [dict get $found $name] kind parity
    if {$kind eq "macro"} {
      incr macros
    } else {
      incr registers
    }

    # A pin behind an odd number of inverters rises on the falling edge
    set edge [expr {[$clock_object time [expr {$parity ? "fall" : "rise"}]] * 1e9}]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
      lappend missing $name
      continue
    }
    lappend sinks [list $name [expr {$late - $edge}] [expr {$early - $edge}]]
  }
  set timed [llength $sinks]
  set lost  {}
  dict for {name entry} $found {
    if {![dict exists $timer $name]} {
      lappend lost $name
    }
  }

  say ""
  say [format "%-5s sinks       %d registers and %d macros from the timer, %d in the database tree" \
         $clock $registers $macros [dict size $found]]
  say [format "%-5s tree        %d drivers, %d dummy loads, %d diodes, %d other loads%s" $clock \
         [llength [dict get $trees $clock drivers]] [dict get $trees $clock dummies] [dict get $trees $clock diodes] \
         [llength [dict get $trees $clock others]] [names [dict get $trees $clock others]]]

  target ${clock}_sinks [expr {$timed > 0 && ![llength $extra] && ![llength $lost] && ![llength [dict get $trees $clock others]]}] \
    [format "%d timed, %d only in the timer%s, %d only in the database%s, %d other loads" \
       $timed [llength $extra] [names $extra] [llength $lost] [names $lost] [llength [dict get $trees $clock others]]]
  target ${clock}_arrivals [expr {![llength $missing]}] \
    [format "%d sinks without an arrival%s" [llength $missing] [names $missing]]
  if {!$timed} continue

  # Insertion is the latest late arrival. Skew is the spread of the late
  # arrivals, all under one derate, which is the tree's own balance. The
  # span from the earliest early arrival, which adds the 5% derates on both
  # sides as report_clock_latency does, is reported beside it.
  set by_late  [lsort -real -index 1 $sinks]
  set by_early [lsort -real -index 2 $sinks]
  set latest   [lindex $by_late end 1]
  set earliest [lindex $by_early 0 2]
  set skew     [expr {$latest - $earliest}]
  set spread   [expr {$latest - [lindex $by_late 0 1]}]
  foreach sink $by_late {
    puts $listing [format "%-5s %9.4f %9.4f  %s" $clock [lindex $sink 1] [lindex $sink 2] [lindex $sink 0]]
  }

  say [format "%-5s insertion   %.3f ns early to %.3f ns late, skew %.3f ns, early-to-late span %.3f ns" \
         $clock $earliest $latest $spread $skew]
  foreach sink [lreverse [lrange $by_late end-2 end]] {
    say [format "%-5s latest      %.3f ns  %s" $clock [lindex $sink 1] [lindex $sink 0]]
  }
  foreach sink [lrange $by_early 0 2] {
    say [format "%-5s earliest    %.3f ns  %s" $clock [lindex $sink 2] [lindex $sink 0]]
  }

  if {$clock eq "clk"} {
    target clk_insertion [expr {$latest <= $limit_insertion}] \
      [format "%.3f ns at %s (limit %.1f)" $latest [lindex $by_late end 0] $limit_insertion]
    target clk_skew [expr {$spread <= $limit_skew}] \
      [format "%.3f ns from %s to %s (limit %.1f)" $spread [lindex $by_late 0 0] [lindex $by_late end 0] $limit_skew]
  }
}
close $listing

say ""
say "$passed passed, $failed failed"
if {$failed} {
  say "CLOCK TREE FAIL"
  close $report
  exit 1
}
say "CLOCK TREE PASS"
close $report
