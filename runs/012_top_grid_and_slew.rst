.. ----------------------------------------------------------------------
.. 012_top_grid_and_slew.rst    top rebuilt with the denser grid, the
..                              slew limit and the route settings
.. ----------------------------------------------------------------------

========================================================================
Run 012: top rebuilt with the denser grid, slew limit and route settings
========================================================================

1. Run
======

The top was rebuilt from the floorplan over the bank of run 009 with the
changes of run 011's record on top of run 010's fixes: six M8 and M9 strap
pairs a bump pitch, the specification's 320 ps slew limit on the whole
design in the top's SDC, and the top's own global-route settings (M4 to M7
at an adjustment of 0.15, the first route let through after 10 rounds). The
stages ran as ``make -o bank-views -o bank-final top-views top-route-image
top-image THREADS=12``, with detailed routing and the later stages run
again at 14 threads after the first attempt was cut off in its fourth
round. The SRAM views are typical only, so every timing and power figure
below is an estimate.

.. image:: 012_top_groute.png
   :width: 500

The picture shows the top after global route and its repair.

2. Result
=========

======================= ============== =====================================
Figure                  Target         Measured
======================= ============== =====================================
placed cells                           37,080; SLVT 3.6%; 5,349.5 um2
                                       (run 011: 35,885 and 5,236.7 um2)
slew repair, placement                 1,985 violations, 9,453 buffers in
                                       2,025 nets (run 011: 1,767 and
                                       9,230 in 2,024)
setup slack, SS         0              +10.4 ps after the tree
hold slack, FF          0              +11.8 ps after the tree (1,857 hold
                                       buffers)
global route            no overflow    none after the rounds of the first
                                       route (13 min 47 s); the incremental
                                       route after repair reported no
                                       congestion
setup slack, SS         0              -18.7 ps at global route before
                                       repair, +11.7 ps after it
hold slack, FF          0              -19.3 ps before repair, +14.3 ps
                                       after it (686 hold buffers)
======================= ============== =====================================

The first global route's report:

::

    Layer    Resource   Demand   Usage (%)  Max H / Max V / Total Overflow
    M2        1853132   598787     32.31%     0 /  0 /  0
    M3        2292546   406683     17.74%     0 /  0 /  0
    M4        1955529   580458     29.68%     0 /  0 /  0
    M5        1880551   289876     15.41%     0 /  0 /  0
    M6        2319668   380645     16.41%     0 /  0 /  0
    M7        3671738   115699      3.15%     0 /  0 /  0
    Total    13973164  2372148     16.98%     0 /  0 /  0

The global-route stage took 30 min in all (run 011's first route alone ran
2 h 25 min and failed).

3. Routing and routed repair
============================

The routed stages are given below.

======================= ============== =====================================
Figure                  Target         Measured
======================= ============== =====================================
detailed route          0 violations   25,086 after the first iteration,
                                       12 after the 9th (all "Rect Only"
                                       on M4 and M5), 0 after the 59th
                                       (3 h 14 min at 14 threads; run 010:
                                       53 iterations, 1 h 49 min)
routed repair, slew                    224 violations on the extracted
                                       layout; 246 buffers in 222 nets,
                                       3 cells resized
routed repair, setup    0              -49.6 ps at SS on the extracted
                                       layout; +0.1 ps by the repair's own
                                       estimate (142 cells resized, 118 of
                                       them threshold swaps)
routed repair, hold     0              -11.3 ps at FF; 58 hold buffers
repair's detailed route 0 violations   615 nets rerouted; 15,813 after the
                                       first iteration, 0 after the 7th
                                       (52 min for the stage)
final cells                            40,663; SLVT 5.0%
======================= ============== =====================================

.. image:: 012_top_final.png
   :width: 500

The picture shows the routed top. The six M8 and M9 strap pairs of each
bump pitch cover most of the die at this scale.

4. Sign-off run
===============

The whole sign-off run (``signoff run signoff/mcs_top.toml -j 11
--record``) gave the lines below (failing items in full, passing checks by
name).

