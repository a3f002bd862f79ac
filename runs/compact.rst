========================
Release 2.0 floorplan
========================

1 Runs
======

Release 2.0 lays out the release 1.1 synthesis in the outline of the
specification, section 11.2 (``make compact-gds``, ``build/compact``). Each
trial below changed one thing against the one before and was judged at
placement, after the clock tree, or at global routing, from the worst paths,
the overflow, the region densities of ``scripts/region_density.tcl`` and the
placement picture. Timing is the ``func`` mode at the slow corner with
ideal clocks at placement and propagated clocks after the tree, on placement
parasitics, and on global-route estimates at global routing. Hold is that of
the fast corner, before hold repair at placement. K1 to K3 ran on seven or
fourteen threads in scratch folders, K4 in ``build/compact``, and K5 and K6
on seven threads in scratch folders.

=====  ===========================================  ==========  =========  =========  =========  ========  ========================
Trial  Change                                       Stage       WNS (ns)   TNS (ns)   Hold (ns)  Overflow  Outcome
=====  ===========================================  ==========  =========  =========  =========  ========  ========================
K1     first floorplan, target density 0.70         placement   --         --         --         --        diverged (GPL-0999)
K2     target density 0.66                          placement   --         --         --         --        wire length 3.08 m
K3     target density 0.62                          placement   -0.060     -0.073     -0.577     --        converged, 1.92 m
K4     ``u_buf1`` and ``u_buf2`` 3.78 um apart      placement   -0.221     -0.364     -0.580     --        estimator under column
K4                                                  clock tree  -0.458     -0.543     +0.023     --        insertion 2.739 ns
K4                                                  global rt.  -0.062     -0.068     -0.080     0         routed as a probe
K5     area under the column blocked but 420 um     placement   -2.209     -36.968    --         --        ingress east of column
K6     ingress band 150 um beyond the pins          placement   -0.162     -0.206     -0.566     --        taken
K6                                                  clock tree  -0.078     -0.097     +0.041     --        insertion 2.613 ns
K6                                                  global rt.  -0.034     -0.034     +0.050     0         taken
K7     clock-tree root split until eight loads      global rt.  -0.007     -0.007     +0.050     0         routed
K7                                                  ECO         +0.032     0.0        +0.047     --        skew 0.635 ns at slow
K8     padding floor 2.25 ns, twin reach 400 um     clock tree  -0.051     -0.076     +0.026     --        taken
=====  ===========================================  ==========  =========  =========  =========  ========  ========================

2 Global placement
==================

With the core at 66%, global placement at a target density of 0.70 (K1)
diverged and went back to its snapshot at an overflow of 0.164:

.. code-block:: text

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [WARNING GPL-0999] Revert to iter:  434 overflow: 0.164 HPWL: 1691190196

At 0.66 (K2) the run ended at a wire length of 2.89 m, half as much again
as K3's, and legalized at 3.08 m. At release 1.0's 0.62 (K3) it converged at
iteration 479 with 1.92 m, legalized at 2.15 m. The placed cells take
750,000 um² of 1,179,000 um² of free area, so the placer works at its own
timing-driven density (0.65 to 0.68) in every trial, and 0.62 is kept.

3 The area under the column
===========================

K4 added the space between ``u_buf1`` and ``u_buf2`` (runs/fulldeck.rst) and
left the area under the column open, as the first plan did. Setup at
placement fell from -0.060 to -0.221 ns, and the clock tree then read
-0.458 ns, with its deepest unpadded sink at 2.739 ns against release 1.0's
2.586 ns:

.. code-block:: text

   2.739 u_motion_estimator.g_lane[0].booth_qi_sum[2]_reg/CLK  (129, 189)
   2.739 u_motion_estimator.g_lane[0].booth_iq_sum[0]_reg/CLK  (131, 223)
   2.708 u_cordic.capture_x[16]_reg/CLK  (362, 110)

The placer draws the motion estimator toward the middle of channel C2, whose
read registers feed it, and the nearest free rows lie under ``u_buf3``. 533
of the estimator's 1,231 flip-flops and 282 of the CORDIC's 835 came to rest
under the column, whose read data then climbs over ``u_buf3`` on TopMetal1,
and whose clock leaves lie 1.1 mm from the clock pin. The estimator's adder
paths (``sum_real``) and the CORDIC's write into ``u_coef`` (``coef_wr_data``)
were the worst paths. K4 was routed and signed off as a probe of the rest of
the flow (section 4).

K5 blocked the area under the column during global placement, but for an
opening of 420 × 215 um at its east end. The estimator moved east (142 of its
flip-flops stayed under the column), but the ingress left its band, whose
6,067 um² of rows were smaller than its 6,200 um² of cells, and its
registers came to rest east of the column, 0.9 to 1.4 mm from the
beamformer pins:

.. code-block:: text

   Startpoint: bf_line[0] (input port clocked by clk) -> Endpoint: u_ingress.beat_count[5]_reg   -2.209

K6 widened the ingress band from 50 to 150 um beyond the beamformer pins on
either side. All 16 ingress flip-flops stay in the west strip, the estimator
sits at the channels' east mouths, and the tree is as deep as release 1.0's:

