.. ----------------------------------------------------------------------
.. 019_peak_ir.rst    static drop at the peak workload, final layout
.. ----------------------------------------------------------------------

==========================================
Run 019: static drop at the peak workload
==========================================

1. Run
======

The static drop at the peak workload was solved on the final layout of
both levels, the build of run 017. The project's ``scripts/peak_power.tcl``
and ``scripts/peak_ir.tcl`` ran unchanged from a clone of commit 50b4e20,
whose scripts, constraints, bump sources and SRAM power figures are those
of run 017's checkout (a901862). The clone's ``build/`` linked to run
017's databases, parasitics, bank Liberty view and sign-off power tables,
which were only read:

::

    env PEAK_LEVEL=bank openroad -no_splash -threads 4 -exit scripts/peak_power.tcl
    env PEAK_LEVEL=bank openroad -no_splash -threads 4 -exit scripts/peak_ir.tcl
    env PEAK_LEVEL=top  openroad -no_splash -threads 4 -exit scripts/peak_power.tcl
    env PEAK_LEVEL=top  openroad -no_splash -threads 4 -exit scripts/peak_ir.tcl
    $PYTHON_EXE scripts/ir_map.py --caption "Run 019: scripts/ir_map.py on the solve of peak_ir.tcl, an estimate on typical-only SRAM views"

The bank's window power per instance is taken from the bank sign-off run
that run 017 made outside the build folder on the same database (34.13
mW), because the build folder's own bank sign-off output was being
rewritten by a later sign-off run at the time. The top's solve took 7 min
42 s at 4 threads and at most 8.7 GB resident, and each other step took
under a minute. The exchange tables, peak tables, reports and voltage
files written in this run equal those of run 017's own checks byte for
byte, so the per-level figures repeat run 017's. This record adds the
figures of each rail, the drop at each bank's pins, the combined figure
and the map.

The figures at 1.25 times are those at 1.0 times scaled by 1.25. The
network is linear and each instance draws a constant current (its power
over 0.70 V), so a second solve at 1.25 times the power would give the
same figures. The SRAM views are typical only, so every power and drop
figure below is an estimate.

``scripts/peak_ir.tcl`` already reports VDD and VSS at both scales and
was not changed. It was seen to fail (exit 1) on the bank twice, once
with an exchange table holding an unparsed line and once with a limit of
0.2%. ``scripts/ir_map.py`` was seen to fail when given the bank's solve,
which holds no bank node.

2. Power at the peak
====================

The power per instance at TT is built as given below. Each SRAM draws the
specification's figure in place of its Liberty power (15.095 mW for the
five in the window table), so the bank's peak lies below its sign-off
window figure of 34.13 mW.

====================================== ============ ==============
Part                                   Bank         Top
====================================== ============ ==============
window, own cells                      23.230 mW    14.568 mW
instances in the window table          291,069      1,650,999
SRAMs' Liberty power, removed          -15.095 mW
SRAMs at the specification's figure    10.900 mW
banks at their peak                                 8 x 20.566 mW
exchange at full rate, added           1.531 mW     52.652 mW
peak                                   20.566 mW    231.749 mW
====================================== ============ ==============

The top's exchange is 46.118 mW of repeaters and muxes at one toggle a
cycle (11,740 cells) and 6.567 mW of switching on the banks' xo wires,
less the window power that those cells already had.

3. Drop per level
=================

The worst drop of each level and rail is given below. The specification's
shares are 0.3% for the bank and 2.1% for the top at 1.0 times (0.375%
and 2.625% at 1.25 times). The bank is fed at its M5 pins, the top at 240
VDD and 240 VSS feed points on M9.

===== ==== ======== ======= ======== ======= ======= ==================================
Level Rail 1.0x,    1.0x,   1.25x,   1.25x,  Limit,  Worst instance (x, y in um)
           mV       %       mV       %       1.0x %
===== ==== ======== ======= ======== ======= ======= ==================================
bank  VDD  1.524    0.218   1.905    0.272   0.300   ``clkbuf_0_g_mul[0].u_sched.post_clk``
                                                     (93.58, 53.73)
bank  VSS  1.377    0.197   1.721    0.246   0.300   ``FILLER_193_1711`` (93.53, 53.46)
top   VDD  12.889   1.841   16.111   2.302   2.100   ``FILLER_790_4676`` (253.61, 214.65)
top   VSS  13.253   1.893   16.566   2.367   2.100   ``place30580`` (259.34, 176.58)
===== ==== ======== ======= ======== ======= ======= ==================================

