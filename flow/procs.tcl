# =============================================================================
# procs.tcl  Procedures shared by the routing and ECO stages
# =============================================================================

# -----------------------------------------------------------------------------
# Driver strength
# -----------------------------------------------------------------------------

# repair_design does not hold the macro inputs to their own 0.6 ns slew
# limit, only to Liberty's 2.51 ns for cells, and write data and addresses
# run the length of a channel. Weak buffers driving a macro input too slowly
# become sg13g2_buf_8. Fanout buffers that repair_design puts on long nets
# are sg13g2_buf_1 or _2, which no later setup pass resizes: those with an
# output slew over 0.8 ns become sg13g2_buf_4. Global routing calls this
# before hold repair and after its last repair, the ECO after slew repair.
proc strengthen_drivers {} {
  set db [ord::get_db]
  set strong [$db findMaster sg13g2_buf_8]
  set medium [$db findMaster sg13g2_buf_4]
  set macro 0
  foreach pin [get_pins -of_objects [get_cells *.u_macro] -filter "direction==input"] {
    if {[get_property $pin slew_max] < 0.45} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {[regexp {^sg13g2_buf_[124]$} [[$inst getMaster] getName]]} {
        $inst swapMaster $strong
        incr macro
      }
    }
  }
  set weak 0
  foreach cell [concat [get_cells -filter "ref_name==sg13g2_buf_1" *] [get_cells -filter "ref_name==sg13g2_buf_2" *]] {
    set out [get_pins -of_objects $cell -filter "direction==output"]
    if {[get_property $out slew_max] < 0.8} continue
    [sta::sta_to_db_inst $cell] swapMaster $medium
    incr weak
  }
  puts "Drivers strengthened: $macro at macro inputs, $weak slow buffers"
}

# -----------------------------------------------------------------------------
# Detailed routing with antenna repair
# -----------------------------------------------------------------------------

# Route, then repair antennas in up to three rounds. Each round needs room for
# its diodes, so the filler cells come out and go back in, and the changed
# nets are routed again. The database is written after each routing pass.
proc route_with_antennas {name odb} {
  global build filler_cells
  set options [list -output_drc $build/${name}_drc.rpt -droute_end_iter 64 -verbose 1]
  detailed_route {*}$options
  write_db $odb
  for {set round 0} {$round < 3} {incr round} {
    if {![check_antennas -report_file $build/${name}_antenna_$round.txt]} break
    remove_fillers
    repair_antennas -iterations 1 -ratio_margin 20
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
    detailed_route {*}$options
    write_db $odb
  }
  check_antennas -report_file $build/${name}_antenna.txt
}

# -----------------------------------------------------------------------------
# Parasitics by corner
# -----------------------------------------------------------------------------

# The kit's extraction rules hold one nominal corner. Sign-off takes the
# slow corner's capacitance 1.12 times and the fast corner's 0.88 times the
# nominal, with the resistance unchanged, so the flow writes the same three
# SPEF files: PREFIX.spef (nominal, for the typical corner), PREFIX_slow.spef
# and PREFIX_fast.spef. Extraction drops the router's patches from the
# database in memory, so write the database first.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

proc write_corner_spefs {prefix} {
  global rcx_rules
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $prefix.spef
  set in [open $prefix.spef]
  set text [read $in]
  close $in
  if {![regexp {\n\*C_UNIT 1 PF\n} $text]} {
    error "$prefix.spef has no '*C_UNIT 1 PF' line to scale"
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set out [open ${prefix}_$corner.spef w]
    puts -nonewline $out [regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n"]
    close $out
  }
}
