========================
Lazurite-CPS integration
========================

1 Block
=======

``lazurite`` is a flat hard block in IHP SG13G2 with a die of
2,001.60 × 1,334.34 um. It holds 40,278 synthesized standard cells, which
take 789,476 um² in the routed block, and five SRAM macros, the line buffers
``u_buf0`` to ``u_buf3`` (512×64) in a column at the west edge and the
coefficient memory ``u_coef`` (64×64) on the north edge. The compute clock
``clk`` runs at 115 MHz and the AHB-Lite clock ``hclk`` at 50 MHz,
asynchronous to each other. Function, ports and registers are given in the
specification and the interface specification (``doc/specification.rst``,
``doc/interface.rst``).

Three releases are handed off. Sections 1 to 11 give release 1.0, section
12 gives what release 1.1 changes, the saturated-sample count SATCNT added by
an ECO on the routed release 1.0 layout, and section 13 gives release 2.0,
release 1.1's block laid out anew in a smaller die. Release 1.0 is signed off. Run F6
ended with ``SIGNOFF PASS`` (29 checks passed, and ``frozen``, ``rebuilt``,
``levels``, ``faults`` and ``record`` had nothing to judge). Every own check
of ``make signoff`` passed and failed on its fault case, and make ended
without an error. Every figure of sections 1 to 11 comes from run F6, one
``make -k signoff RECORD=--record`` at commit ``dd80634`` in a fresh clone
with an empty build folder, which run F7 rebuilt with the same figures, and
each table names its run. The figures of section 12 come from run F7.

The throughput and latency targets were measured by the testbench on the RTL
and on the final netlist, as the table shows. On the netlist they come from
the lines ``FIGURE max_latency_cycles`` and ``FIGURE lane_samples_per_cycle``
of the four ``gatesim`` runs ``final/run.test=workload.*.log`` (starts
``seed1``, ``seed2``, ``seed3`` and ``ones``, zero-delay cells), and the bench
fails the run when a latency exceeds the bound or a beat is held back at full
rate.

==================================  ================  ===========  ================================
Figure                              Limit             Measured     Run
==================================  ================  ===========  ================================
Pulse-3 latency                     at most 9 cycles  9 cycles     F6 ``bench`` (RTL)
Pulse-3 latency, final netlist      at most 9 cycles  9 cycles     F6 ``gatesim``, four starts
Samples per cycle per lane          at least 1.0      1.0000       F6 ``bench`` (RTL)
Samples per cycle, final netlist    at least 1.0      1.0000       F6 ``gatesim``, four starts
==================================  ================  ===========  ================================

2 Views
=======

``make views`` writes the hand-off views into ``build/lazurite/views`` from
the final database, the GDS and the three extractions. They are build
products and are not committed. The table lists the files as F6 wrote
them.

===========================  ==============================================================
File                         Contents
===========================  ==============================================================
``lazurite.gds``             the block as streamed for sign-off, SRAM layouts included
``lazurite.lef``             abstract with outline, pins and obstructions
``lazurite_func_slow.lib``   timing model of mode ``func`` at the slow corner
``lazurite_func_typ.lib``    timing model of mode ``func`` at the typical corner
``lazurite_func_fast.lib``   timing model of mode ``func`` at the fast corner
``lazurite.v``               netlist without supply pins, filler cells left out
``lazurite_pg.v``            netlist with ``VDD`` and ``VSS`` connections
``lazurite_slow.spef``       extraction at the slow corner
``lazurite_typ.spef``        extraction at the typical corner
``lazurite_fast.spef``       extraction at the fast corner
``lazurite_func_slow.sdc``   constraints of mode ``func`` at the slow corner, stand-alone
``lazurite_func_typ.sdc``    constraints of mode ``func`` at the typical corner
``lazurite_func_fast.sdc``   constraints of mode ``func`` at the fast corner
``lazurite_shift_slow.sdc``  constraints of mode ``shift`` at the slow corner
``lazurite_shift_typ.sdc``   constraints of mode ``shift`` at the typical corner
``lazurite_shift_fast.sdc``  constraints of mode ``shift`` at the fast corner
===========================  ==============================================================

Each timing model is written from the routed block with its own corner's
SPEF and propagated clocks, so every arc to or from ``clk`` and ``hclk``
includes the clock insertion delay. The port delays, loads and derates of the
SDC are not applied in the models.

The project's constraints take the reference of the port budgets (section
5) from the routed clock arrival at one port register, through a helper
script of the sign-off tool. The view SDC files stand alone. Each is written
from the routed block with only its own corner's Liberty and SPEF loaded, and
gives every port delay with ``-clock`` and the reference register's arrival
written into the value, late for ``-max`` and early for ``-min``. A comment at
the top of each file names the reference register and its two arrivals. On
the release 1.0 layout the stand-alone files and the project's SDC gave the
same worst setup and hold slack and the same 427 port slacks within 4 fs,
in both modes at every corner (a scratch comparison in one OpenROAD session per mode and
corner).

``make views-check`` holds the views together. It fails unless the following
hold:

* every file is present and not empty, and the GDS opens with a GDSII header
* the LEF, the three Liberty models and both netlists carry the same signal
  pins with the same directions
* the LEF outline equals the frozen die of 2,001.60 × 1,334.34 um at the
  origin, with its pins on the edges and layers of section 3 and its supply
  pins on the TopMetal1 stripes of section 8.1
* the obstructions cover Metal1 to TopMetal1 and TopMetal2 is not used
* the SPEF files carry the corner scalings below, and each of the six SDC
  files creates ``clk`` and ``hclk``
