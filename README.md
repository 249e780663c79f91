# Bassoon-NVT

Bassoon-NVT is the per-subcarrier noise variance tracker and ingress
classifier of a DOCSIS 3.1 upstream OFDMA receiver. For every one of the
1,900 bins of a symbol it forms the residual between the demapper's equalized
sample and the LDPC decoder's soft estimate, keeps shift-only averages of its
power and of its correlation with the neighboring bins, labels the bin
thermal, ingress or impulse-prone against a running noise floor, and scales
the demapper's LLRs by a factor chosen for the bin. It is one flat sky130hd
block with ten SRAM macros, clocked at 75 MHz, with an APB3 register file and
a per-symbol report.

![Routed Bassoon-NVT](doc/images/route.png)

*The routed layout from `make final` (picture written by `flow/finish.tcl`):
stats macros along the north, history macros along the south, the two class
macros in the band toward the east, and the logic between the rows. Signals
use met1 to met4, and the supply grid met4 and met5.*

## Targets and results

Neither level is signed off.

**Frozen level `bassoon_nvt`.** The block was built from synthesis to a
routed GDS by the flow of commit `36debf0` (`runs/07_closure_pass.rst`), and
the timing ECO on the routed database (`make eco`, then `make final`, at
commit `3411fca`; `runs/08_routed_eco.rst`) repaired its setup, hold and
antenna misses. `signoff run` on that final database (`build/signoff/full`,
with `build/signoff/full_recheck` after the pending rows of the two checks
that now pass were removed) passes 27 checks, DRC and LVS with the kit's
decks among them, and leaves two open, each listed in `signoff/pending`
with its figure and cause: `electrical` (slew behind the antenna diodes,
and two SRAM output pins over their capacitance) and `clocks` (the `pclk`
port registers 0.744 ns from the mean against 0.6 ns). `make check-clocks`
fails on the same `pclk` registers and on clock-pin slew at ss_100C_1v60.

**ECO level `bassoon_nvt_eco` (late kit update).** The late kit update was absorbed by an ECO on the
frozen level's final database (`make eco-level`, `runs/09_kit_update_eco.rst`):
153 banned instances swapped in place, the update's cost on the LLR output
registers repaired with the same useful skew, 99.59% of the frozen standard
cells left in place, no banned cell left (`make check-moved`, `make
check-banned`). `signoff run signoff/bassoon_nvt_eco.toml` ran in parts on
that ECO database: 20 checks passed in `build/signoff/eco_partial`
(slack, antenna, the [frozen] ports, pins, pin order and outline among
them) and `clocks` and `electrical` failed on the same causes as the frozen
level, listed in `signoff/pending`; bench, coverage, mutants, the RTL match and the gate-level runs (24 of 24) passed on the patched RTL and the level's final netlist in `build/signoff/eco_function`. DRC and LVS of the
ECO level's GDS were not run for lack of time.

**Release 1.0 is not made.** `signoff run --release` on the frozen level
(`build/signoff/release`, `runs/08_routed_eco.rst`) passed 28 checks and
failed `clocks` and `electrical`. The slew misses have had four attempts
(the first route, the repair ahead of the antenna repair in global routing,
the routed ECO, and a second ECO round that rebuilds the slow nets), and
stay listed with their best figure and cause. The second round
(`make eco-electrical`, `runs/10_electrical_round.rst`) also took the first
attempt at the `pclk` spread (it moves the far `pclk` splits), but OpenROAD
stopped with a segmentation fault in its antenna repair after detailed
routing, twice at the same point, so neither cause has a routed result yet
and the release waits for it.

Hand-off views (`make handoff`, checked by `make handoff-check`) are built
for both levels: GDS, LEF abstract, netlist, a Liberty model and a SPEF at
each corner and the SDC of each mode. The frozen level's SPEFs are sign-off's
extraction at each corner's RC (`build/signoff/full/parasitics`); the ECO
level's are the final stage's nominal extraction at every corner, as
`parasitics.txt` beside them says.

Timing rests on the SRAMs' typical-only view derated by two at the slow
corner, so every slack, power and IR figure is an estimate.

