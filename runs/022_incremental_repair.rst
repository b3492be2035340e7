.. ----------------------------------------------------------------------
.. 022_incremental_repair.rst    routed repair of changed nets only
.. ----------------------------------------------------------------------

======================================================
Run 022: the bank's routed repair on its changed nets
======================================================

1. Cause
========

A routed repair adds a few buffers, yet in run 017 it took as long as the
detailed route before it: 2,271 s for the bank and about an hour a pass
for the top. The repair destroyed the wires of the changed nets and then
called ``detailed_route``, which rips up and routes every net of the
die again (18,486 violations after its first pass on the top). Two
further losses were found in the database:

- ``global_route -end_incremental`` destroys the wires of every net that
  the repair marked, the nets of cells that only changed threshold flavour
  too, although their footprint and pins stay where they were.
- The router reads a kept wire back without the taper of its nondefault
  rule near the pins, so it found every clock net's pin wiring at the
  rule's double spacing and routed it again.

2. Fix
======

``flow/reroute.tcl`` holds the routing of a routed repair, and both
``eco.tcl`` and ``resize.tcl`` use it. Before the repair it records each
cell's footprint, place and orientation and each net's terminals. After
the repair, only the nets whose terminals changed, or one of whose cells
was added, resized or moved, lose their wires. The kept wires are
detached while the incremental global route runs and attached again
after it. Nondefault rules that only widen the spacing are taken off the
kept nets while the router runs, and put back after it. The router is
then stepped: a first step routes only the nets without wires (rip-up
mode 3), and further steps at rising costs repair around what violations
are left, first among the new wires and then anywhere. A violation left
after the last step stops the stage.

3. Result
=========

The bank of run 017 (its ``5_3_fill`` database) was repaired again with
the new stage at 4 threads and taken through the final stage, its views
and a sign-off run of its own:

::

    make bank-final bank-views bank-route-image BANK=<copy of run 017's bank> -o bank-fill BANK_THREADS=4
    signoff run signoff/mcs_bank.toml -j 4 --out <scratch>

The stage's report:

::

    cells_added_or_resized       1
    nets_rerouted                2
    stuck_cells_rerouted         0
    detailed_route_violations    0
    detailed_route_time          612 s

The comparison is given below.

======================== ==================== ========================
Item                     Run 017              Run 022
======================== ==================== ========================
threads                  8                    4
routed repair stage      2,271 s              715 s
nets whose wires changed 126 of 32,944, 2 new 1 of 32,944, 1 new
sign-off setup slack     +10.2 ps             +12.0 ps
sign-off hold slack      +10.3 ps             +10.0 ps
sign-off                 SIGNOFF PASS         SIGNOFF PASS (29 passed)
======================== ==================== ========================

The wires were compared net by net between the DEF of the fill stage and
that of the repair, by a scratch script that is not part of the flow: in run 022 only ``scan_in[15]``, which the new hold
buffer splits, changed, and the buffer's new net was added. The first
router step still searches the whole die and takes most of the stage
(about 10 minutes at 4 threads), so the saving grows with the threads
given to it.

4. Not checked
==============

The top's routed repairs use the same routing. In run 021 the top's
first routed repair, with 1,071 new and resized cells, reported 18,487
violations after the router's first step. One buffer added on the same
database was routed in 1,491 s with every other wire kept, so at the top
the saving depends on how much the repair changes. New wires are routed beside kept clock wires
without the clock rule's double spacing, which the kit's rules do not
require and sign-off does not judge. The sign-off figures are estimates,
since the SRAM views are typical only.
