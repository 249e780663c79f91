Bassoon-NVT plan
================

Bassoon-NVT tracks the noise variance of every subcarrier of a DOCSIS 3.1
upstream OFDMA symbol, labels each bin thermal, ingress or impulse-prone, and
scales the demapper's LLRs by a factor for each bin before they reach the LDPC
decoder. It is one flat sky130hd block with ten SRAM macros, closed at 75 MHz.
What is seen at the ports and registers is specified in ``interface.rst``.
This document gives the structure, the budgets behind it, the floorplan and
the clocking.

The block is flat. At about 44,000 cells a partition would add abstract views,
a second timing model and a shared IR-drop budget without shortening any run
that matters, and an ECO is simpler on one database.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - module
     - domain
     - function
   * - ``nvt_eq_in``
     - clk
     - equalized stream intake, history writes, overwrite guard
   * - ``nvt_impulse``
     - clk
     - per-symbol sum of equalized power against a running average times a threshold
   * - ``nvt_update``
     - clk
     - initialisation, estimate intake, history and stats reads, residuals, power and ``TAPS`` correlations, averages, stats write-back, impulse decision queue
   * - ``nvt_classify``
     - clk
     - noise floor, floor-times-gain test, persistence and neighbor test, class words and their writes
   * - ``nvt_report``
     - clk
     - ``rpt_*`` word at the end of each symbol's update pass
   * - ``nvt_scale``
     - clk
     - LLR intake, class reads, factor lookup, 24 multiplies, rounding and clamp, east output stage with skid buffer
   * - ``nvt_regs``
     - clk
     - registers, factor table, memory access for APB
   * - ``nvt_apb_bridge``
     - both
     - APB3 slave in ``pclk``, four-phase request and acknowledge, held address and data
   * - ``nvt_sram_512x32``, ``nvt_sram_1024x8``
     - clk
     - wrappers of ``sky130_sram_2kbyte_1rw1r_32x512_8`` and ``sky130_sram_1kbyte_1rw1r_8x1024_8``
   * - ``nvt_clock_gate``, ``nvt_sync``, ``nvt_reset_sync``
     -
     - wrappers of ``sky130_fd_sc_hd__sdlclkp_1``, the two-flop synchronizer and the reset synchronizer

The averaging shifts follow the recursive averages of the CFAR detector
(*896 CFAR Detector*, "How it works") and of the streaming DSP core
(*Configurable 8-bit Streaming DSP Core*, "Operating Modes"), in which each
new value is blended in by a shift and an add. The output clamp follows the
saturation protection of the same DSP core, and the floor-times-gain test the
CFAR detector's comparison of the signal with its threshold times a gain.

Size
----

The number of correlation taps sets the size. The requirements plan about
37,000 cells at ``TAPS`` = 2 and accept 1 to 3. The first syntheses of the
full RTL, mapped for delay at the slow corner as the flow does, counted these
logic cells (buffers and ties aside, as the sign-off tool counts them):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - ``TAPS``
     - logic cells
     - registers
     - note
   * - 1
     - 44,108
     - 4,391
     - built
   * - 2
     - 52,864
     - 4,574
     -
   * - 3
     - 60,660
     - 4,757
     -

Each tap adds about 8,300 cells, twice the estimate, mostly in the four
13 by 13 products that a tap adds for each pair and in the delay-oriented
mapping. ``TAPS`` = 1 comes nearest to 37,000 and is the value built. An
area-oriented mapping gave 46,083 cells at ``TAPS`` = 2, still further from
the plan than ``TAPS`` = 1 with the delay mapping, and it gives up speed that
the long wires of a 3.3 mm block need.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 12 18 30 20 20

   * - memory
     - macros
     - organisation
     - port 0 (read/write)
     - port 1 (read)
   * - history
     - H0 to H3, 512x32
     - bin b in macro b mod 4, address b div 4
     - equalized writes
     - estimate-side reads
   * - stats
     - S0 to S3, 512x32
     - as history, one stats word a bin
     - initialisation, write-back
     - estimate-side reads
   * - class
     - C0, C1, 1024x8
     - bin b in macro b mod 2, address b div 2
     - initialisation, class writes
     - LLR-side reads

A pair of bins uses macros {0,1} when its pair number is even and {2,3} when
it is odd, so each history and stats port is busy at most every other cycle
and APB finds a free cycle within two. The class macros are written in every
cycle of an update pass, so an APB access to them waits for the gap between
passes (at least 550 cycles of each 1,500-cycle symbol at the 20 us period).

Read data leaves a macro after the falling edge, so the register that captures
it sits beside the macro's read pins and has half a cycle. The macros' output
goes unknown after every rising edge of their clock, so a read whose data is
still wanted is never taken from the macro again. The scaling path keeps the
class words of a stalled pair in a holding register instead of reading
again, which leaves port 1 idle during a stall.

The same capture edge that takes the data also starts to destroy it. Timing
analysis sees the data launched only by the falling edge, so its hold check
shows about half a cycle of slack and does not cover this. The clock tree
must therefore deliver the clock of each read-data capture register no later
than the read clock of its macro, less the register's hold time, at every
corner. A project script measures this difference on the routed design.

Update path
-----------

