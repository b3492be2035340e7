.. ----------------------------------------------------------------------
.. 018_cells_by_unit.rst    synthesized cells by unit of both levels
.. ----------------------------------------------------------------------

==============================================
Run 018: synthesized cells by unit, both levels
==============================================

1. Run
======

The top's own cells were 26,863 synthesized (40,678 routed, run 017)
against a planned 16,000, and the bank's 28,633 against 26,000. Both levels
were synthesized again by ``scripts/unit_cells.py`` at 3 threads, once
flat as the flow does and once with every unit instance kept as a module
of its own (``KEEP_HIERARCHY=1`` in ``flow/synth.tcl``), the top with its
eight banks as black boxes:

::

    python3 scripts/unit_cells.py

The flat netlists of both levels are identical byte for byte to those of
run 017, so the switch leaves the flow's synthesis unchanged. The tables,
the method of counting and the reasons for the size of each large unit are
in the specification, section 13, which now gives the planned size as
about 28,600 cells a bank and 26,900 in the top.

2. Results
==========

The totals are given below.

========= ========== ======== ============== ===========
Level     Flip-flops Flat     Hierarchy kept Difference
========= ========== ======== ============== ===========
mcs_bank  3,542      28,633   31,838         +11.2%
mcs_top   3,246      26,863   34,359         +27.9%
========= ========== ======== ============== ===========

Two thirds of the top is ``mcs_sum_reduce`` (17,862 cells flat): seven
128-bit modular adders in a tree, one level a cycle, and their registers.
The crossbar ``mcs_exchange`` is 6,530 cells flat and 12,784 mapped alone,
where its muxes become the critical path.

3. Findings
===========

- Synthesis merges the two copies of the trace broadcast register that the
  RTL keeps, one for each bank row (``trc_data`` 192 flip-flops, not 384).
  Whether the broadcast's timing would gain from keeping both copies was
  not checked.
- ``read_slang`` ignores a parameter name that the design does not have
  (``MULTIPLIER=2`` ran with ``MULTIPLIERS`` still 1). The generator checks
  the names first and fails. The flow's ``BANK_PARAMS`` has the same
  hazard, and is empty in every recorded run.
- The generator was seen to fail on a unit name that matches no module and
  on a parameter value that Yosys rejects.
