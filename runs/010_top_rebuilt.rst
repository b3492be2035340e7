.. ----------------------------------------------------------------------
.. 010_top_rebuilt.rst    top rebuilt over the bank of run 009, sign-off run
.. ----------------------------------------------------------------------

==============================================
Run 010: top rebuilt over the bank of run 009
==============================================

1. Run
======

The top was rebuilt from the floorplan over the signed-off bank of run 009
with the fixes that run 008 called for. The stages ran as
``make -o bank-views top-groute THREADS=8``, then ``top-droute`` with
``THREADS=12`` and the rest with ``THREADS=8``. The ``-o bank-views`` kept
make from rebuilding the bank for the shift SDC's change, which a later
rebuild showed to leave the bank unchanged (run 009). The top's placement
was rebuilt once more after the bank's final views had been overwritten by
its placed views, and came out the same byte for byte, so the later stages
stood. ``signoff run signoff/mcs_top.toml`` then ran whole on the final
database, followed by the project's own checks. The SRAM views are typical
only, so every timing and power figure below is an estimate.

.. image:: 010_top_final.png
   :width: 500

2. Changes and their effect
===========================

The changes and what each gave are listed below.

======================== ============================ =========================
Change                   Run 008                      Run 010
======================== ============================ =========================
bank exchange budgets    566 ps outside               755 ps outside, 47 ps
                                                      hold (run 009)
top register trees       one tree from the centre,    six regional roots,
                         316 ps between top           426 to 501 ps at SS
                         registers in the tree's      after the tree
                         report, port skew 86 ps      (placement estimate)
setup slack after tree   -77.3 ps                     +10.2 ps
clock leaf nets          double width and spacing,    default rule
                         shorted to VDD at the north
                         banks' clock pins
M6 and M8/M9 grid        drop on VDD 2.64%            1.86% in a solve of run
                                                      008's layout (estimate)
routed repair            hold only, stopped on        slew and hold, runs
                         DRT-1231                     again after DRT-1231
======================== ============================ =========================

The trace broadcast registers were first held in a box at the middle of the
spine, close to every bank's trace pins. A two-iteration global route of the
placed top then overflowed by 742, against 225 for run 008's placement:

::

    ('H', 240, 190) 141    overflow by 20 x 10 um bin, horizontal
    ('H', 240, 180) 120
    ('V', 240, 180) 63

The spine's fullest cut lies just west of its centre, and the box added the
trace's 193 westbound wires to it. In run 008 the placer had put these
registers in the south row's channels, from which the west banks are fed
without crossing that cut. The box was removed, and the placed top then
overflowed by 254 in the same check.

3. Result
=========

The stage reports of this run are given below.

======================= ============== =====================================
Figure                  Target         Measured
======================= ============== =====================================
placed cells                           35,923; SLVT 3.7%
setup slack, placement  0              -60.1 ps (run 008: -78.8 ps)
setup slack, SS         0              +10.2 ps after the tree,
                                       -18.3 ps at global route before
                                       repair, +10.0 ps after it
hold slack, FF          0              -34.6 ps before repair, +15.3 ps
                                       after it (954 hold buffers)
global route            no overflow    none, also after the incremental
                                       route that follows repair (31 min)
detailed route          0 violations   18,209 after the first iteration,
                                       0 after the 10th (1 h 49 min at
                                       12 threads)
routed repair                          16 cells resized for slew, 32 hold
                                       buffers, routed clean (35 min)
final cells                            39,438; SLVT 4.6%
======================= ============== =====================================

The sign-off run gave the lines below (failing items in full, passing
checks by name).

::

    PASS  lock size structure equiv design bench coverage gatesim rtl
          grid mutants placement lvs macros power parasitics corners ir
          clocks constrained exceptions sdc routing levels
    N/A   frozen rebuilt antenna faults
    OPEN  goals        bench_pair_cycles: 36 (at most 18), pending
    FAIL  crossings    4 of 5 items passed
            fail synchroniser/u_regs.request_reg: u_regs.acknowledge_reg
                 to u_regs.u_acknowledge_sync.stage[0]_reg: stage 1 of 2
                 ... feeds scan_out[139], u_regs.acknowledge_apb_reg
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 359 pins over; worst _37769_/A2 0.4075 ns
                 (at most 0.32)
            (the same pins fail in shift mode and at TT and FF)
    FAIL  slack        29 of 30 items passed
            fail setup/func/SS: -0.05387 ns (at least 0),
                 u_bank7/xo_data[85] to u_bank4/xi_data[85]; 216 of
                 10388 endpoints miss, by 2.493 ns in all
    FAIL  drc          3 of 5 items passed
            fail rule/M6.W.3: 10 of 'M6 vertical width may not be an
                 even integer multiple of its minimum width' at
                 (285.64, 194.96) in mcs_top ... and 7 more
            fail rule/M7.W.3: 2 of 'M7 horizontal width ...' at
                 (286.16, 0.59) in mcs_top, (286.16, 0.08) in mcs_top
            note: the deck ran on 464 of the die's 2320 windows
    ERROR record       runs/signoff.csv has no row for mcs_top
    SIGNOFF FAIL mcs_top (not signed off): 24 passed; failed: crossings,
          drc, slack, electrical, record; open: goals

The run took 1 h 36 min with ``-j 7``. Against run 008 the clock port skew,
the clock slew, the trunk's short to VDD and the static drop now pass.

