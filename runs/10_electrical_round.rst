Electrical round on the routed ECO database
===========================================

The sign-off of ``08_routed_eco`` left ``electrical`` open with 782 pins over
the 0.5 ns slew limit at ss_100C_1v60 and two SRAM output pins over their
capacitance limit, and ``clocks`` open on the ``pclk`` port registers
(0.744 ns from the mean against 0.6 ns). This record covers a second ECO
round aimed at both causes (``make eco-electrical``, ``flow/eco.tcl`` with
``ECO_ELECTRICAL`` and ``flow/eco_electrical.tcl``). The round did not
finish: OpenROAD stopped with a segmentation fault in the antenna repair
after detailed routing, twice at the same point. The final database is
still the one of ``08_routed_eco``. Every slack rests on the SRAMs'
typical-only view and is an estimate.

Diagnosis
---------

A probe read the final database with sign-off's own extraction
(``build/signoff/full/parasitics``) and listed the nets behind the slew
misses at ss_100C_1v60 (363 nets). Three kinds account for nearly all:

* The fanout trees of ``scan_en`` and ``scan_mode``. Both modes hold the
  two ports constant by case analysis, and the resizer repairs no constant
  net, so the trees still had the ``buf_2`` and ``buf_4`` of placement over
  long spans. Sign-off judges their slew all the same::

      net17410   64 pins over  driver place17599 (buf_4)   11 loads  53 diodes  span 2371.7 um
      net17256    9 pins over  driver place17445 (buf_2)    9 loads   0 diodes  span 1960.7 um

* Nets that detailed routing took round a detour. The worst pin,
  ``_49534_/C`` (4.087 ns), is the one load of ``net20313``, whose
  ``clkbuf_16`` drives 0.801 pF of wire to a pin 424 um away.
* Diodes of the antenna rounds at the far ends of long wires, on signal and
  on clock nets (``clock_relay_1246_out``, 19 diodes, 822 um).

A single ``repair_design`` on the extracted wires left 642 of 738 pins over
the limit with the case analysis in place and 496 with the scan controls
free of it, which showed both that the scan trees need the controls free
and that the resizer does not rebuild a net whose extracted wire is long.

The round
---------

The round reads the nets over the limit at ss_100C_1v60 with the scan
controls free, removes their diodes, and gives each group of loads within
200 um a ``buf_8`` at the group's centre (an SRAM output one buffer at its
pin). A clock net is only routed again. The changed nets are dropped from
the extracted SPEF (``flow/spef_drop.py``) so that they are estimated again,
and the resizer repairs slew and capacitance with margins of 20% and 10%. It
also moves each ``pclk`` split that sits more than 300 um from its driver
to the nearest driver of the same level. ``doc/plan.rst``, "Electrical
round", gives the steps.

On the final database of ``08_routed_eco`` (8 threads)::

    eco: before, func: setup 0.011 ns (tns 0.000), hold 0.038 ns (tns 0.000), 779 slew and 3 capacitance misses, ...
    eco: clock_split_44 moved from clknet_3_2_0_apb_pclk (501 um) to clknet_3_7_0_apb_pclk (143 um)
    eco: clock_split_46 moved from clknet_3_3_0_apb_pclk (493 um) to clknet_3_7_0_apb_pclk (186 um)
    eco: clock_split_45 moved from clknet_3_3_0_apb_pclk (484 um) to clknet_3_7_0_apb_pclk (177 um)
    eco: 187 slow nets, 269 buffers added, 6 clock nets to route again, 379 diodes removed
    [INFO RSZ-0034] Found 1922 slew violations.
    [INFO RSZ-0039] Resized 1418 instances.
    [INFO RSZ-0038] Inserted 425 buffers in 518 nets.
    eco: 0 nets over the limits after the electrical passes

The upsized drivers shortened scan paths: hold repair in ``shift`` found
215 endpoints (-0.119 ns at ``u_scale.llr_out_data[5]`` ``SCD``) and added
156 buffers, after which setup in ``func`` read -0.481 ns at
``u_scale.llr_out_data[0]``. Setup repair brought it to 0.000 ns but not to
the 0.05 ns margin::

    eco: repaired, func: setup 0.000 ns (tns 0.000), hold 0.050 ns (tns 0.000), 0 slew and 0 capacitance misses, ...
    eco: 897 cells added, 1501 resized, 0 moved, 2310 rewired, 379 removed, 8886 nets changed, 98.1% of the placed cells at their frozen locations

Detailed routing took 59 minutes (the first round's took 20): 44,467
violations after its first pass against 12,690 in the first round, and 0 at
the end. The antenna check then found 78 nets, and the repair stopped::

    [INFO ANT-0002] Found 78 net violations.
    eco: antenna repair round 1
    [INFO GRT-0012] Found 135 antenna violations.
    Signal 11 received
     2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
     3# grt::RepairAntennas::setDiodeLoc(odb::dbInst*, odb::dbITerm*, int, bool, ...)

The round had removed diodes in the same session, so the route was taken
up again in a new session from the checkpoint before detailed routing. It
routed exactly as before (the same violation count after each pass, 58
minutes) and stopped at the same point, so the fault follows the data and
not the session. The stage now keeps a checkpoint after detailed routing,
so that the next attempt can start the antenna repair without routing
again. Nothing of the round is in the final database, and ``make final``
still streams the first round.

Kit update
----------

The same steps ran inside the kit update's round as a trial, on the same
frozen final database. They found 605 nets (785 buffers, 953 diodes
removed); after the repair setup read -0.298 ns in ``func`` (tns -6.253 ns),
again on the ``llr_out_data`` registers (-1.736 ns before the setup repair),
and the trial was stopped before detailed routing. The kit round does not
take the electrical steps.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``08_routed_eco`` (sign-off)
     - this round, before routing (estimate on changed nets)
   * - slew pins over 0.5 ns at ss_100C_1v60
     - 782
     - 0
   * - capacitance pins over the limit
     - 3
     - 0
   * - setup, ``func``, ss_100C_1v60
     - +0.009 ns
     - 0.000 ns
   * - hold, ff_n40C_1v95
     - +0.039 ns
     - +0.050 ns
   * - ``pclk`` splits over 300 um from their driver
     - 3
     - 0

What is left
------------

* The antenna repair's fault. The next attempt starts from the checkpoint
  after detailed routing and finds the violation that the diode placement
  stops on (the repair's debug output names each net before its diodes);
  the nets beside the new buffers at the SRAM pins are the first suspects.
* The cost of the repair on the ``llr_out_data`` paths: upsizing for slew
  speeds up scan paths, and the hold buffers that follow take setup from
  the LLR output registers. Holding the hold repair to the scan input pins,
  or repairing slew on the scan trees alone, is the next step.
* ``electrical`` and ``clocks`` stay open with the figures of
  ``08_routed_eco``. This is the fourth attempt at the slew misses and the
  first at the ``pclk`` spread; neither reached a routed result.
