Electrical rounds on the timing round's database
===============================================

The sign-off of ``12_electrical_round`` left ``electrical`` open on the
frozen level: 640 pins over the 0.5 ns slew limit at ss_100C_1v60 and three
SRAM output pins over their capacitance limit. The fifth attempt, an
electrical round on the ``pclk`` round's database, had routed clean but lost
0.84 ns of setup on the LLR output registers. This record covers the sixth
attempt: two electrical rounds on the timing round's database, the one that
``make final`` streamed. Every slack rests on the SRAMs' typical-only view
and is an estimate.

What changed in the round
-------------------------

* Source. The round starts from ``9_eco_timing`` (setup +0.004 ns at
  sign-off) instead of ``9_eco_clock`` (-0.003 ns), so the timing round's
  delay cell on the LLR output leaf is kept.
* Diode numbering. ``renumber_diodes`` runs after the round has counted its
  changes and cleared the changed nets' wires, not when the slow nets lose
  their diodes. The count goes by name, so in the fifth attempt 4,763
  renamed diodes counted as moved cells and their nets were routed again
  (9,868 changed nets); here 2,284.
* Repair margins. The ``-slew_margin`` and ``-cap_margin`` of the round's
  ``repair_design`` are settings (``ECO_SLEW_MARGIN``, ``ECO_CAP_MARGIN``,
  20% and 10% by default, as before).
* Delay cells. After its repair the round takes out the delay cells it added
  on paths under the setup margin where the hold slack through the cell,
  less the cell's delay, stays at 0.02 ns or more in both modes
  (``prune_hold_cells``); a setting ``ECO_PRUNE`` does the same on a routed
  database's extraction for every delay cell.
* Repeaters. With ``ECO_SLEW_REACH`` set (um), each group buffer that the
  rebuild puts near its loads is fed by a chain of repeaters from the
  driver, one every that many um (``repeat_toward``).

First round: two margins side by side
-------------------------------------

The round ran twice from ``9_eco_timing``, 7 threads each, side by side,
with the margins at 0 and at 20% / 10% (``9_eco_electrical_m0`` and
``9_eco_electrical_m20``). Figures from the round's summary (the flow's
extraction at each corner's RC before, its nominal extraction after)::

    m0:  before, func: setup 0.005 ns, hold 0.050 ns, 624 slew and 3 capacitance misses
         153 slow nets, 230 buffers added, 5 clock nets to route again, 311 diodes removed
         repaired, func: setup 0.149 ns, hold 0.050 ns, 0 slew and 0 capacitance misses
         133 delay cells added by the round, 0 on paths short of setup taken out
         381 cells added, 11 resized, 544 rewired, 311 removed, 2284 nets changed, 99.5% in place
         after, func: setup 0.037 ns, hold 0.022 ns, 356 slew and 0 capacitance misses
    m20: repaired, func: setup 0.153 ns, hold 0.050 ns, 0 slew and 0 capacitance misses
         856 cells added, 1505 resized, 2240 rewired, 311 removed, 8603 nets changed, 98.3% in place
         after, func: setup 0.023 ns, hold -0.006 ns, 70 slew and 0 capacitance misses

Both routed to 0 DRC markers and 0 antenna nets. ``m0`` took 50 minutes
(detailed routing 19, two antenna rounds 8 and 7); ``m20`` took 2 hours
(detailed routing 67, antenna rounds 19 and 9), since its margins resized
1,505 cells across the design. The delay-cell step found no delay cell on a
path under the setup margin in either run: with the timing round's database
as the source, the repair left setup at +0.15 ns.

Sign-off on ``m0``'s database (``finish.tcl`` into a trial folder,
``signoff run --only electrical,slack -D build=build/trial_m0``,
``build/signoff/trial_m0``)::

    PASS  slack        45 of 45 items passed
    OPEN  electrical   15 of 19 items passed
          fail slew/func/ss_100C_1v60: 195 pins over; worst eco_slew_114/A 0.9241 ns (at most 0.5)
          fail slew/func/tt_025C_1v80: 6 pins over; worst eco_slew_114/A 0.6305 ns
    figures: setup_slack_ns=0.017925 hold_slack_ns=0.008073

