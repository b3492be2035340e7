.. ----------------------------------------------------------------------
.. 020_reference_register.rst    run 017 under the re-issued limits
.. ----------------------------------------------------------------------

=====================================================================
Run 020: run 017's layout under the re-issued limits, and its reports
=====================================================================

1. Run
======

The specification's limits were re-issued at RTL freeze: the rate goal at
most 36 cycles a pair, and the outlines as goals (20,100 um2 for the bank,
224,000 um2 for the top). Both sign-off runs were made again on run 017's
layout, from a clone of commit 50b4e20 whose build folder was run 017's.
Every stage of that build was current for the clone (``make bank-views
bank-route-image top-views top-route-image`` skipped them all), so the
databases are run 017's:

::

    signoff run signoff/mcs_bank.toml -j 5 --record
    signoff run signoff/mcs_top.toml -j 8 --record

The same layout was then read by the flow's final stage, by flat timing
and by OpenSTA sessions of their own, to find why the final stage's report
disagreed with sign-off on ``trace_tdata[180]``, why the worst top path is
a registered trace input at +2.1 ps, and where the exchange's planned
margin went. The SRAM views are typical only, so every timing figure is an
estimate.

2. Sign-off under the re-issued limits
======================================

::

    SIGNOFF PASS mcs_bank: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    figures: bench_pair_cycles=36 die_area_um2=20018 cell_area_um2=4274.5
             power_mw=34.13 setup_slack_ns=0.010166 hold_slack_ns=0.010286

::

    SIGNOFF PASS mcs_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record
    figures: bench_pair_cycles=36 die_area_um2=2.2382e+05
             cell_area_um2=5299.9 power_mw=287.37
             setup_slack_ns=0.002086 hold_slack_ns=0.010349

Both levels pass every check and their outline goals (bank 20,018 against
20,100 um2, top 223,820 against 224,000 um2), with run 017's figures, which
leave ``runs/signoff.csv`` unchanged. The bank's run took 22 min at 5
threads (5.9 GB), the top's 1 h 16 min at 8 threads (20.3 GB). The
project's own checks of run 017 stand as recorded there, except flat
timing, which section 4 corrects.

3. The final stage's report
===========================

The final stage's own report gave -27.1 ps of hold at SS on
``trace_tdata[180]``, where sign-off passes. ``extract_parasitics`` only
fills the database for ``write_spef``: the timer was left without
parasitics (43,459 drivers unannotated before and after), so the report was
timed with wires of zero delay. The SDC, read at the start, had also
picked its port budgets' reference register on those arrivals
(``u_regs.ack_error_reg``), where sign-off, which reads the SPEF first,
picks ``u_trace_dist.port_data[96]_reg``. The figures of that path on the
same database at SS are given below.

============================= ============ ============== ============
Item, ps                      Flow before  Flow with SPEF Sign-off
                                           only           order
============================= ============ ============== ============
reference register            ack_error    ack_error      port_data[96]
input delay, min 0            248.7        347.5          365.7
data path                     19.6         100.7          100.8
capture clock, late           280.9        421.2          421.2
library hold time             +6.5         -11.0          -11.0
slack                         -27.1        +30.0          +48.2
============================= ============ ============== ============

``flow/final.tcl`` now reads its database without the SDC, writes the
database, DEF, netlist and SPEF as before, then reads the SPEF back and
only then the SDC. On run 017's database its report equals sign-off's:

=========================== =============== =============== =============
Level, figure at SS         Report before   Report after    Sign-off
=========================== =============== =============== =============
top setup / hold            147.0 / -27.1   2.1 / 39.6      2.086 / 39.584
bank setup / hold           17.2 / -13.8    10.2 / 20.0     10.166 / 20.013
=========================== =============== =============== =============

The database, DEF and netlist it writes are equal to run 017's. The same
order was missing in the repair stages. ``flow/eco.tcl``,
``flow/resize.tcl`` and ``flow/flavour.tcl`` read the SDC before their
SPEF, so they counted the budgets from ``ack_error_reg``, 19.3 ps early at
SS and 12.3 ps at FF. In that order run 017's final database reads +20.2
ps of setup at SS where sign-off reads +2.1 ps, which is the flavour
stage's own closing figure. ``flow/cts.tcl`` and ``flow/groute.tcl`` read
it before their estimates. Every one of these stages now reads the SDC
after its parasitics.

4. Flat timing
==============

