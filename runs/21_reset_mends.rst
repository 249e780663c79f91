Reset-boundary mends, and the new layout of the frozen level
============================================================

At the start of this record both levels had signed off on layouts of the
RTL of commit ``8ff953c`` (frozen level: ``make final`` at ``b14fe8f``,
``build/signoff/full_margin``; ECO level: ``make eco-level`` at
``e4dd099``, ``build/signoff/full_eco_repeat``). Two defects at the reset
boundaries then needed RTL changes, and the block is laid out again from
synthesis with them. Every slack, power and IR figure rests on the SRAMs'
typical-only view and is an estimate.

The mends (commit ``ba48d87``)
------------------------------

1. An estimate captured at edge 952 or 953 after a core reset's release was
   taken as pair 0: ``take`` used ``init_done`` (set at 952), while
   ``eq_ready`` is registered from it at 953. It was not counted in
   ``DISCARDED``, it pulled the overwrite guard's count below zero, and
   ``eq_ready`` stayed low until the next core reset (estimate at 952) or
   fell for good after two equalized pairs (estimate at 953).
   ``rtl/nvt_update.sv`` now opens the estimate path from ``init_done``
   delayed by two flops (``est_open``), so an estimate captured at the edge
   that registers ``eq_ready`` high, or earlier, is discarded and counted.
   *Bassoon-NVT interface*, "Where requests meet", states the boundary.
2. After a reset release the APB side could raise ``request`` on its
   synchronizer's reset value of the core's ready level at the ``pclk``
   edge at which that copy fell. The rise of ``request`` and the fall of
   ready cross in two synchronizers and can be captured one ``clk`` edge
   apart, so the core could serve a request whose transfer had ended with
   ``apb_pslverr``. ``rtl/nvt_apb_bridge.sv`` now serves requests only from
   ``core_live``, set once ``ready_echo`` is high with ``core_ready`` set;
   ready returns high at least two ``pclk`` edges after the ``pclk`` side
   dropped such a request, so its fall is seen first.

Tests, each run on the RTL before the mends, with one mend, and with both
(sign-off's bench, ``signoff run --only bench``; ``make bench-jitter`` for
the runs with synchronizer jitter):

.. list-table::
   :header-rows: 1

   * - RTL
     - sign-off bench (16 items)
     - ``make bench-jitter`` (12 runs)
   * - before both mends
     - ``core_reset`` fails: ``eq_ready`` low for 2,000 edges after a lone
       estimate at 953
     - 10, 11 and 6 writes of ``core_reset``, ``apb_reset`` and
       ``both_resets`` that ended with ``apb_pslverr`` took effect
   * - update mend only
     - 16 of 16 pass
     - the same writes still fail
   * - bridge mend only
     - ``core_reset`` fails on the discard boundary
     - not run
   * - both mends
     - 16 of 16 pass
     - 12 of 12 pass (75 s, 4 jobs)

The ``core_reset`` run sends a lone estimate at each edge from 8 before to 5
after the edge that registers ``eq_ready`` high, each followed by a symbol,
and checks ``DISCARDED``, the rise of ``eq_ready`` and the symbol's stats
words; it also makes 106 ``CTRL`` writes around a two-cycle ``rst_n``
pulse. ``apb_reset`` starts a stopped ``apb_pclk`` again after a core reset
(64 writes) and ``both_resets`` releases ``apb_presetn`` 0 to 110 ns after
``rst_n`` (64 writes); a write that ends with ``apb_pslverr`` must leave
``CTRL`` as it was. ``tb/nvt_sync_model.sv`` takes one ``clk`` edge more at
random on each change through a two-flop synchronizer; sign-off's bench
does not load it (below), so ``make bench-jitter`` builds the same bench
with Verilator and the model ahead of the RTL. ``make bench-jitter-cases``
applies ``tests/cases/bench_jitter/bridge_ready_only.patch`` (the bridge
that serves a request as soon as ``core_ready`` is set) to a copy and sees
three runs fail. Coverage and mutants on the mended RTL: 667 of 669 lines,
312 of 318 branches, 29 of 30 and 18 of 20 mutants, with the same survivors
as before (``read_captured``, ``skid_count``, ``s4_valid``).

Weaknesses of these tests: every write that the jitter runs made in a
transfer window ended with ``apb_pslverr``, so the branch "the transfer
completed, and then it took effect" was not exercised there; the jitter
model adds its edge to every synchronizer, the reset synchronizers aside,
which is pessimistic for the data crossings and leaves the reset release
without jitter.

The four-state reset check (``make reset-xcheck``, commit ``4e91d86``)
passes on the mended RTL and on the ECO level's patched copy of it
(``RESET_DESIGN=build/bassoon_nvt_eco/design.json``): no unknown output
from reset to 14,214 ns in either.

Sign-off's bench and the jitter model
-------------------------------------

``signoff help function`` says that ``[sim]`` models replace cells of their
names in RTL and netlists. A trial configuration with ``[sim] models =
["tb/nvt_sync_model.sv"]`` (``signoff run ... --only bench``, signoff 1.6d,
commit ``19e88b3``) passed 16 of 16 with the model absent from the compiled
sources: ``design/models.sv`` held the two SRAM models and
``sky130_fd_sc_hd__sdlclkp_1`` only, and ``rtl/nvt_sync.sv`` was compiled
as written. The ``tool:`` row ``bench-jitter`` of ``signoff/pending`` stays;
``make bench-jitter`` stands in.

Global routing of the new layout
--------------------------------

``make route`` on the mended RTL (8 threads) went through synthesis, the
floorplan, the supply grid, placement and the clock tree as before and
stopped at global routing::

    [ERROR GRT-0116] Global routing finished with congestion.
    met2 20, met3 24, met4 73 overflowing gcell edges (117), Max H / Max V 3 / 2

All but two lay in the gcell row from 1,959.6 to 1,966.5 um, along the top
edge of ``g_512x32[2].u_stats.u_macro`` (x 1,690 to 2,280 um), with a
vertical capacity of 0 to 3 per gcell; the other two were in the channel
above (y about 2,014.8 um). The stats macros are mirrored, so their write
face (``din0``, ``addr0``, ``wmask0``, ``dout0``) is their top edge, with
met4 pins 1.06 um deep. The macro's met2 obstruction and its met4
obstructions between the pins end 0.62 um inside the edge. The floorplan
put the top edge 0.8 um above a multiple of 6.9 um, the global router's
gcell pitch, so the obstructions reached 0.18 um into the gcell row above
the boundary (1,959.78 against 1,959.6 um), and the router closed that
row's met2 and met4 tracks over the macro's width except at the pin gaps:
the row through which every top-edge pin has to leave.

Trials on the placed and clock-tree database (global routing alone,
``-allow_congestion``, 100 extra iterations, in scratch sessions, not flow
stages):

.. list-table::
   :header-rows: 1

   * - trial
     - overflow
   * - met1 and met2 reserve 0.25 / 0.05 instead of 0.25 / 0.15
     - 115
   * - met1 and met2 reserve 0.20 / 0
     - 114
   * - routability-driven global placement (``-routability_driven``), new
       placement and clock tree
     - 36 (met2 7, met3 19, met4 10)
   * - that placement with the stats row moved so that its top edge is on
       the gcell boundary (0.0 um)
     - 0, after 21 extra iterations
   * - the same with the top edge 0.3 um above it
     - 0, after 12
   * - the same with the top edge 1.8 um above it
     - still overflowing after 58 iterations; stopped
   * - the flow's own placement with the stats row's top edge 0.3 um above
       the boundary
     - 0, after 24

A routing of the flow's first placement with congestion allowed, followed
by its timing repair, stopped again in the repair's incremental global
route (GRT-0116), with ``func`` setup at -1.663 ns after that repair.

