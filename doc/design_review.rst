.. ----------------------------------------------------------------------
.. design_review.rst    review findings of the plan and their fixes
.. ----------------------------------------------------------------------

=============================
Purcell-MCS: design review
=============================

1. Review
=========

The plan was reviewed with only the requirements and the plan at hand, and a
finding was accepted only as a concrete case that fails, with the fix or the
reason for none.

2. Findings of the first review
===============================

The findings of the first review are listed below. In the last column,
basic, workload, groupmap, claim, errors and the reset runs are runs of the
testbench, and gatesim, structure, exceptions, crossings and size are checks
of the sign-off. R17 led to no change, and the fix of R3 has been replaced
by that of S4.

==== ================================ ======== ================================ =====================
ID   Failing case                     Severity Fix                              Covered by
==== ================================ ======== ================================ =====================
R1   The round-1 fold read entries    serious  The group mask is applied on     basic (case mixed,
     without the group mask. With              every read of a round-1 entry,   every round against
     record 0 in group 3 and record            by the evaluation and by the     the model)
     1 in group 0, bank 0 wrote                fold.
     Inc0 + r (Inc1 - Inc0) in place
     of r Inc1.
R2   The pair cost measured at the    serious  The pair cost is (D_2 - D_3) /   workload (FIGURE
     ports was divided by the wrong            96.                              pair_cycles)
     count. D_2 - D_3 = 27 x 64 =
     1,728, which gives 27 over 64
     and 13.5 over 128, not 18.
R3   The peak power of the            serious  Peak power per instance, with    peak_power.tcl,
     requirement never occurs in a             the exchange at full activity,   peak_ir.tcl (run
     run, because an address round             now held to its limits as in     012, 1.833% and
     moves only two beats a bank               S4.                              2.291%)
     through the exchange.
R4   The sizing rule could choose     serious  The goal is re-issued at 36      first synthesis
     one multiplier against the rate           cycles if one multiplier is      record in the run
     goal of 18 cycles a pair.                 chosen, and the choice is        records
                                               recorded.
R5   The APB handshake broke on       serious  Register file in ``pclk``,       reset_apb_race,
     ``rst_n`` alone. An acknowledge           four-phase handshake, core       reset_run_race,
     cleared in the middle of a read           reset state synchronized into    reset_core,
     gave PRDATA 0 with no error, a            ``pclk``, PSLVERR for an access  crossings
     core held in reset never                  that meets the core in reset,
     acknowledged, and a short                 the request's command and map
     ``rst_n`` pulse let the released          and the acknowledge's answer
     core perform an access already            kept through both resets, a
     ended with PSLVERR. ``presetn``           ``presetn`` synchronizer and a
     had no synchronizer.                      minimum ``rst_n`` length.
R6   A synchronous reset never        serious  The enable of every clock gate   gatesim (random and
     reached registers behind a                is forced on during reset.       all-ones starts),
     closed clock gate.                                                         four-state reset
                                                                                simulation
                                                                                (``reset_x.py``)
R7   The ports accepted transfers     serious  Ready and valid are gated by     reset_core
     while their logic was in reset.           the synchronized reset, the      (assertions in
                                               ports open only after the last   every run)
                                               bank leaf is released, and the
                                               edges are counted in ``clk``.
R8   ``rst_n`` alone in the middle    serious  The trace source and the         errors, reset_core
     of a run left both links out of           transcript unit must be reset
     step with their partners.                 with ``rst_n``. ``trace_tlast``
                                               off the 256th beat is a framing
                                               error.
R9   One feed point a bump left the   serious  Feed points along the M9         top IR run (run
     top's drop at about 3.5%                  straps under each bump's pad,    012, 1.30% on VDD)
     against its 1.9% share.                   M8 and M9 sized over the SRAM
                                               rows first, limit split 2.1%
                                               top and 0.3% bank.