* every SDC file stands alone: run in a Tcl interpreter that holds only the
  SDC commands, it sources no file, reads no environment variable and calls
  no command that it does not define
* the slow model is slower than the typical and the typical slower than the
  fast

Its fault case ``make views-fault`` runs the check on a LEF with a renamed
pin, on a fast model that carries the slow arcs and on a slow ``func`` SDC
that sources the sign-off helper, and fails unless the check rejects all
three. F6 wrote the SDC files as copies of the project's constraints. The
stand-alone files and their check came after F6, and run F7 passed the
check with 60 items on both releases.

The corners combine the kit's Liberty files and RC scalings as below. The
kit's extraction rules are nominal only, so the slow and fast SPEF scale the
nominal capacitance by 1.12 and 0.88.

========  ==================================  ===================================  ============
Corner    Standard cells                      SRAM macros                          RC
========  ==================================  ===================================  ============
slow      ``sg13g2_stdcell_slow_1p08V_125C``  ``RM_IHPSG13_1P_*_slow_1p08V_125C``  max (1.12)
typical   ``sg13g2_stdcell_typ_1p20V_25C``    ``RM_IHPSG13_1P_*_typ_1p20V_25C``    nominal
fast      ``sg13g2_stdcell_fast_1p32V_m40C``  ``RM_IHPSG13_1P_*_fast_1p32V_m55C``  min (0.88)
========  ==================================  ===================================  ============

Note that the SRAM fast Liberty is characterized at -55 C and the standard
cells at -40 C, as the kit supplies them.

3 Pins
======

Signal pins sit on three edges and the north edge has none. The table gives
each group with its layer and the span of the pin shapes' lower-left corners,
read from ``final.def`` of F6. South pins are 0.20 × 0.72 um on Metal2 at a
pitch of 0.96 um, and west and east pins are 0.72 × 0.20 um on Metal3 at a
pitch of 0.84 um.

=====  =======  =====  ================================================  ==============================
Edge   Layer    Pins   Ports                                             Span (um)
=====  =======  =====  ================================================  ==============================
West   Metal3   70     ``bf_valid``, ``bf_ready``, ``bf_data[63:0]``,    y 638.30 to 696.26
                       ``bf_line[1:0]``, ``bf_pulse[1:0]``
East   Metal3   69     ``up_valid``, ``up_ready``, ``up_data[63:0]``,    y 642.50 to 699.62
                       ``up_line[1:0]``, ``up_last``
South  Metal2   59     ``hclk``, ``hresetn`` and the AHB-Lite ports      x 909.02 to 964.70
                       that are read
South  Metal2   16     ``scan_in[7:0]``, ``scan_out[7:0]``               x 965.66 to 981.02
South  Metal2   3      ``scan_en``, ``rst_n``, ``scan_mode``             x 973.34, 1,000.22, 1,001.18
South  Metal2   1      ``clk``                                           x 1,360.70
South  Metal2   29     ``ahb_htrans[0]``, ``ahb_hwdata[31:4]``           x 30.62 to 57.50
=====  =======  =====  ================================================  ==============================

The 29 inputs in the last row are not read by the block and have no load
inside it (interface specification, sections 4 and 5).

The ``clk`` pin is 0.20 × 1.00 um with its centre 0.5 um above the south
edge, so it lies inside the die. ``flow/scan.tcl`` places it after global
placement below the mean x of the placed scan flip-flops, rounded to the site
grid, so its position follows the placement of each build.

4 Clocks
========

Both clocks enter on the south edge and are buffered inside the block. The
``clk`` tree reaches 4,410 registers and the five macros, and the ``hclk``
tree 53 registers. The table gives the arrivals measured by
``make clock-tree`` in F6 with each corner's SPEF, and the mean arrival at
the port registers from sign-off's ``clocks`` check. Insertion is the latest
arrival under the late derate and skew the spread of arrivals under it. The
limits are 2.7 ns of insertion and 0.6 ns of skew for ``clk``.

=======  ========  ==============  ==============  =========  =====================
Clock    Corner    Earliest (ns)   Insertion (ns)  Skew (ns)  Port registers (ns)
=======  ========  ==============  ==============  =========  =====================
clk      slow      1.762           2.511           0.505      2.105
clk      typical   1.123           1.616           0.331      1.344
clk      fast      0.760           1.110           0.234      0.915
hclk     slow      0.857           0.992           0.013      0.925
hclk     typical   0.541           0.634           0.013      0.587
hclk     fast      0.366           0.438           0.016      0.401
=======  ========  ==============  ==============  =========  =====================

The ``clk`` tree meets both limits at every corner, with 0.189 ns of
insertion and 0.095 ns of skew to spare at the slow corner.

5 Port budgets
==============

External delays are referenced to the mean clock arrival at the block's port
registers (section 4), so the chip must launch and capture against the clock
as it arrives there. Every input is constrained as driven by an
``sg13g2_buf_4``. The table lists the budgets of both modes.

=======================================  =====  ===============  ===============  =========  ==============
Ports                                    Clock  func in (ns)     func out (ns)    Load (fF)  shift (ns)
=======================================  =====  ===============  ===============  =========  ==============
``bf_valid``, ``bf_data``, ``bf_line``,  clk    max 3.5, min 0   --               --         max 10, min 0
``bf_pulse``
``bf_ready``                             clk    --               max 3.5, min 0   10         max 10, min 0
``up_ready``                             clk    max 4.3, min 0   --               --         max 10, min 0
``up_valid``, ``up_data``, ``up_line``,  clk    --               max 4.3, min 0   20         max 10, min 0
``up_last``
``ahb_*`` inputs                         hclk   max 9.0, min 0   --               --         max 10, min 0
``ahb_hrdata``, ``ahb_hreadyout``,       hclk   --               max 9.0, min 0   10         max 10, min 0
``ahb_hresp``
``hresetn``                              hclk   max 9.0, min 0   --               --         max 10, min 0
``scan_in[6:0]``, ``scan_out[6:0]``      clk    max 2.2, min 0   max 2.2, min 0   10         max 10, min 0
``scan_in[7]``, ``scan_out[7]``          hclk   max 2.2, min 0   max 2.2, min 0   10         max 10, min 0
=======================================  =====  ===============  ===============  =========  ==============

