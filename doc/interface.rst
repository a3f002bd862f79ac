======================================
Lazurite-CPS interface specification
======================================

1 Ports
=======

The block ``lazurite`` has the ports below. The parameter ``LANES`` (1 or 2)
changes no port. Every output comes from a flip-flop, and no path runs from an
input port to an output port. A beat, an output beat and a sample have the
layout given in the Lazurite-CPS specification, section 2.

=================  =========  =====  ========  ==============================================
Name               Direction  Width  Clock     Description
=================  =========  =====  ========  ==============================================
``clk``            in         1                compute clock, 115 MHz
``rst_n``          in         1      async     compute-domain reset, active low
``hclk``           in         1                fabric clock, 50 MHz, asynchronous to ``clk``
``hresetn``        in         1      ``hclk``  bus-domain reset, active low, released on an
                                               ``hclk`` edge
``bf_valid``       in         1      ``clk``   a beat is offered
``bf_ready``       out        1      ``clk``   the block can accept a beat
``bf_data``        in         64     ``clk``   two samples, sample 0 in [31:0]
``bf_line``        in         2      ``clk``   line tag, 0 to 3
``bf_pulse``       in         2      ``clk``   pulse tag, 1 to 3 (0 never matches)
``up_valid``       out        1      ``clk``   an output beat is offered
``up_ready``       in         1      ``clk``   the uplink accepts the output beat
``up_data``        out        64     ``clk``   two result samples, sample 0 in [31:0]
``up_line``        out        2      ``clk``   line of the output beat
``up_last``        out        1      ``clk``   the output beat is beat 255 of its line
``ahb_hsel``       in         1      ``hclk``  slave select
``ahb_haddr``      in         12     ``hclk``  byte address, bits [11:2] select the register
``ahb_htrans``     in         2      ``hclk``  transfer type
``ahb_hwrite``     in         1      ``hclk``  write (1) or read (0)
``ahb_hsize``      in         3      ``hclk``  transfer size, only 3'b010 (32 bits) is served
``ahb_hwdata``     in         32     ``hclk``  write data, in the data phase
``ahb_hready``     in         1      ``hclk``  previous transfer on the bus has ended
``ahb_hrdata``     out        32     ``hclk``  read data
``ahb_hreadyout``  out        1      ``hclk``  transfer done (low inserts a wait state)
``ahb_hresp``      out        1      ``hclk``  ERROR response (1) or OKAY (0)
``scan_en``        in         1      both      scan shift enable, also enables every clock
                                               gate
``scan_mode``      in         1      static    scan mode, bypasses the reset synchronizers
``scan_in``        in         8      both      scan chain inputs, chain 7 on ``hclk``
``scan_out``       out        8      both      scan chain outputs
=================  =========  =====  ========  ==============================================

2 Beamformer stream
===================

2.1 Transfer
------------

A beat is transferred at a rising ``clk`` edge at which ``bf_valid`` and
``bf_ready`` are both high. ``bf_ready`` does not depend on ``bf_valid`` in
the same cycle. The block neither requires ``bf_valid`` to stay high until the
beat is accepted nor uses ``bf_data`` and the tags while ``bf_ready`` is low.

``bf_ready`` is low in reset. Outside reset it is low only in the cases below.

* At ``LANES`` = 1 it is low in the cycle after every accepted beat, so at
  most one beat is accepted every two cycles.
* It is low while the output credit is used up. A pulse-3 imaging beat is
  counted from its acceptance until the uplink accepts its output beat, and at
  most 7 + ``LANES`` (8 at ``LANES`` = 1) are counted at any time. The
  credit is checked whenever the expected pulse is 3 in an imaging sequence,
  that is from the edge that takes the last beat of pulse 2.

With ``up_ready`` held high, the credit never stops a full-rate stream (one
beat every cycle at ``LANES`` = 2, one every two cycles at ``LANES`` = 1).

