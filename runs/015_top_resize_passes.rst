.. ----------------------------------------------------------------------
.. 015_top_resize_passes.rst    second routed repair in passes
.. ----------------------------------------------------------------------

=======================================
Run 015: second routed repair in passes
=======================================

1. Run
======

Run 014's sign-off found slew over at four load pins of the top that the
second routed repair had not found over its limit. Each of their nets had
been routed again by that repair, since a cell on it changed its size, and
came back with more resistance than the wire it was judged on. For the
load ``place27314/A`` the first repair's extraction gave the net 5,117 ohm
and 299 ps of slew; the final extraction gave 6,983 ohm and 346 ps, with
the same BUFx10 driver at 40 ps on its own output. The exchange path
that the repair had sized to +17.4 ps came back at +1.7 ps.

Flat timing in ``func`` at SS missed by 15.9 ps on the trace broadcast
into ``u_bank3``, where the top's sign-off with the bank's timing view
gives +29.6 ps. The view holds one setup value a pin (the Liberty view
that ``write_timing_model`` wrote has scalar checks), taken behind the BUFx4 that
the bank's constraints drive its inputs with. The top drove
``u_bank3/trc_data[28]`` at 188 ps of slew, which slows the bank's first
cells, a hold buffer among them.

Three changes to ``flow/resize.tcl`` and ``flow/resize.sh`` follow:

- The repair runs in up to three passes. Pass 1 reads the first routed
  repair and its extraction; each later pass reads the pass before it and
  a new extraction of it, and ends at once if that input meets setup,
  hold and slew.
- A driver whose own slew is under half of its worst load's is not
  widened, since the wire makes the slew. The loads over the limit are
  moved behind a buffer halfway from the driver to their centroid.
- Bank inputs within 60 ps of setup are held to 80 ps of slew, as load
  pins of the slew repair.

The stage's first attempt was killed by the machine's memory limit in
its detailed route, which ran beside a sign-off run and a trial of the
repair. It had shown that incremental timing,
after the slew repair's cell changes, read a worst setup slack of
-987.6 ps at SS where a full report gave +17.4 ps. Each summary and each
round of the slew repair now starts from a full update
(``sta::delays_invalid``); ``sta::network_changed``, tried first, dropped
the constraints and read every slack as infinite.

The top was run from run 014's first routed repair (``5_4_eco``), with the
earlier stages as run 014 made them, by ``make top-views top-route-image
THREADS=10`` from commit 1d64e55; the stage took 7,612 s for its three
passes. The bank is run 014's. The SRAM views are
typical only, so every timing figure below is an estimate.

2. Passes
=========

The figures below are the repair's own, on the extraction named. Setup
is at SS and hold at FF; slew counts the load pins over 0.32 ns at SS, and
the bank-input column the bank inputs over 80 ps within 60 ps of setup.

===== ======================== ======== ======= ====== ======= ============
Pass  Input                    Setup,   Hold,   Slew   Bank    Changed
                               ps       ps             inputs
===== ======================== ======== ======= ====== ======= ============
1     first repair             -147.2   -7.1    102    12      241 cells,
                                                               444 nets
2     pass 1                   -3.1     +4.5    4      2       57 cells,
                                                               105 nets
3     pass 2                   +1.9     +10.6   3      0       19 cells,
                                                               34 nets
===== ======================== ======== ======= ====== ======= ============

Each pass sized setup to +20 ps by its own figures, and each pass's
reroute took most of that back: +17.4 ps became -3.1 ps after pass 1,
+20.1 ps became +1.9 ps after pass 2, and +20.0 ps became +2.1 ps after
pass 3 (sign-off, on a top input) and +9.5 ps on the exchange. The slew misses left after each
reroute are few but new each time, at single loads far from their
drivers (``place27315``, ``place27387``, ``place28476`` and ``place28536``
after pass 1; ``place28302``, ``wire32523`` and ``place30536`` after pass
2), and each was split halfway. In pass 1 the exchange select nets
(``place21984``, ``place22008``, ``wire32743``) were split with their
drivers kept: 29, 12 and 7 loads moved halfway.

Each pass took about 40 min at 10 threads, most of it in the detailed
route, whose first iterations cover the whole die however few nets
changed (pass 2: 4,466 violations after the 0th iteration for 105
rerouted nets, 13 min 36 s).

3. Sign-off
===========

