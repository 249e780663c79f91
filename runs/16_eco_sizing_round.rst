Sizing round on the ECO level
=============================

The two timing rounds of ``runs/15_eco_timing_rounds.rst`` left the ECO
level ``bassoon_nvt_eco`` at setup -0.012 ns at ss_100C_1v60 on six
``u_scale.llr_out_data`` registers behind the ``llr_out_ready`` port
(``build/signoff/full_eco_setup``). This record covers the third attempt at
that miss: a round that only swaps gate sizes, timed on the extracted wires.
The frozen level is unchanged (the final database of commit ``01bb2ac``).
Every slack rests on the SRAMs' typical-only view and is an estimate.

Why the repair did not close it
-------------------------------

The second timing round's repair read +0.002 ns on its wires, and sign-off
read -0.012 ns on the routed result. The resizer times a cell that it
changes on an estimate of the cell's nets, and the estimate of the
``llr_out_ready`` fan-out read faster than the routed wires. The worst
path, read in a session of its own on sign-off's database and SPEF at
ss_100C_1v60 (``build/signoff/full_eco_setup``)::

    llr_out_ready (in)                          14.612
    input292/X (buf_16)                  0.293  14.904
    _41716_/Y (nor2_8)                   0.305  15.230
    wire19397/X (buf_12)                 0.335  15.579
    place13534/X (buf_16)                0.283  15.886
    rebuffer20033/X (buf_12)             0.257  16.177
    _41717_/Y (inv_8)                    0.073  16.253
    _53440_/Y (nand2_8)                  0.100  16.354
    _53441_/Y (inv_8)                    0.078  16.433
    place11910/X (buf_16)                0.253  16.686
    rebuffer20037/X (buf_12)             0.280  16.967
    clone20054/X (clkbuf_16)             0.314  17.300
    _53850_/X (a221o_1, pin B1)          0.566  17.869
    required (setup 0.447 ns of sdfxtp_4)       17.856   slack -0.012

The six failing registers and two more within 0.02 ns are the eight loads
of ``clone20054``. What-if trials in the same session, each on sign-off's
extracted wires:

* swapping ``B1`` and ``B2`` of the eight ``a221o_1`` gates (the pair is
  logically symmetric): about -0.03 ns, worse, since ``B2`` is the slower pin;
* ``a221o_2`` or ``a221o_4`` for ``_53850_``: -0.090 and -0.117 ns, worse,
  since the larger input loads ``clone20054``;
* one size step down on single buffers of the path: ``clone20054`` to
  ``buf_6`` +0.008 ns, ``input292`` to ``buf_12`` +0.008 ns; most other
  single swaps lose.

The large buffers on this path drive short nets, so a smaller size loads
the stage before it less and gains more than it loses.

The sizing step
---------------

``flow/eco_sizing.tcl`` turns those trials into a step: it takes the paths
within 10 ps of the worst setup slack, and for each gate that drives a pin
of them (registers, macros and the clock network aside) tries each other
size of the cell's function (buffers and inverters also the clock
families' sizes; no delay cells, nothing on the kit update's banned list
or the flow's don't-use list). Every net keeps its extracted wires at each
corner's RC, so a trial is timed the way sign-off times it. The swap with
the largest worst-slack gain is kept if hold stays at the lower of the hold
margin and where it stood and no slew or capacitance miss is added; hold,
slew and capacitance are checked on the best trials only, in order of gain,
since each takes a search over the whole design. The step repeats until the
worst slack reaches the setup margin (0.05 ns) or no swap gains.

A first version in the probe session checked hold and the slew count on
every trial and took 27 minutes for eight swaps at one corner (+0.050 ns);
the version as committed took 26 seconds for the first three there, the
same three swaps in another order.

Round ``9_eco_sizing``
----------------------