2.2 Order and tags
------------------

A sequence is pulse 1, pulse 2 and pulse 3. Within a pulse the four lines
arrive one after another in any order, each as 256 consecutive beats in sample
order (beat 0 to 255). The block keeps the expected pulse (1 to 3), the set of
lines done in the current pulse and the line in progress, and it counts the
beats of that line. An accepted beat is taken when both conditions hold:

* ``bf_pulse`` equals the expected pulse, and
* a line is in progress and ``bf_line`` equals it, or no line is in progress
  and ``bf_line`` is not yet done in this pulse.

A taken beat with no line in progress starts a line at beat 0. Beat 255 ends
the line and marks it done. When all four lines are done, the expected pulse
advances from 1 to 2, from 2 to 3 or from 3 to 1, and the set of lines done
is cleared. The first taken beat with the expected pulse 1 and no lines done
starts a sequence. At that beat the mode of the sequence is set from the
calibration request (CTRL.CAL_START) and the code shift from the CODE
register.

An imaging sequence produces one output beat for every pulse-3 beat taken. A
calibration sequence produces no output beats. It updates the weights of each
line after that line's pulse 3 has been taken.

2.3 Dropped beats
-----------------

An accepted beat that is not taken is dropped. It is not stored, the TAGERR
count increases by 1 (saturating at 0xFFFF), and nothing else changes. The
count increases at the ``clk`` edge after the one that accepts the beat. A
dropped beat is accepted like any other, so it does not stall the stream, and
``bf_ready`` follows the rules of section 2.1. It takes no output credit.

2.4 Recovery and lines cut short
--------------------------------

Beats carry no index, so the block cannot tell where a line restarts. A line
cut short stays in progress. Beats of other lines are then dropped until the
remaining beats of the cut line arrive, and a resent line is taken as the
continuation of the cut one. Outputs already sent for a cut pulse-3 line have
no beat with ``up_last`` set.

The host recovers by writing CTRL.ABORT. The abort clears the line in
progress and returns the sequence state to expected pulse 1, no lines done, no
sequence active and imaging mode. A pending calibration request is kept. Beats
accepted before the abort are processed to the end, so their output beats
still leave on the uplink. The beamformer then restarts with pulse 1 of a new
sequence. The TAGERR count and the STATUS register show where the stream
stopped.

3 Uplink stream
===============

An output beat is transferred at a rising ``clk`` edge at which ``up_valid``
and ``up_ready`` are both high. While ``up_valid`` is high and ``up_ready`` is
low, ``up_valid``, ``up_data``, ``up_line`` and ``up_last`` hold their values.
``up_valid`` does not depend on ``up_ready`` in the same cycle, and
``up_ready`` may stay low for any time without loss of a beat.

Output beats leave in the order of their input beats. Each carries the two
results of one pulse-3 beat in the input's sample order, ``up_line`` is the
line of that beat, and ``up_last`` is set on beat 255 of the line. The results
equal those of the reference model bit for bit. The latency from input to
output is derived in the Lazurite-CPS specification, section 3.2.

4 AHB-Lite port
===============

4.1 Transfers
-------------

The port is an AHB-Lite slave on ``hclk``. A transfer starts when ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are high at an ``hclk`` edge. SEQ and
NONSEQ are treated alike, so a burst of words is served as a series of single
accesses. IDLE and BUSY transfers are not accesses and get a zero-wait OKAY
response. ``ahb_hsel`` may be low in the data phase, and the access still
completes.

