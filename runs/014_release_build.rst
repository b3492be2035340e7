.. ----------------------------------------------------------------------
.. 014_release_build.rst    both levels rebuilt from a clean checkout
.. ----------------------------------------------------------------------

==================================================
Run 014: both levels rebuilt from a clean checkout
==================================================

1. Run
======

Both levels were rebuilt by make from a clean checkout of commit af42537,
with an empty build folder, as ``make -j2 signoff THREADS=8``. The bank
ran through its views in that command. The command was then stopped at
the top's power grid, and the top went on stage by stage from the same
checkout: ``make top-groute top-image THREADS=9``, then ``make -j2 signoff
THREADS=14`` from detailed routing, the thread count of run 012's detailed
route. The bank's sign-off run (``signoff run signoff/mcs_bank.toml -j 6
--record``) and its own checks ran beside the top's placement. The SRAM
views are typical only, so every timing and power figure below is an
estimate.

2. Bank
=======

The bank's stages took the times below at 8 threads.

=============== ========= =============== =========
Stage           Time      Stage           Time
=============== ========= =============== =========
synthesis       31 s      detailed route  1,458 s
floorplan       8 s       fill            17 s
power grid      27 s      routed repair   1,588 s
placement       175 s     final           35 s
clock tree      73 s      GDS             8 s
global route    101 s     views           66 s
=============== ========= =============== =========

The routed repair's detailed route stopped once on a pin without an access
point (``sum_data[23]_reg``) and ran again with that cell's nets rerouted,
as ``flow/eco.sh`` provides. The detailed route ended with 0 violations.

.. image:: 014_bank_final.png
   :width: 400

The sign-off run passed in 674 s:

::

    PASS  lock size structure design crossings grid lvs placement
          electrical parasitics slack corners equiv bench macros routing
          exceptions constrained clocks sdc gatesim coverage power drc rtl
          ir mutants
    N/A   rebuilt frozen antenna levels goals faults record
    figures: bench_pair_cycles=36 synth_cells=28633 cell_area_um2=4274.5
             wire_length_um=2.6625e+05 power_mw=34.13
             setup_slack_ns=0.010166 hold_slack_ns=0.010286
    SIGNOFF PASS mcs_bank: 27 passed

Every figure that the run wrote to ``signoff.csv`` equals run 009's, so
the rebuild repeats the bank of run 009. The project's own checks of the
bank gave the results below.

=================== ========================================================
Check               Result
=================== ========================================================
scan_shift.py       pass: 16 chains, 3,542 flops, 262 cycles
reset_x.py          pass: 3 control outputs known after reset
check_layout.tcl    pass: 10 checks
peak_power.tcl      pass
peak_ir.tcl         pass: 0.218% at 1.0 times (limit 0.30%), 0.272% at
                    1.25 times (limit 0.375%)
=================== ========================================================

3. Top
======

The top's placement repeats run 012's: 37,080 cells, 5,349.5 um2 of
cells, SLVT 3.6%, setup -17.9 ps at SS when placed, and +10.4 ps at SS
with hold +11.8 ps at FF after the clock tree. Its global route repeats
run 012's too (setup -18.7 ps before repair and +11.7 ps after it, hold
+14.3 ps at FF). The stages took the times below.

=============== ========= ======= =========================================
Stage           Threads   Time    Result
=============== ========= ======= =========================================
power grid      9         199 s
placement       9         357 s   as run 012
clock tree      9         539 s   as run 012
global route    9         1,013 s as run 012, no overflow
detailed route  14        7,298 s 0 violations after the 59th iteration
fill            14        47 s
routed repair   14        2,584 s as run 013 (estimate +8.7 ps at SS)
=============== ========= ======= =========================================

In the router's numbering, the detailed route left 25,086 violations
after its 0th iteration and 12 after the 9th (3 "Rect Only" on M4 and 9
on M5). The iterations from the 10th on took 57 min, 50 min of them in the
single-threaded "guides tiles" iterations, before the last of the 12 was
cleared in the 59th.

Second routed repair
--------------------

The second routed repair (``flow/resize.tcl``) ran here for the first
time on a whole layout. Its first attempt stopped after the sizing, when
``repair_design``, which was to split the nets that the widest driver
could not bring under the limit, could not rebuild the global route of
another net::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    '_47825_/Y' and net '_17983_' at grid (330885, 173565): found route
    to 1 pins, expected 2

The split was then written in the script: the half of the net's loads
farthest from its driver is moved behind a buffer of the driver's cell at
their centroid (``insert_buffer``). Its second attempt crashed in
``insert_buffer`` (signal 11 in ``makeNewInstName``), which needs the new
buffer's and net's names. The third attempt gave the figures below, on
the extraction of the first repair.

=================== ================================= =====================
Step                Result                            Slew pins over 310 ps
=================== ================================= =====================
before              setup -147.2 ps at SS, hold       143
                    -7.1 ps at FF
setup by sizing     setup +20.1 ps at SS; 265 cells   83
                    upsized, 518 threshold swaps
slew by sizing      setup +17.4 ps at SS; 42 drivers  30
                    upsized in 5 rounds
