Margin for the kit update on the decoder inputs, and the ECO level's antenna routing
===================================================================================

At the start of this record the frozen level signed off on the final
database of commit ``3f3dddd`` (``build/signoff/full_repeat3``), but kept
only -0.011 ns of setup slack (``make kit-cost``, the flow's nominal
extraction; +0.005 ns at sign-off) on the paths from the decoder inputs
(``est_*`` and ``llr_out_ready``), against the 0.27 ns that ``doc/plan.rst``
("Margin for the update") sets there for the kit update's cost. The ECO
level's first timing round on that database had been stopped in its
antenna routing (``runs/18_frozen_closure.rst``). Every slack rests on the
SRAMs' typical-only view and is an estimate.

Where the margin goes
---------------------

A probe of the frozen final database with sign-off's SPEF of
``full_repeat3`` (``report_checks`` in a scratch session, not a flow step)
read the worst paths from the decoder inputs:

* ``llr_out_ready`` enters on the east edge at x = 3,235 um and reaches the
  load enables of the 144 ``u_scale.llr_out_data`` registers, which sit
  around x = 2,050 to 2,230 um, 1.1 mm away: three repeaters about 280 um
  apart (1.2 ns with the input buffer and the ``nor2_8`` that sits among
  them), then ``inv_8``, ``nand2_8`` and ``inv_8`` beside the registers, and
  under them buffer trees that timing repair grew one move at a time, three
  levels of mixed sizes (``buf_16``, ``buf_12``, ``clkbuf_16`` clones,
  0.85 ns), ending in the ``a221o_1`` of each register's enable (0.57 ns).
  Slack +0.005 ns.
* ``est_data[13]``, ``[14]`` and ``[16]`` reach ``u_update.est_data_q``
  registers at x = 1,760 to 1,780 um, 1.46 mm from their pins, through nine
  repeaters (3.0 ns). Slack +0.179 ns.
* The clock side: the reference of the input delay is the register nearest
  the mean ``clk`` arrival (5.39 ns at ss_100C_1v60), and with sign-off's
  5% derate on launch and capture about 0.55 ns of the 4.67 ns inside the
  block goes to the tree.

Attempt 1: useful skew and repair against a raised input delay
--------------------------------------------------------------