Commit ``19e88b3`` puts every macro's top edge 0.3 um above a multiple of
6.9 um (``macro_top_offset`` in ``flow/config.tcl``): the obstructions stay
below the boundary and the pins reach 0.3 um into the row above. For the
bottom edges this leaves 4.66 um (512x32) and 2.34 um (1024x8) of the
macro in the row that holds the edge, with the row below free, as before.
The change moved the stats row down by 0.5 um; the other rows moved as the
same rule gives. The macro corner at (1,588.38, 1,960.40) um, near which
the router met shorts in three ECO rounds of the former layout
(``runs/20_chain_round.rst``), was on that top edge; whether the offset was
their cause was not read.

The frozen level's route
------------------------

``make route`` at commit ``19e88b3`` (8 threads; logs in
``build/bassoon_nvt/logs``) ran the floorplan (stats macros at y = 1,543.36
um, top edge 1,959.9 um), supply grid, global placement (384 s), detailed
placement (98 s; ``func`` setup -1.034 ns before repair, +0.266 ns after),
the clock tree (584 s), global routing (547 s) and detailed routing (2,586
s)::

    [INFO GRT-0096] Final congestion report:     (after 17 extra iterations)
    met1 26.47%, met2 14.54%, met3 13.68%, met4 4.78%, Total Overflow 0
    route_global: func setup 0.14679458064599216 ns, hold -0.098564492690791 ns at the end
    [INFO DRT-0199]   Number of violations = 0.      (main routing, iteration 13)
    route_detail: antenna repair round 1               (294 violations found, diodes placed)
    [INFO DRT-0199]   Number of violations = 0.
    route_detail: 0 DRC markers, 10 antenna violations
    timing: 8_drt func setup 0.415 ns (tns 0.000) at ss_100C_1v60, hold -0.235 ns at ss_100C_1v60, -0.110 ns at ff_n40C_1v95, utilization 50%
    timing: 8_drt shift setup 3.321 ns (tns 0.000) at ss_100C_1v60, ...

The hold misses and the 10 antenna nets are the ECO rounds' work, as on the
former layout (``runs/08_routed_eco.rst``). The first of them read, on the
flow's extraction of this database::

    eco: before, shift: setup 3.018 ns (tns 0.000), hold -0.142 ns (tns -0.345), 2346 slew and 0 capacitance misses, 61 register clock pins over 150 ps at tt_025C_1v80 (worst 0.227 ns)

A sign-off trial on the routed database (``signoff run
signoff/bassoon_nvt.toml -D final=8_drt --only
slack,clocks,electrical,antenna,parasitics --out build/signoff/trial_route
-j 4``, alongside the first ECO round) read what the rounds are for::

    FAIL  antenna      10 nets break an antenna rule (worst _27624_ on met3, ratio 566.53, at most 400)
    FAIL  electrical   slew at ss_100C_1v60: 2344 pins over; worst ANTENNA_3467/DIODE 2.776 ns (at most 0.5)
    PASS  parasitics
    FAIL  slack        setup +0.351 ns; hold/func/ss_100C_1v60 -0.13904 ns, u_regs.mem_wdata[13] to
                       g_512x32[2].u_stats.u_macro/din0[13]; 7 of 8829 endpoints miss at ff_n40C_1v95
    FAIL  clocks       port_skew/func/ss_100C_1v60/pclk 1.4072 ns (at most 0.6), u_bridge.prdata[3] at 2.89,
                       mean 1.483, 12 of 78 port registers over; clock slew 227.05 ps at tt_025C_1v80
                       (at most 150), 61 of 4427 pins over

The same kinds of miss as on the former layout's route: hold at the SRAM
inputs, antennas, the slew of long nets, and ``pclk`` registers far from
their splits; each is a target of one of the nine rounds below, so the
chain is kept whole.

``make final`` (the nine ECO rounds from ``9_eco`` to ``9_eco_margin``,
10 threads each) started on it. Its first round repaired hold (``func``
hold -0.142 to +0.050 ns on the flow's extraction, setup +0.355 ns, 401 slew
misses) and stopped at legalization::

    Error: eco.tcl, 762 eco: no cell clkbuf_1_0__f_u_regs.g_factor\\[46\\].factor_clk of the padding report

