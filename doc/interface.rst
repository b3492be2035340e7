.. ----------------------------------------------------------------------
.. interface.rst    ports, registers and behaviour at the boundary
.. ----------------------------------------------------------------------

=========================
Purcell-MCS: interface
=========================

1. Design
=========

The engine takes one memory trace of 512 records on its trace port, proves it
with a 12-round product sumcheck and sends the round polynomials to the
transcript unit. Software starts each run over APB. The core runs on ``clk``
(1.06 GHz) and the register file on ``pclk`` (100 MHz, asynchronous to
``clk``). Arithmetic is defined in the specification, section 2. This document
gives what is seen at the ports and registers of ``mcs_top`` and of the bank
partition ``mcs_bank``.

2. Ports of mcs_top
===================

Both clocks are specified at their rated periods. All ports are
synchronous to the clock named in the table. A transfer on a
valid/ready port completes at a rising edge at which both valid and ready are
high. The ports of ``mcs_top`` are listed below.

================== ===== ===== ======== ==========================================
Port               Dir   Width Clock    Function
================== ===== ===== ======== ==========================================
clk                in    1              core clock, 943 ps
rst_n              in    1     async    core reset, active low
trace_tdata        in    256   clk      two trace records a beat
trace_tvalid       in    1     clk      AXI4-Stream valid
trace_tready       out   1     clk      AXI4-Stream ready
trace_tlast        in    1     clk      last beat of a trace
chal_data          in    128   clk      challenge, an extension element
chal_valid         in    1     clk      challenge valid
chal_ready         out   1     clk      challenge ready
poly_data          out   128   clk      round polynomial beat
poly_valid         out   1     clk      beat valid
poly_ready         in    1     clk      beat ready
poly_last          out   1     clk      last beat of a run
pclk               in    1              APB clock, 10 ns
presetn            in    1     async    APB reset, active low
apb_paddr          in    12    pclk     byte address
apb_psel           in    1     pclk     select
apb_penable        in    1     pclk     enable
apb_pwrite         in    1     pclk     write
apb_pwdata         in    32    pclk     write data
apb_prdata         out   32    pclk     read data
apb_pready         out   1     pclk     ready
apb_pslverr        out   1     pclk     error
scan_en            in    1     static   scan shift enable
test_mode          in    1     static   test mode
scan_in            in    140   clk      scan chain inputs
scan_out           out   140   clk      scan chain outputs
================== ===== ===== ======== ==========================================

In functional use ``scan_en`` and ``test_mode`` are held at 0. Chains 0 to
127 belong to the banks (16 a bank, bank b on bits 16b to 16b+15), chains 128
to 138 to the top's ``clk`` domain and chain 139 to its ``pclk`` domain.

3. Extension elements
=====================

A 128-bit element holds four base limbs, limb 0 in bits 31:0 and limb 3 in
bits 127:96. Every limb is a canonical BabyBear value in Montgomery form
(less than p = 0x78000001).

4. Trace port
=============

4.1 Beat format
---------------

One beat carries two records. A run is exactly 256 beats, and record c
(0 to 511) is record c mod 2 of beat c / 2. The fields of a beat are given
below.

======== ========================================
Bits     Field
======== ========================================
31:0     record 0 address
63:32    record 0 read value
95:64    record 0 write value
127:96   record 1 address
159:128  record 1 read value
191:160  record 1 write value
255:192  reserved, must be zero
======== ========================================

Address bits 2:0 select the record's address group. The other address bits
are stored and not checked. ``trace_tlast`` must be high on the 256th beat and
low on all others.

4.2 Acceptance
--------------

``trace_tready`` is high only while a run is taking its trace, or while the
rest of a faulty trace is being dropped (section 8). Outside these states
beats wait at the port. After a START is accepted, the port takes the next
256 beats at up to one beat a cycle. Back-pressure from ``trace_tready`` is
only that of the port's own skid buffer, so a source that holds
``trace_tvalid`` high delivers the trace in about 256 cycles.

5. Round polynomial port
========================

A run that ends without an error sends exactly 27 beats. The order is
fixed and is given below.

====== ===================================================
Beat   Content
====== ===================================================
0      initial claim, the sum over all entries of Inc x Rv
1      round 1 s(0)
2      round 1 s(2)
3..24  rounds 2 to 12, s(0) then s(2) for each
25     final Inc(r)
26     final Rv(r), with ``poly_last`` high
====== ===================================================

The claim and the round 1 sums are base elements (limbs 1 to 3 are zero).
The transcript unit derives s(1) of each round from the running claim. Beats
that find ``poly_ready`` low wait in a buffer of the top. The banks do not
stop, because a round's beats fit in the buffer and no later work starts
before the round's challenge.

6. Challenge port
=================