::

    PASS  lock size structure design bench equiv coverage gatesim rtl
          grid mutants lvs placement power parasitics corners clocks
          constrained exceptions sdc macros ir routing levels
    N/A   frozen rebuilt antenna faults
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 138 pins over; worst place25095/A 0.5537 ns
                 (at most 0.32), place30810/A 0.5357 ns (at most 0.32)
            (66 pins at TT, 51 at FF, the same in shift mode)
    OPEN  slack        29 of 30 items passed
            fail setup/func/SS: -0.16592 ns (at least 0),
                 u_bank4/xo_data[118] to u_bank3/xi_data[118]; 197 of
                 10388 endpoints miss, by 10.37 ns in all
    FAIL  crossings    5 of 6 items passed
            fail pending/synchroniser/u_regs.request_reg: nothing fails
                 under the pending row ...: remove the row
    FAIL  drc          3 of 5 items passed
            fail pending/rule/M6.W.3: nothing fails under the pending row
            fail pending/rule/M7.W.3: nothing fails under the pending row
            note: the deck ran on 464 of the die's 2320 windows
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row
                 mcs_top:record: remove the row
            note: 17 figures were written to runs/signoff.csv
    OPEN  goals        bench_pair_cycles: 36 (at most 18), pending
    SIGNOFF FAIL mcs_top (not signed off): 24 passed; failed: crossings,
          drc, record; open: slack, electrical, goals

The run took 1 h 25 min. The crossings, drc and record checks failed only
on their pending rows, which run 010's misses had left and which this run
no longer needs: the scan chain of ``pclk`` no longer ends on a
synchronizer's first stage, the clock trunk's width breaks no rule, and the
record row is written. The rows are removed, so the same layout would give
SIGNOFF OPEN, with setup and slew as its misses. Hold is met in every mode
and corner (+4.1 ps). The power check gave 287.3 mW for the workload
window, and the static drop solve 1.30% on VDD (9.09 mV) and 1.18% on VSS
against 2.1% (run 010: 1.71% and 1.68%).

The project's own checks on the final database gave the results below.

=================== ========================================================
Check               Result
=================== ========================================================
scan_shift.py       pass: 140 chains, 31,582 flops, 330 cycles
reset_x.py          pass: 30 of 30 control outputs known after reset
check_layout.tcl    pass: channels 12.00 um, spine 60.21 um, 887 pins on
                    their edges, no signal above M7, SLVT 5.0%
bump_map.py         pass: 48 VDD and 48 VSS bumps, 240 sources of each net
peak_power.tcl      pass: 44.992 mW in the cells and 6.589 mW in the
                    exchange wires at full rate
peak_ir.tcl         pass: 1.833% at 1.0 times the peak power (limit 2.1%)
                    and 2.291% at 1.25 times (limit 2.625%), 230.6 mW at
                    the peak (estimate; run 010: 2.185% and 2.732%)
flat_timing.tcl     fail: see the table below
=================== ========================================================

Flat timing through both levels is given below.

===== ====== ============= ============= ==============================
Mode  Corner Setup WNS     Hold WNS      Clock insertion
===== ====== ============= ============= ==============================
func  SS     -183.5 ps     +1.4 ps       292.7 to 455.7 ps
func  FF     +158.1 ps     -4.8 ps       202.8 to 314.7 ps
shift SS     +1209.0 ps    +1.4 ps       292.7 to 455.7 ps
shift FF     +1623.1 ps    -4.8 ps       202.8 to 314.7 ps
===== ====== ============= ============= ==============================

At SS in the ``func`` mode, 276 bank-to-bank endpoints miss (the exchange),
5 top endpoints behind the trace inputs (worst -41.2 ps) and 3 bank inputs
of the trace broadcast (worst -6.0 ps, against -144.0 ps in run 010). The
top's tree reaches the eight bank clock pins at 211.8 to 218.1 ps at SS
(plan 225 ps).

5. Diagnosis
============

Exchange setup after the routed repair
--------------------------------------

