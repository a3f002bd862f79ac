==========================
Trial synthesis and sizing
==========================

1 Cell counts
=============

The full RTL was synthesized at both lane counts with ``flow/synth.tcl``
(Yosys, ABC mapped for an 8.695 ns period at the slow corner). Logic cells
exclude the buffers that ABC inserts and the tie cells. The RTL was commit
``a63eb86`` with the working-copy revisions of ``motion_estimator`` and
``cordic`` that the next commit holds.

==================  ============  ============
Group               LANES = 1     LANES = 2
==================  ============  ============
Logic cells         37,443        54,118
Buffers             2,014         2,815
Flip-flops          3,930         4,477
Clock gates         46            51
Standard-cell area  559,190 um2   757,834 um2
==================  ============  ============

``LANES`` = 1 lies 4,443 cells from the planned 33,000 and ``LANES`` = 2 lies
21,118 from it, so ``LANES`` stays at 1. The excess over the plan's 27,600
comes mostly from the lane (about 12,700 cells against 7,500) and the solver
(about 10,100 against 6,500). Both keep their function and exact arithmetic,
so no unit was cut to meet the estimate.

2 Die
=====

The floorplan script derives the die from the scan-inserted netlist at every
run. After the operand register stages of runs/placement.rst (commit
``9f68bc0``) there are 37,846 logic cells and 657,549 um2 of standard cells
after scan replacement, with 650,899 um2 of macros. At 53% utilization the
core is 2,468,281 um2. A margin of 30.24 um (eight rows) on every side and a
1.5:1 die give the figures below, rounded to whole rows and sites. The outline
becomes fixed at RTL freeze.

==================  =========================
Quantity            Value
==================  =========================
Die                 2,001.60 x 1,334.34 um
Core                1,941.12 x 1,273.86 um
Utilization         52.92%
==================  =========================
