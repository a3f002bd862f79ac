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

2 Sign-off of M2
================

M2 was routed in ``build/r1p2`` (the ECO row of runs/runs.rst) and signed off
with ``make r1p2-signoff-run RECORD=--record`` and ``make r1p2-own-checks``
beside it. Sign-off ran in ``func`` and ``shift`` at every corner, with the
kit's main and extra DRC rules, and failed one check:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 88 s
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_line_buffer.delay_data[28]_reg/Q 312.6 fF (at most 300), u_line_buffer.delay_data[22]_reg/Q 301.3 fF (at most 300)
   SIGNOFF FAIL lazurite_1p2 (not signed off): 29 passed; failed: electrical

Both registers lie in the west strip and drive a multiplexer 830 um east of
them, beyond the column. The flow's ECO stage had found them and 13 more
nets over its 20% margin, and ``repair_design`` inserted no buffer on them,
since their routes run over the macros. Setup was +0.248 ns at slow and hold
+0.071 ns at fast, drc found nothing with the extra rules, and ``make
drc-markers`` read 0 markers in the 9 reports.

Every own check passed but the clock tree at slow:

.. code-block:: text

   slow         4427 + 5   1.767 to 2.605     0.601  FAIL
   typ          4427 + 5   1.121 to 1.681     0.412  PASS
   fast         4427 + 5   0.755 to 1.172     0.313  PASS

The earliest sinks once routed were the CORDIC's loop registers (2.004 ns
late), three line-buffer macros and some calibration terms (up to 2.027 ns),
and the latest the combiner's multiplier registers (2.605 ns). The tree had
left placement with its deepest unpadded sink at 2.888 ns, against 2.586 ns
in release 1.0, and the early sinks had read 2.20 to 2.34 ns there, above the
floor of 2.15 ns, so none of them was padded.

3 Trial M3
==========

M3 made two changes, each for one of M2's misses:

- ``flow/eco_cap.tcl`` ends release 1.2's ECO stage. On the parasitics of the
  ECO database (``flow/eco_cap_extract.tcl``) it puts an ``sg13g2_buf_8``
  beside each driver over its capacitance limit for the loads more than
  100 um away, legalizes the new buffers with every other cell held and
  routes the changed nets. On M2's ECO database it added 2 buffers and
  routed 4 nets with no DRC or antenna violation, in 6.7 minutes on four
  threads. ``insert_buffer`` with a location stopped with a floating-point
  exception in legalization, so the script builds the buffer in the
  database.
- The padding floor of the clock tree rises from 2.15 ns to 2.35 ns
  (``flow/r1p2/config.tcl``). On M2's tree database 82 leaf nets with 353
  sinks read below 2.35 ns, among them every sink that arrived before
  2.03 ns once routed.

M3 rebuilt release 1.2 from the floorplan in ``build/r1p2``. The tree
stage padded 100 leaf nets (``Leaf delay buffers: 100``) and left setup at
-0.000 ns and hold at +0.050 ns. The capacitance ECO found one driver over
its limit on the ECO database, ``u_line_buffer.delay_data[28]_reg/Q``, put
its far load behind ``eco_cap_1`` and routed two nets again with no DRC or
antenna violation, in 135 s. Sign-off passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 71 s
   PASS  frozen       4 of 4 items passed, 141 s
   PASS  drc          3 of 3 items passed, 1236 s
   SIGNOFF PASS lazurite_1p2: 30 passed; not applicable: rebuilt, levels, faults, record

==========================  ===============  ===============
Figure                      M2               M3
==========================  ===============  ===============
Setup, slow                 +0.248 ns        +0.220 ns
Hold, fast                  +0.071 ns        +0.068 ns
Capacitance over limit      2 pins           0
Clock insertion, slow       2.605 ns         2.566 ns
Clock skew, slow            0.601 ns         0.480 ns
Clock-pin slew, typical     66.4 ps          76.8 ps
Standard-cell area          793,916 um²      795,725 um²
Sign-off power              20.70 mW         20.80 mW
==========================  ===============  ===============

The hold repair put 16 delay cells (``sg13g2_dlygate4sd3_1``) into channel
C1 and 19 into C2, against release 1.1's 2 and 12, and 552 into the whole
layout, against 437. The channels hold 1,049 and 1,114 cells, against 905
and 908.

Every own check passed on M3 with its fault case, and ``make drc-markers``
read 0 markers in the 9 reports once sign-off's drc had ended (its first
run in ``make r1p2-own-checks`` beside the sign-off had read the reports
while drc still wrote them, so it was run again). The LEF of ``make
r1p2-views`` is byte for byte release 1.1's (``cmp`` on the two files).

4 Run of record
===============

Run F9 (runs/releases.rst, section 4) built release 1.2 again from an empty
build folder at commit ``dddd7ca``, beside the other three releases. Its
final DEF has the SHA-256 of M3's, and its sign-off and own checks gave M3's
figures. ``runs/r1p2_layout.png`` shows F9's GDS (``make r1p2-picture``).
