========
Releases
========

1 Release 1.0
=============

Release 1.0 is the design and flow of commit ``dd80634``, which run F6
built. Run F6 was one ``make -k signoff RECORD=--record`` in a fresh clone
with an empty build folder, on 14 threads. It ended ``SIGNOFF PASS`` in the
``func`` and ``shift`` modes at the slow, typical and fast corners with
nothing pending, every own check passed with its fault case, and
``signoff run --release`` on the same build ended ``SIGNOFF PASS`` (30
checks passed). Run F7 rebuilt release 1.0 from an empty build folder at
``44e195f`` and gave the same verdict and the same figures (runs/signoff.rst).
The RTL was frozen at ``be1146c`` and changed after the freeze for the
reasons given in the specification, section 1. The outline is frozen in the
specification, section 8.1.

2 Release 1.1
=============

Release 1.1 is the design and flow of commit ``44e195f``, which run F7
built. It adds the SATCNT register (offset 0x014), the count of output
samples whose rounded sum was saturated, and sets the ID register's RELEASE
field to 0x02 (interface specification, section 8; specification, section
10). Nothing changes at the ports, and the latency and rate are those of
release 1.0. The ECO starts from the routed release 1.0 database and
sign-off's extraction of it, copies the changed registers' cones from the
synthesis of the changed RTL, removes the cells that no longer drive
anything, places only the new cells with every released cell held, puts the
new flip-flops into the scan chains and onto leaves of the existing clock
trees, and routes the changed nets again (runs/eco.rst).

Release 1.1 is **signed off**. Run F7 was one ``make -k signoff
RECORD=--record`` in a fresh clone at commit ``44e195f`` with an empty build
folder, on 14 threads, in 76 minutes. It rebuilt release 1.0 and signed it
off, built the ECO on that database, signed it off with its own
configuration ``signoff/lazurite_eco.toml`` (``SIGNOFF PASS lazurite_eco: 30
passed``, in ``func`` and ``shift`` at every corner, with nothing pending),
and ran every own check on both layouts with its fault case. ``make
eco-release`` on the same build then ended ``SIGNOFF PASS lazurite_eco: 31
passed``. The commits after ``44e195f`` change records and documents only, and CI
(``.ci/run``) passed on them in a fresh clone with an empty HOME (333 s at
``93da35e``).

Closed:

* Sign-off: ``SIGNOFF PASS`` of both configurations in run F7,
  ``signoff/lazurite.toml`` (release 1.0) and ``signoff/lazurite_eco.toml``
  (release 1.1), in the ``func`` and ``shift`` modes at the slow, typical and
  fast corners, with an empty ``signoff/pending``.
* Own checks of F7 on both layouts, each seen to fail on its fault case:
  scan shift through all eight chains, the four-state reset check, the
  outline, the clock tree at every corner, the power ratios and the hand-off
  views; the SRAM port check on the release 1.0 RTL.
* The ECO (runs/eco.rst): the patch from the two synthesized netlists, the
  ``[frozen]`` table against the release 1.0 database (ports, pins, pin
  order, outline, placement and clock tree, with the 109 removed cells and
  the 17 added flip-flops listed by name), and goals on the cells added,
  removed and moved and the nets rerouted, derived before the run in the
  specification, section 10.4.
* The hand-off views' SDC files stand alone, one per mode and corner, and
  ``make views-check`` fails on one that sources another file.
* Specification (sections 1 to 10), interface specification (sections 1 to
  8), design review (rows R1 to U9, with the measured rows of section 2 from
  F6 and F7) and integration datasheet in ``doc/``; bit-exact reference model
  in ``model/``.
* Testbench of eleven runs for release 1.0 and twelve for release 1.1 (the
  run ``satcnt``), passing on the RTL and on the synthesized and final
  netlists.

Open:

* Mutant 98 (``u_buf1`` read enable during pulse-1 writes) still survives
  sign-off's ``mutants`` check in both releases, because the bench cannot look
  inside the design and the extra read reaches no output. ``make sram-access``
  checks the SRAM port usage on the release 1.0 RTL and fails on the RTL with
  that mutant. It is not run on the release 1.1 RTL, whose line buffer is
  unchanged.
* The release 1.1 bench runs at ``LANES`` = 1 only, so two saturated samples
  in one cycle (``LANES`` = 2) are not covered by a test.