::

    peak_ir: mcs_bank PASS: worst 0.218% at 1.0x (limit 0.30%), 0.272% at 1.25x (limit 0.375%)
    peak_ir: mcs_top PASS: worst 1.893% at 1.0x (limit 2.10%), 2.367% at 1.25x (limit 2.625%)

The top's solve joins all supply pins of a bank in one node, so it gives
one drop per bank and rail. These drops at 1.0 times are listed below.

======= ======= =======
Bank    VDD, %  VSS, %
======= ======= =======
u_bank0 0.478   0.539
u_bank1 0.591   0.585
u_bank2 0.545   0.585
u_bank3 0.526   0.560
u_bank4 0.765   0.539
u_bank5 0.832   0.649
u_bank6 0.827   0.596
u_bank7 0.773   0.574
======= ======= =======

VDD reads 0.77 to 0.83% at the pins of the south row and 0.48 to 0.59% at
those of the north row, while VSS lies between 0.54 and 0.65% in both
rows. The cause of this difference was not traced.

4. Combined drop
================

A cell of a bank sees the top's drop at its bank's pins plus the bank's
own drop from the pins to the cell. The combined figure is therefore the
bank's worst drop added to the top's drop at the pins of the worst bank,
which is ``u_bank5`` on both rails. Every bank has the same layout and
peak power, so no other bank can be worse. The top's worst cells lie in
the spine, outside every bank, where no bank drop adds. The worst drop on
the die is thus the larger of the combined figure and the top's worst.
The sum of the two levels' worst drops adds drops at different places and
is given as a bound only. The figures are listed below in percent of 0.70
V against the specification's 3% per rail at 1.25 times.

============================== ======== ========= ======== =========
Figure                         VDD,     VDD,      VSS,     VSS,
                               1.0x %   1.25x %   1.0x %   1.25x %
============================== ======== ========= ======== =========
top, at the pins of u_bank5    0.832    1.040     0.649    0.811
bank, worst cell               0.218    0.272     0.197    0.246
bank cell, combined            1.050    1.312     0.845    1.057
top cell, worst (spine)        1.841    2.302     1.893    2.367
worst on the die               1.841    2.302     1.893    2.367
sum of the worst (bound)       2.059    2.574     2.090    2.612
limit                          2.400    3.000     2.400    3.000
============================== ======== ========= ======== =========

Both rails meet the limit, with 0.70 points of margin on VDD and 0.63 on
VSS at 1.25 times. The bound meets it as well.

5. Drop map of the top
======================

.. image:: 019_top_peak_drop.png
   :width: 600

The map shows the top's drop at 1.0 times over the die for each rail. A
top cell's drop is taken from the solver's voltage file, and each 1 um
square shows the largest in it. Each bank outline shows the single drop
at that bank's pins. The white squares are the rail's bumps, and the
white lines inside the bank outlines are the empty halos. The picture is
generated by ``scripts/ir_map.py`` from the solve of section 3.

The drop is highest in the spine, in one area between ``u_bank1`` and
``u_bank5`` and a smaller one between ``u_bank2`` and ``u_bank6``. The
worst region on both rails is the spine between ``u_bank1`` (north) and
``u_bank5`` (south), at x = 254 to 259 um. The worst VDD cell lies 11
um below ``u_bank1`` and the worst VSS cell 11 um above ``u_bank5``. The
worst VDD cell lies 43 um from the nearest
VDD bump (E5) and the worst VSS cell 44 um from the nearest VSS bump
(E6), close to the 50 um that is the farthest any point lies from a bump
of its rail. The 30 x 30 um square around the worst VSS cell draws 5.234
mW at the peak, 4.985 mW of it in exchange repeaters and muxes, which is
5.8 W/mm2 against 1.04 W/mm2 over the whole die.

6. Not checked
==============

- The SRAM views are typical only, so every figure is an estimate.
- The solve is static at TT. Dynamic drop, decoupling and
  electromigration were not analysed.
- The bumps are ideal sources at their feed points on M9, with no
  resistance of bump or package.
- The top's solve ties the supply pins of each bank to one node, and the
  bank's own solve holds its pins at the ideal supply. The spread of the
  top's voltage along a bank's pins is therefore not resolved, and the
  combined figure adds the bank's worst drop to that one node's drop.
- The combined figures come from ``scripts/ir_map.py``, and no project
  check holds them. Each level's check holds its own share, and the shares
  add up to the specification's 2.4% at 1.0 times.
- The cause of the higher VDD drop at the pins of the south row was not
  traced.