| target | limit | `bassoon_nvt` (installed kit) | `bassoon_nvt_eco` (updated kit) |
|---|---|---|---|
| core clock, setup at ss_100C_1v60, `func` | 13.333 ns, slack >= 0 | +0.009 ns | +0.013 ns |
| scan shift, setup at ss_100C_1v60, `shift` | 40 ns, slack >= 0 | +3.443 ns | +2.957 ns |
| hold, both modes, every corner | slack >= 0 | +0.039 ns at ff_n40C_1v95 | +0.039 ns |
| clock slew at register pins | 150 ps at tt_025C_1v80 | 128 ps | 141 ps |
| port registers against the mean clock arrival | sign-off 0.5 ns (`clk`), 0.6 ns (`pclk`); review case R7 0.3 ns | `clk` +0.265 ns; `pclk` 0.744 ns, **miss** | `pclk` 0.791 ns, **miss** |
| SRAM clock after its capture registers (S1) | hold time plus 0.05 ns at every corner | least margin +0.139 ns at ff_n40C_1v95 | not measured (`make check-clocks` not run on this level) |
| clock insertion delay at the registers, mean (skew) | not a limit | `clk` 5.263 / 3.015 / 2.071 ns (1.174 / 0.745 / 0.538 ns), `pclk` 1.446 / 0.859 / 0.604 ns at ss / tt / ff | `clk` mean 5.524 ns at ss_100C_1v60, skew 1.346 ns (sign-off figures) |
| slew, capacitance and fanout | Liberty and the SDC's 0.5 ns | 782 pins over 0.5 ns at ss_100C_1v60 (worst 4.087 ns), 3 pins over capacitance (S1 stats `dout0[10]` 130 fF), **miss** | 1,179 pins over 0.5 ns at ss_100C_1v60 (worst 4.781 ns), 3 pins over capacitance (S1 stats `dout0[10]` 150 fF), **miss** |
| antennas | none | none | none |
| DRC and LVS | clean | both clean (SRAMs as black boxes) | not run; the ECO's router reported 0 markers |
| power on the workload, static IR drop | 3% per rail, 5 mW per SRAM | 132.0 mW at tt_025C_1v80; 0.379% on VDD, 0.395% on VSS | 133.7 mW; 0.381% on VDD, 0.397% on VSS |
| die area (goal) | at most 6,570,000 um2 | 6,569,989 um2 (3,236.32 x 2,030.08 um, fixed since the RTL freeze) | the same outline (frozen) |
| no banned cell; cells at their frozen locations | none; at least 90% | not applicable | none of 25 banned cells; 99.59% of standard cells in place |
| throughput (`bench_symbol_cycles`) | at most 950 | 950 | 950 |
| estimate to class-memory write | at most 8 cycles | 8 cycles (bench run `latency`) | 8 cycles |
| size (logic cells, buffers and ties aside) | 74,000 ceiling, about 37,000 planned | 44,031 at `TAPS` = 1 | 44,058 (the patched RTL, updated Liberty) |
| utilization of the routed layout | 70% of the core less macros | 16.3% (`make check-utilization`) | not run |
| coverage | 90% of lines and branches | 99.7% and 98.1% | 99.7% and 98.1% |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| gate-level bench on the synthesized and final netlists | every run | 24 of 24 | 24 of 24 |
| equivalence, RTL match, structure, crossings | proved or listed | all pass | all pass |
| scan shift through every chain | every chain | 8 of 8 chains, 4,424 flip-flops, final netlist (`make scan-shift`) | not run |
| no unknown control output after reset (four-state) | none | none (`make reset-xcheck`) | not run on the patched RTL |
| margin kept for the kit update on the edge paths | 0.27 ns (`doc/plan.rst`, "Margin for the update") | not met: +0.007 ns on the decoder inputs (the update costs 0.095 ns there) | not applicable: the update is in |