``chal_ready`` is high only while the run waits for the challenge of the
current round, and only after every polynomial beat of that round has been
accepted at the polynomial port. A challenge offered earlier waits. The
challenge of round r is accepted once, then ``chal_ready`` falls. A limb of p
or more is an input error (section 8).

7. Registers
============

7.1 Map
-------

The register file sits in the ``pclk`` domain. Addresses are byte addresses
of 32-bit registers, and ``apb_paddr[1:0]`` is ignored. The registers are
listed below.

======= =========== ====== ===========================================
Offset  Name        Access Content
======= =========== ====== ===========================================
0x000   ID          R      constant 0x4D435331
0x004   CTRL        W      bit 0 START, bits 31:1 ignored, reads as 0
0x008   STATUS      R      run state, read from the core
0x00C   GROUP_MAP   RW     bank of each address group
======= =========== ====== ===========================================

Any other offset ends the access with ``apb_pslverr`` high, reads 0 and
changes nothing.

7.2 STATUS fields
-----------------

STATUS is read from the core through the handshake of section 7.4. Its fields
are given below. All are 0 after ``rst_n``.

====== ======== ================================================
Bits   Field    Meaning
====== ======== ================================================
0      BUSY     a run is in progress
1      DONE     the last run sent its final beat without error
3:2    reserved reads 0
7:4    ERROR    error code of the last run, 0 for none
11:8   ROUND    round in progress, 0 in intake, 13 after the final fold,
                kept after DONE or an error until the next START or ``rst_n``
31:12  reserved reads 0
====== ======== ================================================

START clears DONE and ERROR. DONE is set, and BUSY cleared, one cycle after
the beat with ``poly_last`` is accepted. An error clears BUSY and sets ERROR
in the cycle that it is detected.

7.3 GROUP_MAP
-------------

Bits 3g+2 to 3g hold the bank that holds address group g, for g = 0 to 7.
The reset value is the identity, 0x00FAC688. Bits 31:24 are ignored on a
write and read as 0. A write whose eight fields are not a permutation of 0 to
7 ends with PSLVERR and leaves the register unchanged. The core copies the
map when it accepts a START, and the run uses that copy alone, so a later
write or a ``presetn`` does not affect a run in progress.

7.4 Accesses that reach the core
---------------------------------

Three accesses need the core: a write of CTRL with START set, a read of
STATUS and a write of GROUP_MAP (to learn whether a run is in progress). Each
makes one four-phase request and acknowledge handshake between ``pclk`` and
``clk``. The access holds ``apb_pready`` low until the acknowledge is seen
in the ``pclk`` domain, typically 4 ``pclk`` cycles, or more while the
acknowledge of the previous access is still falling. The outcomes are
given below.

================================= =============================================
Access                            Outcome
================================= =============================================
START, core idle                  run starts, OKAY
START, run in progress            PSLVERR, the run continues
STATUS read                       STATUS, OKAY
GROUP_MAP write, core idle        register written, OKAY
GROUP_MAP write, run in progress  PSLVERR, register unchanged
any of the three, core in reset   PSLVERR, PRDATA 0, no lasting effect: a run
                                  that it started is abandoned by the reset
CTRL write with START clear       OKAY, no effect, no handshake
ID or STATUS write                OKAY, no effect
ID, GROUP_MAP or CTRL read        local, OKAY
================================= =============================================

The core counts as in reset from the moment its synchronized reset is seen
in the ``pclk`` domain, whether that happens before the request, between
request and acknowledge, or in the same cycle as the acknowledge. An access
whose acknowledge is not yet seen in the ``pclk`` domain when the core reset
is seen there ends with PSLVERR. Otherwise it ends with the core's answer,
the one that the core gave when it acknowledged, even where the core has
been reset since. An access that meets the core in reset has no lasting
effect: a run that it started is abandoned by the reset. The core ignores a
request that it finds high when it leaves reset, and takes a new one only
after it has seen the request low. After its own reset the ``pclk`` side
makes a new request only once it sees the acknowledge low. Each side clears
its request or acknowledge in its own reset, whatever the state of the other
side. The command and map sent with a request, and the status word and error
flag sent with an acknowledge, are kept through both resets until the next
request or acknowledge.

8. Input errors
===============

An input error ends the run. ERROR takes the code, BUSY clears, no further
polynomial beat is sent and the banks stop. The codes are given below.

===== ============ ===============================================================
Code  Name         Cause
===== ============ ===============================================================
1     FRAMING      ``trace_tlast`` on a beat before the 256th, or low on the 256th
2     VALUE        a read or write value of p or more
3     RESERVED     a nonzero bit in 255:192
4     CHALLENGE    a challenge limb of p or more
===== ============ ===============================================================

When one beat has several faults, the lowest code is reported. Only the first
faulty beat of a run counts.

