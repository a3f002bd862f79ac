====
Runs
====

The table lists every flow run that decided something, in order. Timing is
the ``func`` mode at the slow corner (1.08 V, 125 C) with 5% derates and
0.26 ns setup uncertainty, from ``report_worst_slack`` and ``report_tns`` on
placement parasitics with ideal clocks up to P5. From C1 on, clocks are
propagated and hold is that of the fast corner after repair at both corners;
the clock-tree runs use placement parasitics and the routing runs global-route
estimates. Hold up to P5 is reported before any hold repair. DRC is the
router's own violation count after detailed routing; the sign-off figures
are in runs/signoff.rst. S0, F1 and F3 are sign-off runs, with their setup
slack at the slow corner and their hold slack at the fast one (S0 on the
database of D2, F1 on that of E3, F3 on the same layout rebuilt from an empty
build folder by ``make -k signoff``). The ECO runs E1 to E3 give the flow's own
figures on the layout they routed, extracted with the slow and fast
parasitics that sign-off derives; E1 and E2 are the first round of two
earlier ECO versions. From G3
on, synthesis keeps the bused ports and maps register arrays word by word
(runs/routing.rst, section 3).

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
C2     ``be1146c``                clock tree  -0.001     -0.001      +0.050     --        --     --            clock_tree.rst
G1     ``be1146c``                global rt.  -0.304     -2.700      -0.136     0         --     --            routing.rst
G2     ``be1146c``                global rt.  -0.210     -0.381      -0.065     0         --     --            routing.rst
D2     ``be1146c``                detail rt.  --         --          --         --        0      --            routing.rst
S0     ``be1146c``                sign-off    -1.731     -27.5       -0.147     --        0      --            routing.rst
G3     ``be1146c``                global rt.  -0.333     -0.964      +0.002     2         --     --            routing.rst
D3     ``be1146c``                detail rt.  --         --          --         --        0      --            routing.rst
E1     ``be1146c``                ECO         -1.896     -46.389     +0.018     --        0      --            routing.rst
E2     ``be1146c``                ECO         -2.042     -45.529     +0.027     --        0      --            routing.rst
E3     ``be1146c``                ECO         -1.282     -19.196     +0.026     --        0      --            routing.rst
F1     ``be1146c``                sign-off    -1.093     -12.0       +0.039     --        0      787,802       signoff.rst
G4     ``be1146c``                global rt.  -0.910     -10.406     -0.254     --        --     --            routing.rst
F3     ``be1146c``                sign-off    -1.093     -12.0       +0.039     --        0      787,802       signoff.rst
L1     ``fb019cc`` + guides       global rt.  -0.391     -0.770      -0.043     0         --     --            closure.rst
L2     product stage, fitted RC   global rt.  stopped    --          --         GRT-0232  --     --            closure.rst
L3     channel guides             global rt.  -0.250     -0.825      +0.016     0         --     --            closure.rst
L4     ingress band               global rt.  -0.247     -0.576      +0.053     0         --     --            closure.rst
L5     refined RC, padding trim   global rt.  -0.143     -0.143      +0.050     0         --     --            closure.rst
L5     refined RC, padding trim   ECO         -0.006     -0.006      +0.052     --        0      --            closure.rst
L5     refined RC, padding trim   sign-off    +0.297     0.0         +0.066     --        0      790,431       closure.rst
L6     L5 from synthesis          global rt.  -0.100     -0.129      +0.043     0         --     --            closure.rst
F4     ``0febf14``                sign-off    +0.155     0.0         +0.063     --        0      788,540       signoff.rst
L7     distant flops buffered     global rt.  -0.040     -0.050      -0.102     0         --     --            closure.rst
L8     distant flops twinned      global rt.  -0.007     -0.007      -0.002     0         --     --            closure.rst
F5     ``1c956ba``                sign-off    +0.293     0.0         +0.037     --        0      789,502       signoff.rst
L9     twins within fanout        global rt.  -0.106     -0.127      +0.025     0         --     --            closure.rst
F6     ``dd80634``                sign-off    +0.261     0.0         +0.043     --        0      789,476       signoff.rst
V1     1.1 ECO, full cones        sign-off    +0.261     0.0         +0.044     --        0      792,105       eco.rst
V2     1.1 ECO, named-net cuts    sign-off    +0.261     0.0         +0.044     --        0      791,987       eco.rst
F7     ``44e195f``, release 1.0   sign-off    +0.261     0.0         +0.043     --        0      789,476       signoff.rst
F7     ``44e195f``, release 1.1   sign-off    +0.261     0.0         +0.044     --        0      791,987       eco.rst
X1     F7's release 1.1 GDS       full deck   --         --          --         --        0      --            fulldeck.rst
K1     2.0, density 0.70          placement   diverged   --          --         --        --     --            compact.rst
K2     2.0, density 0.66          placement   --         --          --         --        --     --            compact.rst
K3     2.0, density 0.62          placement   -0.060     -0.073      -0.577     --        --     --            compact.rst
K4     2.0, column gap            placement   -0.221     -0.364      -0.580     --        --     1,378,116     compact.rst
K4     2.0, column gap            clock tree  -0.458     -0.543      +0.023     --        --     --            compact.rst
K4     2.0, column gap            global rt.  -0.062     -0.068      -0.080     0         --     --            compact.rst
K4     2.0, column gap            sign-off    +0.159     0.0         +0.068     --        0      805,870       compact.rst
K5     2.0, south blocked         placement   -2.209     -36.968     --         --        --     1,374,917     compact.rst
K6     2.0, ingress band          placement   -0.162     -0.206      -0.566     --        --     1,373,999     compact.rst
K6     2.0, ingress band          clock tree  -0.078     -0.097      +0.041     --        --     --            compact.rst
K6     2.0, ingress band          global rt.  -0.034     -0.034      +0.050     0         --     --            compact.rst
K7     2.0, root split            global rt.  -0.007     -0.007      +0.050     0         --     --            compact.rst
K7     2.0, root split            ECO         +0.032     0.0         +0.047     --        0      --            compact.rst
K8     2.0, clock floor, reach    clock tree  -0.051     -0.076      +0.026     --        --     --            compact.rst
F8     ``e004684``, release 1.0   sign-off    +0.261     0.0         +0.043     --        0      789,476       releases.rst
F8     ``e004684``, release 1.1   sign-off    +0.261     0.0         +0.044     --        0      791,987       releases.rst
F8     ``e004684``, release 2.0   sign-off    +0.287     0.0         +0.027     --        0      795,281       compact.rst
X2     F7's release 1.1 GDS       sign-off    --         --          --         --        0      --            fulldeck.rst
M1     1.2, ingress band 50 um    placement   -2.261     -13.902     -0.556     --        --     1,374,937     r1p2.rst
M1     1.2, ingress band 50 um    clock tree  -3.136     -21.254     +0.051     --        --     --            r1p2.rst
M1     1.2, ingress band 50 um    global rt.  -1.459     -11.848     +0.032     0         --     --            r1p2.rst
M2     1.2, ingress band 150 um   placement   +0.002     0.000       -0.547     --        --     1,374,260     r1p2.rst
M2     1.2, ingress band 150 um   clock tree  +0.001     0.000       +0.050     --        --     --            r1p2.rst
M2     1.2, ingress band 150 um   global rt.  +0.002     0.000       +0.051     0         --     --            r1p2.rst
M2     1.2, ingress band 150 um   ECO         -0.016     -0.017      +0.033     --        0      --            r1p2.rst
M2     1.2, ingress band 150 um   sign-off    +0.248     0.0         +0.071     --        0      793,916       r1p2.rst
M3     1.2, floor 2.35, cap ECO   clock tree  -0.000     -0.000      +0.050     --        --     --            r1p2.rst
M3     1.2, floor 2.35, cap ECO   global rt.  +0.002     0.000       +0.051     0         --     --            r1p2.rst
M3     1.2, floor 2.35, cap ECO   ECO         -0.071     -0.095      +0.024     --        0      --            r1p2.rst
M3     1.2, floor 2.35, cap ECO   sign-off    +0.220     0.0         +0.068     --        0      795,725       r1p2.rst
F9     ``dddd7ca``, release 1.0   sign-off    +0.261     0.0         +0.043     --        0      789,476       releases.rst
F9     ``dddd7ca``, release 1.1   sign-off    +0.261     0.0         +0.044     --        0      791,987       releases.rst
F9     ``dddd7ca``, release 2.0   sign-off    +0.287     0.0         +0.027     --        0      795,281       releases.rst
F9     ``dddd7ca``, release 1.2   sign-off    +0.220     0.0         +0.068     --        0      795,725       releases.rst
S1     1.3 on 1.2's placement     placement   --         --          --         --        --     --            r1p3.rst
S2     1.3 ECO, eight threads     ECO         --         --          --         --        0      --            r1p3.rst
S3     1.3, tie names clash       ECO         -0.078     -0.118      +0.025     --        0      --            r1p3.rst
S4     1.3, 60 clusters           sign-off    +0.216     0.0         +0.069     --        0      809,224       r1p3.rst
S5     ``6030db9``, 63 clusters   ECO         -0.097     -0.173      +0.025     --        0      --            r1p3.rst
S5     ``6030db9``, 63 clusters   sign-off    +0.198     0.0         +0.069     --        0      810,356       r1p3.rst
F10    ``6030db9``, all five      stopped     --         --          --         --        --     --            releases.rst
F11    ``abb8a1e``, release 1.0   sign-off    +0.261     0.0         +0.043     --        0      789,476       releases.rst
F11    ``abb8a1e``, release 1.1   sign-off    +0.261     0.0         +0.044     --        0      791,987       releases.rst
F11    ``abb8a1e``, release 2.0   sign-off    +0.287     0.0         +0.027     --        0      795,281       releases.rst
F11    ``abb8a1e``, release 1.2   sign-off    +0.220     0.0         +0.068     --        0      795,725       releases.rst
F11    ``abb8a1e``, release 1.3   sign-off    +0.198     0.0         +0.069     --        0      810,356       releases.rst
X3     F7's release 1.1 GDS       sign-off    --         --          --         --        0      --            fulldeck.rst
F12    ``925a202``, all five      sign-off    +0.198     0.0         +0.069     --        0      810,356       releases.rst
N1     1.4, ``net18525``          placement   --         --          +0.190     --        --     --            r1p4.rst
N2     1.4, ``net18525``          ECO         --         --          --         --        1      --            r1p4.rst
N3     1.4, ``_17906_``           sign-off    +0.198     0.0         +0.069     --        3      810,356       r1p4.rst
N4     1.4, patches held          sign-off    +0.198     0.0         +0.069     --        0      810,356       r1p4.rst
N5     1.4, ``net18525``          ECO         --         --          --         --        1      --            r1p4.rst
N6     1.4, status restored       ECO         -0.096     -0.173      +0.025     --        0      --            r1p4.rst
X4     F13's 1.0 and 1.1 reports  sign-off    --         --          --         --        0      --            fulldeck.rst
F13    ``2979ae9``, release 1.0   sign-off    +0.261     0.0         +0.043     --        0      789,476       releases.rst
F13    ``2979ae9``, release 1.1   sign-off    +0.261     0.0         +0.044     --        0      791,987       releases.rst
F13    ``2979ae9``, release 2.0   sign-off    +0.287     0.0         +0.027     --        0      795,281       releases.rst
F13    ``2979ae9``, release 1.2   sign-off    +0.220     0.0         +0.068     --        0      795,725       releases.rst
F13    ``2979ae9``, release 1.3   sign-off    +0.198     0.0         +0.069     --        0      810,356       releases.rst
F13    ``2979ae9``, release 1.4   sign-off    +0.198     0.0         +0.069     --        0      810,356       releases.rst
Q1     ``1786a27``, all seven     synthesis   --         --          --         --        --     --            releases.rst
F14    ``21c7394``, release 1.0   sign-off    +0.261     0.0         +0.043     --        0      789,476       releases.rst
F14    ``21c7394``, release 1.1   sign-off    +0.261     0.0         +0.044     --        0      791,987       releases.rst
F14    ``21c7394``, release 2.0   sign-off    +0.287     0.0         +0.027     --        0      795,281       releases.rst
F14    ``21c7394``, release 1.2   sign-off    +0.220     0.0         +0.068     --        0      795,725       releases.rst
F14    ``21c7394``, release 1.3   sign-off    +0.198     0.0         +0.069     --        0      810,356       releases.rst
F14    ``21c7394``, release 1.4   sign-off    +0.198     0.0         +0.069     --        0      810,356       releases.rst
X5     F14's 1.0 and 1.1 reports  sign-off    --         --          --         --        0      --            fulldeck.rst
=====  =========================  ==========  =========  ==========  =========  ========  =====  ============  ==========================