``rst_n`` has no clock budget. Its path to the reset synchronizers is held to
8.0 ns of delay with no hold check in both modes. ``scan_en`` and
``scan_mode`` are held at 0 in ``func`` and at 1 in ``shift``.

6 Resets
========

Each clock domain has its own active-low reset, asserted asynchronously. The
table gives their release and minimum low time.

===========  ==========  ===================================================  ===========
Reset        Domain      Release                                              Minimum low
===========  ==========  ===================================================  ===========
``rst_n``    ``clk``     through a two-stage synchronizer on ``clk``, and a   100 ns
                         second one on ``hclk`` for the bridge
``hresetn``  ``hclk``    on an ``hclk`` edge, directly on the bridge,         100 ns
                         timed as recovery and removal
===========  ==========  ===================================================  ===========

A reset of the compute domain alone returns the sequence state, weights and
status to their reset values, and beats in flight are lost. ``bf_ready`` and
``up_valid`` are low, and the SRAM contents are kept but not used before they
are written again. The bridge answers new accesses and unacknowledged accesses
in flight with ERROR until it sees the compute domain out of reset. A
transfer that starts at the fifth ``hclk`` edge after the release or later is
performed.

A reset of the bus domain alone returns the bridge to idle with
``ahb_hreadyout`` high and ``ahb_hresp`` low. The compute domain runs on
without a break, and a write in flight takes effect once or not at all. A
transfer at the first ``hclk`` edge after the release is performed.

7 Registers
===========

The AHB-Lite port is a 32-bit slave with a 12-bit byte address. Its register
map, wait states and ERROR cases are specified in the interface
specification, sections 4 and 5. Every access crosses into the ``clk`` domain
and takes five to seven wait states, so a master must accept any number of
wait states.

8 Power
=======

8.1 Supply grid
---------------

The block's supply pins are its TopMetal1 stripes, which run over the full
die height. Inside, the grid uses Metal1 rails under the cell rows and Metal5
straps over every macro. The table gives the stripes as read from
``final.def`` of F6.

=====  =====  ==========  ==========  ======================
Net    Count  Width (um)  Pitch (um)  First to last x (um)
=====  =====  ==========  ==========  ======================
VSS    39     4.0         50.4        40.84 to 1,956.04
VDD    38     4.0         50.4        66.04 to 1,930.84
=====  =====  ==========  ==========  ======================

Static IR drop was computed by sign-off with ideal supplies at these pin
shapes. It uses a small part of the 3% that the requirements allow on each
rail, as the table shows.

=====  ==========  ==========  ==============  ======
Rail   Drop (%)    Drop (mV)   Share of 3%     Run
=====  ==========  ==========  ==============  ======
VSS    0.03375     0.405       1.1%            F6
VDD    0.049       0.588       1.6%            F6
=====  ==========  ==========  ==============  ======

The IR analysis takes the SRAM power from ``report_power``, which is below the
estimate of section 8.2.

8.2 Power at three loads
------------------------

Power is computed at the typical corner on the routed netlist with its SPEF
and the activity of the bench runs ``test=workload`` (full load),
``test=half`` and ``test=idle``, each over its marked window. The standard
cells include the clock tree and the clock gates. The SRAM figures are an
estimate from the SRAMs' own Liberty models: the clock-pin energy of each
access state, counted at every clock edge in the simulation, plus pin toggles,
leakage and the read-data wiring. The table gives the figures of
``make power-ratios`` on the F6 netlist and database.

=========  ====================  ==================  ===============  ============
Load       Standard cells (mW)   SRAMs, est. (mW)    Block (mW)       SRAM share
=========  ====================  ==================  ===============  ============
Full       18.551                8.393               26.944           31.1%
Half       9.970                 4.197               14.167           29.6%
Idle       1.361                 0.002               1.363            0.1%
=========  ====================  ==================  ===============  ============

Idle draws 7.34% and half load 53.74% of the full-load
standard-cell power, against limits of 15% and 60%. Sign-off's ``power``
check gives 20.44 mW for the whole workload run, with 2.64 mW in the
SRAMs. Its SRAM figure is low because ``report_power`` takes the SRAMs'
enable pins as independent, and the estimate above should be used for the
supply budget. Glitch power is not included, since the activity comes from a
simulation without cell delays.

9 Top metal and fill
====================

The block uses TopMetal1 for its supply stripes and for signals that cross
the macro column, and leaves TopMetal2 to the chip. The block contains filler
cells only. Metal and active density fill is not drawn, and the kit's density
rules were not run on the block, so density must be filled and checked at
chip level.

10 Scan
=======

The block has eight scan chains, shifted in mode ``shift`` with ``scan_en``
and ``scan_mode`` high and both clocks at 40 ns. In scan mode ``rst_n``
bypasses the reset synchronizers and drives every compute-domain reset
directly, so the tester must hold ``rst_n`` and ``hresetn`` high while the
chains shift. Every clock gate is enabled by ``scan_en``. The table gives the
chains as ``make scan-shift`` shifted them end to end on the F6 netlist.

