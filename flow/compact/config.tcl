# =============================================================================
# config.tcl  Release 2.0 (compact derivative) settings
# =============================================================================

# Sourced at the end of flow/config.tcl with VARIANT=compact. Only the
# settings below differ from release 1.0's; the derivation is in section 11
# of the specification.

# Outline, fixed before the first placement (specification 11.2): the
# largest die 1.5 times as wide as tall within 2.20 mm2 with the core on
# whole rows and sites, which puts the release 1.1 scan netlist and the
# macros at 65.9% of the core
set utilization     0.66
set die_size        {1814.40 1209.60}
set die_margin      30.24

# The ingress needs a band beside the beamformer pins, not a strip of
# 150 um: a strip of 48 um (100 sites) west of the column
set ingress_strip   48.0

# u_buf1 and u_buf2 abut in release 1.0, where the kit's main rules fail
# along the edge: M2.b (Metal2 spacing), and NW.b1 (1.8 um between n-wells
# of different nets) where their n-wells meet. One row of space keeps them
# apart.
set column_gap      3.78

# Pins on release 1.1's edges in release 1.1's order (flow/compact/pins.tcl)
set pin_plan        flow/compact/pins_release_1p1.txt
set release_die_size      {2001.60 1334.34}
set release_core_left     30.24
set release_ingress_strip 150.0

# clk keeps its mapped place. Global placement keeps the west part of the
# area under the column free, which would draw the motion estimator away
# from the channels' mouths, and leaves 420 um at its east end open for the
# CORDIC and the bus interface (runs/compact.rst, trials K4 to K6)
set clock_pin_moved 0
set south_guide     1
set south_opening   {420.0 215.0}

# The ingress needs three times release 1.0's band to stay beside its pins
set ingress_margin  150.0

# Global placement keeps release 1.0's target density of 0.62: at 0.70 it
# diverged and at 0.66 its wire length grew in the last iterations, while
# 0.62 converged (runs/compact.rst, trials K1 to K3)

# The padding floor follows the earliest registers, which arrive at about
# 2.23 ns at the slow corner, and a reach of 400 um keeps flip-flops of the
# spread CORDIC on their leaf buffer instead of a twin one stage deeper
# (runs/compact.rst, trial K8)
set clock_leaf_floor_ns 2.25
set clock_twin_reach_um 400