The sign-off run's worst path leaves ``u_bank4`` (south-west corner) and
crosses to ``u_bank3`` (north-east corner). The routed repair's slew step
split the net behind ``place27870`` with a BUFx2 (``wire35911``), which now
drives 42.4 fF at 279 ps of slew, and the BUFx5 after it takes 246.5 ps.
All 197 failing endpoints are exchange inputs, nearly all between the four
corner banks (0, 3, 4 and 7).

::

    Fanout       Cap      Slew     Delay      Time   Description
         3   25.4739    0.1679    0.3966    0.6126 ^ u_bank4/xo_data[118] (mcs_bank)
         1   24.0174    0.1132    0.0866    0.6992 ^ place27871/Y (BUFx3_ASAP7_75t_L)
         2   12.2868    0.0365    0.0851    0.7844 ^ place27870/Y (BUFx6f_ASAP7_75t_L)
         2   42.4181    0.2791    0.0881    0.8725 ^ wire35911/Y (BUFx2_ASAP7_75t_L)
         3   19.2442    0.0748    0.2465    1.1190 ^ place27869/Y (BUFx5_ASAP7_75t_L)
         2   26.2004    0.1765    0.1150    1.2340 ^ place27867/Y (BUFx2_ASAP7_75t_L)
         1    0.9523    0.0299    0.1125    1.3466 ^ _37046_/Y (AO22x1_ASAP7_75t_R)
         1    5.4278    0.0708    0.0456    1.3921 ^ _37053_/Y (OR4x1_ASAP7_75t_L)
                        0.0713    0.0035    1.3957 ^ u_bank3/xi_data[118] (mcs_bank)

The net that ``wire35911`` drives was rerouted by the repair's incremental
route on the lowest layers: 215.6 um, of which 112.4 um on M2 and 60.3 um
on M3 (``report_wire_length -detailed_route``). The second split net on the
same path (``wire35918``) has 268.4 um with 89.4 um on M2 and M3. The
repair sized these buffers with the placement estimate, about 165 um for
the first net between its pins at the platform's mean signal resistance of
32 ohm/um, where the route is 30% longer and half of it lies on M2 at
46 ohm/um. Its setup repair judged the new nets the same way, so it
reported +0.1 ps where the extraction gives -165.9 ps. The slew misses of the sign-off run (138 pins
at SS, worst 0.5537 ns at ``place25095/A``) lie at the far ends of long
nets: 96 inputs of placement buffers, 7 of the repair's own buffers, 34
logic inputs, and one bank pin (``u_bank6/trc_data[42]``, 0.3217 ns).

The repair's incremental route ran without the top's route settings and
without resistance-aware routing, and its new nets competed with a fully
routed layout for the upper layers. ``flow/eco.tcl`` now gives that route,
at the top only, the global-route stage's layer settings and
resistance-aware routing. A second repair round on the extraction of the
first, so that a repair is judged on routed wires before sign-off, is not
yet written.

Trace inputs in flat timing
---------------------------

The registers behind the trace inputs are clocked 32 ps before the mean
clock arrival of both levels at SS, and 44 ps after it at FF, because the
bank's cell-dominated tree slows more from FF to SS than the top's
wire-dominated tree. The top's repair times these ports against its own
mean arrival, which gives a different window. At FF this leaves
``trace_tdata[92]`` 4.8 ps short of hold in flat timing, and at SS the hold
buffers added at FF (a BUFx2 driving 28.2 fF, 199 ps) cost the trace input
41.2 ps of setup. The sign-off run passes hold in every mode and corner.

6. Not met or not checked
=========================

- The sign-off run's misses stand in ``signoff/pending`` with their
  figures: setup on the exchange (-165.9 ps, worse than run 010's
  -53.9 ps), and slew at the far ends of the repair's new nets (138 pins at
  SS).
- Flat timing misses setup by 183.5 ps on the exchange and by 41.2 ps at a
  trace input, and hold by 4.8 ps at a trace input at FF. The flat miss of
  run 010 on the trace broadcast (-144.0 ps) is down to -6.0 ps.
- The change to the routed repair's route has not been run. The trace
  inputs' window between the two mean arrivals is not worked on.
