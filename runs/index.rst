.. ----------------------------------------------------------------------
.. index.rst    table of the implementation runs
.. ----------------------------------------------------------------------

==================
Purcell-MCS: runs
==================

Each run that decided something has a record beside this table. Timing is
at SS in the ``func`` mode with 5% OCV and 30 ps of setup uncertainty. Hold,
overflow and DRC are not measured before routing. Figures that rest on the
typical-only SRAM views are estimates.

=== ===== ============= ========= ========= ======== ======== === ============
Run Level Stage reached WNS       TNS       Hold     Overflow DRC Area
=== ===== ============= ========= ========= ======== ======== === ============
001 bank  synthesis     -         -         -        -        -   52,164 cells
001 bank  synthesis     -         -         -        -        -   38,529 cells
001 top   synthesis     -         -         -        -        -   27,566 cells
002 bank  placement     -257.5 ps -178.6 ns -        -        -   8,375 um2
002 bank  placement     +69.3 ps  0         -        -        -   6,109 um2
003 bank  placement     +53.7 ps  0         -        -        -   4,105 um2
004 top   placement     -69.2 ps  -3.67 ns  -        -        -   4,894 um2
005 bank  sign-off      +6.2 ps   0         +12.0 ps 0        0   4,307 um2
006 top   global route  -26.1 ps  -         -2.4 ps  0        -   4,981 um2
007 bank  sign-off      +13.3 ps  0         +10.0 ps 0        0   4,307 um2
008 top   sign-off      -95.9 ps  -23.18 ns -7.6 ps  some     8   5,391 um2
009 bank  sign-off      +10.2 ps  0         +10.3 ps 0        0   4,275 um2
010 top   sign-off      -53.9 ps  -2.49 ns  +11.1 ps 0        12  5,197 um2
011 top   global route  +5.5 ps   -         +11.9 ps 11       -   5,237 um2
012 top   sign-off      -165.9 ps -10.37 ns +4.1 ps  0        0   5,288 um2
013 top   sign-off      -147.2 ps -6.24 ns  met      -        -   -
014 bank  sign-off      +10.2 ps  0         +10.3 ps 0        0   4,275 um2
014 top   sign-off      +1.7 ps   0         +10.1 ps 0        0   5,296 um2
015 top   sign-off      +2.1 ps   0         +10.3 ps 0        0   5,300 um2
016 top   sign-off      +2.1 ps   0         +10.3 ps 0        0   5,300 um2
017 bank  sign-off      +10.2 ps  0         +10.3 ps 0        0   4,275 um2
017 top   sign-off      +2.1 ps   0         +10.3 ps 0        0   5,300 um2
020 bank  sign-off      +10.2 ps  0         +10.3 ps 0        0   4,275 um2
020 top   sign-off      +2.1 ps   0         +10.3 ps 0        0   5,300 um2
021 top   fill          -82.6 ps  -11.18 ns -56.5 ps 0        0   5,237 um2
022 bank  sign-off      +12.0 ps  0         +10.0 ps 0        0   4,275 um2
024 bank  sign-off      +2.3 ps   0         +10.0 ps 0        0   4,271 um2
024 top   fill          -53.2 ps  -1.72 ns  -53.3 ps 0        3   -
024 top   global route  -0.7 ps   -         +14.3 ps 0        -   -
024 top   sign-off      +20.4 ps  0         +9.8 ps  0        0   5,129 um2
025 top   sign-off      +20.4 ps  0         +10.5 ps 0        0   5,130 um2
=== ===== ============= ========= ========= ======== ======== === ============

The records are:

- 001_first_synthesis.rst: cell counts and the choice of one multiplier.
- 002_bank_placed_timing.rst: long paths of the bank fixed in the RTL.
- 003_bank_one_multiplier.rst: the bank as CI places it, with its picture.
- 004_top_placed.rst: the top over eight banks, with its picture.
- 005_bank_routed.rst: the bank through routing and its sign-off run.
- 006_top_clock_and_route.rst: the top's clock trunk and global route.
- 007_bank_signoff.rst: the bank's slew repaired, and its sign-off passed.
- 008_top_routed.rst: exchange selects, resistance-aware routing, the top's
  grid and its first sign-off run.
