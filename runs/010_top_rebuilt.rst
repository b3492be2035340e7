.. ----------------------------------------------------------------------
.. 010_top_rebuilt.rst    top rebuilt over the bank of run 009
.. ----------------------------------------------------------------------

==============================================
Run 010: top rebuilt over the bank of run 009
==============================================

1. Run
======

The top was rebuilt from the floorplan over the signed-off bank of run 009
with the fixes that run 008 called for. The stages ran as
``make -o bank-views top-groute THREADS=8``, then ``top-droute`` with
``THREADS=12`` and the rest with ``THREADS=8``. The ``-o bank-views`` keeps
make from rebuilding the bank for the shift SDC's change (run 009). The SRAM
views are typical only, so every timing and power figure below is an
estimate.

2. Changes and their effect
===========================

The changes and what each gave are listed below.

======================== ============================ =========================
Change                   Run 008                      Run 010
======================== ============================ =========================
bank exchange budgets    566 ps outside               755 ps outside, 47 ps
                                                      hold (run 009)
top register trees       one tree from the centre,    six regional roots,
                         316 ps between top           426 to 501 ps at SS
                         registers in the tree's      after the tree
                         report, port skew 86 ps      (placement estimate)
setup slack after tree   -77.3 ps                     +10.2 ps
clock leaf nets          double width and spacing,    default rule
                         shorted to VDD at the north
                         banks' clock pins
M6 and M8/M9 grid        drop on VDD 2.64%            1.86% in a solve of run
                                                      008's layout (estimate)
routed repair            hold only, stopped on        slew and hold, runs
                         DRT-1231                     again after DRT-1231
======================== ============================ =========================

The trace broadcast registers were first held in a box at the middle of the
spine, close to every bank's trace pins. A two-iteration global route of the
placed top then overflowed by 742, against 225 for run 008's placement:

::

    ('H', 240, 190) 141    overflow by 20 x 10 um bin, horizontal
    ('H', 240, 180) 120
    ('V', 240, 180) 63

The spine's fullest cut lies just west of its centre, and the box added the
trace's 193 westbound wires to it. In run 008 the placer had put these
registers in the south row's channels, from which the west banks are fed
without crossing that cut. The box was removed, and the placed top then
overflowed by 254 in the same check.

3. Result so far
================

The stage reports of this run are given below.

======================= ============== =====================================
Figure                  Target         Measured
======================= ============== =====================================
placed cells                           35,923; SLVT 3.7%
setup slack, placement  0              -60.1 ps (run 008: -78.8 ps)
setup slack, SS         0              +10.2 ps after the tree,
                                       -18.3 ps at global route before
                                       repair, +10.0 ps after it
hold slack, FF          0              -34.6 ps before repair, +15.3 ps
                                       after it (954 hold buffers)
global route            no overflow    none, also after the incremental
                                       route that follows repair (31 min)
detailed route          0 violations   23,428 after the first iteration
======================= ============== =====================================

Repair at global route found 472 slew violations and inserted 467 buffers,
resized 58 cells for slew and 64 for setup, and inserted 954 hold buffers
(run 008: 125).

4. Not met or not checked
=========================

The detailed route, the routed repair, the final database, the views, the
sign-off run, flat timing and the project's own checks of this run had not
ended when this record was written. The 954 hold buffers were not traced to
their endpoints.