After a trace error the port drops the rest of the faulty trace. The port
records whether the current trace's ``trace_tlast`` has already been
accepted. If it has (the faulty beat carried it, or the fault was found after
the 256th beat was taken), nothing is dropped. If it has not, the port keeps
``trace_tready`` high and discards beats up to and including the next one with
``trace_tlast``. A START accepted while beats are being dropped waits until
that beat has passed, then takes the next trace. A challenge error drops no
trace beat.

9. Resets
=========

9.1 Reset paths
---------------

``rst_n`` passes a two-stage synchronizer, one register stage of the top's
reset tree and one register stage in each bank (and in the top for its own
logic). Every control flip-flop (state, counters, valid bits and enables)
has a synchronous reset. Datapath registers have none and hold unknown
values until they are first loaded, so ``poly_data`` is unknown after reset
until the first beat is offered. ``presetn`` passes a two-stage
synchronizer in the ``pclk`` domain. Both clocks must run while their reset
is low. ``pclk`` may stop while no APB access is in progress. In
``test_mode`` the synchronizers and tree stages are bypassed and every
internal reset follows its pin.

9.2 Edges at the ports
----------------------

Edges are counted from the first rising ``clk`` edge at which ``rst_n`` is
sampled at its new level (edge 1). The behaviour of the core ports is given
below.

======================================== ======================================
Event                                    Trace, challenge and polynomial ports
======================================== ======================================
``rst_n`` falls                          a transfer can complete up to edge 3,
                                         never from edge 4 until release
core logic in reset                      from edge 5 after the fall
``rst_n`` rises                          no transfer up to edge 5
first possible transfer                  edge 6 after the rise
======================================== ======================================

After ``presetn`` is sampled low at a ``pclk`` edge (edge 1), an access can
complete up to edge 2 and never from edge 3, at which the APB logic is
reset. After ``presetn`` is sampled high, an access whose setup phase comes
at edge 3 or later is served.

9.3 Minimum lengths
-------------------

The ``pclk`` side must see every core reset, or an access waiting for the
core could wait forever. The core reset state reaches the ``pclk`` side
through a two-stage synchronizer, which is certain to catch a low level that
lasts 4 ``pclk`` periods (40 ns). With the 4 ``clk`` edges of the core's own
synchronizer and tree, ``rst_n`` must therefore stay low for at least 48
rising edges of ``clk`` (45.3 ns at 943 ps). ``presetn`` must stay low for at
least 4 rising edges of ``pclk``.

9.4 Each reset alone
--------------------

The effect of each reset is given below.

============== =================================================================
Reset          Effect
============== =================================================================
rst_n alone    The run in progress is abandoned, the banks and the top's core
               logic are cleared, a trace drop in progress is cleared and STATUS
               reads 0. GROUP_MAP keeps its value. An access whose acknowledge
               is not yet seen in the ``pclk`` domain when the core reset is
               seen there ends with PSLVERR, otherwise with the core's answer.
               The trace source and the transcript unit must be reset with
               ``rst_n``, so that neither resumes a stream in the middle.
presetn alone  The register file returns to its reset values (GROUP_MAP to the
               identity) and an access in progress is abandoned. A run in
               progress continues with its own copy of the map and ends normally.
both           As ``rst_n`` alone, with the register file at its reset values.
============== =================================================================

10. Rate
========

A bank binds one entry pair every 18 cycles with two multiplier pipelines
(``MULTIPLIERS`` = 2) and every 36 cycles with one. Let D_r be the number of
``clk`` cycles from the edge that accepts challenge r-1 to the first edge at
which ``poly_valid`` is high with s(0) of round r, with ``poly_ready`` held
high. In that time a bank folds the 2N pairs of round r-1 and evaluates the
N = 256 >> (r-1) pairs of round r. With a pair cost C, half of it in each
pass, D_r = L + 1.5 C N for a fixed overhead L, so the pair cost is
(D_2 - D_3) / 96. The engine is built with one multiplier a bank, so C is
36 cycles, and a run with the trace delivered at full rate and a transcript
unit that answers at once takes about 19,500 cycles.

11. Test mode and scan
======================

``scan_en`` = 1 shifts every chain by one bit at each ``clk`` edge (10 ns in
the ``shift`` mode), including the ``pclk`` chain, which shifts on ``pclk``.
The scan flip-flops of ASAP7 give an inverted output, so a chain may invert
the data between flip-flops. ``scan_in`` and ``scan_out`` are unconnected in
the RTL (outputs tied low) and are stitched during implementation.

12. Bank partition interface
============================

12.1 Ports
----------

Each ``mcs_bank`` has the ports below. All are synchronous to ``clk``. The
eight banks receive the same commands in the same cycle and, being identical,
answer in the same cycles.