The capacitance misses at the SRAM outputs are gone, and the slew misses at
ss_100C_1v60 fell from 640 to 195 (173 to 6 at tt_025C_1v80, 115 to 0 at
ff_n40C_1v95). Of the 195 pins, 99 are inputs of the round's own group
buffers: ``net15947``, for one, runs from ``place16136`` (``buf_12``) to
``eco_slew_113`` and ``eco_slew_114``, 480 and 750 um away, which the
placement estimate had put under the limit. ``m20``'s 70 misses on the flow
extraction are of the same kind (nets of 700 to 870 um from a ``buf_12`` or
``buf_16``).

Second round: repeaters toward the group buffers
------------------------------------------------

The second round (``9_eco_slew``) runs the same steps on ``m0``'s database
with ``ECO_SLEW_REACH=250``: each group buffer of a rebuilt net is fed by a
chain of ``buf_8`` repeaters from the driver, one every 250 um along x and
then y. Its per-corner extraction of the source agreed with sign-off's
trial (195 slew misses, setup +0.020 against +0.018 ns, hold +0.006 against
+0.008 ns). 7 threads, 47 minutes::

    eco: 99 slow nets, 122 buffers and 147 repeaters added, 2 clock nets to route again, 20 diodes removed
    eco: repaired, func: setup 0.036 ns (tns 0.000), hold 0.050 ns (tns 0.000), 0 slew and 0 capacitance misses
    eco: 7 delay cells added by the round, 0 on paths short of setup taken out
    eco: 277 cells added, 1 resized, 0 moved, 162 rewired, 20 removed, 728 nets changed, 100.0% of the placed cells at their frozen locations
    eco: detailed routing took 830 s
    eco: 0 DRC markers, 0 antenna violations
    eco: after, func: setup 0.027 ns (tns 0.000), hold 0.019 ns (tns 0.000), 389 slew and 0 capacitance misses

(the last line on the flow's nominal extraction at every corner, which
counts more misses than the per-corner extraction: 356 on ``m0``'s
database, where the per-corner extraction and sign-off read 195). Sign-off
on its database (``build/signoff/trial_slew``, the same trial command)::

    OPEN  electrical   15 of 19 items passed
          fail slew/func/ss_100C_1v60: 173 pins over; worst eco_slew_364/A 0.9099 ns (at most 0.5), eco_slew_280/A 0.8354 ns
          fail slew/func/tt_025C_1v80: 6 pins over; worst eco_slew_364/A 0.5916 ns
    PASS  slack        45 of 45 items passed
    figures: setup_slack_ns=0.00859 hold_slack_ns=0.04965

So the repeaters gained little: 195 to 173 pins at ss_100C_1v60. Of the 173,
89 are inputs of the rounds' own buffers and repeaters, 20 antenna diodes on
long nets, 5 clock leaf buffers and 3 ``clock_split`` cells, and the rest
placement and wire buffers. The worst are nets that cross an SRAM row:
``eco_slew_279`` at (1,258, 520) feeds ``eco_slew_280`` at (1,260, 46), below
the ``g_512x32[1].u_hist`` macro (y 74 to 491 um); the repeaters that the
chain wanted inside the macro were legalized beside it, so one buffer still
drives the whole crossing, 470 um and more with the router's detour. A
repeater can't stand on a macro; what is left needs those nets held to met4
over the macros, or a stronger driver at the macro's edge, which this
session did not try.

``make final`` streams the second round. The databases of both rounds were
made under the names of the trials (``ECO_NAME=9_eco_electrical_m0`` and
``9_eco_slew_m0``) with the settings that the Makefile now gives the two
stages, and copied to ``9_eco_electrical`` and ``9_eco_slew``; the stages'
stamps were written by ``make`` on those copies. The edits to
``flow/eco.tcl`` and ``flow/eco_electrical.tcl`` act only under
``ECO_ELECTRICAL`` and ``ECO_PRUNE``, so the stamps of ``9_eco``,
``9_eco_clock`` and ``9_eco_timing`` were renewed on their databases
without running them again.

Sign-off of the final database
------------------------------

