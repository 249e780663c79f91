Bassoon-NVT integration guide
=============================

Bassoon-NVT keeps a noise variance for each of the 1,900 subcarriers of a
DOCSIS 3.1 upstream OFDMA symbol, between the demapper and the LDPC decoder,
and scales the demapper's LLRs by a factor chosen for each bin. You receive it
as one hardened sky130hd block of 3,236.32 by 2,030.08 um with ten SRAM macros
inside, clocked at 75 MHz and programmed over APB3.

Views
-----

The views of each level of the block are written to a folder of their own
under ``build/handoff/``, named after the level.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - level
     - design
     - timed with
   * - ``bassoon_nvt``
     - the frozen design, from ``build/bassoon_nvt``
     - the installed sky130_fd_sc_hd Liberty
   * - ``bassoon_nvt_eco``
     - the same block after the ECO that absorbs the late kit update, from
       ``build/bassoon_nvt_eco``
     - the updated cell Liberty in ``build/kit_update``

The ECO must keep the frozen design's ports, pins and outline, so the pin
table below serves both levels. Each folder holds these views:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - file
     - contents
     - use
   * - ``bassoon_nvt.gds``
     - the routed layout with the cell and SRAM layouts merged, top cell
       ``bassoon_nvt``
     - the chip's layout, DRC and LVS
   * - ``bassoon_nvt.lef``
     - the abstract from ``write_abstract_lef``: the outline, the 514 signal
       pins, ``VDD`` and ``VSS``, and an obstruction over the whole outline on
       every layer up to met5
     - floorplan, placement and routing of the chip
   * - ``bassoon_nvt_ss_100C_1v60.lib``, ``bassoon_nvt_tt_025C_1v80.lib``,
       ``bassoon_nvt_ff_n40C_1v95.lib``
     - a timing model of the functional mode at each corner, cell
       ``bassoon_nvt``
     - timing of the chip with the block as one cell
   * - ``bassoon_nvt.v``
     - the gate-level netlist of the routed block, without supply pins
     - gate-level simulation with the kit's cell and SRAM models, flat timing
   * - ``bassoon_nvt_ss_100C_1v60.spef``, ``bassoon_nvt_tt_025C_1v80.spef``,
       ``bassoon_nvt_ff_n40C_1v95.spef``
     - the parasitics of the routed block at each corner (see below)
     - flat timing with the netlist
   * - ``bassoon_nvt_func.sdc``, ``bassoon_nvt_shift.sdc``
     - each mode's constraints as the flow reads them, written back by
       OpenSTA's ``write_sdc``
     - flat timing of the block in place
   * - ``parasitics.txt``
     - where each corner's SPEF comes from
     -

By default each corner's SPEF is a copy of the one extraction of the final
stage, made with the platform's nominal RC rules, so the three files are the
same. Sign-off extracts every corner again with that corner's own rules (max
RC at ss_100C_1v60, nominal at tt_025C_1v80, min at ff_n40C_1v95). To
deliver those, run the hand-off after a sign-off run on the same database
with ``HANDOFF_PARASITICS_bassoon_nvt=build/signoff/full/parasitics``. Make
refuses that folder if the sign-off run read another database.
``parasitics.txt`` states which of the two you have. Each Liberty model is
timed with the SPEF of its own corner from the same folder.

Building the views
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - command
     - what it does
   * - ``make handoff``
     - writes the views of both levels
   * - ``make handoff-bassoon_nvt``, ``make handoff-bassoon_nvt_eco``
     - writes the views of one level
   * - ``make handoff-check``
     - checks that every view of both levels is there and not empty, and
       that each Liberty model and the abstract have exactly the netlist's
       ports
   * - ``make handoff-check-cases``
     - runs the same check on the bad views in ``tests/cases/handoff``, each
       of which it must reject
   * - ``make pin-table``
     - writes the pin table below again from the final database, or from
       the database that ``ODB`` names

For the frozen level, make first brings the final views up to date as
``make final`` does. The ECO level needs its final views in
``build/bassoon_nvt_eco`` and the updated kit in ``build/kit_update``. A
missing input stops make, and so does a cell of the database that the
loaded Liberty leaves out. A view is written again only when the content of
one of its inputs changes. You can take a level from another build with
``HANDOFF_SOURCE_<level>`` and write to another folder with
``HANDOFF_DIR``. The OpenROAD sessions use ``HANDOFF_THREADS`` threads (4
unless you set it).

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in a session that loads only
its own corner, because with several corners loaded every model takes the
slow clock-to-output. The models describe the functional mode, with
``scan_mode`` and ``scan_en`` held at 0, from a copy of its SDC without
``set_driving_cell``, since ``write_timing_model`` would count the driving
cell of the clock port into every arc.

