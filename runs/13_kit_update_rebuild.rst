Kit update ECO on the new frozen database
=========================================

``09_kit_update_eco`` absorbed the late kit update on the frozen level's
database of ``08_routed_eco``. The frozen level has since had the ``pclk``
round and the timing round (``11_pclk_round``, ``12_electrical_round``), so
the ECO level was built again on the new final database: ``make eco-level``
after ``make final`` at commit ``0a3b45a``, with the same round and
settings as before (kit update, useful skew, repair at each corner's RC
extraction of the updated rules; no electrical steps). Every slack, power and
IR figure rests on the SRAMs' typical-only view and is an estimate.

The round
---------

8 threads, 52 minutes to the routed database::

    eco: before, func: setup -0.067 ns (tns -0.414), hold 0.032 ns (tns 0.000), 2604 slew and 3 capacitance misses, ...
    eco: repaired, func: setup 0.027 ns (tns 0.000), hold 0.050 ns (tns 0.000), 618 slew and 3 capacitance misses, ...
    eco: 224 cells added, 405 resized, 0 moved, 912 rewired, 0 removed, 2728 nets changed, 99.6% of the placed cells at their frozen locations
    eco: 0 DRC markers, 0 antenna violations
    eco: after, func: setup 0.046 ns (tns 0.000), hold -0.065 ns (tns -0.119), 953 slew and 3 capacitance misses, 4 register clock pins over 150 ps at tt_025C_1v80 (worst 0.151 ns)

Detailed routing took 20 minutes and the two antenna rounds 11 and 7. The
flow's own figures after routing (one nominal extraction under the updated
rules at every corner) read a hold miss of -0.065 ns at ff_n40C_1v95 on the
scan input of ``u_update.g_capture[1].stats_word[30]``, whose clock arrives
0.70 ns after its launching register's, and four register clock pins just
over 150 ps. Sign-off, which extracts each corner with its own RC rules,
reads neither (below).

Sign-off
--------

``signoff run signoff/bassoon_nvt_eco.toml --record -j 6``
(``build/signoff/full_eco_record``, 40 minutes)::

    PASS  frozen       4 of 4 items passed, 351 s
    OPEN  electrical   7 of 19 items passed, 428 s
    PASS  slack        45 of 45 items passed, 429 s
    FAIL  clocks       16 of 17 items passed, 633 s
            fail pending/*: nothing fails under the pending row bassoon_nvt_eco:clocks: remove the row
    PASS  lvs          11 of 11 items passed, 1237 s
    PASS  drc          3 of 3 items passed, 2352 s
    SIGNOFF FAIL bassoon_nvt_eco (not signed off): 28 passed; failed: clocks; open: electrical; not applicable: rebuilt, levels, faults, record

``clocks`` failed only on its pending row: the ``pclk`` port registers now
sit 0.288 ns from the mean at ss_100C_1v60 (0.791 ns before, against 0.6),
since the frozen level's ``pclk`` round carried over, and the row has been
removed. ``runs/signoff.csv`` holds the level's figures from this run.
Own checks on the same database (the scripts of ``make own-checks`` with
the updated views, ``make check-banned``, ``make check-moved``): scan shift
through all 8 chains, the four-state reset check and utilization (16.4%)
pass; ``check-clocks`` fails on 38 ``clk`` pins over 0.5 ns of slew at
ss_100C_1v60 (worst ``u_regs.u_request_gate.u_cell/CLK`` at 0.667 ns), with
review case R7 at ``clk`` -0.299 ns and ``pclk`` +0.281 ns against 0.3 ns
and S1's least margin +0.145 ns; no banned cell; 99.61% of the frozen
standard cells in place.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off)
     - ``09_kit_update_eco`` (``release_eco``)
     - this database
   * - setup, ``func``, ss_100C_1v60
     - +0.013 ns
     - +0.013 ns
   * - hold, ff_n40C_1v95
     - +0.039 ns
     - +0.040 ns
   * - ``pclk`` port registers from the mean, ss_100C_1v60
     - 0.791 ns
     - 0.288 ns
   * - slew pins over 0.5 ns, ss / tt / ff
     - 1,179 / 239 / 145
     - 1,110 / 160 / 131
   * - capacitance pins over the limit, ss_100C_1v60
     - 3 (``dout0[10]`` 149.9 fF)
     - 3 (``dout0[10]`` 149.1 fF)
   * - clock slew at register pins, tt_025C_1v80
     - 141 ps
     - 142 ps
   * - power, tt_025C_1v80; IR drop VDD / VSS
     - 133.7 mW; 0.381 / 0.397%
     - 133.5 mW; 0.381 / 0.397%

No ``--release`` run was made on this database: ``electrical`` is open on
both levels, so release 1.0 cannot pass, and a release run cannot also
write the record.

What is left
------------

* ``electrical`` on the ECO level, which follows the frozen level's: 1,110
  pins at ss_100C_1v60 against the frozen level's 640, under the raised
  wire capacitance and the kit round's own diodes.
* ``check-clocks``: 38 ``clk`` pins over 0.5 ns at ss_100C_1v60, and R7's
  ``clk`` spread at -0.299 ns, 1 ps inside its bar.
