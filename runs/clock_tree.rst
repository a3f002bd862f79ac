=====================
First clock tree (C1)
=====================

1 Run
=====

``flow/cts.tcl`` ran on the placed database of run P5 (commit ``be1146c``):
``clock_tree_synthesis`` with clusters of at most eight sinks, 100 um between
buffers and ``sg13g2_buf_4`` to ``sg13g2_buf_16``, then the constraints read
again on the built tree, repair at the slow and fast corners and hold repair
with a 0.03 ns margin. The stage took 100 s on eight threads.

2 Result
========

The table gives the figures of the stage's own reports, on placement
parasitics.

==============================  ===============  ===============
Figure                          Result           Limit
==============================  ===============  ===============
Setup WNS / TNS                 -0.027 / -0.027  0
Hold WNS                        +0.030 ns        0
Hold buffers inserted           410              --
``clk`` latency, min to max     1.53 to 4.58 ns  2.7 ns
``clk`` skew, slow corner       3.20 ns          0.6 ns
``clk`` skew, fast corner       1.54 ns          0.6 ns
==============================  ===============  ===============

The worst setup path after repair starts at the reset synchronizer, and the
worst hold path runs from ``hresetn`` to the bridge (+0.087 ns before the last
margin). The latency range comes from ``report_clock_latency``::

   1.530         network latency u_line_buffer.g_read[2].read_register[23]_reg/CLK
           4.583 network latency g_lane[0].u_combiner_lane.stage3_image_reg/CLK

3 Diagnosis
===========

The tree builder treats every clock gate as a macro sink of the tree above it
and builds each gated net as a tree of its own, for example::

   [INFO CTS-0011]  Clock net "net20119" for macros has 9 sinks.
   [INFO CTS-0010]  Clock net "u_solver.snapshot_clk" has 328 sinks.

The 49 gated nets are therefore not balanced against each other or against
the ungated registers. A register behind two gate levels in the east region
collects the root tree, the unit gate's tree and the stage gate's tree in
series, 4.6 ns at the slow corner, while the read registers near the root see
1.5 ns. Both the 2.7 ns insertion limit and the 0.6 ns skew limit are missed
by a wide margin.

4 Next
======

The tree must be designed from the gate structure: a trunk to the unit gates
placed at the centres of their units, stage gates placed beside their
register banks, and the tree builder run on the leaf nets with a latency
target, so that the gate levels sit inside the 0.4 ns each that the budget
gives them. The run is not repeated blind. Routing waits for a tree within
the limits.