Counted from the edge E that captures an estimate pair:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - work
   * - E
     - ``est_*`` captured at the east edge, pair number from the pair counter
   * - E+1
     - history and stats read on port 1
   * - E+2
     - read data captured beside the macros, after its half-cycle path
   * - E+3
     - residuals registered
   * - E+4, E+5
     - power and correlation products in two multiplier stages
   * - E+6
     - new variance and correlation averages registered
   * - E+7
     - floor-times-gain test, persistence and neighbor test, new class and stats words registered
   * - E+8
     - class and stats words written on port 0

This meets the 8-cycle bound of the requirements with no cycle to spare. The
bound is fixed because the decoder returns the estimates of symbol n while
the LLRs of symbol n+1 are scaled at a fixed bin offset, so a deeper pipeline
would scale those LLRs with the class of symbol n-1.

Scaling path
------------

Counted from the edge L that captures an LLR pair at the west edge:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - work
   * - L
     - ``llr_in_*`` captured, pair number from the pair counter
   * - L+1
     - class words read on port 1 of C0 and C1
   * - L+2
     - class words captured beside the macros, or forwarded from a class write in the same cycle
   * - L+3
     - factors looked up by scale index
   * - L+4
     - 24 products of 6 by 8 bits, rounded and clamped to 6 bits
   * - L+5
     - transport stage across the block
   * - L+6
     - east output register

The path stalls as a whole on a registered stall signal through its stage
clock gates. ``llr_out_ready`` drives the output register's load enable
directly, because a registered ready would either lose a word or halve the
rate. The output register loads whenever it is empty, so a decoder that waits
for ``llr_out_valid`` before raising ``llr_out_ready`` cannot hang the path.
Behind it a two-entry skid buffer holds the words still in flight when the
stall takes effect, so the stall is raised when three words are held.

Symbol spacing
--------------

The impulse decision of symbol n needs all of its equalized bins. Counted
from the edge that captures the symbol's first equalized pair, the last pair
is captured at edge 949 and the decision is registered at edge 953. The
first estimate of symbol n arrives 8 cycles before symbol n+1 starts, at edge
T - 8 for a start-to-start spacing of T cycles, and its update decision uses
the impulse decision if that was registered by its edge E+6. So
953 <= T - 8 + 6, and the least spacing is 955 cycles, well inside the 1,500
cycles of a 20 us symbol. A pair whose decision comes too
early is left unchanged and counted, as ``interface.rst`` states.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - clock
     - port
     - period
     - registers
   * - ``clk``
     - ``clk``
     - 13.333 ns
     - the datapath, registers and memories
   * - ``pclk``
     - ``apb_pclk``
     - 20 ns
     - the APB side of ``nvt_apb_bridge``

In the ``shift`` mode both clocks run at 40 ns. The clocks are asynchronous.
APB reaches the core through four-phase request and acknowledge levels, each
through a two-flop synchronizer whose reset value is the idle state. Address,
write data and read data are held in flip-flops without reset while they
cross, and are qualified crossings. The crossing paths carry
``set_max_delay -ignore_clock_latency`` of one core period with
``set_false_path -hold``.

A core reset alone clears the core side of the handshake while the APB side
may still hold its request. The core therefore accepts a request only after
it has seen the request line low once since its reset, and it tells the APB
side through a third synchronized level, ``ready``, which is low from reset
until then. The APB side ends a transfer with ``apb_pslverr`` when it sees
``ready`` low. The interlock holds itself, so a core reset of any length is
seen. An APB reset alone drops the request, and the core completes the access
it had accepted. It must last long enough for the core to see the request
fall and drop its acknowledge: two ``clk`` edges through the synchronizer
and one more for the acknowledge register, 40 ns, so the minimum is four
``pclk`` periods (80 ns). The core reset has a minimum of two ``clk`` periods
to assert cleanly.

Interface budgets
-----------------

Each budget counts from the mean clock arrival at the port registers, and the
clock tree keeps every port register within 0.3 ns of that mean at every
corner. Setup uncertainty is 0.4 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - interface
     - outside
     - inside
     - path inside the block
   * - ``est_*`` in (east)
     - 8.7 ns
     - 4.23 ns
     - pad buffer, wire and port register setup
   * - ``llr_out_*`` out (east)
     - 8.7 ns
     - 4.23 ns
     - clock-to-output of the output register, buffer and wire
   * - ``llr_out_ready`` in (east)
     - 8.7 ns
     - 4.23 ns
     - a buffer tree to about 150 load enables of the output stage
   * - ``eq_*``, ``llr_in_*`` (west)
     - 6.0 ns
     - 6.93 ns
     - port registers and ready registers
   * - ``rpt_*`` out (north)
     - 5.3 ns
     - 7.63 ns
     - report registers
   * - APB (north, ``pclk``)
     - 10 ns
     - 9.6 ns
     - bridge registers

The east edge has the least room, and the late kit update raises wire
capacitance on exactly these paths, so the east port registers are placed at
the east edge and their paths keep setup slack in the frozen design.

Test
----

Full scan with eight chains stitched by location. Chain 7 holds the ``pclk``
registers and chains 0 to 6 the ``clk`` registers, balanced. No chain ends on
a synchronizer's first stage. In the ``shift`` mode ``scan_mode`` is 1, the
internal resets follow ``rst_n`` and ``apb_presetn`` directly, the SRAM
selects are held inactive, and every clock gate is open while ``scan_en`` is
high.