The placement check's JSON report writes each backslash of an escaped
instance name as two, and ``padding_failures`` looked the name up as
written. None of the former layout's padding failures had such a name.
Commit ``4e91d86`` reads the names as JSON strings; ``make eco-checks`` has
a case with such a name (``tests/cases/eco_padding_escaped.json``) that
fails on the script before the change and passes after. The round then
legalized the 137 cells of the report (the new cells over others among
them) and went on to route. Its detailed routing stopped once on a pin
without an access point (``u_regs.g_factor[29].factor[2]$_DFF_PN0_/RESET_B``,
net cleared, routed again in a new session, 801 s), and its two antenna
rounds each reported "8 diodes beside tie cells placed again", the same
eight, none of them next to a ``conb_1``. A scratch session on the round's
checkpoint (``9_eco_grt.odb``, written after legalization) found the cause:
``check_placement`` passed there and still wrote a report with 137 overlap
and 137 padding failures, the legalization step's, because the check
writes its report from the database's ``DPL`` marker category (457 markers
stored in the checkpoint) and writes it on a pass too. With the category
destroyed first, the check passed and wrote no report. A stale report
would have sent later rounds to legalize cells that are legal, and stopped
a round on any such cell that a step had removed. Commit ``719ffe8``
destroys the markers before each padding check and reads the report only
when the check fails; ``make eco-checks`` has a case of a passing check
with a round's report, which fails on the script before the change and
passes after. The round was stopped in its second antenna round and
``make final`` started again at 05:47 from the routed database.

The first four rounds (``make final`` from commit ``719ffe8``, 10 threads;
logs ``build/bassoon_nvt/logs/9_eco*.log``; figures on the flow's
extraction at ss_100C_1v60 for setup, hold the worst of the corners)::

    9_eco         183 cells added, 236 resized, 29 moved, 1003 rewired, 1839 nets changed, 99.8% in place
                  0 DRC markers, 1 antenna violation
                  func: setup 0.381 ns, hold 0.022 ns, 753 slew misses, 0 register clock pins over 150 ps
    9_eco_clock   clock_split_41 to _44 moved to pclk drivers 87 to 231 um away (were 383 to 545 um)
                  17 added, 26 resized, 3 moved, 182 rewired, 289 nets changed, 100.0% in place
                  0 DRC markers, 0 antenna violations
                  func: setup 0.383 ns, hold 0.022 ns, 626 slew misses, 15 register clock pins over 150 ps (worst 0.181 ns)
    9_eco_timing  3 added, 1 resized, 1 moved, 58 rewired, 23 nets changed
                  0 DRC markers, 0 antenna violations
                  func: setup 0.384 ns, hold 0.022 ns, 609 slew misses, 15 register clock pins over 150 ps (worst 0.182 ns)

    9_eco_electrical  324 added, 11 resized, 1 moved, 460 rewired, 303 removed, 2126 nets changed, 99.5% in place
                  0 DRC markers, 0 antenna violations
                  func: setup -0.021 ns (tns -0.069), hold -0.016 ns (tns -0.016), 289 slew misses,
                  15 register clock pins over 150 ps (worst 0.188 ns)

The slew misses, the clock pins over 150 ps and the small setup and hold
misses that the electrical round left are the targets of the slew and
repeater rounds that follow, each of which repairs setup and hold again.
At this record's commit ``9_eco_slew`` was running, and
``9_eco_repeat`` to ``9_eco_repeat3`` and ``9_eco_margin`` had not run; no
sign-off run has been made on a database of these rounds. The ECO level's
rounds (``make eco-level``) start from the frozen level's final database
and have not run on the new layout.

Not run for this record: the sign-off of either level on the new layout,
``make own-checks``, ``make handoff``, and the ``--release`` runs.


Slew, repeater and edge-margin rounds
-------------------------------------

