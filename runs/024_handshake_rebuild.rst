.. ----------------------------------------------------------------------
.. 024_handshake_rebuild.rst    both levels rebuilt after the handshake change
.. ----------------------------------------------------------------------

=====================================================================
Run 024: both levels rebuilt with the held handshake answer
=====================================================================

1. Run
======

Both levels were built by ``make`` from a clean checkout on a new machine,
the bank first (``make bank-views bank-route-image``), then ``make -j2
signoff THREADS=14`` from the same checkout (commit 0d5a42e). The RTL holds
the register handshake change of commit 82f1a0d, in which the held answer,
command and map are kept through both resets. The change lies in the top
alone, and the bank's RTL is that of run 017. The top's clock trunk takes
0.12 um on M4 and M5 (commit bac4845). Every figure rests on the
typical-only SRAM views and is an estimate.

2. Bank
=======

The bank's stages took the times below at 8 threads.

=============== ======== =============== ========
Stage           Time     Stage           Time
=============== ======== =============== ========
synthesis       37 s     detailed route  2,188 s
floorplan       8 s      fill            25 s
power grid      37 s     routed repair   426 s
placement       175 s    final           49 s
clock tree      95 s     GDS             10 s
global route    168 s    views           100 s
=============== ======== =============== ========

The routed repair changed one cell and routed two nets again, 338 s of it
in the detailed route. The bank's sign-off run gave SIGNOFF PASS in 952 s
(28 passed), and its own checks passed:

::

    pass   signoff_mcs_bank         952 s  SIGNOFF PASS mcs_bank: 28 passed
    pass   scan_shift_bank           25 s  SCAN SHIFT PASS mcs_bank: 16 chains, 3542 flops, 262 cycles
    pass   reset_x_bank              10 s  RESET X PASS mcs_bank: 3 control outputs known after reset
    pass   layout_bank                9 s  PASS  check_layout bank: all 10 checks met
    pass   peak_ir_bank              78 s  peak_ir: mcs_bank PASS: worst 0.217% at 1.0x (limit 0.30%)

Its sign-off figures against run 017's, which was built by the flow before
the read-order and capacitance changes of run 021, are given below.

====================== ============ ============
Figure                 Run 017      Run 024
====================== ============ ============
setup slack, func SS   +10.2 ps     +2.3 ps
hold slack, func FF    +10.3 ps     +10.0 ps
cells placed           32,048       32,008
cell area              4,274.5 um2  4,271.3 um2
wire length            266,250 um   265,728 um
power, window at TT    34.1 mW      34.1 mW
static drop            0.218%       0.217%
====================== ============ ============

The picture is ``024_bank_final.png``.

3. Top, first build: trunk at 0.12 um on M4 and M5
==================================================

The top's stages took the times below. Synthesis and floorplan ran at 8
threads, the power grid to global route at 9 and the detailed route at 14.

=============== ======== ==========================================
Stage           Time     Result
=============== ======== ==========================================
synthesis       50 s     26,863 cells and 24 ``start_map`` flip-flops
floorplan       11 s
power grid      211 s
placement       457 s    35,809 cells, SLVT 3.7%
clock tree      717 s    setup +10.2 ps at SS, hold +15.2 ps at FF
global route    2,112 s  setup -37.1 ps before repair, +8.3 ps after,
                         hold +14.5 ps at FF, no overflow
detailed route  4,169 s  24,135 violations after the first iteration,
                         3 from the tenth to the last
fill            51 s
=============== ======== ==========================================

The detailed route ended with three rectangle-only faults, all on the
``clk`` port's own net, where its 0.12 um wire joins the narrower pin on
M5:

::

    violation type: Rect Only
        srcs: net:clk
        bbox = (286.1760, 0.0600) - (286.2000, 0.1080) on Layer M5

The trunk's other wide wires on M4 and M5 gave none. The port's net is
4 um long, from the pin to the root buffer, and was given the default rule
(commit 660d698). The first routed repair was stopped, since it would have
ended on those faults.

The fill stage's extraction shows that the wider trunk did not win back
the insertion lost in run 021. Its clock arrivals at SS against the global
route's estimate of the same database are given below.

