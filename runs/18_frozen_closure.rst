Frozen level closure and a hoist round for review case R7
=========================================================

At the start of this record the frozen level ``bassoon_nvt`` had one open
sign-off check, ``electrical``: 173 pins over the 0.5 ns slew limit at
ss_100C_1v60 on the final database of commit ``01bb2ac``
(``build/signoff/full_slew``), with the project's ``check-clocks`` failing on
10 ``clk`` pins over 0.5 ns. Two repeater rounds on that level's last ECO
round (``runs/17_eco_repeat_rounds.rst``) had taken sign-off's count to one
pin, but ``make final`` did not stream them. The ECO level
``bassoon_nvt_eco`` signed off (``build/signoff/full_eco_repeat``) but
failed review case R7 in ``check-clocks``. Every slack rests on the SRAMs'
typical-only view and is an estimate.

Third repeater round on the frozen level
----------------------------------------

Stage ``9_eco_repeat3`` (``flow/eco.tcl`` with the second repeater round's
settings: ``ECO_ROUTE_REPEAT``, limit 0.499 ns, buf_16 and clkbuf_16,
fit sizing, clock nets included; 7 threads, 15 minutes) read the second
round's database. On its own extraction at each corner's RC it found one
pin over 0.499 ns, on ``net20754`` (driver 0.289 ns, load 0.504 ns, 801 Ohm
to the farthest load), and put one buf_16 repeater on its routed path::

    added 1, resized 0, moved 0, rewired 1, removed 0, nets 3, in place 100.0%
    before     func   setup 0.010  hold 0.051  slew misses 1
    repaired   func   setup 0.010  hold 0.051  slew misses 0
    detailed routing 380 s, 0 DRC markers, 0 antenna nets

