.. ----------------------------------------------------------------------
.. specification.rst    function and architecture of the engine
.. ----------------------------------------------------------------------

===============================
Purcell-MCS: specification
===============================

1. Design
=========

Purcell-MCS is the memory-checking sumcheck engine of a proving accelerator,
which carries four of them. One run takes a trace of 512 memory records,
forms an increment table and a read-value table over 8 address groups and
512 cycles, and proves the sum of their product with a 12-round sumcheck
that binds the 9 cycle variables first and the 3 address variables after.
The work is spread over eight identical bank partitions (``mcs_bank``), one
address group each, around a top (``mcs_top``) that distributes the trace,
exchanges entries between banks, adds the banks' sums and talks to the
transcript unit. The target is ASAP7 at 1.06 GHz (SS, 0.63 V, 100 C). Ports
and registers are given in the interface document.

The two hardened levels are given below.

=============== ========== =================== ==============================
Level           Module     Placed              SRAMs
=============== ========== =================== ==============================
Bank partition  mcs_bank   8 times, u_bank0-7  4 x 256x128, 1 x 256x64
Top             mcs_top    once                none
=============== ========== =================== ==============================

2. Arithmetic
=============

2.1 Base field
--------------

Base values are BabyBear elements, p = 2^31 - 2^27 + 1 = 0x78000001, held
canonical (less than p) in Montgomery form with R = 2^32. The Montgomery
product of a and b is a b R^-1 mod p. Sums, differences and multiples by a
small integer act on the stored words directly.

The multiplier follows the radix-2 Montgomery multiplication of "ASIC Design
of Low Area RSA Crypto-core based on Montgomery Multiplier" (section 2.1.1,
Algorithm 3), taken to 16-bit words and pipelined one word a stage in place
of the bit-serial loop of its section 3.1.1. Each stage adds one 32 x 16 partial
product and removes one 16-bit word. Because p = 1 mod 2^16, the quotient
word is the two's complement of the low word, and m p = m 2^31 - m 2^27 + m
is formed by shifts and adds. Two stages leave a value below 2p, and a final
conditional subtract makes it canonical.

2.2 Extension field
-------------------

Once bound, entries and challenges are elements of F_p[x]/(x^4 - 11), four
limbs with limb 0 the constant term. A product takes 9 base products by
two-level Karatsuba. With u = x^2 (u^2 = 11), a = A0 + A1 x where A0 = a0 +
a2 u and A1 = a1 + a3 u. With P = A0 B0, Q = A1 B1 and S = (A0 + A1)(B0 +
B1), each a product over F_p[u] of three base products, the result is

    c0 = P0 + 11 Q1,  c2 = P1 + Q0,  c1 = S0 - P0 - Q0,  c3 = S1 - P1 - Q1.

Multiplication by 11 is a shift and add followed by a reduction.

3. Tables and rounds
====================

3.1 Tables
----------

Record c (0 to 511) of the trace belongs to address group k = addr[2:0]. The
tables are dense over (k, c), 4096 entries each:

- Inc(k, c) is write minus read of record c if its group is k, else 0.
- Rv(k, c) is the read value of record c if its group is k, else 0.

The claim is the sum over all entries of Inc x Rv.

3.2 Rounds
----------

Round r binds one variable, c[0] to c[8] in rounds 1 to 9 and k[0] to k[2]
in rounds 10 to 12. For an entry pair (f0, f1) of Inc and (g0, g1) of Rv the
round polynomial has degree 2, and the engine sends

    s(0) = sum of f0 g0,   s(2) = sum of (2 f1 - f0)(2 g1 - g0).

After the challenge r arrives, every pair is folded to f0 + r (f1 - f0), and
the same for g. After round 12 one entry of each table is left, and the
engine sends both. Before round 1 the engine sends the claim, so that the
transcript unit can derive s(1) = claim - s(0) in round 1 as in later rounds.

3.3 Claim at no extra cost
--------------------------

In round 1 every entry is a base element. The evaluation product f0 g0 is
therefore formed as (f0 + f1 x)(g0 + g1 x), whose limbs are f0 g0, f0 g1 +
f1 g0, f1 g1 and 0, with the same 9 base products. Limb 0 summed over the
pairs is s(0) and limb 2 is s(1), so the claim s(0) + s(1) costs one addition
a pair and no product.

4. Bank partition
=================

4.1 Data layout
---------------

Every bank stores every record, because intake writes the same word of all
eight banks at one beat a cycle with no decode. The SRAMs of a bank are
listed below.

============= ========= ===============================================
Instance      Size      Content of word i
============= ========= ===============================================
u_inc_even    256x128   Inc entry of slot 2i
u_inc_odd     256x128   Inc entry of slot 2i + 1
u_rv_even     256x128   Rv entry of slot 2i
u_rv_odd      256x128   Rv entry of slot 2i + 1
u_addr        256x64    addresses of records 2i (bits 31:0) and 2i + 1
============= ========= ===============================================

At intake, slot c holds record c as a base element (limbs 1 to 3 zero), with
Inc = write - read. The group mask is applied on every read of a round-1
entry, by the evaluation and by the fold alike: an entry whose record has
addr[2:0] different from ``grp_id`` reads as 0. Entries written by a fold
are never masked.