* No metal or active density fill is drawn and the kit's density rules are
  not run on the block, and the kit's extra DRC rules are left out, as the
  release run leaves them out at this size. Both belong to the chip.
* 40,278 (release 1.0) and 40,378 (release 1.1) synthesized cells against the
  requirements' estimate of about 33,000 (specification, section 3.1).
  Nothing was cut.
* Sign-off's power check counts the SRAMs at 2.6 mW from ``report_power``;
  ``make power-ratios`` estimates them at about 8 mW from access counts
  (doc/integration.rst, section 8).
* The ECO selects the endpoints to patch by random simulation of both
  netlists, which proves nothing by itself; sign-off's ``equiv`` proves the
  patched netlist against the synthesis of release 1.1.

3 Release 2.0
=============

Release 2.0 is the design and flow of commit ``e004684``, which run F8
built. It is release 1.1's function, RTL and bench, as ``make eco-source``
builds them, laid out anew from the release 1.1 synthesis in a die of
1,814.40 × 1,209.60 um (2.19 mm², 1.5:1) instead of 2,001.60 × 1,334.34 um
(specification, section 11). The five macros, the lane count and every
target are unchanged, and every pin keeps its release 1.1 edge, layer and
order. The floorplan keeps release 1.0's column and channels, narrows the
ingress strip to 48 um, opens 420 um of the area under the column to the
CORDIC and the bus interface, and keeps ``u_buf1`` and ``u_buf2`` one row
apart, since their abutment breaks two of the kit's rules inside the macros
(runs/fulldeck.rst). Trials K1 to K8 chose these settings (runs/compact.rst).

Run F8 was one ``make -k signoff RECORD=--record`` in a fresh clone at
commit ``e004684`` with an empty build folder, on 14 threads, in
115 minutes. It rebuilt release 1.0 and release 1.1 as in F7 and
release 2.0 beside them, on 14 threads. It ended:

.. code-block:: text

   SIGNOFF PASS lazurite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lazurite_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lazurite_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   releases 1.0 and 1.1: exit 0, release 2.0 sign-off: exit 0, own checks: exit 2

Release 1.0 and release 1.1 gave every figure of F7 again (``runs/signoff.csv``
kept their rows), and every own check passed on both with its fault case.
Release 2.0's sign-off ran the kit's main and extra DRC rules in ``func`` and
``shift`` at every corner with nothing pending. Its own checks passed: scan
shift through all eight chains, the four-state reset check, the clock tree at
every corner, the outline, the power ratios on the release 1.1 bench, the
views, the pin order against release 1.1 and the kit's DRC reports with no
marker. Each fault case failed as it must, but the one of ``make
drc-markers`` failed with ``FAIL  M2.b  1 markers, u_buf1``, while the
Makefile expected the line to name both macros, as it does on release 1.0's
layout. Commit ``55949f2`` changes only that expected line, and ``make -k
compact-own-checks`` on the same build at ``55949f2`` then passed with every
fault case (run F8a). ``signoff run --release`` of release 2.0 on the same
build ended ``SIGNOFF PASS lazurite_compact: 30 passed``. That run leaves the
extra DRC rules out, as ``signoff`` does at release for a design of over
10,000 cells, so the extra rules count from F8's own sign-off.

A further clean run at ``a221e1c``, the last commit of release 2.0's
records, was reported as one ``make -k signoff RECORD=--record`` in a fresh
clone with an empty build folder on 14 threads, in 109 minutes. It ended
``releases 1.0 and 1.1: exit 0, release 2.0 sign-off: exit 0, own checks:
exit 0``, with ``SIGNOFF PASS lazurite: 29 passed``, ``SIGNOFF PASS
lazurite_eco: 30 passed`` and ``SIGNOFF PASS lazurite_compact: 29 passed``,
every fault case failing as it must (``drc-markers-fault`` with ``FAIL  M2.b
1 markers, u_buf1``) and ``runs/signoff.csv`` written back unchanged. Its
build folder and logs are not on this machine, so these lines are as
reported and were not read here. Run F9 (section 4) rebuilt release 2.0
again from a clean checkout at its final commit, with the other releases.

Open for release 2.0: the hold margin of +0.027 ns at fast on ``bf_data[48]``
is met but small, and the items listed for all releases in the README.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed at ``e004684``
in 523 s and at the records commit ``7ccfcb7`` in 586 s.

