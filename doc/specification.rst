==========================
Lazurite-CPS specification
==========================

1 Design
========

Lazurite-CPS is a flat digital block, ``lazurite``, in IHP SG13G2. It serves
the four parallel receive lines of one receive ASIC in a contrast
pulse-sequence ultrasound scanner. A contrast sequence fires three amplitude-
and phase-coded pulses per line. Beamformed IQ of pulses 1 and 2 is stored in
four SRAM macros. While pulse 2 arrives, a motion estimator correlates it with
the stored pulse 1 over 32-sample segments and removes the known pulse code. A
CORDIC then rotates the line's weights by the measured phase, c1 forward and
c3 back, and stores the rotated coefficients in a fifth SRAM. While pulse 3
arrives, every sample is combined as c1'·r1 + r2 + c3'·r3, rounded, saturated
and sent to the uplink. A calibration sequence produces no output. Instead a
least-squares solver sets the weights c1 and c3 of each line from it.

The compute clock ``clk`` runs at 115 MHz (period 8.695 ns). The AHB-Lite port
runs on the fabric clock ``hclk`` at 50 MHz, which is asynchronous to ``clk``.
The ports, the stream protocols and the registers are specified in the
Lazurite-CPS interface specification. This document covers the function, the
arithmetic and the implementation plan.

The parameter ``LANES`` (1 or 2) sets how many samples the datapath completes
per cycle, and it is the only sizing parameter. The throughput is one sample
per cycle per lane (115 MS/s per lane) during a burst. At ``LANES`` = 2 one
beat is accepted every cycle, and at ``LANES`` = 1 one beat every two cycles.
Both values build and work. The trial synthesis counts the cells at both
values, and ``LANES`` is then set to the value whose count lies nearest
33,000. The floorplan in section 8 is derived for the value chosen.

The RTL is frozen at ``LANES`` = 1: the files under ``rtl/`` are those of
commit ``be1146c``, and the outline of section 8.1 is frozen with them. A
change to the RTL after the freeze needs a reason from a report or a failing
test, and a new outline derivation if the scan netlist's area changes. The
combiner lane and the solver were changed after the freeze, because the
sign-off ``rtl`` report found registers with constant or duplicated inputs:
the top sum bit and the two low carry bits of each ``stage3_pair``,
``operand_set_b`` (a copy of ``operand_phase``), and ``u_solver``
``partial_sum[39:38]`` with six bits of ``partial_carry``. The motion
estimator was changed in the same way, because synthesis drops the sum
bits above bit 31 and carry bits 33, 5 and 3:0 of its four Booth products,
and carry bits 1:0 of ``product_real`` and ``product_imag``. These registers are
removed and their values are formed where they are used, so the function is
unchanged bit for bit.

2 Stream order and number formats
=================================

A sequence consists of pulse 1, pulse 2 and pulse 3. Each pulse delivers the
four lines one after another in any line order. A line is 256 consecutive
beats in sample order, and a beat carries two consecutive samples, so a line
holds 512 samples. Beats carry no index. The mode of a sequence (imaging or
calibration) is fixed when its first beat is taken. The tag rules, the
dropping of beats that break the order and the recovery are part of the
interface specification, section 2.

A beat, an SRAM word and every internal 64-bit sample word have the layout
below.

=========  ===============================================
Bits       Contents
=========  ===============================================
[15:0]     sample 0 (earlier), I
[31:16]    sample 0, Q
[47:32]    sample 1 (later), I
[63:48]    sample 1, Q
=========  ===============================================

The number formats are fixed so that the units and the reference model agree.
The table gives each format and the bound that sets its width.

==============================  =====================  ==========================================
Quantity                        Format                 Reason for the width
==============================  =====================  ==========================================
Sample I, Q                     16-bit two's compl.    stream format
Weights c1, c3 per line         Q2.10, 12 bits         register format, range [-2, 2)
Rotated c1', c3' per segment    Q3.13, 16 bits         a rotated weight reaches 2√2 = 2.83
CORDIC weight registers         20 bits, Q.14          2.83 times the CORDIC gain 1.647 is 4.66
CORDIC vector registers         20 bits                16 magnitude bits times the gain 1.647
Segment correlation             40 bits                32 products of at most 2^31
Calibration terms               33 bits                I² + Q² reaches 2^31
Normal-equation sums            41 bits                256 terms of 2^31 reach 2^39
Combiner sum                    35 bits                four products and r2·2^13 stay below 2^33
Result I, Q                     16 bits                rounded half to even, saturated
==============================  =====================  ==========================================

3 Units and pipeline
====================

3.1 Units
---------

Each unit has its own module file below ``rtl/``, and the SRAMs, clock gates
and synchronizers sit behind the wrappers ``sram_512x64``, ``sram_64x64``,
``clock_gate``, ``synchronizer`` and ``reset_synchronizer``. The table gives
each unit's function with the plan's cell estimate at ``LANES`` = 1 and the
count that ``scripts/unit_cells.tcl`` synthesizes for it.

=================================  ==================================================  ======  ===========
Unit                               Function                                            Plan    Synthesized
=================================  ==================================================  ======  ===========
``ingress``                        input register, tag check, line and beat count,     600     178
                                   output credit, ``bf_ready``
``sequencer``                      expected pulse, lines done, mode, code shift        300     51
``line_buffer``                    four ``sram_512x64``, read registers at the pins,   1,600   1,048
                                   bank mux, operand isolation, hold buffers
``motion_estimator``               complex multiply-accumulate of r2·conj(r1) per      4,700   7,206
                                   lane, code removal per segment
``cordic``                         quadrant step, 14 vectoring iterations with c1      4,500   5,425
                                   and c3 rotated in lockstep, gain correction
``coefficient_memory``             ``sram_64x64``, holding register, write buffer      200     234
``combiner_lane`` (× ``LANES``)    eight exact radix-4 Booth multipliers, carry-save   7,500   13,738
                                   sum, final add, round and saturate
``solver``                         eight 41-bit accumulators, snapshot, sequential     6,500   10,786
                                   2×2 complex solve with fixed-iteration reciprocal
``egress``                         beat packing, skid buffer, ``up_*`` registers       500     1,926
``ahb_bridge``, ``register_file``  AHB-Lite slave on ``hclk``, request and             1,500   563
                                   acknowledge handshake, registers on ``clk``
``reset_synchronizer``, top level  compute reset release, glue                         --      7
Total                                                                                  27,900  41,162
=================================  ==================================================  ======  ===========

The requirements asked for about 33,000 standard cells. The synthesized
column comes from ``scripts/unit_cells.tcl`` at ``LANES`` = 1, on the RTL with
the post-freeze change of section 1. That script maps every unit on its own,
so its total lies above the flat count. The flat synthesis of
``flow/synth.tcl`` on the same RTL gives 40,278 standard cells at ``LANES`` =
1 (run F4; 39,848 in run F3 on the frozen RTL), and this count replaces the
plan's total. The lane and the solver account for most of the excess, and both keep
their exact arithmetic. The hold buffers of the line buffer and the clock tree
are added later in the flow and are not counted here.

At ``LANES`` = 2 the plan estimates about 40,000 cells.

3.2 Pipeline and latency
------------------------

Edge E0 is the ``clk`` edge at which a beat is accepted (``bf_valid`` and
``bf_ready`` high), and cycle cN is the cycle after edge EN. The table lists
what each edge loads for a pulse-3 imaging beat at ``LANES`` = 2.

=====  =========================================================================
Edge   Registers loaded
=====  =========================================================================
E0     input register (data, line, pulse, beat index, mode)
E1     macros take address, control and write data, r3 delay stage 1,
       ``u_coef`` takes its address at a segment's first beat
E2     read registers at the macro pins, r3 delay stage 2 and operand tags,
       coefficient holding register
E3     bank mux and isolation (combinational in c2) into the lane's operand
       registers, with the segment's coefficients
E4     Booth encoding, partial products, first compression
E5     carry-save sum of the four products and r2 for I and for Q
E6     final add at full width
E7     ``up_data`` loads the rounded and saturated result, ``up_valid`` is set
E8     output beat accepted with ``up_ready`` high
=====  =========================================================================

Latency is counted from the edge that accepts a sample's input beat to the
edge that accepts its output beat with ``up_ready`` high. At ``LANES`` = 2
both samples of a beat take one slot, so the latency is E8 - E0 = 8 cycles.
At ``LANES`` = 1 the second sample takes the operand slot c3 instead of c2,
every later stage follows one edge later, and the beat leaves at E9 with both
samples, so the latency is 9 cycles for both samples, exactly the bound.

The operand registers at E3 are the one stage that the bound leaves room for.
The read registers sit in the macro channels at the west, the lanes in the
east region, and the first placement with the bank mux, the 800 um of wire and
the Booth multipliers in one cycle missed setup by 0.8 ns (runs/placement.rst).
No further stage can be added at ``LANES`` = 1.

The rounding and saturation are combinational from the E6 register, and the
round-and-saturate register is the ``up_data`` register itself. The skid
buffer sits beside that register, not behind it, so a stall adds no stage to
the unstalled path.

3.3 Output flow control
-----------------------

The pipeline from the input register to the egress never stalls. The ingress
limits the pulse-3 imaging beats in flight instead, so that every beat that
has been taken finds a place in the egress even when ``up_ready`` stays low.

The egress holds ``OUT_DEPTH`` = 7 + ``LANES`` beats (8 at ``LANES`` = 1), the
``up_data`` register and a skid buffer of the rest. The ingress counts a
pulse-3 imaging beat from the edge that takes it until the edge at which the
uplink accepts its output beat. A beat may be accepted only if the count,
including beats accepted at the same edge, stays at or below ``OUT_DEPTH``.
Because ``bf_ready`` is a flip-flop, the decision is taken one cycle ahead.
The offered tags are not known then, so ``bf_ready`` is withheld whenever the
expected pulse is 3 (from the edge that takes the last beat of pulse 2) in
imaging mode and no credit is left.

With ``up_ready`` held high a full-rate stream is never throttled. At
``LANES`` = 2 a beat taken at E0 is released at E8, so after any edge the
beats taken at the last eight edges are counted, and the ninth credit is free
for the beat of the next edge. At ``LANES`` = 1 at most five beats are
counted.

The ``up_valid``, ``up_data``, ``up_line`` and ``up_last`` outputs are
flip-flops. The raw ``up_ready`` port controls the load of these registers and
the push and pop of the skid buffer, so a beat is transferred exactly at an
edge where ``up_valid`` and ``up_ready`` are both high, and the registers hold
while ``up_valid`` is high and ``up_ready`` is low. A registered copy of
``up_ready`` cannot serve here. The output register must load the next beat
or hold the current one at the very edge at which ``up_ready`` is sampled, and
a copy that is one cycle late would repeat or lose a beat at every change of
``up_ready``. No other register sees ``up_ready``, and the upstream flow
control uses the output credit counted in the ingress. The timing budget of
this path is given in section 9.

4 Memories and address map
==========================

The five macros are the PDK's single-port SRAMs, used through the wrappers
with ``A_DLY`` tied to 1, the BIST inputs to 0 and the bit mask to all ones.
Each 512×64 macro holds one pulse of two lines, so pulse 3 reads r1 and r2
from two different macros in the same cycle, and pulse 2 writes one macro
while the motion estimator reads another. The instances and their address
maps are listed below.