- 009_bank_signoff.rst: the bank at the exchange budgets of the
  specification, signed off again.
- 010_top_rebuilt.rst: the top rebuilt with regional clock roots and a
  denser grid, its sign-off run, and the fixes that run calls for.
- 011_top_route_stopped.rst: the top rebuilt for run 010's misses, stopped
  by overflow at global route; run 010's peak drop and flat slew measured,
  and the denser M8 and M9 grid, the slew limit and the route settings
  that follow from them.
- 012_top_grid_and_slew.rst: the top rebuilt with those changes, routed
  clean, and its sign-off run, in which the routed repair's new nets on M2
  and M3 miss setup and slew.
- 013_top_repair_route.rst: the routed repair with the top's route
  settings, a sign-off run cut off before its end, and the second repair
  on the extraction of the first.
- 014_release_build.rst: both levels rebuilt from a clean checkout, the
  bank signed off again, the first whole run of the top's second routed
  repair, and the top's sign-off run on it: setup met, slew over at four
  pins.
- 015_top_resize_passes.rst: the second routed repair in passes, each on
  the extraction of the one before; the top's sign-off run passes every
  check but the pair-cost goal, and flat timing misses by 6.3 ps on the
  exchange.
- 016_top_flavour.rst: the threshold-flavour repair chosen by flat
  timing (255 top cells to SLVT); the top's sign-off run passes every check
  but the pair-cost goal, and every own check passes, flat timing too.
- 017_clean_rebuild.rst: both levels rebuilt by ``make signoff`` from a
  clean checkout on a new machine, with the layout stages' thread counts
  pinned; every sign-off figure and own check of both levels equals runs
  009 and 016, and the top is open on the pair-cost goal alone.
- 018_cells_by_unit.rst: synthesized cells by unit of both levels, flat
  and with hierarchy kept; the planned sizes corrected to 28,600 a bank and
  26,900 in the top.
- 019_peak_ir.rst: the static drop at the peak workload on run 017's
  layout, by level, rail and both levels combined, with a drop map of the
  top, whose worst region is the spine between u_bank1 and u_bank5.
- 020_reference_register.rst: run 017's layout signed off again under the
  re-issued limits (SIGNOFF PASS at both levels); the port budgets'
  reference register picked before the parasitics in the flow's stages and
  flat timing, which made the final report's hold miss and hid a flat
  setup miss of 10.6 ps; the registered trace input and the exchange
  budget broken down.
- 021_top_route_changes.rst: the top rebuilt with its port registers at
  their pins, stopped in its first routed repair; the incremental router's
  stop in global route worked round, the trunk's rectangle faults removed
  (detailed route 4,472 s against 10,440 s), and the trunk 40 ps slower.
- 022_incremental_repair.rst: the routed repairs route only the nets that
  they changed; the bank's repair of run 017 done again in 715 s at 4
  threads, against 2,271 s at 8, and signed off (SIGNOFF PASS).
- 023_handoff.rst: the hand-off views of run 017's build; the views check
  finds the bank's output arcs and the top's arcs off by up to 12 and 23
  ps, which the flow's views now correct, and the top's maximum clock-tree
  arc wrong.
- 024_handshake_rebuild.rst: both levels built again after the register
  handshake change; the bank signed off, the top's first build ended with
  rectangle-only faults at the ``clk`` pin and a trunk 74 to 87 ps slower
  than estimated on M4, its second build stopped in global route by the
  trunk's wide rule on M6, and its third, with the trunk at the default
  rule on M6 and M7, routed clean and failing sign-off on port skew alone;
  routing again the nets under a repair's new cells tried and dropped.
- 025_top_trim.rst: the third build of run 024 trimmed on its routed
  database, with slower flavours on 10 clock buffers of the south region
  and a delay chain on the scan enable net; both levels signed off.