4.2 Pair schedule
-----------------

A pass reads one pair a pair slot. Slot i reads word i of all four table
SRAMs and of the address SRAM in one cycle, so it fetches (f0, f1) and
(g0, g1). Round r has 256 >> (r-1) pairs in rounds 1 to 9 and one pair in
rounds 10 to 12.

Each pair gives two extension products to each of the two passes:

=========== ============================= ==============================
Pass        Product on multiplier 0       Product on multiplier 1
=========== ============================= ==============================
evaluation  f0 g0                         (2 f1 - f0)(2 g1 - g0)
fold        r (f1 - f0)                   r (g1 - g0)
=========== ============================= ==============================

An extension product occupies its multiplier for 9 cycles, so with two
multipliers a pass takes 9 cycles a pair and a pair costs 18 cycles in all.
With one multiplier (``MULTIPLIERS`` = 1) both products of a slot go to
multiplier 0 one after the other, and a pair costs 36 cycles.

The fold writes result i to word i >> 1 of the even SRAM if i is even, else
of the odd SRAM. That word was read by an earlier slot of the same pass, so
no write overtakes a read. The schedule is two-pass: the evaluation of round
r + 1 starts only after the fold of round r has written its last result.

The fold does not hold f0 and g0 while their products are in the
multiplier. When a product returns, the sequencer reads f0 (or g0) again
from even word i, with the address word in round 1 so that the group mask
applies, adds the product and writes the sum. The read of slot i + 1 uses
cycle 0 of its slot, and the re-read and the write avoid that cycle and the
cycle before it, so the single-ported SRAMs never see a read and a write in
one cycle. The next product of the same table returns at least 9 cycles
later, so the order holds for any multiplier latency.

4.3 Address rounds
------------------

After round 9 each bank holds one entry of each table in even word 0. In
round 10 + j the bank of group k pairs with the bank of group k XOR 2^j. Both
send their entries through the exchange. The bank of the lower group keeps
its entries in even word 0 and writes its partner's to odd word 0, and the
bank of the higher group does the opposite. Both banks then run the local
pair schedule, so every bank multiplies and both keep the folded entry. The
top adds only the lower group's evaluation of each distinct pair. The read
of an entry, the transfer and the partner's write take 5 cycles.

4.4 Units
---------

The units of the bank are given below.

===================== ==================================================
Module                Content
===================== ==================================================
mcs_monty_mul         base Montgomery product, word-level pipeline
mcs_mul_sched         extension product: pre-adds, issue, post-adds
mcs_round_eval        2 f1 - f0 or f1 - f0 a limb a cycle, the two
                      accumulators shared by evaluation and fold
mcs_fold              challenge register and product operand selection
mcs_table_former      intake writes, increment, round-1 group mask
mcs_bank_seq          pair addresses, SRAM port use, fold write-back,
                      exchange, commands
mcs_sram_256x128      wrapper of the 256x128 SRAM macro
mcs_sram_256x64       wrapper of the 256x64 SRAM macro
mcs_clock_gate        wrapper of the kit's integrated clock gate
===================== ==================================================

Each datapath register group (multipliers, schedulers, evaluator, fold,
table former) runs on its own gated clock. The enable of every gate is
forced on while its reset is asserted, because registers behind a closed
gate would otherwise keep their state through a synchronous reset.

5. Top
======

The units of the top are given below.

===================== ==================================================
Module                Content
===================== ==================================================
mcs_trace_dist        trace port register, input checks, framing, drop
                      state, pipelined broadcast to the banks
mcs_exchange          8 x 8 crossbar of 128 bits, an 8:1 mux a
                      destination with a registered select
mcs_sum_reduce        masked, pipelined adder tree of the eight sums and
                      the polynomial buffer
mcs_chal_bcast        challenge port register, limb check, broadcast
mcs_run_seq           run state, bank commands in lockstep, rounds,
                      group map copy and exchange selects
mcs_regs              APB register file and the ``pclk`` side of the
                      handshake
mcs_sync              two-stage synchronizer
===================== ==================================================

No register stands in the exchange path of the top, because the read of an
entry, the transfer and the partner's write must fit in 5 cycles.

6. Clocks, resets and modes
===========================

The clocks are given below.

======= ======== ================= ==================
Clock   Port     ``func`` mode     ``shift`` mode
======= ======== ================= ==================
clk     clk      943 ps            10 ns
pclk    pclk     10 ns, async      10 ns
======= ======== ================= ==================

Uncertainty is 30 ps for setup and 8 ps for hold on every clock in both
modes. In ``func`` mode ``scan_en`` and ``test_mode`` are 0, and in
``shift`` mode both are 1. Scan capture holds ``test_mode`` at 1 and
``scan_en`` at 0. Every internal reset then follows its pin, so the logic is
reset at edge 1. Reset paths and their edges are given in the interface
document, section 9.

