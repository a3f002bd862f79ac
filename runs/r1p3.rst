===========
Release 1.3
===========

1 Way and trials
================

Release 1.3 adds spare clusters and decap cells to the routed release 1.2
database (specification, section 13). Two trials ran ``flow/spares.tcl``
before the way was chosen. S1 ran it on release 1.2's placed database
(``build/r1p2/scan.odb``, the one that CI builds) with no routing, in 10 s:
it placed the 60 clusters, none from the coverage pass, the farthest
standard cell 185.8 um from a cluster, and 55,019 decap cells, and
``check_placement`` passed. S2 ran it on the routed release 1.2 database
(``build/r1p2/final.odb``) with the routing, on eight threads. It placed
the 60 clusters and 50,755 decap cells, routed the 240 tie nets and ended
with no routing or antenna violation in about ten minutes.

The router's first pass left 1,060 violations, which the next passes
cleared:

=========  ==========  ==============================================
Iteration  Violations  Kinds
=========  ==========  ==============================================
0          1,060       754 Metal2 shorts, 183 Metal2 spacing, 59 Metal3
                       shorts, 56 rechecks, 8 via shorts
1          1,043
2          1,124
3          10
4          0
=========  ==========  ==============================================

No short or spacing violation lay on Metal1, where the decap cells have
their shapes; the router marked two places there to check again. An ECO
that lays out release 1.2's flow again was the other way open (section
13.1). S2 met every step of the ECO way within the time of one detailed
route pass, so the ECO was kept and the other way was not tried.

2 Defects found on the way
==========================

S1's first floorplan check with ``SPARES=1`` left out no spare flip-flop
(``4480 of 4540 scan flops on a chain, 0 spare flops left out``). The
insertion had tied only inputs of signal type SIGNAL, and the flip-flop's
``CLK`` is of type CLOCK, so it was left open. The insertion now ties inputs
of both types, and the check then left out exactly the 60 spares. S2, begun
before the fix, was stopped and run again.

The first build in ``build/r1p3`` (S3, on 14 threads) named each tie cell as its tie net,
``spare_<cluster>_tie_<index>``. Verilog keeps instances and nets in one
name space, so Icarus Verilog rejected the final netlist in the scan-shift
and four-state checks (``'spare_0_tie_0' has already been declared in this
scope``), and the extracted parasitics left the 240 tie nets partly
unannotated, which failed the clock-tree check's ``parasitics`` target. The
tie cells are now ``spare_<cluster>_tielo_<index>``.

3 Sign-off of S4 and the review
===============================

S4 built ``build/r1p3`` again with the tie cells renamed: the ECO stage took
284 s on 14 threads, with the router's counts of S2 (1,060 violations after
the first pass, none after the fourth). Its sign-off ran in ``func`` and
``shift`` at every corner with the kit's main and extra DRC rules, and
failed one check:

.. code-block:: text

   FAIL  frozen       5 of 6 items passed, 181 s
           fail clock_tree: 60 changes: spare_0_sdfrbpq_1_0 (added), spare_10_sdfrbpq_1_0 (added), ...
   SIGNOFF FAIL lazurite_1p3 (not signed off): 29 passed; failed: frozen, record

The clock-tree item counts every added flip-flop, and the spare flip-flops
are added on no tree. ``signoff/lazurite_1p3.toml`` now excepts them by
the names that the check printed (``spare_*_sdfrbpq_1_*``), and ``signoff
run --only frozen`` on S4 then passed (``clock_tree: frozen.except allows 60
changes``). Every other check passed, and every own check of release 1.3
passed with its fault case.

The review of specification section 13 on S4's database (design review rows
Z6 to Z17) found three faults that the layout had to answer. The 10-site
reserve held no ``sg13g2_buf_8`` in most gaps (Z9), a cluster's cells lay
up to 108.5 um from its centre, so that 34 cells were more than 200 um from
every spare flip-flop (Z13), and a cluster had no constant 1 for an unused
NAND2 input (Z14). ``flow/spares.tcl`` now places each cluster whole within
25 um by 12 um of its point, measures the reach to the nearest spare of
each kind and adds clusters until every cell is within 200 um, and
``flow/r1p3/config.tcl`` adds an ``sg13g2_tiehi`` to each cluster and keeps
13 sites of plain filler at each gap. The checks that leave out spare
flip-flops now also ask that the output is unloaded (Z10).

==============================  ==============  ==============
Figure                          S4              S5
==============================  ==============  ==============
Clusters                        60              63
Spare cells                     840             945
Farthest cell from a spare      223.1 um        199.0 um
of each kind                    (flip-flop)     (flip-flop)
Decap cells                     50,755          47,253
Decap share of the free rows    67.1%           62.9%
Plain runs of 13 sites, west    4               498
==============================  ==============  ==============

S5 is the layout of commit ``6030db9``, built in ``build/r1p3`` on 14
threads from release 1.2's database: the ECO stage took 557 s beside the
first hour of run F10, and the router left 1,147 violations after its
first pass and none after its fourth.

S5's sign-off ran in ``func`` and ``shift`` at every corner, with the kit's
main and extra DRC rules, and failed only ``record``, since
``runs/signoff.csv`` had no row for release 1.3 yet:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 247 s
           note: clock_tree: frozen.except allows 63 changes
   PASS  drc          3 of 3 items passed, 4128 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL lazurite_1p3 (not signed off): 30 passed; failed: record

Every own check of release 1.3 passed on S5 with its fault case, and the
LEF of ``make r1p3-views`` is release 1.2's byte for byte (``cmp``). Its
drc ran beside the first hour of F10, which made it slow.

4 Decap cells and Metal1
========================

``flow/droute.tcl`` placed plain fill only, for the stated reason that decap
cells can break Metal1 spacing. Release 1.3's ECO is the run that tests it:
the decap cells go into release 1.2's rows LOCKED, before the ECO's detailed
routing, and stay through its antenna rounds, filler placement and final
stage. In S5 and again in run F11, which built the same final database
(same SHA-256 of the final DEF), the router's first pass counted 1,147
violations, with no short or spacing violation on Metal1 (two places
marked to check again), and its fourth none. The final database holds all 47,253 decap
cells (44,638 ``sg13g2_decap_8`` and 2,615 ``sg13g2_decap_4``), every one
LOCKED (``make r1p3-own-checks``, ``spares-check``). Sign-off's drc on the GDS
streamed from that database ran the kit's main and extra rules, whose
reports hold the Metal1 rules M1.a, M1.b, M1.c, M1.c1, M1.d, M1.e, M1.f,
M1.g and M1.i, with no marker in any report (``make drc-markers``: 9
reports, 0 markers). Decap cells placed before detailed routing are clean,
and the comment in ``flow/droute.tcl`` says so. Releases 1.0 to 1.2 keep
plain fill, since their layouts stay as they are.

5 Run of record
===============

Run F11 (runs/releases.rst, section 5) built release 1.3 again from an empty
build folder at commit ``abb8a1e``, beside the other four releases. Its final
DEF and database have the SHA-256 of S5's, its sign-off ended ``SIGNOFF PASS
lazurite_1p3: 30 passed`` and gave S5's figures, and every own check passed.
``runs/r1p3_spares.png`` and ``runs/r1p3_layout.png`` show F11's database and
GDS (``make r1p3-picture``).
