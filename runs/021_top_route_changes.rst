.. ----------------------------------------------------------------------
.. 021_top_route_changes.rst    top rebuilt with the run 020 flow changes
.. ----------------------------------------------------------------------

=====================================================================
Run 021: the top rebuilt with port registers at their pins (stopped)
=====================================================================

1. Run
======

The top was built again over run 017's bank with the flow of commit
99d6cdb and the changes below: the trace and challenge port registers
held at their pins, exchange strips 14 um deep, the layer capacitance
fitted to run 017's extraction for the estimates, and every stage reading
its SDC after its parasitics. Floorplan and grid equal run 017's. The run
went from synthesis through the first routed repair, whose detailed route
had not ended when this was recorded, so it has no final database, no
sign-off run and no flat timing. Every figure rests on the typical-only
SRAM views and is an estimate.

2. Global route stopped in the incremental router
=================================================

The first global route ended without overflow. In the repair that follows
it, the incremental router took the clock trunk's rule off
``clk_trunk_west_split_out`` to relieve congestion and then stopped:

::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk_west_split_out
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (630, 342) usage=3391 limit=3300

It stopped the same way with the SDC read once or three times, so the
read order was not the cause. At the top the repairs after the first
route are now made without the incremental router, on the first route's
estimate with the changed nets estimated from placement, and the top is
then routed again from the start (``full_reroute_after_repair`` in
``flow/mcs_top_route.tcl``). The second route converged without
overflow in 10 rounds; the stage took 2,359 s against 1,487 s.

3. Detailed route without the trunk's rectangle faults
======================================================

In run 017 the router's last 6 violations, on which it spent 27
iterations and most of its last 100 minutes, were rectangle-only faults
on M5. The first iterations' reports name their nets: the trunk nets
(``clk``, ``clk_trunk_climb1_out``, ``clk_trunk_west_out``,
``clk_trunk_east_split_out``) where their 0.072 um rule width meets a
via on M4 and M5. That width is outside those layers' width table. The
trunk rule now keeps the minimum width on M4 and M5, with the double
spacing, and 0.16 um on M6 and M7.

========= ================================ ================================
Iteration Run 017 violations               Run 021 violations
========= ================================ ================================
0         25,086                           24,210
1         7,007                            7,468
2         6,356                            6,220
3         678                              684
4         121                              205
5 to 8    38 to 6                          63 to 22
9         6                                0
last      0 after 57 iterations            0 after 9 iterations
time      10,440 s                         4,472 s
========= ================================ ================================

No rectangle-only fault was reported in any iteration. The 14 um strips
did not lower the count after the first iterations (7,468 against 7,007),
so the time saved is the tail's.

4. The price: a slower trunk
============================

The trunk's climb from the south edge to the spine runs on M5 for much of
its length, and at the minimum width it is slower. On the fill stage's
extraction the bank clock pins are reached 40 ps later than in run 017:

======== ================ ================
Bank pin Run 017, SS late Run 021, SS late
======== ================ ================
u_bank0  216.2 ps         257.6 ps
u_bank1  218.9 ps         262.5 ps
u_bank3  212.8 ps         252.5 ps
u_bank5  218.5 ps         262.4 ps
======== ================ ================

The plan gives 225 ps to the bank pins. The top's own registers moved
later too, and unevenly: on the extraction the reference register of the
port budgets is clocked at 442.8 ps, and the ``poly_data`` registers at
the north edge at about 366 ps. The estimate before routing put the same
two at 364.1 and 332.0 ps. ``poly_ready`` into ``poly_data[96]_reg``,
which the global route read at +38.7 ps, misses setup by 82.6 ps on the
extraction. Of the 121.3 ps lost, 44.6 ps come from the clock (the
reference 78.7 ps later, the capture 34.1 ps later) and 74.7 ps from the
data path, most of it on the ``poly_ready`` fan-out wire (``_32484_``
99.2 to 155.4 ps). The worst figures of the fill stage's
extraction are -82.6 ps of setup at SS and -56.5 ps of hold at FF
(``trc_data[7]_reg/SI``). The trunk therefore needs a width from the
width table on M5 (0.12 um) or a route on M7 for its climb, and that must
be settled before the next build.

5. Port registers
=================

On the tree's placement estimate (``5_cts``), the port registers stand
within 3.1 um of their pins. Their clock arrival against the mean of the
top's 3,185 registers (359.4 ps at SS) is given below.

========= ========= ================= ================
Group     Registers Offset, earliest  Offset, mean
========= ========= ================= ================
trace     257       -78.7 ps          -67.2 ps
challenge 128       +6.6 ps           +8.4 ps
========= ========= ================= ================

The trace port registers are clocked 67 ps before the mean, which gives
their input paths hold margin and takes setup from paths that now have
almost no wire. The figures on the extracted layout were not measured.

6. Stage times
==============

The stage times of this run are given below, beside run 017's.

================= ======== ========== ==========
Stage             Threads  Run 017    Run 021
================= ======== ========== ==========
power grid        9        240 s      253 s
placement         9        467 s      about 780 s
clock tree        9        847 s      694 s
global route      9        1,487 s    2,359 s
detailed route    14       10,440 s   4,472 s
fill              14       75 s       70 s
first repair      14       3,599 s    stopped after about 3,600 s
================= ======== ========== ==========

In the first routed repair, 364 slew buffers, 247 resized cells and 460
hold buffers (most on the ``trc_data`` registers) were placed. The
incremental global route of their nets then ran for about 40 minutes on
one thread before the detailed route began. The router's first step, which
on the bank had routed only the nets without wires (run 022), then
reported 18,487 violations, as many as run 017's reroute of the whole die
(18,486), and the run was stopped there.

A scratch session on the same fill database then added one buffer to the
net of ``run_busy_reg`` and routed it with the top's route settings. One
cell and two nets changed, the 40,132 other wires were kept, and the
router's steps read 8, 4 and 0 violations in 1,491 s at 14 threads, of
which the first two steps, each a search of the whole die, took 12 and 11
minutes. The kept wires therefore hold at the top too. The 18,487
violations of the real repair are taken to come from its 1,071 new and
resized cells, most of them hold buffers crowded around the ``trc_data``
registers in the spine. That was inferred from the two runs, not shown.
At the top a routed repair costs at least about 25 minutes of routing,
and it stays long while the repair has so much to do.

7. Not checked
==============

The run was stopped before its final stage, so no sign-off, flat timing,
views or drop of this layout exist. The extraction of the fill stage is
the flow's own, read in scratch sessions with the flow's setup.
