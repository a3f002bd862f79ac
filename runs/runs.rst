====
Runs
====

The table lists every flow run that decided something, in order. Timing is
the ``func`` mode at the slow corner (1.08 V, 125 C) with 5% derates and
0.26 ns setup uncertainty, from ``report_worst_slack`` and ``report_tns`` on
placement parasitics with ideal clocks. Hold is reported before any hold
repair, except for C1, which repairs it at both corners. Overflow and DRC counts need global and detailed routing, which no
run has reached yet.

=====  =========================  ==========  =========  ==========  =========  ========  =====  ============  ==========================
Run    RTL                        Stage       WNS (ns)   TNS (ns)    Hold (ns)  Overflow  DRC    Area (um2)    Record
=====  =========================  ==========  =========  ==========  =========  ========  =====  ============  ==========================
T1     ``a63eb86`` + unit edits   synthesis   --         --          --         --        --     1,210,089     trial_synthesis.rst
P1     unit RTL, first draft      placement   -3.290     -312.861    -0.684     --        --     --            placement.rst
P2     ``a63eb86`` + unit edits   placement   -1.919     -69.083     -0.652     --        --     1,346,819     placement.rst
P3     motion and gain operands   placement   -0.800     -35.424     -0.657     --        --     --            placement.rst
P4     ``9f68bc0``                placement   -0.009     -0.022      -0.614     --        --     1,355,007     placement.rst
P5     ``be1146c``                placement   -0.031     -0.058      -0.644     --        --     1,354,699     placement.rst
C1     ``be1146c``                clock tree  -0.027     -0.027      +0.030     --        --     --            clock_tree.rst
=====  =========================  ==========  =========  ==========  =========  ========  =====  ============  ==========================

Area is the synthesized netlist with macros for T1 and ``report_design_area``
after placement and repair for P2, P4 and P5. P1 ran in a separate build folder
and its area report was not kept.
