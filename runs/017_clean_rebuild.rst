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
The first invocation was stopped by the end of a working session during
the top's second routed repair. The same command was then given again on
the same checkout and build folder: it took every finished stage from its
stamp, ran the second routed repair again from its start, and went on
through flavour repair, final stage, GDS, views, both sign-off runs and the
project's own checks. The second invocation took 4 h 53 min (wall clock,
at most 32.4 GB resident). The bank's sign-off run and its own checks were
also made once beside the top's placement, from the same checkout, into a
folder outside the build (``signoff run signoff/mcs_bank.toml -j 5 --out
...``, without ``--record``). The SRAM views are typical only, so every
timing and power figure below is an estimate.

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


Within ``make signoff`` the bank's sign-off run (``--record``) passed again
in 581 s, 27 checks, with the same figures; its ``record`` check is not
applicable under ``--record``, which writes the figures and compares none.
The figures it wrote to ``runs/signoff.csv`` leave the file unchanged.

3. Top
======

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
first routed    14        3,599 s   327 cells added or resized, 615 nets
repair                              rerouted, estimate +8.7 ps at SS, as
                                    run 014
second routed   10        10,543 s  three passes, each as run 015's (see
repair                              below)
flavour repair  14        792 s     255 cells swapped, as run 016
final           14        88 s
GDS             14        40 s
views           14        177 s     one corner a session: SS, TT, FF
=============== ========= ========= ========================================

The second routed repair's own figures, pass by pass (setup at SS, hold at
FF, load pins over 0.32 ns, bank inputs over 80 ps; from
``reports/5_5_resize.txt``), equal run 015's:

===== ======== ======= ====== ======= ===============
Pass  Setup,   Hold,   Slew   Bank    Cells changed
      ps       ps             inputs
===== ======== ======= ====== ======= ===============
1     -147.2   -7.1    102    12      241
2     -3.1     +4.5    4      2       57
3     +1.9     +10.6   3      0       19
===== ======== ======= ====== ======= ===============

The flavour repair's lines (``reports/5_6_flavour_paths.txt``) equal run
016's: flat setup at SS from -6.3 ps to +10.1 ps, 49 endpoints under
+10 ps, 255 cells swapped, none taken back for hold at FF in either mode.

.. image:: 017_top_final.png
   :width: 600

The final layout, drawn by the flow's image stage, is equal pixel for
pixel to run 016's picture.

4. Top sign-off
===============

The top's sign-off run (``signoff run signoff/mcs_top.toml -j 14
--record``, from ``scripts/signoff.sh``) ended in 3,632 s:

::

    PASS  lock size design equiv structure bench coverage gatesim rtl
          mutants placement crossings lvs grid power macros electrical
          slack parasitics corners drc ir clocks constrained exceptions
          sdc routing levels
    OPEN  goals       fail bench_pair_cycles: 36 (at most 18)
    N/A   frozen antenna rebuilt faults record
    figures: cell_area_um2=5299.9 wire_length_um=1.3789e+06
             power_mw=287.37 setup_slack_ns=0.002086
             hold_slack_ns=0.010349 timed_endpoints=21380
    SIGNOFF OPEN mcs_top (not signed off): 28 passed; open: goals

Every figure equals run 016's, and the figures written to
``runs/signoff.csv`` leave the file unchanged. The static drop is 1.31% on
VDD and 1.18% on VSS, and the worst slew at SS is 0.312 ns at
``place25019/A``, as in run 016. The only open item is the rate goal,
which stands in ``signoff/pending``.

5. Own checks
=============

``scripts/signoff.sh`` ran the project's own checks after the command.
Each result equals run 016's:

=================== ========================================================
Check               Result
=================== ========================================================
scan_shift.py       pass: bank 16 chains, 3,542 flops, 262 cycles; top 140
                    chains, 31,582 flops, 330 cycles
reset_x.py          pass: 3 bank and 30 top control outputs known
flat_timing.tcl     pass in every mode and corner. func SS: setup +10.1
                    ps, hold +22.6 ps; func FF: setup +167.2 ps, hold
                    +10.8 ps; shift SS: hold +20.1 ps; shift FF: hold +6.3
                    ps; insertion 297.3 to 456.7 ps at SS, 206.5 to 315.2
                    ps at FF; bank clock pins 211.6 to 218.7 ps at SS
check_layout.tcl    pass: bank 10 checks (55.1%, 1:1.200), top 18 checks
                    (40,678 cells, SLVT 6.5%, channels 12.00 um, spine
                    60.21 um)
bump_map.py         pass: 96 bumps, 240 VDD and 240 VSS sources on M9
peak_power.tcl      pass on both levels
peak_ir.tcl         pass: bank 0.218% and 0.272%; top 1.893% at 1.0x and
                    2.367% at 1.25x
=================== ========================================================

``make signoff`` ended with exit status 2, since ``scripts/signoff.sh``
counts the top's OPEN verdict as a miss (1 of 17 checks failed or open).

6. Weaknesses
=============

- The whole run takes longer than a working session on this machine
  (about 11 h of stages and checks in all), so it needed two invocations;
  the second routed repair ran twice, the first time stopped unfinished.
- The final stage's own report (``reports/6_final.txt``) gives -27.1 ps of
  hold at SS on the input ``trace_tdata[180]``, where the sign-off run's
  hold at SS in ``func`` passes (worst +39.6 ps, on a register path). The
  final stage reads the SDC before its extraction, so the port budgets'
  reference pin may be chosen on other clock arrivals than the sign-off's
  (``u_trace_dist.port_data[96]_reg/CLK`` there); this cause was not
  checked. The flow's reports are not sign-off figures.
- The weaknesses of runs 015 and 016 stand: the flavour repair swaps every
  eligible cell on a path under the target, not the fewest; it judges
  setup at SS only; its netlist writer repeats eight lines of
  ``flow/final.tcl``; the route settings are repeated in the routed
  repairs; each pass of the second repair routes the whole die again.