The ``clk`` and ``pclk`` domains meet only in the handshake of the register
file. The request, the core's reset state and the acknowledge each cross
through ``mcs_sync``. The request's command and map are loaded as the
request rises and are sampled by the core only after the synchronized
request rises. The acknowledge's status word and error flag are loaded as
the acknowledge rises and are sampled on the ``pclk`` side only after the
synchronized acknowledge rises. Each is held until the next request or
acknowledge, through both resets, because the synchronized copy of a request
or acknowledge can outlast the reset that clears it by up to two cycles of
the sampling clock.

7. Floorplan
============

7.1 Bank partition
------------------

The SRAMs of a bank cover 6,320 um2: four 256x128 macros of 16.72 x 84 um
(1,404 um2 each) and one 256x64 macro of 16.72 x 42 um (702 um2). The first
estimate of the standard cells is about 4,400 um2 after scan insertion and
repair. At 54% utilization the bank needs (6,320 + 4,400) / 0.54 = 19,850
um2, and an outline of 1:1.2 gives a width of sqrt(19,850 / 1.2) = 129 um and
a height of 154 um. The floorplan script resizes the outline from the
synthesized area. With one multiplier a bank it is 129.2 x 155.0 um at
53.7% (run record 003).

The SRAMs stand in one row along the north edge. The row is 5 x 16.72 =
83.6 um wide, which leaves 45.4 um of the bank's width for the pin channels
and halos. The macro pins are on the left edge on M4, so one SRAM of each
table pair (``u_inc_even`` and ``u_inc_odd``, ``u_rv_even`` and
``u_rv_odd``) is mirrored, and the two face each other across a shared pin
channel. The datapath fills the 154 - 84 = 70 um below the row, with the
multipliers in the middle and the exchange and sum registers next to the
pins. All pins are on the south edge, with the bank in R0, and bank signals
are routed on M1 to M5.

7.2 Top
-------

The eight banks stand in two rows of four on either side of a central
horizontal spine. Banks 0 to 3 form the north row in R0, with their pins
facing south onto the spine. Banks 4 to 7 form the south row in MX, with
their pins facing north. Adjacent banks are 12 um apart, and the top's
cells and repeaters are placed in the spine and in these channels.

The spine is sized from its tracks. The wires that cross it just west of its
centre are listed below.

==================== ========= ==========================================
Bus                  Wires     Count
==================== ========= ==========================================
exchange sources     1,032     8 x 129 (``xo_data``, ``xo_valid``)
partial sums         516       4 x 129 (``sum_data``, ``sum_valid``)
trace broadcast      193       ``trc_data``, ``trc_valid``
challenge            129       ``chl_data``, ``chl_valid``
scan                 128       4 x 32 (``scan_in``, ``scan_out``)
control              about 30  commands, done pulses, resets
total                2,028
==================== ========= ==========================================

The horizontal layers M4 (48 nm pitch) and M6 (64 nm pitch) give
1 / 0.048 + 1 / 0.064 = 36 tracks per um of spine height before the power
straps, which take about 5% of them. A 60 um spine therefore holds
60 x 36 = 2,160 tracks, about 2,050 after the straps, which is no margin over
the 2,028 wires. The spine starts at 60 um and takes its final height from
the congestion map of the first top global route. Buses beyond its tracks
run east to west over the bank rows, on M6 bands that are kept free of
straps. Repeaters are placed only in the spine and the channels.

Each destination's 8:1 mux has one input from every bank, so a placer left
alone puts all eight muxes at the spine centre, where they crowd the spine
and leave a long wire from each mux to its bank. The mux and select register
of each destination are therefore held in a strip of the spine beside that
bank's ``xi`` pins, 14 um deep and 10 um wider than the pins on each side.
Strips of 8 um and 6 um held 55% of the detailed router's violations after
its first iterations on run 017's layout, on 8% of the spine's area.

The registers of the trace and challenge inputs are placed at their pins,
in the border below the south banks and above the north ones, and the
trace port's ready register beside its pin. The placer would otherwise put
some of them beside their fan-out in the spine, up to 274 um from their
pins (run 017).

The size of the die follows from the floorplan, with a border of 10 um, as
given below.

========= ============================= =======
Edge      Sum                           Size
========= ============================= =======
width     4 x 129 + 3 x 12 + 2 x 10     572 um
height    2 x 154 + 60 + 2 x 10         388 um
========= ============================= =======

The centre of the die (x = 286 um) falls in the middle channel of each row,
which spans 280 to 292 um. The port groups are placed as given below.

========================================== ======= ===========================
Ports                                      Edge    Position
========================================== ======= ===========================
``clk``, ``trace_*``                       south   centre, in the middle channel
``chal_*``, ``poly_*``                     north   centre, in the middle channel
``apb_*``                                  west    at the spine
``scan_en``, ``test_mode``, ``scan_*``     east
========================================== ======= ===========================

The trace (259 wires) reaches the spine through the middle channel of the
south row, and the transcript links (261 wires) through that of the north
row. The vertical layers M5 and M7 give 12 x 36 = 432 tracks in a channel
before straps. Signals of the top are routed on M1 to M7, and M8 and M9
carry power only.

8. Exchange timing budget
=========================

