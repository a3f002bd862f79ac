# =============================================================================
# cts.tcl  Clock tree, constraints on the built tree and repair
# =============================================================================

source flow/config.tcl

define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $cell_lib($corner)
  foreach lib $macro_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $build/place.odb

source constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# IHP's fanout limit of 8 binds the tree too, so leaves hold at most eight
# sinks. Buffers below every clock gate keep the clock-pin slew in bounds.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -apply_ndr none
repair_clock_nets
detailed_placement

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
source constraints/func.sdc

# -----------------------------------------------------------------------------
# Repair at both corners
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement -verbose

write_db $build/cts.odb

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set report $build/cts_timing.txt
report_worst_slack -max -digits 3                                       > $report
report_tns -digits 3                                                   >> $report
report_worst_slack -min -digits 3                                      >> $report
foreach corner {slow fast} {
  report_clock_skew -corner $corner -digits 3                          >> $report
}
report_clock_latency -digits 3                                         >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > $build/cts_paths_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $build/cts_paths_hold.txt
