Third ECO rounds: the slow nets rebuilt, and a timing round
===========================================================

The sign-off of ``11_pclk_round`` left ``electrical`` open with 661 pins
over the 0.5 ns slew limit at ss_100C_1v60 and three SRAM output pins over
their capacitance limit, and ``slack`` open with one endpoint 0.003 ns short.
The electrical round of ``10_electrical_round`` had stopped in OpenROAD's
antenna repair after detailed routing. This record covers the cause of that
stop and its fix, the electrical round run again on the database of the
``pclk`` round (``make eco-electrical``, stage ``9_eco_electrical``), which
routed clean but lost 0.8 ns of setup and is not streamed, and a timing
round on the same database (stage ``9_eco_timing``), which ``make final``
now streams. Every slack rests on the SRAMs' typical-only view and is an
estimate.

Cause of the stop
-----------------

The stack ended in ``odb::dbInst::getBBox`` called from
``grt::RepairAntennas::setDiodeLoc``. OpenROAD's antenna repair names each
new diode ``ANTENNA_<k>``: it takes the first free ``k`` once and then counts
up without looking again, and ``dbInst::create`` returns nothing for a name
that is taken. The round removes diodes from the nets it rebuilds (379 in
``10_electrical_round``), which leaves gaps in the numbering. A probe on the
checkpoint of that round (``9_eco_electrical_grt.odb``) read::

    diodes 4795, max 5174, first free 88, next exists: 0
    first collision at ANTENNA_99 after 11 new diodes

so the twelfth of the 135 diodes that the repair wanted had no cell, which
fits the fault in both sessions. ``flow/eco_electrical.tcl`` now numbers the
diodes ``ANTENNA_1`` to ``ANTENNA_n`` again, in their old order, right after
it removes any (``renumber_diodes``); the same probe after it read 4,795
diodes numbered 1 to 4,795.

A side effect was seen in the run: the change count of the round compares
cells by name, so the renamed diodes count as moved cells and their nets as
changed nets (4,763 renamed cells; 9,868 changed nets against 8,886 in
``10_electrical_round``). It costs routing time and lowers the round's
in-place figure (91.3%); the frozen level has no in-place limit, and the
database of this round is not streamed.

The electrical round
--------------------

``make eco-electrical`` on the database of ``11_pclk_round`` (8 threads,
2 h 27 min)::

    eco: before, func: setup -0.002 ns (tns -0.002), hold 0.050 ns (tns 0.000), 644 slew and 3 capacitance misses, ...
    eco: 157 slow nets, 234 buffers added, 5 clock nets to route again, 323 diodes removed
    eco: 4888 antenna diodes numbered 1 to 4888, 4763 renamed
    [INFO RSZ-0039] Resized 1322 instances.
    [INFO RSZ-0038] Inserted 368 buffers in 460 nets.
    [INFO RSZ-0046] Found 473 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 454 hold buffers.
    [INFO RSZ-0094] Found 52 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    eco: repaired, func: setup -0.322 ns (tns -3.363), hold 0.050 ns (tns 0.000), 0 slew and 0 capacitance misses, ...

Detailed routing took 56 minutes and ended with 0 violations. The antenna
check then found 81 nets (144 violations), and this time the repair placed
its diodes (282, then 31 in a second round for 3 nets). The two antenna
rounds took 52 and 8 minutes, since each reroutes with the router's first
passes. The round ended with 0 DRC markers and 0 antenna nets::

    eco: after, func: setup -0.839 ns (tns -23.396), hold 0.010 ns (tns 0.000), 170 slew and 0 capacitance misses, ...
    eco: MISS func setup -0.839 ns