An exchange transfer takes one cycle, from the ``xo`` register of a bank
through the top's 8:1 mux to the ``xi`` register of its partner. The group
map can pair any two banks. The bank columns are 141.2 um apart, and each
``xo`` pin lies about 16 um west of the ``xi`` pin of the same bit, so a
bit runs about 408 um along the spine from an east corner bank to the west
corner bank of its row and about 440 um the other way. A transfer between
the rows also crosses the 60 um spine, so the longest wire is 500 um, from
bank 0 to bank 7 or from bank 4 to bank 3. Each ``xo`` bit is one net tree
with a tap at the mux strip of every destination (section 7.2). Both bank
registers are placed within 20 um of their pins, and the repeaters of the
path stand only in the spine and the channels.

The budget at SS is given below for the longest wire. The first plan and
the corrected budget are set beside the worst exchange path of run 017 in
flat timing (``func`` mode, ``u_bank7/xo_data[0]`` to
``u_bank4/u_seq.xi_data_q[0]``, +10.1 ps with the reference register of
the port budgets taken before the parasitics were read). Items that the
first plan left out were counted as zero there.

============================================== ======== ======== =========
Item                                           First    Run 017, Corrected
                                               plan, ps ps       budget, ps
============================================== ======== ======== =========
clock period                                   943      943.4    943
setup uncertainty                              -30      -30.0    -30
clock skew, capture later than launch          0        +9.2     0
OCV at both ends, less the common path         -46      -44.8    -45
``xo`` register, clock to output               -125     -55.8    -60
bank path from the ``xo`` register to its pin  0        -94.6    -95
repeated wire                                  -260     -509.5   -280
8:1 mux                                        -75      -99.3    -75
hold buffers at ``xi``                         0        -65.0    0
bank path from the ``xi`` pin to its register  0        -23.7    -30
setup                                          -35      -19.6    -25
margin                                         372      10.1     303
============================================== ======== ======== =========

Of the 362 ps between the first plan's margin and run 017's, the repeated
wire took 250 ps, the ``xi`` end (hold buffers, input path and setup) 73
ps, the ``xo`` end 25 ps and the mux 24 ps, while the clock gave back 10
ps. The first plan counted a slow clock-to-output and no path inside the
banks. Both ends are clocked about 410 ps after the ``clk`` port at SS,
and the two clock paths share the part up to the trunk centre (section 9),
about 90 ps. The 5% derate on the unshared parts, which also slows their
edges, costs 45 ps.

The repeated wire is taken from a model of a 500 um line with one tap a
stage, timed at SS. The model uses the resistance and capacitance per um
that the extraction of run 017 gives the exchange nets on M6 (about 17 ohm
and 0.24 fF) and 150 ohm of vias at each end. Its results are given below.

============================ ======== ======== ========
Repeater                     Spacing, Delay,   Slew,
                             um       ps       ps
============================ ======== ======== ========
BUFx12f, SLVT                167      295      175
BUFx12f, SLVT                125      281      107
BUFx12f, SLVT                100      280      74
BUFx12f, SLVT                83       283      57
BUFx6f, SLVT                 100      300      83
BUFx12f, LVT                 100      310      75
============================ ======== ======== ========

The exchange repeaters are therefore BUFx12f SLVT cells at most 100 um
apart. Each tree runs straight along the spine and drops into each strip
from its nearest stage. The worst path of run 017 had five stages 56 to
160 um apart, of BUFx3 to BUFx16f, with 141 to 214 ps of slew at four of
their inputs. Its cells lay 558 um apart from one to the next in sum, and
it climbed into the north half of the spine between two banks of the south
row. It took 509.5 ps.

The mux of a destination is synthesized as four AO22 cells and an OR4
cell. With SLVT cells of x1 drive it takes 72 ps at SS on the loads of the
worst path. Run 017 left that path on an RVT AO22x1 and an LVT OR4x1, which
take 99 ps. The mux strips obey section 7.2, and the mux cells of the worst
path lie inside them, so the strips' placement is not the cause.

Hold is met by contract at the bank pins. Every ``xo`` pin holds for 47 ps
after the mean clock arrival at its bank's registers (section 11.3). In
flat timing at FF the earliest change at any ``xi`` pin comes 75.5 ps
after its bank's mean arrival, on the select path into
``u_bank7/xi_data[125]``, and 91.4 ps or later at every other ``xi`` pin
(run 017). The ``xi`` registers may therefore rely on 65 ps, which leaves
10 ps. With that figure as the minimum input delay of ``xi_*`` in the
bank's constraints, no hold buffer is needed behind an ``xi`` pin, since
the bank's own hold at FF keeps at least 14 ps without them (an estimate
on run 017). With the 47 ps of the first plan, the bank's hold repair put
up to two BUFx2 behind each ``xi`` pin, 43 to 66 ps at SS on the worst
setup paths of run 017.

The corrected budget rests on three rules that run 017's flow does not
yet apply: repeaters at most 100 um apart, SLVT mux cells, and the 65 ps
hold contract at ``xi``. Until the flow applies them, the exchange closes
by the threshold-flavour repair of section 11.3.

9. Clock tree
=============

The insertion delay from the ``clk`` port to any flip-flop or SRAM clock pin,
through both levels, is at most 595 ps at every corner. It is taken as the
late arrival at SS with the sign-off derates. The budget is 225 ps in the
top and 320 ps in the bank, 545 ps in all, which is 545 x 1.05 = 572 ps after
a 5% derate and leaves 23 ps.

