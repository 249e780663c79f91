Routed ECO and third sign-off
=============================

``make eco`` (``flow/eco.tcl``) ran one round on the detailed-routed
database of the flow of commit ``36debf0`` (``07_closure_pass``), and
``make final`` streamed its result. The stage is described step by step in
``doc/plan.rst``, "ECO on the routed database". Every figure rests on the
SRAMs' typical-only view derated by two at the slow corner, so every slack
is an estimate.

A first round without the useful skew and the per-corner extraction was
lost: its flow script was edited while the run was in its last session,
and OpenROAD, which reads a script as it runs it, stopped with ``Error:
eco.tcl, 387 extra characters after close-brace`` after the route (0 DRC
markers, 0 antenna nets) and before the checkpoint. Its repair had left
setup at -0.157 ns in ``func``: timing repair found no move on the
``llr_out_ready`` paths (below). The round recorded here is the one that
``make eco`` now runs, with 8 threads.

Before
------

The source was extracted at each corner with the kit's RC rules for that
corner (max, nominal, min), as sign-off extracts it. The stage then read the
figures of the sign-off run of ``07_closure_pass`` exactly, where the
flow's nominal extraction had read setup 0.06 ns better::

    eco: before, func: setup -0.162 ns (tns -2.734), hold -0.262 ns (tns -2.128), 2563 slew and 4 capacitance misses,
         0 register clock pins over 150 ps at tt_025C_1v80 (worst 0.129 ns)

Useful skew
-----------

The 63 setup misses are the ``llr_out_data`` registers, whose load enable
comes from ``llr_out_ready`` through about 3.1 ns of buffers and gates at
ss_100C_1v60, with their clock up to 0.17 ns before the mean and the 5%
early derate on top. Nineteen leaves clock only such registers. Each got a
delay cell between its feed and its driver, stepped while setup improved,
hold stayed above -0.10 ns and the registers stayed within 0.25 ns of the
mean at every corner (excerpt)::

    eco: skew on clock_delay_307_out (6 registers): clkdlybuf4s15_2, setup -0.162 -> 0.141 ns, hold 0.115 -> -0.000 ns, offset 0.172 -> 0.147 ns
    eco: skew on clock_delay_308_out (6 registers): clkbuf_2, setup -0.051 -> 0.090 ns, hold 0.123 -> 0.080 ns, offset 0.014 -> 0.146 ns
    eco: skew on clock_delay_305_out (11 registers): clkdlybuf4s15_2, setup -0.035 -> 0.282 ns, hold 0.089 -> -0.032 ns, offset 0.100 -> 0.235 ns
    eco: 19 leaves with setup misses, 19 given a delay cell

Ten leaves kept ``clkdlybuf4s15_2`` and nine ``clkbuf_2``; the next step
was refused by the hold floor or the 0.25 ns offset.

The hold miss that the repair could not mend in the lost round (-0.071 ns at
``u_bridge.u_core_ready_sync.q``) is a synchronizer's second stage, whose
input net is kept untouched. Its first stage sat on another ``pclk`` leaf,
0.35 ns earlier at ff_n40C_1v95; it moved to the second stage's leaf::

    eco: u_bridge.u_core_ready_sync.meta$_DFF_PN1_ moved from clknet_3_1_0_apb_pclk to clock_split_43_out,
         hold at u_bridge.u_core_ready_sync.q$_DFF_PN1_ from -0.064 to 0.231 ns

Repair, routing and result
--------------------------

In the ``shift`` mode slew repair resized 234 cells and added 125 buffers on
425 nets and hold repair added 114 buffers; in ``func`` slew repair added 4
buffers, setup repair 4 and hold repair 4. Registers kept their size.
Legalization moved no locked cell.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - changes
     - count
   * - cells added (buffers, delay cells, diodes)
     - 270
   * - cells resized
     - 237
   * - cells moved
     - 0
   * - cells rewired
     - 1,135
   * - nets changed
     - 2,498
   * - placed cells at their routed locations
     - 99.8%
   * - DRC markers, antenna nets after routing
     - 0, 0

The router stopped once on a pin without an access point (DRT-1231 at
``u_update.pair_count[8]`` ``RESET_B``, a net the ECO had not touched), as
in every earlier ECO trial; the stage cleared that net and routed again in
a new session. Detailed routing took 20 minutes, the first antenna round
(39 nets, 81 diodes) 29 minutes and the second 9. The whole stage took 79
minutes:

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12 12 12 12

   * - stage
     - mode
     - setup (ns)
     - hold (ns)
     - slew pins
     - cap pins
     - clock pins > 150 ps
   * - before
     - func
     - -0.162
     - -0.262
     - 2,563
     - 4
     - 0
   * - repaired (placement estimate on changed nets)
     - func
     - +0.018
     - +0.052
     - 550
     - 2
     - 0
   * - after (flow extraction, nominal RC)
     - func
     - +0.032
     - +0.009
     - 837
     - 3
     - 0
   * - after
     - shift
     - +3.737
     - +0.009
     - 837
     - 3
     - 0

Slew misses rose again from 550 to 837 after the antenna rounds, whose
diodes load the nets after the last slew repair, as in ``07_closure_pass``.

The stage's log (``logs/9_eco.log``) was overwritten afterwards: two guards
were added to ``flow/eco_skew.tcl`` for the kit update's round (an endpoint
that is a port, and a register whose clock pin has no net; the kit round
stopped on the first with ``invalid command name "NULL"``), and make started
this stage again for the changed input. That run was stopped at once. Neither
guard can change a run that did not stop on it, so the stage's stamp was
renewed by hand instead of running the stage again. The excerpts above were
taken from the console of the run, and ``reports/9_eco_summary.txt`` is the
run's own.

