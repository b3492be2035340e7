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

The design is **not signed off**. The register handshake was changed after
RTL freeze (commit 82f1a0d) for a failing test: a core reset cleared the
answer that the core had given to an APB access while the `pclk` side could
still take it, so a START or GROUP_MAP write refused during a run could end
OKAY and a STATUS read could end OKAY with 0 (testbench run
`reset_run_race`). The answer, and the command and map sent with a request,
now keep their values through both resets. The sign-off function checks
(`lock`, `design`, `bench`, `coverage`, `mutants`) pass on the changed RTL.
The change adds 24 flip-flops to the top and leaves the bank's RTL alone.

Run 024 built both levels again from a clean checkout with the current
flow. The bank gives SIGNOFF PASS (setup +2.3 ps at SS, hold +10.0 ps at
FF) and passes its own checks. The top's first build ended its detailed
route with three rectangle-only faults at the `clk` pin, and its
extraction read the clock trunk, laid on M4, 74 to 87 ps later at the bank
pins than the estimate (setup -53.2 ps at SS, hold -53.3 ps at FF before
any routed repair). The trunk now keeps the default rule, and the tree's
nets between buffers are routed on M6 and M7. The third build of the top
with those changes routed clean, with the bank clock pins at 234 to 242
ps, and its sign-off run failed on port skew alone (SIGNOFF FAIL, 28
passed): the trace port registers are clocked 58.9 ps before the mean at
SS against a limit of 47.2 ps. Setup was +20.4 ps and hold +9.8 ps there.
Flat hold in the `shift` mode at FF read -8.3 ps on `scan_en` in the
flavour repair. So no top layout with the handshake change is signed off
(run 024).

Run 017's layout, built from the RTL before the change, gave SIGNOFF PASS
at both levels under the re-issued limits (run 020), with two of the
requirements' conditions not met: flat timing missed setup by 10.6 ps at
SS on `trace_tdata[182]`, and one `make signoff` took about 11 hours. The
figures in the table below come from that layout unless a row names run
024, since no later top layout has reached sign-off. RTL freeze is
declared at commit 0a0b2b9: later RTL changes need a reason from a
report, a review or a failing test.

Targets against measured results are given below. Every timing and power
figure rests on the typical-only SRAM views and is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Pair cost | at most 36 cycles (goal, re-issued) | 36 cycles (`MULTIPLIERS` = 1) | run 020, sign-off |
| Bank cells | about 28,600 (corrected plan) | 28,633 synthesized, 32,048 routed | runs 018 and 017 |
| Top cells | about 26,900 (corrected plan) | 26,863 synthesized, 40,678 routed | runs 018 and 017 |
| Bank outline | at most 20,100 um2 (goal), 1 : 1.2 at 54% | 20,018 um2, 129.2 x 155.0 um, 55.1% | run 020, sign-off; run 017, `check_layout.tcl` |
| Top outline | at most 224,000 um2 (goal) | 223,820 um2 | run 020, sign-off |
| Bank setup slack, every mode and corner | 0 | +2.3 ps (run 024); +10.2 ps (run 017) | runs 024 and 020, sign-off |
| Bank hold slack, every mode and corner | 0 | +10.0 ps (run 024); +10.3 ps (run 017) | runs 024 and 020, sign-off |
| Bank slew | 0.32 ns | 0.292 ns | run 020, sign-off |
| Bank routing | M1 to M5, no fault | M2 to M5, 0 violations, DRC and LVS clean | run 020, sign-off |
| Bank static drop, window | 0.3% | 0.218% | run 020, sign-off |
| Bank static drop, peak | 0.3% at 1.0x, 0.375% at 1.25x | 0.218% and 0.272% on VDD, 0.197% and 0.246% on VSS | run 019 |
| Bank power, workload window | | 34.1 mW at TT | run 020, sign-off |
| Top insertion to bank pins | 225 ps (plan) | 211.6 to 218.7 ps at SS | run 017, `flat_timing.tcl` |
| Insertion to any register | at most 595 ps | 297.3 to 456.7 ps at SS | run 017, `flat_timing.tcl` |
| Top setup slack, every mode and corner | 0 | +2.1 ps (func SS); flat -10.6 ps (func SS) | run 020, sign-off and `flat_timing.tcl` |
| Top hold slack, every mode and corner | 0 | +10.3 ps (FF); flat +6.3 ps (shift FF) | run 020, sign-off; run 017, `flat_timing.tcl` |
| Top slew | 0.32 ns | 0.312 ns at SS, no pin over | run 020, sign-off |
| Top static drop, window | 2.1% | 1.31% on VDD, 1.18% on VSS at 287 mW | run 020, sign-off |
| Top static drop, peak | 2.1% at 1.0x, 2.625% at 1.25x | 1.841% and 2.302% on VDD, 1.893% and 2.367% on VSS | run 019 |
| Static drop, bank and top combined | 3% per rail at 1.25x | 2.302% on VDD, 2.367% on VSS (worst on the die, in the spine) | run 019 |
| Top channels, spine | 12 um, 60 um | 12.00 um, 60.21 um | run 017, `check_layout.tcl` |
| Top routing | M1 to M7, no fault | 0 router violations, DRC and LVS clean | run 020, sign-off |
| SLVT share | at most 32% | 5.7% bank, 6.5% top | run 017, `check_layout.tcl` |
| Scan chains | at most 350 flops | 16 of 221 or 222 a bank, 12 of at most 290 in the top; shift simulation of all 140 chains passes on the routed netlists; no chain ends on a synchronizer's first stage | run 017, `scan_shift.py` and sign-off |
| Reset | no control output unknown | 3 of 3 bank and 30 of 30 top outputs known, routed netlists | run 017, `reset_x.py` |
| Coverage | 90% lines and branches | 100% lines, 99.7% branches | run 005, sign-off |
| Mutants | 85% and 70% | top's draw 86.7% and 85%, bank's 96.7% and 85% | CI, `mutants` check |