``make -j2 signoff THREADS=14`` then ran from commit 896fab6, which drops
the top's slew row from ``signoff/pending``, since the final extraction
had no load pin over the limit. The bank's sign-off passed again (447 s).
The top's run (``signoff run signoff/mcs_top.toml -j 14 --record``) ended
in 2,778 s:

::

    PASS  lock size equiv design structure bench coverage placement
          gatesim rtl grid crossings mutants lvs macros power electrical
          parasitics slack corners drc clocks constrained exceptions sdc
          ir routing levels
    OPEN  goals       bench_pair_cycles: 36 (at most 18)
    N/A   frozen antenna rebuilt faults record
    figures: setup_slack_ns=0.002086 hold_slack_ns=0.010349
             power_mw=287.36 wire_length_um=1.3789e+06
             cell_area_um2=5299.9
    SIGNOFF OPEN mcs_top (not signed off): 28 passed; open: goals

Every check but the pair-cost goal passes, which stands in
``signoff/pending`` and which the requirements accept at 36 cycles.

================= ============================= =============================
Figure            Run 014                       Run 015
================= ============================= =============================
setup, func SS    +1.7 ps (exchange)            +2.1 ps (``trace_tdata[182]``
                                                input)
hold, FF          +10.1 ps                      +10.3 ps
slew, SS          4 pins over, worst 0.3463 ns  none over, worst 0.312 ns
slew, TT and FF   1 pin over                    none over, worst 0.2962 ns
static drop       1.31% VDD, 1.18% VSS          1.31% VDD, 1.18% VSS
cell area         5,296.1 um2                   5,299.9 um2
================= ============================= =============================

.. image:: 015_top_final.png
   :width: 600

The final layout above is drawn with the M8 and M9 supply grid over the
banks.

The project's own checks ran after the command:

=================== ========================================================
Check               Result
=================== ========================================================
scan_shift.py       pass: bank 16 chains, 3,542 flops; top 140 chains,
                    31,582 flops, 330 cycles
reset_x.py          pass: 3 bank and 30 top control outputs known
flat_timing.tcl     func SS: setup -6.3 ps (TNS -6.5 ps, 2 endpoints),
                    hold +22.6 ps; func FF: setup +167.2 ps, hold
                    +10.8 ps; shift SS and FF met (hold +20.1 ps and
                    +6.3 ps); insertion 297.3 to 456.7 ps at SS
check_layout.tcl    pass: bank 10 checks, top 18 checks (40,678 cells,
                    SLVT 5.9%)
bump_map.py         pass: 96 bumps, 240 VDD and 240 VSS sources on M9
peak_power.tcl      pass on both levels
peak_ir.tcl         pass: bank 0.218% and 0.272%; top 1.883% at 1.0x
                    (limit 2.10%) and 2.353% at 1.25x (limit 2.625%)
=================== ========================================================

The trace broadcast, which missed by 15.9 ps in run 014, is now met in
flat timing: the bank inputs near setup are driven at 80 ps of slew or
less. Two exchange endpoints still miss, worst ``u_bank3/xo_data[28]``
to ``u_bank0/u_seq.xi_data_q[28]`` by 6.3 ps, where a report with the
bank's view on the same extraction gives +9.5 ps to
``u_bank0/xi_data[28]``. Five of
the path's eight top cells are RVT or LVT (``place28537``,
``place28536``, ``load_slew35838``, ``_39828_``, ``_39830_``).

4. Not met or not checked
=========================

- Flat timing in ``func`` at SS misses setup by 6.3 ps at two exchange
  endpoints (``signoff/pending``). The cause of the 15.8 ps between the
  bank's view and the flat netlist on the exchange has not been traced.
- The pair-cost goal (36 cycles against 18), in ``signoff/pending``.
- Each pass's reroute took back 10 to 21 ps of the setup it had sized,
  and left a few new slew misses; the third pass's result was judged only
  by the final extraction, where it met both. A pass that sized by
  threshold flavour before width would keep each cell's footprint, and
  so its wires.
- The top's stages before the second repair were not rerun; they are run
  014's, from commit af42537, which this run's commits do not change.
- By the final extraction, ``u_bank3/rst_n`` and ``u_bank7/rst_n`` are
  again over 80 ps of slew within 60 ps of setup, after the third pass's
  reroute (its input had no such bank input). Flat timing meets them.
