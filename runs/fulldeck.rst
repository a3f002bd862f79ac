==============================
Release 1.1 on the full deck
==============================

1 Run
=====

Releases 1.0 and 1.1 are signed off with the kit's main DRC rules only
(590 rules in run F7). Release 1.1's GDS of run F7 was run once against the
main and extra rules together, with ``signoff/lazurite_eco_fulldeck.toml``
(release 1.1's files and macros, ``decks.extra_rules = true``) and
``signoff/lazurite_eco.toml`` left as it is:

.. code-block:: text

   make eco-fulldeck
   signoff run signoff/lazurite_eco_fulldeck.toml -j 14 --only drc --out build/signoff/eco_fulldeck

Run X1 took 1,502 s and ran 862 rules:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1502 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked

2 Markers
=========

Sign-off counts no marker inside a kit macro's outline. The kit's decks
still write every marker into the run's reports (``drc/*.lyrdb``), and
``scripts/drc_markers.py`` reads all of them. The extra rules added no marker.
The main rules' back-end and n-well reports hold 1,546, every one of them on
the edge where ``u_buf1`` and ``u_buf2`` abut at y = 842.04 um:

.. code-block:: text

   9 reports, 1546 markers
   FAIL  M2.b  1288 markers, u_buf1+u_buf2
   FAIL  NW.b1  258 markers, u_buf1+u_buf2

=========  =======  =======================================================  ==============
Rule       Markers  Place                                                    Report
=========  =======  =======================================================  ==============
M2.b       1,288    Metal2 of the two macros 0.05 um apart across the edge   ``back.lyrdb``
                    (0.21 um minimum)
NW.b1      258      n-wells of the two macros merged across the edge, with   ``wells.lyrdb``
                    1.66 um of p-well between wells of different nets
                    (1.8 um minimum)
=========  =======  =======================================================  ==============

Both macros reach their outlines with these layers, so the markers come from
placing them back to back, which release 1.0's floorplan does (specification,
section 8.2). The ECO stage made none of them. Run F7's reports of release
1.0 and of release 1.1, made with the main rules, hold the same 1,288 and
258 markers, so both releases carry them. They are listed as open for both
in the README and in ``signoff/pending``.

Release 2.0 places ``u_buf1`` and ``u_buf2`` one row (3.78 um) apart
(specification, section 11.3), and ``make drc-markers`` fails its sign-off run
on any marker, inside the macros too.

Release 1.2 keeps release 1.0's outline and places ``u_buf1`` and ``u_buf2``
one row apart as well (specification, section 12), and its sign-off runs the
main and extra rules on every run.

3 Sign-off's drc tried again
============================

Run X2 ran sign-off's ``drc`` once more on F7's release 1.1 GDS with
``signoff`` 1.6d and ``signoff/lazurite_eco.toml`` (main rules only, 659 s):

.. code-block:: text

   signoff run signoff/lazurite_eco.toml -j 4 --only drc --out build/signoff/retry_eco_drc
   PASS  drc          3 of 3 items passed, 659 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)

``scripts/drc_markers.py`` on that run's reports found the same markers:

.. code-block:: text

   3 reports, 1546 markers
   FAIL  M2.b  1288 markers, u_buf1+u_buf2
   FAIL  NW.b1  258 markers, u_buf1+u_buf2

Sign-off still counts no marker inside the kit's macros, so the 'tool:' rows
of releases 1.0 and 1.1 in ``signoff/pending`` stay.

Run X3 ran it again with the kit's main and extra rules
(``signoff/lazurite_eco_fulldeck.toml``) on release 1.1's GDS in the
development build folder, the layout that F7 to F9 rebuilt, at low priority
beside runs F10 and F11 (7,872 s):

.. code-block:: text

   signoff run signoff/lazurite_eco_fulldeck.toml -j 4 --only drc --out build/signoff/eco_fulldeck_x3
   PASS  drc          3 of 3 items passed, 7872 s
   9 reports, 1546 markers
   FAIL  M2.b  1288 markers, u_buf1+u_buf2
   FAIL  NW.b1  258 markers, u_buf1+u_buf2

The result is X2's, and the rows stay.

Run X4 read the main-rule reports that run F13's own sign-offs of releases
1.0 and 1.1 left (``scripts/drc_markers.py`` on ``build/signoff/lazurite/drc``
and ``build/signoff/lazurite_eco/drc`` of F13's clone). Both ``drc`` checks
passed, and each release's reports hold the same markers:

.. code-block:: text

   3 reports, 1546 markers
   FAIL  M2.b  1288 markers, u_buf1+u_buf2
   FAIL  NW.b1  258 markers, u_buf1+u_buf2

The rows stay, and name release 1.4 as a replacement too.

Run X5 read the main-rule reports of run F14's own sign-offs of releases
1.0 and 1.1 in the same way, with ``signoff`` still 1.6d. Both ``drc``
checks passed, and each release's reports hold the same markers:

.. code-block:: text

   3 reports, 1546 markers
   FAIL  M2.b  1288 markers, u_buf1+u_buf2
   FAIL  NW.b1  258 markers, u_buf1+u_buf2

The rows stay.
