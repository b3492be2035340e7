.. ----------------------------------------------------------------------
.. verification.rst    testbench runs, coverage and mutants
.. ----------------------------------------------------------------------

=============================
Purcell-MCS: verification
=============================

1. Testbench
============

The self-checking testbench ``mcs_tb`` drives ``mcs_top`` at its ports and
compares every polynomial beat with the vectors that the reference model
(``model/mcs_model.py``) writes into ``tests/cases``. It was written from the
interface and the specification alone. The bank is tested where it stands.
Every run starts with both resets at their minimum lengths, runs under a
watchdog and ends with ``BENCH PASS``. The runs are listed below.

================ ==========================================================
Run              Content
================ ==========================================================
basic            case mixed, identity map, STATUS before, during and after,
                 then case edges with no reset between the runs
workload         case workload at full rate, the rate and power figures
backpressure     gaps on the trace, stalls on the polynomial port, early
                 and late challenges, then case claim_b back to back
groupmap         non-identity maps over the corner exchange paths, map
                 write errors, START and map write while busy
claim            cases claim_a and claim_b, whose claims differ
errors           every input error, each followed by a good run
reset_core       ``rst_n`` alone in intake, in a round, with beats waiting
                 and while a faulty trace is dropped, at the minimum length
                 and longer, each followed by a run with the next trace
                 offered before its START
reset_apb_race   the fall of ``rst_n`` in every ``clk`` cycle of a STATUS
                 read, a START and a GROUP_MAP write
reset_run_race   the fall of ``rst_n`` in every ``clk`` cycle of a START, a
                 GROUP_MAP write and a STATUS read made during a run in
                 intake, with a new run started after each reset
reset_apb        ``presetn`` alone in a run, both resets in a run and
                 during a START access
registers        offsets, ignored bits, local accesses with the core in
                 reset, access at the third edge after ``presetn``
test_mode        a short run with the reset bypass on
================ ==========================================================

In every run the testbench asserts that no transfer completes on the trace,
challenge or polynomial port from edge 4 after ``rst_n`` falls to edge 5
after it rises, and that no APB transfer completes while ``presetn`` is low.

The workload run gives ``FIGURE pair_cycles 36``, ``FIGURE cycles 19501`` and
the window of the densest power, from the acceptance of challenge 1 to the
first beat of round 2 (commit 34485e5, sign-off command with
``--only bench``).

2. Unit benches
===============

``tests/unit/run.sh`` checks the extension product against a schoolbook
reference with a behavioural Montgomery product (11,081 products, including
every combination of 0, 1 and p-1 in the limbs) and the base multiplier on
100,256 pairs. ``tests/unit/run_bank.sh`` runs eight banks against the
model's beats for four cases with one and with two multipliers, with an
ABORT in the middle of a fold.

3. Mutants
==========

The sign-off command's mutant check passes on the RTL with registered top
ports and one multiplier a bank: 86.7% of the 30 mutants drawn over all
modules (26 caught) and 85% of the 20 in control logic (17 caught, one
proved equivalent) are caught, against bars of 85% and 70%. CI repeats the
check on every landing.

The adder tree of the top drives ``poly_data`` from the banks' sum registers
in every cycle, and the interface gives ``poly_data`` no value while
``poly_valid`` is low. The testbench does not judge ``poly_data`` then, so a
mutant that changes it only while ``poly_valid`` is low survives. The
survivors of the top's draw are given below.

======================================== =================================================
Survivor                                 Reason
======================================== =================================================
``xchg_step && upper`` with              The bank of the higher group moves its own
``xchg_step`` stuck at 0, and            entries in an address round. Its later sums and
``phase == 3`` with a constant bit       entries reach only banks of higher groups, which
inverted, in ``own_rv`` of               the top masks, so no beat changes. The next
``mcs_bank_seq``                         START opens the mask, and ``poly_data`` then
                                         differs while ``poly_valid`` is low.
address SRAM write data bit 63 stuck     Address bits above 2 are stored and never read.
at 0
``finish`` stuck at 0 in the             After FINAL the bank keeps its command and sends
sequencer's command register             the final sums again every 32 cycles until the
                                         next command. One bank's ``sum_valid`` never
                                         forms a beat. The top waits for the done pulses
                                         of all eight banks, which end each command in
                                         the same cycle, so an extra pulse changes
                                         nothing. The next START opens the mask, and
                                         ``poly_data`` then differs while ``poly_valid``
                                         is low.
