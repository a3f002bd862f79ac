# =============================================================================
# views.tcl  Abstract, netlists and copies for integration
# =============================================================================

source flow/config.tcl

set views $build/views
file mkdir $views

# The constraints come from flow/views_sdc.tcl, one session for each mode and
# corner, and an SDC left from an earlier run must not pass for one of them
file delete {*}[glob -nocomplain $views/*.sdc]

read_db $build/final.odb

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

# Every routing layer the block uses is blocked over the whole outline, and
# TopMetal2 stays free for the top level
write_abstract_lef -bloat_occupied_layers $views/lazurite.lef

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

write_verilog -remove_cells $filler_cells $views/lazurite.v
write_verilog -remove_cells $filler_cells -include_pwr_gnd $views/lazurite_pg.v

# -----------------------------------------------------------------------------
# Copies
# -----------------------------------------------------------------------------

# The layout and the parasitics are the signed-off files as they are
exec cp $build/final.gds $views/lazurite.gds
exec cp $build/final_slow.spef $views/lazurite_slow.spef
exec cp $build/final.spef      $views/lazurite_typ.spef
exec cp $build/final_fast.spef $views/lazurite_fast.spef