(``build/bassoon_nvt/reports/9_eco_repeat3_summary.txt``; its ``after``
rows, 194 slew misses, come from the flow's single nominal extraction
with the ``rcx_patterns`` rules, as in every round before.) Sign-off
``--only slack,electrical`` on it (``signoff run signoff/bassoon_nvt.toml
-D final=9_eco_repeat3``, ``build/signoff/trial_frozen_repeat3``)::

    FAIL  electrical   19 of 20 items passed
          fail pending/*: nothing fails under the pending row bassoon_nvt:electrical: remove the row
    PASS  slack        45 of 45 items passed
    figures: period_ns=13.333 setup_slack_ns=0.004761 hold_slack_ns=0.050506

that is no pin over any limit at any corner; the one failing item is the
pending row, now removed. ``check-clocks`` on the second round's database
with that trial's SPEF (``build/signoff/trial_frozen_repeat2``) passed:
no clock pin over 0.5 ns at any corner (worst 0.485 ns at ss_100C_1v60;
10 before), R7 ``clk`` and ``pclk`` within 0.3 ns, S1 margins at least
+0.265 ns.

Streaming it
------------

``make final`` now streams ``9_eco_repeat3`` (``FROZEN_FINAL`` in the
Makefile). The first attempt did not: ``flow/finish.tcl`` read
``FINISH_SOURCE`` with ``9_eco_slew`` as its default and the frozen rule
did not set it, so the final stage wrote the old database again under a
new stamp. A sign-off ``--record`` run on that database (in
``build/signoff/full_repeat3``, since overwritten by the run below)
reproduced the figures of ``full_slew`` (setup +0.00859 ns,
``electrical`` failed, 28 passed), ``make own-checks`` on it failed
``check-clocks`` on the same 10 ``clk`` pins, and the ECO level's kit
round started on it was stopped after 45 minutes. ``flow/finish.tcl`` now has no default and stops when
``FINISH_SOURCE`` is not set, and the frozen final rule sets it and holds
it in its stamp, as the ECO level's did.

Sign-off of the frozen level
----------------------------

``make final`` at commit ``3f3dddd`` streams ``9_eco_repeat3``.
``signoff run signoff/bassoon_nvt.toml --record --out
build/signoff/full_repeat3 -j 7`` on its final database (33 minutes)::

    PASS  electrical   19 of 19 items passed, 318 s
    PASS  slack        45 of 45 items passed, 319 s
    PASS  clocks       16 of 16 items passed, 543 s
    PASS  ir           2 of 2 items passed, 623 s
    PASS  mutants      2 of 2 items passed, 661 s
    PASS  lvs          11 of 11 items passed, 1038 s
    PASS  drc          3 of 3 items passed, 1977 s
    figures: ... power_mw=132.32 period_ns=13.333 setup_slack_ns=0.004761 hold_slack_ns=0.050506 ...
    SIGNOFF PASS bassoon_nvt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

the first ``SIGNOFF PASS`` of the frozen level. Its figures: setup
+0.005 ns at ss_100C_1v60 in ``func``, +3.124 ns in ``shift``, hold
+0.051 ns at ff_n40C_1v95; port skew ``clk`` 0.280 ns and ``pclk``
0.281 ns at ss_100C_1v60; clock slew at register pins 135 ps at
tt_025C_1v80; power 132.3 mW on the workload at tt_025C_1v80; static IR
drop 0.381% on VDD and 0.397% on VSS; mutants 29 of 30 (``late_seen``
proved equivalent, two set aside) and 18 of 20, survivors
``read_captured``, ``skid_count`` and ``s4_valid``; coverage 99.7% of lines
and 98.1% of branches; gate-level bench 24 of 24. ``runs/signoff.csv``
holds its rows.

``make own-checks`` on the same database (``6_final.spef``, the final
stage's extraction)::

    scan_shift: PASS 8 chains, 4424 flip-flops
    reset_xcheck: PASS
    check_clocks: PASS
    check_utilization: PASS (16.6% of the core less macros and their halos)

with these clock figures (``func`` and ``shift`` alike):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean insertion (ns)
     - skew (ns)
     - R7 spread (ns)
     - worst clock-pin slew (ns)
   * - ``clk``
     - ss / tt / ff
     - 5.264 / 3.016 / 2.071
     - 1.092 / 0.626 / 0.425
     - +0.265 / +0.176 / +0.136
     - 0.459 / 0.313 / 0.249
   * - ``pclk``
     - ss / tt / ff
     - 1.357 / 0.810 / 0.573
     - 0.348 / 0.211 / 0.153
     - +0.272 / +0.160 / +0.112
     - 0.320 / 0.221 / 0.177

and S1 least margin +0.249 ns at ff_n40C_1v95
(``g_512x32[3].u_stats`` port 0). The 10 ``clk`` pins over 0.5 ns at
ss_100C_1v60 of ``full_slew`` are gone after the repeater rounds; the
first put clkbuf_16 repeaters on two clock nets, ``clock_split_22_out``
and ``clknet_2_2__leaf_u_regs.memory_clk``. Behind the one on
``clock_split_22_out`` the ``rpt_data`` registers stay within R7 here
(+0.265 ns at most), where the ECO level's clkbuf_8 took them to 0.43 ns
(below).

``make kit-cost`` on the same database (installed and raised ``rcx_patterns`` rules,
ss_100C_1v60, ``func``)::

    kit_cost: paths             installed    updated       cost
    kit_cost: decoder_inputs       -0.011     -0.108      0.097
    kit_cost: llr_inputs           +3.051     +2.878      0.173
    kit_cost: llr_outputs          +1.394     +1.354      0.040

so the 0.27 ns margin of ``doc/plan.rst`` ("Margin for the update") is kept
on the LLR paths and not on the decoder inputs, as on every final database
before; ``signoff/pending`` lists it (row ``kit-cost``).

``signoff run signoff/bassoon_nvt.toml --release --out
build/signoff/release_frozen_repeat3 -j 6`` from a clean clone of commit
``b3a3fec`` (these records), with ``build`` linked to the same build
folder (about 39 minutes), ended::

    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bassoon_nvt: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the same figures as ``full_repeat3``, whose rows in
``runs/signoff.csv`` ``record`` compared.

The hand-off views of the frozen level were built again from this
database with sign-off's SPEF (``make handoff-bassoon_nvt
HANDOFF_PARASITICS_bassoon_nvt=build/signoff/full_repeat3/parasitics``).

A hoist round for R7 on the ECO level
-------------------------------------

``check-clocks`` on the ECO level's final database (``make eco-level`` at
commit ``e4dd099``) failed review case R7 at ss_100C_1v60: the sixteen
``u_report.rpt_data`` registers and ``rpt_valid`` came 0.37 to 0.43 ns
after the mean ``clk`` arrival (0.405 ns for ``rpt_data[14]`` on the flow's
SPEF, 0.429 ns on sign-off's). A probe of the clock tree on that database
(not a flow step) found their leaves, ``clknet_leaf_39`` to ``41_clk_regs``,
hanging on ``eco_repeat_47``, the clkbuf_8 that the first repeater round
put on ``clock_split_22_out``; the split's three other leaves hang on it
directly, so these three sat one buffer deeper than their siblings.

``flow/eco_hoist.tcl`` (setting ``ECO_CLOCK_HOIST``, the name pattern of
the leaf buffers) finds every clock repeater whose loads are all leaf
buffers of that pattern, on a net whose driver is a tree buffer (delay
chain buffers aside) that keeps at least one sibling leaf, and hangs the
repeater on that split's input net, beside the split. The changed nets are
estimated again over the extracted SPEF; a move is put back where any pin
of either net would see more than 0.8 of the slew limit, since the router
may take the new wire round a macro. Hold is mended after in each mode, and
the round routes the changed nets as every round does. Of the four clock
repeaters on that database only ``eco_repeat_47`` qualifies: two others
drive the clock gates of SRAM capture registers (one behind a delay chain
buffer) and the fourth a branch of the SRAM clock tree, where the depth
sets the capture rule S1 and is left as it is.

A trial of the round on that database (``flow/eco.tcl`` with
``ECO_CLOCK_HOIST=clkbuf_leaf_*_clk_regs``, 7 threads, in
``build/hoist_trial``; not a make stage)::

    eco: eco_repeat_47 moved from clock_split_22_out to clknet_3_7__leaf_clk_regs beside its split (worst slew 0.095 ns)
    hoisted    func   setup 0.066  hold 0.001
    repaired   func   setup 0.066  hold 0.051   (8 hold buffers)
    added 8, rewired 9, nets 29, in place 100.0%, detailed routing 391 s, 0 DRC markers, 0 antenna nets

Sign-off ``--only slack,electrical,clocks`` on it
(``build/signoff/trial_eco_hoist``, ``-D build=build/hoist_trial -D
final=9_eco_hoist``)::

    PASS  slack        45 of 45 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    figures: setup_slack_ns=0.05555 hold_slack_ns=0.051199 port_skew_ns=0.28634 clock_slew_ps=141.509

with the ``clk`` port skew at ss_100C_1v60 0.263 ns (0.429 ns before).
``make check-clocks`` on it with that trial's SPEF passes: R7 ``clk``
+0.263 / +0.174 / +0.132 ns and ``pclk`` +0.286 / +0.170 / +0.119 ns at
ss / tt / ff, S1 least margin +0.155 ns at ff_n40C_1v95, no clock pin over
0.5 ns (worst 0.468 ns at ss_100C_1v60).

The ECO level's make rule now ends in this round (``9_eco_hoist`` after
``9_eco_repeat5``, the stage that its final stage streams).

The ECO level on the new frozen database
---------------------------------------

The ECO level starts from the frozen level's final database, so every one
of its rounds runs again on the new one: ``make eco-level`` at commit
``3f3dddd`` (kit round with 8 threads, the rounds after it with 10). The
figures of the ECO level in the README and in ``runs/signoff.csv`` stay
those of ``full_eco_repeat`` until it has run and signed off.

The kit round (8 threads, 1 h 23 min from 21:47 to 23:10 by its log)
swapped the banned cells and rebuilt the nets over the limits as before:
934 cells added, 242 resized, 612 removed, 4,961 nets changed, 98.9% of
the placed cells in place by name, 0 DRC markers, 2 antenna nets left
after two antenna rounds (``build/bassoon_nvt_eco/reports/9_eco_summary.txt``).
Sign-off ``--only slack,electrical`` on it (``-D final=9_eco``,
``build/signoff/trial_eco_kit2``)::

    FAIL  electrical   13 of 19 items passed
          fail slew/func/ss_100C_1v60: 510 pins over; worst eco_slew_532/A 1.551 ns (at most 0.5), eco_slew_743/A 1.46 ns (at most 0.5)
    FAIL  slack        44 of 45 items passed
          fail setup/func/ss_100C_1v60: -0.29728 ns (at least 0), est_data[16] to u_update.est_data_q[16]$_DFF_P_/D; 35 of 9434 endpoints miss, by 1.439 ns in all
    figures: setup_slack_ns=-0.29728 hold_slack_ns=0.041994

with 29 pins over at tt_025C_1v80 and 9 at ff_n40C_1v95 and no capacitance
miss. That is close to the kit round's result on the former database
(setup -0.285 ns on the same input path, 703 slew pins at ss_100C_1v60),
which the timing, sizing and repeater rounds that follow were written for.

The first timing round (``9_eco_timing``, 10 threads) repaired and routed
its changed nets (432 nets cleared after global routing, detailed routing
34 minutes), then ran its first antenna round. That round's detailed
routing came down to 4 violations (one short on met1, three on met2) by
its 20th iteration and still had them at its 43rd, about 80 minutes in,
each iteration taking up to 9 minutes, when the run was stopped. The
round's output database was not written, so ``make eco-level`` runs it
again from the kit round's database. The router repeats a run exactly at
a fixed thread count, so the same round at 10 threads would meet the same
shorts; the cause (which nets, and why no iteration clears them) is not
read yet, since the router writes its DRC report only at the end.
