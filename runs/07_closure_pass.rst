Closure pass
============

This pass rebuilt the block from synthesis with the fixes that the first
sign-off (``06_first_signoff``) called for: a register stage in the APB
memory read-back, the outline fixed at the frozen die, met4 straps at twice
the pitch, clock drivers sized for the sink slew, and the SRAM clock chains
stepped again on global-route parasitics. Figures are from the flow of
commit ``36debf0`` and rest on the SRAMs' typical-only view, so every slack
is an estimate.

Read-back stage
---------------

The setup miss of the first sign-off was a 12.0 ns data path from
``g_capture_512x32[0].stats_word`` across the die, through the word
selection and the register read-back mux, into ``u_regs.cmd_rdata``, with
1.05 ns of clock skew against it::

    5.850 ^ u_regs.g_capture_512x32[0].stats_word[7]$_DFF_P_/CLK
    17.831 v u_regs.cmd_rdata[7]$_DFF_P_/D
    -0.349   slack (VIOLATED)

``memory_word`` now registers the selected word a cycle after capture, and
``cmd_rdata`` takes it or the register word a cycle later (recorded in
``doc/plan.rst``, "RTL freeze"). The bench passed 16 of 16 runs with
``bench_symbol_cycles`` at 950, coverage 99.7% of lines and 98.1% of
branches, mutants 93.3% and control mutants 90.0% with the same survivors,
and the four-state reset check passed. Synthesis gave 44,031 logic cells.

Outline, grid and placement
---------------------------

The die is now taken from the settings (3,236.32 by 2,030.08 um), and the
met4 straps are at 54.28 um (derivation in ``doc/plan.rst``). Placement
met setup by +0.137 ns at ss_100C_1v60 with ideal clocks (+0.065 ns in
``02_first_placement``), hold by +0.064 ns at ff_n40C_1v95, and shift by
+4.402 ns; ``check_floorplan`` passed on the placed database, and failed as
it should on a copy with a die 10 um narrower.

Clock tree
----------