============  ===============================  ===========================  ==========================
Instance      Macro                            Contents                     Address
============  ===============================  ===========================  ==========================
``u_buf0``    RM_IHPSG13_1P_512x64_c2_bm_bist  pulse 1, lines 0 and 1       {line[0], beat[7:0]}
``u_buf1``    RM_IHPSG13_1P_512x64_c2_bm_bist  pulse 1, lines 2 and 3       {line[0], beat[7:0]}
``u_buf2``    RM_IHPSG13_1P_512x64_c2_bm_bist  pulse 2, lines 0 and 1       {line[0], beat[7:0]}
``u_buf3``    RM_IHPSG13_1P_512x64_c2_bm_bist  pulse 2, lines 2 and 3       {line[0], beat[7:0]}
``u_coef``    RM_IHPSG13_1P_64x64_c2_bm_bist   c1', c3' per line, segment   {line[1:0], segment[3:0]}
============  ===============================  ===========================  ==========================

Each line-buffer wrapper holds its macro as instance ``u_macro``. The accesses
of a taken beat are driven in c0 from the input register and taken by the
macros at E1, as the table shows.

=============  ===========================================  ==============================================
Pulse          Imaging                                      Calibration
=============  ===========================================  ==============================================
1              write the pulse-1 macro of the line          same
2              write the pulse-2 macro, read the pulse-1    write the pulse-2 macro
               macro of the line (motion estimator)
3              read the pulse-1 and pulse-2 macros          same
=============  ===========================================  ==============================================

Read data leaves a 512×64 macro 6.4 to 6.7 ns after the clock at the slow
corner, so it goes into a register at the macro pins with no logic in front.
The bank mux follows that register.

A ``u_coef`` word holds c1'.re in [15:0], c1'.im in [31:16], c3'.re in
[47:32] and c3'.im in [63:48], each in Q3.13. The memory is read once per
segment. In c0 of a pulse-3 imaging beat whose beat index has bits [3:0] equal
to 0, address {line, beat[7:4]} is driven, and the word is registered into a
64-bit holding register at E2. The holding register is used from c2 until the
next segment's word replaces it. The CORDIC writes one word per segment
through a one-entry buffer, which writes the macro in the first cycle in which
no read is issued. A read and a write therefore never meet on the macro, even
when pulse 3 starts in the cycle after pulse 2 ends. At most one write arrives
per 16 cycles.

A segment's coefficient is read by pulse 3 no earlier than 241 cycles after
the edge that accepted the segment's last pulse-2 beat (``LANES`` = 2, the
same line ending pulse 2 and opening pulse 3). The motion estimator, the
CORDIC and the write buffer must therefore place each word in ``u_coef``
within 240 cycles of that edge.

The register map of the AHB-Lite port is given in the interface
specification, section 5.

5 Arithmetic
============

This section is normative and bit-exact. The reference model
``model/lazurite_model.py`` implements it, and outputs, weights and
coefficients of the RTL must equal the model's. Shifts written ``>>`` are
arithmetic and round toward minus infinity. ``bitlen(v)`` is the number of
bits of the unsigned magnitude of v.

5.1 Motion estimate and code removal
------------------------------------

For every sample slot of an imaging pulse-2 beat, the motion estimator forms
the exact product of the pulse-2 sample r2 and the conjugate of the stored
pulse-1 sample r1::

    re = I2*I1 + Q2*Q1
    im = Q2*I1 - I2*Q1

A segment is 32 samples, that is 16 beats (beat[7:4] is the segment number).
The 40-bit accumulators sum all 32 products of a segment. At ``LANES`` = 2
both lanes' products are added in one cycle. The accumulate register and its
clear mux close in one cycle.

At the end of a segment the sum (x, y) is multiplied by e^(-j·s·90°), where
s = (code_p2 - code_p1) mod 4 is latched from the CODE register when the
sequence starts:

=====  ============
s      Result
=====  ============
0      (x, y)
1      (y, -x)
2      (-x, -y)
3      (-y, x)
=====  ============

The result goes to the CORDIC with its line and segment number. A segment ends
every 16 cycles at ``LANES`` = 2 and every 32 cycles at ``LANES`` = 1. The
latency of this stage is fixed and free within the bound of section 4.

The estimator registers a slot six times: the operands, the four products in
carry-save form, the carry-save sum of the products, the final add, the
segment accumulators and the code-removed result. The result of a segment is
registered with ``corr_valid`` five edges after its last slot enters the
operand registers. The products are registered before they are summed because
the Booth multipliers and the sum did not meet setup at the slow corner in one
cycle in the routed layout of run F3. Each of these registers has its own stage
gate, enabled by the valid of the stage before it.

5.2 CORDIC
----------

The CORDIC takes the correlation (x, y) of segment s of line L and the weights
c1, c3 of line L (Q2.10) and produces one coefficient word for address
{L, s}. The steps are:

1. Zero correlation. If x = 0 and y = 0, then c1' = c1 << 3 and
   c3' = c3 << 3 (exact in Q3.13), and the remaining steps are skipped.
2. Internal weights. a1 = c1 << 4 and a3 = c3 << 4 per component (14
   fraction bits, 20-bit registers).
3. Quadrant step. If x < 0 and y >= 0, then (x, y) becomes (y, -x), a1 is
   rotated by +90° ((re, im) becomes (-im, re)) and a3 by -90° ((re, im)
   becomes (im, -re)). If x < 0 and y < 0, then (x, y) becomes (-y, x), a1 is
   rotated by -90° and a3 by +90°. Afterwards x >= 0, and the remaining angle
   lies within ±90°, inside the ±99.9° that 14 iterations cover.
4. Normalization. n = max(bitlen(x), bitlen(y)). If n > 16, x and y are
   shifted right by n - 16, otherwise left by 16 - n.
5. Vectoring, for i = 0 to 13, with every right-hand side taken from before
   the iteration::

       if y >= 0:
           x, y   = x + (y >> i), y - (x >> i)
           a1.re, a1.im = a1.re - (a1.im >> i), a1.im + (a1.re >> i)
           a3.re, a3.im = a3.re + (a3.im >> i), a3.im - (a3.re >> i)
       else:
           x, y   = x - (y >> i), y + (x >> i)
           a1.re, a1.im = a1.re + (a1.im >> i), a1.im - (a1.re >> i)
           a3.re, a3.im = a3.re - (a3.im >> i), a3.im + (a3.re >> i)

6. Gain correction. With G = 39797 = round(2^16 / Π(i<14) √(1 + 2^-2i)),
   each of the four components v gives (v·G + 2^16) >> 17, saturated to
   [-32768, 32767].
7. The word {c3'.im, c3'.re, c1'.im, c1'.re} is written to ``u_coef``.

The vectoring drives y to zero, so a1 turns by the angle of (x, y) and a3 by
its negative. The iteration loop must accept a new segment every 16 cycles
(the ``LANES`` = 2 rate). Code removal and gain correction are pipeline stages
outside the loop.

5.3 Combiner
------------

For every sample slot of an imaging pulse-3 beat, with r1, r2 and r3 the
pulse-1, pulse-2 and pulse-3 samples and (c1r, c1i, c3r, c3i) the segment's
coefficient word, the lane forms the exact sums::

    re = c1r*I1 - c1i*Q1 + c3r*I3 - c3i*Q3 + (I2 << 13)
    im = c1r*Q1 + c1i*I1 + c3r*Q3 + c3i*I3 + (Q2 << 13)

The eight products are full 32-bit products of exact radix-4 Booth
multipliers. Truncated or approximate variants are not allowed. Each sum is
divided by 2^13 with rounding to nearest and ties to even, then saturated to
[-32768, 32767]. Result I and Q form the output sample in the beat layout of
section 2.

5.4 Calibration products
------------------------

In a calibration pulse 3 only the first sample of each beat is used, that is
every second sample. From its r1, r2 and r3 two sets of four 33-bit terms are
formed with the same eight multipliers:

====  =====================  =====================
Term  Set A                  Set B
====  =====================  =====================
0     I1*I1 + Q1*Q1          I1*I2 + Q1*Q2
1     I3*I3 + Q3*Q3          I1*Q2 - Q1*I2
2     I1*I3 + Q1*Q3          I3*I2 + Q3*Q2
3     I1*Q3 - Q1*I3          I3*Q2 - Q3*I2
====  =====================  =====================

Set A is r1·conj(r1), r3·conj(r3) and conj(r1)·r3, and set B is conj(r1)·r2 and
conj(r3)·r2. At ``LANES`` = 2 lane 0 forms set A and lane 1 forms set B in the
same cycle. At ``LANES`` = 1 the lane forms set A in the first cycle of the
beat and set B in the second.

5.5 Least-squares solve
-----------------------

The solver keeps eight 41-bit sums over the 256 used samples of a line: P, Q,
Xr, Xi from set A and Ur, Ui, Vr, Vi from set B. Beat 0 loads the sums, and
every later beat adds to them. The weights minimize the squared magnitude of
c1·r1 + r2 + c3·r3 summed over the line, which gives the normal equations
P·c1 + X·c3 = -U and conj(X)·c1 + Q·c3 = -V. After the set-B terms of beat 255, the sums are copied
to a snapshot and solved with one shared multiplier:

1. m = max(bitlen) over the eight sums, sh = max(0, m - 23), and every sum is
   shifted right by sh, giving p, q, xr, xi, ur, ui, vr, vi.
2. The determinant and numerators are::

       D   = p*q - xr*xr - xi*xi
       N1r = xr*vr - xi*vi - q*ur
       N1i = xr*vi + xi*vr - q*ui
       N3r = xr*ur + xi*ui - p*vr
       N3i = xr*ui - xi*ur - p*vi

3. If D <= 0, the line is marked singular and its weights are kept.
   Otherwise the singular mark is cleared and the steps below follow.
4. Reciprocal. e = bitlen(D), md = D << (24 - e) if e <= 24, else
   md = D >> (e - 24), so md lies in [2^23, 2^24). Then::

       y = 11842741 - ((7895160 * md) >> 24)
       repeat 3 times:
           t = (md * y) >> 24
           y = (y * (2^23 - t)) >> 22

   The seed is 48/17 - 32/17·m in Q2.22 (11842741 = round(48/17·2^22),
   7895160 = round(32/17·2^22)), and each Newton step doubles the correct
   bits.
5. Each numerator N gives w = (N·y + 2^(11+e)) >> (12 + e), saturated to
   [-2048, 2047]. Then c1 = (N1r, N1i) and c3 = (N3r, N3i) in Q2.10.
6. The line's weights are replaced as one 48-bit value, and the line is marked
   as solved (also when it was found singular).

The solve of a line must end before the set-B terms of the next line's beat
255 arrive, which is 256 cycles later at ``LANES`` = 2. The weight registers
reset to c1 = c3 = 1.0 (re 1024, im 0) for every line.

6 Clocks and resets
===================

6.1 Clocks and modes
--------------------

The modes below are those that the constraints and the sign-off limits use.

========  ======================  =====================  ===============================
Mode      ``clk``                 ``hclk``               Case analysis
========  ======================  =====================  ===============================
func      8.695 ns, setup         20 ns, setup           ``scan_en`` = 0,
          uncertainty 0.26 ns     uncertainty 0.6 ns     ``scan_mode`` = 0
shift     40 ns                   40 ns                  ``scan_en`` = 1,
                                                         ``scan_mode`` = 1
========  ======================  =====================  ===============================

Hold uncertainty is 0.05 ns on both clocks, and OCV is 5% early and late. Scan
uses 8 chains, one for the ``hclk`` domain and seven balanced chains for
``clk``, and no chain ends on the first stage of a synchronizer. In scan mode
the reset synchronizer outputs are bypassed by their reset inputs, and every
clock gate is enabled by ``scan_en``.

6.2 Clock-domain crossing
-------------------------

