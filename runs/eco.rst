==========================
Release 1.1 functional ECO
==========================

1 Runs
======

Release 1.1 adds SATCNT to the signed-off release 1.0 layout (specification,
section 10). The ECO reads the routed release 1.0 database and sign-off's
extraction of it (``signoff run --only parasitics``), applies the patch that
``flow/eco_patch.py`` derives from the two synthesized netlists, legalizes
the new cells with every released cell held, repairs only the nets that the
patch touched, and routes the changed nets incrementally
(``flow/eco_functional.tcl``). ``flow/final.tcl`` and the GDS stage of
release 1.0 then write the final views into ``build/eco``.

V1 and V2 are trials in the working build folder on eight threads, on the
release 1.0 database of run F6. F7 is the run of record, one ``make -k
signoff RECORD=--record`` in a fresh clone with an empty build folder, which
rebuilt release 1.0 and then the ECO (section 3).

2 Trials
========

2.1 V1
------

The first patch copied every cone back to registers and ports. Sign-off of
the ECO ended ``SIGNOFF FAIL`` with 28 checks passed:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 77 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   FAIL  frozen       4 of 6 items passed, 200 s
           fail placement: 109 changes: _53789_ (removed), _53790_ (removed), ...
           fail clock_tree: 17 changes: g_lane[0].u_combiner_lane.out_saturated_reg (added), ...
   ERROR record       0 of 1 items passed, 0 s

The reset pins of the new flip-flops are driven in the synthesis through the
scan-mode reset multiplexer, so the patch copied that multiplexer and wired
its input to the ``rst_n`` port net, ahead of the port's input buffer. The
``frozen`` failures were the expected exceptions (the removed cells and the
added flip-flops), which were not yet listed, and ``record`` had no row for
the new configuration. Equivalence, the bench on both netlists, timing, DRC
and LVS passed.

The fix was made in the patch script. A cone now also ends at a named net
of the changed synthesis that the released netlist and layout hold as well,
with the same simulated function, so the new reset pins join the released
reset tree. A port's own net is never taken where its buffer drives a
copy.

2.2 V2
------

The patch then held 242 gates and 17 flip-flops, with 5 of its 204 cone
inputs on named released nets, and removed the same 109 cells. The repair
added 22 fanout buffers and one hold buffer. With the exceptions and goals in
``signoff/lazurite_eco.toml``, sign-off passed every check but ``record``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 188 s
           note: placement: frozen.except allows 109 changes
           note: clock_tree: frozen.except allows 17 changes
   PASS  goals        8 of 8 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 119 s
   SIGNOFF FAIL lazurite_eco (not signed off): 30 passed; failed: record

The table compares the trials.

==================  ==========  ==========  =======
Figure              V1          V2          Bound
==================  ==========  ==========  =======
Patch cells         267         259         --
``cells_added``     293         282         325
``cells_removed``   109         109         109
``cells_moved``     0           0           0
``nets_rerouted``   908         816         1,200
Setup, slow         +0.261 ns   +0.261 ns   0
Hold, fast          +0.044 ns   +0.044 ns   0
==================  ==========  ==========  =======

The own checks of V2 passed on the ECO database, except the power ratios,
which first ran with the release 1.0 bench and failed on its ID check. The
Makefile then gave ``power-ratios`` the design file of the layout it
measures, and the check passed with 7.35% and 53.75%.

3 Run of record F7
==================

F7 is one ``make -k signoff RECORD=--record`` at commit ``44e195f`` in a
fresh clone with an empty build folder, on 14 threads, in 76 minutes. It
rebuilt release 1.0 to the GDS (26 minutes, with detailed routing 12) and
signed it off, ran sign-off's extraction of it, then built the ECO
(synthesis 29 s, patch 9 s, ECO 467 s, final and GDS 39 s) and signed it
off, and ran the own checks on both layouts. The patch, the cells it removed
and the ECO's figures equal those of V2. Both sign-off runs passed, and
``make`` ended without an error:

.. code-block:: text

   SIGNOFF PASS lazurite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lazurite_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ``[frozen]`` check found no change outside its listed exceptions:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 109 changes
           note: clock_tree: frozen.except allows 17 changes
   frozen ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
          placement 0 changes, clock_tree 0 changes,
          listed 0 frozen.except names that match no change

The table compares the ECO's figures with the goals of the specification,
section 10.4.

==================  =========  ========
Figure              F7         Goal
==================  =========  ========
``cells_added``     282        325
``cells_removed``   109        109
``cells_resized``   0          --
``cells_moved``     0          0
``nets_rerouted``   816        1,200
==================  =========  ========

The 282 cells are the patch's 242 gates and 17 flip-flops, 22 fanout buffers
and one hold buffer. The router added 11 antenna diodes, which the figures
do not count. ``runs/eco_layout.png`` shows the placement of F7 by unit with
the added cells in red, drawn 8 um larger. The count and the read
multiplexer sit beside the register file and the bus bridge in the south
corner, the flag and its range test beside the lane's output stage and the
egress, and a few multiplexer gates beside the solver and estimator
registers that they read. None lies in the empty area under the macro column.

The worst paths of the changed endpoints at the slow corner, read with
``report_checks`` on each release's final database and its slow-corner
SPEF in a scratch session, moved as the table shows. The read multiplexer is
now about 2 ns longer, and every path keeps at least 0.9 ns of slack.

==============================================  ==============  ==============
Endpoint                                        Release 1.0     Release 1.1
==============================================  ==============  ==============
``xfer_rdata`` from ``hclk`` (8 ns max delay)   +3.327 ns       +0.940 ns
``xfer_rdata`` on ``clk``                       +5.395 ns       +3.986 ns
``u_lane_gate`` enable                          +4.483 ns       +3.583 ns
``u_register_file.u_gate`` enable               +6.140 ns       +4.645 ns
``saturation_count`` (from the lane's flag)     --              +0.953 ns
==============================================  ==============  ==============

Sign-off's worst slacks did not move, since they lie in logic that the ECO
did not touch: setup +0.261, +1.903 and +2.710 ns and hold +0.127, +0.093
and +0.044 ns at the slow, typical and fast corners in ``func``. In
``shift`` the worst setup at slow moved from +3.484 to +1.171 ns, onto the
new read multiplexer (``xfer_addr[2]`` to ``xfer_rdata[8]``).

Not checked in F7: the ECO's database was not compared with a full flow run
of the release 1.1 RTL, and the bench covers ``LANES`` = 1 only.