Floorplan
---------

The outline is fixed: a die of 3,236.32 by 2,030.08 um (6,569,950 um2) with a
10 um margin around a core of 3,216.32 by 2,010.08 um. It was derived once,
at RTL freeze, from the synthesized netlist at ``TAPS`` = 1 for a starting
utilization of 46% at 1.6:1, counted as the floorplan tool counts it. The
cells took 292,936 um2 and the ten macros 2,682,854 um2, so the core needed
2,975,790 / 0.46 = 6,469,000 um2. The flow takes the die from
``flow/config.tcl`` and no longer sizes it from each synthesis, so a later
RTL change moves neither the outline nor the pins, and ``make
check-floorplan`` fails on any other die.

.. code-block:: none

                          north: apb_*, rpt_* (met2)
     +--------------------------------------------------------------+
     |  60 um channel: stats write ports                             |
     |  [ S0 ]  [ S1 ]  [ S2 ]  [ S3 ]     MX, read ports face down   |
     |                                                              |
     |  eq intake     update pipeline      classifier    est intake |
     |  impulse                            [ C0 ] [ C1 ]  MX         |
     |  llr_in ======== LLR path (300 um band) ========> llr_out     |
     |                                                              |
     |  [ H0 ]  [ H1 ]  [ H2 ]  [ H3 ]     R0, read ports face up     |
     |  60 um channel: history write ports                           |
     +--------------------------------------------------------------+
                   south: clk, rst_n, scan_* (met2)

Each macro row is 4 x 683.1 + 3 x 60 = 2,912 um wide, centred, and stands
60 um inside the core edge, which leaves a channel for the write-face pins
and rows long enough for taps. The stats row is mirrored so that its read
face (``dout1``, ``clk1`` and the low read-address bits) looks into the
logic band, and the history row faces up for the same reason. C0 and C1
stand above a 300 um band kept for the LLR path, mirrored so that their
read pins face it. Macro top edges sit 0.3 um above a multiple of 6.9 um, the
global router's gcell pitch, so that the met2 and met4 obstructions 0.62 um
inside a macro's edge stay out of the gcell row that its edge pins route
out through. Each macro has a 10 um placement halo, and soft blockages
keep the channels between macros for the side-face address pins. The
read-data capture registers are placed beside their macro's read face
before global placement and released for legalization. Signals route on
met1 to met4, the east and west pins on met3 and the north and south pins
on met2.

The power grid runs met1 rails, met4 vertical straps at a 54.28 um pitch and
met5 horizontal straps at a 27.2 um pitch, 1.6 um wide, with the met5 straps
crossing the macros to reach their met4 supply pins. The straps end at the
west and east core edges, where the parent's ring meets them, and the
sign-off configuration takes those ends as the feed points for the static
IR-drop analysis.

The met5 straps carry the current from the edges to the middle of the die,
so their pitch sets nearly all of the drop. With both pitches at 27.2 um the
sign-off run measured 0.365% on VDD and 0.376% on VSS at 130.7 mW, against
the specification's 3%. The met4 straps only carry a row's current from a
met1 rail to the nearest met5 strap. A rail between two met4 straps a pitch
*p* apart, fed from both ends, drops *j r p*\ :sup:`2`/8, where a rail of
0.48 um met1 has *r* = 0.26 ohm/um and carries *j* = 3 x 10\ :sup:`-8` A/um at
130 mW over the core. At 54.28 um that is 3 uV, or 0.0002% of the supply, so
the met4 pitch is not set by the drop. It is set by the channels: every
60 um channel between macros must hold a whole met4 strap, or the rails of
the rows in that channel have no strap to reach, and 54.28 um (twice the
earlier pitch, on the same offset) is the widest multiple that does. The
met4 straps and their via stacks took tracks from the LLR bus and the
east-edge paths, and the wider pitch returns half of them. The met5 pitch
stays at 27.2 um, so the drop stays near 0.4%. An ECO that added 10% to the
power would add about 0.04 points, far inside the 3% budget.

ECO on the routed database
--------------------------

Detailed routing leaves hold misses at the SRAM inputs (the capture rule
moves the macro clocks after the last hold repair of global routing), slew
misses behind the diodes of the antenna repair, and the setup miss of the
LLR output registers. ``make eco`` (``flow/eco.tcl``) repairs them in one
round on the routed database, and ``make final`` streams its result. The
round takes these steps in order:

1. Extract the source at each corner with the kit's RC rules for that corner
   (max at ss_100C_1v60, nominal at tt_025C_1v80, min at ff_n40C_1v95), as
   sign-off extracts it. The flow's one nominal extraction read setup 0.06 ns
   better at the slow corner than sign-off did; with the corner rules the
   stage reads the sign-off figures (-0.162 ns setup, -0.262 ns hold on the
   database of ``36debf0``).
2. Repair the antennas left on the source's wires, so that their diodes load
   the nets before the slew repair.