Setup, hold and clock-to-output arcs count from the ``clk`` and
``apb_pclk`` ports, so they include the block's clock insertion delay. The
models also give that delay as ``min_clock_tree_path`` and
``max_clock_tree_path``. In the views of the frozen level's final database
(``make final`` at commit ``b14fe8f``, the nine ECO rounds included), with
sign-off's SPEF of each corner (``build/signoff/full_margin``), it is:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - clock port
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk``
     - 4.92 to 6.89 ns
     - 2.76 to 3.89 ns
     - 1.82 to 2.56 ns
   * - ``apb_pclk``
     - 1.23 to 1.59 ns
     - 0.70 to 0.91 ns
     - 0.47 to 0.61 ns

Note these points when you use the models:

* They carry no on-chip variation derate, port delay or port load, since
  ``write_timing_model`` sets those aside. Apply the chip's own derates.
* ``scan_en`` and ``scan_mode`` have no arcs, and neither have
  ``apb_paddr[1:0]`` and ``apb_penable``, which the block does not read, nor
  ``rpt_data[13:11]``, which are always 0.
* ``rst_n`` and ``apb_presetn`` have a setup arc only, from the one-period
  bound on their paths (see `Resets`_).
* ``VDD`` and ``VSS`` appear as inputs without arcs. Leave them unconnected
  in a netlist without supplies.

Pins
----

The signal pins stand on all four edges: the demapper interface on the west,
the decoder interface on the east, APB with its clock and reset and the
symbol report on the north, and ``clk``, ``rst_n`` and the scan ports on the
south. The table gives each group of pins in the order in which it is
placed, from south to north on the west and east edges and from west to
east on the north and south edges. The positions are pin centres along the
edge, from the lower left corner of the die. A range such as
``llr_in_data[0:143]`` lists the bits in the order in which they are
placed.

.. pin table: begin

.. Generated by scripts/pin_table.tcl from build/bassoon_nvt/6_final.odb. Run it again rather than
   editing the table.

.. list-table::
   :header-rows: 1
   :widths: 8 8 7 10 10 10 47

   * - edge
     - layer
     - pins
     - first (um)
     - last (um)
     - pitch (um)
     - order
   * - west
     - met3
     - 146
     - 541.62
     - 738.82
     - 1.36
     - llr_in_ready, llr_in_valid, llr_in_data[0:143]
   * - west
     - met3
     - 61
     - 1067.94
     - 1149.54
     - 1.36
     - eq_data[10:19], eq_data[1], eq_data[20:29], eq_data[2], eq_data[30:39], eq_data[3], eq_data[40:49], eq_data[4], eq_data[50:58], eq_data[5:9], eq_ready, eq_valid, eq_data[0]
   * - east
     - met3
     - 146
     - 541.62
     - 738.82
     - 1.36
     - llr_out_ready, llr_out_valid, llr_out_data[0:143]
   * - east
     - met3
     - 41
     - 1067.94
     - 1122.34
     - 1.36
     - est_data[37], est_data[26], est_data[31], est_data[20], est_data[6], est_data[35], est_data[8], est_data[1], est_data[25], est_data[12], est_data[29], est_valid, est_data[11], est_data[34], est_data[17], est_data[15], est_data[22], est_data[5], est_data[28], est_data[39], est_data[33], est_data[30], est_data[16], est_data[19], est_data[9], est_data[24], est_data[27], est_data[2], est_data[32], est_data[36], est_data[38], est_data[7], est_data[3], est_data[14], est_data[18], est_data[21], est_data[4], est_data[13], est_data[23], est_data[10], est_data[0]
   * - north
     - met2
     - 80
     - 1582.17
     - 1654.85
     - 0.92
     - apb_prdata[21], apb_pwdata[1], apb_pwdata[8], apb_pslverr, apb_prdata[24], apb_pwdata[4], apb_pwdata[21], apb_pwdata[11], apb_paddr[7], apb_prdata[3], apb_prdata[23], apb_prdata[12], apb_pwdata[5], apb_pwdata[25], apb_pwdata[20], apb_pwdata[16], apb_paddr[8], apb_presetn, apb_prdata[6], apb_paddr[2], apb_prdata[7], apb_prdata[20], apb_prdata[29], apb_prdata[25], apb_pwdata[27], apb_prdata[18], apb_prdata[14], apb_prdata[10], apb_pready, apb_pclk, apb_pwdata[2], apb_pwdata[26], apb_pwdata[22], apb_pwdata[19], apb_pwdata[15], apb_prdata[31], apb_psel, apb_paddr[9], apb_paddr[5], apb_paddr[11], apb_prdata[15], apb_paddr[3:4], apb_paddr[6], apb_pwdata[7], apb_prdata[9], apb_prdata[1], apb_prdata[22], apb_prdata[0], apb_pwdata[18], apb_pwdata[0], apb_pwdata[10], apb_pwdata[12:14], apb_prdata[8], apb_pwdata[17], apb_prdata[2], apb_prdata[5], apb_prdata[16], apb_prdata[27], apb_pwdata[23:24], apb_pwdata[31], apb_prdata[4], apb_pwdata[28:30], apb_pwdata[3], apb_pwdata[6], apb_pwdata[9], apb_pwrite, apb_prdata[11], apb_prdata[13], apb_prdata[17], apb_prdata[19], apb_prdata[26], apb_prdata[28], apb_prdata[30], apb_paddr[10]
   * - north
     - met2
     - 3
     - 1715.57
     - 1717.41
     - 0.92
     - apb_penable, apb_paddr[1:0]
   * - north
     - met2
     - 17
     - 2311.73
     - 2326.45
     - 0.92
     - rpt_data[12:13], rpt_valid, rpt_data[0], rpt_data[10], rpt_data[14:15], rpt_data[1:9], rpt_data[11]
   * - south
     - met2
     - 8
     - 1568.37
     - 1574.81
     - 0.92
     - scan_in[0:7]
   * - south
     - met2
     - 12
     - 1613.45
     - 1623.57
     - 0.92
     - scan_mode, rst_n, scan_out[4], scan_out[7:6], clk, scan_out[1], scan_out[5], scan_en, scan_out[3:2], scan_out[0]

