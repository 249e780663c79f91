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

*The routed layout from `make final` at commit `b14fe8f`, before the reset mends (picture written by `flow/finish.tcl`):
stats macros along the north, history macros along the south, the two class
macros in the band toward the east, and the logic between the rows. Signals
use met1 to met4, and the supply grid met4 and met5.*

## Targets and results

Neither level is signed off for the RTL at this commit. Two mends at the
reset boundaries changed it (commit `ba48d87`): an estimate captured at
the edge that registers `eq_ready` high after a core reset, or earlier, is
discarded and counted, and the APB bridge's core side serves a request only
after its ready level has returned from the `pclk` side. Both levels are
being laid out again from synthesis with it (see "New layout" below); no
figure of that layout has reached sign-off at this commit. Every other
figure in this section and the table is from the layouts of the RTL before
the mends (commit `8ff953c`).

The frozen level `bassoon_nvt` of that RTL signed off: `signoff run --record` gave
`SIGNOFF PASS` on its final database (`build/signoff/full_margin`, `make
final` at commit `b14fe8f`), and `make own-checks` passes on it. Its
margin for the kit update on the decoder input paths is +0.213 ns against
the 0.27 ns of `doc/plan.rst`, short after three rounds aimed at it (`make
kit-cost`; the table below, `runs/20_chain_round.rst`). The ECO level `bassoon_nvt_eco` signed off on its rounds over an
earlier frozen final database (`build/signoff/full_eco_repeat`, `make
eco-level` at commit `e4dd099`), with the project's `check-clocks` failing
there on review case R7. Since then the frozen level has four more rounds,
so `make eco-level` runs every ECO round again on the new final database
and ends in a hoist round for R7; that rebuild is not finished or signed off
at this commit. The margin and the R7 miss are the rows `kit-cost` and
`check-clocks` of `signoff/pending`, the second with where the rebuild
stands.

**Frozen level `bassoon_nvt`.** The block was built from synthesis to a
routed GDS by the flow of commit `36debf0` (`runs/07_closure_pass.rst`).
A first ECO round on the routed database repaired its setup, hold and
antenna misses (`runs/08_routed_eco.rst`), a second round moved the `pclk`
splits that sat 500 um from their drivers (`runs/11_pclk_round.rst`), a
third round gave back the setup that the moves took
(`runs/12_electrical_round.rst`), two electrical rounds rebuilt the nets
over the slew and capacitance limits (`runs/14_electrical_rounds.rst`), and
three repeater rounds put repeaters on the routed paths of the nets still
over the slew limit, at equal shares of each path's resistance
(`flow/eco_repeat.tcl`, `runs/17_eco_repeat_rounds.rst`,
`runs/18_frozen_closure.rst`); they took sign-off's count of pins over the
slew limit at ss_100C_1v60 from 173 to 30, 1 and 0. A last round rebuilt
the fanout trees of the select nets under `llr_out_ready` and repaired
against a raised input delay on the decoder inputs, for the kit update's
margin there (`flow/eco_fanout.tcl`, `runs/19_edge_margin.rst`); it took
setup from +0.005 to +0.210 ns. A third such round, which rebuilt the
buffer chains of the `est_data` paths (`make eco-chains`,
`flow/eco_chains.tcl`), kept +0.215 ns but left 15 pins over the slew
limit and is not taken (`runs/20_chain_round.rst`). `make eco` and `make
final` give the final database. `signoff run --record` on it (`build/signoff/full_margin`) ends
in `SIGNOFF PASS`: all 29 checks that apply pass, `slack` (setup +0.210 ns
at ss_100C_1v60, hold +0.051 ns at ff_n40C_1v95), `electrical` (no pin
over the slew, capacitance or fanout limits at any corner), `clocks`, DRC
and LVS with the kit's decks among them. `make own-checks` on the same
database passes scan shift, the four-state reset check, `check-clocks`
(R7 `clk` +0.266 ns and `pclk` +0.272 ns at ss_100C_1v60, S1 least
margin +0.249 ns, no clock pin over 0.5 ns) and utilization. `signoff
run --release` on the same database (`build/signoff/release_frozen_margin`,
clean clone of commit `2443fb9`, and `build/signoff/release_frozen_chains`,
clean clone of commit `7028d0a`) ends in `SIGNOFF PASS` with 30 checks
passed, `record` among them.

