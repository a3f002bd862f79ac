# =============================================================================
# droute.tcl  Filler cells, detailed routing and antenna repair
# =============================================================================

source flow/config.tcl
source flow/procs.tcl

read_liberty $cell_lib(slow)
foreach lib $macro_libs(slow) {
  read_liberty $lib
}
read_db $build/groute.odb

set_routing_layers -signal [lindex $signal_layers 0]-$top_layer -clock [lindex $clock_layers 0]-$top_layer

# -----------------------------------------------------------------------------
# Filler cells
# -----------------------------------------------------------------------------

# Plain fill only. Release 1.3's ECO puts decap cells into these rows, placed
# and locked before its detailed routing, and the kit's Metal1 rules find
# nothing on them (runs/r1p3.rst).
filler_placement $filler_cells
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------

route_with_antennas droute $build/route.odb