``make final`` went on from ``9_eco_slew`` (commit ``6b21cf8``, 10 threads
each). The ``before`` rows are each round's own extraction at each
corner's RC, the ``after`` rows the flow's single nominal extraction
(``build/bassoon_nvt/reports/9_eco_*_summary.txt``)::

    9_eco_slew     261 added, 7 resized, 63 removed, 529 nets changed, 99.9% in place, 0 DRC, 0 antenna
                   before: setup -0.070 ns, hold +0.019 ns, 216 slew misses; after: +0.092, -0.103, 288
    9_eco_repeat   74 added, 49 resized, 11 moved, 310 nets changed, 0 DRC, 0 antenna
                   before: setup +0.059 ns, hold -0.042 ns, 182 slew misses; after: +0.088, -0.088, 128
    9_eco_repeat2  18 added, 3 resized, 66 nets changed, 0 DRC, 0 antenna
                   before: setup +0.057 ns, hold -0.054 ns, 31 slew misses; after: +0.088, -0.206, 90
    9_eco_repeat3  10 added, 2 resized, 43 nets changed, 0 DRC, 0 antenna
                   before: setup +0.056 ns, hold -0.162 ns, 4 slew misses; after: +0.088, +0.029, 94
    9_eco_margin   43 added, 7 resized, 1 moved, 55 removed, 996 nets changed, 0 DRC, 0 antenna
                   before: setup +0.127 ns, hold +0.054 ns, 4 slew misses; after: +0.101, +0.029, 94

Every round read 15 register clock pins over 150 ps at tt_025C_1v80
(worst 0.182 to 0.189 ns), all on one net.

Clock slew of the bridge leaf
-----------------------------

A scratch session on ``9_eco_electrical.odb`` with the slew round's
extraction listed the 15 pins: the bridge registers on
``clknet_3_4_0_apb_pclk`` (clkbuf_16, 19 loads, 0.05 pF of pins and
0.10 pF of wire over a box of 317 by 76 um). ``9_eco_clock`` had hung
``clock_split_42`` to ``_44``, 130 to 170 um east of that driver, on it,
while its registers lie up to 150 um west; the driver's output read
0.172 ns and its input 0.199 ns. Two other drivers of the level,
``clknet_3_6_0`` and ``clknet_3_7_0``, stand as near to those splits
(186 to 233 um against 186 to 231 um) with loads at 0.096 and 0.111 ns.
Two drivers of the level, ``clkbuf_3_2_0_apb_pclk`` and ``_3_3_0``, drove
nothing since the clock moves.

A trial round with the leaf step alone (``ECO_STEP`` with the first
version of the step, on ``9_eco_electrical.odb``, 4 threads, build folder
``/var/cache/bassoon_nvt/trial_leaves``) moved the three splits to
``clknet_3_7_0_apb_pclk`` and routed with 0 DRC markers and 0 antenna nets;
on the flow's extraction it read 0 register clock pins over 150 ps (worst
0.141 ns), setup +0.063 ns and hold +0.039 ns.

The step was first put in a repeater round after ``9_eco_margin``
(commit ``0705efa``). That round stopped after its repeaters::

    Error: eco.tcl, 770 spef_drop: 0 nets dropped from build/bassoon_nvt/9_eco_leaves_kept_ss_100C_1v60.spef, 12 not in it