3. Size the clock drivers for the sink slew.
4. Useful skew (``flow/eco_skew.tcl``). The LLR output registers load when
   ``llr_out_ready`` is high or ``llr_out_valid`` is low. That enable reaches
   the 144 registers of ``llr_out_data`` along the 300 um band through about
   3.1 ns of buffers and gates at ss_100C_1v60. Their leaves reach them up to
   0.17 ns before the clock's mean arrival, and the 5% early derate on a 5 ns
   tree takes about 0.25 ns more, so the path from the port's 8.7 ns budget
   misses by 0.16 ns. Timing repair found no move on it (-0.157 ns
   before and after, in a trial round). The same registers drive
   ``llr_out_*`` with 1.8 ns to spare. For each leaf whose registers all miss
   setup, a delay cell goes between the leaf's feed and its driver, and steps
   up the ladder ``clkbuf_2``, ``clkdlybuf4s15_2``, ``clkdlybuf4s18_2``,
   ``clkdlybuf4s25_2``, ``clkdlybuf4s50_2`` while the worst setup slack of
   every path to or from those registers improves, their hold slack stays
   above -0.10 ns (the hold repair follows) and each register stays within
   0.25 ns of the clock's mean arrival at every corner (review case R7 allows
   0.3 ns). The leaf's own driver still drives the registers, so their
   clock-pin slew does not change. None of the ladder's cells is banned by the
   kit update.
5. Synchronizer stages on one leaf. The net between a synchronizer's two
   stages is kept untouched (``flow/sync_pairs.tcl``), so the hold check
   between them rests on their clock skew alone, and no hold buffer can mend
   it. Where the second stage misses hold and both stages' leaves are behind
   the same clock gates, the first stage moves to the second stage's leaf. Its
   input is a crossing and its output goes only to the second stage, so no
   other path changes.
6. Repair slew, capacitance, setup and hold in both modes, with every register
   kept at its size (a resized register takes its clock, reset and scan-enable
   nets back to the router).
7. Legalize only the new and resized cells, with every other cell locked, and
   route globally only the nets whose pins changed.
8. Detailed routing of the changed nets. When the router stops on a pin
   without an access point (DRT-1231, met on an untouched reset pin), the
   stage clears that net and routes again in a new session from its
   checkpoint. The main routing stops after 28 iterations and an antenna
   round's after 14; markers left then have their nets cleared and routed
   again in a new session (14 iterations), up to six sessions. One kit round
   held a single met1 short from iteration 21 to at least 53, at 3 to 13
   minutes a stubborn-tile iteration; with the cap its routing left 2 nets
   with markers after 28 iterations, and the next session routed them clean
   (``runs/20_chain_round.rst``). Up to two antenna rounds follow, then fill, the supply
   connections, the legality, antenna and DRC counts, the extraction, and the
   timing reports.

Electrical round
~~~~~~~~~~~~~~~~

The antenna rounds of the ECO load nets with diodes after its slew repair,
and the sign-off of its result still found 782 pins over the 0.5 ns slew
limit at ss_100C_1v60 and an SRAM output over its capacitance limit. Most of
them sit on three kinds of net:

- The fanout trees of ``scan_en`` and ``scan_mode``. Both modes hold these
  ports constant by case analysis, and the resizer leaves a constant net
  alone, so the trees kept the small buffers of placement over spans of up
  to 2.4 mm (a ``buf_4`` driving 2,372 um and 53 diodes). Sign-off judges
  slew on them all the same, and the shift mode needs them to settle.
- Long nets that detailed routing took round a detour (a ``clkbuf_16``
  driving 0.80 pF of wire to one load 424 um away).
- The diodes themselves, which the antenna rounds hang at the far ends of
  the longest wires.

Two electrical rounds (stages ``9_eco_electrical`` and ``9_eco_slew``,
setting ``ECO_ELECTRICAL``) follow the timing round below, and three
repeater rounds follow them (below). A round reads the nets over the limit at
ss_100C_1v60 from the extracted source with the scan controls free, takes
their diodes off, and gives each group of loads within 200 um a ``buf_8``
at the group's centre (an SRAM output one buffer at its pin). A clock net
only loses its diodes and is routed again, since a new buffer would move its
registers' arrival. Every changed net is then estimated again in place of
its extracted wires, and the resizer repairs slew and capacitance with the
scan controls free, at the limits themselves (``ECO_SLEW_MARGIN`` and
``ECO_CAP_MARGIN`` at 0: margins of 20% and 10% resized 1,505 cells across
the design, tripled the routing time and left hold at -0.006 ns). The rest
of a round is the one above, without useful skew, with detailed routing in a
new session and a checkpoint after it. After its repair, a round takes out
the delay cells it added on paths under the setup margin where hold allows
(none were found). The second round feeds each group buffer from the driver
through a chain of repeaters, one every 250 um (``ECO_SLEW_REACH``).

OpenROAD's antenna repair names new diodes ``ANTENNA_<k>`` by counting up
from the first free number, and the diodes that a round removes leave gaps,
so a new diode met a name that was taken and the repair stopped with a
segmentation fault (``runs/10_electrical_round.rst``). A round therefore
numbers the diodes again, after it has counted its changes by name, so that
renamed diodes don't count as changed. Run on the ``pclk`` round's database
with margins of 20% and 10% (``runs/12_electrical_round.rst``), the round
lost 0.84 ns of setup on the LLR output registers to its hold and setup
repair; on the timing round's database at the limits
(``runs/14_electrical_rounds.rst``) it kept setup, and the two rounds took
sign-off's slew misses at ss_100C_1v60 from 640 to 195 and then 173, and
the SRAM outputs' capacitance misses from 3 to 0. Of what is left, 89 pins
are inputs of the rounds' own buffers, the worst on nets that cross an SRAM
row, where no repeater can stand.

