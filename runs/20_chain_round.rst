Repeater chains on the decoder inputs (third margin round), and the capped main routing of the ECO rounds
=========================================================================================================

At the start of this record the frozen level signed off on the final
database of commit ``b14fe8f`` (``build/signoff/full_margin``,
``runs/19_edge_margin.rst``) and kept +0.213 ns of setup on the paths from
the decoder inputs (``make kit-cost``, the flow's nominal extraction), not
the 0.27 ns that ``doc/plan.rst`` ("Margin for the update") sets there. Two
rounds had aimed at it. The ECO level's kit round on that database had been
cut in its main detailed routing, which held one violation from iteration
21 to at least 53. Every slack rests on the SRAMs' typical-only view and is
an estimate.

Main routing of the ECO rounds
------------------------------

The cut kit round's routing log (``9_eco_route.log``) read::

    [INFO DRT-0199]   Number of violations = 1.
    Viol/Layer        met1
    Short                1

from iteration 21 on: the stubborn-tile iterations 21 to 46 took 3 to 13
minutes each, the others seconds. The logs of the routings that converged
had gone to iteration 26 at most (the ECO level's first repeater round,
which held one marker from iteration 7 to 25), the frozen level's to 19.
``flow/eco.tcl`` (commit ``343956b``) now stops a round's main routing after
28 iterations (``-droute_end_iter``), as it stopped the antenna rounds after
14, and takes up the markers left the same way: their nets are cleared and
routed again in a new session from the checkpoint, each such session
capped at 14 iterations, up to six. The frozen level's rounds, none of which
went past iteration 19, were not run again: their stamps were renewed for
the changed script, with ``make final`` then doing nothing.

``make eco-level`` then ran the kit round again (8 threads, log
``build/bassoon_nvt_eco/logs/9_eco.log``)::

    eco: route left markers on 2 nets after 28 iterations, 2 cleared
    eco: stuck route took 2298 s
    eco: routing again in a new session, attempt 2
    eco: detailed routing took 402 s
    eco: antenna round 1 took 1100 s
    eco: antenna round 2 took 344 s
    eco: 0 DRC markers, 1 antenna violations
    eco: after, func: setup -0.079 ns (tns -0.152), hold -0.007 ns (tns -0.007), 532 slew and 0 capacitance misses, ...

The two nets were ``net13113`` (a reset net of ``u_bridge``) and
``net18743``, one met1 short at (1589.00-1589.14, 1960.88-1961.02) um, 0.6 um
east and 0.5 um north of the north-east corner of
``g_512x32[1].u_stats.u_macro`` (905.28-1588.38 by 1543.86-1960.40 um,
read from the kit round's database in a scratch session). The three met2
shorts that stopped the timing round on the former frozen final database
(``runs/19_edge_margin.rst``) lay within 2 um of the same corner; what the
router meets there was not read further. The second session routed the two cleared nets clean; the kit round's
database is written, and its misses are the later rounds' work, as before.

The first timing round (``9_eco_timing``, 10 threads) on it then routed
and took its antenna rounds, and stopped at its last placement check::

    [WARNING DPL-0011] Padding check failed (1).
     _80803_
    [ERROR DPL-0033] detailed placement checks failed.

``_80803_`` is a ``conb_1`` tie cell, which keeps a free site on each side
(``set_placement_padding``), and the antenna diode ``ANTENNA_4379`` stood
against it. A scratch session found the same failure on the kit round's
database as written: the kit round's antenna rounds ran in the session that
took up its stuck routing, and that session, which skips the repair, had
never set the padding, so its own check passed. A second scratch session
placed one diode with ``repair_antennas`` at the same site with and
without the padding set, so the antenna repair does not keep it.
``flow/eco.tcl`` now sets the padding at the start of every session, and the
round's legalization step also frees the cells that the placement check
reports against the padding (``padding_failures``, which reads the check's
report; ``make eco-checks`` runs it on the round's report and on two bad
reports, which must fail) so that the legalizer moves them and their nets
are routed again. Not run yet: the timing round has to run again from the
kit round's database; a diode that a later antenna round puts against a tie
cell would still stop a round at the same check. The frozen level's rounds
were not run again for this change: their stamps were renewed, resting on
their databases having passed the same check with the padding set in the
sessions that wrote them (not checked again on each database here).

Sign-off of the frozen level at the records' commit: ``signoff run
signoff/bassoon_nvt.toml --release --out
build/signoff/release_frozen_chains -j 5`` from a clean clone of commit
``7028d0a`` with ``build`` linked to the same build folder, on the final
database of ``make final`` (streaming ``9_eco_margin``)::

    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=132.32 period_ns=13.333 setup_slack_ns=0.20975 hold_slack_ns=0.050506 ...
    SIGNOFF PASS bassoon_nvt: 30 passed; not applicable: frozen, rebuilt, levels, faults

The chains on the ``est_data`` paths
------------------------------------

A probe of the frozen final database with sign-off's SPEF of
``full_margin`` (``report_checks`` in a scratch session, not a flow step)
read the worst path from the decoder inputs::

    8.700   14.355 v input external delay
    0.284   14.734 v input110/X (sky130_fd_sc_hd__buf_16)
    0.353   15.247 v eco_slew_182/X (sky130_fd_sc_hd__buf_8)
    0.262   15.509 v wire19600/X (sky130_fd_sc_hd__buf_16)
    0.309   15.858 v eco_slew_324/X (sky130_fd_sc_hd__buf_12)
    0.302   16.204 v eco_slew_325/X (sky130_fd_sc_hd__buf_12)
    0.239   16.450 v eco_slew_326/X (sky130_fd_sc_hd__buf_8)    24 fF
    0.207   16.661 v eco_slew_327/X (sky130_fd_sc_hd__buf_8)     7 fF
    0.189   16.850 v eco_slew_134/X (sky130_fd_sc_hd__buf_8)     3 fF
    0.256   17.105 v place18452/X (sky130_fd_sc_hd__buf_4)     14 fF
    0.211   17.318 v place18451/X (sky130_fd_sc_hd__buf_12)     3 fF
            17.318   data arrival time
             0.210   slack (MET)

``est_data[13]`` to ``u_update.est_data_q[13]``: nine buffers that the
slew repair, placement and the electrical rounds added one at a time, the
last five side by side with 3 to 24 fF between them, 3.0 ns in all for
1.46 mm. The next path, from ``llr_out_ready`` to
``u_scale.llr_out_data[43]``, runs through the input buffer, a ``nor2_8``
(0.33 ns, 0.29 ns slew), three buffers with side branches, a ``nor2_8``, the
``clkinv_16`` root of the rebuilt select tree and a ``buf_12`` of it, an
``a21oi_1`` and the ``a221o_1`` of the register's load enable (0.52 ns),
+0.224 ns.

``flow/eco_chains.tcl`` is a round step (``ECO_STEP``, hooked into
``flow/eco.tcl`` at commit ``343956b`` before the incremental global
route): on the worst paths from the decoder inputs under the raised input
delay it takes each run of two or more buffers in which every buffer
drives one sink, removes them, and tries one to six repeaters of
``buf_8``, ``buf_12`` or ``buf_16`` at equal steps along the way from the
run's driver to its sink, keeping the set that gives the sink the best
setup slack. The trial round ran from commit ``343956b`` with the step,
``ECO_CORNER_RC=1 ECO_EDGE_MARGIN=0.45`` and 4 threads on
``9_eco_margin``, into ``build/chains_trial`` (not a make stage; the
Makefile rule ``make eco-chains`` has the same settings).

First trial: the step timed its candidates on the nets as the resizer left
them. One repeater came out best for every chain, and each repeater more
cost about 0.2 ns: the nets that ``remove_buffers`` joins and
``insert_buffer`` makes had kept their old wires or none. The trial was
stopped in its repair. The step now estimates every net from placement
before each reading (``chain_slack``); the caller loads the extraction
again after the step.

Second trial (``build/chains_trial/9_eco_chains.log``)::

    eco: decoder input delay 8.7 ns raised to 9.150 ns for the repair
    eco_chains: u_update.est_data_q\[13\]$_DFF_P_/D, 1 of buf_12: 1.874 ns
    eco_chains: u_update.est_data_q\[13\]$_DFF_P_/D, 3 of buf_12: 1.453 ns
    eco_chains: u_update.est_data_q\[13\]$_DFF_P_/D, 6 of buf_12: 0.799 ns
    eco_chains: u_update.est_data_q\[13\]$_DFF_P_/D rebuilt, 9 buffers -> 1 of sky130_fd_sc_hd__buf_12, setup 0.083 -> 1.874 ns
    eco_chains: u_update.est_data_q\[16\]$_DFF_P_/D rebuilt, 8 buffers -> 1 of sky130_fd_sc_hd__buf_12, setup 0.217 -> 1.821 ns
    eco_chains: u_update.est_data_q\[14\]$_DFF_P_/D rebuilt, 8 buffers -> 1 of sky130_fd_sc_hd__buf_12, setup 0.268 -> 1.836 ns
    eco_chains: _57341_/A rebuilt, 2 buffers -> 1 of sky130_fd_sc_hd__buf_8, setup -0.021 -> 0.187 ns
    eco: step eco_chains.tcl took 1060 s
    eco: repaired, func: setup 0.275 ns (tns 0.000), hold 0.051 ns (tns 0.000), ...
    eco: 17 cells added, 19 resized, 0 moved, 75 rewired, 27 removed, 325 nets changed, 99.9% of the placed cells at their frozen locations
    eco: 0 DRC markers, 0 antenna violations
    eco: after, func: setup 0.250 ns (tns 0.000), hold 0.019 ns (tns 0.000), 209 slew and 0 capacitance misses, ...

The step's figures are on wires estimated from placement, under the
raised delay: the old ``est_data[13]`` chain read +0.083 ns there and
-0.235 ns on the extraction, so the estimate is optimistic on these routes
by about 0.3 ns. On the estimate one repeater at the middle of 1.46 mm is
best, since the straight 730 um halves add less than a buffer each. After
the step the worst path under the raised delay was the ``llr_out_ready``
path again, and the repair left it where the edge-margin round had
(+0.275 ns against +0.276 ns, as written, on estimates).

``make kit-cost ODB=build/chains_trial/9_eco_chains.odb``::

    kit_cost: paths             installed    updated       cost
    kit_cost: decoder_inputs       +0.215     +0.134      0.081
    kit_cost: llr_inputs           +3.050     +2.877      0.173
    kit_cost: llr_outputs          +1.378     +1.337      0.041

``signoff run signoff/bassoon_nvt.toml -D final=9_eco_chains -D
build=build/chains_trial --only slack,electrical,clocks --out
build/signoff/trial_chains -j 4``::

    FAIL  electrical   17 of 19 items passed, 229 s
            fail slew/func/ss_100C_1v60: 15 pins over; worst ANTENNA_4963/DIODE 0.65 ns (at most 0.5), u_update.est_data_q[13]$_DFF_P_/D 0.6499 ns (at most 0.5)
            fail slew/shift/ss_100C_1v60: 15 pins over; ...
    PASS  slack        45 of 45 items passed, 230 s
    PASS  clocks       16 of 16 items passed, 359 s
    figures: period_ns=13.333 setup_slack_ns=0.24169 hold_slack_ns=0.050506

The worst setup paths at ss_100C_1v60 in that run are all from
``llr_out_ready``: +0.242 ns to ``u_scale.llr_in_ready``, +0.258 ns to
``u_scale.llr_out_data[43]``, +0.259 ns to ``[53]``. The ``est_data`` paths
left the list, but their routed halves of 730 um (with the diodes of the
antenna rounds) take their pins past the 0.5 ns slew limit: the choice was
made on a placement estimate that ignores the route and its detour.

Result: not taken. The decoder inputs keep +0.215 ns on the flow's
extraction, 0.002 ns more than the final database, limited now by the
``llr_out_ready`` paths, which the step does not touch, and the round
breaks the slew limit. ``make final`` keeps streaming ``9_eco_margin``.

Where the margin stands
-----------------------

Three rounds have aimed at the 0.27 ns margin on the decoder inputs: useful
skew with repair against a 0.30 ns raise (+0.083 ns, R7 broken), the
fanout trees with repair against a 0.35 ns raise (+0.213 ns, taken), and
these repeater chains with repair against a 0.45 ns raise (+0.215 ns,
15 slew pins over). The best taken figure stays +0.213 ns on the flow's
extraction (+0.210 ns at sign-off), where the update costs 0.113 ns and
leaves +0.100 ns. What limits it: the 1.1 mm from the ``llr_out_ready``
pin to the ``u_scale`` registers (1.7 ns to the select tree's root), the
``a221o_1`` load-enable gate of each ``llr_out_data`` register (0.52 ns),
the skid path to ``u_scale.llr_in_ready``, and 0.55 ns of sign-off's 5%
derate on the 5.4 ns ``clk`` tree. The row ``kit-cost`` of
``signoff/pending`` keeps it.

Not done here: moving the ``llr_out_ready`` capture logic toward its pin
(the registers' loads sit with them), sizing the ``a221o`` enable gates on
the extracted wires, and a repeater choice that holds the slew limit on
the routed wire. None of them was run.