The top tree is placed by hand. The trunk runs from the ``clk`` port up the
middle channel of the south row to the spine centre, 10 + 154 + 30 = 194 um.
Along the spine it splits to two branch points at x = 145 um and x = 427 um,
141 um either side of the centre, and each branch point feeds the banks
70.5 um either side of it. A bank's clock pin is at the centre of its pin
edge, 30 um from the middle of the spine. Every path of the tree is
therefore 194 + 141 + 70.5 + 30 = 435.5 um long. Each branch leaves the
centre through a buffer of its own, so that no trunk net is longer than one
branch, and the trunk's buffers are fixed in place. The tree's nets
between buffers, the trunk's among them, are routed on M6 and M7, whose
resistance a micron is about 40% below that of M4 and M5, at the default
width and spacing. Wide rules on the trunk left rectangle-only faults on
M4 and M5 at the end of the detailed route (runs 017 and 024), and on M6
they stopped the global router (run 024).

The top's own flip-flops are split into six regions: the spine beside each
of the four bank columns, the south row's channels and edge, and the north
row's channels and edge. Each region has a root buffer beside a trunk
buffer, on that buffer's short output net, and clock tree synthesis builds
a tree under each root. The spine roots stand at the leaves, the south root
at the port and the north root at the centre. Delay buffers after each root
bring the mean arrival of that region's flip-flops to the arrival at the
bank pins plus the mean insertion of the bank registers, which the bank's
SS view states. A single tree for all of them, rooted at the centre, clocked
the trace port registers at the south edge 316 ps after the earliest spine
registers (run 008), which broke the port skew limit.

In the bank, clock tree synthesis builds the register tree with the SRAM
clock pins disconnected. The ungated registers near the SRAM row are more
than 100 um from the SRAM clock pins, so the SRAMs take a branch of their
own from the clock port instead: a root buffer at the port, repeaters every
40 um towards the SRAM row and one buffer beside each SRAM clock pin. Delay
buffers at the root bring the SRAMs' mean arrival to the registers' mean.
The bank's clock wires are estimated on M5. ``pclk`` has a small tree of
its own.

10. Power grid and IR drop
==========================

10.1 Bumps
----------

VDD and VSS bumps alternate on a 50 um pitch over the whole outline, in a
checkerboard with VDD where the row and column indices add up to an even
number. The bumps of each rail are 50 x sqrt(2) = 71 um apart diagonally and
100 um apart along a row or column, so each bump feeds 100 x 100 / 2 = 5,000
um2. Over the die of 572 x 388 um (221,936 um2) that is about 44 bumps a
rail. The bump map is a generated file, committed with its generator.

10.2 Grid
---------

The grid of each level is given below.

======= ============ ==================================================
Level   Layers       Use
======= ============ ==================================================
top     M9           a VDD and a VSS strap, 2 um wide and 2 um apart,
                     under each bump column and at the sixths between
                     two columns (8.333 um pitch), with feed points
                     along the strap of the pad's own net
top     M8           the same pairs under and between the bump rows
top     M7           0.544 um straps, VDD and VSS 2.7 um apart
top     M6           0.288 um straps, VDD and VSS 2.7 um apart, down
                     to the bank M5 stripes and the spine rails, and
                     one more VDD strap at the spine's south edge
bank    M5           stripes, which are the bank's supply pins
bank    M3           straps
bank    M1, M2       rails
======= ============ ==================================================

The regular M6 VDD strap nearest the spine's south edge falls in the bank
halo, where the spine's M5 straps end, so the lowest rows of the spine
reached M6 over 4.4 um of M5. With the clock tree's root buffers on those
rows, VDD dropped 2.64% there (run 008). The extra strap and the M8 and M9
pairs at the thirds of the bump pitch gave 1.86% in a solve of the same
layout with the same instance power (estimate).

At the peak workload's power, the drop of run 010 read 2.185% at 1.0 times
(limit 2.1%), worst on VSS in the spine beside the exchange repeaters. With
the resistance of M8 and M9 halved in the solve it fell by 3.2 of 15.3 mV,
more than with M7 (1.3 mV) or M5 and M6 (1.7 mV) halved, so the M8 and M9
pairs were doubled to six a bump pitch. The same layout with that grid read
1.676% at 1.0 times and 2.095% at 1.25 times (estimate). The top rebuilt
with it (run 012) read 1.833% and 2.291% (estimate).

10.3 Limit
----------

The drop on each rail is at most 3% at 1.25 times the power of the peak
workload, which is 3 / 1.25 = 2.4% at 1.0 times. The drops of the two levels
add, so the 2.4% is shared: 2.1% in the top (bumps to bank pins) and 0.3% in
the bank (pins to cells).

10.4 Power
----------

The power budget at TT is given below.

======================== ============== ====================
Part                     Power          Sum
======================== ============== ====================
SRAMs of a bank          10.9 mW        4 x 2.4 + 1.3 mW
logic of a bank          16.1 mW        27 - 10.9 mW
bank                     27 mW
eight banks              216 mW         8 x 27 mW
top                      about 30 mW
engine                   about 245 mW   216 + 30 mW
======================== ============== ====================

