Second ECO round: far pclk splits
=================================

The ``pclk`` port registers of ``08_routed_eco`` sat 0.744 ns from the
clock's mean arrival at ss_100C_1v60, against sign-off's 0.6 ns and review
case R7's 0.3 ns. Twelve of the 78 registers were over, all behind three
clock splits that hung on level-3 ``pclk`` nets about 500 um away: the
``clkbuf_16`` of ``clknet_3_2_0_apb_pclk`` drove 0.46 pF at 0.70 ns of
slew to reach ``clock_split_44`` at the north edge. ``make eco`` now adds a
second round (``9_eco_clock``, ``flow/eco.tcl`` with ``ECO_CLOCK_MOVES``)
that moves each ``pclk`` split lying more than 300 um from its driver to the
nearest driver of the same level, and ``make final`` streams it. Every slack
rests on the SRAMs' typical-only view and is an estimate.

Before the run, a probe read the final database of ``08_routed_eco`` with
sign-off's extraction at ss_100C_1v60, and the three moved nets estimated:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - probe, ss_100C_1v60
     - before
     - after the moves
   * - ``pclk`` mean arrival over 89 registers
     - 1.510 ns
     - 1.393 ns
   * - latest port register from the mean
     - +0.744 ns (``u_bridge.prdata[22]``)
     - +0.194 ns (``u_bridge.prdata[24]``)
   * - earliest port register from the mean
     - -0.162 ns
     - -0.055 ns

The round
---------

The round ran on the database of the first round (8 threads, 44 minutes)::

    eco: clock_split_44 moved from clknet_3_2_0_apb_pclk (501 um) to clknet_3_7_0_apb_pclk (143 um)
    eco: clock_split_46 moved from clknet_3_3_0_apb_pclk (493 um) to clknet_3_7_0_apb_pclk (186 um)
    eco: clock_split_45 moved from clknet_3_3_0_apb_pclk (484 um) to clknet_3_7_0_apb_pclk (177 um)
    eco: 19 cells added, 19 resized, 0 moved, 132 rewired, 0 removed, 441 nets changed, 100.0% of the placed cells at their frozen locations
    eco: 0 DRC markers, 0 antenna violations

Detailed routing took 14 minutes and two antenna rounds (22 diodes in the
first) 8 minutes each. The round's own figures, with the flow's nominal
extraction after routing:

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 12 12 12

   * - stage
     - mode
     - setup (ns)
     - hold (ns)
     - slew pins
     - cap pins
   * - before
     - func
     - +0.011
     - +0.038
     - 779
     - 3
   * - repaired
     - func
     - +0.019
     - +0.050
     - 586
     - 3
   * - after
     - func
     - +0.021
     - +0.010
     - 758
     - 3
   * - after
     - shift
     - +3.731
     - +0.010
     - 758
     - 3

The final stage's own extraction read setup at -0.006 ns on the LLR output
registers, 0.027 ns below the round's measure on the same database.

Sign-off
--------

