.. ----------------------------------------------------------------------
.. 025_top_trim.rst    port-skew and flat-hold trim of run 024's top
.. ----------------------------------------------------------------------

=====================================================================
Run 025: port-skew and flat-hold trim of the top
=====================================================================

1. Run
======

Run 024's top failed sign-off on port skew alone: the trace port
registers, held at their pins on the south edge, were clocked 58.9 ps
before the clock's mean at SS against a limit of 47.2 ps. Flat timing read
hold at -8.3 ps in the ``shift`` mode at FF on ``scan_en`` into three
``u_exchange.select`` registers. The trim stage (``make top-trim``,
specification section 11.5) was run on run 024's flavour repair, with
every earlier stage of both levels kept, and ``make -j2 signoff
THREADS=14`` followed from commit 758effa. Every figure rests on the
typical-only SRAM views and is an estimate.

2. Cause
========

The south region's tree is fed from the trunk's climb through a chain of
14 delay buffers (``clk_registers_south_delay1`` to ``14``, BUFx16f
SLVT) that the tree builder set on estimated wires. On the extraction the
region's registers arrived about 12 ps earlier than the limit allows. The
flat hold miss lies on the scan enable net next to the ``scan_en`` port,
which the top's own timing holds constant in the ``shift`` mode, so only
flat timing sees it.

3. Trim
=======

The clock step swapped 10 buffers to slower flavours of the same
footprint, each kept only when the worst port register came nearer the
mean:

::

    clk_port_skew_before             -58.9 ps at SS, u_trace_dist.port_data[156]_reg/CLK (limit 47.2 ps)
      clk_registers_south                          BUFx16f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_L: -55.9 ps at SS
      clk_registers_south                          BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_R: -50.6 ps at SS
      ...
      clkbuf_1_1_0_clk_registers_south_out         BUFx12f_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_L: -42.0 ps at FF
    clk_port_skew_after              -42.0 ps at FF, u_trace_dist.port_data[120]_reg/CLK
    clock_swaps                      10

The swaps reached the top-level buffer of the south region, three of the
delay buffers, and two buffers below the north and south region outputs.
The top's setup and hold slack did not change in the stage's own reading
(setup +20.4 ps at SS, hold +10.3 ps at FF). Flat timing on the swapped netlist then listed no hold
endpoint under 10 ps in the ``func`` mode and three in the ``shift``
mode, ``u_exchange.select[21]`` to ``[23]`` at -8.4 to -7.3 ps, all on
one net. That net took a chain of four BUFx2 RVT buffers, which add 25.0
ps on the estimate against 18.4 ps needed. The route step changed 4 cells
and 5 nets, and the detailed route ended with 0 violations (5, 3 and 0
after its three steps) in 1,440 s, of which two steps of about 11 minutes
each searched the whole die. The stage took 2,099 s at 14 threads.

4. Sign-off
===========

The first sign-off run of the trimmed top failed only because the
pending row of port skew had nothing left to excuse:

::

    FAIL  clocks       16 of 17 items passed, 2560 s
            fail pending/port_skew/*: nothing fails under the pending row
              mcs_top:clocks:port_skew/*: remove the row
    SIGNOFF FAIL mcs_top (not signed off): 28 passed; failed: clocks

Its port skew items read as follows:

::

    port_skew/func/SS/clk 0.040605 ns (at most 0.04717), poly_data[53]_reg/CLK
      at 0.3672, mean 0.4078; 0 of 800 port registers over
    port_skew/func/FF/clk 0.041997 ns (at most 0.04717),
      u_trace_dist.port_data[120]_reg/CLK at 0.2402, mean 0.2822; 0 of 800
      port registers over

Every own check of both levels passed in that run, flat hold in the
``shift`` mode at FF among them (+11.3 ps). Both rows of
``signoff/pending`` were removed, and ``make -j2 signoff THREADS=14`` ran
again on the same layout.

The second run gave SIGNOFF PASS at both levels, and every own check
passed:

::

    SIGNOFF PASS mcs_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mcs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's run took 4,240 s and the bank's 943 s. Flat timing read setup
+4.1 ps at SS and hold +11.3 ps at FF in both modes, with the ``clk``
insertion at 341.8 to 479.4 ps at SS. The peak workload's drop in the top
was 2.048% at 1.0 times and 2.560% at 1.25 times on VDD.

The figures before and after the trim are given below.

================================== ============ ============
Figure                             Run 024      Run 025
================================== ============ ============
port skew, ``clk``, worst corner   58.9 ps (SS) 42.0 ps (FF)
setup slack, SS                    +20.4 ps     +20.4 ps
hold slack, FF                     +9.8 ps      +10.5 ps
flat setup, ``func`` SS            +4.1 ps      +4.1 ps
flat hold, ``shift`` FF            -8.3 ps      +11.3 ps
power, workload at TT              287.45 mW    287.44 mW
peak drop at 1.25x, VDD            2.560%       2.560%
================================== ============ ============


5. Not checked
==============

The whole ``make signoff`` was not run from a clean checkout in one
session. The layout was built in run 024 across sessions and trimmed
here, with every stage's inputs unchanged since, so ``make`` rebuilds the
same database from the committed files. The trim's delay chain was sized
before its new wires were extracted (25.0 ps estimated against 18.4 ps
needed), and sign-off's reading of the result (+11.3 ps of flat hold) is
the only check of that margin. The port skew margin is 5.2 ps at FF.

``make handoff HANDOFF_RUN=025 HANDOFF_COMMIT=758effa`` was run on the
signed-off layout. Its views agree with sign-off (0 misses), and the
bank's pass the views check, but the top's fail it on the clock-tree arcs
(``clk`` tree_min 333.60 against 351.16 ps, tree_max 490.66 against
469.09 ps at SS). The cause is not shown, and the fault stands open in
the README.

The layout picture is ``025_top_final.png``.
