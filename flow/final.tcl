# =============================================================================
# final.tcl  Final database, netlist, DEF and parasitics
# =============================================================================

source flow/config.tcl
source flow/procs.tcl

define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $cell_lib($corner)
  foreach lib $macro_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $build/eco.odb

global_connect

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

# The DEF and the database are written before extraction, which drops the
# router's patches
write_db      $build/final.odb
write_def     $build/final.def
write_verilog -remove_cells $filler_cells $build/final.v

# -----------------------------------------------------------------------------
# Parasitics and timing
# -----------------------------------------------------------------------------

# Nominal, slow and fast parasitics as sign-off derives them, for the
# flow's reports and the own checks; sign-off extracts its corners afresh
write_corner_spefs $build/final
read_spef -corner slow $build/final_slow.spef
read_spef -corner fast $build/final_fast.spef

set ::clock_tree_built 1
source constraints/func.sdc

set report $build/final_timing.txt
report_worst_slack -max -digits 3                                         > $report
report_tns -digits 3                                                     >> $report
report_worst_slack -min -digits 3                                        >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators     >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > $build/final_paths_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $build/final_paths_hold.txt
tee -file $build/final_area.txt -quiet { report_design_area }
