.. ----------------------------------------------------------------------
.. 009_bank_signoff.rst    bank signed off at the exchange budgets
.. ----------------------------------------------------------------------

==========================================================
Run 009: bank signed off at the specification's budgets
==========================================================

1. Run
======

``make bank-views bank-route-image THREADS=8`` rebuilt the bank from the
floorplan with the exchange ports at 755 ps of outside delay, as section
11.3 of the specification gives, in place of 566 ps. The repair stage on
the routed database now also repairs slew on the extracted layout and runs
again when the detailed route stops on a pin without an access point.
``signoff run signoff/mcs_bank.toml --record`` then ran every check. The
SRAM views are typical only, so every timing and power figure below is an
estimate.

.. image:: 009_bank_final.png
   :width: 400

2. Result
=========

The sign-off run ended as follows:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       port_skew/func/SS/clk 0.021316 ns (at most 0.04717)
    PASS  electrical   slew/func/SS 0 pins over; worst _39372_/C 0.2924 ns
    SIGNOFF PASS mcs_bank: 27 passed; not applicable: frozen, antenna,
        rebuilt, levels, goals, faults, record

The figures before and after are given below.

======================== ============= ================ ================
Figure                   Target        Run 007          Run 009
======================== ============= ================ ================
exchange outside delay   755 ps        566 ps           755 ps
setup slack, worst mode  0             +13.3 ps         +10.2 ps
hold slack, worst corner 0             +10.0 ps         +10.3 ps
worst slew, SS           0.32 ns       0.294 ns         0.292 ns
router violations        0             0                0
wire length                            269,151 um       266,250 um
standard cells                         32,634           32,048
utilization              54%           55.2%            55.1%
SLVT share               at most 32%   4.8%             5.7%
clock insertion, SS      320 ps        -                214 ps
power, workload window                 34.1 mW at TT    34.1 mW at TT
static drop, 1.25x peak  0.375%        -                0.272%
======================== ============= ================ ================

The project's own checks on the final netlist and database:

::

    SCAN SHIFT PASS mcs_bank: 16 chains, 3542 flops, 262 cycles
    RESET X PASS mcs_bank: 3 control outputs known after reset
    PASS  check_layout bank: all 10 checks met
    peak_ir: mcs_bank PASS: worst 0.218% at 1.0x (limit 0.30%), 0.272% at 1.25x (limit 0.375%)

3. Diagnosis and fix
====================

At 755 ps the ``xi`` registers, which are clocked about 40 ps after the
mean arrival at FF, needed hold buffers with a minimum input delay of zero,
and those buffers took most of the 189 ps that the bank end has for setup.
The bank now states a hold contract for the exchange: each ``xo`` pin holds
for 5% of the period (47 ps) after the mean arrival, which the bank's own
output check proves, and the ``xi`` inputs rely on it. The top's timing
checks the real path. Global route then met setup with +10.0 ps at SS and
hold with +12.8 ps at FF.

The first sign-off run of this layout failed hold in shift mode at the
``xi`` registers by 27 to 33 ps, because the shift SDC still gave the
exchange a minimum of zero. The contract does not depend on the period, so
the shift SDC now gives it too, and the second run passed. The layout was
built with the earlier shift SDC. A rebuild from the floorplan with the
present SDC (commit ce0fb44, ``make bank-views THREADS=3`` in a separate
build folder) gave the same placed, routed and repaired database, netlist,
DEF, LEF, Liberty views and GDS byte for byte, and the same SPEF apart from
its date line, so the sign-off run above stands for the present SDC.

The repair stage stopped on DRT-1231 at ``sum_data[23]_reg/SE`` after
placing two hold buffers. A second detailed route in the same session
rerouted the whole bank, so ``eco.sh`` now runs the stage again with that
cell's nets rerouted. The second attempt routed clean.

4. Not met or not checked
=========================

Flat timing over both levels waits for the top of run 010.
