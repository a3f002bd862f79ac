===========
Clock trees
===========

1 First tree (C1)
=================

``flow/cts.tcl`` at ``fc2b4ae`` ran the tree builder on the placed database of
run P5 with clusters of eight sinks and 100 um between buffers, then repaired
setup and hold at the slow and fast corners. Setup closed to -0.027 ns and
hold to +0.030 ns, but the tree missed its limits. Measured again with
``make clock-tree`` in estimate mode (placement parasitics, one corner per
session), its ``clk`` sinks arrive between 3.58 and 4.57 ns at the slow
corner, with 1.00 ns of spread between the earliest early and the latest late
arrival. The figures first recorded for C1 (1.53 to 4.58 ns, 3.20 ns of skew)
mixed the fast corner's minimum into one session and counted the clock-gate
pins with the uncertainty, so they overstate the skew.

The clock paths showed three causes:

* The port buffer that ``buffer_ports`` had put on ``clk`` was an
  ``sg13g2_buf_1`` driving 0.165 pF, 0.95 ns on its own.
* Each gate drove two subtree roots itself (the builder splits a gated net
  into a register tree and a tree for gates and macros), 0.65 ns with 0.7 ns
  of slew behind a unit gate.
* With 100 um between buffers the root needed seven buffer levels to reach a
  unit gate, and a stage tree six more, about 0.13 ns each. The builder's
  latency balancing then padded every shallow branch to the deepest one, up
  to 2 ns of delay buffers in front of a gate.

2 Designed tree (C2)
====================

The stage now builds the tree from the gate structure:

* the port buffers become ``sg13g2_buf_8``, a size that the builder does not
  use, so that it still builds the root net behind them;
* each stage gate moves to the centre of its registers and each unit gate to
  the centre of its stage gates and registers, and each gate drives one
  ``sg13g2_buf_8`` beside it;
* the builder places buffers 300 um apart, and a subtree root that then drives
  more than eight branches gets a twin for the farther half (16 roots);
* each macro clock pin gets its own ``sg13g2_buf_8`` at the pin, and leaf
  nets that arrive before 2.15 ns at the slow corner get ``sg13g2_buf_4``
  stages beside their sinks (565 stages).

The table compares the two trees as ``make clock-tree`` measures them on
placement parasitics, with the late derate for insertion and skew.

==========  ===================  ==================  =========  =========
Tree        Corner               Insertion (ns)      Skew (ns)  Result
==========  ===================  ==================  =========  =========
C1          slow                 3.58 to 4.57        0.99       fail
C2          slow                 1.94 to 2.57        0.39       pass
C2          typical              1.23 to 1.81        0.41       pass
C2          fast                 0.86 to 1.36        0.39       pass
==========  ===================  ==================  =========  =========

The insertion margin at the slow corner was about 0.13 ns on placement
parasitics, and the motion estimator's registers sit at the early end of the
spread, which costs its multiplier paths about 0.3 ns of setup.

3 The routed tree (F1)
======================

``make clock-tree`` on the routed layout of F1 (flow of commit ``9ce08f7``),
with the extracted parasitics of each corner as sign-off derives them:

==========  ===================  ==================  =========  =========
Tree        Corner               Insertion (ns)      Skew (ns)  Result
==========  ===================  ==================  =========  =========
C2 routed   slow                 1.911 to 2.798      0.624      fail
C2 routed   typical              1.204 to 1.829      0.452      pass
C2 routed   fast                 0.807 to 1.276      0.348      pass
==========  ===================  ==================  =========  =========

Routing added about 0.23 ns to the latest arrival at the slow corner. The
104 sinks above 2.7 ns are line-buffer registers in the channels, all behind
24 ``sg13g2_buf_4`` delay stages that the stage added because their leaves
arrived before 2.15 ns on placement parasitics (runs/routing.rst, section 5).
Sign-off's own clock checks pass on the same layout: 142.1 ps of clock-pin
slew at typical and port registers within 0.129 ns of the mean arrival.