============================ ========== ===========
Point                        Estimate   Extraction
============================ ========== ===========
``clk_trunk_centre/A``       63.7 ps    73.0 ps
``clk_trunk_east_split/Y``   113.7 ps   117.5 ps
``clk_trunk_east/A``         117.7 ps   167.2 ps
``clk_trunk_west/A``         117.9 ps   173.0 ps
bank clock pins              187 ps     261 to 274 ps
mean of the top's registers  366 ps     426 ps
worst setup, SS              +8.3 ps    -53.2 ps
worst hold, FF               +14.5 ps   -53.3 ps
============================ ========== ===========

The nets from the split buffers to the branch buffers run 141 um along the
spine. The global router had laid them on M4 (the lowest of the clock
layers M4 to M7), and on the extraction each takes 50 ps with 150 ps of
slew at its end, against 4 ps and 35 ps estimated. They read about 32 ohm
a micron of guide, against 20 on the default-rule leaf nets, so the wider
rule did not lower their resistance on the extraction. The worst hold
misses are on the trace input registers (``trc_data[37]_reg/D``, -53.3
ps at FF), whose clock the extraction reads 89 ps later than the estimate
(``trc_data[7]_reg``: 483.2 against 393.9 ps at SS).

4. Top, second and third builds
===============================

The tree's nets between buffers were then held to M6 and M7 in global
route (commit 91486e0), and the top was built again from the clock tree.
The global router stopped at once:

::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (603, 342) usage=65153 limit=3300

It stopped the same way with the clock layers M5 to M7. With the trunk's
rule taken off its 21 nets before the route, on the same database and
settings, it ran into its overflow rounds without the error. The trunk
now keeps the default rule, and the tree's nets stay on M6 and M7 (commit
ae83a99). The third build started from the clock tree. Its global route
took 2,288 s and ended without overflow, with the trunk's guides on M6 and
M7 (``clk_trunk_east_split_out``: 140.2 um on M6, against 141.4 um on M4
in the first build; ``clk_trunk_climb1_out``: 98.0 um on M7, against 98.0
um on M5). Its repairs left setup at -0.7 ps at SS and hold at +14.3 ps at
FF on the estimate, against +8.3 and +14.5 ps in the first build. Its
first detailed route was stopped with the working session that started
it, and the same ``make -j2 signoff THREADS=14`` was run again in a new
session on a clone of commit 5e462ec, whose flow files equal those of
ae83a99, over the same build folder. Every stage up to global route was
skipped as unchanged.

5. Top, third build: routing and routed repairs
===============================================

The detailed route ended clean, with fewer violations after the first
iteration than the first build's (22,408 against 24,135):

::

    [INFO DRT-0199]   Number of violations = 22408.
    [INFO DRT-0199]   Number of violations = 5993.
    [INFO DRT-0199]   Number of violations = 495.
    [INFO DRT-0199]   Number of violations = 0.

No rectangle-only fault was reported. The fill stage's extraction against
the global route's estimate of the same build is given below. The trunk on
M6 and M7 brings the bank pins to 234 to 242 ps, within about 12 ps of the
plan's 225 ps (the first build: 261 to 274 ps). The estimate still reads
the clock about 50 ps early at the bank pins and 35 ps early on the mean
of the top's registers, so the estimate's layer resistance is still to be
fitted.

============================ ========== ===========
Point (SS)                   Estimate   Extraction
============================ ========== ===========
bank clock pins              187 ps     234 to 242 ps
mean of the top's registers  366.3 ps   401.6 ps
``trc_data[7]_reg``          396.2 ps   451.7 ps
``u_regs.ack_error_reg``     379.9 ps   419.2 ps
worst setup, SS              -0.7 ps    -70.7 ps
worst hold, FF               +14.3 ps   -23.8 ps
============================ ========== ===========

