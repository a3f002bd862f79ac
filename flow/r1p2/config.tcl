# =============================================================================
# config.tcl  Release 1.2 settings
# =============================================================================

# Sourced at the end of flow/config.tcl with VARIANT=r1p2. Release 1.2 lays
# out the release 1.1 synthesis anew in release 1.0's outline; only the
# settings below differ from release 1.0's (specification section 12).

# u_buf1 and u_buf2 abut in releases 1.0 and 1.1, where the main rules'
# M2.b (Metal2 spacing) and NW.b1 (1.8 um between n-wells of different
# nets) fail along their shared edge. One row of space keeps them apart, as
# in release 2.0; u_buf2, channel C2 and u_buf3 move one row south.
set column_gap      3.78

# Every pin where release 1.1 has it. flow/compact/pins.tcl maps release
# 1.1's pin list onto the die, and with release 1.1's die, core and strip
# the map is the identity, so each pin keeps its edge, layer, place and size
set pin_plan        flow/compact/pins_release_1p1.txt
set release_die_size      $die_size
set release_core_left     $die_margin
set release_ingress_strip $ingress_strip

# clk is in the plan at release 1.1's place, so flow/scan.tcl leaves it
set clock_pin_moved 0

# With release 1.0's band of 50 um, global placement split the ingress's
# control logic between the west strip and the east mouth of C2, and its
# paths from bf_line crossed the column up to three times (-2.26 ns after
# placement, runs/r1p2.rst, trial M1). Release 2.0's band of 150 um keeps
# the ingress beside its pins.
set ingress_margin  150.0

# The tree leaves placement deeper than release 1.0's (2.89 ns against 2.59 ns
# for the deepest unpadded sink), and with release 1.0's floor of 2.15 ns
# the routed skew at slow was 0.601 ns (trial M2). The leaves that arrived
# earliest once routed (the CORDIC's loop registers, three macros and the
# calibration terms, 2.00 to 2.03 ns) read 2.20 to 2.34 ns on placement
# parasitics, so the floor of 2.35 ns pads all of them.
set clock_leaf_floor_ns 2.35