The SRAM power is taken as 2.4 mW a 256x128 macro and 1.3 mW a 256x64 macro,
and the SRAM power of the Liberty views is removed. The four banks of a row
place 4 x 10.9 = 43.6 mW of SRAM in a strip of 572 x 84 um (0.048 mm2), about
0.9 W/mm2. The macros block M1 to M4, so that current reaches the SRAM pins
from the M5 stripes alone, and the M8 and M9 widths are sized over the SRAM
rows first.

10.5 Method
-----------

The peak workload (address binding with every bank multiplying and the
exchange switching every cycle) never occurs in a testbench run, because an
address round moves only two beats a bank through the exchange. The grid is
therefore solved with the peak workload's power per instance. The densest
window of the sustained workload run, with every bank folding and evaluating
and both multipliers busy, gives the power of each cell. The exchange
sources, muxes, repeaters and destination registers are then added at full
activity, with every exchange net toggling each cycle. This per-instance map
is held to the unscaled limits of 2.1% (top) and 0.3% (bank).

Scaling the limit by the ratio of the total powers is not used. The added
power of the exchange sits almost entirely in the spine, where the drop is
local. The total power rises 1.11 times from a cycle round to the peak, but
the spine power rises 1.9 times, so a spine point measured at 1.5% in a cycle
round would reach about 1.5 x 1.9 = 2.8% at the peak, while the scaled limit
of 2.1 / 1.11 = 1.9% would pass it.

11. Timing budgets and closure plan
===================================

11.1 Synthesis and bank closure
-------------------------------

Both levels are synthesized with the SS libraries, RVT cells first. LVT and
SLVT cells are allowed, and SLVT cells are kept under 25% of the cells of a
level against a ceiling of 32%.

The placed bank is timed at SS with its scan flip-flops, clock gates, a 5%
OCV derate and the clock uncertainty. Its worst slack must be within 5% of
the period, no worse than -0.05 x 943 = -47 ps, before the layout goes
further. Paths that miss it are fixed in the RTL. The fakeram views are
typical only, so they are derated by 10%, and every figure that rests on
them is an estimate.

11.2 Port budgets of the top
----------------------------

The budgets of the top's ports are given below. Each is the external delay
allowed on the port, measured from the mean clock arrival at the registers.
The ports are driven by ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF.
The input and output delays name a reference register, the one whose
clock arrival lies nearest the mean, and that register is picked when the
SDC is read. Every stage of the flow, the views and the flat timing
therefore read the SDC after their parasitics, so that the pick rests on
the clock arrivals that sign-off sees. Read before them, it rested on
arrivals without wires, 19 ps early at SS on the top (run 020).

============== =========== ======================
Ports          Clock       External delay
============== =========== ======================
``trace_*``    ``clk``     470 ps
``chal_*``     ``clk``     380 ps
``poly_*``     ``clk``     420 ps
``apb_*``      ``pclk``    4.5 ns
============== =========== ======================

11.3 Port budgets of the bank
-----------------------------

The exchange gets about 60% of the period outside the bank, 0.6 x 943 = 566
ps, which holds the 260 ps of wire and the 75 ps of the mux of section 8.
Each bank end keeps about 20% (189 ps) for its register and the 20 um to the
pin, so ``xo_*`` and ``xi_*`` are constrained with 566 + 189 = 755 ps of
external delay. The other bank ports are registered at the pins.

For hold, each ``xo_*`` pin must not change until 5% of the period (47 ps)
after the mean clock arrival at the bank's registers, and each ``xi_*``
register may rely on that. The xi registers are clocked up to 40 ps after
the mean at FF, so a minimum input delay of zero would put hold buffers on
a path that has only 189 ps. The top's own timing and the flat timing of
both levels check the real exchange hold. The same minimums hold in shift
mode, since hold does not depend on the period.

The bank's timing views are written one corner a session, from an SDC that
sets no driving cell on the clock port, because the top's tree drives that
pin. The project also times both levels flat in OpenSTA, as its own check.
The views hold one setup value a pin, which a slow edge from the top makes
optimistic, so the top's last repair is chosen by flat timing: the top's
combinational cells on paths under 10 ps of flat setup slack at SS take
the SLVT flavour of the same footprint, unless that leaves a path under
10 ps of hold at FF (run 016: 255 cells, flat setup from -6.3 to +10.1 ps).

11.4 Routed repair
------------------

After detailed routing, slew and hold are repaired on the extracted
layout, and at the top setup and slew again in passes, each on the
extraction of the one before. A repair routes only the nets that it
changed: a net keeps its wires unless its terminals changed or one of its
cells was added, resized or moved, and the router's first step routes only
the nets without wires. A change of threshold flavour keeps the footprint
and the wires. On the bank this took the repair from 2,271 s to 715 s with
half the threads, and one net's wires changed (run 022). At the top each
router step searches the whole die in about 12 minutes, and a repair of
1,071 cells still met 18,487 violations (run 021), so the top's repairs
are kept small by closing timing before routing. Routing again the nets
with wires under the changed cells as well did not help. On the bank,
after a hold repair at a 40 ps margin that left 5,266 cells to legalize,
the router's first step met 10,756 violations with the changed nets alone
and 18,303 with the 2,809 nets under the new cells added (run 024).

