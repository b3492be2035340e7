# Purcell-MCS

<img src="runs/017_top_layout.png" width="480" alt="Routed top of run 017">

The routed top of run 017, drawn by the flow's image stage with the supply
nets hidden. The eight banks (`u_bank0` to `u_bank7`) face the spine, which
carries the exchange nets between their `xi` and `xo` pins (cyan) and the
trace nets from the south-edge `trace_tdata` ports through `u_trace_dist`
(orange), with the top's cells in pink.

Purcell-MCS is the memory-checking sumcheck engine of a proving accelerator.
It takes a trace of 512 memory records, forms the increment and read-value
tables over 8 address groups, and proves their product sum with a 12-round
sumcheck over BabyBear and its quartic extension, sending the round
polynomials to a transcript unit. It is built in ASAP7 for 1.06 GHz at SS as
eight hardened bank partitions (`mcs_bank`) under a top (`mcs_top`).

## Status

The design is **not signed off** as a whole, because the specification's
goal of 18 cycles a pair is not met: the requirements accept 36 cycles, and
the goal stands in `signoff/pending` to be re-issued at 36. Every other
check of the sign-off command passes at both levels. Run 017 rebuilt both
levels by `make signoff` from a clean checkout and ran the command and
every own check on them. The bank partition is signed off:
`signoff run signoff/mcs_bank.toml` passes every check. The top's sign-off
run passes 28 checks and is open on the goal alone: setup, hold and slew
are met in every mode and corner (setup +2.1 ps at SS, hold +10.3 ps at FF,
slew at most 0.312 ns), and DRC, LVS, the grid and static drop pass. Flat
timing through both levels meets setup and hold in both modes at SS and FF
(+10.1 ps of setup in `func` at SS), after a threshold-flavour repair
chosen by flat timing. Every own check passes. Run 017's figures equal
those of runs 009 (bank) and 016 (top), which were built in pieces.
RTL freeze is declared at commit 0a0b2b9: later RTL changes need a reason
from a report, a review or a failing test.

Targets against measured results are given below. Every timing and power
figure rests on the typical-only SRAM views and is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Pair cost | 18 cycles (goal), 36 accepted | 36 cycles (`MULTIPLIERS` = 1) | bench workload, run 007 |
| Bank cells | about 26,000 | 28,633 synthesized, 32,048 routed | run 017 |
| Top cells | about 16,000 | 26,863 synthesized, 40,678 routed | run 017 |
| Bank setup slack, every mode and corner | 0 | +10.2 ps | run 017, sign-off |
| Bank hold slack, every mode and corner | 0 | +10.3 ps | run 017, sign-off |
| Bank slew | 0.32 ns | 0.292 ns | run 017, sign-off |
| Bank outline | 1 : 1.2 at 54% | 129.2 x 155.0 um, 55.1% | run 017, `check_layout.tcl` |
| Bank routing | M1 to M5, no fault | M2 to M5, 0 violations, DRC and LVS clean | run 017, sign-off |
| Bank static drop, window | 0.3% | 0.218% | run 017, sign-off |
| Bank static drop, peak | 0.3% at 1.0x, 0.375% at 1.25x | 0.218% and 0.272% | run 017, `peak_ir.tcl` |
| Bank power, workload window | | 34.1 mW at TT | run 017, sign-off |
| Top insertion to bank pins | 225 ps (plan) | 211.6 to 218.7 ps at SS | run 017, `flat_timing.tcl` |
| Insertion to any register | at most 595 ps | 297.3 to 456.7 ps at SS | run 017, `flat_timing.tcl` |
| Top setup slack, every mode and corner | 0 | +2.1 ps (func SS); flat +10.1 ps (func SS) | run 017, sign-off and `flat_timing.tcl` |
| Top hold slack, every mode and corner | 0 | +10.3 ps (FF); flat +6.3 ps (shift FF) | run 017, sign-off and `flat_timing.tcl` |
| Top slew | 0.32 ns | 0.312 ns at SS, no pin over | run 017, sign-off |
| Top static drop, window | 2.1% | 1.31% on VDD, 1.18% on VSS at 287 mW | run 017, sign-off |
| Top static drop, peak | 2.1% at 1.0x, 2.625% at 1.25x | 1.893% and 2.367% | run 017, `peak_ir.tcl` |
| Top channels, spine | 12 um, 60 um | 12.00 um, 60.21 um | run 017, `check_layout.tcl` |
| Top routing | M1 to M7, no fault | 0 router violations, DRC and LVS clean | run 017, sign-off |
| SLVT share | at most 32% | 5.7% bank, 6.5% top | run 017, `check_layout.tcl` |
| Scan chains | at most 350 flops | 16 of 221 or 222 a bank, 12 of at most 290 in the top; shift simulation of all 140 chains passes on the routed netlists; no chain ends on a synchronizer's first stage | run 017, `scan_shift.py` and sign-off |
| Reset | no control output unknown | 3 of 3 bank and 30 of 30 top outputs known, routed netlists | run 017, `reset_x.py` |
| Coverage | 90% lines and branches | 100% lines, 99.7% branches | run 005, sign-off |
| Mutants | 85% and 70% | top's draw 86.7% and 85%, bank's 96.7% and 85% | CI, `mutants` check |

