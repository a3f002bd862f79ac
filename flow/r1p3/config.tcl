# =============================================================================
# config.tcl  Release 1.3 settings
# =============================================================================

# Release 1.3 is release 1.2 with spare cells and decap cells in its free
# rows (specification section 13), so it keeps every release 1.2 setting
source flow/r1p2/config.tcl

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Cells of one cluster and their counts
set spare_cluster {
  sg13g2_inv_2      2
  sg13g2_buf_2      1
  sg13g2_buf_4      1
  sg13g2_nand2_1    2
  sg13g2_nor2_1     2
  sg13g2_a21oi_1    1
  sg13g2_o21ai_1    1
  sg13g2_xor2_1     1
  sg13g2_xnor2_1    1
  sg13g2_mux2_1     1
  sg13g2_sdfrbpq_1  1
  sg13g2_tiehi      1
}

# Every standard cell lies within this Manhattan distance of a complete
# cluster's centre, so an ECO path adds at most twice its wire at slow
set spare_reach      200.0
set spare_tie_fanout 8

# Every member of a cluster lies within this window (x, y) of its centre
set spare_window     {25.0 12.0}

# -----------------------------------------------------------------------------
# Decap cells
# -----------------------------------------------------------------------------

# Each gap keeps its first sites as plain filler, room for the widest cell
# of a post-route stage (sg13g2_buf_8) beside its left neighbour; decap
# takes the rest
set decap_cells          {sg13g2_decap_8 sg13g2_decap_4}
set decap_reserve_sites  13
