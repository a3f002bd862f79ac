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

No violation lay on Metal1, where the decap cells have their shapes. An ECO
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

The first build in ``build/r1p3`` (S3) named each tie cell as its tie net,
``spare_<cluster>_tie_<index>``. Verilog keeps instances and nets in one
name space, so Icarus Verilog rejected the final netlist in the scan-shift
and four-state checks (``'spare_0_tie_0' has already been declared in this
scope``), and the extracted parasitics left the 240 tie nets partly
unannotated, which failed the clock-tree check's ``parasitics`` target. The
tie cells are now ``spare_<cluster>_tielo_<index>``.
