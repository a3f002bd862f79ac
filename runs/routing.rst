=======================
Routing and routing ECO
=======================

1 Global routing (G1, G2)
=========================

``flow/groute.tcl`` routes on Metal2 to TopMetal1 with layer adjustments of
0.40, 0.30, 0.10 and 0.10 on Metal2 to Metal5, then repairs slew, setup and
hold on global-route estimates, repairs antennas with diodes and repairs slew
and setup once more. Both runs ended with no overflow (Metal2 33%, Metal3 38%,
Metal4 10%, Metal5 9% and TopMetal1 1.4% of their capacity in G2).

G1 (commit ``d726187``) left -0.304 ns of setup slack, -2.7 ns TNS and six
write-data inputs of ``u_buf1`` to ``u_buf3`` at up to 2.26 ns of slew against
their 0.6 ns limit. The paths showed the cause: ``repair_design`` splits long
nets with ``sg13g2_buf_1`` fanout buffers, which no later setup pass resizes,
and the one pass that strengthened the drivers of macro inputs ran before the
last repair had added such buffers. G2 moves that pass into
``strengthen_drivers`` (``flow/procs.tcl``), which also turns every
``sg13g2_buf_1`` or ``_2`` with an output slew over 0.8 ns into
``sg13g2_buf_4``, and runs it before hold repair and again after the last
repair. G2 strengthened 7 macro-input drivers and 68 buffers, and ended at
-0.210 ns (TNS -0.381 ns) and -0.065 ns of hold, on estimates, with no slew
violation left.

The worst G2 path is the carry chain of ``g_lane[0].u_combiner_lane`` from
``stage3_pair`` to ``stage4_word`` (28 cells, 8.06 ns), launched 0.37 ns later
than it is captured.

2 Detailed routing (D2)
=======================

``flow/droute.tcl`` places plain filler cells, routes with
``detailed_route`` and then checks antennas, with up to three rounds of
diode repair. D2 took 906 s on 14 threads and ended with no router violation
and no antenna violation, so no repair round ran.

3 Sign-off on the routed database before any ECO (S0)
=====================================================

A sign-off run on the database of D2 (``final.tcl`` and ``stream.py`` run by
hand on ``route.odb``, at the flow of the working tree after ``3fb7f18``)
found the layout clean and the timing short:

* routing, DRC (main rules) and LVS passed, and the clock tree passed the
  ``clocks`` check (138.7 ps of clock-pin slew at typical, 0.45 ns of port
  register spread at slow);
* setup at slow was -1.731 ns on the motion estimator's product path
  (``g_lane[0].q1[14]`` to ``product_real[52]``, with 1.83 ns in one
  ``sg13g2_buf_1`` fanout buffer), hold at fast -0.147 ns;
* 25 pins broke Liberty's slew limit and 10 the 300 fF capacitance limit at
  the slow corner;
* ``gatesim``, ``power`` and ``ir`` could not run, because
  ``splitnets -ports`` in synthesis had split the bused ports, which the final
  netlist then lacked;
* ``rtl`` found 242 registers whose next state differs from the RTL. Synthesis
  had paired the eight 41-bit words of ``u_solver.word`` into four 82-bit rows,
  so that the netlist's ``word[1][0]`` held the RTL's ``word[2][0]`` and so on.

The global-route estimates had read -0.210 ns where sign-off read -1.731 ns:
sign-off extracts the layout and takes the slow corner's capacitance 1.12
times the nominal. The flow now does the same (``write_corner_spefs`` in
``flow/procs.tcl``), synthesis keeps the bused ports and maps register arrays
word by word before it shares memories, and an ECO stage repairs on the
extracted corners.

G3 and D3 repeat G2 and D2 on the new netlist. G3 strengthened 5 macro-input
drivers and 58 buffers and ended at -0.333 ns (TNS -0.964 ns) and +0.002 ns
of hold on estimates, with 2 overflows on Metal5 that the detailed router
cleared. D3 took 1,118 s on 14 threads, including one round of diode repair
for 2 nets, and ended with no router and no antenna violation.

4 Routing ECO
=============