11.5 Port-skew and flat-hold trim
---------------------------------

The clock tree is built on estimated wires, and extraction can move a
whole region of it. In run 024 the south region, which clocks the trace
port registers at their pins, arrived 58.9 ps before the clock's mean at
SS, against the port skew limit of 5% of the period (47.2 ps). The top's
last routed stage therefore trims the clock of the port registers and
the flat hold of the top's pins, with every other net's wires kept.

The port registers are those that an input port reaches, or that reach an
output port, through logic alone. Each register's clock arrival is taken
as the mean of its early and late arrival, and its offset from the mean
over all registers of its clock, at SS, TT and FF. While a port register
is early, the clock buffer nearest the root on its path is swapped to the
next slower threshold flavour of the same footprint (SLVT, LVT, RVT). A
buffer is chosen only if every register below it is at least half the
limit early at every corner, so that none can end late, and only if it
drives no register itself, so that the registers' clock slew is
unchanged. A swap is kept when the worst port register comes at least 0.1
ps nearer the mean. The step stops at 40 swaps or when no buffer on the
path helps.

Flat timing of both levels then lists the register pins of the top under
10 ps of hold at FF in both modes. The net of each listed pin takes a
chain of BUFx2 RVT buffers in front of the listed pins, long enough to raise the top's own hold
slack there by the shortfall, at most four buffers. The chain length is
judged before the new wires are extracted, so it can overshoot by their
delay. The changed nets are then routed as in section 11.4.

In run 025 the clock step made 10 swaps in the south region's tree and
its delay chain, which took the worst port register from 58.9 ps early at
SS to 42.0 ps early at FF, with the top's setup and hold slack unchanged.
Flat timing listed three scan enable pins of ``u_exchange.select`` in the
``shift`` mode (-8.4 to -7.3 ps), which took one chain of four buffers.
The five changed nets were routed to 0 violations in 1,440 s, almost all
of it in two router steps that each searched the whole die.

12. Scan
========

The scan chains are given below.

======= ====================== ========= ===================================
Level   Chains                 Clock     ``scan_in`` and ``scan_out`` bits
======= ====================== ========= ===================================
bank    16 a bank, 128 in all  ``clk``   16b to 16b + 15 for bank b
top     11                     ``clk``   128 to 138
top     1                      ``pclk``  139
======= ====================== ========= ===================================

A chain holds at most 350 flip-flops, so a bank can hold 16 x 350 = 5,600
scan flip-flops and a load takes 350 x 10 ns = 3.5 us at 100 MHz. The
flip-flops are swapped to the kit's SDFH scan flip-flops and stitched in
order of placement by the project's own OpenDB script, because
``scan_replace`` crashes on ASAP7. No chain ends on the first stage of a
synchronizer. The clock gates are the kit's ICGx1 cells, with their test
enable on ``scan_en`` so that gated registers shift.

13. Sizing
==========

13.1 Multipliers
----------------

The number of multipliers in a bank (``MULTIPLIERS``) was set after the
first synthesis to the value whose bank came nearest the first estimate of
26,000 cells. Two are planned, and one is acceptable at 2 x 2 x 9 = 36
cycles a pair. A run binds 514 pairs (511 in rounds 1 to 9 and one in each
address round), so one multiplier takes its pair work from 514 x 18 = 9,252
to 514 x 36 = 18,504 cycles.

The synthesized counts are given below (run records 001 and 002).

=================== ================ ================
RTL                 MULTIPLIERS = 2  MULTIPLIERS = 1
=================== ================ ================
first synthesis     52,164           38,529
after timing fixes  43,699           28,638
=================== ================ ================

One multiplier comes nearest, so ``MULTIPLIERS`` = 1 is set, a pair costs 36
cycles and a run takes about 19,500 cycles. The rate goal of 18 cycles a pair
holds for two multipliers only, and the specification's goal was re-issued
at 36 cycles at RTL freeze.

13.2 Cells by unit
------------------

Each level is synthesized twice by ``scripts/unit_cells.py``, with the
flow's synthesis script and therefore its libraries, dont-use list,
parameters and mapping. The first run is the flow's own flat synthesis,
and its netlist is identical to that of run 017. In the second, every unit
instance is kept as a module of its own. The top is synthesized with the
eight banks as black boxes. Cells are standard cells, flip-flops and clock
gates included, and the SRAMs (five a bank) are counted apart.

The flat count is the one the planned sizes rest on. Its cells are given to
units from the flat netlist. A flip-flop belongs to the unit of its RTL
source. A logic cell belongs to the unit whose flip-flops it feeds, or, if
it feeds only SRAMs, bank pins or ports, to the unit whose flip-flops feed
it. Logic that feeds the flip-flops of more than one unit is counted as
shared. The flat count thus gives logic between units to the unit that
registers it, so the operand selects of ``mcs_fold`` and the bank's
product select, which feed the job registers of ``mcs_mul_sched``, are
counted there. The count with hierarchy kept gives every unit its own RTL
but maps each unit alone. No logic is then optimized across a unit's ports,
and ABC maps each unit for its own critical path and not that of the level,
so this count is 11.2% above the flat count in the bank and 27.9% in the
top (run 018). The flip-flop counts of the two runs agree in the bank. In
the top the run with hierarchy kept has 3,249 flip-flops against 3,246,
three more in ``mcs_run_seq`` and ``mcs_regs``.