Open items:

- A whole `make signoff` takes about 11 hours on the build machine, longer
  than a working session. Run 017 therefore needed two invocations of the
  same command on one checkout and build folder; the second took every
  finished stage from its stamp and ran the top's second routed repair
  again from its start. The command exits with status 2 while the top is
  open on the rate goal, which `scripts/signoff.sh` counts as a miss.
- The final stage's own report gives -27.1 ps of hold at SS on the input
  `trace_tdata[180]`, where the sign-off run passes hold at SS (run 017).
  The cause, probably the port budgets' reference pin chosen before the
  stage's extraction, was not checked. The flow's reports are not sign-off
  figures.
- The threshold-flavour repair swaps every RVT and LVT cell on a flat path
  under +10 ps, not the fewest that would serve (255 cells, runs 016 and
  017).
- The rate goal of 18 cycles a pair is missed by design. The sizing rule set
  one multiplier a bank, which the requirements accept at 36 cycles, and the
  goal is to be re-issued at 36 (`signoff/pending`, run 001).
- The top is 26,863 cells against a plan of 16,000, mostly in the adder tree
  of the round-sum reduction.
- Survivors of the mutant draws are listed with their reasons in
  `doc/verification.rst`. Five of them change `poly_data` only while
  `poly_valid` is low, where the interface gives it no value and the
  testbench does not judge it.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level testbench and SRAM models for the project's own simulations |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | bench vectors (`cases/`) and unit benches (`unit/`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the generated bump map |
| `scripts/` | CI steps and the project's own target checks |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `runs/` | run table, records and the recorded sign-off figures |

## Tools

The flow needs the machine's Yosys (with `read_slang`), OpenROAD, OpenSTA,
KLayout, Verilator, Icarus Verilog, Python 3 and the ASAP7 platform at
`$FLOW_HOME`. The sign-off is the installed `signoff` command, configured in
`signoff/`; it is a tool that the project needs and does not contain. The
project's own scripts in `scripts/` cover only what the command does not
measure: the scan shift simulation, the four-state reset simulation, flat
timing and clock insertion through both levels, the SLVT share, the bank
outline, channels, pin edges and routing layers, the bump map and the static
drop at the peak workload's power per instance.

## Use

The test command, which CI runs through `.ci/run`:

    make ci THREADS=8

It runs the model's self-test, the unit benches, the sign-off function checks
(`lock`, `design`, `bench`, `coverage`, `mutants`) of the top and the bank,
the bank flow through placement with its checks, the top's synthesis and the
early sign-off checks of both levels.

    make -j2 signoff THREADS=14

builds both levels from RTL to GDS with their views (LEF, Liberty for SS, TT
and FF, netlist, SPEF, SDC in `constraints/`), runs `signoff run --record`
and the project's own checks on each level, and gives the verdict. The
bank's sign-off run and checks (`bank-signoff`) go beside the top's build;
the top's (`top-signoff`) follow, since its levels check reads the bank's
run. Both write their figures to `runs/signoff.csv`. The verdict step
writes `build/checks/summary.txt` and exits 0 only when both levels give
SIGNOFF PASS and every own check passes; otherwise it names each miss and
exits 1. The stages of each level
can be run alone, from `bank-synth` to `bank-views` and from `top-synth` to
`top-final`. A stage is redone when the content of its inputs changes.
The stages that build the layouts run at thread counts pinned in the
`Makefile` (8 for the bank and the top's synthesis and floorplan, 9 for
the top's placement to global route, 14 for its detailed route and first
routed repair, 10 for its second), since a stage's result can depend on
its thread count; `THREADS` sets the rest.