since a round with a step estimates the changed nets once for the step and
the repeater branch estimates them again from the SPEFs that the first
estimate wrote, to the same files. ``flow/eco.tcl`` was left as it is
(every round's stamp holds it); the step now runs in a round that repairs
as the first round does.

Sign-off trial on the edge-margin round
---------------------------------------

``signoff run signoff/bassoon_nvt.toml -D final=9_eco_margin --only
slack,clocks,electrical,antenna --out build/signoff/trial_margin_new -j 4``::

    PASS  antenna      1 of 1 items passed
    FAIL  electrical   slew at ss_100C_1v60: 6 pins over; worst _54569_/B1 0.5056 ns (at most 0.5)
    PASS  slack        45 of 45 items passed
    FAIL  clocks       port_skew/func/ss_100C_1v60/pclk: 1.9673 ns (at most 0.6), u_bridge.prdata[3] at 3.444, mean 1.477; 3 of 78 port registers over
                       port_skew/func/ss_100C_1v60/clk: 0.55345 ns (at most 0.5), u_report.rpt_data[3] at 5.465, mean 4.912; 14 of 425 port registers over
                       slew/func/tt_025C_1v80: 182.77 ps (at most 150), u_bridge.wdata_hold[24]; 15 of 4427 pins over
    figures: setup_slack_ns=0.0533 hold_slack_ns=0.054291

A scratch session on ``9_eco_margin.odb`` traced both port-register
misses to the repeater rounds. ``u_bridge.prdata[3]`` and ``[9]`` hang on
``clock_split_48``, next to them at (1725, 1999) um, which the electrical
rounds' clock move had put behind ``clock_split_41`` on
``clknet_3_6_0_apb_pclk``; that net's route ran 700 um east round the
stats macros and back, and the repeater rounds put ``eco_repeat_85``,
``eco_repeat_1`` (at (2358, 1558) um) and ``eco_repeat_83`` on it, five
clkbuf_16 stages in all. ``u_report.rpt_data`` hang on leaves behind
``clock_split_20``, behind ``eco_repeat_78``, which a repeater round put on
the net of ``clkbuf_3_7__f_clk_regs``, the only load of that buffer: one
stage more than the other leaves of the register tree.

The clock-tree step (``flow/eco_clock_tree.tcl``, commit ``c3f79f0``)
takes all three: it moves the leaf's splits as above, hangs each pclk
split that a repeater drives on the nearest driver of the pclk level
(``clock_split_47`` to ``clknet_3_1_0``, 66 um; ``clock_split_48`` to
``clknet_3_7_0``, 183 um), hangs ``eco_repeat_78`` on the input net of
``clkbuf_3_7__f_clk_regs`` (worst slew 0.075 ns there on the estimated
wires), and takes out the seven clock buffers left with no load
(``clkbuf_3_7__f_clk_regs``, ``clkbuf_3_2_0_apb_pclk``,
``clkbuf_3_3_0_apb_pclk``, ``eco_repeat_83``, ``eco_repeat_1``,
``eco_repeat_85``, ``clock_split_41``). ``make final`` runs it as
``9_eco_clock_tree`` after ``9_eco_margin`` and streams it.

Full sign-off of the first clock-tree round, and the unrouted net
-----------------------------------------------------------------

``make final`` at commit ``c3f79f0`` ran the clock-tree round (leaf moves,
splits behind repeaters, the hoist and the dead buffers; 0 DRC markers,
0 antenna nets, 0 register clock pins over 150 ps on the flow's
extraction) and streamed it. ``signoff run signoff/bassoon_nvt.toml
--record --out build/signoff/full_new -j 10``::

    PASS  slack        setup +0.067 ns, hold +0.054 ns
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    FAIL  electrical   slew at ss_100C_1v60: 2 pins over; worst _56564_/C1 0.5008 ns (at most 0.5)
    FAIL  routing      1 of 62673 signal nets open: fanout_1027_out22045
    FAIL  parasitics   1 of 62602 loaded nets have no or partial parasitics: fanout_1027_out22045
    FAIL  lvs          1 opens: fanout_1027_out22045 is in 29 pieces
    SIGNOFF FAIL bassoon_nvt (not signed off): 25 passed; failed: routing, lvs, parasitics, electrical

``make own-checks`` on that database passed scan shift, the reset check and
utilization (16.4%) and failed ``check-clocks`` on review case R7 alone:
``u_report.rpt_data[3]`` +0.351 ns off the mean ``clk`` arrival at
ss_100C_1v60 (0.3 ns allowed; 0.55 ns before the hoist).

``fanout_1027_out22045`` (a buf_12 of the edge-margin round's fanout trees
and 28 a21oi_1 loads) has no wire and no guide in ``9_eco_margin.odb``: the
global router never took it up, and no check of the round looks for a net
without wire. The clock-tree step at commit ``fcad6e7`` gave every such net
to the router by touching it, and the round again rerouted 2 nets and left
this one without wire. A scratch session on the final database found why:
after ``global_route -start_incremental``, touching the net or every one of
its pins had the router reroute 0 nets, while the same pins moved to a net
built anew after the start, renamed to the old name, were routed (83
guides). Commit ``140eb96`` builds such a net anew in place of touching it,
for the clock-tree round only (``flow/eco.tcl`` is held by every round's
stamp). The same step put an inv_2 on ``_22184_`` and a buf_4 beside
``_56563_`` for the two slow pins.

Sign-off of the frozen level
----------------------------

``make final`` at commit ``140eb96`` ran the clock-tree round again with
that step (1 cell added, 1 resized, 7 rewired, 7 removed, 29 nets changed,
100.0% in place, 0 DRC markers, 0 antenna nets; ``before`` setup +0.085 ns,
hold +0.054 ns, 0 slew misses, 0 register clock pins over 150 ps) and
streamed it; ``fanout_1027_out22045`` has 71 guides and a wire on the final
database. ``signoff run signoff/bassoon_nvt.toml --record --out
build/signoff/full_final -j 11``::

    PASS  slack        45 of 45 items passed (setup +0.067175 ns, llr_out_ready to u_scale.llr_out_data[64]; hold +0.054291 ns at ff_n40C_1v95)
    PASS  electrical   19 of 19 items passed (worst slew 0.482 ns, an SRAM address pin at ss_100C_1v60)
    PASS  clocks       16 of 16 items passed (port skew clk 0.362 ns, pclk 0.239 ns at ss_100C_1v60; clock slew 141 ps at tt_025C_1v80)
    PASS  routing, parasitics, antenna, drc, lvs, power (131.3 mW), ir (0.380% VDD, 0.396% VSS), gatesim (24 of 24),
          mutants (29 of 30, 18 of 20), coverage (99.7% lines, 98.1% branches) and 13 more
    SIGNOFF PASS bassoon_nvt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run wrote its 14 figures to ``runs/signoff.csv``. ``make own-checks``
on the same database: scan shift passes (8 chains, 4,427 flip-flops), the
reset check passes, utilization passes (16.4%), and ``check-clocks`` fails
on review case R7 alone, ``u_report.rpt_data[3]`` +0.351 ns off the mean
``clk`` arrival at ss_100C_1v60 (+0.251 at tt_025C_1v80, +0.200 at
ff_n40C_1v95; ``pclk`` +0.235 ns; S1 least margin +0.204 ns). The hoist took
that register from 0.55 to 0.36 ns at sign-off; the rest is the 450 um wire
from ``eco_repeat_78`` to ``clock_split_20``, and no round has aimed at it.
``make kit-cost`` on the same database::

    kit_cost: decoder_inputs       +0.151     +0.054      0.097
    kit_cost: llr_inputs           +2.982     +2.895      0.087
    kit_cost: llr_outputs          +1.664     +1.583      0.081

short of the 0.27 ns margin of ``doc/plan.rst`` on the decoder inputs. The
hand-off views of the frozen level were rebuilt from this database with
``full_final``'s parasitics (``make handoff-bassoon_nvt``), and ``make
handoff-check HANDOFF_CHECK_LEVELS=bassoon_nvt`` passes.

``signoff run signoff/bassoon_nvt.toml --release --out
build/signoff/release_frozen_new -j 6`` from a clean clone of commit
``7a3b774`` on the same database::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS bassoon_nvt: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not run for this record: everything of the ECO level on the new layout (``make eco-level``, its
sign-off, own checks, ``check-moved``, ``check-banned`` and hand-off
views). The step's override of ``touch_nets`` stands for the clock-tree
round only; the other rounds still touch a step's nets, and no round
checks for a net left without wire, so an unrouted net is first seen by
sign-off's ``routing``, ``parasitics`` and ``lvs`` checks.