Sources: the `bassoon_nvt` column is from `build/signoff/full` and
`build/signoff/full_recheck` on the final database of commit `3411fca`
(`runs/08_routed_eco.rst`), `make check-clocks` for R7, S1 and insertion
delay, and `make kit-cost` for the margin; the `bassoon_nvt_eco` column is
from `build/signoff/eco_partial` (with `-D final=9_eco`, the ECO database
that `make eco-level` streams as `build/bassoon_nvt_eco/6_final`) and
`build/signoff/eco_function` (on the level's final views), and from `make check-moved`
and `make check-banned` on the same database (`runs/09_kit_update_eco.rst`).
The ECO level's figures come from the flow of commit `3411fca` with the
name fix of `flow/eco_skew.tcl` (commit `66830e5`).

Four mutants survive. The report's `late_seen` mutant is equivalent (an ABC
proof of it needs 26 s of CPU, beyond the sign-off tool's 20 s limit), and
the registers `read_captured`, `skid_count` and `s4_valid` without their
reset change no output that the specification defines, because each clears
within the reset's own edges or is reloaded before use. A run of the
sign-off's mutant draw on a clean clone found another survivor in place of
`late_seen`: bit 2 of the constant in `position = 4'(i)` of
`u_classify.floor_lg` inverted. The bench's `config` run now ends with a
sweep of the noise floor over every leading-one position, which fails on
that mutant at every loop iteration (run directly against a mutated copy of
the RTL; the sign-off's draw did not pick it again). An estimate sent
more than two edges ahead of its equalized pair can hold `eq_ready` low
until a core reset; the specification calls that input unsupported.

## Documents

| document | contents |
|---|---|
| `doc/interface.rst` | ports, data formats, arithmetic, registers, memories, resets and the outcome wherever requests meet |
| `doc/plan.rst` | units, pipelines, symbol spacing, clocks and resets, interface budgets, floorplan and test |
| `doc/design_review.rst` | the review cases, their fixes and the runs that cover them |
| `doc/integration.rst` | for chip integration: the hand-off views, pin order by edge, port budgets, clocks, resets, scan hook-up, supply feed points and SRAM power |
| `runs/` | the table of flow runs and a record of each run that decided something |

## Building

You need the tools that the machine provides: Yosys (with `read_slang`),
OpenROAD, Verilator, KLayout and the `signoff` command, which is the
project's sign-off, and the sky130A PDK in `$PDK_ROOT` (cells
`sky130_fd_sc_hd` and `sky130_sram_macros`). Nothing from the PDK is copied
into the repository; run-time copies of views go under `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run` on lock, design, bench, coverage and mutants, the flow through global placement with its checks, the early sign-off on the placed database, the floorplan check, and the ECO level's early sign-off on its synthesized netlist |
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`, `make route`, `make final` | the flow stage by stage, each from the checkpoint of the one before; a stage reruns when the content of its inputs changes |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-shift` | shifts a pattern through all eight chains of the final netlist (Icarus, kit cell models) and checks each chain's length; `ODB=build/bassoon_nvt/5_dpl.odb` takes the placed one |
| `make check-clocks`, `make check-utilization` | clock skew, insertion delay, port-register spread, SRAM capture margin and clock-pin slew at every corner and mode; utilization of the final layout |
| `make own-checks` | `scan-shift`, `reset-xcheck`, `check-clocks` and `check-utilization`, all run, failing if any fails |
| `make signoff` | builds both levels to their GDS, runs `signoff run` on `signoff/bassoon_nvt.toml` and `signoff/bassoon_nvt_eco.toml`, `make own-checks` on each level's final database (the ECO level's with the updated views), and `make check-banned` and `make check-moved`; it fails if any of them fails |
| `make reset-xcheck` | a four-state Icarus run of the RTL in which no control output may be unknown after reset |
| `make kit-update` | writes the late kit update's views into `build/kit_update/` (Liberty without the banned cells, raised wire capacitance in the layer RC, technology LEF and extraction rules); `make kit-update-cases` runs its bad inputs |
| `make eco-rtl`, `make eco-synth` | the ECO level's sources (the RTL with `eco/*.patch` applied to a copy) and their synthesis with the updated Liberty |
| `make check-banned`, `make check-moved` | no banned cell in the ECO level's netlist; at least 90% of standard cells at their frozen locations |
| `make kit-cost` | setup slack of the edge paths of a routed database with the installed and the raised extraction rules |
| `make eco` | the ECO round on the routed database (`flow/eco.tcl` with `flow/eco_skew.tcl`), whose result `make final` streams |
| `make eco-electrical` | a second ECO round that rebuilds the nets over the slew and capacitance limits and moves the far `pclk` splits (`flow/eco_electrical.tcl`); it does not yet finish (`runs/10_electrical_round.rst`) and is not part of `make final` |
| `make eco-level` | the kit update's ECO on the frozen level's final database and its final views, in `build/bassoon_nvt_eco/` |
| `make handoff`, `make handoff-check` | the hand-off views of both levels into `build/handoff/`, and their check against the netlist's ports |

`TAPS` (1 to 3, default 1) and `THREADS` (default 8, pinned so that runs
repeat exactly) are make variables.