The power check gave 287 mW for the workload window, and the static drop
solve 1.71% on VDD (12.0 mV) and 1.68% on VSS against 2.1% (run 008:
2.64% on VDD). Hold is met in every mode and corner of the sign-off run.

Flat timing through both levels (``scripts/flat_timing.tcl``, both
netlists and their SPEF) is given below.

===== ====== ============= ============= ==============================
Mode  Corner Setup WNS     Hold WNS      Clock insertion
===== ====== ============= ============= ==============================
func  SS     -144.0 ps     +6.2 ps       330.6 to 462.0 ps
func  FF     +141.9 ps     -0.8 ps       222.6 to 314.8 ps
shift SS     +1307.4 ps    +6.2 ps       330.6 to 462.0 ps
shift FF     +1657.9 ps    -4.6 ps       222.6 to 314.8 ps
===== ====== ============= ============= ==============================

The top's tree reaches the eight bank clock pins at 208.7 to 217.8 ps at
SS (plan 225 ps). The project's other checks on the final database passed:
the scan shift simulation through all 140 chains (31,582 flops), the reset
simulation (30 of 30 control outputs known), the layout check (channels
12.0 um, spine 60.2 um, 887 pins on their edges, no signal above M7) and
the bump map (48 VDD and 48 VSS bumps, 240 sources of each net on M9).
The peak-power script (``scripts/peak_power.tcl``) failed: 22,370 of the
39,914 exchange pins it sets to full rate kept no activity (the first is
``u_bank0/xo_data[127]``, an output pin of a bank), so the top's peak
power and its drop at 1.25 times that power were not measured.

4. Diagnosis
============

Slew at the exchange selects
----------------------------

The 359 pins over the slew limit are the AND-OR inputs of the exchange
multiplexers, driven by the select decode buffers (``place21319``, a BUFx10
with 110 loads, for the worst). The routed repair found 223 slew
violations on the extracted layout but resized 16 cells and inserted no
buffer: it had no wire RC set, so it could size drivers and not split
wires. A scratch repair of the same database with the wire RC set inserted
167 buffers in 215 nets. ``flow/eco.tcl`` now sets the wire RC at the top
(``eco_wire_repair``); the bank, which signs off with resizing alone, keeps
the old repair.

Setup on the exchange
---------------------

The worst path leaves ``u_bank7`` (south-east) at 594 ps and crosses the
spine to ``u_bank4`` (south-west) through five buffers of 85 to 135 ps each
and the select's AND-OR, arriving at 1285 ps against 1232 ps. The global
route's estimates had met it. The same scratch repair, with a setup repair
added on the extracted parasitics, resized 130 cells (109 threshold swaps)
and brought the worst slack from -53.9 ps to +0.1 ps by its own estimate.
Its detailed route was stopped by the machine's memory limit (22 GB beside
the sign-off run) at 40% of the first iteration with 5,605 violations, so
the repair is not yet judged on a routed layout.

Trace broadcast in flat timing
------------------------------

Flat timing misses setup by 144 ps from ``trc_data[106]_reg`` to
``u_former.beat[106]_reg`` of ``u_bank7``. The register drives four banks
(2, 3, 6 and 7) through one BUFx10 at the spine's centre-west, and the wire
to ``u_bank7`` alone takes 506 ps. The sign-off run times the top with the
bank's Liberty view and names an exchange path as its worst (-53.9 ps), so
the two views of this path differ by at least 90 ps. Whether the Liberty
view understates the bank's input path or the top's wire, and whether the
sign-off run counts this endpoint among its 216, was not traced.

Width of the clock trunk
------------------------

The 12 DRC markers lie on the trunk's climb from the clock pin at the south
edge to the centre (x = 286 um). Its non-default rule gave M6 and M7 wires
of 0.128 um, an even multiple of the 0.032 um minimum, which the kit's
rules forbid. ``flow/mcs_top_clock.tcl`` now gives them 0.16 um, a width of
the layers' width table.

Scan chain end at a synchronizer
--------------------------------

The chain of ``pclk`` (139) ends on ``u_acknowledge_sync.stage[0]_reg``.
The stitching moved a synchronizer's first stage off the chain's end by
swapping it forward step by step, which leaves the next first stage at the
end when two of them close a chain. ``flow/scan.tcl`` now moves the last
flop that may end a chain to its end. The bank has no such flops, and its
placement was rebuilt with the change and came out the same byte for byte.
The top needs a new placement.

5. Not met or not checked
=========================

- The sign-off run failed on crossings, drc, electrical, slack and record
  (above); each miss stands in ``signoff/pending`` with its figure. The
  run was not made with ``--record``.
- Flat timing misses setup by 144 ps on the trace broadcast and hold by
  0.8 ps (func, FF) and 4.6 ps (shift, FF) at the trace and scan enable
  inputs. The flat check takes the mean clock arrival over both levels,
  which lies about 11 ps earlier than the top's own at FF.
- The changed routed repair, trunk width and scan stitching have not run
  through a whole top build. The top needs a rebuild from placement.
- The peak-power script failed (above), so the top's peak drop is not
  measured.
- The 954 hold buffers of the repair at global route stand almost all at
  the trace and challenge input ports, between the pin and its input
  buffer: those ports' registers are clocked up to about 40 ps after the
  mean arrival, and the inputs have a minimum delay of zero.
