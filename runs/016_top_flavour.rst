.. ----------------------------------------------------------------------
.. 016_top_flavour.rst    threshold-flavour repair chosen by flat timing
.. ----------------------------------------------------------------------

===================================================
Run 016: threshold-flavour repair by flat timing
===================================================

1. Run
======

Run 015's top passed every check of the sign-off command but the
pair-cost goal, while flat timing through both levels missed setup in
``func`` at SS by 6.3 ps on two exchange endpoints
(``u_bank3/xo_data[28]`` to ``u_bank0/u_seq.xi_data_q[28]``, and
``u_bank3/xo_data[87]`` to ``u_bank4``). The top's own timing, with the
bank's timing view, read the first of them at +9.5 ps. Five of the eight
top cells on that path were RVT or LVT.

A new stage, ``5_6_flavour`` (``flow/flavour.sh``, ``flow/flavour.tcl``,
``flow/flavour_paths.tcl``), runs after the second routed repair:

- It extracts the second repair's database and writes its netlist.
- In sta, with both levels' netlists and each bank's parasitics by path
  (the loader that ``scripts/flat_timing.tcl`` uses, now
  ``scripts/flat_design.tcl``), it lists the top's combinational RVT and
  LVT cells on the data paths of every ``func`` SS endpoint under +10 ps
  and swaps them to SLVT, in rounds, until no endpoint is left under +10
  ps or no cell is left to swap. Registers keep their flavour, since it
  moves the clock tree's balance.
- At FF, in ``func`` and in ``shift``, each swap is taken back if its
  cell lies on a path under +10 ps of hold after the swaps.
- OpenROAD then gives the listed cells their new master on the routed
  database. Each SLVT master has the old one's footprint and pins, so no
  wire changes, and the stage checks that before each swap.

The setup target is the flow's setup margin and the hold floor the first
routed repair's hold margin. The stage ran on run 015's second repair by
``make top-views top-route-image THREADS=6`` from commit 92f1c97, then
``make signoff THREADS=7``. The bank is run 014's. The SRAM views are
typical only, so every timing figure below is an estimate.

2. Repair
=========

The stage's own lines (``reports/5_6_flavour_paths.txt`` and
``reports/5_6_flavour.txt``), in 13 min:

::

    flavour setup, func SS, before: worst -6.3 ps, TNS -6.5 ps, 49 endpoints under 10.0 ps
    flavour setup, round 1: 49 endpoints under 10.0 ps, 255 cells swapped
    flavour setup, after round 1: worst 10.1 ps, TNS 0.0 ps, 0 endpoints under 10.0 ps
    flavour hold, func FF, after the swaps: worst 10.8 ps, TNS 0.0 ps, 0 endpoints under 10.0 ps
    flavour hold, func FF: 0 swaps taken back, 255 left
    flavour hold, shift FF, before the swaps: worst 6.3 ps, TNS 0.0 ps, 6 endpoints under 10.0 ps
    flavour hold, shift FF, after the swaps: worst 6.3 ps, TNS 0.0 ps, 6 endpoints under 10.0 ps
    flavour hold, shift FF: 0 swaps taken back, 255 left
    before_setup_slack_SS            9.5 ps
    before_hold_slack_FF             10.3 ps
    cells_swapped                    255
    after_setup_slack_SS             20.2 ps
    after_hold_slack_FF              10.3 ps

Of the 49 endpoints under +10 ps, 48 were on the exchange between banks
and one on the trace broadcast into ``u_bank3`` (+9.9 ps). The 255 cells
were 191 LVT and 64 RVT: 158 buffers (BUFx2 to BUFx16f), 48 OR4x1, 48
AO22x1 and one inverter, the exchange's select and drive cells. The
six shift endpoints under +10 ps of hold at FF were there before the
swaps and lie on no swapped cell. The SLVT share of the top rose from
5.9% to 6.5%.

The difference between the view and the flat netlist on run 015's worst
exchange path was traced in part, in sta on the bank alone with its
netlist and parasitics at SS (a trial outside the flow). The path falls
at ``u_bank0/xi_data[28]``, which the top drives from an OR4x1 at 39.5
ps of slew; the bank's SDC drives the pin with a BUFx4, at 16.4 ps. The
first of the pin's two hold buffers, ``hold6562``, then takes 41.6 ps
flat against 31.7 ps alone, 9.9 ps of the 15.8 ps. The rest lies in the
clock's arrival at the two banks and was not split further.

3. Sign-off
===========

The bank's sign-off passed again (529 s). The top's run
(``signoff run signoff/mcs_top.toml -j 7 --record``) ended in 3,471 s:

::

    PASS  lock size structure design equiv bench coverage crossings
          placement gatesim rtl grid mutants macros lvs electrical
          parasitics slack corners power ir clocks constrained
          exceptions sdc routing drc levels
    OPEN  goals       0 of 1 items passed
    N/A   frozen antenna rebuilt faults record
    figures: setup_slack_ns=0.002086 hold_slack_ns=0.010349
             power_mw=287.37 wire_length_um=1.3789e+06
             cell_area_um2=5299.9
    SIGNOFF OPEN mcs_top (not signed off): 28 passed; open: goals

The command's worst setup path is the same as run 015's, the input
``trace_tdata[182]`` into ``u_trace_dist.port_data[182]_reg`` (+2.1 ps),
which runs through three hold buffers and no cell under +10 ps in flat
timing, so the repair left it. Hold at FF is +10.3 ps as before. Power
moved from 287.36 to 287.37 mW.

.. image:: 016_top_final.png
   :width: 600

The final layout above is drawn with the M8 and M9 supply grid over the
banks; the swaps change no shape that shows at this scale.

The project's own checks ran after the command:

=================== ========================================================
Check               Result
=================== ========================================================
scan_shift.py       pass: bank 16 chains, 3,542 flops; top 140 chains,
                    31,582 flops, 330 cycles
reset_x.py          pass: 3 bank and 30 top control outputs known
flat_timing.tcl     pass in every mode and corner. func SS: setup
                    +10.1 ps, hold +22.6 ps; func FF: setup +167.2 ps,
                    hold +10.8 ps; shift SS: hold +20.1 ps; shift FF:
                    hold +6.3 ps; insertion 297.3 to 456.7 ps at SS
check_layout.tcl    pass: bank 10 checks, top 18 checks (40,678 cells,
                    SLVT 6.5%)
bump_map.py         pass: 96 bumps, 240 VDD and 240 VSS sources on M9
peak_power.tcl      pass on both levels
peak_ir.tcl         pass: bank 0.218% and 0.272%; top 1.893% at 1.0x and
                    2.367% at 1.25x (run 015: 1.883% and 2.353%)
=================== ========================================================

4. Weaknesses
=============

- The repair swaps every RVT and LVT cell on a path under the target,
  not the fewest that would serve; 255 cells for 49 endpoints.
- Its netlist writer repeats eight lines of ``flow/final.tcl``, which
  serves the bank too: changing it would rebuild the bank's final stage.
- The SLVT cells' leakage raised the top's peak drop by 0.010 points at
  1.0x and 0.014 at 1.25x.
- The repair judges setup in flat timing at SS alone, the only corner
  that misses; TT is judged by the sign-off command only.