The bridge and the register file exchange one access at a time with a
four-phase handshake. The bridge loads the word address (``haddr[11:2]``), the
write flag and the write data into its crossing registers and raises
``xfer_req``. The register file synchronizes the request with a two-stage
``synchronizer``, performs the access once, loads the read data into
``xfer_rdata`` and raises ``xfer_ack``. The bridge synchronizes the
acknowledge, returns the response and lowers the request, and the register
file then lowers the acknowledge. A following access raises the request only
after the synchronized acknowledge is low.

The crossing registers (address, write flag and write data on ``hclk``, read
data on ``clk``) have no reset, and each is held stable until the other side
has finished with it. The bridge changes its registers only after it has seen
the acknowledge of the previous access, and the register file loads
``xfer_rdata`` only on an access strobe, which needs a new request. Each load
enable comes from flip-flops or is gated by the domain's own reset, so a reset
can only lower it and never starts a load. A reset of one domain alone, at any moment,
therefore leaves every crossing register with either its old or its new
complete value. Together with the minimum reset lengths of section 6.3 this
means that no mixed address, write data or read data is ever used.

Every crossing path, including the paths into synchronizers, is constrained
with a maximum delay of at most 8.0 ns (the specification's limit) and no hold
check. The data is used no earlier than two ``clk`` edges after the first
synchronizer stage has seen the request, and two ``hclk`` edges after it has
seen the acknowledge, so 8.0 ns leaves it settled with margin.

6.3 Resets
----------

Each domain has its own reset. Both are asserted asynchronously and must be
held low for the minimum length given in the table.

===========  ==========  ==================================================  ===========
Reset        Domain      Release                                             Minimum low
===========  ==========  ==================================================  ===========
``rst_n``    ``clk``     through a two-stage ``reset_synchronizer`` on       100 ns
                         ``clk``, and a second one on ``hclk`` that tells
                         the bridge that the compute domain is in reset
``hresetn``  ``hclk``    directly on the bridge's control registers, timed   100 ns
                         as recovery and removal against ``hclk``
===========  ==========  ==================================================  ===========

The fabric releases ``hresetn`` on an ``hclk`` edge, as AHB-Lite systems do,
so no synchronizer is placed on it. A synchronizer would hold the bridge in
reset for two cycles after the bus may start a transfer, and that transfer
would be lost. In the compute domain the control registers (valid bits,
counters, state) have an asynchronous reset. The wide datapath registers have
none, and nothing observable depends on them before valid data has reached
them.

The minimum lengths are derived from the handshake, because the asynchronous
assertion needs no clock edge.

* ``rst_n``. The bridge sees the compute reset at the first ``hclk`` edge
  after ``rst_n`` falls and drops an outstanding request at the next one, at
  most 40 ns later. The request must be low before the compute domain leaves
  reset, or the register file would perform the access a second time. The
  compute domain leaves reset two ``clk`` edges after the release, so any low
  time above 40 ns suffices, and 100 ns leaves a margin of more than two
  ``hclk`` cycles.
* ``hresetn``. The request falls at once. The register file needs two ``clk``
  edges to see it low and one more to lower the acknowledge, about 35 ns with
  the phase offset. The bridge's acknowledge synchronizer restarts from 0 at
  the release, so the acknowledge must already be low then, or the next access
  would be answered before it is performed. 100 ns covers the 35 ns nearly
  three times, and it keeps the crossing registers unchanged until the
  register file has finished any access in flight.

A reset of the compute domain alone (``rst_n`` low, ``hresetn`` high) returns
the compute domain to idle. The sequence state returns to pulse 1 with no
lines done, no sequence active, imaging mode and no calibration pending. The
weights return to their reset values, and the CODE, TAGERR and status bits are
cleared. Beats and output beats in flight are lost, the output credit returns
to 7 + ``LANES`` and ``bf_ready`` and ``up_valid`` are low. The SRAM contents
are kept but are not used before they are written again. The bridge answers an
access in flight whose acknowledge it has not yet seen, and every new access,
with an ERROR response until it sees the compute domain out of reset. An
access whose acknowledge it has already seen ends OKAY, because it was
performed before the reset.

A reset of the bus domain alone (``hresetn`` low, ``rst_n`` high) returns the
bridge to idle with ``ahb_hreadyout`` high, ``ahb_hresp`` low and no request
raised. The compute domain continues without a break, and its registers,
streams and sequence state are kept. An access in flight is abandoned, and a
write in flight takes effect once or not at all.

7 Power
=======

7.1 Clock gating
----------------

Clock gating uses the PDK's ``sg13g2_slgcp_1`` behind the ``clock_gate``
wrapper, with ``test_enable`` tied to ``scan_en``. There are two levels. A
unit gate at the top of each unit's subtree stops the whole unit while it has
no work, with enable = (upstream valid work for the unit) or (the unit's own
busy flag). Stage gates below it on the register banks follow that stage's
valid. The design must behave exactly the same if every clock gate were
replaced by a wire, so a register behind a gate never needs an edge while its
gate is closed. Equivalence checking proves the gates as enables.

The table lists the gates and their enables.

==============================  =====  =================================================
Gate                            Level  Enable
==============================  =====  =================================================
each unit's subtree             1      upstream valid work or the unit's busy flag
input register                  2      beat taken
read registers, per macro       2      read issued one cycle earlier
r3 delay and operand registers  2      stage valid
lane stages E3 to E6            2      stage valid (imaging or calibration)
egress                          1      lane result valid, ``up_valid`` or skid not empty
skid buffer entries             2      push
register file                   1      synchronized request activity or status event
bridge (``hclk``)               1      ``ahb_hsel``, access outstanding or response driven
==============================  =====  =================================================

The sequencer, the ingress control, the request synchronizer of the register
file, the acknowledge synchronizer and both reset synchronizers are never
gated. The request synchronizer must run while the register file's gate is
closed, because its output is what opens that gate. The bridge's gate stays
enabled while ``ahb_hsel`` is high, while an access is outstanding (a request
is pending or raised) and while a response is driven. AHB-Lite lets a master
lower ``ahb_hsel`` in the data phase, and a gate that followed ``ahb_hsel``
alone would stop the bridge with ``ahb_hreadyout`` low and hang the bus.

7.2 Operand isolation
---------------------

The lane operands r1, r2 and r3 are forced to zero unless the slot is valid
and its pulse is 3. The motion estimator's operands are forced to zero unless
the slot is valid, its pulse is 2 and the sequence is in imaging mode. The
isolation sits at the bank mux output. The lane inputs therefore stay at zero
while the motion estimator uses the shared pulse-1 read registers, and the
motion estimator inputs stay at zero during pulse 3.

7.3 Load definitions and targets
--------------------------------

Idle standard-cell power must be at most 15% of full-load power, and half load
at most 60%. The loads are defined as follows.

* Full load is back-to-back imaging sequences at full rate with ``up_ready``
  high.
* Half load is the same traffic for half of the time, in bursts of whole
  sequences.
* Idle is both clocks running, no beat offered and no bus access.

The ratios are computed on the routed netlist with extracted parasitics at the
typical corner, from the activity of the three bench runs ``test=workload``,
``test=half`` and ``test=idle``, with macro power left out. At idle only the
tree above the unit gates, the sequencer, the ingress control and the
synchronizers are clocked. Without the unit gates the plan estimated the idle
floor at about 37% of full load.

8 Floorplan
===========

8.1 Outline
-----------

The outline is frozen with the RTL. Utilization is defined as the
standard-cell area of the scan-inserted synthesized netlist plus the macro
area, over the core area, as OpenROAD's floorplan counts it. The starting
utilization is 53%. The die is the core plus a margin of 30.24 um on every
side (8 rows of 3.78 um, 63 sites of 0.48 um), which leaves room for the pins
and for the tracks that lead from them into the core, and the die is 1.5 times
as wide as tall. With die height H, aspect ratio a = 1.5, margin m and core
area A,

   (a·H - 2m)·(H - 2m) = A

is solved for H. The core height is then rounded to whole rows and the core
width to whole sites.

The table gives the derivation for the frozen scan netlist at ``LANES`` = 1,
as ``make floorplan`` reports it (``build/lazurite/floorplan.txt``).

==================================  ======================
Quantity                            Value
==================================  ======================
Standard-cell area, scan netlist    657,498.6 um²
Macro area                          650,898.7 um²
Core area at 53%                    2,468,674 um²
H solved                            1,333.32 um
Core, rounded                       1,941.12 × 1,273.86 um
Die                                 2,001.60 × 1,334.34 um
Aspect ratio                        1.5001
Utilization as built                52.91%
==================================  ======================

``flow/floorplan.tcl`` takes the die, the core and the margin of this table
as fixed numbers, so that a later netlist never moves the outline. The
derivation above is kept to show where the figures come from. A netlist whose
area moves the floorplan utilization more than one point from 53% needs a new
derivation and a new freeze.

The utilization reported at sign-off counts the cells after clock tree
synthesis and repair, so it reads higher and is recorded as a result, not held
to 53%. The plan's estimates (560,000 um² of cells at ``LANES`` = 1, 800,000 um²
at ``LANES`` = 2) gave dies of about 1,901 × 1,268 um and 2,076 × 1,384 um with a
20 um margin. ``make outline`` holds the final layout to the frozen die, the
margin, the aspect ratio and the starting utilization.

8.2 Placement
-------------

The data flows from west to east. A strip about 150 um wide along the west
edge holds the ingress. The four 512×64 macros form a column beside it, from
the north edge down. ``u_buf0`` (orientation N, pins south) and ``u_buf1``
(FS, pins north) face each other across channel C1, and ``u_buf2`` (N) and
``u_buf3`` (FS) face each other across channel C2. Each channel is about 80 um
tall and holds that pair's write data, addresses, read registers, bank mux and
hold buffers, bit-aligned under the pins. The column with both channels is
4 × 191.34 + 2 × 80 = 925 um tall, which leaves about 300 um of the 1,228 um
core height (``LANES`` = 1 estimate) below it for the register file, the AHB
bridge and the synchronizers, next to the AHB pins.

The east region holds ``u_coef`` along the north edge (N, pins south), the
motion estimator and CORDIC below it at the height of C1, the lanes between C1
and C2, the egress against the east edge and the solver to the south. Its
width, 1,861 - 150 - 784 = 927 um at the ``LANES`` = 1 estimate, takes the
784 um wide ``u_coef``.

Each macro has its interface cells in the rows next to its pins, placed by
the floorplan before global placement and held there: every read register
beside its ``A_DOUT`` pin, and one ``sg13g2_buf_4`` beside each driven input
pin (write data, address, ``A_MEN``, ``A_WEN`` and ``A_REN``), whose net to
the pin is held as well. The controls lie in the middle of the 784 um pin
edge, 400 um from the nearest channel mouth, so a driver left to the placer
would drive 400 um of wire into the pin. The 64 read registers of a macro
(16.8 um wide at a 12 um pin pitch) take two rows and the buffers a third, so
three of the rows of a channel (14 in C1, 15 in C2) belong to each of its two
macros.

Global placement sees blockages over the areas that the plan gives to other
logic, and they are removed again before legalization, so that repair and the
clock tree can still place buffers there:

=====================================  =====================================
Blocked area                           Kept for
=====================================  =====================================
Below the column, but the bus corner   the bus interface and reset
                                       synchronizers
West strip, but the ingress band       the ingress
Middle rows of each channel            the macros' interface cells
=====================================  =====================================

The ingress band reaches 50 um beyond the beamformer pins on either side
(150 um in releases 2.0 and 1.2, sections 11.3 and 12.3). In a
channel the blockage leaves the halo and four rows free next to each macro.

The bus corner is 200 × 150 um at the column's south-east end, next to the
AHB pins. It holds the bridge, the register file and the reset
synchronizers, whose registers take about 5,300 um². Without these blockages
the placer
filled the area under the column and the west strip with the motion
estimator and the lanes' operand registers (run F3), whose product and clock
paths then crossed the column.