Open items:

- The top of run 024 fails port skew (58.9 ps against 47.2 ps, trace
  port registers clocked early) and flat hold in the `shift` mode at FF
  (-8.3 ps, `scan_en` into `u_exchange.select` registers). Both stand in
  `signoff/pending`.
- Flat timing of run 017 misses setup by 10.6 ps at SS on `trace_tdata[182]`,
  whose register stood in the spine 240 um from its pin behind three hold
  buffers (run 020). The flow now places the port registers at their pins;
  no finished build has shown the result yet.
- A whole `make signoff` took about 11 hours (run 017). The top's detailed
  route took 4,169 s in run 024 against 10,440 s in run 017, and the bank's
  whole build 56 minutes. The routed repairs route only the nets that they
  change (run 022), but at the top each router step searches the whole die
  in about 12 minutes, a repair of 1,071 cells met 18,487 violations at its
  first step (run 021), and routing the nets under the new cells as well
  made that worse (run 024). No clean build has shown that the whole run
  fits a working session.
- Before routing, the estimates read the top's clock 35 to 55 ps early
  (run 024, third build: the bank pins at 187 ps estimated against 234 to
  242 ps extracted), because the estimate takes the layers' resistance
  from the platform's figures. Only the capacitance is
  fitted to an extraction.
- The bank's Liberty views of run 017 carry its output load twice (up to
  12 ps on an output arc), so the top's sign-off judged paths launched in
  a bank up to 12 ps late, optimistic for hold. Flat timing, which reads
  the netlists, read +6.3 ps of hold on run 017. The flow now writes the
  views without it, and sets the top's clock-tree arcs to the latency
  measured over all sinks, which OpenSTA's model wrote without the banks'
  trees (run 023). No hand-off of views written so has run.
- The exchange closes only with the threshold-flavour repair (255 cells,
  run 016). The corrected budget of the specification, section 8, rests on
  repeaters at most 100 um apart, SLVT mux cells and a 65 ps hold contract
  at `xi`, which the flow does not apply yet.
- The threshold-flavour repair swaps every RVT and LVT cell on a flat path
  under +10 ps, not the fewest that would serve.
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

    make handoff HANDOFF_RUN=NNN HANDOFF_COMMIT=HASH

collects the views of both signed-off levels under `build/handoff/` (GDS,
LEF, Liberty at SS, TT and FF, netlists with and without physical cells,
SPEF, a stand-alone SDC a mode and corner, timing reports, the window and
peak-workload drops, the grid and, for the top, the bump map) with a
manifest. It stops when a report disagrees with sign-off or when the views
check (`scripts/check_views.py`: each Liberty at SS against its own timing,
each LEF against its GDS) fails. The integration notes
(`doc/integration.rst`) describe what each view holds.