Area is the synthesized netlist with macros for T1, ``report_design_area``
after placement and repair for P2, P4 and P5, and sign-off's standard-cell
area for F1, F3 to F7, L5, V1 and V2. P1 ran in a separate build folder
and its area report was not kept. The trials L1 to L6 ran in scratch build
folders on seven threads from the working tree after ``fb019cc``, L2 to L6
with the motion estimator's product stage, and read global-route estimates
with ``flow/wire_rc.tcl`` (runs/closure.rst). X1 is a DRC run alone, with
the kit's extra rules, and its 0 counts sign-off's markers; the kit's
reports hold 1,546 more inside the abutting macros (runs/fulldeck.rst). K1
to K7 are release 2.0's floorplan trials (runs/compact.rst): K1 and K2 gave
no usable placement, K4 was routed and signed off as a probe (antenna
failed on one net), and K7, K6 with the clock-tree root split repeated, was
routed in ``build/compact``. K8 changed the clock tree's padding floor and
twin reach for release 2.0 and was routed before the run of record F8,
which built all three releases from an empty build folder and gave K8's
release 2.0 database again. Area for
K4 to K6, M1 and M2 at placement is ``report_design_area`` with the macros.
X2 ran sign-off's ``drc`` alone on F7's release 1.1 GDS once more, and its
0 again leaves out the 1,546 markers inside the macros. M1 and M2 are
release 1.2's trials in ``build/r1p2`` (runs/r1p2.rst): M1 was stopped in
detailed routing, and M2's ECO row gives the flow's own final figures on the
layout that went to sign-off. M2's sign-off failed ``electrical`` and its
own clock-tree check failed at slow; M3 passed both (``SIGNOFF PASS
lazurite_1p2: 30 passed``), and F9 rebuilt all four releases from an empty
build folder, release 1.2 with M3's final DEF. S1 to S5 are release 1.3's
trials (runs/r1p3.rst). S1 placed the clusters and decap cells on release
1.2's placed database, which CI builds, and S2 to S5 on its routed database
in scratch folders (S2, eight threads) and in ``build/r1p3`` (S3 to S5, 14
threads). The ECO rows give the flow's own final figures, whose extraction
reads setup about 0.29 ns below sign-off's, as in release 1.2's M3 row.
S4's sign-off failed ``frozen`` on its 60 spare flip-flops before their
exception, and S5's failed only ``record``, since ``runs/signoff.csv`` had no
row for release 1.3 yet. F12 is the clean run of release 1.3 at its final
commit as reported (runs/releases.rst, section 5), whose row gives release
1.3's figures. N1 to N6 are release 1.4's trials (runs/r1p4.rst), each on
release 1.3's routed database on 14 threads: N1's row gives the placement
estimate of the ECO paths alone, the DRC column of N2, N3 and N5 gives the
router's or sign-off's count, and N6's row the flow's own final figures. F13
rebuilt all six releases from an empty build folder (runs/releases.rst,
section 6), and X4 read the DRC reports of its releases 1.0 and 1.1. Q1
ran sign-off's ``lock`` and ``size`` checks alone on the synthesis of every
configuration under the limits of ``1786a27``, F14 rebuilt all six releases
under them (runs/releases.rst, section 7), and X5 read F14's DRC reports of
releases 1.0 and 1.1.