The kit update's round takes the same electrical steps, with the repeaters.

Both SRAM masters block met1 to met4 over their whole area in their LEF
(``OBS``), and signals route on met1 to met4, so no net crosses a macro: a
net from one side of a macro row to the other goes round the macro, through
a 60 um channel between two macros or along the die edge. Each macro has its
port 0 pins on one long side and its port 1 pins on the other, so one port of
every macro faces the 60 um edge channel. A repeater chain along the L
through a macro had its repeaters legalized beside the macro, where one of
them still drove the whole detour. With ``ECO_SLEW_DETOUR`` set, a chain
follows the shortest path over a 20 um grid of the die with the macros and
their halos blocked instead (``macro_path`` in
``flow/eco_electrical.tcl``), and the L where that enters no macro. Tried
on the ECO level (``runs/15_eco_timing_rounds.rst``), 98 of 274 rebuilt
nets took such a path, and their repeaters piled up in the edge channel
under the ``hist`` macros and in the channels between macros: global
routing left 437 overflows there and detailed routing still had 450
violations after 14 iterations, when the run was stopped. The setting is
off in every stage; a chain that keeps off the macros must also spread its
repeaters over the channel's width and leave room for the edge channel's
SRAM nets.

Repeater rounds of the frozen level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three repeater rounds (``9_eco_repeat`` to ``9_eco_repeat3``,
``flow/eco_repeat.tcl``, 7 threads each) follow the electrical rounds, and
the edge-margin round below follows them. They are the ECO
level's repeater step, described under "Rounds of the ECO level" below:
the first with buf_16 and clkbuf_16 repeaters, slow drivers at their
largest size and clock nets included, the second and third with fit sizing
and a buf_4 beside logic gates with no larger size, at 0.499 ns. Sign-off's
count of pins over the slew limit at ss_100C_1v60 went 173, 30, 1 and 0
with setup +0.005 ns and hold +0.051 ns
(``runs/17_eco_repeat_rounds.rst``, ``runs/18_frozen_closure.rst``).

Edge-margin round of the frozen level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last round of the frozen level (``9_eco_margin``, 4 threads) is there
for the margin that "Margin for the update" below sets on the paths from
the decoder inputs. It runs the timing round's repair at each corner's RC
against the decoder inputs' input delay raised by 0.35 ns
(``ECO_EDGE_MARGIN``), without useful skew, and first rebuilds the fanout
trees of the select nets under ``llr_out_ready`` (``ECO_FANOUT_TREES``,
``flow/eco_fanout.tcl``): where a gate on those paths feeds at least 32
sinks through buffers, all within 300 um, the buffers go and the sinks hang
on one level of equal buffers at the centres of their clusters, with the
cluster count, buffer, trunk and root size that give the sinks the best
setup slack. Useful skew is left out, since on the ``llr_out_data``
registers it took them past review case R7 (0.321 ns at sign-off). On the
third repeater round's database the round rebuilt two trees (61 buffers
out, 15 in) and took sign-off's setup from +0.005 to +0.210 ns with hold at
+0.051 ns (``runs/19_edge_margin.rst``). ``make final`` streams it
(``FROZEN_FINAL``).

Far pclk splits
~~~~~~~~~~~~~~~

Three ``pclk`` splits hung on level-3 nets about 500 um from their drivers,
and the ``prdata`` registers behind them were clocked 0.744 ns after the
mean at ss_100C_1v60 (review case R7 allows 0.3 ns, sign-off 0.6 ns).
``make eco`` therefore runs a second round (``9_eco_clock``, setting
``ECO_CLOCK_MOVES``) on the first round's database, and the timing round
below follows it. A split more than 300 um from its driver moves to the nearest
driver of the same tree level where that is less than half as far, the
moved clock nets are estimated again, and the round's repair and routing
follow as above. On the first round's database this took
``clock_split_44`` (three ``prdata`` registers at the north edge) from
501 um to 143 um, and ``clock_split_45`` and ``clock_split_46`` from about
490 um to 180 um. The electrical rounds take the same step, which finds
nothing more to move after the ``pclk`` round.

Timing round
~~~~~~~~~~~~

The ``pclk`` moves cost the LLR output registers their last picoseconds of
setup (-0.003 ns at sign-off). A third round (stage ``9_eco_timing``) repeats
the first round's steps, useful skew and the repair at each corner's RC
extraction, on the ``pclk`` round's database. It gave the leaf of the worst
four registers a delay cell (0.3 ns of setup) and changed 45 nets. The
electrical rounds above follow it. Its thread count is pinned at 6, and
theirs at 7, the counts of the runs that made the databases.

Kit update
----------

The late kit update bans 25 cells and raises the wire capacitance of met1 to
met4. ``flow/kit_update.py`` writes the updated views from the installed kit
into ``build/kit_update/`` (``make kit-update``), and the ECO level
``bassoon_nvt_eco`` is built and signed off with them. Every other view of the
kit is used as installed.

Banned cells
~~~~~~~~~~~~