**ECO level `bassoon_nvt_eco` (late kit update).** The late kit update is
absorbed by ECO rounds on the frozen level's final database. The figures
below are from `make eco-level` at commit `e4dd099`, whose rounds ran on
the frozen level's former final database (the second electrical round,
`9_eco_slew`; `runs/17_eco_repeat_rounds.rst`).
The kit round (`runs/14_electrical_rounds.rst`; the round of
`runs/09_kit_update_eco.rst` with the electrical rounds' steps added) swaps
the banned instances in place, repairs the update's cost with useful skew
and rebuilds the nets over the slew limit; two timing rounds follow with
the same useful skew and repair, a sizing round swaps gate sizes on the
worst setup paths, timed on the extracted wires (`flow/eco_sizing.tcl`),
and five repeater rounds put repeaters on the routed paths of the nets
still over the slew limit, so that they stand in the channels that the
wires took round the SRAMs (`flow/eco_repeat.tcl`). 92.25% of the frozen
standard cells stay in place by name (renumbered antenna diodes count as
moved), and no banned cell is left (`make check-moved`, `make
check-banned`). `signoff run signoff/bassoon_nvt_eco.toml --record` on it
(`build/signoff/full_eco_repeat`) ends in `SIGNOFF PASS`: all 30 checks
that apply pass, `slack` (setup +0.054 ns at ss_100C_1v60, hold +0.051 ns),
`electrical` (no pin over the slew, capacitance or fanout limits at any
corner; 171 pins over at ss_100C_1v60 before the repeater rounds, 703 after
the kit round alone), `frozen`, `clocks`, DRC and LVS among them.
`signoff run --release` on the same database
(`build/signoff/release_eco_repeat`, clean clone of commit `e19556c`) ends
in `SIGNOFF PASS` with 31 checks passed, `record` among them. The own
checks on that database (`make own-checks` with the updated views, the
reset check on the ECO level's patched RTL) pass scan shift, the reset
check and utilization, and fail `check-clocks` on review case R7 alone:
the `rpt_data` port registers come up to 0.405 ns after the mean `clk`
arrival at ss_100C_1v60 against 0.3 ns, since their leaves hang on a
clkbuf_8 that the first repeater round put on a split of the register
tree. A hoist round (`flow/eco_hoist.tcl`) hangs such a repeater beside
its split; a trial of it on that database took R7 to +0.263 ns, with
`slack` (setup +0.056 ns), `electrical` and `clocks` passing at sign-off
and `check-clocks` passing (`runs/18_frozen_closure.rst`). `make
eco-level` now runs the kit round, the timing, sizing and repeater rounds
and that hoist round (the rounds after the kit round with 10 threads) on
the frozen level's new final database, and its figures will replace these
when it has run and signed off. On the frozen database before the last
round its kit round ran (a sign-off trial read setup -0.297 ns and 510 pins
over the slew limit at ss_100C_1v60) and its first timing round stopped on
3 shorts at the corner of an SRAM macro that rerouting the nets did not
clear (`runs/19_edge_margin.rst`). On the present frozen database the
kit round has run: its main detailed routing, now stopped after 28
iterations with the nets of the markers left routed again in a new
session, left 2 nets after 28 iterations that the next session routed
clean (`runs/20_chain_round.rst`). The first timing round then stopped at
its last placement check on a tie cell's padding that the kit round had
broken unseen; `flow/eco.tcl` now sets the padding in every session and
legalizes such cells again, and the timing round and the rounds after it
have not run again at this commit.

**New layout.** With the mended RTL, `make route` first stopped at global
routing with 117 overflowing gcell edges, almost all in the gcell row above
the top edge of the stats macros: their met2 and met4 obstructions reached
0.18 um into it and closed its vertical tracks. Commit `19e88b3` puts the
macro top edges 0.3 um above the 6.9 um gcell grid instead of 0.8 um. `make
route` at that commit routed the frozen level with no overflow, 0 DRC
markers and 10 antenna nets (`func` setup +0.415 ns, hold -0.110 ns at
ff_n40C_1v95 on the flow's extraction). `make final` runs its nine ECO
rounds on it; at this commit the first four (`9_eco` to
`9_eco_electrical`, from commit `719ffe8`) have run, with 0 DRC markers and
0 antenna nets; the fourth left setup -0.021 ns, hold -0.016 ns and 289
slew misses on the flow's extraction for the slew and repeater rounds. The later
rounds, the ECO level's rounds (`make eco-level`) and the sign-off of both
levels have not run on the new layout (`runs/21_reset_mends.rst`).

**Release 1.0.** Release 1.0 is the flow of commit `01bb2ac` (every input of
`make signoff`), with the records that name its figures; commit `50be425`
carries its README and is tagged `release-1.0`. Neither level signed off
there. `signoff run --release` on the frozen level's final database
(`build/signoff/release_frozen`, from a clean clone of commit `b0f8149`)
ended in `SIGNOFF FAIL` with 29 checks passed and `electrical` failed; on
that release's ECO database (`build/signoff/release_eco`, clean clone of
commit `c0709fc`) in `SIGNOFF FAIL` with `slack`, `electrical` and `record`
failed (`runs/14_electrical_rounds.rst`). Since then the frozen level has
four more rounds and signs off, at `--release` too
(`build/signoff/release_frozen_margin`), and the ECO
level signed off on an earlier frozen database; both levels have not yet
signed off from one commit, since the ECO level's rounds on the new frozen
database are not finished, so no new release is named.

Hand-off views (`make handoff`, checked by `make handoff-check`) are built
for both levels: GDS, LEF abstract, netlist, a Liberty model and a SPEF at
each corner and the SDC of each mode. Each level's views come from its
final database above, with sign-off's extraction at each corner's RC
(`make handoff-bassoon_nvt HANDOFF_PARASITICS_bassoon_nvt=build/signoff/full_margin/parasitics`,
`make handoff-bassoon_nvt_eco HANDOFF_PARASITICS_bassoon_nvt_eco=build/signoff/full_eco_repeat/parasitics`),
as `parasitics.txt` beside them says.

Timing rests on the SRAMs' typical-only view derated by two at the slow
corner, so every slack, power and IR figure is an estimate.

| target | limit | `bassoon_nvt` (installed kit) | `bassoon_nvt_eco` (updated kit) |
|---|---|---|---|
| core clock, setup at ss_100C_1v60, `func` | 13.333 ns, slack >= 0 | +0.210 ns | +0.054 ns |
| scan shift, setup at ss_100C_1v60, `shift` | 40 ns, slack >= 0 | +3.124 ns | +2.684 ns |
| hold, both modes, every corner | slack >= 0 | +0.051 ns at ff_n40C_1v95 | +0.051 ns at ff_n40C_1v95 |
| clock slew at register pins | 150 ps at tt_025C_1v80 | 135 ps | 142 ps |
| port registers against the mean clock arrival | sign-off 0.5 ns (`clk`), 0.6 ns (`pclk`); review case R7 0.3 ns | sign-off `clk` 0.280 ns, `pclk` 0.281 ns; R7 `clk` +0.266 ns, `pclk` +0.272 ns | sign-off `clk` 0.429 ns, `pclk` 0.286 ns; R7 `clk` +0.405 ns, **miss** (one register, `u_report.rpt_data[14]`), `pclk` +0.277 ns |
| SRAM clock after its capture registers (S1) | hold time plus 0.05 ns at every corner | least margin +0.249 ns at ff_n40C_1v95 | least margin +0.147 ns at ff_n40C_1v95 |
| clock insertion delay at the registers, mean (skew) | not a limit | `clk` 5.263 / 3.015 / 2.071 ns (1.092 / 0.626 / 0.425 ns), `pclk` 1.357 / 0.810 / 0.573 ns (0.348 / 0.211 / 0.153 ns) at ss / tt / ff | `clk` 5.402 / 3.093 / 2.122 ns (1.210 / 0.750 / 0.526 ns), `pclk` 1.420 / 0.850 / 0.601 ns (0.355 / 0.213 / 0.155 ns) at ss / tt / ff |
| slew, capacitance and fanout | Liberty and the SDC's 0.5 ns | no pin over at any corner (173 at ss_100C_1v60 before the repeater rounds); no pin over capacitance or fanout | no pin over at any corner (171 at ss_100C_1v60 before the repeater rounds); no pin over capacitance or fanout |
| antennas | none | none | none |
| DRC and LVS | clean | both clean (SRAMs as black boxes) | both clean (SRAMs as black boxes) |
| power on the workload, static IR drop | 3% per rail, 5 mW per SRAM | 132.3 mW at tt_025C_1v80; 0.381% on VDD, 0.397% on VSS | 134.6 mW; 0.385% on VDD, 0.400% on VSS |
| die area (goal) | at most 6,570,000 um2 | 6,569,989 um2 (3,236.32 x 2,030.08 um, fixed since the RTL freeze) | the same outline (frozen) |
| no banned cell; cells at their frozen locations | none; at least 90% | not applicable | none of 25 banned cells; 92.25% of standard cells in place by name |
| throughput (`bench_symbol_cycles`) | at most 950 | 950 | 950 |
| estimate to class-memory write | at most 8 cycles | 8 cycles (bench run `latency`) | 8 cycles |
| size (logic cells, buffers and ties aside) | 74,000 ceiling, about 37,000 planned | 44,031 at `TAPS` = 1 | 44,058 (the patched RTL, updated Liberty) |
| utilization of the routed layout | 70% of the core less macros | 16.6% (`make check-utilization`) | 17.1% (`make check-utilization` on the level's database) |
| coverage | 90% of lines and branches | 99.7% and 98.1% | 99.7% and 98.1% |
| mutants | 26 of 30, 14 of 20 | 29 of 30 (1 proved equivalent, 2 set aside), 18 of 20 | 29 of 30 (1 proved equivalent, 1 set aside), 18 of 20 |
| gate-level bench on the synthesized and final netlists | every run | 24 of 24 | 24 of 24 |
| equivalence, RTL match, structure, crossings | proved or listed | all pass | all pass |
| scan shift through every chain | every chain | 8 of 8 chains, 4,424 flip-flops, final netlist (`make scan-shift`) | 8 of 8 chains, 4,424 flip-flops (`make scan-shift` on the level's database) |
| no unknown control output after reset (four-state) | none | none (`make reset-xcheck`) | none (the patched RTL, `make reset-xcheck RESET_DESIGN=build/bassoon_nvt_eco/design.json`) |
| margin kept for the kit update on the edge paths | 0.27 ns (`doc/plan.rst`, "Margin for the update") | not met: +0.213 ns on the decoder inputs on the flow's extraction, +0.210 ns at sign-off (the update costs 0.113 ns there and leaves +0.100 ns; `make kit-cost`); three rounds aimed at it, the third (+0.215 ns, 15 slew pins over) not taken, `runs/20_chain_round.rst`, **miss** | not applicable: the update is in |

Sources: the `bassoon_nvt` column is from `build/signoff/full_margin` on
the final database of `make final` at commit `b14fe8f`
(`runs/19_edge_margin.rst`), with `make own-checks` on the same
database for R7, S1, insertion delay, scan shift and utilization, and
`make kit-cost` on the same database for the margin. The `bassoon_nvt_eco` column is from
`build/signoff/full_eco_repeat` on the level's final database of `make
eco-level` at commit `e4dd099` (`runs/17_eco_repeat_rounds.rst`), whose
rounds ran on the frozen level's former final database, with the own
checks run on that database and `make check-moved` and `make
check-banned` from the same runs.

Three mutants survive in the draws of `full_margin` and `full_eco_repeat`
(two more, on test inputs, are set aside by sign-off), the three registers
below; the report's `late_seen` with `s7_valid` stuck at 1 as its
condition, which both draws proved equivalent, survived in the draw of an
earlier run (`full_slew`), where no run of the bench caught it. The registers
`read_captured`, `skid_count` and `s4_valid` without their reset change no
output that the specification defines, because each clears within the
reset's own edges or is reloaded before use. A run of the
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
| `make ci` | the test command: `signoff run` on lock, design, bench, coverage and mutants, the flow through global placement with its checks, the early sign-off on the placed database, the floorplan check, the ECO level's early sign-off on its synthesized netlist, `make eco-checks` (the ECO flow's own checks on their cases, `tests/cases/eco_checks.tcl`), and `make bench-jitter` with its case |
| `make bench-jitter`, `make bench-jitter-cases` | the bench again (Verilator, every run) with `tb/nvt_sync_model.sv` in place of the two-flop synchronizer, which takes one `clk` edge more at random on each change; sign-off's bench does not load that model (the `tool:` row `bench-jitter` of `signoff/pending`), so this stands in. The case (`tests/cases/bench_jitter/`) must fail it |
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`, `make route`, `make final` | the flow stage by stage, each from the checkpoint of the one before; a stage reruns when the content of its inputs changes |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-shift` | shifts a pattern through all eight chains of the final netlist (Icarus, kit cell models) and checks each chain's length; `ODB=build/bassoon_nvt/5_dpl.odb` takes the placed one |
| `make check-clocks`, `make check-utilization` | clock skew, insertion delay, port-register spread, SRAM capture margin and clock-pin slew at every corner and mode; utilization of the final layout |
| `make own-checks` | `scan-shift`, `reset-xcheck`, `check-clocks` and `check-utilization`, all run, failing if any fails |
| `make signoff` | builds both levels to their GDS, runs `signoff run` on `signoff/bassoon_nvt.toml` and `signoff/bassoon_nvt_eco.toml`, `make own-checks` on each level's final database (the ECO level's with the updated views), and `make check-banned` and `make check-moved`; it fails if any of them fails |
| `make reset-xcheck` | a four-state Icarus run of the RTL in which no control output may be unknown after reset; `RESET_DESIGN=build/bassoon_nvt_eco/design.json` takes the ECO level's patched copy |
| `make kit-update` | writes the late kit update's views into `build/kit_update/` (Liberty without the banned cells, raised wire capacitance in the layer RC, technology LEF and extraction rules); `make kit-update-cases` runs its bad inputs |
| `make eco-rtl`, `make eco-synth` | the ECO level's sources (the RTL with `eco/*.patch` applied to a copy) and their synthesis with the updated Liberty |
| `make check-banned`, `make check-moved` | no banned cell in the ECO level's netlist; at least 90% of standard cells at their frozen locations |
| `make eco-chains` | a trial round on the frozen level's edge-margin round that make final does not stream: rebuilds the buffer chains of the worst decoder-input paths (`flow/eco_chains.tcl`) and repairs against a raised input delay (`runs/20_chain_round.rst`) |
| `make kit-cost` | setup slack of the edge paths of a routed database with the installed and the raised extraction rules |
| `make eco` | the first five ECO rounds on the routed database (`flow/eco.tcl`): repair with useful skew (`flow/eco_skew.tcl`), the move of the far `pclk` splits, the same repair again, and two rounds that rebuild the nets over the slew and capacitance limits (`flow/eco_electrical.tcl`); `make final` runs three repeater rounds after them (`flow/eco_repeat.tcl`) and streams the third |
| `make eco-level` | the kit update's ECO on the frozen level's final database (the kit round, two timing rounds, a sizing round, `flow/eco_sizing.tcl`, five repeater rounds, `flow/eco_repeat.tcl`, and a hoist round, `flow/eco_hoist.tcl`) and its final views, in `build/bassoon_nvt_eco/` |
| `make handoff`, `make handoff-check` | the hand-off views of both levels into `build/handoff/`, and their check against the netlist's ports |

`TAPS` (1 to 3, default 1) and `THREADS` (default 8, pinned so that runs
repeat exactly) are make variables. Every ECO round of both levels runs with
`ROUND_THREADS` (10).