``make eco-level`` at commit ``6394bb3`` runs it on the second timing
round's database (settings ``ECO_KIT_UPDATE``, ``ECO_CORNER_RC``,
``ECO_PATH_SIZING``; 8 threads; 31 minutes with the round's own timing
reports) and streams it as the level's final database. Its summary
(``reports/9_eco_sizing_summary.txt``, ``reports/9_eco_sizing_sizing.txt``)::

    eco: before, func: setup -0.015 ns (tns -0.067), hold 0.050 ns (tns 0.000), 170 slew and 0 capacitance misses
    eco_sizing: pass 1, clone20054 sky130_fd_sc_hd__clkbuf_16 -> sky130_fd_sc_hd__buf_6, setup -0.0147 -> 0.0059 ns (14 s)
    eco_sizing: pass 2, input292 sky130_fd_sc_hd__buf_16 -> sky130_fd_sc_hd__buf_12, setup 0.0059 -> 0.0259 ns (29 s)
    eco_sizing: pass 3, clone20053 sky130_fd_sc_hd__clkbuf_16 -> sky130_fd_sc_hd__buf_6, setup 0.0259 -> 0.0343 ns (44 s)
    eco_sizing: pass 4, place11910 sky130_fd_sc_hd__buf_16 -> sky130_fd_sc_hd__buf_12, setup 0.0343 -> 0.0391 ns (56 s)
    eco_sizing: pass 5, _53441_ sky130_fd_sc_hd__inv_8 -> sky130_fd_sc_hd__inv_6, setup 0.0391 -> 0.0440 ns (69 s)
    eco_sizing: pass 6, _41717_ sky130_fd_sc_hd__inv_8 -> sky130_fd_sc_hd__inv_6, setup 0.0440 -> 0.0453 ns (84 s)
    eco_sizing: pass 7, no swap gains on setup 0.0453 ns (96 s)
    eco: 0 cells added, 6 resized, 0 moved, 0 rewired, 0 removed, 10 nets changed, 100.0% of the placed cells at their frozen locations
    eco: detailed routing took 588 s
    eco: 0 DRC markers, 0 antenna violations
    eco: after, func: setup 0.097 ns (tns 0.000), hold 0.029 ns (tns 0.000), 294 slew and 0 capacitance misses

Every swap is a smaller cell in the same place, so nothing moved and only
the ten nets on the swapped cells were routed again. The round's
``after`` line is its one nominal extraction at every corner and reads
differently from sign-off (as in ``runs/15_eco_timing_rounds.rst``); the
final stage's report on the same database reads -0.013 ns.