============== ===== ===== ======================================================
Port           Dir   Width Function
============== ===== ===== ======================================================
clk            in    1     core clock
rst_n          in    1     synchronous reset from the top's tree, active low
grp_id         in    3     address group that the bank holds, static in a run
trc_valid      in    1     intake beat valid
trc_addr       in    8     beat number, the word address of the intake write
trc_data       in    192   the two records of the beat, bits 191:0 of section 4.1
chl_valid      in    1     challenge valid, one cycle
chl_data       in    128   challenge
cmd_valid      in    1     command valid, one cycle
cmd_op         in    3     command code
cmd_round      in    4     round number, 1 to 12 (13 with FINAL)
sts_done       out   1     command complete, one cycle
sum_valid      out   1     sum beat valid, one cycle a beat
sum_data       out   128   partial sum or final entry
xo_valid       out   1     exchange beat out, registered at the pin
xo_data        out   128   exchange data out, registered at the pin
xi_valid       in    1     exchange beat in, registered at the pin
xi_data        in    128   exchange data in, registered at the pin
scan_en        in    1     scan shift enable
test_mode      in    1     test mode, bypasses the bank's reset stage
scan_in        in    16    scan chain inputs
scan_out       out   16    scan chain outputs
============== ===== ===== ======================================================

12.2 Commands
-------------

A command is given by a one-cycle ``cmd_valid``. The top gives a new command
only after every bank has pulsed ``sts_done`` for the previous one, except
ABORT, which may come at any time. The commands are listed below.

==== ======= ====================================================================
Code Name    Action
==== ======= ====================================================================
1    EVAL    Evaluate the pairs of round ``cmd_round``, then send the sum beats:
             round 1 sends the bank's share of the claim, s(0) and s(2);
             other rounds send s(0) and s(2). Done with the last beat.
2    FOLD    Fold the pairs of round ``cmd_round`` with the last challenge that
             ``chl_valid`` delivered. Done after the last write has landed.
3    XCHG    Send the bank's entries of both tables through the exchange and
             store the partner's (address rounds 10 to 12 only). Done after
             both incoming entries are written.
4    FINAL   Send the bank's final Inc and Rv entries as two sum beats. Done
             with the second beat.
5    ABORT   Stop at once. A beat, exchange transfer or done pulse can still
             appear in the cycle after the ABORT, none later.
==== ======= ====================================================================

Intake needs no command: every ``trc_valid`` beat is written at once to word
``trc_addr`` of every table and of the address memory. The top sends
``chl_valid`` at least one cycle before the FOLD that uses it. After ABORT,
intake may begin in the next cycle, and the next command follows a new
intake.

12.3 Exchange
-------------

In round 10 + j the bank of group k pairs with the bank of group k XOR
2^j. During XCHG each bank drives two beats on ``xo_*``, its Inc entry and
then its Rv entry, in consecutive cycles. The top's exchange connects
``xo_*`` of the partner to ``xi_*`` of each bank with no register between
them, so each ``xi`` beat arrives in the cycle after the partner drove it. A
bank whose group has bit j clear keeps its own entries in even word 0 and
writes the partner's to odd word 0. The other bank moves its own entries to
odd word 0 and writes the partner's to even word 0. Both banks then hold the
same pair.

12.4 Sum beats
--------------

The top adds the beats of all eight banks in rounds 1 to 9. In address round
10 + j it adds only the banks whose group has bits j to 0 clear (groups 0, 2,
4 and 6 in round 10, 0 and 4 in round 11, 0 in round 12), because both banks
of a pair compute the same sums. The final entries are taken from the bank of
group 0.

13. Order where requests meet
=============================

Wherever two requests can meet on one port, address or resource, the outcome
or the freedom of order is given below.

=========================================== ========================================
Case                                        Outcome
=========================================== ========================================
START while a run is in progress            PSLVERR, the run is unchanged
GROUP_MAP write while a run is in progress  PSLVERR, register unchanged
START while a faulty trace is dropped       run starts, takes the next trace
trace beat offered with no run              waits (``trace_tready`` low)
early challenge, beats not yet accepted     waits until the round's beats have
                                            been accepted
two faults in one beat                      the lower code is reported
fault in a later beat after an error        ignored, the first error stands
``rst_n`` during an access to the core      PSLVERR if the core reset is seen
                                            in the ``pclk`` domain before the
                                            acknowledge, else the core's answer.
                                            No lasting effect: a run that it
                                            started is abandoned by the reset
``presetn`` during a run                    the run continues with its copied map
intake write and fold on one SRAM word      cannot meet, intake precedes round 1
fold read and fold write in one bank SRAM   never in one cycle, the write goes
                                            to a word already read
evaluation read after the previous fold     starts after the fold's last write
=========================================== ========================================