The routed repairs then ran as below (``reports/5_4_eco.txt`` and
``reports/5_5_resize.txt``; setup at SS and hold at FF on the extraction
of each repair's input).

============== ======== ======== ==== =========== ============= ================ ===========
Repair         Setup    Hold     Slew Bank inputs Cells changed Router steps     Router time
============== ======== ======== ==== =========== ============= ================ ===========
first          -70.7 ps -23.8 ps -    -           740           11,955 to 0 in 8 2,174 s
second, pass 1 -74.9 ps -10.5 ps 84   38          146           8,550 to 0 in 7  2,887 s
second, pass 2 -15.2 ps +9.3 ps  5    1           29            2,402 to 0 in 7  2,344 s
second, pass 3 +3.1 ps  +10.3 ps 1    0           6             387 to 0 in 3    1,835 s
============== ======== ======== ==== =========== ============= ================ ===========

The first repair inserted 239 slew buffers, resized 27 cells for setup
and inserted 499 hold buffers, most on the ``trc_data`` registers in the
spine. Their clock arrives about 100 ps after that of the trace port
registers at the south edge (``u_trace_dist.port_data[41]_reg`` at 217.5
ps, ``trc_data[41]_reg`` at 318.5 ps, FF), so a path between them holds
only with added delay. That repair judged its hold buffers on estimated
wires, and six of these paths came out of its route 0.5 to 10.5 ps short
of hold at FF. The second repair's first pass, judged on the extraction,
mended them with 15 hold buffers.

As in runs 021 and 017, the router's first step reported thousands of
violations for a few changed cells (2,402 for 29 in the second pass, 387
for 6 in the third), so each pass costs 30 to 50 minutes however small it
is. The first repair took 2,563 s and the second 7,924 s, of which 7,066 s
in the router.

6. Top, third build: final stages and sign-off
==============================================

The flavour repair swapped 425 cells (flat setup -5.2 ps before, +4.1 ps
after). Its flat hold check in the ``shift`` mode at FF read -8.3 ps on 3
endpoints, ``scan_en`` into the ``SE`` pins of ``u_exchange.select``
registers, whose clock arrives 33 ps after the flat mean that the port
budgets count from. The flavour repair does not mend hold, so that miss
stands. The final stage read setup +20.4 ps at SS and hold +32.7 ps at SS.
The top's sign-off run failed on port skew alone (28 checks passed):

::

    FAIL  clocks       13 of 16 items passed, 3754 s
        fail port_skew/func/SS/clk: 0.058851 ns (at most 0.04717),
          u_trace_dist.port_data[156]_reg/CLK at 0.3454, mean 0.4043;
          257 of 800 port registers over
    SIGNOFF FAIL mcs_top (not signed off): 28 passed; failed: clocks

Setup was +20.4 ps and hold +9.8 ps in sign-off, power 287.45 mW, and
DRC, LVS, drop and routing passed. The trace port registers, held at
their pins on the south edge, are clocked early from the trunk's climb
(58.9 ps before the mean at SS, against a limit of 47.2 ps). Their leaves
need about 12 ps of added insertion, by a delay cell on their tree nets
or by taking them off the climb, and a new build from the clock tree. The
scan shift simulation (140 chains) and the four-state reset simulation (30
control outputs known) of the top passed on the final netlist, and flat
timing passed at ``func`` SS. The remaining own checks had not ended when
this was written.

7. Routing again the nets under changed cells
=============================================

At the top, run 021's first routed repair met 18,487 violations at its
router's first step, against 8 for a single added buffer. If those came
from kept wires under the new cells, routing those nets again as well
would lower them. This was tried on the bank's fill database, with a hold
repair at a 40 ps margin so that the change was large (5,266 cells left to
legalize), once with the changed nets alone and once with the 2,809 nets
that have a wire point on M1 or M2 inside a changed cell. Each ran at 3
threads.

===================================== ============ ==============
Variant                               Nets routed  Violations after
                                                   the first step
===================================== ============ ==============
changed nets                          as flow      10,756
changed nets and nets under the cells + 2,809      18,303
===================================== ============ ==============

The second variant is worse, so the flow keeps the first. Both were
stopped after their first steps, to leave memory to the top's detailed
route.

8. Not checked
==============

No top layout with the handshake change is signed off: port skew fails,
and flat hold in the ``shift`` mode at FF read -8.3 ps in the flavour
repair. The flat checks other than ``func`` SS, the layout and drop
checks of the top and the hand-off had not ended when this was written.
The layout picture of the third build is ``024_top_final.png``.