The three Liberty files (ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95) hold
exactly the same banned cells, and the updated copies leave all of them out.
``build/kit_update/banned_cells.txt`` lists them, and ``make check-banned``
holds a netlist to that list.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - group
     - cells (``sky130_fd_sc_hd__`` left off)
   * - drive-1 clock buffers
     - ``clkbuf_1``, ``clkdlybuf4s15_1``, ``clkdlybuf4s18_1``, ``clkdlybuf4s25_1``, ``clkdlybuf4s50_1``, ``lpflow_clkbufkapwr_1``
   * - drive-1 clock inverters
     - ``clkinv_1``, ``lpflow_clkinvkapwr_1``
   * - drive-1 clock gates
     - ``dlclkp_1``, ``sdlclkp_1``
   * - four-input multiplexers
     - ``mux4_1``, ``mux4_2``, ``mux4_4``
   * - inverted-input AND-OR and OR-AND
     - ``a2bb2o_1``, ``a2bb2o_2``, ``a2bb2o_4``, ``a2bb2oi_1``, ``a2bb2oi_2``, ``a2bb2oi_4``, ``o2bb2a_1``, ``o2bb2a_2``, ``o2bb2a_4``, ``o2bb2ai_1``, ``o2bb2ai_2``, ``o2bb2ai_4``

The kit has no drive-1 ``clkinvlp`` cell (its smallest is ``clkinvlp_2``), so
none is banned. The keep-alive ``lpflow_clkbufkapwr_1`` and
``lpflow_clkinvkapwr_1`` are a drive-1 clock buffer and inverter, so they are
banned as well, although the flow never uses ``lpflow`` cells.

The frozen final netlist holds 162 instances of five banned cells, which the
ECO must replace:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - cell
     - instances
     - source
   * - ``sdlclkp_1``
     - 118
     - the RTL's clock gate cell in ``nvt_clock_gate``
   * - ``clkinv_1``
     - 29
     - synthesis
   * - ``clkbuf_1``
     - 12
     - repair buffers
   * - ``o2bb2ai_1``
     - 2
     - synthesis
   * - ``a2bb2oi_4``
     - 1
     - synthesis, resized in repair

The RTL's own clock gate, ``nvt_clock_gate``, instantiates ``sdlclkp_1``.
Synthesis of the frozen RTL against the updated Liberty stops on it, so the
ECO level takes its RTL from a copy to which ``eco/nvt_clock_gate.patch``
gives ``sdlclkp_2`` (``make eco-rtl``), and its reference netlist from a
synthesis of that copy with the updated Liberty (``make eco-synth``, 45,641
cells, none banned). The frozen RTL is unchanged.

Wire capacitance
~~~~~~~~~~~~~~~~

Capacitance per unit length rises by 12% on met1 and met2 and by 8% on met3
and met4. Resistance and every other layer stay as installed. The flow reads
the first three views below when ``CELL_LIB_DIR``, ``TECH_LEF``, ``LAYER_RC``
and ``RCX_RULES`` point at them, and sign-off extracts each corner with the
raised copy of the kit's calibre rules of its RC corner.

The layer RC of the flow (``setRC.tcl``) is raised for signal and clock
wires alike, because both take their values from the layer:

.. list-table::
   :header-rows: 1
   :widths: 20 15 30 35

   * - layer
     - factor
     - installed (pF/um)
     - updated (pF/um)
   * - met1
     - 1.12
     - 1.72375E-04
     - 1.93060E-04
   * - met2
     - 1.12
     - 1.36233E-04
     - 1.52581E-04
   * - met3
     - 1.08
     - 2.14962E-04
     - 2.32159E-04
   * - met4
     - 1.08
     - 1.48128E-04
     - 1.59978E-04

In the technology LEF both capacitance statements of each layer are raised:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - layer
     - ``EDGECAPACITANCE`` installed
     - ``EDGECAPACITANCE`` updated
     - ``CPERSQDIST`` installed
     - ``CPERSQDIST`` updated
   * - met1
     - 40.567E-6
     - 45.435E-6
     - 25.7784E-6
     - 28.8718E-6
   * - met2
     - 37.759E-6
     - 42.2901E-6
     - 16.9423E-6
     - 18.9754E-6
   * - met3
     - 40.989E-6
     - 44.2681E-6
     - 12.3729E-6
     - 13.3627E-6
   * - met4
     - 36.676E-6
     - 39.6101E-6
     - 8.41537E-6
     - 9.0886E-6

The OpenRCX rules number the routing layers from li1, so met1 to met4 are
``Metal 2`` to ``Metal 5``. The script takes this numbering from the
technology LEF and checks it against the wire width of each layer's tables. In every ``OVER``, ``UNDER``,
``OVER m UNDER n`` and ``DIAGUNDER`` table of those metals, the coupling and
fringe columns of each ``DIST`` row are raised, and distance and resistance
are kept. ``RESOVER`` tables hold resistance alone and are kept, as are the li1
tables, even those under met1, because they hold li1 wire capacitance. Each
rules file has 172, 183, 170 and 133 rows raised on met1 to met4. The table
gives, as an example, the first row of each metal's ``OVER 0`` table (the
wire over the substrate at its minimum spacing) in the flow's rules and the
nominal sign-off rules, in the rules' own units. The max and min rules are
raised by the same factors:

.. list-table::
   :header-rows: 1
   :widths: 10 30 15 15 15 15

   * - layer
     - rules
     - coupling installed
     - coupling updated
     - fringe installed
     - fringe updated
   * - met1
     - flow
     - 0.000138118
     - 0.000154692
     - 5.73561e-06
     - 6.42388e-06
   * - met1
     - nominal (sign-off)
     - 0.000105491
     - 0.00011815
     - 9.52417e-06
     - 1.06671e-05
   * - met2
     - flow
     - 0.000136816
     - 0.000153234
     - 6.4904e-06
     - 7.26925e-06
   * - met2
     - nominal (sign-off)
     - 0.000104487
     - 0.000117025
     - 8.43597e-06
     - 9.44829e-06
   * - met3
     - flow
     - 0.00014806
     - 0.000159905
     - 6.0032e-06
     - 6.48346e-06
   * - met3
     - nominal (sign-off)
     - 0.000110251
     - 0.000119071
     - 9.54098e-06
     - 1.03043e-05
   * - met4
     - flow
     - 0.000146568
     - 0.000158293
     - 5.02495e-06
     - 5.42695e-06
   * - met4
     - nominal (sign-off)
     - 0.000108308
     - 0.000116973
     - 8.19535e-06
     - 8.85098e-06

Margin for the update
~~~~~~~~~~~~~~~~~~~~~

The decoder inputs on the east edge and the LLR paths keep only 35% of the
core period inside the block (4.67 ns), so they feel the raised
capacitance first. The routed database of the first full pass (commit ``fd4bf1d``) was
extracted with the installed and with the raised rules and timed at
ss_100C_1v60 in the ``func`` mode with the installed cells (``make
kit-cost``, ``scripts/kit_cost.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - paths
     - installed (ns)
     - raised (ns)
     - cost (ns)
   * - from ``est_*`` and ``llr_out_ready``
     - +0.061
     - -0.002
     - 0.063
   * - from ``llr_in_*``
     - +3.130
     - +2.997
     - 0.133
   * - to ``llr_out_*``
     - +2.114
     - +2.042
     - 0.072

The update costs those paths at most 0.133 ns of setup slack. The frozen
design must keep at least twice that, 0.27 ns, on every path from or to
these ports at ss_100C_1v60, so that the ECO has room for the cells it swaps
as well as the wires.

On the frozen level's final database (``make final`` at commit ``3411fca``)
``make kit-cost`` reads +0.007 / -0.088 ns (cost 0.095 ns) from the decoder
inputs, +3.047 / +2.874 ns (0.173 ns) from ``llr_in_*`` and +1.733 /
+1.666 ns (0.067 ns) to ``llr_out_*``. The margin is kept on the LLR paths
and not on the decoder inputs, where the ECO level recovers the cost with
useful skew on the LLR output registers (``runs/09_kit_update_eco.rst``).
On the final database of commit ``3f3dddd`` it reads -0.011 / -0.108 ns
(cost 0.097 ns) from the decoder inputs, +3.051 / +2.878 ns (0.173 ns) from
``llr_in_*`` and +1.394 / +1.354 ns (0.040 ns) to ``llr_out_*``. The
edge-margin round above was written for the decoder inputs; on the final
database of commit ``b14fe8f`` ``make kit-cost`` reads +0.213 / +0.100 ns
(cost 0.113 ns) from them, +3.050 / +2.877 ns (0.173 ns) from
``llr_in_*`` and +1.378 / +1.337 ns (0.041 ns) to ``llr_out_*``. The
decoder inputs now keep more than the update costs them, but not the
0.27 ns set here: 0.057 ns short, on ``est_data`` paths of 1.46 mm, the
select tree under ``llr_out_ready`` and its skid path to ``llr_in_ready``
(``runs/19_edge_margin.rst``, ``signoff/pending``).

A third round aimed at the ``est_data`` paths, whose nine buffers over
1.46 mm (several side by side, a few fF apart) cost 3.0 ns: the trial round
``9_eco_chains`` (``make eco-chains``, ``flow/eco_chains.tcl``; not
streamed) takes such a chain apart and puts in its place the count and size
of repeaters that give the sink the best setup on wires estimated from
placement, then repairs against the decoder inputs' input delay raised by
0.45 ns. It rebuilt four chains (three ``est_data`` chains of 8 or 9
buffers into one ``buf_12`` each). The ``est_data`` paths left the worst
list, but ``make kit-cost`` on its database reads +0.215 / +0.134 ns from
the decoder inputs (cost 0.081 ns), now on the paths from ``llr_out_ready``
to ``u_scale.llr_in_ready`` and the ``llr_out_data`` load enables, which
neither it nor the repair improved; sign-off read setup +0.242 ns and 15 pins
over the 0.5 ns slew limit at ss_100C_1v60 (0.65 ns at
``u_update.est_data_q[13]``), since the routed 730 um halves are slower than
their placement estimate. It is not taken (``runs/20_chain_round.rst``).
Three rounds have aimed at this margin; the best taken figure stays
+0.213 ns, and the row ``kit-cost`` of ``signoff/pending`` keeps it with
what limits it: the 1.1 mm from the ``llr_out_ready`` pin to the
``u_scale`` registers through a gate, three buffers with side branches and the
select tree (1.7 ns before the tree), the ``a221o_1`` enable gate of each
register (0.52 ns), and 0.55 ns of sign-off's 5% derate on the clock tree.

Rounds of the ECO level
~~~~~~~~~~~~~~~~~~~~~~~

``make eco-level`` runs ten rounds on the frozen level's final database,
each with ``flow/eco.tcl`` under the updated views. The kit round
(``9_eco``) swaps the banned cells, repairs with useful skew at each corner's
RC extraction and rebuilds the nets over the slew and capacitance limits
with repeater chains, as the frozen level's electrical rounds do. Routed,
it missed setup by 0.285 ns on an input path from ``est_data[16]``, where a
chain every 250 um ran through a class macro and its first two repeaters
were legalized round it. Two timing rounds follow (``9_eco_timing`` and
``9_eco_setup``): the kit round's useful skew and repair without the
electrical steps, each on the database before it. The first
delayed the clock of eight leaves of registers that capture the decoder
inputs and took sign-off's setup to -0.009 ns and its slew misses at
ss_100C_1v60 from 703 to 215; the second took the slew misses to 171 and
left setup at -0.012 ns on six ``llr_out_data`` registers behind
``llr_out_ready`` (``runs/15_eco_timing_rounds.rst``). Their leaf has a
delay cell already, the smallest further delay cell would take the
registers past the skew step's 0.25 ns offset from the mean arrival (review
case R7), and a larger last gate slows the driver that it shares with seven
others. The repair had read +0.002 ns on that path, since it times a
changed cell on an estimate of its nets. A sizing round (``9_eco_sizing``,
``flow/eco_sizing.tcl``) therefore swaps gate sizes on the worst
paths with every net kept on its extracted wires at each corner's RC, and
keeps a swap only if hold stays at its margin and no slew or capacitance
miss is added. It took six large buffers and inverters of the
``llr_out_ready`` fan-out one or more sizes down, in place, and sign-off's
setup to +0.068 ns (``runs/16_eco_sizing_round.rst``). It left 171 pins
over the slew limit at ss_100C_1v60, most on the input nets of repeaters
that stand on each side of an SRAM row: the router takes such a net round
the macro, largely on met1 and met2 along the macro and die edges (up to
1.6 mm, 2.7 kOhm and 0.36 pF). Five repeater rounds follow
(``9_eco_repeat`` to ``9_eco_repeat5``, ``flow/eco_repeat.tcl``). Each
reads the routed wire of every net with a standard-cell pin over the limit as a graph weighted by each layer's resistance, and puts one to
three repeaters at equal shares of the resistance on the path to the
farthest load, so that a repeater stands in the channel that the wire
took; a slow driver on a short wire is sized up instead, and from the
third round on a logic gate with no larger size gets a buf_4 beside it.
The first round used buf_8 and clkbuf_8 and took clock nets too, the
second buf_16 and clkbuf_16 with slow drivers at their largest size, the
third to fifth sized drivers to fit, the fourth and fifth at 0.499 ns.
Sign-off's count at ss_100C_1v60 went 171, 71, 56, 25, 2 and 0
(``runs/17_eco_repeat_rounds.rst``). The first repeater round's clkbuf_8
on a split of the register tree left three leaves one buffer deeper than
their siblings, and the ``rpt_data`` port registers behind them 0.43 ns
after the mean ``clk`` arrival at ss_100C_1v60 (review case R7, 0.3 ns). A
hoist round (``9_eco_hoist``, ``flow/eco_hoist.tcl``) therefore hangs each
clock repeater whose loads are all register-tree leaf buffers on its
split's input net, beside the split, where the estimated slew on both nets
stays under 0.4 ns; a trial on the fifth round's database took R7 to
+0.263 ns with setup +0.056 ns (``runs/18_frozen_closure.rst``). The final
stage streams the hoist round.

