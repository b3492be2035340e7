# Purcell-MCS

<img src="runs/025_top_final.png" width="480" alt="Routed top of run 025">

The routed top of run 025, drawn by the flow's image stage with the supply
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

Both levels give SIGNOFF PASS on the layout of run 025, and every own
check that `make signoff` runs passes on it. The figures in the table below come
from that layout unless a row names another run. RTL freeze is declared
at commit 0a0b2b9: later RTL changes need a reason from a report, a
review or a failing test.

The register handshake was changed after RTL freeze (commit 82f1a0d) for
a failing test: a core reset cleared the answer that the core had given
to an APB access while the `pclk` side could still take it, so a START or
GROUP_MAP write refused during a run could end OKAY and a STATUS read
could end OKAY with 0 (testbench run `reset_run_race`). The answer, and
the command and map sent with a request, now keep their values through
both resets. The change adds 24 flip-flops to the top and leaves the
bank's RTL alone. Both levels were then built again from a clean checkout
(run 024). The bank signed off, and the top failed on port skew alone:
the trace port registers were clocked 58.9 ps before the mean at SS
against a limit of 47.2 ps. Run 025 trimmed that top on its routed
database (specification, section 11.5). Ten clock buffers of the south
region's tree took slower threshold flavours of the same footprint, which
brought the worst port register to 42.0 ps before the mean, and a chain
of four buffers on the scan enable net of `u_exchange.select` raised flat
hold in the `shift` mode at FF from -8.3 ps to +11.3 ps. No ECO script or
patch of the earlier layouts is left outside the build, since run 024
rebuilt both levels from the changed RTL and the trim is a stage of the
flow.

After run 025 the testbench gained a core reset while a faulty trace is
being dropped (run `reset_core`, commit f13fe2c). The RTL did not change,
so the layouts were not built or signed off again. The sign-off command's
function checks of the top (`lock`, `design`, `bench`, `coverage`,
`mutants`) pass on the new testbench. They catch 26 of the 30 mutants
drawn over all modules and 17 of the 20 in control logic (85%). Run 025's
sign-off, on the testbench before that step, counted 90% in control logic
with the same RTL and the same draw.