An access must be a 32-bit transfer (``ahb_hsize`` = 3'b010) with
``ahb_haddr[1:0]`` = 0. Any other size or alignment gets an ERROR response,
and no register is read or written.

4.2 Wait states
---------------

Every access crosses into the ``clk`` domain. The bridge raises a request,
which passes a two-stage synchronizer. The register file performs the access
and raises an acknowledge, which passes a two-stage synchronizer back, and
the bridge ends the data phase. A following access raises its request only
after the previous acknowledge has fallen. At 115 MHz and 50 MHz this gives
five wait states for an isolated access, and six or seven for one that
directly follows another. The count depends on the phase between the clocks
and is not part of the interface, so a master must accept any number of wait
states.

4.3 Responses
-------------

An ERROR response takes two cycles, first ``ahb_hresp`` high with
``ahb_hreadyout`` low, then both high. ERROR is returned in the cases below.

* The size is not 32 bits, or the address is not word-aligned.
* The compute domain is in reset when the transfer starts.
* The compute domain enters reset while an access is in flight whose
  acknowledge the bridge has not yet seen.

Reads of offsets without a register return 0, and writes to them or to
read-only registers are ignored. Both end OKAY.

5 Registers
===========

5.1 Register map
----------------

All registers are 32 bits wide, lie in the ``clk`` domain and are reset by
``rst_n``. Bits not listed read 0 and ignore writes. Offsets are byte offsets,
and L is the line (0 to 3).

===============  ===============  ======  ==============  ========================================
Offset           Name             Access  Reset           Fields
===============  ===============  ======  ==============  ========================================
0x000            ID               RO      0x4C43_0r0n     [31:16] 0x4C43, [15:8] RELEASE,
                                                          [7:0] ``LANES`` (n = ``LANES``)
0x004            CTRL             RW      0x0000_0000     section 5.2
0x008            STATUS           RO      0x0000_0001     section 5.3
0x00C            TAGERR           RW      0x0000_0000     [15:0] dropped beats, saturating at
                                                          0xFFFF, any write clears
0x010            CODE             RW      0x0000_0000     [1:0] pulse-1 code, [3:2] pulse-2 code
0x014            SATCNT           RW      0x0000_0000     [15:0] saturated output samples,
                                                          saturating at 0xFFFF, any write clears
                                                          (from release 1.1, section 8)
0x040 + 8·L      WEIGHT_C1_L      RO      0x0000_0400     [15:0] c1.re, [31:16] c1.im
0x044 + 8·L      WEIGHT_C3_L      RO      0x0000_0400     [15:0] c3.re, [31:16] c3.im
===============  ===============  ======  ==============  ========================================

The RELEASE field of ID reads 0x01 in release 1.0, 0x02 in releases 1.1 to
1.3 and 0x03 in release 1.4 (section 9), so r in the reset value is the
release. In release 1.0 offset 0x014 holds no
register and reads 0.

The codes in CODE are the phase codes of pulses 1 and 2 in multiples of 90°.
The sequence uses s = (code_p2 - code_p1) mod 4, latched when it starts. A
weight component is a 12-bit Q2.10 value sign-extended to 16 bits, so the
reset value 0x0000_0400 is 1.0.

5.2 CTRL
--------

A write to CTRL acts through the bits below, and a read returns the pending
calibration request.

=====  ==========  ==============================================  ===========================
Bit    Name        Write 1                                         Read
=====  ==========  ==============================================  ===========================
0      CAL_START   the next sequence is a calibration, and         1 while a calibration is
                   STATUS[12:9] is cleared                         pending
1      ABORT       restart the sequence state (section 2.4)        0
=====  ==========  ==============================================  ===========================

Writing 0 to a bit has no effect. A write with both bits set aborts the
current sequence and makes the next one a calibration. Release 1.4 adds bit
2, CLIP_CLEAR (section 9).

5.3 STATUS
----------

STATUS shows the sequence state and the result of the solves. Bits [8:0]
change at the ``clk`` edge that takes the beat that changes them.

=======  ========================  ==============================================================
Bits     Name                      Meaning
=======  ========================  ==============================================================
[1:0]    expected pulse            1, 2 or 3
[5:2]    lines done                bit L set when line L of the current pulse is complete
[6]      sequence active           from the first beat of a sequence to the last beat of its
                                   pulse 3
[7]      calibration sequence      the current or last sequence is a calibration (cleared by
                                   ABORT)
[8]      calibration pending       same as the CTRL read value
[12:9]   solved                    bit L set when line L was solved since the last CAL_START
                                   write, also when the solve found it singular
[16:13]  singular                  bit L set when the last solve of line L found no unique
                                   solution, so its weights were kept
[17]     clipped                   release 1.4 only, section 9
=======  ========================  ==============================================================

6 Requests that meet
====================

The bus cannot place a register write at a chosen ``clk`` cycle relative to
the beamformer stream, so where a write can meet a beat the table gives the
outcome for each order, and the testbench must accept either. The outcome of
every case in which two requests meet on one register or resource is listed
below.

=====================================================  =============================================================
Case                                                   Outcome
=====================================================  =============================================================
CODE written while a sequence runs                     used from the next sequence start, the running sequence
                                                       keeps its code shift
CODE write reaches the register in the cycle the       the starting sequence uses the old value, so the order is
first beat of a sequence is taken                      free around a sequence start
CAL_START written while a sequence runs                applies to the next sequence
CAL_START meets the first beat of a sequence in one    the starting sequence keeps the old pending value, and the
cycle                                                  new request stays pending
ABORT meets a taken beat in one cycle                  the beat is processed first, then the abort acts (a first
                                                       beat of a sequence has consumed the pending request)
ABORT while beats or output beats are in flight        they are processed and leave on the uplink
CAL_START write meets a line's solve in one cycle      the line's STATUS solved bit is set
CORDIC write to ``u_coef`` against a pulse-3 read      never meet, the one-entry write buffer waits for a cycle
                                                       without a read
Beat with wrong tags                                   dropped and counted, ``bf_ready`` follows section 2.1
TAGERR write meets a dropped beat in one cycle         the count is 1
Dropped beat with the count at 0xFFFF                  the count stays 0xFFFF
Bus access while the compute domain is in reset        ERROR response (section 4.3)
Weight read during a solve                             the old or the new complete value, the order is free
                                                       (WEIGHT_C1_L and WEIGHT_C3_L are separate reads and can
                                                       come from different solves)
STATUS read while its bits change                      the value of one ``clk`` cycle
``hresetn`` asserted during an access                  the access is abandoned, and a write takes effect once or
                                                       not at all
=====================================================  =============================================================

7 Ports in reset
================

The table gives what the ports show during each reset and when they accept a
transfer again. The internal effects of each reset and the minimum lengths
(100 ns each) are given in the Lazurite-CPS specification, section 6.3.

=======================  ==================================================  ==================================================
Port group               ``rst_n`` low                                       ``hresetn`` low
=======================  ==================================================  ==================================================
Beamformer stream        ``bf_ready`` low, rises no earlier than the third   unaffected
                         ``clk`` edge after the release
Uplink stream            ``up_valid`` low, ``up_data``, ``up_line`` and      unaffected
                         ``up_last`` zero, output beats in flight are lost
AHB-Lite port            new accesses and unacknowledged accesses in         ``ahb_hreadyout`` high, ``ahb_hresp`` low, no
                         flight end with ERROR (section 4.3)                 transfer is accepted
=======================  ==================================================  ==================================================

After ``hresetn`` rises, a transfer at the first ``hclk`` edge is accepted and
performed. After ``rst_n`` rises, the bridge sees the compute domain out of
reset through a two-stage synchronizer and one more ``hclk`` register. A
transfer that starts at one of the first three ``hclk`` edges after the
release ends with ERROR, one at the fifth edge or later is performed, and one
at the fourth edge can end either way, depending on the synchronizer.

8 Release 1.1
=============

Release 1.1 is release 1.0 with one register added. The scanner's software
sets the receive gain from how often the combined output clips, so the block
counts the output samples whose rounded sum was saturated. Nothing else
changes at the ports, the streams or the other registers, and the pulse-3
latency (9 cycles at ``LANES`` = 1, 8 at ``LANES`` = 2) and the rate (one
sample per cycle per lane) are those of release 1.0. The change is made as an ECO on the signed-off release 1.0
layout.

8.1 Changes from release 1.0
----------------------------

The table lists every change seen at the ports and registers.

============  ==========================  ==========================================
Item          Release 1.0                 Release 1.1
============  ==========================  ==========================================
ID [15:8]     0x01                        0x02, reset value 0x4C43_020n
0x014         no register, reads 0        SATCNT, read-write
gate of the   sections 6.3 and 7 of the   also enabled for one cycle after each
register      specification               saturated sample
file clock
============  ==========================  ==========================================

8.2 SATCNT
----------

SATCNT holds in [15:0] the number of output samples of imaging sequences
whose I or Q result was saturated, and bits [31:16] read 0. A result is
saturated when its rounded sum lies outside [-32768, 32767] and the output
shows 0x8000 or 0x7FFF in its place (section 5.3 of the specification). The
test applies to the sum after rounding to nearest with ties to even, so a sum
of 32767.5 rounds to 32768 and is counted, while -32768.5 rounds to -32768
and is not. A sum that rounds to exactly 32767 or -32768 is not saturated. A
sample saturated in both I and Q counts once. Calibration sequences produce
no output samples and never change the count.

A sample is counted when it leaves the combiner, before the skid buffer, so a
sample waiting for ``up_ready`` is already counted. The saturation flag rises
at the edge after the sample reaches the E6 result registers (specification,
section 3.2), which is the edge that loads its beat into ``up_data`` or the
skid buffer, except for sample 0 at ``LANES`` = 1, one edge earlier. The next
edge adds the flag to SATCNT. Seen at the ports, a sample is included in
SATCNT from the first ``clk`` edge after its output beat is first offered with
``up_valid`` high (one edge earlier for sample 0 at ``LANES`` = 1), or earlier
when the beat waits in the skid buffer. At ``LANES`` = 2 two samples can be
counted in one cycle. The count stops at 0xFFFF and stays there until it is
cleared.

Any write to SATCNT clears it, whatever the write data. The register file
performs every access in one ``clk`` cycle, its access cycle, and reads and
writes reach that cycle by the same path from ``hclk``. A read returns the
value that SATCNT holds in the access cycle, which does not yet include a
sample counted at the edge that ends the cycle, and that value is held for
the bridge until the read ends on ``hclk``. A write sets SATCNT at the edge
that ends its access cycle to the samples counted at that edge, 0, 1 or 2.

8.3 Requests that meet
----------------------

The table extends section 6 for SATCNT. As there, the bus cannot place an
access at a chosen ``clk`` cycle, so the testbench must accept either outcome
where the order is free.

=====================================================  =============================================================
Case                                                   Outcome
=====================================================  =============================================================
SATCNT write meets a counted sample in one cycle       the sample is kept, so the count is 1 (2 if two samples at
                                                       ``LANES`` = 2)
SATCNT read meets a counted sample in one cycle        the read returns the count without that sample
SATCNT write near a counted sample                     a sample counted before the write's access cycle is
                                                       cleared, and one counted in it or after it is kept, so the
                                                       count after the write is the number of samples counted from
                                                       the access cycle on, and as the bus cannot place the
                                                       write, a sample near it can fall on either side
Saturated sample with the count at 0xFFFF              the count stays 0xFFFF
Saturated sample with the count at 0xFFFE, two         the count becomes 0xFFFF
samples at ``LANES`` = 2
SATCNT read while the count changes                    the value of one ``clk`` cycle, never a mix of two
Sample saturated in I and in Q                         counted once
``rst_n`` asserted in mid-burst                        the count is 0 and stays 0 until a saturated sample is
                                                       produced after the release, samples in flight are lost and
                                                       not counted
``hresetn`` asserted in mid-burst                      the count goes on without a break, an access in flight is
                                                       abandoned, and a clearing write in flight takes effect once
                                                       or not at all, and where it takes effect it acts in its
                                                       access cycle like any write
=====================================================  =============================================================

8.4 Resets
----------

``rst_n`` clears SATCNT to 0, like every register. ``hresetn`` alone leaves
it unchanged, and the compute domain counts on while the bus domain is in
reset.


9 Release 1.4
=============

Release 1.4 is release 1.3 with a clipping flag for the image-quality
monitor, which must learn whether any output sample clipped within an
interval without reading or clearing SATCNT, since the receive-gain loop
reads and clears SATCNT at its own rate. The monitor opens an interval with
a clearing write to CTRL and closes it with a read of STATUS. The ports, the
streams, the latency, the rate and every other register are those of
release 1.3. The change is made by new metal masks on release 1.3's base
layers.

9.1 Changes from release 1.3
----------------------------

The table lists every change seen at the ports and registers.

============  ==========================  ==========================================
Item          Releases 1.1 to 1.3         Release 1.4
============  ==========================  ==========================================
ID [15:8]     0x02                        0x03, reset value 0x4C43_030n
STATUS [17]   reads 0                     CLIPPED, read-only
CTRL [2]      ignored                     CLIP_CLEAR, write 1 clears CLIPPED, reads 0
============  ==========================  ==========================================

9.2 CLIPPED and CLIP_CLEAR
--------------------------

CLIPPED (STATUS[17]) is set by every output sample that SATCNT counts as
saturated (section 8.2), also while SATCNT stays at 0xFFFF, and holds until
it is cleared. It is set at the ``clk`` edge at which SATCNT counts the
sample, so a read in the access cycle of that edge returns the old value.
Samples lost at ``rst_n`` and calibration sequences never set it.

Writing CTRL with bit 2 set clears CLIPPED at the edge that ends the write's
access cycle. A write of 0 to bit 2 has no effect, and bit 2 reads 0. Bits 0
and 1 of the same write act as in section 5.2. A sample counted at the edge
that ends the clearing write's access cycle leaves CLIPPED set, so it counts
in the interval that the write opens. CTRL writes and SATCNT writes reach
the access cycle by the same path from ``hclk``, as every access does.

9.3 Requests that meet
----------------------

The table extends sections 6 and 8.3 for CLIPPED. As there, the bus cannot
place an access at a chosen ``clk`` cycle, so the testbench must accept
either outcome where the order is free.

=====================================================  =============================================================
Case                                                   Outcome
=====================================================  =============================================================
CLIP_CLEAR write meets a counted sample in one cycle   CLIPPED stays 1
CLIP_CLEAR write near a counted sample                 a sample counted before the write's access cycle is cleared,
                                                       one counted in it or after it sets CLIPPED, and a sample
                                                       near the write can fall on either side
Clip between a STATUS read and a later CLIP_CLEAR      not seen by the next STATUS read, since the interval is
write                                                  opened by the write
STATUS read meets a counted sample in one cycle        the read returns CLIPPED without that sample
CLIP_CLEAR and SATCNT writes at the same point of      CLIPPED after the flag's write is 1 exactly when SATCNT
two identical bursts                                   after its own write is not 0
Saturated sample with SATCNT at 0xFFFF                 CLIPPED is set
ABORT write, or a CTRL write with bit 2 at 0           CLIPPED unchanged
``rst_n`` asserted in mid-burst                        CLIPPED is 0 and stays 0 until a saturated sample is
                                                       produced after the release
``hresetn`` asserted in mid-burst                      CLIPPED unchanged, and a clearing write in flight takes
                                                       effect once or not at all
=====================================================  =============================================================

9.4 Resets
----------

``rst_n`` clears CLIPPED to 0, like every register. ``hresetn`` and ABORT
leave it unchanged.