The figures in this section come from the rounds on the frozen level's
former final database (``9_eco_slew``, commit ``e4dd099``). Since the
frozen level now streams its third repeater round, every round of the ECO
level runs again on that database, the rounds after the kit round with 10
threads each.

RTL freeze
----------

The RTL is frozen at commit ``678b7a7``, the last commit that changes
``rtl/`` or ``design.json``. At ``TAPS`` = 1 its synthesized netlist has
44,108 logic cells (45,695 cells with 1,506 buffers and 81 ties, 4,391
registers) and ten macros. The cells take 292,936 um2 and the macros
2,682,854 um2, which gives a starting utilization of 46.0% on the
3,216.32 by 2,010.08 um core (``make floorplan``, ``synth_stat.txt`` and the
floorplan log). The outline is therefore a die of 3,236.32 by 2,030.08 um.

Any later change to the RTL needs a reason from a report, a review case or
a failing test, and the reason is recorded with the change.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - module
     - change
     - reason
   * - ``nvt_regs``
     - a register stage (``memory_word``) between the selection of the
       captured SRAM word and the read-back mux, one more core cycle for an
       APB memory read
     - the first sign-off run missed setup by 0.349 ns at ss_100C_1v60 on
       five endpoints of ``cmd_rdata``, from ``g_capture_512x32[0].stats_word``
       across the die through the word selection and the register read-back
       mux, 12.0 ns of data path and 1.05 ns of clock skew against it
       (``runs/06_first_signoff.rst``) A change asked
for after sign-off is made as an ECO on the routed database, with the RTL
change kept as a patch in ``eco/``.