Sign-off of the ECO's final database
------------------------------------

``signoff run signoff/bassoon_nvt.toml --record`` on the final database
(``build/signoff/full``, 6 jobs) passed 25 checks: DRC and LVS with the
kit's decks (the SRAMs as black boxes), the bench, coverage and mutants,
gate-level runs 24 of 24, equivalence, the RTL match, structure, crossings,
the grid, routing, placement, macros, power, IR drop, corners, parasitics,
the SDC checks and both goals. It ended ``SIGNOFF FAIL`` only because the
pending rows for ``antenna`` and ``slack`` no longer had anything under
them (``nothing fails under the pending row ...: remove the row``): both
checks now pass. With those rows removed, ``signoff run --only
slack,antenna,electrical,clocks`` (``build/signoff/full_recheck``) passed
``slack`` and ``antenna`` and left ``clocks`` and ``electrical`` open on
their rows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``07_closure_pass``
     - this run
   * - setup, ``func``, ss_100C_1v60
     - -0.162 ns
     - +0.009 ns
   * - setup, ``shift``, ss_100C_1v60
     - +3.370 ns
     - +3.443 ns
   * - hold, ff_n40C_1v95 (ss_100C_1v60)
     - -0.154 ns (-0.262 ns)
     - +0.039 ns (+0.239 ns)
   * - antenna nets
     - 11
     - 0
   * - slew pins over 0.5 ns at ss_100C_1v60 (tt, ff)
     - 2,559 (175, 150)
     - 782 (146, 115)
   * - capacitance pins over their limit at ss_100C_1v60
     - 4
     - 3 (``u_stats`` S1 ``dout0[10]`` 130.4 fF, ``dout0[7]`` 32.9 fF)
   * - ``pclk`` port registers from the mean at ss_100C_1v60
     - 0.757 ns
     - 0.744 ns (limit 0.6)
   * - register clock-pin slew at tt_025C_1v80
     - 129 ps
     - 128 ps
   * - ``clk`` mean arrival at ss / tt / ff
     - 5.253 / 3.010 / 2.067 ns
     - 5.263 / 3.015 / 2.071 ns (``make check-clocks``)
   * - ``clk`` skew at ss / tt / ff
     - 1.103 / 0.679 / 0.475 ns
     - 1.174 / 0.745 / 0.538 ns
   * - ``pclk`` mean arrival at ss / tt / ff
     - 1.438 / 0.855 / 0.602 ns
     - 1.446 / 0.859 / 0.604 ns
   * - power on the workload at tt_025C_1v80
     - 131.8 mW
     - 132.0 mW
   * - IR drop VDD / VSS
     - 0.379% / 0.395%
     - 0.379% / 0.395%
   * - cell area, placed cells
     -
     - 519,675 um2, 66,542 cells
   * - DRC, LVS
     - clean, clean
     - clean, clean

The useful skew widened the ``clk`` spread by 0.07 ns at ss_100C_1v60, all
of it on the delayed LLR output leaves; review case R7 still holds (``clk``
port registers +0.265 ns from the mean against 0.3 ns). ``make
check-clocks`` on this database now counts 425 ``clk`` and 78 ``pclk`` port
registers, as sign-off does (it counted 44 ``pclk`` port registers before,
having dropped every output path), and fails on the ``pclk`` port registers
(+0.725 ns at ss_100C_1v60, +0.418 ns at tt_025C_1v80 against R7's 0.3 ns)
and on 36 ``clk`` pins (antenna diodes on clock nets, worst 0.639 ns) and 6
``pclk`` pins (0.703 ns at ``clock_split_44/A``) over 0.5 ns of slew at
ss_100C_1v60. Every SRAM read port keeps the capture rule S1, least margin
+0.139 ns at ff_n40C_1v95.

What is left
------------

* Electrical: the slew misses sit on nets that the antenna rounds loaded
  with diodes after the slew repair (the worst, ``_49534_/C``, 4.087 ns at
  ss_100C_1v60), and on the scan-enable pin of ``u_hist_gate`` of
  ``g_capture_512x32[3]`` (3.74 ns). The ECO's slew repair runs before its
  antenna rounds, and the resizer cannot run after cells placed outside it
  in the same session (EST-0104): a slew repair after the antenna rounds
  needs a session of its own and one more detailed route. The S1 stats
  macro's ``dout0[10]`` still drives 130 fF through a detailed-route detour
  that the repair did not buffer.
* ``pclk`` port registers (R7, sign-off's 0.6 ns): the ``pclk`` leaf
  ``clknet_3_2_0_apb_pclk`` spans 506 um from ``u_bridge`` at the north edge
  into the core, and its ``clkbuf_16`` drives 0.46 pF at 0.70 ns of slew
  into ``clock_split_43`` and ``clock_split_44``, which feed three registers
  each. The cure is in the tree, a buffer by the north registers or the
  leaf's registers on one split, and was not tried.
* The kit-update margin of ``doc/plan.rst`` (0.27 ns on the edge paths): on
  this database ``make kit-cost`` reads +0.007 ns on the decoder inputs with
  the installed rules and -0.088 ns with the raised ones (cost 0.095 ns),
  +3.047 / +2.874 ns on the LLR inputs and +1.733 / +1.666 ns on the LLR
  outputs, so the margin is not met on the decoder inputs.

Release run
-----------

``signoff run signoff/bassoon_nvt.toml --release`` on the same database
(``build/signoff/release``, 5 jobs) passed 28 checks and failed ``clocks``
and ``electrical``, the two open items, which a release run does not
accept::

    SIGNOFF FAIL bassoon_nvt (not signed off): 28 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults
