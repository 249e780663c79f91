Timing rounds on the ECO level
==============================

The kit round of ``runs/14_electrical_rounds.rst`` left the ECO level
``bassoon_nvt_eco`` at setup -0.285 ns at ss_100C_1v60 (20 endpoints, worst
``est_data[16]`` into ``u_update.est_data_q[16]``) and 703 pins over the
0.5 ns slew limit at ss_100C_1v60. This record covers the second attempt at
that setup miss: two timing rounds on the kit round's routed database, and a
trial of repeater chains that keep off the macros. The frozen level is
unchanged (the final database of commit ``01bb2ac``). Every slack rests on
the SRAMs' typical-only view and is an estimate.

The kit round's own database is unchanged too: the edits to
``flow/eco.tcl`` (a kit update may now read a database of its own build
folder) and ``flow/eco_electrical.tcl`` (the detour below, off unless
``ECO_SLEW_DETOUR`` is set) change nothing that the kit round or the frozen
level's rounds run, so the stamps of those stages were renewed on their
databases without running them again.

Cause of the miss
-----------------

The worst path (``build/signoff/full_eco_slew``) runs from the
``est_data[16]`` port at the east edge (3,236, 1,098 um) through
``input113`` and twelve buffers to ``u_update.est_data_q[16]`` at
(1,763, 1,085 um), 3.29 ns of data path. The class macro
``g_1024x8[1].u_class`` (x 2,619 to 3,075 um, y 789 to 1,236 um) stands in
between. The kit round gave the net from ``input113`` a chain of repeaters
every 250 um along the straight line, which runs through the macro, so the
first two repeaters were legalized above and beside it: ``eco_slew_1208``
at (2,893, 1,254 um) and ``eco_slew_1209`` at (2,604, 1,096 um). Three
``buf_8`` stages and the detour cost about 0.3 ns against the estimate that
the round's repair had used (+0.016 ns).

Both SRAM masters block met1 to met4 over their whole area (``OBS`` in
their LEF), and signals use met1 to met4, so no signal wire crosses a
macro. The same holds for the slew misses: the input net of
``eco_slew_1398`` (1.267 ns) runs from (1,881, 1,989 um), above the
``g_512x32[2].u_stats`` macro, 460 um east on met1 along the die edge, 510 um
south on met2 in the channel between two stats macros and 545 um west on
met3, to a load at (1,810, 1,515 um) below the macro.

First timing round: ``9_eco_timing``
-----------------------------------

The round repeats the kit round's steps without the electrical ones
(settings ``ECO_KIT_UPDATE``, ``ECO_SKEW``, ``ECO_CORNER_RC``; 7 threads,
1 h 13 min): the source extracted at each corner's RC with the updated rules,
clock drivers sized, useful skew, repair in both modes, legalization of the
changed cells, routing of the changed nets and two antenna rounds. Its
summary (``reports/9_eco_timing_summary.txt``)::

    eco: before, func: setup -0.285 ns (tns -1.113), hold 0.049 ns (tns 0.000), 703 slew and 0 capacitance misses
    eco: skew on clock_delay_421_out (3 registers): clkdlybuf4s15_2, setup -0.285 -> 0.019 ns, hold 0.055 -> -0.061 ns, offset 0.108 -> 0.212 ns
    eco: skew on clock_delay_422_out (11 registers): clkdlybuf4s15_2, setup -0.113 -> 0.203 ns, hold 0.067 -> -0.053 ns, offset 0.104 -> 0.230 ns
    eco: 9 leaves with setup misses, 8 given a delay cell
    eco: repaired, func: setup -0.009 ns (tns -0.034), hold 0.051 ns (tns 0.000), 91 slew and 0 capacitance misses
    eco: 98 cells added, 160 resized, 0 moved, 172 rewired, 0 removed, 1147 nets changed, 99.8% of the placed cells at their frozen locations
    eco: detailed routing took 1826 s
    eco: 0 DRC markers, 0 antenna violations
    eco: after, func: setup 0.015 ns (tns 0.000), hold 0.029 ns (tns 0.000), 344 slew and 0 capacitance misses