The S0 paths show why estimates miss here. The worst one,
``u_motion_estimator.g_lane[0].q1[15]`` to ``product_real[53]``, runs from
channel C2 to the east end of the macro column, under ``u_buf3`` and back
into C2. Its 2-pin net from ``place15789`` to ``product_real[53]`` has 400 um
of half-perimeter but 1,089 ohm and 0.227 pF once routed (0.152 pF of it
coupling), about four times what the placement estimate gives; one
``sg13g2_xnor2_1`` on such a net takes 1.53 ns. The placer put 424 of the
motion estimator's registers under the macro column and 72 in C2, where
section 8.2 of the specification plans the register file, the bridge and the
synchronizers under the column and the estimator east of it.

Two earlier versions of the ECO, each planned as two rounds, made setup
worse once their changes were routed; their databases were kept in
``build/`` only:

* E1 repaired on the extracted corners alone, so every new or changed net
  counted no wire at all. Its first round ended at -1.213 ns before routing
  and read -1.896 ns (TNS -46.4 ns) once routed and extracted, against the
  -1.603 ns (TNS -23.8 ns) it started from.
* E2 gave new and changed nets global-route estimates, left buffer removal
  out of setup repair and ran ``repair_design`` once more after it. Its first
  round ended at -1.143 ns before routing and read -2.042 ns (TNS -45.5 ns)
  routed: the last ``repair_design`` had added ``sg13g2_buf_1`` fanout
  buffers that took about 1 ns each on their routed loads. Its second round
  stopped in ``repair_design`` (RSZ-0074, a stored global route that no
  longer reaches all pins of a net that the first round had changed).

``flow/eco.tcl`` therefore runs one round. New and changed nets take
global-route estimates (``estimate_parasitics -global_routing`` before the
SPEF files are read), setup repair leaves buffer removal out, the fanout
buffers are strengthened after the last ``repair_design``, and the rest is as
before: 20% slew and capacitance margins, 0.05 ns setup and hold margins,
every unchanged cell locked during legalization, the wires of each net whose
pins changed removed, and routing with antenna repair.

E3 is that ECO on the database of D3. It added 26 buffers in
``repair_design``, resized 85 cells and added 35 buffers in setup repair
(-1.185 ns with the margin, before routing), strengthened 11 macro-input
drivers and 50 buffers, and added 15 hold buffers; 510 nets were routed again
in 820 s, with one round of diode repair for 8 nets, to no router and no
antenna violation. Extracted as sign-off does, it reads -1.282 ns of setup
(TNS -19.2 ns) and +0.026 ns of hold, with two macro inputs over their slew
limit; sign-off (F1, runs/signoff.rst) reads -1.093 ns.

5 Open: the motion estimator and the clock delay stages
=======================================================

No ECO closes the remaining setup miss, which comes from placement: the
estimator's product paths run between channel C2 and the area under the macro
column. Two placement trials, judged at global route in a scratch build:

* a region for the estimator's registers east of the column stopped global
  placement (GPL-0305, divergence); OpenROAD's global placement is known to
  handle regions poorly;
* a soft blockage under the macro column moved the estimator's registers
  into the west strip (172) and the channels (158) as well as east (411), and
  global route read -0.362 ns (TNS -2.443 ns) against G3's -0.333 ns, so it
  was not taken further.

The clock check misses at the slow corner for the same reason in the clock
tree: 104 line-buffer registers in the channels arrive after 2.7 ns, all
behind 24 of the ``clkdelay_*`` stages that ``flow/cts.tcl`` adds to leaves
that are early on placement parasitics. Removing those stages in the ECO
failed in three ways: ``remove_buffers`` stopped on the changed clock net
(GRT-0703), removing them by hand after global routing had started left the
estimator inconsistent (EST-0104), and removing them before it, with their
guides cleared, left no global route to estimate from (EST-0005). The stages
need to be chosen on routed estimates, in the clock-tree or global-route
stage.

Global-route estimates do show it: on the database of G3 the 104 late sinks
arrive at 2.64 to 2.77 ns at the slow corner, the latest of all 4,161, within
0.1 ns of their routed arrivals (median difference -0.03 ns). Trial G4 (a
scratch build, not kept) therefore removed the stages in a session of its own
between the clock tree and global routing: every ``clkdelay_*`` stage with a
sink that arrives after 2.55 ns on global-route estimates (43 stages). Global
routing then read -0.910 ns of setup (TNS -10.4 ns) and -0.254 ns of hold,
against G3's -0.333 ns and +0.002 ns: the recovery path from the ``clk``
reset synchronizer and the motion estimator's product paths both lost, since
their capture registers now arrive earlier. Removing the stages alone is no
fix; the tree needs its stages chosen with the paths they affect.