4 Release 1.2
=============

Release 1.2 is the design and flow of commit ``dddd7ca``, which run F9
built. It is release 1.1's function, RTL and bench, as ``make eco-source``
builds them, laid out anew from the release 1.1 synthesis in release 1.0's
outline (specification, section 12). Every pin keeps release 1.1's edge,
layer, place and size, and ``u_buf2``, channel C2 and ``u_buf3`` lie one row
(3.78 um) lower, so that ``u_buf1`` and ``u_buf2`` no longer abut. Trials M1
to M3 chose the settings (runs/r1p2.rst): an ingress band of 150 um, a
clock-tree padding floor of 2.35 ns and a capacitance ECO at the end of the
ECO stage.

Run F9 was one ``make -k signoff RECORD=--record`` in a fresh clone at
commit ``dddd7ca`` with an empty build folder, on 14 threads, in
109 minutes (07:25 to 09:14 UTC). It built all four releases
and signed them off. It ended:

.. code-block:: text

   SIGNOFF PASS lazurite: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lazurite_compact: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lazurite_1p2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS lazurite_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   layouts 1.0 and 1.1: exit 0, releases 1.0 and 1.1: exit 0, release 2.0 sign-off: exit 0,
   release 2.0 own checks: exit 0, release 1.2 sign-off: exit 0, release 1.2 own checks: exit 0, 109 minutes

Every sign-off ran in ``func`` and ``shift`` at every corner with nothing
pending, releases 2.0 and 1.2 with the kit's main and extra DRC rules. Every
own check passed on all four releases, each fault case failed as it must
(``runs/f9_signoff.txt``), and make ended with exit 0. Releases 1.0, 1.1 and
2.0 gave F8's figures again, and ``runs/signoff.csv`` kept their rows.
Release 1.2's final DEF is identical to that of trial M3 (same SHA-256), and
its sign-off and own checks gave M3's figures.

The clone lay outside the project's usual folder, where ``signoff`` finds no
lock to compare, so ``lock`` was not applicable in F9. ``signoff lock`` in
the project at the same files found none of the 58 locked files missing or
changed, and ``signoff run --only lock`` passed for all four configurations.

``signoff run --release`` of release 1.2 on F9's build ended ``SIGNOFF PASS
lazurite_1p2: 30 passed`` (``lock`` not applicable in the clone). It leaves
the extra DRC rules out, as ``signoff`` does at release for a design of over
10,000 cells, so the extra rules count from F9's own sign-off. On M3's build
it had ended ``SIGNOFF PASS lazurite_1p2: 31 passed``.

The three lanes of ``make signoff`` (README) ran the three layouts side by
side: release 1.2's took 58 minutes to its GDS, with the three detailed
routes overlapping. The sign-offs and own checks of releases 1.0 and 1.1
followed in the first lane and ended last.

A clean run of release 1.2 at its final commit ``ee08df8`` was reported as
one ``make -k signoff RECORD=--record`` in a fresh clone with an empty build
folder and the lock beside it, on 14 threads, in 147 minutes. It ended
``layouts 1.0 and 1.1: exit 0, releases 1.0 and 1.1: exit 0, release 2.0
sign-off: exit 0, release 2.0 own checks: exit 0, release 1.2 sign-off: exit
0, release 1.2 own checks: exit 0``, with ``SIGNOFF PASS lazurite: 29
passed``, ``SIGNOFF PASS lazurite_eco: 30 passed``, ``SIGNOFF PASS
lazurite_compact: 29 passed`` and ``SIGNOFF PASS lazurite_1p2: 30 passed``.
``lock`` passed in all four, every own check passed and every fault case
failed as it must, ``make drc-markers`` read 9 reports and 0 markers on
releases 2.0 and 1.2, and ``runs/signoff.csv`` was written back unchanged.
Release 1.2 gave F9's figures: setup +0.220 ns at slow, hold +0.068 ns at
fast, clock tree 2.566 / 0.480 ns at slow and IR drop 0.040%. The load
average stayed between 22 and 36 on 15 cores while the three layouts were
built. Its build folder and logs are not on this machine, so these lines
are as reported and were not read here. It is the clean run of release 1.2
at its final commit, and with it ``lock`` has passed in a record run of
release 1.2.