Targets against measured results are given below. Every timing and power
figure rests on the typical-only SRAM views and is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Pair cost | at most 36 cycles (goal, re-issued) | 36 cycles (`MULTIPLIERS` = 1) | run 025, sign-off |
| Bank cells | about 28,600 (corrected plan) | 28,633 synthesized, 32,008 in the layout | run 025, sign-off |
| Top cells | about 26,900 (corrected plan) | 26,863 by unit, 27,198 in sign-off's synthesis, 39,218 in the layout | run 018; run 025, sign-off |
| Bank outline | at most 20,100 um2 (goal), 1 : 1.2 at 54% | 20,018 um2, 129.2 x 155.0 um, 55.0% | run 025, sign-off and `check_layout.tcl` |
| Top outline | at most 224,000 um2 (goal) | 223,821 um2 | run 025, sign-off |
| Bank setup slack, every mode and corner | 0 | +2.3 ps | run 025, sign-off |
| Bank hold slack, every mode and corner | 0 | +10.0 ps | run 025, sign-off |
| Bank slew | 0.32 ns | 0.276 ns at SS, no pin over | run 025, sign-off |
| Bank routing | M1 to M5, no fault | M2 to M5, 0 violations, DRC and LVS clean | run 025, sign-off |
| Bank static drop, window | 0.3% | 0.217% on VDD, 0.196% on VSS | run 025, sign-off |
| Bank static drop, peak | 0.3% at 1.0x, 0.375% at 1.25x | 0.217% and 0.272% on VDD, 0.196% and 0.245% on VSS | run 025, `peak_ir.tcl` |
| Bank power, workload window | | 34.1 mW at TT | run 025, sign-off |
| Top insertion to bank pins | 225 ps (plan) | 236.8 to 241.8 ps at SS | run 025, `flat_timing.tcl` |
| Insertion to any register | at most 595 ps | 341.8 to 479.4 ps at SS | run 025, `flat_timing.tcl` |
| Top setup slack, every mode and corner | 0 | +20.4 ps (func SS); flat +4.1 ps (func SS) | run 025, sign-off and `flat_timing.tcl` |
| Top hold slack, every mode and corner | 0 | +10.5 ps (FF); flat +11.3 ps (FF, both modes) | run 025, sign-off and `flat_timing.tcl` |
| Top port skew, `clk` | 47.2 ps (5% of the period) | 42.0 ps at FF, 40.6 ps at SS, 0 of 800 port registers over | run 025, sign-off |
| Top slew | 0.32 ns | 0.310 ns at SS, no pin over | run 025, sign-off |
| Top static drop, window | 2.1% | 1.445% on VDD, 1.410% on VSS at 287.4 mW | run 025, sign-off |
| Top static drop, peak | 2.1% at 1.0x, 2.625% at 1.25x | 2.048% and 2.560% on VDD, 1.779% and 2.224% on VSS | run 025, `peak_ir.tcl` |
| Static drop, bank and top combined | 3% per rail at 1.25x | at most 2.832% on VDD and 2.469% on VSS (each level's worst added) | run 025, `peak_ir.tcl` |
| Top channels, spine | 12 um, 60 um | 12.00 um, 60.21 um | run 025, `check_layout.tcl` |
| Top routing | M1 to M7, no fault | 0 router violations, DRC and LVS clean | run 025, sign-off |
| SLVT share | at most 32% | 5.6% bank, 6.1% top | run 025, `check_layout.tcl` |
| Scan chains | at most 350 flops | 16 of 221 or 222 a bank, 12 of at most 290 in the top; shift simulation of all 140 chains passes on the routed netlists; no chain ends on a synchronizer's first stage | run 025, `scan_shift.py` and sign-off |
| Reset | no control output unknown | 3 of 3 bank and 30 of 30 top outputs known, routed netlists | run 025, `reset_x.py` |
| Coverage | 90% lines and branches | 100% lines, 99.7% branches (top) and 99.4% (bank) | top: function checks at commit f13fe2c; bank: run 025, sign-off |
| Mutants | 85% and 70% | top's draw 86.7% and 85%, bank's 96.7% and 85% | top: function checks at commit f13fe2c; bank: run 025, sign-off |

Open items:

- A whole `make signoff` took about 11 hours (run 017). The top's detailed
  route took 4,169 s in run 024 against 10,440 s in run 017, and the bank's
  whole build 56 minutes. The routed repairs route only the nets that they
  change (run 022), but at the top each router step searches the whole die
  in about 12 minutes, a repair of 1,071 cells met 18,487 violations at its
  first step (run 021), and routing the nets under the new cells as well
  made that worse (run 024). The trim stage's five nets took 1,440 s of
  detailed route in run 025 for the same reason. No clean build has shown
  that the whole run fits a working session, and run 025's layout was
  built across several (runs 024 and 025).
- Before routing, the estimates read the top's clock 35 to 55 ps early
  (run 024, third build: the bank pins at 187 ps estimated against 234 to
  242 ps extracted), because the estimate takes the layers' resistance
  from the platform's figures. Only the capacitance is
  fitted to an extraction.
- The hand-off of run 025 (`make handoff`) agrees with sign-off in
  every mode and corner, and the bank's views pass the views check, but
  the top's fail it on their clock-tree arcs: the view gives `clk`
  333.6 to 490.7 ps at SS against 351.2 to 469.1 ps measured on the
  layout. The least latency is exactly 0.95 times the measured one, which
  points to the SDC's 5% derate read in one session and not the other
  (inferred, not shown). The integration notes, section 10, give the
  lines.
- The exchange closes only with the threshold-flavour repair (255 cells,
  run 016). The corrected budget of the specification, section 8, rests on
  repeaters at most 100 um apart, SLVT mux cells and a 65 ps hold contract
  at `xi`, which the flow does not apply yet.
- The threshold-flavour repair swaps every RVT and LVT cell on a flat path
  under +10 ps, not the fewest that would serve.
- The trim stage's port skew margin is 5.2 ps at FF (42.0 ps against
  47.2 ps). Its delay chains are sized before their new wires are
  extracted, and its port registers are found by the flow's own fan-in and
  fan-out search, whose worst register and figure matched sign-off's in
  run 025 (42.0 ps on `u_trace_dist.port_data[120]`).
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
| `signoff/` | sign-off configurations and the specification's limits |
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
the top's placement to global route, 14 for its detailed route, first
routed repair and trim, 10 for its second routed repair), since a stage's result can depend on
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