(flow's nominal extraction at every corner). The slew misses fell from 644
to 170 and the capacitance misses to 0, but setup failed on the LLR output
registers. The worst path::

    Startpoint: llr_out_ready (input port clocked by clk)
    Endpoint: u_scale.llr_out_data[30]$_DFFE_PP_
       ... _53955_/X (sky130_fd_sc_hd__a221o_1)      0.524   17.347
           hold21749/X (sky130_fd_sc_hd__dlygate4sd3_1) 1.213  18.560
                                    -0.866   slack (VIOLATED)

The hold repair answered the faster paths of the upsized nets with 454
delay cells in the ``shift`` mode and 27 in ``func``, among them one on the
data pin of ``llr_out_data[30]`` (``hold21749``); each of the ten worst
paths in the round's report ends in such a cell. The setup repair that follows did not recover them
(RSZ-0062), and routing added 0.5 ns more. It is
the fifth attempt at the slew misses: the first that routed to the end,
and it cut the slew misses by three quarters, but its database breaks setup
and is not streamed. A sixth attempt needs the hold repair held off the data
pins of the LLR output registers (or the upsizing kept off the paths into
them), which this session did not try.

The timing round
----------------

The setup miss of ``11_pclk_round`` (-0.003 ns on ``llr_out_data[72]``) has
its own round: the first round's steps, useful skew and the repair at each
corner's RC extraction, run once more on the database of the ``pclk`` round
(stage ``9_eco_timing``, 6 threads, 30 minutes)::

    eco: skew on clock_delay_317_out (4 registers): clkdlybuf4s15_2, setup -0.002 -> 0.300 ns, hold 0.087 -> -0.028 ns, offset 0.081 -> 0.238 ns
    eco: repaired, func: setup 0.014 ns (tns 0.000), hold 0.050 ns (tns 0.000), 597 slew and 3 capacitance misses, ...
    eco: 8 cells added, 2 resized, 0 moved, 46 rewired, 0 removed, 45 nets changed, 100.0% of the placed cells at their frozen locations
    eco: 0 DRC markers, 0 antenna violations

A delay cell on the leaf of the four registers behind ``clock_delay_317``
gives them 0.3 ns of setup, and the hold repair mends what that costs.
Detailed routing took 11 minutes. Sign-off's slack on the streamed database
(``signoff run --only slack``, ``build/signoff/trial_timing_slack``, before
the row was removed)::

    figures: period_ns=13.333 setup_slack_ns=0.004187 hold_slack_ns=0.050465

Sign-off of the final database
------------------------------

``make final`` at commit ``0a3b45a`` streams the timing round, and
``signoff run signoff/bassoon_nvt.toml --record -j 6``
(``build/signoff/full_timing``, 38 minutes, DRC most of it) ended::

    OPEN  electrical   7 of 19 items passed, 511 s
    PASS  slack        45 of 45 items passed, 514 s
    PASS  clocks       16 of 16 items passed, 786 s
    PASS  lvs          11 of 11 items passed, 1281 s
    PASS  drc          3 of 3 items passed, 2268 s
    figures: ... power_mw=131.9 period_ns=13.333 setup_slack_ns=0.004187 hold_slack_ns=0.050465 ...
    SIGNOFF OPEN bassoon_nvt (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` is from this run. ``make own-checks`` on the same
database: scan shift (8 chains, 4,424 flip-flops), the four-state reset
check and utilization (16.3%) pass; ``check-clocks`` fails only on the 36
``clk`` pins over 0.5 ns of slew at ss_100C_1v60 (antenna diodes on clock
nets, worst ``ANTENNA_2317/DIODE`` at 0.640 ns), with review case R7 at
``clk`` +0.263 ns and ``pclk`` +0.272 ns and S1's least margin +0.139 ns,
as before the round.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off)
     - ``11_pclk_round``
     - this final database
   * - setup, ss_100C_1v60
     - -0.003 ns (1 endpoint)
     - +0.004 ns
   * - hold, ff_n40C_1v95
     - +0.050 ns
     - +0.050 ns
   * - slew pins over 0.5 ns, ss / tt / ff
     - 661 / 146 / 115 (pending row)
     - 640 / 173 / 115
   * - capacitance pins over the limit, ss_100C_1v60
     - 3
     - 3
   * - ``pclk`` / ``clk`` port registers from the mean, ss_100C_1v60
     - 0.280 / 0.281 ns
     - 0.280 / 0.280 ns
   * - clock slew at register pins, tt_025C_1v80
     - 134 ps
     - 134 ps
   * - power, tt_025C_1v80; IR drop VDD / VSS
     - 131.9 mW; 0.379 / 0.395%
     - 131.9 mW; 0.379 / 0.395%

What is left
------------

* ``electrical`` stays open on the frozen level after five attempts. The
  electrical round reaches a routed database with the slew misses cut by
  three quarters; what stops it is its own timing repair on the LLR output
  registers. A probe on its routed database (the flow's nominal extraction
  at every corner, ``/tmp`` script, not in the flow) took out the 12 delay
  cells on the paths under +0.05 ns of setup and timed it again with those
  nets estimated: setup rose from -0.839 to -0.534 ns, and hold stayed at
  +0.010 ns in both modes (the cell on ``llr_out_data[30]`` alone had left
  +0.088 ns without it at ff_n40C_1v95). A second pass found no delay cell
  on the failing paths. The worst path then ran through a chain of three
  ``rebuffer`` cells and a ``clone`` cell that the round's setup repair had
  added after the ``llr_out_ready`` fanout tree (0.67 ns in the chain). The
  next run takes out those delay cells and the repair's buffer chains on the
  routed database before repairing again, and needs a sign-off of its
  database.
* ``check-clocks``: the 36 ``clk`` diode pins.
* The round's renumbering renames diodes before the change count, so their
  nets are routed again; renumbering after the count would spare that.
