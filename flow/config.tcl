# =============================================================================
# config.tcl  Kit views and flow settings by stage
# =============================================================================

set design_name lazurite
set build       [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/lazurite"}]

# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------

set kit         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2

set tech_lef    $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef    $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_names {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set macro_lefs  [lmap name $macro_names { string cat $kit/sg13g2_sram/lef/$name.lef }]

set cell_lib(slow)  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast)  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_libs(slow) [lmap name $macro_names { string cat $kit/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib }]
set macro_libs(fast) [lmap name $macro_names { string cat $kit/sg13g2_sram/lib/${name}_fast_1p32V_m55C.lib }]

# Cells kept out of mapping and repair
set dont_use    {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2}
set tie_high    {sg13g2_tiehi L_HI}
set tie_low     {sg13g2_tielo L_LO}

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

set clock_period_ps 8695
set abc_driver      sg13g2_buf_4
set abc_load_ff     10

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set utilization     0.53
set aspect_ratio    1.5
set site            CoreSite
set pin_layer_x     Metal2
set pin_layer_y     Metal3

# Frozen outline of section 8.1 of the specification: die, margin on every
# side, and the strip west of the macro column that holds the ingress
set die_size        {2001.60 1334.34}
set die_margin      30.24
set ingress_strip   150.0

# Space between u_buf1 and u_buf2, which abut back to back
set column_gap      0.0

# Pins: empty for the pin placer's regions, or a file of pins in order along
# each edge (scripts/pin_order.tcl) whose places are mapped onto this die
set pin_plan        {}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_chains     8

# flow/scan.tcl moves clk below the middle of the placed registers, and
# blocks the area under the macro column during global placement but for
# the bus corner, an opening of this width and height at the column's
# south-east end
set clock_pin_moved 1
set south_guide     1
set south_opening   {200.0 150.0}

# The ingress band of the west strip reaches this far beyond the beamformer
# pins on either side
set ingress_margin  50.0

# flow/cts.tcl pads early leaf nets up to this arrival at the slow corner,
# and gives flip-flops farther than the reach from their leaf buffer a twin
# of it
set clock_leaf_floor_ns 2.15
set clock_twin_reach_um 300

# -----------------------------------------------------------------------------
# Placement and routing
# -----------------------------------------------------------------------------

set signal_layers   {Metal2 Metal5}
set clock_layers    {Metal3 Metal5}
set top_layer       TopMetal1
set place_density   0.62
set filler_cells    {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# -----------------------------------------------------------------------------
# Variants
# -----------------------------------------------------------------------------

# VARIANT=compact gives release 2.0's settings, see flow/compact/config.tcl
if {[info exists ::env(VARIANT)] && $::env(VARIANT) ne ""} {
  source flow/$::env(VARIANT)/config.tcl
}
