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

*The routed layout of the frozen level from `make final` at commit `140eb96` (picture written by `flow/finish.tcl`):
stats macros along the north, history macros along the south, the two class
macros in the band toward the east, and the logic between the rows. Signals
use met1 to met4, and the supply grid met4 and met5.*

## Targets and results

The RTL of this commit carries two mends at the reset boundaries (commit
`ba48d87`): an estimate captured at the edge that registers `eq_ready`
high after a core reset, or earlier, is discarded and counted, and the APB
bridge's core side serves a request only after its ready level has
returned from the `pclk` side. Each has a bench run that fails before the
mend and passes after it (`runs/21_reset_mends.rst`).

**Frozen level `bassoon_nvt`.** `make final` at commit `140eb96` laid
it out from synthesis: `make route` with the macro top edges 0.3 um above
the 6.9 um gcell grid (no global-route overflow, 0 DRC markers), then ten
ECO rounds on the routed database (`flow/eco.tcl`), the last of which
`make final` streams. In order: repair with useful skew (`9_eco`,
`flow/eco_skew.tcl`); the move of the `pclk` splits that sat far from
their drivers (`9_eco_clock`); the repair again (`9_eco_timing`); two
rounds that rebuild the nets over the slew and capacitance limits
(`9_eco_electrical`, `9_eco_slew`, `flow/eco_electrical.tcl`); three
rounds that put repeaters on the routed paths of the nets still over the
slew limit (`9_eco_repeat` to `9_eco_repeat3`, `flow/eco_repeat.tcl`);
the edge-margin round, which rebuilds the fanout trees under
`llr_out_ready` and repairs against a raised input delay on the decoder
inputs (`9_eco_margin`, `flow/eco_fanout.tcl`); and the clock-tree round
(`9_eco_clock_tree`, `flow/eco_clock_tree.tcl`), which takes the `pclk`
splits off a leaf net whose registers missed the clock slew limit, hangs
the `pclk` splits that stood behind repeaters on the nearest driver of
their level, hangs a repeater that stood below a third-level `clk` buffer
beside it, takes out the clock buffers left without loads, mends the last
two slow nets, and gives the router a net of the edge-margin round's
fanout trees that it had left without wire. The records are
`runs/21_reset_mends.rst` and the run table `runs/index.rst`.

`signoff run signoff/bassoon_nvt.toml --record` on its final database
(`build/signoff/full_final`) ends in `SIGNOFF PASS`: all 29 checks that
apply pass, `slack` (setup +0.067 ns at ss_100C_1v60, hold +0.054 ns at
ff_n40C_1v95), `electrical`, `clocks`, `routing`, `parasitics`, DRC and
LVS with the kit's decks among them. `make own-checks` on the same
database passes scan shift, the four-state reset check and utilization,
and fails `check-clocks` on review case R7 alone: `u_report.rpt_data[3]`
is clocked 0.351 ns after the mean `clk` arrival at ss_100C_1v60, against
0.3 ns. Its margin for the kit update on the decoder inputs is +0.151 ns
against the 0.27 ns of `doc/plan.rst` (`make kit-cost`). Both misses are
rows of `signoff/pending` (`check-clocks`, `kit-cost`). `signoff run
--release` on the same database (`build/signoff/release_frozen_new`, clean
clone of commit `7a3b774`) ends in `SIGNOFF PASS` with 30 checks passed,
`record` among them.

**ECO level `bassoon_nvt_eco` (late kit update).** `make eco-level` (the
kit round on the frozen level's final database, two timing rounds, a
sizing round, five repeater rounds and a hoist round) has not run on the
frozen level of this RTL, so the ECO level has no layout, sign-off, own
checks or hand-off views at this commit. The ECO level's figures of the
RTL before the mends (commit `8ff953c`) are in `runs/17_eco_repeat_rounds.rst`
and `runs/18_frozen_closure.rst`, and its rows of `runs/signoff.csv` are
that run's.

**Release 1.0.** Release 1.0 is the flow of commit `01bb2ac` with the
records that name its figures; commit `50be425` carries its README and is
tagged `release-1.0`. Neither level signed off there. No later release is
named, since the two levels have not signed off on one RTL.

Hand-off views (`make handoff-bassoon_nvt`, checked by `make
handoff-check`) are built for the frozen level from its final database:
GDS, LEF abstract, netlist, a Liberty model and a SPEF at each corner and
the SDC of each mode, with sign-off's extraction at each corner's RC
(`make handoff-bassoon_nvt
HANDOFF_PARASITICS_bassoon_nvt=build/signoff/full_final/parasitics`), as
`parasitics.txt` beside them says. `make handoff-check
HANDOFF_CHECK_LEVELS=bassoon_nvt` passes on them.

Timing rests on the SRAMs' typical-only view derated by two at the slow
corner, so every slack, power and IR figure is an estimate.