``signoff run signoff/bassoon_nvt.toml --record`` on the final database
(``build/signoff/full_clock``, 8 jobs, 51 minutes) passed 27 checks,
``clocks``, DRC (0 violations), LVS (the SRAMs as black boxes), antennas,
the gate-level runs 24 of 24 and the bench with the floor sweep among them.
``electrical`` stayed open on its row, and ``slack`` failed on one
endpoint::

    FAIL  slack        44 of 45 items passed, 634 s
            fail setup/func/ss_100C_1v60: -0.00337 ns (at least 0), llr_out_ready to u_scale.llr_out_data[72]$_DFFE_PP_/D; 1 of 9434 endpoints miss, by 0.00337 ns in all
    SIGNOFF FAIL bassoon_nvt (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

The path runs from ``llr_out_ready`` through the load enable of the LLR
output registers (``input292``, ``_41716_``, ``wire19397``, ``place13534``,
``rebuffer20033``, ..., ``_53764_`` ``a221o_1``) and arrives at 17.522 ns
against 17.519 ns. It is the path that the first round's useful skew
served, and this round's hold repair and resizing moved it by a few
picoseconds. A row for it now stands in ``signoff/pending``, and ``signoff
run --only slack`` with the row (``build/signoff/slack_recheck``) gives
``OPEN``. ``runs/signoff.csv`` is from this run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``08_routed_eco``
     - this run
   * - setup, ``func``, ss_100C_1v60
     - +0.009 ns
     - -0.003 ns (1 endpoint)
   * - setup, ``shift``, ss_100C_1v60
     - +3.443 ns
     - +3.441 ns
   * - hold, ff_n40C_1v95
     - +0.039 ns
     - +0.050 ns
   * - ``pclk`` port registers from the mean at ss_100C_1v60 (sign-off)
     - 0.744 ns
     - 0.280 ns (limit 0.6)
   * - ``pclk`` mean arrival at ss_100C_1v60 (sign-off)
     - 1.510 ns
     - 1.421 ns
   * - ``clk`` port registers from the mean at ss_100C_1v60 (sign-off)
     - 0.282 ns
     - 0.281 ns (limit 0.5)
   * - slew pins over 0.5 ns at ss_100C_1v60 (tt, ff)
     - 782 (146, 115)
     - 661 (146, 115)
   * - capacitance pins over their limit at ss_100C_1v60
     - 3
     - 3 (``dout0[10]`` 130.5 fF)
   * - register clock-pin slew at tt_025C_1v80
     - 128 ps
     - 134 ps
   * - power on the workload at tt_025C_1v80
     - 132.0 mW
     - 131.9 mW
   * - IR drop VDD / VSS
     - 0.379% / 0.395%
     - 0.379% / 0.395%
   * - cell area, placed cells
     - 519,675 um2, 66,542
     - 520,193 um2, 66,598
   * - DRC, LVS
     - clean, clean
     - clean, clean

Own checks
----------

``make own-checks`` on the final database passed scan shift (8 chains,
4,424 flip-flops), the four-state reset check and utilization (16.3%), and
failed ``check-clocks`` only on 36 ``clk`` pins over 0.5 ns of slew at
ss_100C_1v60 (antenna diodes on clock nets, worst ``ANTENNA_2317/DIODE``
0.640 ns; none at tt_025C_1v80 or ff_n40C_1v95). Review case R7 now holds
for both clocks::

      clock  corner        registers   min_ns  mean_ns   max_ns  skew_ns port_regs  spread_ns  result
      clk    ss_100C_1v60       4335    4.987    5.263    6.156    1.169       425     +0.263  ok
      pclk   ss_100C_1v60         89    1.279    1.354    1.626    0.348        78     +0.272  ok
      pclk   tt_025C_1v80         89    0.760    0.809    0.969    0.209        78     +0.161  ok
      pclk   ff_n40C_1v95         89    0.532    0.572    0.684    0.151        78     +0.112  ok

The ``pclk`` mean came down from 1.446 ns to 1.354 ns at ss_100C_1v60 and
its skew from 0.891 ns to 0.348 ns (``make check-clocks`` on both databases); every SRAM read port keeps S1 (least
+0.139 ns at ff_n40C_1v95). The first scan-shift run failed because a run
of the same script on the ECO level shared its work folder at the same
time; run alone it passed.

The frozen level's hand-off views were built again from this database, with
sign-off's SPEF of each corner, and ``make handoff-check`` passed on both
levels.

What is left
------------

* The one-endpoint setup miss: a timing round on the routed database, with
  the round's margin met at sign-off's max-RC extraction, is the next step.
* ``electrical`` (``runs/10_electrical_round.rst``) and the 36 clock pins
  of ``check-clocks``.
* The ECO level still derives from the previous final database; ``make
  eco-level`` rebuilds it on this one.