The round's extraction of the source read sign-off's figures exactly
(-0.285 ns, 703 slew pins). The useful skew delayed the clock of
``u_update.est_data_q[16]`` and its neighbours, which took the input paths
from the decoder ports out of the worst list. Sign-off on its database
(``signoff run signoff/bassoon_nvt_eco.toml -D final=9_eco_timing --only
slack,electrical``, ``build/signoff/trial_eco_timing``)::

    OPEN  electrical   13 of 19 items passed
          fail slew/func/ss_100C_1v60: 215 pins over; worst eco_slew_1071/A 1.111 ns (at most 0.5)
          fail slew/func/tt_025C_1v80: 25 pins over
          fail slew/func/ff_n40C_1v95: 3 pins over
    OPEN  slack        44 of 45 items passed
          fail setup/func/ss_100C_1v60: -0.008683 ns (at least 0), llr_out_ready to u_scale.llr_out_data[53]$_DFFE_PP_/D; 6 of 9434 endpoints miss, by 0.03114 ns in all
    figures: setup_slack_ns=-0.008683 hold_slack_ns=0.049303

(``OPEN`` because ``signoff/pending`` lists both checks.) ``make
check-moved ECO_ODB=build/bassoon_nvt_eco/9_eco_timing.odb`` passes at
92.28%.

Second timing round: ``9_eco_setup``
-----------------------------------

The same steps on the first round's database (7 threads, 1 h 19 min, of
which the first antenna round 28 minutes)::

    eco: before, func: setup -0.007 ns (tns -0.018), hold 0.048 ns (tns 0.000), 213 slew and 0 capacitance misses
    eco: skew leaves clock_delay_311_out alone, setup -0.007 ns, hold 0.101 ns, offset 0.132 ns
    eco: repaired, func: setup 0.002 ns (tns 0.000), hold 0.050 ns (tns 0.000), 173 slew and 0 capacitance misses
    eco: 8 cells added, 11 resized, 0 moved, 9 rewired, 0 removed, 62 nets changed, 100.0% of the placed cells at their frozen locations
    eco: 0 DRC markers, 0 antenna violations
    eco: after, func: setup 0.007 ns (tns 0.000), hold 0.029 ns (tns 0.000), 294 slew and 0 capacitance misses

Sign-off on its database (``build/signoff/trial_eco_setup``, the same
command with ``-D final=9_eco_setup``)::

    OPEN  electrical   13 of 19 items passed
          fail slew/func/ss_100C_1v60: 171 pins over; worst eco_slew_1071/A 1.111 ns (at most 0.5)
          fail slew/func/tt_025C_1v80: 24 pins over
          fail slew/func/ff_n40C_1v95: 3 pins over
    OPEN  slack        44 of 45 items passed
          fail setup/func/ss_100C_1v60: -0.012234 ns (at least 0), llr_out_ready to u_scale.llr_out_data[53]$_DFFE_PP_/D; 6 of 9434 endpoints miss, by 0.05245 ns in all
    figures: setup_slack_ns=-0.012234 hold_slack_ns=0.051229

The second round cut the slew pins at ss_100C_1v60 from 215 to 171 and
gave 0.004 ns of setup back. What is left of setup is six
``u_scale.llr_out_data`` registers behind ``llr_out_ready``, whose path
(3.36 ns through twelve cells, the last an ``a221o_1`` at 0.568 ns) has no
move left that the repair takes:

* All six registers sit on one leaf, ``clock_delay_311_out`` (eight
  registers), which already has a delay cell from the frozen level's rounds
  (``clock_skew_6``). Their own output paths have about 2 ns to give (slack
  at the ``Q`` pins +1.90 to +2.10 ns). The smallest cell of the skew ladder,
  ``clkbuf_2``, would take the leaf's setup to +0.130 ns and its hold to
  +0.047 ns, but its registers 0.275 ns from the mean clock arrival, past the
  0.25 ns that the skew step keeps for review case R7 (0.3 ns); so the step
  leaves the leaf alone (``skew_leaves`` run again with sign-off's SPEF in a
  session of its own, the ladder's figures printed).
* Sizing the ``a221o_1`` up makes it worse: with sign-off's SPEF loaded in
  a session of its own, ``a221o_2`` reads -0.089 ns and ``a221o_4``
  -0.116 ns (``replace_cell _53850_``), since the larger input loads the
  shared driver ``clone20054`` of eight such gates.

The flow's own figures after routing come from one nominal extraction at
every corner and read +0.007 ns where sign-off's per-corner extraction
reads -0.012 ns. ``make eco-level`` streams the second round.

Sign-off of the final database
------------------------------

``make eco-level`` at commit ``8a35471`` streams the second timing round
(the stages' stamps were written by ``make`` on the databases that the runs
above made under the same names, settings and thread count). The final
stage's own report (one nominal extraction at every corner) reads setup
-0.103 ns on the same path, where sign-off reads -0.012 ns; its clock
network delays differ by 0.14 ns from sign-off's per-corner extraction.
``signoff run signoff/bassoon_nvt_eco.toml --record -j 4``
(``build/signoff/full_eco_setup``, 68 minutes, DRC most of it) ended::

    OPEN  electrical   13 of 19 items passed, 953 s
          fail slew/func/ss_100C_1v60: 171 pins over; worst eco_slew_1071/A 1.111 ns (at most 0.5), ANTENNA_4380/DIODE 1.111 ns (at most 0.5)
          fail slew/func/tt_025C_1v80: 24 pins over; worst eco_slew_1071/A 0.7686 ns (at most 0.5)
          fail slew/func/ff_n40C_1v95: 3 pins over; worst eco_slew_1071/A 0.5247 ns (at most 0.5)
    OPEN  slack        44 of 45 items passed, 957 s
          fail setup/func/ss_100C_1v60: -0.012234 ns (at least 0), llr_out_ready to u_scale.llr_out_data[53]$_DFFE_PP_/D; 6 of 9434 endpoints miss, by 0.05245 ns in all
    PASS  frozen       4 of 4 items passed, 642 s
    PASS  clocks       16 of 16 items passed, 1483 s
    PASS  gatesim      24 of 24 items passed, 2014 s
    PASS  lvs          11 of 11 items passed, 2474 s
    PASS  drc          3 of 3 items passed, 4064 s
    figures: ... power_mw=134.44 period_ns=13.333 setup_slack_ns=-0.012234 hold_slack_ns=0.051229 ...
    SIGNOFF OPEN bassoon_nvt_eco (not signed off): 28 passed; open: slack, electrical; not applicable: rebuilt, levels, faults, record

Both open checks are listed in ``signoff/pending``; the ECO level's rows of
``runs/signoff.csv`` are from this run. Other figures of the run: shift
setup +2.690 ns, hold +0.051 ns at ff_n40C_1v95 (both modes), port
registers 0.273 ns (``clk``) and 0.286 ns (``pclk``) from the mean at
ss_100C_1v60, clock slew 141 ps at tt_025C_1v80, IR drop 0.384% (VDD) and
0.399% (VSS), mutants 28 of 30 (1 set aside) and 18 of 20 with the same
survivors as before (``late_seen``, ``read_captured``, ``skid_count``,
``s4_valid``).

The own checks on the same database (``make own-checks`` with the updated
views, ``RESET_DESIGN=build/bassoon_nvt_eco/design.json``):

* scan shift: 8 chains, 4,424 flip-flops, pass;
* the four-state reset check, now on the ECO level's patched RTL copy
  (``make signoff`` passes it the copy's design file), pass;
* utilization 17.0%, pass;
* ``check-clocks`` fails on 11 ``clk`` pins over 0.5 ns of slew at
  ss_100C_1v60 in both modes (worst ``clock_split_41/A`` at 0.617 ns; 10
  before); review case R7: ``clk`` +0.249 ns, ``pclk`` +0.277 ns; S1's least
  margin +0.249 ns (``g_512x32[0].u_stats`` port 0 at ff_n40C_1v95); mean
  ``clk`` insertion delay 5.400 / 3.092 / 2.121 ns at ss / tt / ff (skew
  0.914 / 0.592 / 0.417 ns), ``pclk`` 1.417 / 0.848 / 0.600 ns.

``make check-moved`` passes at 92.27% (61,825 of 67,003 frozen standard
cells in place, 117 of them resized; 4,663 moved, 515 removed, 1,191
added; the renumbered antenna diodes count as moved, since the check goes
by name), and ``make check-banned`` passes (no banned cell in 505,935
instances). The ECO level's hand-off views were written again from this
database with sign-off's SPEF (``make handoff-bassoon_nvt_eco
HANDOFF_PARASITICS_bassoon_nvt_eco=build/signoff/full_eco_setup/parasitics``).

The routed picture of the ECO level's final database, written by
``flow/finish.tcl`` in ``make eco-level``:

.. image:: ../doc/images/route_eco.png

Release run
-----------

``signoff run signoff/bassoon_nvt_eco.toml --release -j 4`` from a clean
clone of commit ``16ac88e`` with ``build`` linked to the same build folder
(``build/signoff/release_eco_setup``, 72 minutes) ended::

    FAIL  electrical   13 of 19 items passed, 1055 s
    FAIL  slack        44 of 45 items passed, 1060 s
    PASS  drc          3 of 3 items passed, 4152 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL bassoon_nvt_eco (not signed off): 29 passed; failed: slack, electrical; not applicable: rebuilt, levels, faults

A release run takes no pending row, so the two open checks fail there;
``record`` now passes, since ``runs/signoff.csv`` holds this database's
figures. The frozen level's database is unchanged, and its release run of
``runs/14_electrical_rounds.rst`` stands.

Trial: repeater chains round the macros
---------------------------------------

A third kind of round was tried on the kit round's database in parallel
with the first timing round: the electrical steps again, with the chains
following a path that keeps off the macros (``ECO_SLEW_DETOUR=1``,
``ECO_ELECTRICAL=1``, margins 0, ``ECO_SLEW_REACH=250``, useful skew; stage
name ``9_eco_electrical`` in the ECO build, 8 threads; the run used the
detour path unconditionally, which is the code of the setting as
committed)::

    eco: 274 slow nets, 293 buffers and 364 repeaters added (98 chains round a macro), 3 clock nets to route again, 133 diodes removed
    eco: repaired, func: setup 0.011 ns (tns 0.000), hold 0.051 ns (tns 0.000), 0 slew and 0 capacitance misses
    eco: 683 cells added, 28 resized, 0 moved, 361 rewired, 133 removed, 1937 nets changed, 99.8% of the placed cells at their frozen locations

On estimated wires the repair left no slew miss and +0.011 ns of setup, but
the incremental global route ended with 437 overflows (146 on met1, 272 on
met2; the kit round had none), and detailed routing went from 10,672
violations to 3,688, 1,356, 912, 807, 648 and 450 after the fourteenth
iteration, where the run was stopped after 1 h 50 min of detailed routing.
The 653 new buffers and repeaters stood mostly in the 60 um edge channel
under the ``hist`` macros (126 between x 1,000 and 1,700 um, y under
100 um) and in the channels between macros (84 more between x 1,600 and
1,700 um), where
each macro's port 0 pins already bring their nets. The detour needs its
repeaters spread over the channel's width and a budget for the edge
channel's own nets before it is run again; the setting stays off.

Trial: a smaller leaf driver
----------------------------

A third timing round was started on the second round's database with one
more skew move (7 threads, stage name ``9_eco_skew``): where the ladder
leaves a leaf alone, its driver is taken down one ``clkbuf`` size at a time
to ``clkbuf_2`` while the leaf's setup gains, its hold stays at the floor,
its registers within the offset limit and their clock-pin slew at 0.24 ns.
The step ran from a change to ``flow/eco_skew.tcl`` that was not committed
and has been taken out again::

    eco: skew on clock_delay_311 by its driver: clkbuf_4 to clkbuf_2, setup -0.015 -> 0.000 ns, hold 0.101 -> 0.094 ns, offset 0.128 -> 0.124 ns, sink slew 0.199 ns

The repair that follows then stopped in the ``func`` mode's
``repair_design`` with ``[ERROR RSZ-0074] Failed to build tree from global
routes for pin '_78245_/Y' and net '_16507_'``, after 15 minutes; the cause
was not looked into. The smaller driver would give the leaf 0.015 ns, about
the size of the miss, so it is no fix with margin either.

What is left
------------

* ECO level: ``slack``, setup -0.012 ns on six ``llr_out_data`` registers;
  ``electrical``, 171 slew pins at ss_100C_1v60.
* Next: the six registers need about 0.05 ns with margin. Their leaf can
  take a ``clkbuf_2`` delay cell for setup and hold (+0.130 and +0.047 ns)
  only if its registers may sit 0.275 ns from the mean arrival, which is
  within review case R7's 0.3 ns but not within the skew step's 0.25 ns; or
  the ``llr_out_ready`` fan-out (``clone20054`` and the ``a221o_1`` gates
  behind it) needs a faster structure, such as a second clone per four
  gates.
* The detour chains of the electrical steps, spread over the channels, for
  the slew misses on both levels.