``scripts/flat_design.tcl`` read the SDC before the SPEF too. Read again
after the SPEF, the reference register is picked from the flat arrivals,
where the banks' registers (about 453 ps at SS) pull the mean later than
the top's own (391 ps). Flat timing of run 017 then fails in ``func`` at
SS on the trace port:

::

    FAIL  func ss: setup WNS -10.6 ps, TNS -13.4 ps
    note  func ss setup: top to top  2 endpoints below 0.0 ps, worst -10.6 ps
          from trace_tdata[182] to u_trace_dist.port_data[182]_reg/D
    FAIL  flat_timing func ss: 1 of 7 checks failed
    PASS  flat_timing func ff: all 7 checks met

Run 017's flat pass (+10.1 ps) rested on the early reference. The script
reads the SDC a second time after the SPEF now.

5. Registered trace input at +2.1 ps
====================================

The worst setup path of the top's sign-off runs from ``trace_tdata[182]``
to ``u_trace_dist.port_data[182]_reg``. Its parts at SS and FF are given
below.

=========================================== ======== ===========
Item, ps                                    Setup SS Hold FF
=========================================== ======== ===========
reference register, arrival                 416.5    254.6
input delay                                 +470.0   0
pin                                         +1.5     +0.6
three hold buffers at the pin (BUFx2 RVT)   +75.7    +34.8
port buffer, BUFx2 LVT, 27.6 fF             +74.6    +21.3
wire, about 117 um                          +33.2    +29.5
BUFx2, 19.3 fF                              +121.8   +44.8
wire, about 123 um, to the register         +21.1    +18.0
capture clock                               365.9    292.5
uncertainty                                 -30.0    +8.0
setup time (169 ps of slew at D)            -62.9    hold -4.6
slack                                       +2.1     +107.8
=========================================== ======== ===========

The register stood in the spine at (243.4, 168.3) um, 240 um from its pin.
Of the 267 trace port registers, 206 were placed 1 to 14 um from their
pins and 61 near their fan-out in the spine, 167 to 274 um away. The
port registers' clock arrivals are near the mean already, as given below
(mid arrival less the mean, at SS).

============== ===== ========= ===================== ============= ==========
Group          Ports Registers Offset, ps            Distance, um  Hold
                               min / max / mean      mean / max    buffers
============== ===== ========= ===================== ============= ==========
trace in       258   267       -6.0 / +13.7 / +3.0   45.9 / 273.7  6.3 a path
challenge in   129   131       -12.6 / +16.2 / -7.5  8.8 / 219.8   6.8 a path
poly out       130   130       -26.3 / +8.1 / -10.5  154.1 / 237.0 none
APB in (pclk)  36    1,140     -0.9 / +0.9 / +0.1    22.1 / 36.1   none
scan in        140   12        -15.5 / +12.7 / -5.3  206.8 / 560.6 0.2 a path
============== ===== ========= ===================== ============= ==========

The cause is placement, not the clock. Even registers at their pins carry
seven or eight hold buffers and keep 37 to 59 ps of hold slack at FF,
because the stages that added them counted the budgets from the early
reference of section 3. The flow now holds the trace and challenge port
registers at their pins through global placement (``flow/ports.tcl``),
and the reference is read after the parasitics.

6. Exchange budget
==================

The worst exchange path in flat timing (``func``, SS) was
``u_bank7/xo_data[0]`` to ``u_bank4``, at +10.1 ps. Its breakdown beside
the specification's first plan is now in the specification, section 8.
Of the 362 ps between the planned margin and this path's, the repeated
wire took 250 ps (five stages 56 to 160 um apart, BUFx3 to BUFx16f, 141 to
214 ps of slew at four inputs, 558 um of cell-to-cell distance for 408 um
between the pins), the ``xi`` end 73 ps (two hold buffers of the 47 ps
contract, input path and setup), the ``xo`` end 25 ps and the mux 24 ps
(RVT AO22x1 and LVT OR4x1, 99 ps against 72 ps in SLVT). The mux strips
obey their placement rule. The corrected budget (303 ps of margin) rests
on repeaters at most 100 um apart, SLVT mux cells and a hold contract of
65 ps at ``xi``, which the flow does not yet apply.

7. Not checked
==============

- The corrected flow was not run to sign-off in this run. Section 3's
  figures come from the changed final stage on run 017's database.
- The repair stages' reference was measured on the final database only;
  its effect on the hold chains of cts and global route was not traced.
- The exchange breakdown and the repeater model are estimates from a
  simple RC ladder calibrated on run 017's extraction.