=====  ======  =====
Chain  Clock   Flops
=====  ======  =====
0      clk     630
1      clk     630
2      clk     630
3      clk     630
4      clk     630
5      clk     630
6      clk     630
7      hclk    53
=====  ======  =====

Shift timing was signed off at every corner. The table gives the worst
slacks of mode ``shift`` from the F6 ``slack`` check.

========  ==============  =============
Corner    Setup (ns)      Hold (ns)
========  ==============  =============
slow      +3.484          +0.127
typical   +5.267          +0.093
fast      +6.302          +0.043
========  ==============  =============

11 Open items and checks not run
================================

No sign-off check or own check failed in F6. The checks have the limits
below, which the block carries into integration. Each check passed in F6
within the scope that the table states. The markers where ``u_buf1`` and
``u_buf2`` abut were found later, by ``scripts/drc_markers.py`` on the
reports of F7 and X1, and stand as open rows of ``signoff/pending`` for
releases 1.0 and 1.1. The chip must review them with the kit's owner, or
take release 1.2, which keeps release 1.1's outline and pins and places the
two macros apart (section 14), or release 2.0 in its smaller outline.

=====================================  ==========================================================  ==============
Item                                   State                                                       Run
=====================================  ==========================================================  ==============
Density rules                          not run, and no metal or active fill is drawn (section 9)   F6 ``drc``
Kit's extra DRC rules                  not run, ``[decks] extra_rules`` is false; run once on      F6 ``drc``, X1
                                       release 1.1's GDS, no marker (runs/fulldeck.rst)
SRAM interiors                         black boxes in DRC and LVS                                  F6 ``drc``,
                                                                                                   ``lvs``
``u_buf1`` against ``u_buf2``          the macros abut, and the kit's reports hold 1,288 M2.b      F7, X1
                                       and 258 NW.b1 markers along the shared edge, inside the
                                       macros' outlines, which ``drc`` does not count
Equivalence in ``shift``               ``equiv`` and ``rtl`` compare with ``scan_en`` and          F6 ``equiv``,
                                       ``scan_mode`` at 0 and leave ``scan_out`` out, and the      ``rtl``
                                       chains are shifted by ``make scan-shift``
Crossings in ``shift``                 not searched, ``rst_n`` in ``shift`` listed and not         F6
                                       verified                                                    ``crossings``
Crossing protocols                     structure only, Gray coding, pulse widths and data          F6
                                       stability are left to the bench                             ``crossings``
IR drop                                static, with ideal supplies at the TopMetal1 pins           F6 ``ir``
Power                                  no glitch power, SRAM power from ``report_power``           F6 ``power``
                                       (section 8.2)
RC corners                             slow and fast scale the nominal extraction by 1.12 and      F6
                                       0.88 (section 2)                                            ``corners``
Router DRC                             some ``LEF58_ENCLOSURE`` rules skipped by the router's      F6
                                       checker, the GDS is clean on the KLayout deck               ``routing``
Coverage                               5 points in constant code not counted                       F6
                                                                                                   ``coverage``
Surviving mutant 98                    ``u_buf1`` read enable during pulse-1 writes, no output     F6
                                       changes, caught by ``make sram-access``                     ``mutants``
Mutant 93                              set aside by rule without proof and redrawn, changes only   F6
                                       idle RAM pins, unused reads, word order or scan mode        ``mutants``
=====================================  ==========================================================  ==============

Mutant 98 holds ``read_pulse_one`` at 1 in the ``u_buf1`` read enable
(``rtl/line_buffer.sv``, line 73), so the macro is read while pulse 1 is
written and the data is never used. ``make sram-access`` binds a checker to
the four line buffers in every bench run on the RTL and fails when a macro is
read and written at one edge or enabled without an access. Its fault case
``make sram-access-fault`` applies the mutant and requires the check to fail
with ``u_line_buffer.u_buf1 read and written at one edge``. The check and its
fault case passed in F6.

The ``report.json`` of F6 lists no check as not run. The checks ``frozen``,
``rebuilt``, ``levels`` and ``faults`` had nothing to judge, and ``record``
wrote ``runs/signoff.csv`` without comparing it.


12 Release 1.1
==============

Release 1.1 is the block of section 1 with the register SATCNT added by a
functional ECO on the routed release 1.0 layout (interface specification,
section 8; specification, section 10). Its views are written by ``make views
LAYOUT=build/eco`` into ``build/eco/views``, with the same files and checks as
section 2. Every figure of this section comes from run F7, one ``make -k
signoff RECORD=--record`` at commit ``44e195f`` in a fresh clone with an
empty build folder, whose sign-off of release 1.1 ended ``SIGNOFF PASS
lazurite_eco: 30 passed`` and whose own checks all passed on both layouts.

12.1 Ports and registers
------------------------

The ports, pins, pin order and outline are those of release 1.0, as the
``frozen`` check of F7 found with no change, so the LEF abstract of release
1.0 serves for release 1.1. The table lists what changes at the registers.

============  ========================  ==============================================
Register      Release 1.0               Release 1.1
============  ========================  ==============================================
ID            0x4C43_0101               0x4C43_0201, [15:8] RELEASE = 0x02
SATCNT        none, offset 0x014 reads  [15:0] saturated output samples, saturating
              0                         at 0xFFFF, any write clears, reset by ``rst_n``
============  ========================  ==============================================

12.2 Cells and area
-------------------

The table compares the two layouts.

=================================  ===========  ===========
Figure                             Release 1.0  Release 1.1
=================================  ===========  ===========
Synthesized cells                  40,278       40,378
Placed cells, fill aside           51,011       51,195
Standard-cell area (um²)           789,476      791,987
Utilization after routing          58.3%        58.4%
Scan flip-flops in 8 chains        4,463        4,480
Cells added / removed by the ECO   --           282 / 109
=================================  ===========  ===========