split               58 of 116 loads of place21984 and 0 (new nets estimated)
                    21 of 42 of wire32743, both
                    BUFx24 SL drivers of exchange
                    selects
hold                1 hold buffer in func, none in
                    shift
=================== ================================= =====================

The stage then legalized 233 new or resized cells and rerouted 408 nets.
Its detailed route ended with 0 violations, and the final stage, GDS and
views followed.

Flat timing through both levels in ``func`` at SS (``flat_timing.tcl``),
run on the final netlists and parasitics, gave setup -15.9 ps (TNS
-163.7 ps) against run 013's -161.2 ps, hold +22.6 ps, and clock insertion
of 297.3 to 456.7 ps. The exchange now misses by at most 14.1 ps
(``u_bank3/xo_data[28]`` to ``u_bank0``), and the worst path is the trace
broadcast to ``u_bank3`` (``trc_data[28]``), unchanged from run 013. The
other modes and corners were not run.

4. Top sign-off
===============

The top's sign-off run (``signoff run signoff/mcs_top.toml -j 12
--record``, from ``make -j2 signoff THREADS=12``) was first cut off by the
end of a session, after its power check. It was run again whole on the
same database, with the pending setup row removed, since that run had
found nothing failing under it; commit a88aaa1 changes nothing else.
The bank's sign-off passed again in that
command (434 s). The top's run ended in 3,097 s:

::

    PASS  lock size design equiv structure bench coverage gatesim rtl
          placement mutants grid lvs macros crossings parasitics slack
          corners drc power ir clocks constrained exceptions sdc routing
          levels
    OPEN  electrical  slew/func/SS: 4 pins over; worst place27314/A
          0.3463 ns (at most 0.32), place25232/A 0.33 ns; 1 pin at TT
          (0.3374 ns) and FF (0.3341 ns); the same in shift
    OPEN  goals       bench_pair_cycles: 36 (at most 18)
    N/A   frozen antenna rebuilt faults record
    figures: setup_slack_ns=0.001684 hold_slack_ns=0.010051
             power_mw=287.36 wire_length_um=1.3787e+06
             cell_area_um2=5296.1
    SIGNOFF OPEN mcs_top (not signed off): 27 passed; open: electrical,
    goals

Setup is met in every mode and corner, worst +1.7 ps at SS on
``u_bank3/xo_data[28]`` to ``u_bank0/xi_data[28]`` (run 013: -147.2 ps on
168 endpoints). Hold is met, worst +10.1 ps at FF. The static drop is
1.31% on VDD and 1.18% on VSS. Slew misses at four load pins, none of
which the second repair had found over its limit: their nets were routed
again by that repair, since a cell on each changed its size, and came
back with more resistance than the wires they were judged on (the net of
``place27314/A``: 5,117 ohm in the first repair's extraction, 6,983 ohm
in the final one, with the driver's own slew at 40 ps and the load's at
346 ps). Run 015 takes this up.

.. image:: 014_top_final.png
   :width: 600

The final layout above is drawn with the M8 and M9 supply grid over the
banks. The project's own checks ran after the command:

=================== ========================================================
Check               Result
=================== ========================================================
scan_shift.py       pass: bank 16 chains, 3,542 flops; top 140 chains,
                    31,582 flops, 330 cycles
reset_x.py          pass: 3 bank and 30 top control outputs known
flat_timing.tcl     func SS: setup -15.9 ps (TNS -163.7 ps), hold
                    +22.6 ps; func FF: setup +167.2 ps, hold +6.1 ps;
                    shift SS and FF met (hold +19.6 ps and +5.9 ps);
                    insertion 297.3 to 456.7 ps at SS
check_layout.tcl    pass: bank 10 checks, top 18 checks
bump_map.py         pass: 96 bumps, 240 VDD and 240 VSS sources on M9
peak_power.tcl      pass on both levels
peak_ir.tcl         pass: bank 0.218% and 0.272%; top 1.904% at 1.0x
                    (limit 2.10%) and 2.379% at 1.25x (limit 2.625%)
=================== ========================================================

The flat hold miss of run 013 at FF (``trace_tdata[92]``, -5.4 ps) is
gone. In flat timing at SS the trace broadcast into ``u_bank3`` misses by
15.9 ps, where the top's sign-off with the bank's timing view gives
+29.6 ps: the view holds one setup value a pin, taken behind the BUFx4
that the bank's constraints drive its inputs with, and the top drives
``trc_data[28]`` at 188 ps of slew, which slows the bank's first cells.
On the exchange flat timing reads 15.8 ps worse than the view
(-14.1 ps against +1.7 ps).

5. Not met or not checked
=========================

- Slew at four load pins at SS (one at TT and FF), in ``signoff/pending``.
- Flat timing in ``func`` at SS misses setup by 15.9 ps, on the trace
  broadcast and on the exchange.
- The pair-cost goal (36 cycles against 18), in ``signoff/pending``.
- ``make signoff`` was not run in one piece: it was stopped after the
  bank and resumed by stage, so that the top's detailed route could run
  at 14 threads. The top's stages from the second repair on ran from
  commit a7425c2 and its two fixes, which change only that stage.
