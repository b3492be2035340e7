.. ----------------------------------------------------------------------
.. 023_handoff.rst    hand-off views of run 017's build
.. ----------------------------------------------------------------------

============================================
Run 023: hand-off views of run 017's build
============================================

1. Run
======

``make handoff`` was run on run 017's build, with the sign-off output of
run 020 beside it, at 4 threads and one OpenROAD session at a time:

::

    make handoff HANDOFF_RUN=017 HANDOFF_COMMIT=a901862 SIGNOFF_RUN=020 SIGNOFF_COMMIT=50b4e20 \
        BANK=<run 017>/mcs_bank TOP=<run 017>/mcs_top HANDOFF_DIR=<scratch> -o bank-views -o top-views

It took 41 minutes from an empty folder (about 8 when its stages are
current), 9.5 of them in the top's peak-workload drop, and wrote 70 files
(1.3 GB) and the manifest. ``make -n`` showed no stage of the build to be
redone, and no file of the build changed.

2. Result
=========

The results are given below.

======================================= ======================================
Item                                    Result
======================================= ======================================
stand-alone SDC, 2 modes x 3 corners    each read alone repeats the project
a level                                 SDC's worst and total slack
timing reports against sign-off         equal in every mode and corner; the
                                        bank's shift TT hold reads 20.15 ps
                                        against 18.77 ps, noted (clock gates
                                        held open pass no edge in OpenSTA)
peak-workload drop, top                 1.841 / 1.893% at 1.0 times, 2.302 /
                                        2.367% at 1.25 times, as run 019
LEF against GDS, both levels            pass: size, 767 and 889 pins with
                                        their labels, every drawn shape under
                                        an obstruction or pin
bank Liberty SS against the layout      setup and hold pass (974 arcs each);
                                        550 output arcs fail, worst +12.03 ps
                                        (``scan_out[15]``)
top Liberty SS against the layout       setup -9.75 ps, hold +10.93 ps,
                                        output +23.48 ps, ``clk`` tree maximum
                                        223.08 against 443.23 ps: fail
======================================= ======================================

3. Cause and fix
================

The views check compares each level's Liberty at SS with its own timing
of the same database, arc by arc, within 1% or 0.5 ps. It found three
faults of the views that the flow wrote for run 017:

- ``write_timing_model`` adds each output's load to its arcs, and the
  parasitics had been reduced with the SDC's 4 fF already in place, so
  the load was counted twice. ``flow/views.tcl`` now sets the output load
  to 0 and reads the parasitics again before it writes the model. Written
  so on run 022's bank, every arc is within 0.41 ps (worst
  ``xo_data[35]``) and the bank's check passes its 25 items.
- The top's SDC set a ``BUFx4`` driver on every input, the clock ports
  too, and the model counted that driver into every arc. It now leaves
  ``clk`` and ``pclk`` undriven while the views are written, as the bank's
  SDC did. Sign-off reads the SDC without that setting, so its
  constraints are unchanged.
- The top's maximum clock-tree arc on ``clk`` is below the view's own
  minimum. That value comes from ``write_timing_model`` and is not
  corrected, so the top's view must not be used for its clock insertion.

The bank's doubled output load also reached the top's sign-off, which
reads the bank through its views: paths launched from a bank output were
judged up to 12 ps late, which is pessimistic for setup and optimistic
for hold. Flat timing through both levels, which reads the netlists and
parasitics, is not affected; it read +6.3 ps of hold at FF on run 017.

4. Failures shown
=================

The views check and the comparison with sign-off were each run on altered
copies and failed on every one: an output arc raised by 10 ps, a pin moved
in the LEF, an M3 obstruction shortened, an unparsed line in the layout's
timing table, a changed figure that the stand-alone timing session must
repeat, and a sign-off report with one slack changed and one GDS hash
zeroed.

5. Not checked
==============

No hand-off of a build with the corrected views has run. The bump map is
copied from the committed files, not derived from the final database, and
the current of each bump was not solved. The window drop's current files
(114 MB each) are not copied. Every timing and power figure rests on the
typical-only SRAM views and is an estimate.
