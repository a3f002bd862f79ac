===========
Release 1.2
===========

1 Way and trials
================

Release 1.2 lays out the release 1.1 synthesis anew in release 1.0's outline,
with ``u_buf1`` and ``u_buf2`` one row apart and every pin at release 1.1's
place (specification, section 12). The first trial, M1, ran ``make
r1p2-gds`` with release 1.0's settings and only the column gap, the pin plan
and the fixed ``clk`` changed. Its pins came out at release 1.1's places
(``make pin-order``'s check on the floorplan database passed ``places`` for
all 247 pins), and ``signoff run --only frozen`` on its grid database passed
its four items. Timing did not close:

=====================  ==========  ==========  =========
Stage                  WNS (ns)    TNS (ns)    Hold (ns)
=====================  ==========  ==========  =========
Placement              -2.261      -13.902     -0.556
Clock tree             -3.136      -21.254     +0.051
Global route           -1.459      -11.848     +0.032
=====================  ==========  ==========  =========

Global routing had no overflow (18% of the resources used). Every failing
path starts at ``bf_line`` and ends in the ingress's beat and pulse counters.
Global placement had split the ingress's control logic between the west
strip, beside the beamformer pins, and the east mouth of channel C2. The
worst path crossed the column through C2 once, and the path to
``seq_pulse[1]`` three times:

.. code-block:: text

   input21349   sg13g2_buf_16     30.2  650.2
   _35006_      sg13g2_mux4_1     34.6  623.7
   _35012_      sg13g2_nand2b_2  300.0  608.6
   _35319_      sg13g2_nor2_2    778.1  623.7
   _35321_      sg13g2_and2_1   1067.0  808.9
   _35324_      sg13g2_and2_2    975.8  805.1
   _35325_      sg13g2_nor2b_2    30.2  631.3
   _35334_      sg13g2_nor4_2    860.2  623.7
   _70654_      sg13g2_nor3_2    978.2  495.2    -1.273 ns

Timing repair had also strung 33 single-load ``rebuffer`` cells
(``sg13g2_buf_1``, 3.7 ns) within 30 um on the worst path. A scratch session
on M1's placement that removed the chains and repaired again reached
-1.24 ns, and repair put a chain of 30 to 34 cells back in each of three
rounds, so the chains were a symptom and the crossings the cause. In
release 1.0 the ingress's registers lay together east of the column, and in
release 2.0, whose ingress band reaches 150 um beyond the pins, together in
the west strip.

M1 was stopped in detailed routing. Trial M2 widened the ingress band to
release 2.0's 150 um (``flow/r1p2/config.tcl``), with nothing else changed.
Its 16 ingress registers then lay together in the west strip at x 82.6 to
138.2 um and y 544.3 to 638.8 um, beside their pins:

=======================  ==========  ==========  =========
Placement                WNS (ns)    TNS (ns)    Hold (ns)
=======================  ==========  ==========  =========
M1                       -2.261      -13.902     -0.556
M2                       +0.002      0.000       -0.547
Release 1.0 (F8)         -0.001      -0.001      -0.575
=======================  ==========  ==========  =========

Hold at placement is before any hold repair. M2 met setup at placement as
release 1.0 does, and laying out anew was kept. No ECO on the routed release
1.1 database was tried.