Open for release 1.2: the items listed for all releases in the README. Its
hold margin at fast is +0.068 ns, on ``bf_line[0]`` into the ingress.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed at ``374bb5a``
in 884 s, at ``dddd7ca``, the design commit of F9, in 1,092 s, beside F9,
and at the records commit ``e3c6509`` in 655 s.


5 Release 1.3
=============

Release 1.3 is the design and flow of commit ``6030db9``, which run F11
built. It is release 1.2 with 63 spare clusters and 47,253 decap cells in
its free rows, added by an ECO on the routed release 1.2 database
(specification, section 13). Every pin, the outline, every macro and every
release 1.2 cell keep release 1.2's places, and the clock tree is release
1.2's. Trials S1 to S5 chose the way and the settings (runs/r1p3.rst).

Run F10 was one ``make -k signoff RECORD=--record`` at commit ``6030db9``
in a fresh clone with an empty build folder, on 14 threads, from 14:06 UTC.
CI (2,400 s) and the sign-off and own checks of trial S5 ran beside its
layouts, and a ``--release`` sign-off of S5 and a DRC run (X3) beside its
sign-offs. Its layouts reached their GDS, release 1.2 in 87 minutes with
the final DEF of F9 (same SHA-256) and release 1.3 with the final DEF and
database of S5. Release 2.0's sign-off ended ``SIGNOFF PASS
lazurite_compact: 29 passed``. At about 16:00 the kernel ran out of memory
and killed the sign-offs of releases 1.0, 1.2 and 1.3 (their main processes
held 4.8 to 6.0 GB each), with four sign-offs of the run and two more beside
it in the machine's 48 GB:

.. code-block:: text

   make[1]: *** [Makefile:621: relaid-signoff-run] Killed
   make[1]: *** [Makefile:621: relaid-signoff-run] Killed
   make[1]: *** [Makefile:479: signoff-run] Killed

F10 was stopped at 16:12 and is no record. Commit ``abb8a1e`` makes
release 1.3's sign-off wait for release 1.2's, so that at most three
sign-offs of the run overlap, and changes nothing else that a release
builds.

Run F11 was one ``make -k signoff RECORD=--record`` at commit ``abb8a1e`` in
a fresh clone with an empty build folder and the lock beside it, on 14
threads, from 16:13 UTC. CI (1,922 s), the end of a ``--release`` sign-off
of S5 and the low-priority DRC run X3 ran beside its layouts. Its sign-offs
ended:

.. code-block:: text

   SIGNOFF PASS lazurite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lazurite_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lazurite_1p2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS lazurite_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS lazurite_1p3: 30 passed; not applicable: rebuilt, levels, faults, record

Every sign-off ran in ``func`` and ``shift`` at every corner with nothing
pending, releases 2.0, 1.2 and 1.3 with the kit's main and extra DRC rules,
and ``lock`` passed in all five. Releases 1.0 to 1.2 gave F9's figures
again: ``runs/signoff.csv`` kept their rows and gained release 1.3's, and
release 1.2's final DEF has F9's SHA-256. Release 1.3's final DEF and
database are those of trial S5 (same SHA-256).

Every own check passed on all five releases, and each fault case failed as
it must (``runs/f11_signoff.txt``). On release 1.3 the clock-tree check and
scan shift left out the 63 spare flip-flops, the spare check passed its ten
targets, the macro places matched release 1.2's, and ``make drc-markers``
read 9 reports and 0 markers, as on releases 2.0 and 1.2. make ended, with
exit 0:

.. code-block:: text

   layouts 1.0 and 1.1: exit 0, releases 1.0 and 1.1: exit 0, release 2.0 sign-off: exit 0,
   release 2.0 own checks: exit 0, release 1.2 sign-off: exit 0, release 1.2 own checks: exit 0,
   release 1.3 sign-off: exit 0, release 1.3 own checks: exit 0, 136 minutes

The run took 137.5 minutes from 16:13:41 to 18:31:13 UTC (make's own count
rounds down). ``signoff run --release`` of release 1.3 on F11's build ended
``SIGNOFF PASS lazurite_1p3: 31 passed``; it leaves the extra DRC rules out,
as ``signoff`` does at release for a design of over 10,000 cells, so the
extra rules count from F11's own sign-off.

Open for release 1.3: the items listed for all releases in the README, and
the spare items of design review section 5 (Z6, Z7, Z10, Z11).