The tree's drivers and clock gates are sized before and after the leaf
balance for 0.18 ns at register clock pins at ss_100C_1v60 with placement
parasitics (sign-off's 150 ps at tt_025C_1v80 is about 0.22 ns there). The
first pass left 87 leaf nets over 150 ps at tt, 83 of them driven by the
``clkbuf_4`` at the bottom of a leaf's delay chain::

    clock_drivers: tree, round 1, 1 clock buffers upsized, 24 nets split
    clock_drivers: chains, round 1, 180 clock buffers upsized, 0 nets split
    clock_drivers: chains, round 2, 27 clock buffers upsized, 0 nets split

Splitting the upper nets made the latest leaf later, and since every leaf
is balanced to the latest, the tree got deeper:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``clk`` at ss_100C_1v60, placement parasitics
     - first pass
     - this pass
     - change
   * - latest leaf after the tree builder
     - 5.208 ns
     - 5.529 ns
     - +0.321 ns
   * - registers after the touch-up
     - 5.009 to 5.405 ns
     - 5.327 to 5.738 ns
     -
   * - mean arrival
     - 5.216 ns
     - 5.522 ns
     - +0.306 ns
   * - delay cells
     - 1,131
     - 1,287
     - +156

The tree stage ended at -0.200 ns of setup and -0.050 ns of hold in
``func``, on the decoder's ``llr_out_ready`` into the output register
enables, ahead of the global-route repair.

Global route
------------

Three runs of the stage were made. The first capped wire length at 360 um
in ``repair_design``, the length at which a met2 wire reaches the antenna
ratio on the smallest gate input. After 14 minutes it had repaired none of
61,276 nets (``RSZ-0065 max wire length less than 3160u increases wire
delays``) and was stopped. The second stepped the SRAM chains on routed
parasitics and then repaired hold, which stopped::

    [ERROR EST-0104] inconsistent parasitics state
    Error: route_global.tcl, 154 EST-0104

The resizer stops so whenever cells were added outside it in the session,
by the chain steps or by the antenna repair, whether or not the SDC was
read again. The third run repaired both modes first, stepped the chains
and then repaired antennas, whose incremental route after 3,031 diodes
stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: route_global.tcl, 157 GRT-0232

The fourth run lets the antenna repair leave congestion for the detailed
router (``repair_antennas -allow_congestion``) and completed.

The global route had no overflow (26.4% of met1, 14.7% of met2, 14.0% of
met3, 5.2% of met4; 4.33 m of wire against 4.25 m before). Repair took
setup from -0.349 to -0.329 ns and hold from -0.263 to -0.047 ns. Every
chained SRAM port then trails its capture registers by 0.318 to 0.457 ns
beyond their hold time on global-route parasitics (target 0.30 ns), which
left hold at -0.084 ns. Antenna repair found 1,397 violations and inserted
859 jumpers and 3,031 diodes in its first round (4,785 in the first pass),
and 240 more diodes in later rounds, leaving 18 violations. At the end of
the stage::

    timing: 7_grt func setup -0.327 ns (tns -21.937) at ss_100C_1v60, hold -0.299 ns at ss_100C_1v60, -0.147 ns at ff_n40C_1v95, utilization 50%
    timing: 7_grt shift setup 3.659 ns (tns 0.000) at ss_100C_1v60, hold -0.299 ns at ss_100C_1v60, -0.147 ns at ff_n40C_1v95, utilization 50%

with 1,386 slew and 7 capacitance violations, which the diodes cost after
the last repair. The worst setup paths run from the decoder's
``llr_out_ready`` into the LLR output registers. Their input budget counts
from the mean clock arrival, 5.599 ns, but the output registers' clock
arrives at 4.856 ns on global-route parasitics, 0.74 ns early, so the tree
costs these paths as much as their negative slack and more::

    5.599    5.599   clock network delay (propagated)
    8.700   14.299 v input external delay
    17.644   data arrival time
    4.856   18.189   clock network delay (propagated)
    -0.327   slack (VIOLATED)

The leaves were balanced on placement parasitics, and these registers'
leaves came out faster once routed.

Detailed route
--------------

The first detailed route took 37 minutes (56 before) and ended with no DRC
marker and 3.59 m of wire. ``check_antennas`` then found 295 nets over the
ratio (159 before); one round of repair added 459 diodes and 4 jumpers, and
the route after it left 11 nets over the ratio (14 before). The stage took
61 minutes in all (84 before)::

    route_detail: 0 DRC markers, 11 antenna violations
    timing: 8_drt func setup -0.118 ns (tns -0.942) at ss_100C_1v60, hold -0.362 ns at ss_100C_1v60, -0.193 ns at ff_n40C_1v95, utilization 50%
    timing: 8_drt shift setup 3.620 ns (tns 0.000) at ss_100C_1v60, hold -0.362 ns at ss_100C_1v60, -0.193 ns at ff_n40C_1v95, utilization 50%

Setup misses only on the decoder's ``llr_out_ready`` into the LLR output
registers (-0.118 ns, 7 endpoints). The read-back into ``cmd_rdata`` is no
longer among the worst paths. Hold misses are at the SRAM inputs: the macro
clocks now come later (the capture rule's lead) and no hold repair has run
since the chains were stepped::

    u_update.s7_var[6]$_DFF_P_ -> g_512x32[2].u_stats.u_macro   -0.193 slack (VIOLATED)
    u_update.pair_count[6]$_DFFE_PN0P_ -> g_512x32[1].u_stats.u_macro   -0.162 slack (VIOLATED)

The 2,249 slew and 4 capacitance violations of the stage report are the
diodes' load, since no slew repair has run after the antenna repair.

Own checks on the routed database
---------------------------------

Run on ``8_drt.odb`` with ``8_drt.spef``, which hold the same cells and
wires as the final database (the final stage now renames nothing):

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - check
     - result
     - figures
   * - ``scan-shift``
     - pass
     - 8 chains, 4,424 flip-flops
   * - ``check-utilization``
     - pass
     - 16.1% of the core less macros (ceiling 70%)
   * - ``check-clocks``, S1
     - pass
     - every chained port trails its capture registers beyond their hold time at every corner; least margin +0.144 ns at ff_n40C_1v95 on S0 port 0 (-0.319 ns at ss before)
   * - ``check-clocks``, R7
     - pass
     - ``clk`` port registers within +0.278 ns of the mean at ss_100C_1v60, ``pclk`` within -0.158 ns
   * - ``check-clocks``, clock pins over 0.5 ns
     - fail
     - 54 ``clk`` and 6 ``pclk`` pins at ss_100C_1v60 in each mode (218 before), worst 0.641 ns on an antenna diode and 0.714 ns on ``clock_split_44/A``; none at tt or ff

Clock insertion delay and skew at the registers, per domain and corner, as
``check-clocks`` measures them on extracted wires:

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 16 16

   * - clock
     - corner
     - min (ns)
     - mean (ns)
     - max (ns)
     - skew (ns)
   * - ``clk``
     - ss_100C_1v60
     - 4.984
     - 5.253
     - 6.087
     - 1.103
   * - ``clk``
     - tt_025C_1v80
     - 2.847
     - 3.010
     - 3.525
     - 0.679
   * - ``clk``
     - ff_n40C_1v95
     - 1.949
     - 2.067
     - 2.424
     - 0.475
   * - ``pclk``
     - ss_100C_1v60
     - 1.279
     - 1.438
     - 2.180
     - 0.901
   * - ``pclk``
     - tt_025C_1v80
     - 0.758
     - 0.855
     - 1.282
     - 0.523
   * - ``pclk``
     - ff_n40C_1v95
     - 0.530
     - 0.602
     - 0.891
     - 0.360

The first pass's sign-off measured the mean ``clk`` arrival at 5.099,
2.851 and 1.891 ns and the ``pclk`` arrival at 1.389, 0.788 and 0.528 ns
(ss, tt, ff), so the tree of this pass is about 0.15 ns deeper. The
insertion delay was not reduced: the leaf balance still brings every leaf
to the latest.

Sign-off
--------

``signoff run signoff/bassoon_nvt.toml`` ran on the final database in two
parts, each with its own output folder: every check but the decks and the
function checks (``--only`` lock, design, gatesim, size, equiv, rtl,
structure, crossings, frozen, placement, macros, grid, routing, antenna,
power, ir, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, rebuilt, levels, goals, faults; into
``build/signoff/pass2``, 8 minutes), and DRC and LVS (``--only drc,lvs``,
into ``build/signoff/pass2_decks``). Bench, coverage and mutants ran on the
same RTL before the flow (see "Read-back stage") and again in CI. The first
part read the pending list and ended::

    SIGNOFF FAIL bassoon_nvt (not signed off): 19 passed; failed: goals; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults; not run: bench, coverage, mutants, drc, lvs, record

The second part passed both decks (DRC 3 of 3 in 35 minutes, LVS 11 of
11 in 18 minutes). ``goals`` failed only because the bench was left out of the first part, so no
``bench_symbol_cycles`` was measured (the bench measures 950); its other
goal, ``die_area_um2``, passed at 6,569,989 um2.

.. list-table::
   :header-rows: 1
   :widths: 18 12 35 35

   * - check
     - result
     - this pass
     - first pass (``06_first_signoff``)
   * - slack, setup at ss
     - open
     - -0.162 ns, 63 endpoints, ``llr_out_ready`` into the LLR output registers
     - -0.349 ns, 5 endpoints, APB read-back
   * - slack, hold
     - open
     - -0.262 ns at ss, -0.154 ns at ff, SRAM data and address inputs (13 to 29 endpoints)
     - -0.009 ns at ff, 2 endpoints
   * - shift setup at ss
     - pass
     - +3.370 ns
     - +3.853 ns
   * - clocks, register clock-pin slew at tt
     - pass
     - 129 ps
     - 1,548 ps, 901 pins over
   * - clocks, port registers
     - open
     - ``clk`` passes; ``pclk`` 0.757 ns from the mean against 0.6, 12 of 78
     - 0.328 ns (``clk``), 0.043 ns (``pclk``)
   * - electrical, slew at ss
     - open
     - 2,559 pins, worst 4.037 ns
     - 2,988 pins, worst 2.484 ns
   * - electrical, capacitance
     - open
     - 4 pins, ``g_512x32[1].u_stats.u_macro/dout0[10]`` 125 fF
     - 2 pins, ``dout0[19]`` of the same macro 177 fF
   * - antenna
     - open
     - 11 nets, worst ratio 830
     - 14 nets, worst 680
   * - power at tt
     - pass
     - 131.8 mW (clock 16.3 mW)
     - 130.7 mW
   * - IR drop
     - pass
     - 0.379% VDD, 0.395% VSS
     - 0.365%, 0.376%
   * - drc, lvs
     - pass
     - clean with the kit's decks
     - clean
   * - gatesim, equiv, rtl, structure, crossings, grid, routing, macros, placement, parasitics
     - pass
     - 24 of 24 gate-level runs
     -

The wider met4 pitch cost 0.014 and 0.019 points of IR drop, as derived.
The ``pclk`` port-register miss is new: splitting a ``pclk`` net in the
clock-driver sizing put ``u_bridge.prdata`` behind ``clock_split_44``,
whose input slew is 0.714 ns at ss. ``check-clocks`` counted 44 ``pclk``
port registers where sign-off counts 78, so the own R7 check missed it; its
list of port registers must follow sign-off's.

The capacitance miss on ``dout0[10]`` of S1 is a detailed-route detour, as
on ``dout0[19]`` in the first pass: the loads sit within 40 um of the pin
(the stage found none farther), but the route leaves the met4 pin along
met3 for about 275 um before it turns back.

What is open
------------

Every miss left is one that the routed ECO stage is to repair: hold at the
SRAM inputs, slew behind the diodes, the 11 antenna nets, the ``dout0[10]``
route, the ``llr_out_ready`` paths and the split ``pclk`` net. That stage
(``flow/eco.tcl``) has not yet completed a run. The clock insertion delay
was not reduced, and the margin of 0.27 ns for the kit update on the edge
paths is not met: ``llr_out_ready`` misses setup by 0.162 ns.