R10  A 30 um spine had about 1,027    serious  60 um spine, M6 bands over the   top global route
     tracks for about 2,030 wires.             bank rows, height from the       with no overflow
                                               congestion map.                  (run 012)
R11  A value that is not canonical    minor    Values and challenge limbs of p  errors
     gave a wrong result with no               or more, and nonzero reserved
     error (a read value of                    bits, are input errors.
     0xFFFFFFFF).
R12  ``test_mode`` drove nothing.     minor    ``test_mode`` bypasses the       structure,
                                               reset synchronizers.             exceptions, scan
                                                                                shift simulation
                                                                                (not built yet)
R13  With each bank's group fixed,    minor    GROUP_MAP register.              groupmap
     the 8:1 mux of a destination
     used only 3 of its 8 sources.
R14  The order of a read after a      minor    A pass that reads words written  every run (every
     write between passes was not              by the previous pass starts      round against the
     stated.                                   after its last write (two-pass   model)
                                               schedule).
R15  The die width was given as 564   minor    Die of 572 x 388 um.             top floorplan (not
     um, but 4 x 129 + 3 x 12 + 20                                              built yet)
     = 572 um.
R16  The exchange and insertion       minor    Budgets recomputed, insertion    flat timing,
     budgets were optimistic. Clock            225 + 320 ps.                    insertion script
     to output is 125 ps, not 60,                                               (not built yet)
     46 ps of OCV was missing, and
     560 ps of insertion is 588 ps
     after the derate.
R17  The cell ceilings are twice the  minor    None. Synthesis settings alone   size, first
     estimates, so the size check              move the count by about half,    synthesis record in
     passes a bank of 78,000 cells.            so the size is held by           the run records
                                               ``MULTIPLIERS`` and a corrected
                                               planned size.
==== ================================ ======== ================================ =====================

3. Findings of the second review
================================

The second review worked from the plan alone. Its findings, all serious and
all fixed, are listed below.

==== ================================ ======== ================================ =====================
ID   Failing case                     Severity Fix                              Covered by
==== ================================ ======== ================================ =====================
S1   An error found after the         serious  The trace port records whether   errors (a good run
     trace's ``trace_tlast`` had               the current trace's              after each error
     been accepted (a challenge                ``trace_tlast`` was accepted     type)
     error in round 3) dropped beats           and drops beats only if it was
     up to the next trace's                    not.
     ``trace_tlast``, so the next
     run hung.
S2   ``presetn`` alone in the middle  serious  The core copies the map at       reset_apb
     of a run returned the group map           START and drives ``grp_id`` and
     to identity while the core kept           the exchange selects from the
     running, which gave wrong                 copy.
     results with no error.
S3   The handshake registers were     serious  Each side clears its request or  reset_apb (both
     cleared only with no request              acknowledge in its own reset.    resets during a
     pending, so a request left at             The ``pclk`` side requests only  START access),
     power-up or by a joint reset              after it sees the acknowledge    gatesim (random
     survived it and started a run             low, and the core takes a        starts)
     that was never commanded.                 request only after it has seen
                                               the request low.
S4   Scaling the IR limit by the      serious  The grid is solved with the      peak_ir.tcl (run
     ratio of total powers hides the           peak power per instance, with    011 record)
     exchange's drop in the spine.             the exchange at full activity,
     Total power rises 1.11 times              against the unscaled 2.1% and
     but spine power 1.9 times, so a           0.3%.
     spine point at 1.5% reaches
     about 3.5% at the 1.25 margin.
S5   The transcript unit could not    serious  The claim is sent as beat 0. It  claim (cases claim_a
     derive s(1) of round 1, because           is formed at no extra product    and claim_b)
     the claim was never sent. Two             by evaluating (f0 + f1 x)(g0 +
     traces with equal s(0) and s(2)           g1 x) in round 1.
     but different claims gave the
     same beats.
==== ================================ ======== ================================ =====================