8.3 Pins, layers and power grid
-------------------------------

The beamformer pins lie on the west edge between the two channels. The
uplink pins lie on the east edge beside the egress. AHB-Lite, scan, clock and
reset pins lie on the south edge, with ``clk`` below the centre of the
register population.

Signals route on Metal2 to Metal5, and on TopMetal1 where they must cross the
macro column, since the SRAMs block Metal1 to Metal4 and leave no vertical
layer below TopMetal1 over them. The grid uses Metal1 rails, Metal5 straps
across every macro's Metal4 supply pins, and TopMetal1 stripes that carry the
block's supply pins. TopMetal2 belongs to the chip and is not used. Static IR
drop must stay within 3% on each rail.

8.4 Clock tree
--------------

The ``clk`` tree must have at most 2.7 ns insertion delay and 0.6 ns skew over
every register and macro clock pin at every corner. Its budget at the slow
corner holds both gate levels, about 0.4 ns each. The tree builder buffers
below each clock gate so that no gate drives more than the 150 ps clock-pin
slew limit allows (about six flip-flops and short wire at the typical corner).
IHP's fanout limit of 8 applies to the tree as well.

The tree is built from the gate structure. Each stage gate is placed at the
centre of its registers and each unit gate at the centre of its stage gates
and registers, and every gate drives one ``sg13g2_buf_8`` beside it, because
a gate alone cannot drive the wire to the roots of its register and gate
subtrees. The port buffers of ``clk`` and ``hclk`` are ``sg13g2_buf_8`` too.
The tree builder then balances the levels with buffers 300 um apart and
clusters of at most eight sinks. Leaf nets that still arrive early (the
macros, whose internal insertion delay the builder subtracts, and a few small
gated nets) get ``sg13g2_buf_4`` stages in front of their sinks until every
sink arrives no earlier than 2.15 ns at the slow corner.

A leaf buffer can come to rest across the macro column from some of its
flip-flops. Flip-flops more than 300 um from their driver are moved to a twin
of the driver placed at their centre, fed from the net above while that net
has fewer than eight loads, so that no register clock pin sees 800 um of
wire. A driver whose flip-flops are all that far moves to them instead.

The builder pads short gated branches up to the latency that its own wire
model gives the deepest branch. With the correlated wire estimates of
``flow/wire_rc.tcl``, padding buffers whose sinks all arrive after the deepest
unpadded sink are removed again, latest first, as long as none of their sinks
falls more than 0.45 ns below that sink. The tree is meant to leave
placement with at most 2.5 ns insertion and 0.5 ns skew at the slow corner,
which leaves routing 0.2 ns and 0.1 ns.

Insertion delay is the latest clock arrival at a register or macro clock pin
with the late derate, and skew is the spread of those arrivals, all under the
late derate. ``make clock-tree`` measures both at each corner.

9 Timing budgets
================

Port delays count from the mean clock arrival at the port registers, so the
insertion delay does not take from them, and the port registers are placed
next to their pins. Every port output comes straight from a flip-flop, and no
path runs from an input port to an output port. The budgets below are the
clock period less the external delay and the setup uncertainty, before the
register's own setup time and OCV.

==================================  ==============  =======================================
Path                                Budget          Derivation
==================================  ==============  =======================================
``bf_*`` inputs to input register   4.94 ns         8.695 - 3.5 - 0.26
``bf_ready`` to port                4.94 ns         8.695 - 3.5 - 0.26
``up_ready`` to egress registers    4.14 ns         8.695 - 4.3 - 0.26
``up_*`` outputs to port            4.14 ns         8.695 - 4.3 - 0.26
``ahb_*`` inputs and outputs        10.4 ns         20 - 9 - 0.6
``hresetn`` recovery and removal    10.4 ns         20 - 9 - 0.6
512×64 read data to read register   about 1.2 ns    8.695 - 0.26 - 1.05 × 6.7 = 1.40, less
                                                    setup and clock-path derating
64×64 read data to holding reg.     about 2.6 ns    8.695 - 0.26 - 1.05 × 5.3 = 2.87, less
                                                    setup and clock-path derating
clock-domain crossings              8.0 ns          maximum delay, section 6.2
==================================  ==============  =======================================

The ``up_ready`` path drives the load and select of about 70 egress
flip-flops and the skid buffer pointers, so the egress sits against the east
edge and ``up_ready`` is buffered as a tree from its pin.

The macro inputs have hold times of about 0.85 ns (address and control) and
1.05 ns (write data) at the slow corner, and 0.41 ns for write data at the
fast corner against a clock-to-output of about 0.33 ns. About two delay cells
per input bit are expected, that is about 700 cells for the 377 macro inputs.
They are counted in ``line_buffer`` and placed in the channels.

The macro delays and hold times are read from the macros' Liberty tables,
which are abstract models without a characterization of this design's
layout, so every figure in this section that rests on them is an estimate.

10 Release 1.1
==============

10.1 Change
-----------

Release 1.1 adds the saturated-sample count SATCNT to release 1.0 (commit
``dd80634``) and sets the RELEASE field of ID to 0x02. The registers and
their outcomes are given in section 8 of the interface specification. The
pulse-3 path is unchanged, so the latency stays at 9 cycles at ``LANES`` = 1
(8 at ``LANES`` = 2) and the rate at one sample per cycle per lane.

The change is made as an ECO. The files under ``rtl/``, ``tb/``, ``model/``
and ``tests/cases/`` remain those of release 1.0, so the release 1.0
database is rebuilt unchanged. The changes to the RTL, the reference model
and the testbench are patches in ``eco/``, which are applied to a copy of
the sources at ``build/eco/src``.

10.2 Logic
----------

Each combiner lane gets a flag register, ``out_saturated``, set in the cycle
after a valid imaging sample whose rounded I or Q sum lies outside the 16-bit
range. It is loaded from the range test of the round-and-saturate stage (section
5.3), and the range test of each component is a separate function of the E6
result registers. The flag therefore only loads those registers and adds no
logic between them and ``up_data``. The flag is on the lane clock, and the
lane's gate enable includes it, so the flag falls at the first edge after the
last saturated sample of a run, even when the lane has no more work.

The register file counts the flags of all lanes into the 16-bit register
``saturation_count`` (two per cycle at ``LANES`` = 2) and holds it at 0xFFFF.
A write to SATCNT loads the flags of its own cycle in place of the sum, so a
sample that meets the write is kept, as a dropped beat is for TAGERR. The
register file's gate enable includes the flags. The flag rises at the edge
after the sample reaches the E6 result registers, which is the edge that loads
its beat into ``up_data`` or the skid buffer, except for sample 0 at
``LANES`` = 1, one edge earlier. The count takes it at the next edge.

The table lists the registers and gate enables that release 1.1 changes.

========================================  =========================================================
Register or gate                          Change
========================================  =========================================================
``out_saturated`` (lane)                  new, reset by ``rst_n``
``saturation_count[15:0]``                new, reset by ``rst_n``
``xfer_rdata[15:0]``                      read multiplexer gains SATCNT, and bits 9:8 of the ID
                                          value change
``u_lane_gate`` enable                    or ``out_saturated``
``u_register_file.u_gate`` enable         or the lanes' flags
========================================  =========================================================

10.3 ECO
--------

The ECO starts from the routed release 1.0 database and sign-off's
extraction of it. ``flow/eco_patch.py`` compares the synthesized netlists of
both releases endpoint by endpoint (every register input, gate enable, macro
input and output port), by simulating the logic cones of both with 65,536
random patterns, in which register outputs and ports of the same name take the
same values. The random comparison only selects the endpoints to patch,
and sign-off's equivalence check then proves the patched netlist against the
synthesis of release 1.1. For each changed or new endpoint the fan-in cone is
copied from the synthesis of release 1.1 into the database, cut at registers,
macros and ports, and each cone input connects to the net of the register
output of the same name, or to the nearest buffered copy of it. The cells
that no longer drive anything are removed. New cells start at the mean
position of the cells on their nets and are legalized with every released
cell held. The new registers become scan flip-flops, and each enters the
chain in front of the nearest scan flip-flop of its own unit on the same
clock. Each goes onto the nearest leaf of its clock tree with fewer than
eight sinks. Repair sizes and buffers only the new cells, and only the
nets whose pins changed are routed again.

10.4 ECO estimates
------------------

The bounds of the ECO's sign-off configuration were derived from the patch
that ``flow/eco_patch.py`` writes before placement and routing, on the
synthesis of release 1.1. The synthesis has 40,378 cells against 40,278 for
release 1.0. Of its 15,115 endpoints, 18 changed (the two gate enables and
``xfer_rdata[15:0]``) and 17 registers are new. Their cones hold 242 gates,
so the patch adds 259 cells (the gates and the 17 flip-flops) and removes
109 cells of release 1.0 that no longer drive anything. It
connects 477 nets and disconnects 35 pins.

The table gives each bound and its derivation.

=================  =======  ================================================================
Figure             Bound    Derivation
=================  =======  ================================================================
``cells_added``    325      the patch's 259 cells and a quarter more for fanout and hold
                            buffers of the repair (antenna diodes and filler cells are not
                            counted)
``cells_removed``  109      the cells that the patch removes, since the repair keeps every
                            released cell
``cells_moved``    0        every released cell is held during legalization
``nets_rerouted``  1,200    twice the about 600 nets whose pins the patch and the repair
                            change, for the neighbours that the router moves
=================  =======  ================================================================

11 Release 2.0
==============

11.1 Derivative
---------------

Release 2.0 is a compact derivative of release 1.1 for a receive ASIC that
needs the same block in less area. Its function, RTL and bench are release
1.1's, exactly as ``make eco-source`` builds them from ``eco/``, with
``LANES`` = 1 and the same five macros at full size. It is laid out anew from
the synthesis of the release 1.1 RTL (``build/eco/synth.v``) in a smaller
outline, with release 1.0's stage scripts and the settings of
``flow/compact/config.tcl``, in its own build folder ``build/compact``.
Releases 1.0 and 1.1 keep their flow, settings and databases. Every target
of this specification holds unchanged for release 2.0 (sections 6 to 9).
Release 2.0 adds three bars: a die of at most 2,200,000 um², a die 1.49 to
1.51 times as wide as tall, and the kit's extra DRC rules on every sign-off
run.

11.2 Outline
------------

The outline is derived as in section 8.1, from the release 1.1 scan netlist:
the standard-cell area after the scan flip-flops replace the plain ones and
the synthesis buffers are removed (``build/compact/floorplan.txt``,
``scan_netlist_area_um2``), plus the macro area, with the same margin of
30.24 um and an aspect ratio of 1.5.

At 65% the derivation gives a die of 1,826.3 × 1,217.5 um, that is
2,223,612 um², which lies above the 2,200,000 um² bar. The die is therefore
taken as the largest one of aspect ratio 1.5 within the bar whose core lies
on whole rows and sites: the die height may be at most
(2,200,000 / 1.5)^½ = 1,211.06 um, so the core takes 304 rows
(1,149.12 um) and the die is 1,209.60 um tall, and the die width of
1.5 × 1,209.60 = 1,814.40 um gives a core of 3,654 sites (1,753.92 um).

==================================  ======================
Quantity                            Value
==================================  ======================
Standard-cell area, scan netlist    677,166.7 um²
Macro area                          650,898.7 um²
Die at 65%, solved                  1,826.31 × 1,217.54 um (2,223,612 um²)
Largest die height within the bar   1,211.06 um
Core, rounded                       1,753.92 × 1,149.12 um (304 rows, 3,654 sites)
Die                                 1,814.40 × 1,209.60 um
Die area                            2,194,698 um²
Aspect ratio                        1.5000
Starting utilization                65.89% (66.17% with the macro interface cells)
==================================  ======================