A clean run of release 1.3 at its final commit was reported afterwards, as
a new user would make it: one ``make -k signoff RECORD=--record`` at
``925a202`` in a fresh clone with an empty build folder and the lock beside
it, on 14 threads. It took 124 minutes (make printed 123) and ended with
every part at exit 0, ``SIGNOFF PASS`` for lazurite (29), lazurite_eco
(30), lazurite_compact (29), lazurite_1p2 (30) and lazurite_1p3 (30),
``lock`` passing in all five, every own check passing and every fault case
failing as it must, ``make drc-markers`` reading 9 reports and 0 markers on
release 1.3, and ``runs/signoff.csv`` written back unchanged. Release 1.3
gave F11's figures (setup at slow +0.198 ns, hold +0.155 / +0.109 / +0.069
ns, clock tree 2.567 / 0.481 ns at slow and 1.161 / 0.246 ns at fast, IR
drop 0.038%, 63 clusters and 945 spare cells with the farthest cell 199.0
um from a spare flip-flop, 47,253 decap cells, ``cells_moved`` 0). The load
average reached about 40 on 15 cores while the layouts were built. Its logs
are not on this machine, so the run is recorded here as reported (run F12
in runs/runs.rst).

6 Release 1.4
=============

Release 1.4 is the design and flow of commit ``2979ae9``, which run F13
built. It is release 1.3 with the clipping flag and release 0x03, joined
from ten spare cells of cluster 20 by metal only (specification, section
14). Every cell of release 1.3, fill and decap included, keeps its master,
place and orientation, and only Metal1 to Metal5 and Via1 to Via4 differ.
Trials N1 to N6 chose the connections and fixed the routing session
(runs/r1p4.rst).

Run F13 was one ``make -k signoff RECORD=--record`` at commit ``2979ae9``
in a fresh clone with an empty build folder and the lock beside it, on 14
threads, from 23:13:31 UTC. CI ran beside it at low priority (3,684 s, from
23:32 to 00:33). Release 1.4's layout reproduced trial N6: its final DEF
equals N6's and N4's, and the router's count by iteration was again 122,
25, 17 and 0. Its sign-offs ended:

.. code-block:: text

   SIGNOFF PASS lazurite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lazurite_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lazurite_1p2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS lazurite_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS lazurite_1p3: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS lazurite_1p4: 30 passed; not applicable: rebuilt, levels, faults, record

Every sign-off ran in ``func`` and ``shift`` at every corner with nothing
pending, releases 2.0, 1.2, 1.3 and 1.4 with the kit's main and extra DRC
rules, and ``lock`` passed in all six. ``runs/signoff.csv`` was written back
unchanged, so releases 1.0 to 1.3 gave F11's figures again and release 1.4
trial N4's. Release 1.4's ``frozen`` check held ports, pins, pin order,
outline, base layers and TopVia1 to TopMetal2 with 0 changes.

Every own check passed on all six releases, and each fault case failed as
it must (``runs/f13_signoff.txt``). On release 1.4 the clock-tree check and
scan shift counted CLIPPED's flip-flop as a register and left out the 62
unused spare flip-flops. The spare check found the ten listed spares in
use and joined as ``flow/r1p4/connections.tcl`` says, every other spare as
in release 1.3, the farthest cell 266.88 um from an unused spare flip-flop
and every decap cell LOCKED. The chain check on the final database found
the ``clk`` chains at 633 and 632 flip-flops, and ``gds-layers`` found 9
differing layers, Metal1 to Metal5 and Via1 to Via4, all allowed. ``make
drc-markers`` read 9 reports and 0 markers on release 1.4, as on releases
2.0, 1.2 and 1.3. make ended, with exit 0:

.. code-block:: text

   layouts 1.0 and 1.1: exit 0, releases 1.0 and 1.1: exit 0, release 2.0 sign-off: exit 0,
   release 2.0 own checks: exit 0, release 1.2 sign-off: exit 0, release 1.2 own checks: exit 0,
   release 1.3 sign-off: exit 0, release 1.3 own checks: exit 0, release 1.4 layout: exit 0,
   release 1.4 sign-off: exit 0, release 1.4 own checks: exit 0, 166 minutes