``flow/eco.tcl`` has a setting ``ECO_EDGE_MARGIN`` (ns, commit
``8800314``): the round's useful skew and timing repair see the decoder
inputs' ``-max`` input delay of ``constraints/func.sdc`` raised by the
margin; every figure that the round reports is timed under the SDC as
written. A trial round on ``9_eco_repeat3`` with ``ECO_SKEW=1
ECO_CORNER_RC=1 ECO_EDGE_MARGIN=0.30`` (4 threads, ``build/margin_trial``,
not a make stage) delayed nine leaves with a ``clkbuf_2`` or
``clkdlybuf4s15_2`` (the others were left by the skew step's 0.25 ns
offset limit or its hold floor), and repair could do little more (112 endpoints under the raised
delay, worst -0.204 to -0.197 ns, 28 gates resized)::

    added 21, resized 19, rewired 27, nets 145, 0 DRC markers, 0 antenna nets
    after      func   setup 0.114  hold 0.019   (flow's nominal extraction)

Sign-off ``--only slack,electrical,clocks`` (``build/signoff/trial_margin``):
all pass, setup +0.090 ns, hold +0.029 ns. ``make kit-cost``: decoder
inputs +0.083 / -0.018 ns (cost 0.101 ns). But the skewed leaves took
``u_scale.llr_out_data[129]`` 0.321 ns after the mean ``clk`` arrival at
ss_100C_1v60 on sign-off's SPEF, past review case R7's 0.3 ns (``make
check-clocks`` on the flow's SPEF read +0.289 ns). Not taken.

Attempt 2: fanout trees of the select nets
------------------------------------------

``flow/eco_fanout.tcl`` (setting ``ECO_FANOUT_TREES``) finds, on the paths
from the decoder inputs that miss the raised input delay, the gate outputs
whose buffer trees reach at least 32 sinks, with the gate and every sink
inside a 300 um box (so no repeater of a long wire is taken). It takes each
tree's buffers out and hangs the sinks on one level of equal buffers, one
at the centre of each cluster of sinks (k-means on location), and keeps the
cluster count (6, 9 or 12), buffer (``buf_8``, ``buf_12``, ``buf_16``),
trunk buffer (none or ``buf_16``) and root size (the root's family and the
clock family, at its size or up) that give the sinks the best setup slack.

The first probe of this step, in a scratch session on the frozen final
database with the flow's nominal SPEF and the input delay raised by
0.30 ns, found two trees and took the paths from ``llr_out_ready`` from
-0.309 to -0.169 ns; ``repair_timing`` after it took them to +0.107 ns and
the ``est_*`` paths to +0.053 ns (raised delay). The step stopped twice in
the round before it ran: the ECO holds its placed cells ``LOCKED``, which
the first version read as fixed, so it found no tree; and the resizer's
``remove_buffers`` under the global router's incremental mode stopped with
``GRT-0703`` (no segment connects to the pin position). The step now runs
before ``global_route -start_incremental``; the nets that it changed are
touched afterwards so that the router takes them up, and estimated from
then on. Also met on the way: ``remove_buffers`` given a name that it does
not find takes every buffer of the design (18,043 in one probe), so the
step checks every name first; and ``find_timing_paths -from`` on several
ports at once stopped one probe session with a segmentation fault (one
port a call did not).

The round (``9_eco_margin``: ``ECO_CORNER_RC=1 ECO_EDGE_MARGIN=0.35
ECO_FANOUT_TREES=1``, 4 threads, 29 minutes;
``build/bassoon_nvt/reports/9_eco_margin_*``)::

    _31669_  32 buffers -> 6 clusters of buf_12, root inv_8 -> inv_12,    setup -0.340 -> +0.031 ns (raised delay)
    _31661_  29 buffers -> 9 clusters of buf_12, root inv_8 -> clkinv_16, setup -0.289 -> -0.031 ns (raised delay)
    repair: 56 endpoints under the raised delay, worst -0.199 -> -0.074 ns (u_scale.llr_in_ready), 44 resized, 8 buffers, 7 clones
    added 30, resized 29, rewired 280, removed 61, nets 966, in place 99.9%
    detailed routing 700 s, 0 DRC markers, 0 antenna nets

    stage      mode    setup_ns   hold_ns   slew
    before     func       0.151     0.036      0   (after the trees, each corner's RC)
    repaired   func       0.276     0.051      0
    after      func       0.248     0.019    190   (flow's nominal extraction)

The round ran first as a trial in a separate checkout
(``build/margin_trial2``) with the same scripts, settings, source database
and thread count as the make rule; its outputs were copied under the make
stage's names rather than run a second time. That a run of the rule gives
the same database rests on the router repeating a run exactly at a fixed
thread count, which was not checked for this round; a clean build runs
the rule itself. Sign-off ``--only
slack,electrical,clocks`` on it (``build/signoff/trial_margin2``)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    figures: setup_slack_ns=0.20975 hold_slack_ns=0.050506

``make kit-cost``::

    kit_cost: paths             installed    updated       cost
    kit_cost: decoder_inputs       +0.213     +0.100      0.113
    kit_cost: llr_inputs           +3.050     +2.877      0.173
    kit_cost: llr_outputs          +1.378     +1.337      0.041

So the paths from the decoder inputs now keep more than the update's cost
on them (the raised rules leave +0.100 ns), but not the 0.27 ns of
``doc/plan.rst``: 0.057 ns short. What limits it: the skid path from
``llr_out_ready`` to ``u_scale.llr_in_ready`` (``nor2_8``, ``buf_2``,
``nand2_1``, ``o21ai_1``, ``buf_2``, ``xor2_2``, ``a21oi_1``), where repair
stopped at -0.074 ns under the raised delay, and the 1.1 mm from the pin to
the registers. ``make check-clocks`` on it: R7 ``clk`` +0.266 ns at
ss_100C_1v60, pass. ``make final`` streams this round (``FROZEN_FINAL``,
commit ``b14fe8f``).

Sign-off of the frozen level
----------------------------

``make final`` at commit ``b14fe8f`` streams ``9_eco_margin``.
``signoff run signoff/bassoon_nvt.toml --record --out
build/signoff/full_margin -j 8`` on its final database (37 minutes)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    figures: ... power_mw=132.32 period_ns=13.333 setup_slack_ns=0.20975 hold_slack_ns=0.050506 ...
    SIGNOFF PASS bassoon_nvt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.210 ns at ss_100C_1v60 in ``func`` (``est_data[13]`` to
``u_update.est_data_q[13]``; +0.224 ns to ``u_scale.llr_out_data[43]``
from ``llr_out_ready``), +3.124 ns in ``shift``; hold +0.051 ns at
ff_n40C_1v95; port skew ``clk`` 0.280 ns and ``pclk`` 0.281 ns at
ss_100C_1v60; clock slew at register pins 135 ps at tt_025C_1v80; power
132.3 mW on the workload at tt_025C_1v80; static IR drop 0.381% on VDD and
0.397% on VSS; mutants 29 of 30 and 18 of 20 with the same survivors as
before; coverage 99.7% of lines and 98.1% of branches; gate-level bench 24
of 24. ``runs/signoff.csv`` holds its rows.

``make own-checks`` on the same database (``6_final.spef``)::

    scan_shift: PASS 8 chains, 4424 flip-flops
    reset_xcheck: PASS
    check_clocks: PASS
    check_utilization: PASS (16.6% of the core less macros and their halos)

with R7 ``clk`` +0.266 / +0.176 / +0.136 ns and ``pclk`` +0.272 / +0.160 /
+0.112 ns at ss / tt / ff, ``clk`` mean insertion 5.263 / 3.015 /
2.071 ns (skew 1.092 / 0.626 / 0.425 ns), ``pclk`` 1.357 / 0.810 /
0.573 ns (0.348 / 0.211 / 0.153 ns), S1 least margin +0.249 ns at
ff_n40C_1v95 and no clock pin over 0.5 ns (worst 0.459 ns at
ss_100C_1v60). The round left the clock tree as it was; the insertion
figures differ from ``runs/18_frozen_closure.rst`` by at most 0.001 ns.

``make kit-cost`` on the final database reads the trial's figures: decoder
inputs +0.213 / +0.100 ns (cost 0.113 ns), ``llr_in_*`` +3.050 /
+2.877 ns, ``llr_out_*`` +1.378 / +1.337 ns. The row ``kit-cost`` in
``signoff/pending`` stays, with this figure. The hand-off views of the
frozen level were built again from this database with sign-off's SPEF
(``make handoff-bassoon_nvt
HANDOFF_PARASITICS_bassoon_nvt=build/signoff/full_margin/parasitics``).

``signoff run signoff/bassoon_nvt.toml --release --out
build/signoff/release_frozen_margin -j 6`` from a clean clone of commit
``2443fb9`` (these records), with ``build`` linked to the same build folder
(42 minutes)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bassoon_nvt: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the same figures as ``full_margin``, whose rows in
``runs/signoff.csv`` ``record`` compared.

The ECO level's antenna routing
-------------------------------

``flow/eco.tcl`` (commit ``b86b4e4``) now stops an antenna round's detailed
routing after 14 iterations (no antenna round that converged went past
iteration 11), and every routing of a session that takes up such a round;
the nets that the router's DRC report names are cleared and routed again
in a new session, up to six sessions. The first timing round of the ECO
level (``9_eco_timing``, 10 threads, on the frozen final of ``3f3dddd``)
met it: its first antenna round left 4 markers after 14 iterations (31
minutes) on ``eco_slew_613_out``, ``eco_slew_1242_out``,
``eco_slew_1350_out`` and ``net21288``; the next session cleared them,
routed again, and left 3 shorts on met2 between ``eco_slew_613_out`` and
``eco_slew_1242_out`` at (1588.08-1588.22, 1959.35-1960.34) um, the
north-east corner of ``g_512x32[1].u_stats.u_macro`` (1588.38, 1960.40),
and one spacing marker to the macro (reports
``9_eco_timing_antenna_1_drc.rpt`` and ``9_eco_timing_route_drc.rpt``).
Clearing the wires does not help there, since the nets keep their
global-route guides through the corner; the cause is not fixed. The run
was stopped in its third session when the frozen level's final database
changed, so every ECO round runs again on the new one.

An earlier start of that round was lost when ``flow/eco.tcl`` was edited
while the round ran: after 32 minutes of routing the session stopped with
``wrong # args`` at the antenna loop, a line that the edit had moved in the
file. Flow scripts are not edited while a round runs;
trials of a changed script run from a separate checkout.