The die, core and margin are fixed numbers in ``flow/compact/config.tcl``,
set before the first placement, and ``make outline`` and the floorplan check
hold release 2.0 to them and to a starting utilization of 0.66 ± 0.01. The
core is 2,015,465 um² against 2,472,715 um² for release 1.0, 18.5% less,
and the die 17.8% less.

11.3 Arrangement
----------------

Release 1.0's arrangement was checked against the smaller core first. The
east units (estimator, CORDIC, lane, solver, egress and the coefficient
memory's registers) take 561,195 um² as ``scripts/unit_cells.tcl`` maps them
on the release 1.1 RTL, 623,000 um² scaled to the flat scan netlist (section
11.4), and about 730,000 um² once routed, since release 1.0 grew by 16% from
its floorplan (682,154 um²) to its routed layout (789,476 um²). The column
keeps its height, 4 × 191.34 + 2 × 79.38 = 924.1 um, so it leaves 215 um of
the 1,149 um core height below it instead of 339 um. With release 1.0's
150 um ingress strip the east region would be 1,753.9 - 150.2 - 784.5 - 10 =
809 um wide. The table compares the two arrangements.

=========================================  ==============  ==============  ===========
Arrangement                                East region     Under the       East units
                                           (free rows)     column, open    once routed
=========================================  ==============  ==============  ===========
Release 1.0: 150 um strip, bus corner      870,000 um²     30,000 um²      0.84
only under the column
Release 2.0: 48 um strip, 420 um under     989,000 um²     87,000 um²      0.68
the column open
=========================================  ==============  ==============  ===========

Release 1.0's arrangement would pack the east units at 84% of their rows
once routed, while release 1.0's own east region held 55% after placement.
It is not kept. Release 2.0 keeps the column, its
orientations and its channels, which the line buffer's read paths rely on,
and changes three things:

- The ingress strip narrows from 150 um to 48 um (100 sites, of which the
  halo leaves 38.4 um of rows). The strip's rows within 150 um of the
  beamformer pins on either side (the ingress band, 14,300 um² of rows) hold
  the ingress's 6,200 um² at 0.43. Outside the band the strip stays blocked
  during global placement and carries the write data north to channel C1.
- The east 420 um of the area under the column (87,000 um² of rows) is open
  during global placement for the CORDIC and the bus interface, below the
  AHB pins. The west part stays blocked, as the whole area is in release
  1.0, because the placer otherwise draws the motion estimator toward the
  middle of channel C2 and under ``u_buf3`` (runs/compact.rst, trial K4).
- ``u_buf1`` and ``u_buf2``, which release 1.0 places back to back, stand one
  row (3.78 um) apart. Where they abut, their Metal2 lies 0.05 um apart and
  their n-wells merge, which breaks M2.b and NW.b1 of the kit's rules inside
  the macros' outlines (runs/fulldeck.rst). The column is then 927.9 um
  tall.

11.4 Regions
------------

The data still flows from west to east. Beamformer samples enter the ingress
in the west strip, are written into the line buffer through both channels,
and leave the channels' east mouths as read data for the motion estimator and
the lane. The estimator's correlations go to the CORDIC, whose rotated
coefficients go into ``u_coef`` through its write buffer on the north edge,
and the lane reads them back from ``u_coef``'s holding register. The lane's
products go to the solver, and the egress drives the uplink pins on the east
edge. The table gives each region with the cells planned for it.

================================  ===========================  ==============================  ===========  ==========  =======
Region                            Extent (die, um)             Holds                           Rows (um²)   Cells       Density
                                                                                                            (um², scan
                                                                                                            netlist)
================================  ===========================  ==============================  ===========  ==========  =======
Ingress band                      x 30.2–68.7, y 363.7–721.6   ingress                         14,300       6,200       0.43
Channels C1 and C2                x 78.7–863.1, 79.4 um each   read registers, pin buffers,    86,000       36,000      0.42
                                                               bank mux, hold buffers
Under the column, east 420 um     x 443.1–863.1, y 30.2–241.5  CORDIC and bus corner (bridge,  87,000       101,000     --
                                                               register file, reset
                                                               synchronizers)
East region                       x 873.1–1,784.2              lane and coefficient registers  989,000      539,000     --
                                                               under ``u_coef``, estimator at
                                                               the channels' mouths, solver,
                                                               egress on the east edge
Both together                                                                                  1,076,000    640,000     0.59
================================  ===========================  ==============================  ===========  ==========  =======

The cell areas come from ``scripts/unit_cells.tcl`` on the release 1.1 RTL,
which maps each unit on its own (609,980 um² in all; lane 169,381, solver
158,596, estimator 102,391, CORDIC 75,865, egress 46,667, line buffer
27,469, register file 8,777, coefficient memory 8,295, AHB bridge 5,904,
ingress 5,585 um²), scaled by 1.11 to the flat scan netlist's 677,167 um².
The CORDIC and the bus corner need more than the opening under the column,
so part of the CORDIC joins the east region, and the two are planned as one
area at 0.59, about 0.69 once routed. The regions are guides for global
placement, not fences. Only the strip outside the ingress band, the west part
of the area under the column and the middle rows of each channel are
blocked, and only during global placement, as in release 1.0, so that repair
and the clock tree can still place buffers there. ``make region-density``
gives each region's measured cell area and density after placement, with
each unit's flip-flops counted by name (runs/compact.rst).

11.5 Routing through the channels and across the column
-------------------------------------------------------

The macros block Metal1 to Metal4 over the column, which leaves Metal5 and
TopMetal1 across it. Each 512×64 macro has 64 read-data, 64 write-data, 64
bit-mask and 9 address pins and three enables on its 784 um pin edge, and
its bist pins are tied. A channel serves two macros: 256 data and mask pins
and 24 address and enable pins within its 79.4 um. The read registers and
pin buffers sit under the pins, so the wires that run along a channel are the
pair's read data leaving at the east mouth (64 bits after the bank mux, and
the 64 read-register outputs that the estimator and lane take directly)
and the write data, mask and address arriving from the west strip (about 140
nets). The channel holds 189 Metal3 and 189 Metal5 horizontal tracks at
0.42 um, so these 268 nets take about 71% of them, as in release 1.0, whose
channels are the same. Global routing of trials K4 and K6 had no overflow.

Across the column the nets between the west strip and the east region, the
pulse-3 samples and the ingress controls (about 70 nets), run through channel
C2 to the lane and the estimator, and a few clock and reset nets cross on
TopMetal1. The west strip carries the write data for C1 north over 460 um on
Metal2 and Metal4, whose 80 tracks each over the strip's rows take it.

11.6 Pins
---------

Every pin stays on its release 1.1 edge and in its release 1.1 order along
that edge: 70 pins on the west edge, 108 on the south edge, 69 on the east
edge and none on the north edge. ``flow/compact/pins_release_1p1.txt`` lists
release 1.1's pins in order along each edge, as ``scripts/pin_order.tcl``
wrote it from the release 1.1 database, and ``flow/compact/pins.tcl`` maps
each place onto the new die:

- West and east pins keep their distance from the north edge, since the
  column hangs from it. The beamformer pins stay where release 1.1 has them
  against the column, at y 513.7 to 571.6 um beside ``u_buf2`` just above
  channel C2, and the uplink pins at the same height on the east edge.
- South pins are mapped piece by piece between the core's west edge, the
  column's east edge and the die's east edge, so the AHB pins stay under the
  column and ``clk`` and the scan pins east of it. ``clk`` lies at 1,225.9 um,
  below the register population.

Each place is then put on its layer's tracks, at least two tracks apart, and
a pin that this pushes past the end of its segment is pulled back with its
neighbours. ``make pin-order`` holds the routed release 2.0 database to
release 1.1's database: the same pins on the same edges and layers, in the
same order.

11.7 Power grid
---------------

The grid is release 1.0's: Metal1 rails, Metal5 straps across each macro's
Metal4 supply pins, and TopMetal1 stripes of 4 um at a 50.4 um pitch that
carry the supply pins. The narrower die has 35 VDD and 35 VSS stripes
instead of 38 and 39, each 9% shorter, and carries the same power at 23% more
current per unit of area. Release 1.0 measured 0.049% static IR drop, so
release 2.0 is expected at about 0.06%, far inside the 3% limit.

11.8 Clock tree
---------------

The tree is built as in section 8.4, from the root at ``clk`` on the south
edge. Its farthest sink is a read register at the west end of channel C1,
2,110 um of Manhattan distance from the root, against 2,315 um in release
1.0, so the tree is hardly shorter, and its insertion delay is set by the
placement of the units rather than by the die. Both gate levels keep their
0.4 ns each at the slow corner. The macros and small gated nets are padded
to a floor of 2.25 ns at the slow corner instead of 2.15 ns, since the
earliest registers arrive at about 2.23 ns, and flip-flops move to a twin of
their leaf buffer only beyond 400 um instead of 300 um, so that the spread
CORDIC keeps one stage less. The padding trim then removes what arrives
after the deepest unpadded sink. Release 1.0 left the
tree at 2.586 ns for its deepest unpadded sink on placement parasitics and
measured 2.511 ns insertion and 0.504 ns skew once routed, so release 2.0's
tree must leave placement at about 2.6 ns to stay inside 2.7 ns and 0.6 ns.
With the estimator under the column (trial K4) it left at 2.739 ns, and with
the estimator at the channels' mouths (K6) at 2.613 ns for its deepest
unpadded sink. Measured over every sink, K7 read 2.874 ns and 0.708 ns after
the tree and 2.700 ns and 0.635 ns once routed, and K8, with the settings
above, 2.721 ns and 0.494 ns after the tree (runs/compact.rst).

11.9 Paths at the new distances
-------------------------------

- The SRAM read paths end at the read registers beside the pins, which the
  floorplan places as in release 1.0, so their 1.2 ns budget (section 9) is
  unchanged: 1.39 to 1.40 ns of slack in trial K4 for all four 512×64 macros
  and 2.7 ns for ``u_coef``.
- The read registers' loads, the estimator's and lane's operand registers,
  lie at the channels' east mouths, on average within 240 um of them, and
  the farthest about 1,000 um away (trial K4).
- The combiner's operands come from the line buffer (the channels' east
  mouths), from the ingress (through C2, about 1,400 um) and from
  ``u_coef``'s holding register on the north edge, which reaches the lane
  with 6.9 ns of slack (K4).
- The CORDIC's gain correction into the coefficient write register runs
  about 30 gate levels from the area under the column to ``u_coef``'s pins
  on the north edge, about 1,450 um of wire. It is the worst path of the
  CORDIC: -0.044 ns at placement in trial K6, closed by repair.

11.10 Full DRC deck
-------------------

Release 2.0 is signed off with the kit's main and extra DRC rules. Release
1.1's GDS was run once against both (``make eco-fulldeck``, runs/fulldeck.rst),
and any marker found there that lies in release 1.0's layout is designed out
of release 2.0.

12 Release 1.2
==============

12.1 Change
-----------

Release 1.2 is release 1.1 in release 1.0's outline with ``u_buf1`` and
``u_buf2`` apart. Releases 1.0 and 1.1 place the two macros back to back at
y = 842.04 um, and the kit's main rules then report 1,288 M2.b and 258 NW.b1
markers inside the two outlines (runs/fulldeck.rst), which sign-off's drc
does not count. Release 1.2 is the hand-off for a chip in the outline of
section 8.1. Its function, RTL and bench are release 1.1's, built by ``make
eco-source`` from ``eco/``, with ``LANES`` = 1 and the five macros at full
size, so the ID register reads 0x4C43_0201 as in release 1.1. The die, the
core, the margin and every pin are release 1.1's, so its LEF replaces
release 1.1's at the chip without moving a wire.