12.3 Timing and clocks
----------------------

The table gives sign-off's worst slacks of release 1.1 in both modes.

========  ====================  ====================
Corner    ``func`` setup/hold   ``shift`` setup/hold
========  ====================  ====================
slow      +0.261 / +0.127 ns    +1.171 / +0.127 ns
typical   +1.903 / +0.093 ns    +3.992 / +0.093 ns
fast      +2.710 / +0.044 ns    +5.554 / +0.044 ns
========  ====================  ====================

In ``shift`` the worst setup path now runs through the new read multiplexer
to ``xfer_rdata[8]``. The 17 new flip-flops sit on leaves of the existing
trees, and the table gives the ``clk`` tree measured by ``make clock-tree``
and the mean arrival at the port registers from sign-off's ``clocks``
check. The ``hclk`` tree is that of release 1.0.

=======  ==============  ==============  =========  =====================
Corner   Earliest (ns)   Insertion (ns)  Skew (ns)  Port registers (ns)
=======  ==============  ==============  =========  =====================
slow     1.763           2.511           0.504      2.106
typical  1.123           1.616           0.331      1.345
fast     0.761           1.110           0.234      0.916
=======  ==============  ==============  =========  =====================

The clock-pin slew at typical is at most 66.7 ps over 4,480 register clock
pins. Because the mean arrivals at the port registers moved by at most 1 ps,
the port budgets of section 5 hold unchanged.

12.4 Power
----------

The table gives the power of release 1.1 on the release 1.1 bench's
activity at the typical corner, from ``make power-ratios`` and sign-off's
``power`` check. The SRAM figure is the access-count estimate of section
8.2.

===============================  ==========  ==========  ==========
Figure                           Full load   Half load   Idle
===============================  ==========  ==========  ==========
Standard cells (mW)              18.57       9.98        1.36
Share of full load               1.0000      0.5375      0.0735
SRAMs, estimate (mW)             8.39        4.20        0.00
Sign-off ``power`` (mW)          20.46       --          --
===============================  ==========  ==========  ==========

The static IR drop is 0.049% on ``VDD`` and 0.034% on ``VSS``, as in
release 1.0.

13 Release 2.0
==============

Release 2.0 is release 1.1's block, the same RTL, registers, ports, clocks
and budgets, laid out anew in a die of 1,814.40 × 1,209.60 um
(2,194,698 um²) instead of 2,001.60 × 1,334.34 um (specification, section
11). Its views are written by ``make compact-views`` into
``build/compact/views``, with the same files and checks as section 2. Every
figure of this section comes from run F8, one ``make -k signoff
RECORD=--record`` at commit ``e004684`` in a fresh clone with an empty
build folder, whose sign-off of release 2.0 ended ``SIGNOFF PASS lazurite_compact: 29
passed`` with the kit's main and extra DRC rules. Its own checks passed on
it, and the one fault case that F8 left unmet by its expected message was run
again on the same build at ``55949f2`` (runs/releases.rst).

13.1 Outline and pins
---------------------

The LEF abstract of release 2.0 is 1,814.40 × 1,209.60 um, 1.5 times as wide
as tall, with the same 247 signal pins on the same edges and layers, in the
same order along each edge as in release 1.1 (``make pin-order``). Their
places differ, so the chip must take the new LEF. The table gives each group
with the span of the pin centres, read from ``final.def`` of F8. Pin shapes
and pitches are those of section 3.

=====  =======  =====  ================================================  ==============================
Edge   Layer    Pins   Ports                                             Span (um)
=====  =======  =====  ================================================  ==============================
West   Metal3   70     ``bf_valid``, ``bf_ready``, ``bf_data[63:0]``,    y 513.66 to 571.62
                       ``bf_line[1:0]``, ``bf_pulse[1:0]``
East   Metal3   69     ``up_valid``, ``up_ready``, ``up_data[63:0]``,    y 517.86 to 574.98
                       ``up_line[1:0]``, ``up_last``
South  Metal2   29     ``ahb_htrans[0]``, ``ahb_hwdata[31:4]``           x 30.72 to 57.60
South  Metal2   59     ``hclk``, ``hresetn`` and the AHB-Lite ports      x 806.88 to 862.56
                       that are read
South  Metal2   16     ``scan_in[7:0]``, ``scan_out[7:0]``               x 869.76 to 885.12
South  Metal2   3      ``scan_en``, ``rst_n``, ``scan_mode``             x 877.44, 895.20, 896.16
South  Metal2   1      ``clk``                                           x 1,225.92
=====  =======  =====  ================================================  ==============================

The west and east pins keep their distance from the north edge, so they lie
124.74 um lower than in release 1.1. ``clk`` keeps its place in the order
and stays fixed, since it is placed with the floorplan.

13.2 Cells and area
-------------------

The table compares release 2.0 with release 1.1. Utilization counts the
macros and the cells after the clock tree and repair, as sign-off's
``placement`` check does.

=================================  ===========  ===========
Figure                             Release 1.1  Release 2.0
=================================  ===========  ===========
Die area (um²)                     2,670,815    2,194,698
Synthesized cells                  40,378       40,378
Placed cells, fill aside           51,195       51,519
Standard-cell area (um²)           791,987      795,281
Utilization after routing          58.4%        71.8%
Scan flip-flops in 8 chains        4,480        4,480
=================================  ===========  ===========

13.3 Timing and clocks
----------------------

The table gives sign-off's worst slacks of release 2.0 in both modes.