Sign-off on the round's database before the final stage
(``signoff run signoff/bassoon_nvt_eco.toml -D final=9_eco_sizing --only
slack,electrical``, ``build/signoff/trial_eco_sizing``)::

    OPEN  electrical   13 of 19 items passed, 546 s
          fail slew/func/ss_100C_1v60: 171 pins over; worst eco_slew_1071/A 1.111 ns (at most 0.5)
          fail slew/func/tt_025C_1v80: 24 pins over
          fail slew/func/ff_n40C_1v95: 3 pins over
    FAIL  slack        45 of 46 items passed, 546 s
          fail pending/*: nothing fails under the pending row bassoon_nvt_eco:slack: remove the row
    figures: period_ns=13.333 setup_slack_ns=0.068184 hold_slack_ns=0.051229

Setup passes with +0.068 ns, hold is unchanged, and the slew misses are the
same 171; the slack row left ``signoff/pending``.

A ``make`` run after a comment edit in ``flow/eco_sizing.tcl``, which is an
input of every ECO-level round's stamp, started the first timing round
again; it was stopped after 22 minutes, before it wrote its database, and
the stamps were renewed on the unchanged databases.

Full sign-off
-------------

``signoff run signoff/bassoon_nvt_eco.toml --record --out
build/signoff/full_eco_sizing -j 8`` at commit ``6394bb3`` (76 minutes,
DRC most of it) ended::

    OPEN  electrical   13 of 19 items passed, 898 s
          fail slew/func/ss_100C_1v60: 171 pins over; worst eco_slew_1071/A 1.111 ns (at most 0.5)
          fail slew/func/tt_025C_1v80: 24 pins over; worst eco_slew_1071/A 0.7686 ns (at most 0.5)
          fail slew/func/ff_n40C_1v95: 3 pins over; worst eco_slew_1071/A 0.5247 ns (at most 0.5)
    PASS  slack        45 of 45 items passed, 902 s
    PASS  frozen       4 of 4 items passed, 825 s
    PASS  gatesim      24 of 24 items passed, 880 s
    PASS  clocks       16 of 16 items passed, 1184 s
    PASS  lvs          11 of 11 items passed, 2612 s
    PASS  drc          3 of 3 items passed, 4541 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN bassoon_nvt_eco (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record

``electrical`` is the one open check, listed in ``signoff/pending``; the
ECO level's rows of ``runs/signoff.csv`` are from this run. Against
``full_eco_setup`` the figures that moved are setup at ss_100C_1v60
(-0.012 -> +0.068 ns) and at tt_025C_1v80 (+1.897 -> +1.949 ns), 6 more
resized cells (376), 28 more rerouted nets, cell area 48 um2 less, and power
134.436 -> 134.435 mW; hold (+0.051 ns at ff_n40C_1v95), shift setup
(+2.690 ns), port skew (0.286 ns), clock slew (141 ps), IR drop (0.399%),
mutants (28 of 30 and 18 of 20, the same survivors ``late_seen``,
``read_captured``, ``skid_count``, ``s4_valid``) and the 171 slew pins are
unchanged.

The own checks on the same database (``make own-checks`` with the updated
views and ``RESET_DESIGN=build/bassoon_nvt_eco/design.json``): scan shift
(8 chains, 4,424 flip-flops), the four-state reset check and utilization
(17.0%) pass; ``check-clocks`` fails as before on 11 ``clk`` pins over
0.5 ns of slew at ss_100C_1v60 (worst ``clock_split_41/A`` at 0.617 ns),
with review case R7 at ``clk`` +0.249 ns and ``pclk`` +0.277 ns and S1's
least margin +0.249 ns, since the round does not touch the clock network.
``make check-moved`` passes at 92.27% (61,825 of the frozen standard cells
in place, 123 of them resized), and ``make check-banned`` passes (no banned
cell in 505,943 instances). The ECO level's hand-off views were written
again from this database with sign-off's SPEF (``make
handoff-bassoon_nvt_eco
HANDOFF_PARASITICS_bassoon_nvt_eco=build/signoff/full_eco_sizing/parasitics``).

The routed picture of the ECO level's final database, written by
``flow/finish.tcl`` in ``make eco-level``:

.. image:: ../doc/images/route_eco.png

Release run
-----------

``signoff run signoff/bassoon_nvt_eco.toml --release --out
build/signoff/release_eco_sizing -j 8`` from a clean clone of commit
``8325b9d`` with ``build`` linked to the same build folder (77 minutes)
ended::

    FAIL  electrical   13 of 19 items passed, 1092 s
    PASS  slack        45 of 45 items passed, 1099 s
    PASS  lvs          11 of 11 items passed, 2383 s
    PASS  drc          3 of 3 items passed, 4279 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL bassoon_nvt_eco (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, faults

A release run takes no pending row, so the open ``electrical`` check fails
there; ``slack`` passes, and ``record`` passes against the rows that
``full_eco_sizing`` wrote.

Probe: driver sizes against the slew misses
-------------------------------------------

The same kind of trial was run against the slew misses, in a probe session
on ``full_eco_setup``'s database and SPEF at ss_100C_1v60 (not a flow
step): each driver of a net with a pin over its slew limit was tried at
each larger size of its function and kept at the size with the fewest
misses. 18 of the 277 drivers gained; the pins over 0.5 ns went from 173 to
144 in that session's count (sign-off counts 171 on the database, with its
own limits on the SRAM pins), with setup and hold at ss_100C_1v60
unchanged. Most misses are
on wires that go round a macro, where a larger driver does not bring the
far end's slew under the limit; they need repeaters in the channels.

What is left
------------

* ECO level: ``electrical``, 171 slew pins at ss_100C_1v60, 24 at
  tt_025C_1v80 and 3 at ff_n40C_1v95; ``check-clocks``, 11 ``clk`` pins.
  The worst of these, ``clock_split_41/A`` and ``clock_split_42/A``, are
  the two loads of ``clknet_2_2__leaf_u_regs.memory_clk``: the splits stand
  in the top edge channel at (1,723, 1,981 um), above the
  ``g_512x32[2].u_stats`` macro (y 1,543 to 1,960 um), and their
  ``clkbuf_16`` driver below it at (1,731, 1,427 um), so one net of 0.393 pF
  of wire goes round the macro (read on ``full_eco_sizing``'s database and
  SPEF at ss_100C_1v60, in a probe session).
* Frozen level: ``electrical`` (173 pins) and ``check-clocks`` (10 pins),
  unchanged.
* Next: repeater chains spread over the channels round the macros, with a
  budget for the edge channel's own nets (``runs/15_eco_timing_rounds.rst``),
  and the driver sizes of the probe above as a step after them.