| target | limit | `bassoon_nvt` (installed kit) |
|---|---|---|
| core clock, setup at ss_100C_1v60, `func` | 13.333 ns, slack >= 0 | +0.067 ns (`llr_out_ready` to `u_scale.llr_out_data[64]`) |
| scan shift, setup at ss_100C_1v60, `shift` | 40 ns, slack >= 0 | +1.896 ns |
| hold, both modes, every corner | slack >= 0 | +0.054 ns at ff_n40C_1v95 |
| clock slew at register pins | 150 ps at tt_025C_1v80 | 141 ps |
| port registers against the mean clock arrival | sign-off 0.5 ns (`clk`), 0.6 ns (`pclk`); review case R7 0.3 ns | sign-off `clk` 0.362 ns, `pclk` 0.239 ns; R7 `clk` +0.351 ns at ss_100C_1v60, **miss** (`u_report.rpt_data[3]`; +0.251 ns at tt_025C_1v80), `pclk` +0.235 ns |
| SRAM clock after its capture registers (S1) | hold time plus 0.05 ns at every corner | least margin +0.204 ns at ff_n40C_1v95 |
| clock insertion delay at the registers, mean (skew) | not a limit | `clk` 4.798 / 2.758 / 1.897 ns (1.007 / 0.650 / 0.481 ns), `pclk` 1.316 / 0.781 / 0.553 ns (0.348 / 0.212 / 0.154 ns) at ss / tt / ff |
| slew, capacitance and fanout | Liberty and the SDC's 0.5 ns | no pin over at any corner (worst 0.482 ns at an SRAM address pin, ss_100C_1v60) |
| antennas | none | none |
| DRC and LVS | clean | both clean (SRAMs as black boxes) |
| power on the workload, static IR drop | 3% per rail, 5 mW per SRAM | 131.3 mW at tt_025C_1v80; 0.380% on VDD, 0.396% on VSS |
| die area (goal) | at most 6,570,000 um2 | 6,569,989 um2 (3,236.32 x 2,030.08 um) |
| throughput (`bench_symbol_cycles`) | at most 950 | 950 |
| estimate to class-memory write | at most 8 cycles | 8 cycles (bench run `latency`) |
| size (logic cells, buffers and ties aside) | 74,000 ceiling, about 37,000 planned | 44,287 at `TAPS` = 1 |
| utilization of the routed layout | 70% of the core less macros | 16.4% (`make check-utilization`) |
| coverage | 90% of lines and branches | 99.7% and 98.1% |
| mutants | 26 of 30, 14 of 20 | 29 of 30 (1 proved equivalent, 2 set aside), 18 of 20 |
| gate-level bench on the synthesized and final netlists | every run | 24 of 24 |
| equivalence, RTL match, structure, crossings | proved or listed | all pass |
| scan shift through every chain | every chain | 8 of 8 chains, 4,427 flip-flops, final netlist (`make scan-shift`) |
| no unknown control output after reset (four-state) | none | none (`make reset-xcheck`) |
| margin kept for the kit update on the edge paths | 0.27 ns (`doc/plan.rst`, "Margin for the update") | not met: +0.151 ns on the decoder inputs on the flow's extraction (the update costs 0.097 ns there and leaves +0.054 ns; `make kit-cost`), **miss** |

Sources: every figure of the table is from `build/signoff/full_final` on
the final database of `make final` at commit `140eb96`
(`runs/21_reset_mends.rst`), with `make own-checks` on the same database
for R7, S1, insertion delay, scan shift and utilization, and `make
kit-cost` on the same database for the margin.

Three mutants survive in the draw of `full_final` (two more, on test
inputs, are set aside by sign-off): the registers `read_captured`,
`skid_count` and `s4_valid` without their reset. None changes an output
that the specification defines, because each clears within the reset's
own edges or is reloaded before use. An estimate sent more than two edges
ahead of its equalized pair can hold `eq_ready` low until a core reset;
the specification calls that input unsupported.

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
| `make eco-chains` | a trial round that `make final` does not stream and the present layout does not use: it rebuilt the buffer chains of the worst decoder-input paths (`flow/eco_chains.tcl`) and repaired against a raised input delay on the layout before the reset mends, at commit `343956b` (`runs/20_chain_round.rst`) |
| `make kit-cost` | setup slack of the edge paths of a routed database with the installed and the raised extraction rules |
| `make eco` | the first five ECO rounds on the routed database (`flow/eco.tcl`): repair with useful skew (`flow/eco_skew.tcl`), the move of the far `pclk` splits, the same repair again, and two rounds that rebuild the nets over the slew and capacitance limits (`flow/eco_electrical.tcl`); `make final` runs three repeater rounds (`flow/eco_repeat.tcl`), the edge-margin round (`flow/eco_fanout.tcl`) and the clock-tree round (`flow/eco_clock_tree.tcl`) after them and streams the last |
| `make eco-level` | the kit update's ECO on the frozen level's final database (the kit round, two timing rounds, a sizing round, `flow/eco_sizing.tcl`, five repeater rounds, `flow/eco_repeat.tcl`, and a hoist round, `flow/eco_hoist.tcl`) and its final views, in `build/bassoon_nvt_eco/` |
| `make handoff`, `make handoff-check` | the hand-off views of both levels into `build/handoff/`, and their check against the netlist's ports |

`TAPS` (1 to 3, default 1) and `THREADS` (default 8, pinned so that runs
repeat exactly) are make variables. Every ECO round of both levels runs with
`ROUND_THREADS` (10).
