Kit update by ECO
=================

The late kit update (``doc/plan.rst``, "Kit update") bans 25 cells and
raises the wire capacitance of met1 to met4. ``make eco-level`` runs the
routed ECO (``flow/eco.tcl``) in its kit-update mode on the frozen level's
final database (``make final`` at commit ``3411fca``,
``08_routed_eco``), with the updated views from ``make kit-update``, the
useful skew and the per-corner extraction, and writes the level
``bassoon_nvt_eco`` into ``build/bassoon_nvt_eco/``. The frozen RTL and
scripts are unchanged; the RTL's own banned clock gate is replaced by the
patch ``eco/nvt_clock_gate.patch``, applied by ``make eco-rtl`` to a copy
that ``make eco-synth`` synthesizes with the updated Liberty. Every figure
rests on the SRAMs' typical-only view and is an estimate.

Cost of the update on the frozen route
--------------------------------------

``make kit-cost`` extracted the frozen final database with the installed
and the raised rules (the flow's nominal sets) and timed the edge paths at
ss_100C_1v60 in ``func`` with the installed cells:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - paths
     - installed (ns)
     - raised (ns)
     - cost (ns)
   * - from ``est_*`` and ``llr_out_ready``
     - +0.007
     - -0.088
     - 0.095
   * - from ``llr_in_*``
     - +3.047
     - +2.874
     - 0.173
   * - to ``llr_out_*``
     - +1.733
     - +1.666
     - 0.067

The ECO swapped the banned instances of the frozen database for their
drive-2 twins in place (``flow/eco_swap.tcl``): 118 ``sdlclkp_1``, 16
``clkinv_1``, 10 ``clkbuf_1`` and 9 ``clkdlybuf4s15_1``, 153 in all. Then,
with each corner extracted at its own raised RC corner (max, nominal,
min), the whole design read::

    eco: before, func: setup -0.061 ns (tns -0.462), hold 0.017 ns (tns 0.000), 2748 slew and 3 capacitance misses,
         0 register clock pins over 150 ps at tt_025C_1v80 (worst 0.135 ns)

against +0.009 ns of setup, +0.039 ns of hold and 782 slew pins in the
frozen level's sign-off with the installed kit.

Two failed starts
-----------------

The first two runs of the round stopped in the useful skew with ``Error:
eco.tcl, 383 invalid command name "NULL"``. A probe on the same state
found the cause: the frozen database already holds the cells and nets
``clock_skew_1`` to ``clock_skew_19`` from its own ECO, so the new delay
cell's name was taken and ``odb::dbNet_create`` returned nothing.
``flow/eco_skew.tcl`` now takes the next free name. The probe then gave six
leaves a ``clkbuf_2`` each, from -0.061 to at least +0.076 ns on them.

The round
---------

The third start ran through (``make eco-level``, 8 threads, 60 minutes).
Six leaves of the LLR output registers took a ``clkbuf_2`` above their
driver (setup on them from -0.061 to between +0.076 and +0.105 ns); no
synchronizer needed a move. Repair and routing then gave
(``reports/9_eco_summary.txt``; after routing, the flow's extraction with
the raised nominal rules):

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
   * - before (after the swap)
     - func
     - -0.061
     - +0.017
     - 2,748
     - 3
     - 0
   * - repaired (placement estimate on changed nets)
     - func
     - +0.035
     - +0.050
     - 622
     - 3
     - 0
   * - after
     - func
     - +0.040
     - -0.084
     - 959
     - 3
     - 4 (worst 0.151 ns)
   * - after
     - shift
     - +3.239
     - -0.084
     - 959
     - 3
     - 4

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - changes against the frozen final database
     - count
   * - banned instances swapped in place
     - 153
   * - cells added (buffers, delay cells, diodes)
     - 242
   * - cells resized
     - 429
   * - cells moved, removed
     - 0, 0
   * - cells rewired
     - 992
   * - nets changed
     - 2,913
   * - DRC markers, antenna nets after routing
     - 0, 0

The router met no pin without an access point this time. Detailed routing
took 25 minutes and the two antenna rounds 12 and 7.

On the ECO database (``9_eco.odb``, the same database that the level's
final stage streams): ``make check-moved`` passed with 99.59% of the frozen
standard cells at their frozen locations (floor 90%), and ``make
check-banned`` on its netlist found no banned cell among 506,872
instances.

Sign-off of the ECO level, in parts
-----------------------------------

There was no time for a whole run of ``signoff run
signoff/bassoon_nvt_eco.toml``. It ran in parts on the ECO database:
``build/signoff/eco_partial`` (``-D final=9_eco``, every check but the
function checks, DRC and LVS) and ``build/signoff/eco_function`` (bench,
coverage, mutants, gate-level runs and the RTL match, on the level's
final views). DRC and LVS of the ECO level's GDS were not run.

``eco_partial`` passed 20 checks and failed two::

    SIGNOFF FAIL bassoon_nvt_eco (not signed off): 20 passed; failed: clocks, electrical; not run: bench, coverage, mutants, gatesim, rtl, drc, lvs, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``bassoon_nvt`` (installed kit)
     - ``bassoon_nvt_eco`` (updated kit)
   * - setup, ``func``, ss_100C_1v60
     - +0.009 ns
     - +0.013 ns
   * - setup, ``shift``, ss_100C_1v60
     - +3.443 ns
     - +2.957 ns
   * - hold, worst corner
     - +0.039 ns
     - +0.039 ns
   * - [frozen] ports, pins, pin order, outline
     -
     - 0 changes each
   * - antenna nets
     - 0
     - 0
   * - slew pins over 0.5 ns at ss_100C_1v60
     - 782
     - 1,179 (worst 4.781 ns at ``_49534_/C``)
   * - capacitance pins over their limit at ss_100C_1v60
     - 3
     - 3 (S1 stats ``dout0[10]`` 149.9 fF)
   * - ``pclk`` port registers from the mean at ss_100C_1v60
     - 0.744 ns
     - 0.791 ns (limit 0.6)
   * - register clock-pin slew at tt_025C_1v80
     - 128 ps
     - 141 ps
   * - ``clk`` mean arrival and skew at ss_100C_1v60
     - 5.382 / 1.153 ns
     - 5.524 / 1.346 ns
   * - power on the workload, IR drop VDD / VSS
     - 132.0 mW, 0.379% / 0.395%
     - 133.7 mW, 0.381% / 0.397%
   * - cell area, placed cells
     - 519,675 um2, 66,542
     - 525,146 um2, 66,921

The two failures are the frozen level's open items, worse under the
raised capacitance, and stand in ``signoff/pending`` with their figures.
The flow's own nominal extraction after routing read hold at -0.084 ns at
ff_n40C_1v95, where sign-off's per-corner extraction reads +0.039 ns;
the sign-off figure is the one that counts.

``eco_function`` passed all five of its checks on the patched RTL and the
level's final netlist: the bench 16 of 16 (``bench_symbol_cycles`` 950),
coverage 99.7% of lines and 98.1% of branches, mutants 93.3% and control
mutants 90.0% with the frozen level's survivors, the RTL match, and the
gate-level runs 24 of 24.

The ECO level's hand-off views (``make handoff-bassoon_nvt_eco``) were built
from its final database with the final stage's nominal SPEF at every corner,
and ``make handoff-check`` passed on both levels (514 ports in every model
and the abstract). ``make check-clocks``, ``make scan-shift`` and ``make
check-utilization`` were not run on this level, and neither were DRC and
LVS of its GDS (a run of both was started in ``build/signoff/eco_decks``
and had not ended when this record was written).

Release run and own checks
--------------------------

A later ``signoff run signoff/bassoon_nvt_eco.toml --release`` on the same
ECO database (``build/signoff/release_eco``, 6 jobs, 57 minutes), with the
bench's ``config`` run now ending in the noise-floor sweep, passed 28
checks, DRC (0 violations, 51 minutes) and LVS with the kit's decks among
them, the gate-level runs 24 of 24 and the [frozen] table. It failed the
two open items and ``record``::

    FAIL  clocks       15 of 16 items passed, 846 s
            fail port_skew/func/ss_100C_1v60/pclk: 0.79133 ns (at most 0.6), u_bridge.prdata[22]$_DFFE_PN0P_/CLK at 2.373, mean 1.582; 12 of 78 port registers over
            error run: runs/signoff.csv has no row for bassoon_nvt_eco: run once with --record, and commit it
    SIGNOFF FAIL bassoon_nvt_eco (not signed off): 28 passed; failed: clocks, electrical, record; not applicable: rebuilt, levels, faults

The level has no row in ``runs/signoff.csv``. ``--record`` and
``--release`` cannot share a run, and no ``--record`` run of this level was
made, since its database is due to be rebuilt from the frozen level's new
final database.

The own checks ran on the ECO database by their scripts, with the updated
views, and not through make, which would first have rebuilt the level from
the frozen level's newer final database. ``scripts/scan_shift.py`` passed
all eight chains (4,424 flip-flops) and ``scripts/check_utilization.tcl``
passed at 16.4%. ``scripts/check_clocks.tcl`` failed on review case R7 for
``pclk`` (``u_bridge.prdata[22]`` +0.782 ns at ss_100C_1v60, +0.452 ns at
tt_025C_1v80 and +0.305 ns at ff_n40C_1v95 against 0.3 ns) and for ``clk``
(``u_scale.s4_llr[21]`` -0.303 ns at ss_100C_1v60), and on 39 ``clk`` pins
over 0.5 ns of slew at ss_100C_1v60 (worst ``u_regs.u_request_gate`` 0.677
ns). Every SRAM read port kept the capture rule S1 (least margin +0.143 ns).
The four-state reset check was not run on the patched RTL.