The run took 167.0 minutes from 23:13:31 to 02:00:32 UTC (make's own count
rounds down). Release 1.2 reached its GDS in 55 minutes, release 1.3 in 64
and release 1.4 in 91; release 1.4's sign-off began at 01:11, once release
1.3's had ended. The load average reached about 50 on 15 cores while CI and
the own checks of trial N6 ran beside the layouts. ``signoff run
--release`` of release 1.4 on F13's build ended ``SIGNOFF PASS
lazurite_1p4: 31 passed``; it leaves the extra DRC rules out, as
``signoff`` does at release for a design of over 10,000 cells, so the extra
rules count from F13's own sign-off.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed at ``1b51abe``
in 758 s with the machine to itself, from 02:00:42 to 02:13:20 UTC, after
F13 had ended. Commits after ``2979ae9`` change only records and documents.

Open for release 1.4: the items listed for all releases in the README, and
row V13 of the design review.

7 Size bar
==========

The locked limits of every release set ``cells = 33000``, the planned size,
so sign-off's ``size`` check passes at most 49,500 synthesized cells (1.5
times the setting), buffers and ties aside. Commit ``1786a27`` took the five
limits files in; it changes their ``cells`` line and its comment, and no
design, flow or test file.

Run Q1 ran ``signoff run --only lock,size`` at ``1786a27`` on each of the
seven configurations, on the synthesis that make builds for each (27 to 29 s
a run of ``flow/synth.tcl``; releases 2.0, 1.2 and 1.3 copy release 1.1's).
Every one ended ``SIGNOFF PARTIAL ... 2 passed`` with both checks passed:

=========================  =======  ============================  ==========  =========
Configuration              Release  ``size`` (at most 49,500)     All cells   Registers
=========================  =======  ============================  ==========  =========
``lazurite``               1.0      38,283                        40,278      4,463
``lazurite_eco``           1.1      38,379                        40,378      4,480
``lazurite_eco_fulldeck``  1.1      38,379                        40,378      4,480
``lazurite_compact``       2.0      38,379                        40,378      4,480
``lazurite_1p2``           1.2      38,379                        40,378      4,480
``lazurite_1p3``           1.3      38,379                        40,378      4,480
``lazurite_1p4``           1.4      38,147                        40,135      4,481
=========================  =======  ============================  ==========  =========

Run F14 was one ``make -k signoff RECORD=--record`` at commit ``21c7394``
(the limits of ``1786a27`` and corrected documents) in a fresh clone with an
empty build folder and the lock beside it, on 14 threads, from 10:45:17 to
13:57:16 UTC (192.0 minutes; make printed 191), with CI beside it at low
priority. It ended with exit 0:

.. code-block:: text

   SIGNOFF PASS lazurite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lazurite_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lazurite_1p2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS lazurite_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS lazurite_1p3: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS lazurite_1p4: 30 passed; not applicable: rebuilt, levels, faults, record
   layouts 1.0 and 1.1: exit 0, releases 1.0 and 1.1: exit 0, release 2.0 sign-off: exit 0,
   release 2.0 own checks: exit 0, release 1.2 sign-off: exit 0, release 1.2 own checks: exit 0,
   release 1.3 sign-off: exit 0, release 1.3 own checks: exit 0, release 1.4 layout: exit 0,
   release 1.4 sign-off: exit 0, release 1.4 own checks: exit 0, 191 minutes

Every sign-off ran in ``func`` and ``shift`` at every corner with nothing
pending, and ``lock`` and ``size`` passed in all six with Q1's counts.
``runs/signoff.csv`` was written back unchanged, so every release gave
F13's figures again. The own checks and fault cases printed the same lines
as in F13 (``runs/f14_signoff.txt``). Release 1.2 reached its GDS in 71
minutes, release 1.3 in 81 and release 1.4 in 112. ``signoff run
--release`` of release 1.4 on F14's build ended ``SIGNOFF PASS
lazurite_1p4: 31 passed`` (13:58 to 14:10 UTC). X5 read F14's DRC reports
of releases 1.0 and 1.1 (runs/fulldeck.rst).

CI (``.ci/run`` in a fresh clone with an empty HOME) passed at ``21c7394``
in 5,815 s beside F14, from 10:45:55 to 12:22:50 UTC, and at ``224eebe``
in 942 s with the machine to itself, from 14:10:20 to 14:26:02 UTC.
Commits after ``21c7394`` change only records and documents.
