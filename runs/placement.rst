=========================================
Placement and the operand register stages
=========================================

1 First placements
==================

The first placement (P1) ran on the unit RTL as it stood before it was first
committed. It missed setup by 3.29 ns. The worst paths came from three units.

=========================================================  ===========
Path                                                       Slack (ns)
=========================================================  ===========
``u_cordic.gain_second_reg`` to ``coef_wr_data[19]_reg``   -3.290
``u_solver.product_carry[8]_reg`` to ``accumulator[30]``   -2.107
``cal_first_reg`` to ``u_solver.g_sum[1].total_a[3]``      -1.864
``u_line_buffer.motion_bank_select`` to motion product     -1.710
=========================================================  ===========

The solver paths were closed inside the unit before P2. P2 still missed by
1.92 ns on two paths::

   Startpoint: u_line_buffer.motion_stream_select[0]_reg
   Endpoint: u_motion_estimator.product_real[52]_reg
     ...
     4.285 ^ fanout5904/X (sg13g2_buf_2)
     ...
     9.674   data arrival time
    -1.919   slack (VIOLATED)

   Startpoint: u_cordic.gain_second_reg
   Endpoint: coef_wr_data[8]_reg
    -1.685   slack (VIOLATED)

2 Diagnosis
===========

The motion estimator formed its products straight from the operand stage of
the line buffer. Its path held the select fanout of the bank and sample mux
(about 2.6 ns with buffers), then the Booth partial products and a 9-row
compression. The read registers sit in the macro channels at the west, and
the multipliers in the east region, so the wire adds to the mux. The CORDIC
gain stage selected c1 or c3 by ``gain_second`` with a 40-bit fanout in front
of a constant multiplier, a 36-bit add and saturation.

With both fixed (P3), the combiner lane showed the same pattern as the motion
estimator, 0.80 ns short::

   Startpoint: u_line_buffer.combine_stream_select[0]_reg
   Endpoint: g_lane[0].u_combiner_lane.stage3_pair[123]_reg
     1.948 ^ _53597_/Y (sg13g2_a22oi_1)
     2.694 ^ wire6728/X (sg13g2_buf_8)
     ...
    -0.800   slack (VIOLATED)

3 Fixes
=======

Each path got a register stage at its start. The motion estimator registers
its operands (latency inside the unit is free). The CORDIC registers the gain
operand, c1 at the edge after the loop and c3 one edge later, and writes the
coefficient word one cycle later. The combiner lane registers r1, r2, r3 and
the segment's coefficients at E3, the one stage that the 9-cycle bound leaves
room for. The latency is now 9 cycles at ``LANES`` = 1 and 8 at ``LANES`` = 2.
At ``LANES`` = 2 one more beat is in flight, so the uplink buffer holds
7 + ``LANES`` beats and full rate is kept (bench ``test=workload`` at both lane
counts, ``lane_samples_per_cycle`` 1.0).

4 Result
========

The table compares the runs before and after the fixes.

===========================  =========  =========  =========
Figure                       P2         P3         P4
===========================  =========  =========  =========
WNS (ns)                     -1.919     -0.800     -0.009
TNS (ns)                     -69.083    -35.424    -0.022
Hold before repair (ns)      -0.652     -0.657     -0.614
Logic cells (synthesis)      37,443     --         37,846
Channel C1 density           0.666      --         0.438
Channel C2 density           0.671      --         0.605
===========================  =========  =========  =========

P4 is within the 0.43 ns (5% of the period) that placement may miss by. The
worst remaining path is the CORDIC gain add (``u_cordic.gain_imag[2]_reg`` to
``coef_wr_data[16]_reg``, -0.009 ns). The channels hold no delay cells yet,
because hold is repaired only after the clock tree (review finding R12 is
read at that stage). The die grew with the operand registers from
1,984.32 x 1,323.00 um to 2,001.60 x 1,334.34 um at 52.92% utilization.

P5 repeats P4 on commit ``be1146c``, whose uplink register gained its reset
for the four-state check. It reads -0.031 ns WNS and -0.058 ns TNS on the
same CORDIC gain path, with 37,996 logic cells, and the same die.

Not run yet: clock tree, routing, extraction and every sign-off check that
needs a routed layout.