Release 1.2 is laid out anew from the release 1.1 synthesis
(``build/eco/synth.v``) with release 1.0's stage scripts and the settings of
``flow/r1p2/config.tcl``, in its own build folder ``build/r1p2``, as release
2.0 is. A placement and routing ECO on the routed release 1.1 database was
the other way open. It would have had to move ``u_buf2`` and ``u_buf3`` (or
take a row from channel C2), clear the routed wires and Metal5 straps that
the moved outlines then cover, rebuild the straps and the tree branches to
the moved macros and legalize the displaced cells with the rest held.
Laying out anew reuses a flow that release 2.0 has signed off from the same
netlist and rebuilds grid, tree and repair consistently with the new places,
for about 45 minutes of run time. The ECO was judged from these steps and
not tried. Trial M2, laid out anew, met setup at placement and was kept
(runs/r1p2.rst).

Every target of sections 6 to 9 holds for release 1.2. Its limits are
release 1.0's with two more bars: a die 1.49 to 1.51 times as wide as tall,
and the kit's extra DRC rules on every sign-off run. Sign-off's ``frozen``
check holds the ports, pins, pin order and outline to the release 1.1
database.

12.2 Macro places
-----------------

Two rules set the gap between ``u_buf1`` and ``u_buf2``. Both macros reach
their facing outlines with Metal2 and with n-well. M2.b asks for 0.21 um
between Metal2 shapes, and NW.b1 for 1.8 um between n-wells of different
nets, so the gap must be at least 1.8 um. The macros stay on the row grid,
so the gap is one row, 3.78 um. ``u_buf0`` and ``u_buf1`` keep their places,
and ``u_buf2``, channel C2 and ``u_buf3`` move one row south. The table gives
the lower left corners (orientations as in section 8.2).

===============  =========================  =========================
Macro            Releases 1.0 and 1.1 (um)  Release 1.2 (um)
===============  =========================  =========================
``u_buf0``       (180.90, 1,112.76)         (180.90, 1,112.76)
``u_buf1``       (180.90, 842.04)           (180.90, 842.04)
``u_buf2``       (180.90, 650.70)           (180.90, 646.92)
``u_buf3``       (180.90, 379.98)           (180.90, 376.20)
``u_coef``       (1,081.38, 1,239.74)       (1,081.38, 1,239.74)
===============  =========================  =========================

The column is 927.9 um tall instead of 924.1 um, and the area below it keeps
88 of its 89 rows. The 3.78 um gap lies inside both macros' 10 um halos, so
it holds no row, cell or pin. The router may run wires through it on Metal3
and Metal5, at the spacing that the macros' obstructions ask for. The
floorplan check holds the gap (``column_gap``, at least 1.8 um), and its
fault case fails once ``u_buf2`` abuts ``u_buf1`` again.

12.3 Channels and placement
---------------------------

Channel C1 keeps its place and C2 moves with its macros. Both are 79.38 um
between the macros, with 14 rows in C1 and 15 in C2 outside the halos, as in
release 1.0. The floorplan places each macro's read registers and pin
buffers in the rows next to its pins as in section 8.2, so the read paths
from ``A_DOUT`` to the read registers and the wires from the pin buffers to
the macro inputs have release 1.0's lengths. The beamformer pins keep
release 1.1's places, from y = 638.3 to 696.3 um beside ``u_buf2``, now
31 um above the middle of C2 instead of 27 um.

Global placement sees release 1.0's guides (section 8.2) with one change.
The ingress band in the west strip reaches 150 um beyond the beamformer pins
on either side instead of 50 um, as in release 2.0. With 50 um the placer
split the ingress's control logic between the west strip and the east mouth
of C2, and its paths from ``bf_line`` crossed the column up to three times
(trial M1, -2.261 ns after placement). With 150 um its registers lie together
in the strip beside their pins (trial M2, +0.002 ns).

Release 1.1's ECO cells lie east of the column and below it, none in the
channels, and release 1.1's channels hold release 1.0's cells. Release 1.2
places every cell anew, and the area below the column, which loses a row,
was 8.5% filled in release 1.1. The macro inputs' hold times (0.85 ns for
address and control at the slow corner, 0.41 ns for write data at the fast
corner, section 9) are met by the flow's hold repair as in release 1.0, with
the same wires from the pin buffers to the pins. ``make region-density``
gives the cells by region, and runs/r1p2.rst compares the hold cells in the
channels with release 1.1's.

12.4 Pins
---------

Every pin keeps release 1.1's edge, layer, place and size. The pin plan
``flow/compact/pins_release_1p1.txt`` lists them from release 1.1's database,
and ``flow/compact/pins.tcl`` maps it onto the die. With release 1.1's die,
core and ingress strip that map is the identity, and every place lies on its
layer's track. ``clk`` keeps release 1.1's place at x = 1,360.8 um, which
release 1.0 chose below its register population, and is not moved again.
``make r1p2-own-checks`` holds the routed release 1.2 database to release
1.1's edges, order, places and sizes (``pin-order``), and its fault cases fail
once two pins swap, one pin moves by a track or one pin grows by 0.1 um.

12.5 Power grid
---------------

The grid is release 1.0's. The TopMetal1 stripes follow the die and keep
their places. The Metal5 straps across each macro's Metal4 supply pins are
built from the macros' places, so ``u_buf2`` and ``u_buf3`` get their straps
3.78 um lower. Where the macros abut in release 1.1, the grid leaves out one
strap on each side of the shared edge. With the gap every 512×64 macro gets
13 VDD and 13 VSS straps. The static drop must stay within 3% on each rail,
and release 1.1 measured 0.049% on ``VDD`` and 0.034% on ``VSS``. The grid
gives the moved macros the same straps and stripes as the others, so no
more drop is expected near them.

12.6 Clock tree
---------------

The tree is built as in section 8.4, with release 1.0's reach of 300 um,
from ``clk`` at release 1.1's place. The clock pins of ``u_buf2`` and
``u_buf3`` lie 3.78 um nearer to the root, and the tree builder places the
line buffer's gate and leaves anew, so their arrivals follow the new tree
rather than release 1.1's. The tree leaves placement deeper than release
1.0's, with its deepest unpadded sink at 2.89 ns against 2.59 ns, and routing
brings the early leaves 0.2 to 0.3 ns further below their placement
estimates than the late ones. With release 1.0's floor of 2.15 ns the routed
skew at slow was 0.601 ns (trial M2), so release 1.2 pads every leaf net to
a floor of 2.35 ns at the slow corner. ``make clock-tree`` holds the tree to
2.7 ns insertion and 0.6 ns skew at every corner, and sign-off's hold check
covers the macro inputs.

12.7 Capacitance ECO
--------------------

A few register outputs in the west strip drive loads east of the column,
and their routes over the macros leave ``repair_design`` no place for a
buffer. Release 1.2's ECO stage therefore ends with ``flow/eco_cap.tcl``,
which extracts the ECO database, puts an ``sg13g2_buf_8`` beside each driver
over its capacitance limit for its loads more than 100 um away, legalizes
only the new buffers and routes the changed nets again.

12.8 Full DRC deck
------------------

Every sign-off run of release 1.2 runs the kit's main and extra DRC rules.
``make r1p2-own-checks`` reads every report of that run, the markers inside
the macros' outlines too (``drc-markers``), and must find none.

13 Release 1.3
==============

13.1 Change
-----------

Release 1.3 is release 1.2 with spare cells for metal-only ECOs and decap
cells in its free rows. Its function, netlist, pins, outline, macro places,
clock tree and every release 1.2 cell's place are release 1.2's, and every
target of sections 6 to 9 and 12 holds. Its LEF replaces release 1.2's at
the chip without moving a wire.

Release 1.3 is a placement ECO on the routed release 1.2 database
(``flow/spares.tcl``, ``make r1p3-gds``, build folder ``build/r1p3``). The
ECO removes the filler cells, places the spare clusters and then the decap
cells into the free rows with every release 1.2 cell held, ties the spare
inputs and routes the tie nets, with the router repairing only what the new
cells touch. Plain filler then takes the sites that are left, and the
antenna rounds of ``flow/procs.tcl`` run as in every routing stage.
Sign-off's ``frozen`` check holds ports, pins, pin order, outline, placement
and clock tree to the release 1.2 database.

The other way open was release 1.2's flow with the spare clusters placed
before detailed placement and the decap cells before detailed routing. It
lays out the whole block again, for about 60 minutes of run time and a new
timing closure, and its placement and tree would differ from release 1.2's.
Trial S2 (runs/r1p3.rst) placed every cluster and decap cell on the routed
release 1.2 database and routed them with no violation in ten minutes, so
the ECO was chosen and the other way was not tried.

13.2 Spare clusters
-------------------

A cluster holds the cells that the likely metal-only changes need: a wrong
or missing inversion, a changed condition on a select or enable, a changed
comparison bit, a changed multiplexer, a constant, and a register that holds
a flag one cycle longer. Its flip-flop is the design's resettable scan
flip-flop. The table gives one cluster.

=====================  =====  ==============================================
Cell                   Count  Use
=====================  =====  ==============================================
``sg13g2_inv_2``       2      inversion, or a buffer pair
``sg13g2_buf_2``       1      buffer on a new branch
``sg13g2_buf_4``       1      driver of a long ECO wire or a new leaf
``sg13g2_nand2_1``     2      AND and OR terms
``sg13g2_nor2_1``      2      AND and OR terms
``sg13g2_a21oi_1``     1      AND-OR term in one cell
``sg13g2_o21ai_1``     1      OR-AND term in one cell
``sg13g2_xor2_1``      1      comparison bit, parity
``sg13g2_xnor2_1``     1      equality bit
``sg13g2_mux2_1``      1      changed select
``sg13g2_sdfrbpq_1``   1      register
``sg13g2_tiehi``       1      constant 1 for an unused input or ``RESET_B``
``sg13g2_tielo``       4      tie-offs, eight inputs each
=====================  =====  ==============================================

Each cluster holds 15 spare cells and 4 tie cells. The 63 clusters hold 945
spare cells, 1.84% of the 51,483 standard cells of release 1.2.

The reach of 200 um sets the pitch. Every standard cell lies within 200 um
(Manhattan) of a spare of every kind, and a change anywhere then finds its
cells within that distance. The reach is a choice of density, about 1.8% of
the cells, and not a timing bound. An ECO path runs from the changed logic
to the cluster and back, twice the distance between them. At the slow
corner a unit-strength gate adds 0.8 to 1.8 ps per micron of wire at its
worst edge (``sg13g2_nand2_1`` 1.21, ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``
and ``sg13g2_xor2_1`` about 1.58, ``sg13g2_o21ai_1`` 1.83) and
``sg13g2_buf_4`` 0.2 ps, at 0.17 to 0.21 fF/um. The outbound wire stays on
the logic's own driver, and the cluster's ``sg13g2_buf_4`` can drive only
the return. A two-gate change at the full reach therefore adds up to
0.72 ns of wire through x1 drivers both ways, or 0.40 ns with the
``sg13g2_buf_4`` on the return, to the gates' own 0.3 to 0.4 ns. On the
flow's slow parasitics of release 1.2, which read about 0.29 ns below
sign-off's, 89% of the 9,354 ``clk`` endpoints have 0.8 ns of slack or more.
A change on a path with less needs a nearer cluster, a stronger driver or a
change of its logic, and every ECO must pass sign-off timing before it is
released.