========  ====================  ====================
Corner    ``func`` setup/hold   ``shift`` setup/hold
========  ====================  ====================
slow      +0.287 / +0.207 ns    +1.775 / +0.207 ns
typical   +1.833 / +0.094 ns    +4.332 / +0.094 ns
fast      +2.672 / +0.027 ns    +5.797 / +0.027 ns
========  ====================  ====================

The worst setup path at slow runs from the CORDIC's gain correction to the
coefficient write register on the north edge, and in ``shift`` through the
register read multiplexer to ``xfer_rdata[5]``. The worst hold path at every
corner is the beamformer input ``bf_data[48]`` into its register in the
ingress band, +0.027 ns at fast against +0.044 ns in release 1.1, so the
beamformer's minimum output delay of 0 ns leaves little room. The table gives the ``clk`` tree measured by ``make
clock-tree`` and the mean arrival at the port registers from sign-off's
``clocks`` check.

=======  ==============  ==============  =========  =====================
Corner   Earliest (ns)   Insertion (ns)  Skew (ns)  Port registers (ns)
=======  ==============  ==============  =========  =====================
slow     1.871           2.597           0.466      2.210
typical  1.189           1.680           0.318      1.410
fast     0.803           1.163           0.239      0.961
=======  ==============  ==============  =========  =====================

The port registers' mean arrival is 0.104 ns later at slow than in release
1.1, and the port budgets of section 5 count from it, so they hold as
stated. The clock-pin slew at typical is at most 67.2 ps over 4,480 register
clock pins. The ``hclk`` tree has 1.070 ns insertion and 0.024 ns skew at
slow.

13.4 Power and IR drop
----------------------

The table gives the power of release 2.0 on the release 1.1 bench's
activity at the typical corner, from ``make power-ratios`` and sign-off's
``power`` check. The SRAM figure is the access-count estimate of section
8.2.

===============================  ==========  ==========  ==========
Figure                           Full load   Half load   Idle
===============================  ==========  ==========  ==========
Standard cells (mW)              18.99       10.31       1.59
Share of full load               1.0000      0.5426      0.0838
SRAMs, estimate (mW)             8.39        4.20        0.00
Sign-off ``power`` (mW)          20.87       --          --
===============================  ==========  ==========  ==========

The supply grid is that of section 8.1 on the narrower die, with 35 VDD and
35 VSS stripes on TopMetal1. The static IR drop is 0.038% on ``VDD`` and 0.039% on ``VSS``, against 0.049% and 0.034% in release 1.1.

13.5 DRC
--------

Release 2.0 is signed off with the kit's main and extra DRC rules, and the
kit's reports hold no marker, inside the macros included (``make
drc-markers``). Releases 1.0 and 1.1 place ``u_buf1`` and ``u_buf2`` back to
back, where the kit's reports hold 1,288 M2.b and 258 NW.b1 markers inside
the macros' outlines that sign-off does not count (section 11). Release 2.0
keeps the two macros 3.78 um apart.

14 Release 1.2
==============

Release 1.2 is release 1.1's block, the same RTL, registers, ports, clocks
and budgets, laid out anew in release 1.0's outline with ``u_buf1`` and
``u_buf2`` one row apart (specification, section 12). It replaces release
1.1 at the chip: its LEF abstract has the same outline and the same 247
signal pins with the same edge, layer, place, size and order, so the chip's
wires to the block stay. The ID register reads 0x4C43_0201 as in release
1.1, since the function is the same. Its views are written by ``make
r1p2-views`` into ``build/r1p2/views``, with the same files and checks as
section 2. Every figure of this section comes from run F9, one ``make -k
signoff RECORD=--record`` at commit ``dddd7ca`` in a fresh clone with an
empty build folder, whose sign-off of release 1.2 ended ``SIGNOFF PASS
lazurite_1p2: 29 passed`` with the kit's main and extra DRC rules (``lock``
was not applicable in the clone and passed in the project,
runs/releases.rst).

14.1 LEF and views
------------------

Sign-off's ``frozen`` check holds the ports, pins, pin order and outline to
release 1.1's database, and ``make r1p2-own-checks`` holds every pin's
place and size to it (``pin-order``). The table lists what differs in the
views.

=====================  ==================================================================
View                   Release 1.2 against release 1.1
=====================  ==================================================================
LEF                    the same file byte for byte: outline, pins, supply pins and obstructions
GDS, netlists, SPEF    new layout, cells and parasitics
Liberty timing models  new arcs, section 14.3
SDC                    the same constraints
=====================  ==================================================================

14.2 Cells and area
-------------------

The table compares release 1.2 with release 1.1. Utilization counts the
macros and the cells after the clock tree and repair, as sign-off's
``placement`` check does.

=================================  ===========  ===========
Figure                             Release 1.1  Release 1.2
=================================  ===========  ===========
Die area (um²)                     2,670,815    2,670,815
Synthesized cells                  40,378       40,378
Placed cells, fill aside           51,195       51,483
Standard-cell area (um²)           791,987      795,725
Utilization after routing          58.4%        58.5%
Scan flip-flops in 8 chains        4,480        4,480
=================================  ===========  ===========

14.3 Timing and clocks
----------------------

The table gives sign-off's worst slacks of release 1.2 in both modes.

========  ====================  ====================
Corner    ``func`` setup/hold   ``shift`` setup/hold
========  ====================  ====================
slow      +0.220 / +0.155 ns    +3.143 / +0.155 ns
typical   +1.799 / +0.109 ns    +5.120 / +0.109 ns
fast      +2.653 / +0.068 ns    +6.230 / +0.068 ns
========  ====================  ====================