.. pin table: end

The supply pins are described under `Supply`_.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 16 16

   * - clock
     - port
     - mode
     - period
     - frequency
     - uncertainty (setup, hold)
   * - ``clk``
     - ``clk``
     - ``func``
     - 13.333 ns
     - 75 MHz
     - 0.4 ns, 0.05 ns
   * - ``pclk``
     - ``apb_pclk``
     - ``func``
     - 20 ns
     - 50 MHz
     - 0.4 ns, 0.05 ns
   * - ``clk``, ``pclk``
     - ``clk``, ``apb_pclk``
     - ``shift``
     - 40 ns
     - 25 MHz
     - 0.4 ns, 0.05 ns

The two clocks are asynchronous, so you need no phase relation between them.
Every crossing inside the block goes through a synchronizer or a word held
stable across a handshake, and its path is bounded by one core period
(13.333 ns) without a hold check. In the shift mode both clocks must run,
because scan chain 7 shifts on ``apb_pclk``.

Port budgets
------------

A budget is the part of the clock period that the logic outside the block
may use. An input budget is the latest time after the clock edge at which
the pin may change (``set_input_delay -max``), and an output budget is the
time that the outside needs from the pin to its own capturing register
(``set_output_delay -max``). The earliest input change and the outside's
hold requirement are 0 ns at every port.

Every budget counts from the mean clock arrival at the block's port
registers, not from the clock port, and the block's clock tree keeps every
port register within 0.3 ns of that mean at every corner. Your clock tree
must therefore clock the registers on the other side of each interface at
the same time as the block's port registers, which is one insertion delay of
the block (see `Timing models`_) after the edge at the clock port. The
budgets assume a ``sky130_fd_sc_hd__buf_2`` driving each input and 20 fF on
each output. The column "inside" is what is left to the block, the period
less the budget and the setup uncertainty of 0.4 ns.

.. list-table::
   :header-rows: 1
   :widths: 36 10 8 12 12 12

   * - ports
     - edge
     - clock
     - input (ns)
     - output (ns)
     - inside (ns)
   * - ``est_valid``, ``est_data``, ``llr_out_ready``
     - east
     - clk
     - 8.7
     -
     - 4.23
   * - ``llr_out_valid``, ``llr_out_data``
     - east
     - clk
     -
     - 8.7
     - 4.23
   * - ``eq_valid``, ``eq_data``, ``llr_in_valid``, ``llr_in_data``
     - west
     - clk
     - 6.0
     -
     - 6.93
   * - ``eq_ready``, ``llr_in_ready``
     - west
     - clk
     -
     - 6.0
     - 6.93
   * - ``rpt_valid``, ``rpt_data``
     - north
     - clk
     -
     - 5.3
     - 7.63
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - north
     - pclk
     - 10.0
     -
     - 9.6
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - north
     - pclk
     -
     - 10.0
     - 9.6
   * - ``scan_en``, ``scan_mode``, ``scan_in[6:0]``
     - south
     - clk
     - 6.667
     -
     - 6.27
   * - ``scan_out[6:0]``
     - south
     - clk
     -
     - 6.667
     - 6.27
   * - ``scan_in[7]``, ``scan_out[7]``
     - south
     - pclk
     - 6.667
     - 6.667
     - 12.93

