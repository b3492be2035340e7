.. ----------------------------------------------------------------------
.. 017_clean_rebuild.rst    both levels rebuilt from a clean checkout
.. ----------------------------------------------------------------------

===================================================
Run 017: both levels rebuilt from a clean checkout
===================================================

1. Run
======

The build machine was replaced before this run, and its build folder was
empty. Both levels were rebuilt by ``make -j2 signoff THREADS=14`` from a
clean checkout of commit a901862, which pins the thread counts of the
layout stages in the ``Makefile`` to those of the recorded runs (bank 8,
the top's synthesis and floorplan 8, its power grid to global route 9, its
detailed route and first routed repair 14, its second routed repair 10).
The run is not finished: at the time of this record the top is in its
second routed repair. The bank's sign-off run and its own checks were
made beside the top's placement, from the same checkout, into a folder
outside the build (``signoff run signoff/mcs_bank.toml -j 5 --out ...``,
without ``--record``). The SRAM views are typical only, so every timing and
power figure below is an estimate.

2. Bank
=======

The bank's stages took the times below at 8 threads. The machine is
slower than run 014's: the detailed route took 2,214 s against 1,458 s.

=============== ========= =============== =========
Stage           Time      Stage           Time
=============== ========= =============== =========
synthesis       39 s      detailed route  2,214 s
floorplan       10 s      fill            23 s
power grid      41 s      routed repair   2,271 s
placement       271 s     final           34 s
clock tree      120 s     GDS             11 s
global route    168 s     views           79 s
=============== ========= =============== =========

The routed repair's detailed route stopped once on the pin without an
access point that run 014 met (``sum_data[23]_reg``), and ended with 0
violations after that cell's nets were rerouted. CI's bank flow, run on a
second clean checkout of the same commit, wrote a netlist and placed
database equal byte for byte to this run's.

.. image:: 017_bank_final.png
   :width: 400

The sign-off run passed in 1,075 s:

::

    SIGNOFF PASS mcs_bank: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults
    figures: bench_pair_cycles=36 synth_cells=28633 cell_area_um2=4274.5
             wire_length_um=2.6625e+05 power_mw=34.13
             setup_slack_ns=0.010166 hold_slack_ns=0.010286

Every one of these figures equals runs 009 and 014. The project's own
checks of the bank gave the same results as run 014:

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

3. Top, so far
==============

=============== ========= ========= ========================================
Stage           Threads   Time      Result
=============== ========= ========= ========================================
synthesis       8         44 s
floorplan       8         9 s
power grid      9         240 s
placement       9         467 s     37,080 cells, 5,349.5 um2, SLVT 3.6%,
                                    setup -17.9 ps at SS, as run 014
clock tree      9         847 s     setup +10.4 ps at SS, hold +11.8 ps at
                                    FF, as run 014
global route    9         1,487 s   setup -18.7 ps before repair, +11.7
                                    ps after, hold +14.3 ps at FF, no
                                    overflow, as run 014
detailed route  14        10,440 s  25,086 violations after the 0th
                                    iteration and 0 after the last, as run
                                    014
fill            14        75 s
routed repair   14        3,599 s   327 cells added or resized, 615 nets
                                    rerouted, estimate +8.7 ps at SS, as
                                    run 014
=============== ========= ========= ========================================

Only the figures named were compared: the earlier runs' databases went
with the earlier machine, so no byte comparison with them was possible.

4. Not yet run
==============

The top's second routed repair, flavour repair, final stage, GDS and views,
its sign-off run and the own checks of the top and of both levels flat
have not run in this run. ``make signoff`` resumes from the second routed
repair, since every earlier stage's result stands with its stamp.