========================  ========  ========  ==========
Figure                    K4        K6        Release 1.0
========================  ========  ========  ==========
Under the column          0.602     0.358     0.070
East region               0.598     0.633     0.554
Channels C1, C2           0.35      0.35      0.35
Deepest unpadded sink     2.739 ns  2.613 ns  2.586 ns
Leaf delay buffers        66        15        39
Global-route wire length  3.51 m    3.31 m    --
Metal2 / Metal3 usage     44 / 52%  44 / 48%  34 / 38%
========================  ========  ========  ==========

The densities are cell area over free rows after placement and repair. The
east region at 0.633 is the densest, and it routed without overflow at global
routing. K6's settings are those of ``flow/compact/config.tcl``.

4 Routed trials
===============

K4 was routed and signed off with ``signoff/lazurite_compact.toml`` as a
probe of the rest of the flow, the extra DRC rules included. It ended with
28 checks passed: setup +0.159 ns at slow and hold +0.068 ns at fast, DRC
clean on the main and extra rules in 1,713 s with no marker in the kit's
reports (``scripts/drc_markers.py``), LVS, IR drop and gatesim clean. Two
checks failed:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 127 s
           fail nets: 1 nets break an antenna rule: in_data[3] on Metal2 at u_line_buffer.delay_data[3]_reg/D (ratio 266.91, at most 200.00)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for lazurite_compact: run once with --record, and commit it

The antenna net ran from an ingress register east of the column, which K6
no longer has. Three rounds of diodes and a round of jumpers on K4's
database left it at the same ratio. In K7 the antenna rounds of detailed
routing and of the ECO ended with no violation.

K6's global routing showed two clock buffers at 16 loads, against IHP's
limit of 8:

.. code-block:: text

   clkbuf_0_u_solver.u_set_b_gate.u_cell_drive_net/X         8     16     -8 (VIOLATED)
   clkbuf_0_u_solver.u_set_b_gate.u_cell_drive_net_twin/X    8     16     -8 (VIOLATED)

The solver's set-B gate root drove 32 branches, and ``flow/cts.tcl`` split
each root once, which serves release 1.0, whose roots hold at most 16. K7
splits each half again until it holds eight; release 1.0's tree is built
the same as before (the same DEF from its placement).

K7 was routed to its GDS. Sign-off's antenna, electrical, slack, clocks and
corners checks passed on it (setup +0.260 ns, hold +0.072 ns), but ``make
clock-tree`` failed at the slow corner:

.. code-block:: text

   clk   insertion   1.829 ns early to 2.700 ns late, skew 0.635 ns, early-to-late span 0.871 ns
   clk   latest      2.700 ns  u_cordic.capture_line[0]_reg/CLK
   PASS  clk_insertion          2.700 ns at u_cordic.capture_line[0]_reg/CLK (limit 2.7)
   FAIL  clk_skew               0.635 ns from u_line_buffer.u_buf1.u_macro/A_CLK to u_cordic.capture_line[0]_reg/CLK (limit 0.6)

The latest sink was a CORDIC flip-flop more than 300 um from its leaf
buffer, which had moved to a twin of that buffer driven by the buffer
itself, one stage deeper (0.12 ns), because the net above already had eight
loads. The earliest were the macros, padded to the floor of 2.15 ns. On
placement parasitics after the tree, measured over every sink as the check
does, K7 read 2.874 ns and 0.708 ns. Three trees were built on K7's placement
and measured the same way:

=====================================  ==========  ========  =========
Settings                               Latest      Earliest  Spread
=====================================  ==========  ========  =========
K7: floor 2.15 ns, reach 300 um        2.874 ns    2.166 ns  0.708 ns
floor 2.25 ns, reach 300 um            2.874 ns    2.227 ns  0.647 ns
floor 2.25 ns, reach 400 um (K8)       2.721 ns    2.227 ns  0.494 ns
floor 2.30 ns, reach 450 um            2.740 ns    2.226 ns  0.515 ns
=====================================  ==========  ========  =========

A floor above 2.25 ns gains nothing, because the earliest registers arrive
at 2.23 ns without padding. K8 takes the floor of 2.25 ns and the reach of
400 um for release 2.0 (``flow/compact/config.tcl``). K7 routed its tree
0.17 ns below the placement estimate at the latest sink, so K8 is expected at
about 2.55 ns and 0.43 ns.

5 Run of record
===============

Run F8 built release 2.0 with K8's settings at commit ``e004684`` from an
empty build folder, beside releases 1.0 and 1.1 (runs/releases.rst), and gave
the same final database as K8. Sign-off with the kit's main and extra rules
ended as follows:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  slack        42 of 42 items passed
   SIGNOFF PASS lazurite_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The table compares F8 with the probe K4 and with release 1.1.

=================================  ============  ============  ============
Figure                             K4            F8            Release 1.1
=================================  ============  ============  ============
Setup at slow (ns)                 +0.159        +0.287        +0.261
Hold at fast (ns)                  +0.068        +0.027        +0.044
Clock insertion / skew, slow (ns)  --            2.597/0.466   2.511/0.504
Standard-cell area (um²)           805,870       795,281       791,987
Wire length (m)                    2.70          2.50          --
Sign-off power (mW)                21.55         20.87         20.46
Static IR drop                     0.048%        0.039%        0.049%
Antenna                            1 net         clean         clean
=================================  ============  ============  ============

The hold margin at fast sits on ``bf_data[48]`` into its input register in
the ingress band, which now lies next to its pin, so the path has almost no
wire. It is met, and it is the thinnest figure of the release.
