==========================
Lazurite-CPS design review
==========================

1 Findings
==========

Each row below is a fault of the plan, shown with a concrete failing case,
together with its fix and the run that covers it. Rows R1 to R12 come from the
first reading of the plan, row R13 from its cell estimates, and rows S1 to S3
from a second reading of its flow control, clock gating and reset handling.
Row T1 comes from sign-off timing of the routed layout. Rows U1 to U9 come
from the review of the release 1.1 change (SATCNT), in which concrete cases
were worked through the interface specification, section 8, the
specification, section 10, and the RTL patch, and from writing the release
1.1 testbench against those sections. Bench runs are named by their
``+test=`` argument.

+------+------------------------------------------+----------+----------------------------------------+--------------------------------+
| ID   | Failing case                             | Severity | Fix                                    | Covered by                     |
+======+==========================================+==========+========================================+================================+
| R1   | Calibration at ``LANES`` = 2 uses only   | high     | The 16 products are split over both    | bench run test=calibration     |
|      | the first sample of a beat, so lane 0    |          | lanes (set A and set B), or over the   |                                |
|      | needs all 16 products in one cycle with  |          | two cycles of a beat at ``LANES`` = 1. |                                |
|      | 8 multipliers while lane 1 idles.        |          |                                        |                                |
+------+------------------------------------------+----------+----------------------------------------+--------------------------------+
| R2   | Pulse 3 starts in the cycle after pulse  | high     | ``u_coef`` is read once per segment    | bench run test=review          |
|      | 2 ends. With ``u_coef`` read every       |          | into a holding register, and writes    |                                |
|      | cycle, the write of segment 15 meets a   |          | wait in a one-entry buffer for a cycle |                                |
|      | read and 32 outputs use a stale          |          | without a read.                        |                                |
|      | coefficient.                             |          |                                        |                                |
+------+------------------------------------------+----------+----------------------------------------+--------------------------------+
| R3   | A write in the first ``hclk`` cycle      | high     | ``hresetn`` drives the bridge          | bench runs test=bus and        |
|      | after ``hresetn`` rises ends OKAY with   |          | directly, and its release is timed as  | test=reset_alone, sign-off     |
|      | no effect, because a reset synchronizer  |          | recovery and removal.                  | timing, recovery/removal       |
|      | still holds the bridge.                  |          |                                        |                                |
+------+------------------------------------------+----------+----------------------------------------+--------------------------------+
| R4   | With gates only on the register banks,   | high     | Unit gates at the top of each unit's   | bench runs test=workload,      |
|      | idle power is about 37% of full load     |          | subtree, stage gates on the read,      | test=half and test=idle, power |
|      | (limit 15%) and half load about 68%      |          | input, egress and bridge registers,    | ratios on the routed netlist   |
|      | (limit 60%).                             |          | exact load definitions.                |                                |
+------+------------------------------------------+----------+----------------------------------------+--------------------------------+
| R5   | c1 = -2 - 2j rotated by 45° gives        | medium   | Rotated coefficients in Q3.13, CORDIC  | bench run test=review          |
|      | -2.83j, which wraps in Q2.14 and flips   |          | registers with 4 integer bits.         |                                |
|      | the sign of a whole segment's outputs.   |          |                                        |                                |
+------+------------------------------------------+----------+----------------------------------------+--------------------------------+
| R6   | A correlation at 180° ends vectoring     | medium   | A ±90° quadrant step before the        | bench run test=review          |
|      | near 99.9°, so the weights turn about    |          | iterations, and no rotation for a zero |                                |
|      | 80° short, and a zero correlation turns  |          | correlation.                           |                                |
|      | them by ±99.9°.                          |          |                                        |                                |
+------+------------------------------------------+----------+----------------------------------------+--------------------------------+
| R7   | At ``LANES`` = 2 a segment has 16        | medium   | Code removal and gain correction as    | bench runs test=workload and   |
|      | cycles, but code removal, the iterations |          | pipeline stages outside the loop, 14   | test=review                    |
|      | and gain correction in series take about |          | iterations in the loop.                |                                |
|      | 18, so a pending correlation is          |          |                                        |                                |
|      | overwritten.                             |          |                                        |                                |
+------+------------------------------------------+----------+----------------------------------------+--------------------------------+
| R8   | A calibration line at negative full      | low      | 41-bit normal-equation accumulators.   | bench run test=calibration     |
|      | scale sums to 2^39, which wraps a 40-bit |          |                                        |                                |
|      | accumulator.                             |          |                                        |                                |
+------+------------------------------------------+----------+----------------------------------------+--------------------------------+
| R9   | The plan's cell estimates put ``LANES``  | medium   | Die and floorplan are derived after    | trial synthesis record in      |
|      | = 2 nearer 33,000, while its die was     |          | the trial synthesis for the ``LANES``  | runs/                          |
|      | sized for one lane and would sit at 63%  |          | chosen, with both estimates given.     |                                |
|      | with two.                                |          |                                        |                                |
+------+------------------------------------------+----------+----------------------------------------+--------------------------------+
| R10  | Sign-off utilization counts cells after  | medium   | 53% is defined on the scan netlist at  | floorplan check in CI          |
|      | the clock tree and repair, so a 53%      |          | the floorplan, the die is the core     | (utilization, outline, aspect  |
|      | start reads about 57%, and the plan made |          | plus a margin, the sign-off figure is  | ratio)                         |
|      | die and core equal.                      |          | recorded.                              |                                |
+------+------------------------------------------+----------+----------------------------------------+--------------------------------+
| R11  | One clock gate driving eight scan flip-  | low      | The tree builder buffers below each    | sign-off timing, clock-pin     |
|      | flops leaves about 77 um of wire before  |          | clock gate.                            | slew                           |
|      | the 150 ps clock-pin slew limit.         |          |                                        |                                |
+------+------------------------------------------+----------+----------------------------------------+--------------------------------+
| R12  | Macro write-data hold of 1.05 ns (slow)  | low      | The delay cells are counted in         | sign-off timing, hold at slow  |
|      | and 0.41 ns (fast) needs about 700 delay |          | ``line_buffer``, and the channels are  | and fast, placement record in  |
|      | cells in the channels, which were not    |          | 80 um tall.                            | runs/                          |
|      | budgeted.                                |          |                                        |                                |
+------+------------------------------------------+----------+----------------------------------------+--------------------------------+
| R13  | The unit estimates add up to 27,900      | medium   | Specification section 3.1 gives the    | ``scripts/unit_cells.tcl``,    |
|      | cells, but the lane and the solver alone |          | synthesized count of every unit beside | sign-off ``size``              |
|      | synthesize to about 24,500, so the block |          | the plan's estimate, and the flat      |                                |
|      | is about 40,300 cells against the 33,000 |          | count of 40,278 replaces the plan's    |                                |
|      | asked for.                               |          | total. No function was cut.            |                                |
+------+------------------------------------------+----------+----------------------------------------+--------------------------------+
| S1   | ``up_ready`` registered before any       | high     | The raw ``up_ready`` controls the      | bench run test=backpressure,   |
|      | enable cannot obey valid/ready. The      |          | ``up_*`` registers and the skid        | sign-off timing, port budgets  |
|      | output register must load or hold at the |          | buffer, and upstream flow control uses |                                |
|      | edge where ``up_ready`` is sampled, so a |          | an output credit of 8 counted in the   |                                |
|      | late copy repeats or loses a beat.       |          | ingress.                               |                                |
+------+------------------------------------------+----------+----------------------------------------+--------------------------------+
| S2   | The bridge's clock gate follows          | high     | The gate stays enabled while           | bench run test=bus             |
|      | ``ahb_hsel``. A master that lowers       |          | ``ahb_hsel`` is high, an access is     |                                |
|      | ``ahb_hsel`` in the data phase stops the |          | outstanding or a response is driven,   |                                |
|      | bridge with ``ahb_hreadyout`` low, and   |          | and the request synchronizer on        |                                |
|      | the bus hangs.                           |          | ``clk`` is never gated.                |                                |
+------+------------------------------------------+----------+----------------------------------------+--------------------------------+
| S3   | A reset of one domain alone in mid-      | medium   | Crossing registers have no reset and   | bench runs test=reset_sweep    |
|      | access clears a crossing register while  |          | hold until the other side has          | and test=reset_min, sign-off   |
|      | the other side reads it, giving a mixed  |          | finished, and the 100 ns minimum reset | clock-domain crossings         |
|      | address, write data or read data.        |          | lengths cover the handshake.           |                                |
+------+------------------------------------------+----------+----------------------------------------+--------------------------------+
| T1   | In run F3, setup at the slow corner      | high     | The four products are registered in    | bench, every run at both lane  |
|      | fails by -1.093 ns on 32 endpoints, all  |          | carry-save form and summed in the next | counts, sign-off timing at     |
|      | on the motion estimator's                |          | cycle. The correlation leaves one      | slow on a new layout           |
|      | ``product_real`` and ``product_imag``.   |          | cycle later, and the pulse-3 path is   |                                |
|      | Booth encoding, the multipliers and the  |          | unchanged.                             |                                |
|      | sum of the four products share one       |          |                                        |                                |
|      | cycle, and the placer spreads them.      |          |                                        |                                |
+------+------------------------------------------+----------+----------------------------------------+--------------------------------+
| U1   | The release 1.1 bench and model are      | high     | ``eco/model.patch`` and                | release 1.1 bench, twelve runs |
|      | those of release 1.0. They expect ID     |          | ``eco/tb.patch`` add SATCNT and the    | on the RTL and both netlists,  |
|      | 0x4C43_0101, so seven runs fail on the   |          | new ID, the run test=satcnt is added   | mutants of the changed RTL     |
|      | 1.1 RTL, and no run reaches SATCNT.      |          | and the vectors that read ID are       |                                |
|      |                                          |          | generated again in ``eco/tests/``.     |                                |
+------+------------------------------------------+----------+----------------------------------------+--------------------------------+
| U2   | The flag was said to fall one edge after | low      | Specification 10.2 says the flag falls | bench run test=satcnt (each    |
|      | it rose. In a line of saturated samples  |          | at the first edge after the last       | pass of 2,048 saturated        |
|      | it stays high for 512 cycles.            |          | saturated sample.                      | samples adds exactly 2,048)    |
+------+------------------------------------------+----------+----------------------------------------+--------------------------------+
| U3   | The two documents time the count from    | low      | Both give the edge that loads the beat | bench run test=satcnt, reads   |
|      | different points ("two cycles after the  |          | into ``up_data`` or the skid buffer,   | during bursts bounded by the   |
|      | sample leaves the combiner", "two edges  |          | and the port event: counted from the   | beats accepted                 |
|      | after it leaves the lane"), and neither  |          | first edge after its beat is offered.  |                                |
|      | ties it to a port.                       |          |                                        |                                |
+------+------------------------------------------+----------+----------------------------------------+--------------------------------+
| U4   | The latency of 9 cycles was stated       | low      | 9 cycles at ``LANES`` = 1 and 8 at     | sign-off ``goals``             |
|      | without ``LANES``, and is 8 at           |          | ``LANES`` = 2 in both documents.       | (``bench_max_latency_cycles``) |
|      | ``LANES`` = 2.                           |          |                                        |                                |
+------+------------------------------------------+----------+----------------------------------------+--------------------------------+
| U5   | After ``rst_n`` the count was said to    | low      | "until a saturated sample is           | bench run test=satcnt (count 0 |
|      | stay 0 until a sample is produced, but   |          | produced".                             | after ``rst_n``, then 2,048)   |
|      | an unsaturated sample leaves it at 0.    |          |                                        |                                |
+------+------------------------------------------+----------+----------------------------------------+--------------------------------+
| U6   | Specification 10.2 tested the sum, not   | low      | Both documents test the rounded sum,   | bench run test=satcnt (groups  |
|      | the rounded sum, so 32767.25 would       |          | with the examples 32767.5 (counted)    | at 32767, -32768, 32767.5 and  |
|      | count. Ties at the limits were not       |          | and -32768.5 (not counted).            | -32768.5)                      |
|      | given.                                   |          |                                        |                                |
+------+------------------------------------------+----------+----------------------------------------+--------------------------------+
| U7   | A single sample counted one cycle before | low      | The table gives the rule for any       | bench run test=satcnt (clear   |
|      | a clearing write's access cycle is       |          | sample near a write: cleared before    | during a burst, N or N + 1)    |
|      | cleared, a case that the table covered   |          | the access cycle, kept from it on,     |                                |
|      | only "during a burst".                   |          | order free.                            |                                |
+------+------------------------------------------+----------+----------------------------------------+--------------------------------+
| U8   | The clear-meets-sample outcome cannot be | low      | Interface 8.2 states that reads and    | bench run test=satcnt (a read  |
|      | checked from the documents, because they |          | writes are performed in one access     | and a write at one phase of    |
|      | do not say in which cycle a read and a   |          | cycle reached by the same path, and    | both clocks)                   |
|      | write act, nor whether a read includes   |          | that a read does not include the       |                                |
|      | the sample counted in its own cycle.     |          | sample counted at its own edge.        |                                |
+------+------------------------------------------+----------+----------------------------------------+--------------------------------+
| U9   | ``hresetn`` during a clearing write said | low      | Where it takes effect, it acts in its  | bench run test=satcnt          |
|      | "once or not at all" but gave no cycle   |          | access cycle like any write.           | (``hresetn`` across a clearing |
|      | for the case where it takes effect.      |          |                                        | write)                         |
+------+------------------------------------------+----------+----------------------------------------+--------------------------------+

2 Results from the routed layout
================================

The rows whose cover needs the layout were read from the run of record of
each release and its own checks: run F6 (commit ``dd80634``) for release
1.0, reproduced with the same figures by run F7, and run F7 (commit
``44e195f``) for release 1.1 (runs/signoff.rst, runs/eco.rst).

+------+----------------------------------------------+----------------------------------------------+--------+
| ID   | Release 1.0, F6                              | Release 1.1, F7                              | Result |
+======+==============================================+==============================================+========+
| R3   | Removal from ``hresetn`` to                  | +0.511, +0.272 and +0.137 ns, the same path; | met    |
|      | ``u_ahb_bridge.ack_sync_reg``: +0.519, +0.277| recovery at least +3.83 ns.                  |        |
|      | and +0.140 ns at slow, typical and fast;     |                                              |        |
|      | recovery at least +4.24 ns.                  |                                              |        |
+------+----------------------------------------------+----------------------------------------------+--------+
| R4   | ``make power-ratios`` on the routed netlist  | 7.35% and 53.75% of 18.57 mW, on the release | met    |
|      | at typical: idle 7.34% and half load 53.74%  | 1.1 bench.                                   |        |
|      | of 18.55 mW, against 15% and 60%.            |                                              |        |
+------+----------------------------------------------+----------------------------------------------+--------+
| R11  | Clock-pin slew at typical at most 66.6 ps    | 66.7 ps over 4,480 pins; insertion 2.511 ns  | met    |
|      | over 4,463 pins against 150 ps; the tree at  | and skew 0.504 ns at slow.                   |        |
|      | slow 2.511 ns insertion and 0.505 ns skew.   |                                              |        |
+------+----------------------------------------------+----------------------------------------------+--------+
| R12  | Worst hold at slow and typical on ``u_coef`` | The same paths: +0.127, +0.093 and +0.044 ns.| met    |
|      | ``A_DIN[60]``, +0.127 and +0.093 ns; at fast |                                              |        |
|      | +0.043 ns from ``bf_data[53]``, with the     |                                              |        |
|      | macro inputs above it.                       |                                              |        |
+------+----------------------------------------------+----------------------------------------------+--------+
| S1   | Output budgets: worst output setup +3.176 ns | +3.177 and +0.135 ns, the same ports.        | met    |
|      | (``up_valid``, slow) and output hold         |                                              |        |
|      | +0.136 ns (``up_data[36]``, fast).           |                                              |        |
+------+----------------------------------------------+----------------------------------------------+--------+
| S3   | Sign-off's ``crossings`` finds the listed    | Every item passes, and the read data still   | met    |
|      | schemes on the final netlist: every item     | crosses in the 29 ``xfer_rdata`` registers.  |        |
|      | passes.                                      |                                              |        |
+------+----------------------------------------------+----------------------------------------------+--------+
| T1   | Setup at slow +0.261 ns, worst path in the   | +0.261 ns on the same path.                  | met    |
|      | solver, not in the motion estimator.         |                                              |        |
+------+----------------------------------------------+----------------------------------------------+--------+
