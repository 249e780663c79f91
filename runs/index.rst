Runs
====

Each row is a flow run that decided something, with the record that
explains it. Slack is the worst at ss_100C_1v60 for setup and at
ff_n40C_1v95 for hold, in the ``func`` mode unless stated; figures rest on
the SRAMs' typical-only view derated by two and are estimates. Overflow is
from the global route estimate, and area is the placed cell and macro area
over the core.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 10 10 10 10 8 14

   * - run
     - TAPS
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - utilization
   * - ``01_synthesis_size``
     - 1 to 3
     - synthesis
     -
     -
     -
     -
     -
     -
   * - ``02_first_placement`` (a)
     - 2
     - global placement
     - +0.309; shift -10.165
     - 0; shift -8,246
     - +0.070
     - not read
     - not run
     - 49%
   * - ``02_first_placement`` (b)
     - 1
     - detailed placement
     - +0.065; shift +4.704
     - 0; shift 0
     - +0.079
     - 0
     - not run
     - 49%
   * - ``03_clock_tree_trial``
     - 1
     - clock tree (trial)
     - +0.013
     - 0
     - +0.016
     - not converged
     - not run
     - 50%
   * - ``04_own_checks``
     - 1
     - own checks (trial databases)
     -
     -
     -
     -
     -
     - 16.0% of the free core
   * - ``05_first_route``
     - 1
     - clock tree
     - -0.008
     - -0.009
     - -0.073
     -
     -
     - 50%
   * - ``05_first_route``
     - 1
     - global route
     - +0.026
     - 0
     - -0.091
     - 0
     -
     - 50%
   * - ``05_first_route``
     - 1
     - detailed route, extracted
     - -0.359
     - -0.542
     - -0.017
     -
     - 0 markers, 14 antenna nets
     - 50%
   * - ``06_first_signoff``
     - 1
     - sign-off of the detailed route
     - -0.349
     - -0.815
     - -0.009
     -
     - clean (kit deck), 14 antenna nets
     - 50%
   * - ``07_closure_pass``
     - 1
     - detailed placement
     - +0.137; shift +4.402
     - 0; shift 0
     - +0.064
     -
     - not run
     - 49%
   * - ``07_closure_pass``
     - 1
     - clock tree
     - -0.162
     - -7.594
     - -0.050
     -
     -
     - 50%
   * - ``07_closure_pass``
     - 1
     - global route (fourth run)
     - -0.327
     - -21.937
     - -0.147
     - 0
     -
     - 50%
   * - ``07_closure_pass``
     - 1
     - detailed route, extracted
     - -0.118
     - -0.942
     - -0.193
     -
     - 0 markers, 11 antenna nets
     - 50%
   * - ``08_routed_eco``
     - 1
     - routed ECO, extracted per corner (before)
     - -0.162
     - -2.734
     - -0.262
     -
     - 0 markers, 11 antenna nets
     - 50%
   * - ``08_routed_eco``
     - 1
     - routed ECO, flow extraction (after)
     - +0.032
     - 0
     - +0.009
     -
     - 0 markers, 0 antenna nets
     - 51%
   * - ``09_kit_update_eco``
     - 1
     - kit-update ECO, swapped, extracted per corner (before)
     - -0.061
     - -0.462
     - +0.017
     -
     - 0 markers, 0 antenna nets
     - 51%
   * - ``09_kit_update_eco``
     - 1
     - kit-update ECO, sign-off in parts
     - +0.013
     - 0
     - +0.039
     -
     - DRC not run, 0 antenna nets
     - 51%
   * - ``10_electrical_round``
     - 1
     - second ECO round, stopped in the antenna repair after detailed routing
     - 0.000 (before routing)
     - 0
     - +0.050 (before routing)
     -
     - 0 markers after detailed routing, 78 antenna nets unrepaired
     - 51%
   * - ``11_pclk_round``
     - 1
     - second ECO round (far ``pclk`` splits), final and sign-off
     - -0.003
     - -0.003
     - +0.050
     -
     - 0 markers, 0 antenna nets
     - 51%
   * - ``12_electrical_round`` (a)
     - 1
     - electrical ECO round on the ``pclk`` round, flow extraction (after); not streamed
     - -0.839
     - -23.396
     - +0.010
     -
     - 0 markers, 0 antenna nets
     - 51%
   * - ``12_electrical_round`` (b)
     - 1
     - timing ECO round on the ``pclk`` round, final and sign-off
     - +0.004
     - 0
     - +0.050
     -
     - 0 markers, 0 antenna nets
     - 51%
   * - ``13_kit_update_rebuild``
     - 1
     - kit-update ECO on the new frozen database, final and sign-off
     - +0.013
     - 0
     - +0.040
     -
     - 0 markers, 0 antenna nets
     - 51%
   * - ``14_electrical_rounds`` (a)
     - 1
     - electrical ECO round on the timing round, margins 0 (``m0``), sign-off trial
     - +0.018
     - 0
     - +0.008
     -
     - 0 markers, 0 antenna nets
     - 51%
   * - ``14_electrical_rounds`` (b)
     - 1
     - the same round with margins 20% / 10% (``m20``), flow extraction; not streamed
     - +0.023
     - 0
     - -0.006
     -
     - 0 markers, 0 antenna nets
     - 51%
   * - ``14_electrical_rounds`` (c)
     - 1
     - second electrical round with repeaters, final and sign-off
     - +0.009
     - 0
     - +0.050
     -
     - 0 markers, 0 antenna nets
     - 51%
   * - ``14_electrical_rounds`` (d)
     - 1
     - kit-update ECO with the electrical steps on the new frozen database, final and sign-off
     - -0.285
     - -1.102
     - +0.049
     -
     - 0 markers, 0 antenna nets
     - 51%
   * - ``15_eco_timing_rounds`` (a)
     - 1
     - first timing round on the ECO level's kit round (``9_eco_timing``), sign-off trial
     - -0.009
     - -0.031
     - +0.049
     - 0
     - 0 markers, 0 antenna nets
     - 51%
   * - ``15_eco_timing_rounds`` (b)
     - 1
     - electrical round with repeater chains round the macros on the kit round (``ECO_SLEW_DETOUR``), stopped in detailed routing; not streamed
     - +0.011 (estimate)
     - 0
     - +0.051 (estimate)
     - 437
     - 450 violations after 14 iterations
     - 51%
   * - ``15_eco_timing_rounds`` (c)
     - 1
     - second timing round (``9_eco_setup``), ECO level final and sign-off
     - -0.012
     - -0.052
     - +0.051
     - 0
     - 0 markers, 0 antenna nets
     - 51%
   * - ``16_eco_sizing_round``
     - 1
     - sizing round (``9_eco_sizing``) on the second timing round, ECO level final and sign-off
     - +0.068
     - 0
     - +0.051
     - 0
     - 0 markers, 0 antenna nets
     - 51%
   * - ``17_eco_repeat_rounds`` (a)
     - 1
     - first repeater round on the ECO level (``9_eco_repeat``, clock nets too), sign-off trial: 71 slew pins
     - +0.053
     - 0
     - -0.030
     - 0
     - 0 markers, 0 antenna nets
     - 51%
   * - ``17_eco_repeat_rounds`` (b)
     - 1
     - the same without clock nets (by hand, not a stage), sign-off trial: 83 slew pins
     - +0.058
     - 0
     - +0.051
     - 0
     - 0 markers, 0 antenna nets
     - 51%
   * - ``17_eco_repeat_rounds`` (c)
     - 1
     - second to fourth repeater rounds (``9_eco_repeat2`` to ``9_eco_repeat4``), sign-off trials: 56, 25 and 2 slew pins
     - +0.053 / +0.053 / +0.054
     - 0
     - +0.051
     - 0
     - 0 markers, 0 antenna nets
     - 51%
   * - ``17_eco_repeat_rounds`` (d)
     - 1
     - repeater round on the frozen level's final ECO round (``make eco-repeat``), not streamed; sign-off trial: 30 slew pins
     - +0.005
     - 0
     - +0.048
     - 0
     - 0 markers, 0 antenna nets
     - 51%
   * - ``17_eco_repeat_rounds`` (e)
     - 1
     - fifth repeater round (``9_eco_repeat5``), ECO level final and sign-off: ``SIGNOFF PASS``
     - +0.054
     - 0
     - +0.051
     - 0
     - 0 markers, 0 antenna nets
     - 51%
   * - ``17_eco_repeat_rounds`` (f)
     - 1
     - second repeater round on the frozen level (``make eco-repeat``, ``9_eco_repeat2``), not streamed; sign-off trial: 1 slew pin
     - +0.005
     - 0
     - +0.051
     - 0
     - 0 markers, 0 antenna nets
     - 51%
   * - ``18_frozen_closure`` (a)
     - 1
     - third repeater round on the frozen level (``9_eco_repeat3``); sign-off trial: no slew pin
     - +0.005
     - 0
     - +0.051
     - 0
     - 0 markers, 0 antenna nets
     - 51%
   * - ``18_frozen_closure`` (b)
     - 1
     - frozen level final (``make final`` streams ``9_eco_repeat3``, commit ``3f3dddd``), sign-off ``full_repeat3``: ``SIGNOFF PASS``
     - +0.005
     - 0
     - +0.051
     - 0
     - 0 markers, 0 antenna nets
     - 51%
   * - ``18_frozen_closure`` (c)
     - 1
     - hoist round trial on the ECO level's final database of ``e4dd099`` (not a make stage); sign-off trial: slack, electrical, clocks pass; R7 ``clk`` +0.263 ns
     - +0.056
     - 0
     - +0.051
     - 0
     - 0 markers, 0 antenna nets
     - 51%
   * - ``18_frozen_closure`` (d)
     - 1
     - frozen level final, ``signoff run --release`` from a clean clone of ``b3a3fec`` (``release_frozen_repeat3``): ``SIGNOFF PASS``, 30 passed
     - +0.005
     - 0
     - +0.051
     - 0
     - 0 markers, 0 antenna nets
     - 51%
   * - ``19_edge_margin`` (a)
     - 1
     - edge-margin trial with useful skew (``ECO_SKEW``, raise 0.30 ns) on ``9_eco_repeat3``, not a make stage; sign-off trial: slack, electrical, clocks pass; R7 ``clk`` 0.321 ns at sign-off, not taken
     - +0.090
     - 0
     - +0.029
     - 0
     - 0 markers, 0 antenna nets
     - 51%
   * - ``19_edge_margin`` (b)
     - 1
     - edge-margin round ``9_eco_margin`` (fanout trees, raise 0.35 ns) on ``9_eco_repeat3``; sign-off trial: slack, electrical, clocks pass; ``make kit-cost`` decoder inputs +0.213 ns
     - +0.210
     - 0
     - +0.051
     - 0
     - 0 markers, 0 antenna nets
     - 51%
   * - ``19_edge_margin`` (c)
     - 1
     - frozen level final (``make final`` streams ``9_eco_margin``, commit ``b14fe8f``), sign-off ``full_margin``: ``SIGNOFF PASS``
     - +0.210
     - 0
     - +0.051
     - 0
     - 0 markers, 0 antenna nets
     - 51%
   * - ``19_edge_margin`` (d)
     - 1
     - frozen level final, ``signoff run --release`` from a clean clone of ``2443fb9`` (``release_frozen_margin``): ``SIGNOFF PASS``, 30 passed
     - +0.210
     - 0
     - +0.051
     - 0
     - 0 markers, 0 antenna nets
     - 51%
   * - ``20_chain_round`` (a)
     - 1
     - ECO level kit round ``9_eco`` on the frozen final of ``b14fe8f``, main routing capped at 28 iterations (2 nets cleared, routed clean in the next session); flow's nominal extraction
     - -0.079
     - -0.152
     - -0.007
     - 0
     - 0 markers, 1 antenna net
     - 51%
   * - ``20_chain_round`` (b)
     - 1
     - repeater-chain trial ``9_eco_chains`` (``flow/eco_chains.tcl``, raise 0.45 ns) on ``9_eco_margin``; sign-off trial: slack and clocks pass, electrical fails (15 slew pins at ss_100C_1v60); ``make kit-cost`` decoder inputs +0.215 ns; not taken
     - +0.242
     - 0
     - +0.051
     - 0
     - 0 markers, 0 antenna nets
     - 51%
   * - ``20_chain_round`` (c)
     - 1
     - frozen level final, ``signoff run --release`` from a clean clone of ``7028d0a`` (``release_frozen_chains``): ``SIGNOFF PASS``, 30 passed
     - +0.210
     - 0
     - +0.051
     - 0
     - 0 markers, 0 antenna nets
     - 51%
   * - ``21_reset_mends`` (a)
     - 1
     - new layout of the mended RTL, ``make route`` at ``ba48d87`` (macro top edges 0.8 um above the gcell grid): stopped at global routing (its stage logs were overwritten by (b))
     - not kept
     - not kept
     - not kept
     - 117
     - not run
     - 50%
   * - ``21_reset_mends`` (b)
     - 1
     - new layout of the mended RTL, ``make route`` at ``19e88b3`` (macro top edges 0.3 um above the gcell grid); global route 17 extra iterations
     - +0.415
     - 0
     - -0.110
     - 0
     - 0 markers, 10 antenna nets
     - 50%
   * - ``21_reset_mends`` (c)
     - 1
     - ECO round ``9_eco`` on the route (``make final`` at ``719ffe8``), flow's extraction
     - +0.381
     - 0
     - +0.022
     - not read
     - 0 markers, 1 antenna net
     - 50%
   * - ``21_reset_mends`` (d)
     - 1
     - ECO round ``9_eco_clock`` (four ``pclk`` splits moved)
     - +0.383
     - 0
     - +0.022
     - not read
     - 0 markers, 0 antenna nets
     - 50%
   * - ``21_reset_mends`` (e)
     - 1
     - ECO round ``9_eco_timing``; 609 slew misses left for the electrical rounds
     - +0.384
     - 0
     - +0.022
     - not read
     - 0 markers, 0 antenna nets
     - 50%
   * - ``21_reset_mends`` (f)
     - 1
     - ECO round ``9_eco_electrical``; 289 slew misses left for the slew and repeater rounds
     - -0.021
     - -0.069
     - -0.016
     - not read
     - 0 markers, 0 antenna nets
     - 50%
   * - ``21_reset_mends`` (g)
     - 1
     - ECO rounds ``9_eco_slew`` to ``9_eco_repeat3`` and ``9_eco_margin``; 4 slew misses and 15 clock pins over 150 ps left
     - +0.127
     - 0
     - +0.054
     - not read
     - 0 markers, 0 antenna nets
     - 50%
   * - ``21_reset_mends`` (h)
     - 1
     - ``9_eco_clock_tree`` at ``c3f79f0``; sign-off ``full_new`` failed: one net without wire, 2 slew pins
     - +0.067
     - 0
     - +0.054
     - not read
     - 0 markers, 0 antenna nets
     - 51%
   * - ``21_reset_mends`` (i)
     - 1
     - ``9_eco_clock_tree`` at ``140eb96``, final; sign-off ``full_final`` SIGNOFF PASS; own check R7 miss (+0.351 ns)
     - +0.067
     - 0
     - +0.054
     - not read
     - 0 markers, 0 antenna nets
     - 51%