The clusters lie on a grid in each region of section 8.2. Each region is cut
into tiles whose corners lie within 200 um of their centre, and a cluster is
placed at each tile's centre. Its cells go together into the free sites
within 25 um in x and 12 um in y (three rows) of that point, or of the
nearest point within 96 um that has room for all of them. A tile whose
centre lies over ``u_coef`` and whose nearest row lies in another region gets
no cluster. A last pass adds a cluster at the cell farthest from a spare of
some kind until every cell is within 200 um of one of each kind, and added
three. The table gives the clusters by region.

==========  ========  ==========================================
Region      Clusters  Grid
==========  ========  ==========================================
west        6         1 × 6 along the strip
C1          4         4 along the channel
C2          4         4 along the channel
south       8         4 × 2
north       2         beside ``u_coef``, one a side
east        39        6 × 6, and 3 from the last pass
==========  ========  ==========================================

The farthest standard cell lies 199.6 um from its nearest spare flip-flop,
the kind that lies farthest. The spare check of release 1.3 prints 199.0
um, since its message drops the fraction. ``build/r1p3/spares.txt`` lists the clusters
with their centres. Spare cells are named ``spare_<cluster>_<cell>_<index>``
and their tie cells ``spare_<cluster>_tielo_<index>``. They are placed FIRM,
so no later legalization moves them.

Every spare input is tied low through the tie cells of its own cluster, on
nets ``spare_<cluster>_tie_<index>``, eight inputs a net. No other cell
loads a tie net, and each input has a via of its own, so a metal-only change
frees an input by cutting its branch of the tie net. Every spare output,
the tie-high's too, is left open. With its inputs low, the flip-flop is held
in reset (``RESET_B`` low), its clock is low, and its output is 0.

13.3 Metal-only ECOs with the spares
------------------------------------

A change of a few gates takes the nearest cluster with the cells it needs.
The gates' inputs are cut from the tie net and joined to the nets that the
change needs, and the output drives the new load, whose old driver is cut
on the upper metals. An input that the change leaves unused may stay tied
low where low is the non-controlling value: ``B1`` of ``sg13g2_a21oi_1``,
``A1`` or ``A2`` of ``sg13g2_o21ai_1``, an input of a NOR2, one input of an
XOR or XNOR, and ``S`` of ``sg13g2_mux2_1``. An unused input of a NAND2,
``A1`` or ``A2`` of ``sg13g2_a21oi_1`` (Y = !(A1·A2 + B1), so a low ``A2``
removes ``A1``), or ``B1`` of ``sg13g2_o21ai_1`` goes to the cluster's
``sg13g2_tiehi``.

A new register takes the cluster's ``sg13g2_sdfrbpq_1``, joined by the
clock, reset and scan schemes of sections 6.1, 6.3, 7.1 and 8.4:

* ``CLK`` joins a leaf net below the same clock gate as the registers that
  the new register works with, since 898 of the 908 ``clk`` leaf nets lie
  below one of the 49 clock gates (section 7.1) and another gate's leaf would
  clock it only when that gate is enabled. The leaf must have fewer than
  eight loads (the fanout limit) and must not be a padding stage
  (``clkdelay_*``) or a macro's clock net. Of release 1.3's flip-flop leaf
  nets, 739 have a free load; the nearest lies 69 um from a spare flip-flop
  on average and 437 um at most, and 3 spare flip-flops have none within
  the tree's reach of 300 um. At 437 um the added wire (about 90 fF at slow)
  delays the leaf's ``sg13g2_buf_16`` and so its sinks by about 0.03 ns,
  within the 0.12 ns left of the skew limit at slow (section 13.5). Beyond
  300 um, or where the right gate has no free leaf within reach, the
  cluster's ``sg13g2_buf_4`` becomes a twin fed from that gate's leaf, as the
  tree builder does (section 8.4), and the ECO is timed with the leaf's
  other sinks.
* ``RESET_B`` goes to the cluster's ``sg13g2_tiehi`` for a register without
  reset, as the datapath registers are (only 431 registers are on the
  ``clk`` reset tree, section 6.3). A control register joins a net of that
  tree with fewer than eight loads. The nearest such net lies 222 um from a
  spare flip-flop on average and 522 um at most, and the recovery slack is
  +4.2 ns at slow.
* ``SCE`` joins a ``scan_en`` net with a free load. ``SCD`` and ``Q`` go into
  the shortest ``clk`` chain nearby: the link between two neighbouring
  flip-flops of that chain is cut, the first drives ``SCD``, and ``Q`` drives
  the ``SCD`` of the second. The seven ``clk`` chains hold 632 or 633
  flip-flops and must stay within four of each other (the floorplan check's
  ``scan_balance``), so several new registers go into different chains.
* ``D`` takes the new logic, and ``Q`` its loads.

An unused spare flip-flop is on no tree and in no chain. The clock-tree
check, the scan-shift simulation and the floorplan check of release 1.3
therefore leave out every spare flip-flop whose clock pin a tie cell holds
and whose output is unloaded (``--spares`` and ``SPARES=1``), and ``make
r1p3-own-checks`` holds the clusters with its spare check. A spare
flip-flop that an ECO connects in part, or in full, is checked as any other
register. The spare check holds release 1.3 as delivered, so an ECO release
restates its counts, and its sign-off (``equiv`` and ``gatesim`` against
the changed RTL, as for release 1.1) proves the change.

13.4 Decap cells
----------------

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) take the free rows
outside the spare clusters and the filler reserve. The kit's LEF gives them
the class of filler cells (CORE SPACER), so ``remove_fillers`` would take
them out in every antenna round and post-route ECO stage. They are placed
LOCKED, which ``remove_fillers`` leaves in place, and the final database
holds every one. They are placed before the ECO's detailed routing, so the
router sees their Metal1 and keeps its spacing to them.

The post-route stages of release 1.2 (antenna rounds, the ECO and the
capacitance ECO) placed 54 cells of 613 um² in all: 27 antenna diodes, 19
delay cells and 8 buffers, 228.6 um² in the west strip, 70.8 um² in C2 and
313.9 um² in the east region. The widest was ``sg13g2_buf_8`` (13 sites),
and the west strip took six of them. Their loads lie anywhere, so the
reserve is spread evenly: each gap between cells keeps its first 13 sites
(6.24 um) as plain filler, room for a buffer, a delay cell or a diode beside
its left neighbour, and decap cells fill the rest. A gap narrower than 17
sites holds no decap. The reserve in each region must hold ten times the
area that release 1.2's post-route stages placed there, and at least 500 um²
where they placed none. The final database holds this plain filler by
region, with its runs of at least 13 and at least 16 sites:

==========  =============  ===========  ============  ============
Region      Reserve (um²)  Least (um²)  13-site runs  16-site runs
==========  =============  ===========  ============  ============
west        14,597         2,286        498           4
C1          4,489          500          97            2
C2          5,726          708          139           1
south       6,258          500          143           6
north       1,279          500          47            0
east        313,833        3,139        6,622         470
==========  =============  ===========  ============  ============

A buffer and a diode together (16 sites) fit in few places, and go into two
neighbouring gaps.

The capacitance of each cell was simulated with the kit's netlist and
models (``scripts/decap_figures.py``, ngspice AC at 1 MHz). It is 0.74 times
the plain oxide estimate W·L·Cox, which leaves out poly depletion and the
inversion layer's depth. The table gives the cells and the totals.

=====================  ==========  =====================  ==================
Figure                 Per cell    Release 1.3            Note
=====================  ==========  =====================  ==================
``sg13g2_decap_8``     35.47 fF    44,638 cells           gate area 2.84 um²
``sg13g2_decap_4``     17.92 fF    2,615 cells            gate area 1.42 um²
Area                   --          585,917 um²            62.9% of the free
                                                          rows' 932,099 um²
Capacitance, typical   --          1.63 nF                1.20 V, 25 C
Capacitance, slow      --          1.55 nF                1.08 V, 125 C
Leakage, typical       0.79 nW     36.4 uW                Liberty
Leakage, slow          0.20 nW     9.1 uW                 Liberty
=====================  ==========  =====================  ==================

At full load the block switches 137 pC per ``clk`` cycle (18.92 mW at
1.2 V and 115 MHz, section 12). The decap cells store 1.96 nC at typical,
14 times that charge, and alone would hold a cycle's droop to 84 mV (7.0% of
VDD), an upper bound that leaves out the cells' own capacitance and the
grid. Their leakage is gate tunnelling, which is lower at slow than at
typical in the kit's models, and adds 0.2% to the block's power at typical.

The spare check holds the final database to at least 47,000 decap cells on
at least 62% of the free rows, every one LOCKED, and to the reserve above.

13.5 Timing, hold repair and ECO space
--------------------------------------

The ECO changes no net of release 1.2. It adds the 252 tie nets, and the
router moves the wires of release 1.2 nets only where the new cells' pins
need their tracks, so the timing moves by the coupling of the moved wires
alone. The ECO therefore runs no timing or hold repair. Run F11
(runs/releases.rst, section 5) gives the effect at sign-off:

==========================  =================  =================
Figure                      Release 1.2        Release 1.3
==========================  =================  =================
Setup, slow / typ / fast    +0.220 / +1.799    +0.198 / +1.803
                            / +2.653 ns        / +2.652 ns
Hold, slow / typ / fast     +0.155 / +0.109    +0.155 / +0.109
                            / +0.068 ns        / +0.069 ns
Shift setup, slow           +3.143 ns          +3.135 ns
``clk`` insertion / skew,   2.566 / 0.480 ns   2.567 / 0.481 ns
slow
Nets with new wires         --                 571: 252 tie nets and
                                               319 of release 1.2,
                                               21 of them clock nets
==========================  =================  =================

The worst setup path at slow is release 1.2's, from the uplink input
``up_ready`` into the egress, 22 ps shorter of slack where its rerouted
neighbours couple. The hold margins are release 1.2's within 1 ps.

A later post-route ECO that needs hold cells, buffers or diodes finds the
reserve of section 13.4 beside every gap's left neighbour. An ECO that
needs more room in one place can take out decap cells there, since they
carry no signal, and its router then repairs Metal1 beside the new cells.

13.6 At the chip
----------------

The LEF of release 1.3 is release 1.2's byte for byte: the same outline,
pins and obstructions, so nothing changes at the pins. The GDS, netlists
and parasitics are new, and the timing models differ from release 1.2's by
the few picoseconds of section 13.5. The netlists hold the spare, tie and
decap cells. The decap cells add 0.04 mW of leakage at typical, and the
spares none worth counting, since their inputs are static. The static IR
drop is 0.038%, against 0.040% in release 1.2.

13.7 Checks
-----------

``make r1p3-own-checks`` runs release 1.2's own checks on release 1.3, the
clock tree and scan shift with ``--spares``, and two more:

=======================  ========================================  ======================================
Check                    Holds                                     Fault case
=======================  ========================================  ======================================
``macro-places``         each macro's origin and orientation       ``u_buf3`` one row down
                         against the release 1.2 database
``spares-check``         63 complete clusters, the count by        cluster 0 removed; one spare input
                         kind, 1% to 2% of the standard cells,     on a logic net
                         every cell within 200 um of a spare of
                         each kind, FIRM places, every input on
                         its cluster's tie net, no output loaded,
                         the decap count and share, the reserve
=======================  ========================================  ======================================

The floorplan check is a placement check. It runs on the placed database
with the clusters and decap cells that CI builds from release 1.2's
placement (``make r1p3-check-floorplan``). On the final database the scan
shift traces every chain and every scan flip-flop, the spares left out,
and shifts every bit. Sign-off's ``frozen`` check excepts only the 63 spare
flip-flops from ``clock_tree``.

14 Release 1.4
==============

14.1 Change
-----------