``make final`` at commit ``01bb2ac`` streams the second round, and
``signoff run signoff/bassoon_nvt.toml --record -j 4``
(``build/signoff/full_slew``, 44 minutes, DRC most of it) ended::

    OPEN  electrical   15 of 19 items passed, 924 s
          fail slew/func/ss_100C_1v60: 173 pins over; worst eco_slew_364/A 0.9099 ns (at most 0.5), eco_slew_280/A 0.8354 ns (at most 0.5)
          fail slew/func/tt_025C_1v80: 6 pins over; worst eco_slew_364/A 0.5916 ns (at most 0.5), eco_slew_280/A 0.5364 ns (at most 0.5)
    PASS  slack        45 of 45 items passed, 925 s
    PASS  clocks       16 of 16 items passed, 1219 s
    PASS  lvs          11 of 11 items passed, 1433 s
    PASS  drc          3 of 3 items passed, 2601 s
    figures: ... power_mw=132.16 period_ns=13.333 setup_slack_ns=0.00859 hold_slack_ns=0.04965 ...
    SIGNOFF OPEN bassoon_nvt (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` is from this run. The worst setup path is still
``llr_out_ready`` into ``u_scale.llr_out_data[63]`` (+0.009 ns), and the
worst hold path at ff_n40C_1v95 is a scan input
(``u_update.res_history[11]`` to ``u_update.s3_res[37]``/SCD, +0.050 ns).
The flow's own report of ``6_final`` (nominal extraction at every corner)
reads setup -0.001 ns at ss_100C_1v60; sign-off's extraction at each
corner's RC reads +0.009 ns.

``make own-checks`` on the same database: scan shift (8 chains, 4,424
flip-flops), the four-state reset check and utilization (16.5%) pass;
``check-clocks`` fails only on 10 ``clk`` pins over 0.5 ns of slew at
ss_100C_1v60 (worst ``clock_split_42/A`` at 0.561 ns; 36 before), with
review case R7 at ``clk`` +0.268 ns and ``pclk`` +0.272 ns and S1's least
margin +0.249 ns (``g_512x32[3].u_stats`` port 0 at ff_n40C_1v95).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off)
     - ``12_electrical_round`` final
     - this final database
   * - setup, ss_100C_1v60
     - +0.004 ns
     - +0.009 ns
   * - hold, ff_n40C_1v95
     - +0.050 ns
     - +0.050 ns
   * - slew pins over 0.5 ns, ss / tt / ff
     - 640 / 173 / 115
     - 173 / 6 / 0
   * - capacitance pins over the limit
     - 3 (``dout0[10]`` 130.5 fF)
     - 0 (``dout0[12]`` 26.3 fF against 27.56 fF)
   * - ``pclk`` / ``clk`` port registers from the mean, ss_100C_1v60
     - 0.280 / 0.280 ns
     - 0.281 / 0.283 ns
   * - clock slew at register pins, tt_025C_1v80
     - 134 ps
     - 135 ps
   * - power, tt_025C_1v80; IR drop VDD / VSS
     - 131.9 mW; 0.379 / 0.395%
     - 132.2 mW; 0.380 / 0.396%
   * - ``check-clocks`` pins over 0.5 ns at ss
     - 36
     - 10

ECO level on the new final database
-----------------------------------

The kit update's round now takes the electrical steps too, with the
repeaters (``ECO_ELECTRICAL=1``, margins 0, ``ECO_SLEW_REACH=250`` in
``flow/kit_update.mk``). ``make eco-level`` on the final database above,
8 threads, 1 h 44 min to the routed database (detailed routing 52 minutes, antenna rounds 27 and
14)::

    eco: before, func: setup -0.062 ns (tns -0.346), hold 0.037 ns (tns 0.000), 2173 slew and 0 capacitance misses
    eco: 509 slow nets, 617 buffers and 394 repeaters added, 3 clock nets to route again, 657 diodes removed
    eco: skew on clock_delay_316_out (9 registers): clkbuf_2, setup -0.024 -> 0.114 ns, hold 0.072 -> 0.018 ns, offset 0.088 -> 0.233 ns
    eco: repaired, func: setup 0.016 ns (tns 0.000), hold 0.050 ns (tns 0.000), 0 slew and 0 capacitance misses
    eco: 45 delay cells added by the round, 0 on paths short of setup taken out
    eco: 1085 cells added, 243 resized, 0 moved, 1197 rewired, 657 removed, 5227 nets changed, 98.8% of the placed cells at their frozen locations
    eco: 0 DRC markers, 0 antenna violations
    eco: no banned cell left
    eco: after, func: setup -0.231 ns (tns -0.592), hold 0.013 ns (tns 0.000), 712 slew and 0 capacitance misses
    eco: MISS func setup -0.231 ns

The raised wire capacitance put 2,173 pins over the slew limit on the
frozen database (per-corner extraction under the updated rules). The round
cut them to 712 on its nominal extraction, but routing took back the setup
that its repair had found: the round's report
(``reports/9_eco_timing_func.txt``) has the worst path at -0.341 ns from
``est_data[16]`` into ``u_update.est_data_q[16]``, through ten buffers, three
of them a repeater chain of this round (``eco_slew_1208`` to
``eco_slew_1210``) and four more from the frozen level's rounds. A repeater
every 250 um is slower than the wire it replaces on an input port's budget
path. The chain should skip nets with little setup slack, or the repair
should take such chains out again (as ``prune_hold_cells`` does for delay
cells); neither was done in this session.

``signoff run signoff/bassoon_nvt_eco.toml --record -j 4``
(``build/signoff/full_eco_slew``, 57 minutes) ended::

    FAIL  slack        44 of 45 items passed, 771 s
          fail setup/func/ss_100C_1v60: -0.28535 ns (at least 0), est_data[16] to u_update.est_data_q[16]$_DFF_P_/D; 20 of 9434 endpoints miss, by 1.102 ns in all
    OPEN  electrical   13 of 19 items passed, 768 s
          fail slew/func/ss_100C_1v60: 703 pins over; worst eco_slew_1398/A 1.267 ns (at most 0.5), eco_slew_710/A 1.263 ns (at most 0.5)
          fail slew/func/tt_025C_1v80: 49 pins over; worst eco_slew_1398/A 0.8486 ns
          fail slew/func/ff_n40C_1v95: 7 pins over; worst eco_slew_1398/A 0.5873 ns
    PASS  frozen       4 of 4 items passed, 512 s
    PASS  lvs          11 of 11 items passed, 1843 s
    PASS  drc          3 of 3 items passed, 3420 s
    figures: ... power_mw=134.33 period_ns=13.333 setup_slack_ns=-0.28535 hold_slack_ns=0.048883 ...
    SIGNOFF FAIL bassoon_nvt_eco (not signed off): 28 passed; failed: slack; open: electrical; not applicable: rebuilt, levels, faults, record

The ECO level's rows of ``runs/signoff.csv`` are from this run. Of the 703
slew pins at ss_100C_1v60, 262 are inputs of the rounds' buffers and
repeaters, 124 antenna diodes and 52 placement buffers. The capacitance
misses are gone (3 before). Against the former ECO database
(``runs/13_kit_update_rebuild.rst``): slew pins 1,110 to 703 at
ss_100C_1v60, setup +0.013 to -0.285 ns, hold +0.040 to +0.049 ns, power
133.5 to 134.3 mW. The own checks' scripts on the same database: scan
shift and the reset check pass, utilization 17.0%; ``check-clocks`` fails
on 10 ``clk`` pins at ss_100C_1v60 (worst ``clock_split_42/A`` at 0.623 ns),
R7 ``clk`` +0.252 ns, ``pclk`` +0.276 ns, S1 least +0.249 ns.
``make check-moved`` passes at 92.40% (99.61% before): it compares cells by
name, and the 4,268 antenna diodes that the round renumbered count as
moved. ``make check-banned`` passes.

Release runs
------------

``signoff run --release`` on each level, each from a clean clone with
``build`` linked to the same build folder:

* ``bassoon_nvt`` (``build/signoff/release_frozen``, clone of ``b0f8149``,
  the final database above): ``SIGNOFF FAIL bassoon_nvt (not signed off):
  29 passed; failed: electrical``.
* ``bassoon_nvt_eco`` (``build/signoff/release_eco``, clone of ``c0709fc``,
  the ECO database above): ``SIGNOFF FAIL bassoon_nvt_eco (not signed off):
  28 passed; failed: slack, electrical, record``. ``record`` failed because
  the clone's ``runs/signoff.csv`` held the former ECO database's figures
  (cell area 525,260 against 544,050 um2, setup +0.013 against -0.285 ns);
  the ``--record`` run above renewed them after.

Two earlier ``--release`` runs on the databases of commit ``01692b2``
(``build/signoff/release_frozen_01692b2`` and
``build/signoff/release_eco_01692b2``) ended in ``SIGNOFF FAIL`` with only
``electrical`` failed (29 and 30 passed).

What is left
------------

* Frozen level: ``electrical`` (173 pins), nets across an SRAM row; the
  next step is to hold them to met4 over the macros or drive them from the
  macro's edge with a stronger cell.
* ECO level: ``slack`` (-0.285 ns) from the kit round's repeater chains on
  input paths, and ``electrical`` (703 pins). The next round should give
  the repeater chains only to nets with setup slack to spare and take out,
  on the routed database, the chains on failing paths.
* ``check-clocks``: 10 ``clk`` pins on each level.