``!start`` stuck at 1 in                 The bank reads its SRAMs in the first cycle of
``final_step`` of the sequencer          FINAL too. The read of word 0 in the next cycle
                                         replaces the data before any register takes it.
``!rst_n`` stuck at 1 in the data        A power-saving enable. The gate stays open.
enable of the multiplier
reset of ``step`` in the extension       The issue register shifts itself clear in 9
product unit lost                        cycles, well inside the 48-cycle reset.
======================================== =================================================

The bank's own mutant check draws its mutants over the bank's modules and
passes too: 29 of 30 over all modules (96.7%) and 17 of 20 in control logic
(85%) are caught. The second run in basic catches ``sum_load`` stuck at 1 in
``finish`` of the sequencer, which ends the round-1 evaluation that follows a
FINAL in its first cycle. The survivors are given below.

======================================== =================================================
Survivor                                 Reason
======================================== =================================================
bit 110 of ``beat`` in                   It reaches only bit 46 of the address SRAM, an
``mcs_table_former`` inverted            address bit that is stored and never read.
``is_eval`` stuck at 1 in                The claim register is then loaded outside the
``eval_active`` of the sequencer         evaluation too. It is read only at beat 0 of
                                         round 1, after it has been loaded in every cycle
                                         of that evaluation. A core reset in the round-1
                                         fold copies it to the sum register, which shows
                                         only on ``poly_data`` while ``poly_valid`` is
                                         low.
reset of ``step`` in the extension       As above.
product unit lost
``own_rv`` stuck at 0 in                 The higher group's own entries, as in the first
``rv_odd_enable`` of the sequencer       row of the table above.
======================================== =================================================

The trace port's flag that recorded an error already seen was removed from
``mcs_trace_dist`` when its inputs were registered. The run sequencer
ignores every trace error after the run has ended, so the flag had no effect
at any port, and a mutant that held it at 0 survived.

A lost reset of the port's drop flag (``dropping`` in ``mcs_trace_dist``)
is outside the sign-off draw. The reset in a drop of ``reset_core`` catches
it: the flag then outlives ``rst_n``, and the port takes the next trace's
first beat before its START.

4. Coverage
===========

The testbench reaches 100% of the RTL's lines and 99.7% of its branches by
the sign-off command's count, with one multiplier a bank. Coverage is part
of CI from RTL freeze on, against the bar of 90% of lines and branches.

5. Own target checks
====================

The project's own scripts cover what the sign-off command does not measure.
Each was seen to fail once on a bad input, given below with its verdict.
The bad inputs were damaged copies outside the repository, made as stated.

- ``scan_shift.py``: the bank's routed netlist with the scan enable of one
  flop (``acc_a[100]_reg``) tied to 0 gave ``SCAN SHIFT FAIL mcs_bank: 1 of
  16 chains wrong: chain 14 (32 unknown, 1 wrong of 41)``. With that flop's
  scan input taken from another flop instead, it gave ``SCAN SHIFT FAIL
  mcs_bank: chain 14 meets acc_a[103]_reg a second time``.
- ``reset_x.py``: the bank's routed netlist with the input of the output
  buffer of ``sts_done`` cut off gave ``RESET X FAIL mcs_bank: 1 of 3
  control outputs unknown after reset``.
- ``check_layout.tcl``: the bank's routed database with the ``xo_valid`` pin
  moved to the north edge gave ``FAIL bank: 765 signal pins on the south
  edge, 1 elsewhere: xo_valid (north/west, planned south)``.
- ``check_floorplan.tcl``: a damaged copy of a placed bank (run 003 record).
- ``flat_timing.tcl``: run 010's routed netlists, a real miss (setup
  -144.0 ps in ``func`` at SS; run 010 and 011 records). Since its loader
  moved to ``flat_design.tcl``, the top's netlist ahead of run 016's
  threshold-flavour repair, a real miss, gave ``FAIL  flat_timing func ss:
  1 of 7 checks failed`` (setup -6.3 ps).
- ``bump_map.py``: a copy of run 010's database whose M9 straps were lost
  when its grid was rebuilt gave ``bump_map: FAIL (1056 errors)``, its
  errors naming bumps with none of their five feed points on their own
  strap.
- ``peak_power.tcl``: the bank's routed database with ``PEAK_ACTIVITY=0.5``
  gave ``2312 of 2312 exchange pins are not at one toggle a cycle``.
- ``peak_ir.tcl``: run 010's layout at the peak workload's power, a real
  miss, gave ``peak_ir: mcs_top FAIL: worst 2.185% at 1.0x (limit 2.10%)``
  (run 011 record).