The worst setup path at slow and typical runs from the uplink input
``up_ready`` into the egress's skid buffer. The worst hold path at slow and
typical runs into ``u_coef``'s write data, and at fast from the beamformer
input ``bf_line[0]`` into the ingress, +0.068 ns against +0.044 ns in release
1.1. The clock tree is built anew (specification, section 12.6). The table gives the ``clk`` tree measured by ``make
clock-tree`` and the mean arrival at the port registers from sign-off's
``clocks`` check.

=======  ==============  ==============  =========  =====================
Corner   Earliest (ns)   Insertion (ns)  Skew (ns)  Port registers (ns)
=======  ==============  ==============  =========  =====================
slow     1.829           2.566           0.480      2.131
typical  1.172           1.658           0.314      1.366
fast     0.801           1.160           0.246      0.936
=======  ==============  ==============  =========  =====================

The port registers' mean arrival is 25 ps later at slow than in release
1.1, and the port budgets of section 5 count from it, so they hold as
stated. The clock-pin slew at typical is at most 76.8 ps over 4,480 register
clock pins, against 66.7 ps. The ``hclk`` tree has 1.027 ns insertion and
0.026 ns skew at slow.

14.4 Power and IR drop
----------------------

The table gives the power of release 1.2 on the release 1.1 bench's
activity at the typical corner, from ``make power-ratios`` and sign-off's
``power`` check. The SRAM figure is the access-count estimate of section
8.2.

===============================  ==========  ==========  ==========
Figure                           Full load   Half load   Idle
===============================  ==========  ==========  ==========
Standard cells (mW)              18.92       10.23       1.50
Share of full load               1.0000      0.5405      0.0795
SRAMs, estimate (mW)             8.39        4.20        0.00
Sign-off ``power`` (mW)          20.80       --          --
===============================  ==========  ==========  ==========

The supply grid is that of section 8.1, with the same TopMetal1 stripes and
supply pins as release 1.1, and 13 VDD and 13 VSS Metal5 straps on every
512×64 macro. The static IR drop is 0.040% on ``VDD`` and
0.039% on ``VSS``, against 0.049% and 0.034% in release 1.1.

14.5 DRC
--------

Release 1.2 is signed off with the kit's main and extra DRC rules, and the
kit's reports hold no marker, inside the macros included (``make
r1p2-own-checks``, ``drc-markers``). The 1,288 M2.b and 258 NW.b1 markers
of releases 1.0 and 1.1 (section 11) are gone, since ``u_buf2`` stands 3.78
um below ``u_buf1``.

15 Release 1.3
==============

Release 1.3 is release 1.2's block with spare cells for metal-only ECOs and
decap cells in its free rows (specification, section 13). It replaces
release 1.2 at the chip: its LEF is release 1.2's byte for byte, with the
same outline, the same 247 signal pins with the same edge, layer, place,
size and order, the same supply pins and the same obstructions, so the
chip's wires to the block stay. The function, the registers and the ID
register (0x4C43_0201) are release 1.2's. Its views are written by ``make
r1p3-views`` into ``build/r1p3/views``, with the same files and checks as
section 2. Every figure of this section comes from run F11, one ``make -k
signoff RECORD=--record`` at commit ``abb8a1e`` in a fresh clone with an
empty build folder (runs/releases.rst, section 5).

15.1 Spare cells for the chip's ECO flow
----------------------------------------

The block holds 63 spare clusters over its whole standard-cell area, the
west strip and both channels included. Each holds two ``sg13g2_inv_2``, an
``sg13g2_buf_2``, an ``sg13g2_buf_4``, two ``sg13g2_nand2_1``, two
``sg13g2_nor2_1``, an ``sg13g2_a21oi_1``, an ``sg13g2_o21ai_1``, an
``sg13g2_xor2_1``, an ``sg13g2_xnor2_1``, an ``sg13g2_mux2_1``, an
``sg13g2_sdfrbpq_1`` and an ``sg13g2_tiehi``, placed FIRM within 25 um by
12 um of its centre. Every standard cell lies within 200 um of a spare of
each kind. The table gives the names that the chip's ECO flow needs.

=================================  ==================================================
Object                             Name
=================================  ==================================================
Spare cell                         ``spare_<cluster>_<cell>_<index>``, for example
                                   ``spare_11_nand2_1_0``
Tie-low cell of a cluster          ``spare_<cluster>_tielo_<index>``, four a cluster
Tie net                            ``spare_<cluster>_tie_<index>``, eight inputs a
                                   net, loaded only by its cluster's spares
Cluster centres                    ``build/r1p3/spares.txt`` (cluster, x, y in um)
=================================  ==================================================

Every spare input is on a tie net, and every spare output is open. An
input is freed by cutting its branch of the tie net, which has a via of its
own at each pin. The specification, section 13.3, gives the rules for a
gate change and for a new register: the clock from a free leaf of the same
clock gate, the reset from the cluster's tie-high or the reset tree, and
the scan link into the shortest ``clk`` chain nearby. Every ECO release must
pass sign-off, ``equiv`` and ``gatesim`` against its changed RTL included.

15.2 Cells and area
-------------------

The table compares release 1.3 with release 1.2. The decap cells are
spacers to the kit and count in neither the cells nor the area.

====================================  ===========  =====================
Figure                                Release 1.2  Release 1.3
====================================  ===========  =====================
Placed cells, fill and decap aside    51,483       52,680
Spare cells                           --           945
Spare tie-low cells                   --           252
Standard-cell area (um²)              795,725      810,356
Utilization after routing             58.5%        59.1%
Decap cells                           --           47,253 on 585,917 um²
Scan flip-flops in 8 chains           4,480        4,480
====================================  ===========  =====================

15.3 Timing and clocks
----------------------