The table gives the functional mode. In the shift mode every port has
20 ns for input and output of its 40 ns period, on both clocks. The resets
have no budget and are described below. The sign-off configuration holds the
constraints to these figures.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 10 24 50

   * - reset
     - domain
     - minimum low time
     - after release
   * - ``rst_n``
     - clk
     - 2 ``clk`` periods (26.7 ns)
     - The block writes its stats and class memories for 950 cycles and
       then raises ``eq_ready`` and ``llr_in_ready``. An APB transfer that
       starts within 12 ``pclk`` cycles of the release may end with
       ``apb_pslverr``, and then has no effect.
   * - ``apb_presetn``
     - pclk
     - 4 ``pclk`` periods (80 ns)
     - The APB side is idle. The datapath is not affected.

Both resets are active low. They assert asynchronously and are released
through a synchronizer in their own clock domain, so the release needs no
timing relation to either clock. The constraints bound every path from the
reset pins by one core period (13.333 ns) and check no removal. When you
assert both, hold them for the longer of the two times. With ``scan_mode``
at 1 the internal resets follow the pins directly, so that the tester
controls them. What each reset does to the registers and transfers in
flight is given in *Bassoon-NVT interface*, "Resets".

Scan
----

The block has eight scan chains, stitched by location. Each chain holds the
registers of one clock, so none needs a lockup latch. Both ends of every
chain lie near the scan ports on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 20 28

   * - chain
     - input
     - output
     - clock port
     - flip-flops
   * - 0 to 6
     - ``scan_in[0]`` to ``scan_in[6]``
     - ``scan_out[0]`` to ``scan_out[6]``
     - ``clk``
     - 619, 620, 619, 619, 619, 620 and 619
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``apb_pclk``
     - 89

The lengths are those of the chain report of the flow of commit
``36debf0``, and the scan shift simulation shifted through all eight chains
of that routed netlist. Connect the chip's test controller as
follows:

* Hold ``scan_mode`` at 1 through the whole test. The internal resets then
  follow ``rst_n`` and ``apb_presetn`` and the SRAM selects stay inactive.
* Drive ``scan_en`` to 1 to shift, which also opens every clock gate, and
  to 0 to capture.
* Shift at 25 MHz or less on both ``clk`` and ``apb_pclk``. A load takes 620
  shift cycles, the length of the longest chain.
* In functional operation tie ``scan_mode`` and ``scan_en`` to 0. The
  functional constraints and the timing models assume both are 0.

Supply
------

``VDD`` and ``VSS`` are the block's only supply pins. Each is a set of met5
straps, 1.6 um wide at a 27.2 um pitch (73 ``VDD`` and 74 ``VSS`` straps),
which run across the core from x = 10.12 um to x = 3,225.98 um. The SRAMs'
supplies (``vccd1`` and ``vssd1``) are joined to them inside the block.

Connect the chip's supply to both ends of every strap, at the west and east
core edges. Sign-off takes exactly those ends as the feed points of its
static IR-drop analysis, against 3% of the supply on each rail. The ends lie
10.12 um inside the die edge, in met5 that the abstract obstructs, so you
must draw the connection across that margin yourself. Signals inside the
block route on met1 to met4, and the abstract obstructs every layer up to
met5 over the whole outline, so no chip wire may cross the block.

The IR-drop analysis takes each SRAM macro at 5 mW, the specification's
figure, which is 50 mW for the ten macros (estimate).

Workload power: see the table under "Targets and results" in the
Bassoon-NVT README. This guide gives no figure of its own.

Estimates
---------

The SRAM macros have only a typical timing view (1.8 V, 25 C), so these
figures are estimates:

* Every slack of the block. The flow derates the SRAMs' late arcs by 2.0 at
  every corner, and sign-off by 2.0 at ss_100C_1v60 and by 1.10 at the other
  two, with 0.90 on their early arcs everywhere. The SDC views carry the
  flow's value.
* The Liberty models. No arc of a model passes through an SRAM, because
  every port is registered, so the typical view enters them only through
  the load of the SRAMs' clock pins on the clock tree.
* Every power and IR-drop figure, since the SRAMs' power is the
  specification's 5 mW a macro and not a characterized value.
