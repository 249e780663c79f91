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

The block is **not signed off**. The second full pass (`runs/07_closure_pass.rst`)
rebuilt it from synthesis to a routed GDS with a register stage in the APB
memory read-back, the outline fixed at the frozen die, met4 straps at twice
the pitch, clock drivers sized for the sink slew and the SRAM clock chains
set on routed parasitics. `signoff run` on that database passed DRC and LVS with the kit's decks, the gate-level runs, equivalence, crossings, the grid, IR drop and power, and left slack, clocks, electrical and antenna open (21 checks passed in two `--only` runs). Every open item is listed in
`signoff/pending` with its figure. The timing ECO on the routed database
(`make eco`), which is to repair the hold, slew and antenna residue, has not
yet completed a run, and the late kit update (level `bassoon_nvt_eco`) has
its views, patch, configuration and checks but no ECO database yet.

Layout figures come from the flow of commit `36debf0` (`make final`), the
sign-off figures from the runs in `build/signoff/pass2` and
`build/signoff/pass2_decks` (`runs/07_closure_pass.rst`). Timing rests on the SRAMs' typical-only
view derated by two at the slow corner, so every slack is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at ss_100C_1v60, `func` | 13.333 ns, slack >= 0 | -0.162 ns on 63 endpoints (`llr_out_ready` into the LLR output registers), **miss**; the APB read-back miss of the first pass is gone | `runs/07_closure_pass.rst` |
| scan shift, setup at ss_100C_1v60, `shift` | 40 ns, slack >= 0 | +3.370 ns | same |
| hold, both modes, every corner | slack >= 0 | -0.262 ns at ss_100C_1v60, -0.154 ns at ff_n40C_1v95, at the SRAM inputs, **miss** | same |
| clock slew at register pins | 150 ps at tt_025C_1v80 | 129 ps | same |
| port registers against the mean clock arrival (R7) | 0.3 ns (`clk`) at every corner; sign-off 0.5 / 0.6 ns | `clk` +0.278 ns at ss_100C_1v60 (`make check-clocks`); `pclk` 0.757 ns against sign-off's 0.6 ns, **miss** | same |
| SRAM clock after its capture registers (S1) | hold time plus 0.05 ns at every corner | every port passes, least margin +0.144 ns at ff_n40C_1v95 | `make check-clocks` |
| clock insertion delay at the registers, mean | not a limit | `clk` 5.253 / 3.010 / 2.067 ns, `pclk` 1.438 / 0.855 / 0.602 ns at ss / tt / ff; skew 1.103 / 0.679 / 0.475 ns (`clk`) | `make check-clocks` |
| slew, capacitance and fanout | Liberty and the SDC's 0.5 ns | 2,559 pins over 0.5 ns at ss_100C_1v60, 4 pins over capacitance, **miss** | `runs/07_closure_pass.rst` |
| antennas | none | 11 nets over the ratio, **miss** | same |
| DRC and LVS | clean | both clean (SRAMs not checked inside) | same |
| power and static IR drop on the workload | 3% per rail, 5 mW per SRAM | 131.8 mW at tt_025C_1v80; 0.379% on VDD, 0.395% on VSS (estimates) | same |
| die area (goal) | at most 6,570,000 um2 | 6,569,989 um2 (3,236.32 x 2,030.08 um, fixed since the RTL freeze) | same |
| throughput (`bench_symbol_cycles`) | at most 950 | 950 | bench run `workload` |
| estimate to class-memory write | at most 8 cycles | 8 cycles | bench run `latency` |
| size (logic cells, buffers and ties aside) | 74,000 ceiling, about 37,000 planned | 44,031 at `TAPS` = 1 | `make synth` |
| utilization of the routed layout | 70% of the core less macros | 16.1% | `make check-utilization` |
| coverage | 90% of lines and branches | 99.7% and 98.1% | `signoff` `coverage` |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `signoff` `mutants` |
| gate-level bench on the synthesized and final netlists | every run | 24 of 24 | `signoff` `gatesim` |
| equivalence, RTL match, structure, crossings | proved or listed | all pass | same |
| scan shift through every chain | every chain | 8 of 8 chains, 4,424 flip-flops, routed netlist | `make scan-shift` |
| no unknown control output after reset (four-state) | none | none | `make reset-xcheck` |
| margin kept for the kit update on the edge paths | 0.27 ns (`doc/plan.rst`, "Kit update") | not met: `llr_out_ready` paths at -0.162 ns | same |
| late kit update, ECO level `bassoon_nvt_eco` | every target above, no banned cell, 90% of cells unmoved | views, RTL patch, synthesis (no banned cell) and early sign-off (nothing failed) in place; no ECO database yet | `make ci-early-eco` |

Four mutants survive. The report's `late_seen` mutant is equivalent (an ABC
proof of it needs 26 s of CPU, beyond the sign-off tool's 20 s limit), and
the registers `read_captured`, `skid_count` and `s4_valid` without their
reset change no output that the specification defines, because each clears
within the reset's own edges or is reloaded before use. An estimate sent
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
| `make signoff` | builds to the GDS, runs `signoff run signoff/bassoon_nvt.toml` in both modes and then `make own-checks` |
| `make reset-xcheck` | a four-state Icarus run of the RTL in which no control output may be unknown after reset |
| `make kit-update` | writes the late kit update's views into `build/kit_update/` (Liberty without the banned cells, raised wire capacitance in the layer RC, technology LEF and extraction rules); `make kit-update-cases` runs its bad inputs |
| `make eco-rtl`, `make eco-synth` | the ECO level's sources (the RTL with `eco/*.patch` applied to a copy) and their synthesis with the updated Liberty |
| `make check-banned`, `make check-moved` | no banned cell in the ECO level's netlist; at least 90% of standard cells at their frozen locations |
| `make kit-cost` | setup slack of the edge paths of a routed database with the installed and the raised extraction rules |
| `make eco` | the timing ECO on the routed database (`flow/eco.tcl`) |
| `make handoff`, `make handoff-check` | the hand-off views of both levels into `build/handoff/`, and their check against the netlist's ports |

`TAPS` (1 to 3, default 1) and `THREADS` (default 8, pinned so that runs
repeat exactly) are make variables.