The cells of the bank by unit are given below (run 018, generated by
``scripts/unit_cells.py``).

==================== ========= ========== ======== ==============
Unit                 Instances Flip-flops Flat     Hierarchy kept
==================== ========= ========== ======== ==============
mcs_mul_sched        1         803        10,061   9,672
mcs_monty_mul        1         380        6,247    6,277
mcs_round_eval       1         928        6,070    7,064
mcs_table_former     1         978        3,361    4,237
mcs_bank_seq         1         324        2,000    2,997
mcs_fold             1         128        128      969
mcs_clock_gate       17        0          17       17
mcs_sram_256x128     4         0          0        0
mcs_sram_256x64      1         0          0        0
mcs_bank (own logic) 1         1          34       605
shared                         0          715
total                          3,542      28,633   31,838
==================== ========= ========== ======== ==============

The larger units of the bank are sized as follows:

- ``mcs_mul_sched`` holds both 128-bit operands of a job, forms the
  Karatsuba pre-adds on two 32-bit modular adders, multiplies every product
  by 11 with a fold of its top bits, and keeps four 32-bit limb
  accumulators, each a modular add and subtract. Its flat count includes
  the operand selects in front of its job registers (640 2:1 selects in
  the RTL).
- ``mcs_monty_mul`` forms two 32 x 16 partial product arrays, one a word
  stage. Each array and an addend row are compressed to carry-save form in
  six levels of full adders, and the next stage reduces the word with one
  multi-operand carry-propagate add. A conditional subtraction of p ends
  the pipeline.
- ``mcs_round_eval`` holds 928 flip-flops: the two differences, the two
  addends and the two accumulators of 128 bits each, the 128-bit sum
  register and the claim. Its logic is two three-operand modular
  adders for the differences, two modular adders a limb pair for each
  accumulator and the claim adder.
- ``mcs_table_former`` registers the trace beat and the intake word (201
  bits each), forms the two increments with 32-bit modular subtractions,
  and holds the turning entry pair (four 128-bit registers and two 32-bit
  limbs).
- The shared cells are mostly the write-data selects of the table SRAMs,
  which are fed by ``mcs_table_former``, ``mcs_round_eval`` and
  ``mcs_bank_seq``.

The cells of the top by unit are given below (run 018, generated by
``scripts/unit_cells.py``).

==================== ========= ========== ======== ==============
Unit                 Instances Flip-flops Flat     Hierarchy kept
==================== ========= ========== ======== ==============
mcs_sum_reduce       1         2,320      17,862   18,440
mcs_exchange         1         24         6,530    12,784
mcs_trace_dist       1         477        1,001    1,208
mcs_chal_bcast       1         261        570      582
mcs_run_seq          1         81         428      833
mcs_regs             1         70         399      454
mcs_sync             5         10         16       20
mcs_top (own logic)  1         2          36       38
shared                         1          21
total                          3,246      26,863   34,359
==================== ========= ========== ======== ==============

The larger units of the top are sized as follows:

- ``mcs_sum_reduce`` is two thirds of the top. It registers the eight
  128-bit bank sums after the bank mask (1,024 AND gates and 1,024
  flip-flops) and adds them in a tree of 4 + 2 + 1 = 7 modular adders of
  128 bits, one level a cycle, with 512 + 256 + 128 = 896 flip-flops
  behind the levels.
  The three-entry polynomial buffer holds 384 more. Each 128-bit adder is
  four limb adders, 28 in all, and each limb adder forms the 32-bit sum and
  the sum less p with Kogge-Stone carry chains and selects one. With the
  flip-flops and the mask gates taken out, about 500 cells are left for
  each limb adder.
- ``mcs_exchange`` is 8 destinations x 129 bits (data and valid) of 8:1
  AND-OR muxes, 1,032 in all. Each is four AO22 cells and one OR4 cell
  (4,128 and 1,046 cells in the flat netlist), and 905 buffers carry the
  decoded selects to the 129 bits of each destination. Mapped alone the
  crossbar takes 12,784 cells, because its muxes are then the critical
  path. In the flat netlist they have slack against the adder tree.
- ``mcs_trace_dist`` holds the 256-bit trace port register and the
  broadcast register (192 data and 8 address bits). The RTL keeps one
  broadcast register a bank row, and synthesis merges the two copies.

13.3 Planned size
-----------------

The planned sizes are those of the flat synthesis (run 018): about
28,600 cells a bank and 26,900 in the top, so the engine is
8 x 28,600 + 26,900 = 255,700 cells. The first estimates of 26,000 cells a
bank and 16,000 in the top are replaced. The top exceeds its first
estimate because of the adder tree of the round-sum reduction, whose seven
128-bit modular adders and their registers take most of the 17,862 cells
of ``mcs_sum_reduce``.