The table gives sign-off's worst slacks of release 1.3 in both modes.

========  ====================  ====================
Corner    ``func`` setup/hold   ``shift`` setup/hold
========  ====================  ====================
slow      +0.198 / +0.155 ns    +3.135 / +0.155 ns
typical   +1.803 / +0.109 ns    +5.114 / +0.109 ns
fast      +2.652 / +0.069 ns    +6.230 / +0.069 ns
========  ====================  ====================

The worst setup path at slow runs from ``up_ready`` into the egress, as in
release 1.2, with 22 ps less slack where the ECO rerouted its neighbours.
The clock tree is release 1.2's, with 21 of its nets rerouted around the
new cells. The table gives the ``clk`` tree measured by ``make clock-tree``
and the mean arrival at the port registers from sign-off's ``clocks``
check.

=======  ==============  ==============  =========  =====================
Corner   Earliest (ns)   Insertion (ns)  Skew (ns)  Port registers (ns)
=======  ==============  ==============  =========  =====================
slow     1.829           2.567           0.481      2.132
typical  1.172           1.659           0.314      1.367
fast     0.801           1.161           0.246      0.937
=======  ==============  ==============  =========  =====================

The port registers' mean arrival is within 1 ps of release 1.2's, so the
port budgets hold as stated. The clock-pin slew at typical is at most
76.8 ps, as in release 1.2.

15.4 Power and IR drop
----------------------

The table gives the power of release 1.3 on the release 1.1 bench's
activity at the typical corner, from ``make power-ratios`` and sign-off's
``power`` check.

===============================  ==========  ==========  ==========
Figure                           Full load   Half load   Idle
===============================  ==========  ==========  ==========
Standard cells (mW)              18.96       10.26       1.54
Share of full load               1.0000      0.5414      0.0813
Sign-off ``power`` (mW)          20.84       --          --
===============================  ==========  ==========  ==========

The decap cells add 0.04 mW of leakage at typical and hold 1.63 nF between
the rails. The grid is release 1.2's, and the static IR drop is 0.038%,
against 0.040% in release 1.2.

15.5 DRC
--------

Release 1.3 is signed off with the kit's main and extra DRC rules, and the
kit's reports hold no marker, inside the macros included (``make
r1p3-own-checks``, ``drc-markers``). Its Metal1 rules (M1.a to M1.i) find
nothing beside the decap cells.

16 Release 1.4
==============

Release 1.4 is release 1.3's block with the clipping flag CLIPPED
(STATUS[17]), its clearing bit CLIP_CLEAR (CTRL[2]) and the ID 0x4C43_0301
(interface specification, section 9). It is a metal-only revision of
release 1.3: every cell, fill and decap cell included, keeps release 1.3's
master, place and orientation, and only wires and vias of Metal1 to Metal5
and Via1 to Via4 differ (specification, section 14). A chip whose base
layers were made from release 1.3 takes release 1.4 by a new set of those
nine masks, and a new chip in the specification's outline takes release
1.4. Its views are written by ``make r1p4-views`` into
``build/r1p4/views``, with the same files and checks as section 2. Every
figure of this section comes from run F13 (runs/releases.rst, section 6).

16.1 Masks and views
--------------------

The table lists the GDS layers that differ from release 1.3, from ``make
r1p4-own-checks`` (``gds-layers``). Every other layer, TopMetal1 and
TopMetal2 with the supply grid and the base layers included, is release
1.3's shape for shape.

================  ======================================================
Masks             Change
================  ======================================================
Metal2 to Metal5  wires of the 25 changed nets
Via1 to Via4      vias of those nets, a Via1 on each new pin connection
Metal1            the Metal1 enclosures of the new Via1s on the pins
================  ======================================================

The LEF holds the same 249 pins, each byte for byte release 1.3's, with the
same outline and obstructions. Only the order of the pin blocks differs: the
supply pins come first. The netlists hold the ten used spares joined into the
logic, and two tie-low cells of cluster 20 whose outputs the ECO left
open. The timing models differ from release 1.3's by the
paths of the change.

16.2 Registers
--------------

The table gives the register changes against release 1.3.

============  ===================  ==========================================
Item          Release 1.3          Release 1.4
============  ===================  ==========================================
ID            0x4C43_0201          0x4C43_0301
STATUS [17]   reads 0              CLIPPED, set by a saturated sample, held
                                   until cleared, 0 after ``rst_n``
CTRL [2]      ignored              CLIP_CLEAR, write 1 clears CLIPPED
============  ===================  ==========================================

16.3 Timing, clocks, power and IR drop
--------------------------------------

The table gives sign-off's worst slacks of release 1.4. They are release
1.3's except the ``shift`` setup at slow, where the STATUS offset's decoder
drives the new branch (specification, section 14.5).

========  ====================  ====================
Corner    ``func`` setup/hold   ``shift`` setup/hold
========  ====================  ====================
slow      +0.198 / +0.155 ns    +2.329 / +0.155 ns
typical   +1.803 / +0.109 ns    +4.647 / +0.109 ns
fast      +2.652 / +0.069 ns    +5.973 / +0.069 ns
========  ====================  ====================

The clock tree is release 1.3's with CLIPPED on a leaf of the register
file's gate: insertion and skew 2.567 / 0.481 ns at slow, 1.659 / 0.314 ns
at typical and 1.161 / 0.246 ns at fast, the port registers' mean arrival
2.132 ns at slow, and the clock-pin slew 76.8 ps, all as in release 1.3.
The power on the release 1.4 bench is 20.84 mW at sign-off, with idle and
half-load shares of 8.13% and 54.14% of 18.96 mW, and the static IR drop is
0.038%, as in release 1.3.