Release 1.4 is release 1.3 with the clipping flag CLIPPED (STATUS[17]), its
clearing bit CLIP_CLEAR (CTRL[2]) and the release number 0x03 in ID, as the
interface specification gives them in its section on release 1.4. The flag
is one register in the register file, clocked below the register file's
clock gate and reset by ``rst_n``:

* It is set at every ``clk`` edge at which a saturated sample is counted,
  whatever SATCNT holds, and held until cleared.
* A write to CTRL with bit 2 set clears it at the edge that ends the
  access cycle, unless a sample is counted at that edge.
* ``hresetn`` and ABORT leave it unchanged.

The gate of the register file is already enabled in the cycle after each
saturated sample and in each access cycle (section 7.1 and release 1.1), so
the gate needs no change. Samples lost at ``rst_n`` and calibration
sequences never set the flag, since neither produces a counted sample.

The RTL, model and testbench changes are patches in ``eco/r1p4/``, which
``make r1p4-source`` applies to a copy of release 1.1's patched sources in
``build/r1p4/src``. The synthesis of that copy (``make r1p4-synth``) is the
reference of sign-off's ``equiv``. Every other release keeps its sources.

14.2 Metal-only ECO
-------------------

Release 1.4 is made by new metal masks on release 1.3's base layers. Every
release 1.3 instance keeps its master, place and orientation, fillers, decap
and tie cells included, and the change is built from the spare cells of one
cluster and its tie cells. The ECO places no cell, so it has no hold buffer,
antenna diode or repair step.

The stage runs in four sessions (``make r1p4-eco``):

=====================  ==========================================================
Script                 Step
=====================  ==========================================================
``eco.tcl``            applies ``flow/r1p4/connections.tcl`` to the release 1.3
                       database, checks that no instance was created, deleted,
                       moved or resized, that no changed net exceeds the fanout
                       limit or holds a TopMetal1 or TopVia1 wire, times the ECO
                       paths on placement estimates, and removes the changed
                       nets' wires
``route.tcl``          reads the patched DEF, holds every other net as special
                       wiring, router patches included, and routes the changed
                       nets alone on Metal2 to Metal5 (clock nets Metal3 to
                       Metal5 above their pin access), stopping on any
                       routing or antenna violation
``splice.py``          replaces the changed nets in the patched DEF with their
                       routed wiring
``database.tcl``       reads the spliced DEF into the release 1.4 database and
                       restores every instance's placement status from release
                       1.3, since DEF has no FIRM or LOCKED
=====================  ==========================================================

The router moves neighbouring wires and rebuilds every wire of a net that it
routes, so holding the other nets as special wiring is what keeps their
shapes. A cut pin leaves its old net, which the router then rebuilds whole,
so every net that the change cuts or joins carries no TopMetal1 wire, and
the 62 nets that do (those across the macro column) are left alone. Two tie
nets of cluster 20 lose every load, and the ECO removes them and leaves
their tie cells' outputs open, as release 1.3 leaves its tie-high outputs.

14.3 Gates of the change
------------------------

The change needs eight gates and the flip-flop. Cluster 20, centred at
(865.7, 114.9) um, lies among the register file's SATCNT and read-data
flip-flops, within 113 um of every driver that the change reads, and its
cells cover the whole change, so every gate comes from it. The table gives
each gate with the nets that it joins (the release 1.3 names).

=========================  ==============================================  =====================
Spare                      Inputs                                          Output
=========================  ==============================================  =====================
``spare_20_nand2_1_1``     CTRL write (``_05411_``), ``xfer_wdata[2]``     clear, inverted
``spare_20_a21oi_1_0``     CLIPPED, inverted clear, saturated sample       next state, inverted
                           (``net21174``)
``spare_20_inv_2_0``       inverted next state                             D of CLIPPED
``spare_20_sdfrbpq_1_0``   D, ``CLK``, ``RESET_B``, ``SCE``, ``SCD``       CLIPPED
                           (section 14.4)
``spare_20_nand2_1_0``     STATUS offset (``_17906_``), CLIPPED            inverted term
``spare_20_inv_2_1``       old read value of bit 17 (``_01547_``)          inverted old value
``spare_20_o21ai_1_0``     inverted load (``net20504``), inverted term,    D of
                           inverted old value                              ``xfer_rdata[17]``
``spare_20_nor2_1_1``      inverted load (``_17833_``), load of an offset  ID select
                           other than ID (``_17844_``)
``spare_20_mux2_1_0``      old read value of bit 8 (``_01556_``),          D of
                           tie-high (``spare_20_tiehi_0``), ID select      ``xfer_rdata[8]``
=========================  ==============================================  =====================

The next state is saturated + CLIPPED · !(CTRL write · ``xfer_wdata[2]``),
so a sample counted with a clearing write leaves the flag set. The read
value of bit 17 was 0 at the STATUS offset and that of bit 8 was 0 at the ID
offset, so each new term is ORed into the read-data register's D input, and
the old value passes unchanged at every other offset and while the register
holds. Every input of the used spares is joined, and the cluster's
``sg13g2_nor2_1``, ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``, ``sg13g2_buf_2``
and ``sg13g2_buf_4`` stay tied.

14.4 The new register
---------------------

CLIPPED takes ``spare_20_sdfrbpq_1_0`` and joins the schemes of sections
6.3, 7.1 and 8.4 as section 13.3 gives them:

=============  ===================================================================
Pin            Net
=============  ===================================================================
``CLK``        ``clknet_4_6__leaf_u_register_file.u_gate.u_cell_drive_net``, a leaf
               below the register file's gate with 5 loads, 16 um away
``RESET_B``    ``net21218`` of the ``rst_n`` tree of the compute domain, 6 loads
``SCE``        ``net21598`` of ``scan_en``, 5 loads
``SCD``        Q of ``u_register_file.saturation_count[5]_reg``
``Q``          CLIPPED, and SCD of ``u_register_file.saturation_count[4]_reg``
=============  ===================================================================

The link from ``saturation_count[5]`` to ``saturation_count[4]`` of chain 0
is cut and CLIPPED goes between them, so chain 0 grows from 632 to 633
flip-flops. All three flip-flops hang on the same leaf, so the two new scan
links have no skew between leaves of two gates, and they are 16 um and 18 um
long. The seven ``clk`` chains then hold 632 or 633 flip-flops.

14.5 Timing
-----------

The ECO paths run from the nets that the change reads to cluster 20 and
back. The table gives their lengths from cell to cell (Manhattan) and their
slack, first on the flow's placement estimates before any routing (trial
N3, runs/r1p4.rst) and then at sign-off (trial N4, ``scripts/eco_timing.tcl``
on sign-off's extraction, one corner a session). A dash marks a path that
the estimate's report did not list.

==========================  ===========  ===============  ===============
ECO path (spares)           Length (um)  Estimate, setup  Sign-off, setup
                                         slow / hold      slow / hold
                                         fast (ns)        fast (ns)
==========================  ===========  ===============  ===============
CTRL write into CLIPPED     44, 15,      +4.72 / --       +4.70 / +0.49
(``nand2_1_1``,             10, 20
``a21oi_1_0``,
``inv_2_0``)
CLIPPED's own loop          15, 10, 20   -- / +0.27       -- / +0.27
(``a21oi_1_0``,
``inv_2_0``)
STATUS offset to            113, 15, 75  +3.09 / +0.30    +2.89 / +0.31
``xfer_rdata[17]``
(``nand2_1_0``,
``o21ai_1_0``)
Old bit 17 (``inv_2_1``)    87, 15       --               +3.60 / +0.35
ID select (``nor2_1_1``)    88, 11, 41   --               +4.05 / +0.46
Old bit 8 through           47, 41       +2.47 / +0.35    +2.22 / +0.36
``mux2_1_0``
CLIPPED to its loads        36 at most   +7.68 / +0.19    +6.92 / +0.19
Scan link into CLIPPED      16           -- / +0.21       +7.58 / +0.22
==========================  ===========  ===============  ===============

The saturated sample reaches the flag on the existing net from the lane
(``net21174``, 1,292 um from its buffer to cluster 20), to which the flag
adds a 12 um branch. Section 13.2's estimate for a two-gate change at the
full reach of 200 um was 0.72 ns of wire through x1 drivers both ways. These
paths run at most 113 um out and 75 um back, and their least setup slack is
+2.22 ns on the ``max_delay`` path from the bus domain's address register,
so no path needed a nearer cluster or the cluster's ``sg13g2_buf_4``. The
flag's hold slack at fast is +0.19 ns at the least, against release 1.3's
+0.069 ns, so no link needed delay from the spare buffers or inverters.

The STATUS offset is read from ``_17906_``, the ``sg13g2_nor4_1`` that
decodes it, because its buffered copies were full (``net18524``, 8 loads)
or could not be rebuilt beside their held neighbours (``net18525``, trials
N2 and N5). The 113 um branch raises the NOR4's slew at slow from 1.28 ns
to 1.74 ns and its delay from 1.09 ns to 1.45 ns, within Liberty's limits,
and every read bit that decodes STATUS loses about 0.4 ns of its
``max_delay`` slack from the bus domain (``xfer_rdata[4]`` from +3.135 ns to
+2.711 ns, the old bit 8 through the mux to +2.33 ns in ``shift`` mode,
where the 8 ns ``max_delay`` holds too). The whole block's sign-off figures
are release 1.3's except that least ``shift`` setup slack at slow, which
falls from +3.135 ns to +2.33 ns (runs/r1p4.rst, section 3). A buffer at
the NOR4 would win the 0.4 ns back, but no cluster lies there.

After release 1.4, cluster 20 keeps one ``sg13g2_nor2_1``, its
``sg13g2_xor2_1``, ``sg13g2_xnor2_1``, ``sg13g2_buf_2`` and
``sg13g2_buf_4`` and its tie-low cells. Near it the nearest unused spare of
the used kinds lies farther than section 13.2's 200 um, up to 267 um for
the flip-flop, so a later change there adds up to about 0.96 ns of wire for
section 13.2's two-gate case instead of 0.72 ns. The spare check restates
the reach of the unused spares for release 1.4.

14.6 Masks
----------

The changed nets are routed on Metal2 to Metal5, and each new pin
connection puts a Via1 with its Metal1 enclosure on the pin, so the masks
of Metal1 to Metal5 and Via1 to Via4 change. TopVia1, TopMetal1, TopVia2,
TopMetal2 and every base layer keep release 1.3's shapes. Sign-off's
``frozen`` check holds the four upper layers and the base layers (every
cell, fill included, in its place), and the own check ``gds-layers``
lists the GDS layers that differ between the two releases and fails on any
layer outside this list.

14.7 Checks
-----------

``make r1p4-own-checks`` runs release 1.3's own checks on release 1.4 and
these:

=======================  ========================================  ======================================
Check                    Holds                                     Fault case
=======================  ========================================  ======================================
``spares-check``         the used spares are exactly those of      a listed spare pin left on its tie
                         ``flow/r1p4/connections.tcl`` and joined  net; an unlisted spare joined to
                         as it says, every unused input of a used  logic; an unused NAND2 input tied
                         spare at its non-controlling value,       low; release 1.3's database
                         every other spare as in release 1.3, the
                         reach of the unused spares, and release
                         1.3's decap and reserve figures
``chains-final``         the floorplan check's scan-chain targets  one inverter on a chain link
                         on the final database, following links
                         through buffers, delay cells and
                         inverter pairs
``gds-layers``           the GDS layers that differ from release   one cell of the release 1.4 GDS moved
                         1.3's lie in section 14.6's list          by one site
=======================  ========================================  ======================================

The floorplan check's placement targets stay on the placed database of
release 1.3. The spare flip-flop that CLIPPED took is clocked and on a
chain, so the clock-tree check and scan shift count it as any register, and
the other 62 are left out as in release 1.3.
