Bassoon-NVT interface
=====================

Bassoon-NVT sits between the demapper and the LDPC decoder of a DOCSIS 3.1
upstream OFDMA receiver. It keeps a noise variance and neighbor correlation
for each of the 1,900 subcarriers (bins) of a symbol, labels each bin thermal,
ingress or impulse-prone, and scales the demapper's LLRs by a factor chosen
for each bin before they go to the decoder. This document gives what you see
at the ports and registers, fully enough to write a checking model from.

All core-side ports are sampled and driven on the rising edge of ``clk``. In
this document "edge E" is the rising edge of ``clk`` at which an input
transfer is captured, and later edges are counted from it.

Ports
-----

Every input is captured in a flip-flop before any logic, and every output
comes from a flip-flop, except ``llr_out_ready`` (see `Scaling path`_).

.. list-table::
   :header-rows: 1
   :widths: 10 22 6 6 10 46

   * - edge
     - port
     - dir
     - width
     - clock
     - function
   * - west
     - ``eq_valid``
     - in
     - 1
     - clk
     - equalized pair offered
   * - west
     - ``eq_ready``
     - out
     - 1
     - clk
     - equalized pair accepted when both are high
   * - west
     - ``eq_data``
     - in
     - 59
     - clk
     - two equalized bins and the index of the even bin
   * - west
     - ``llr_in_valid``
     - in
     - 1
     - clk
     - LLR pair offered
   * - west
     - ``llr_in_ready``
     - out
     - 1
     - clk
     - LLR pair accepted when both are high
   * - west
     - ``llr_in_data``
     - in
     - 144
     - clk
     - twelve 6-bit LLRs for each of two bins
   * - east
     - ``est_valid``
     - in
     - 1
     - clk
     - soft estimate pair present; there is no back-pressure
   * - east
     - ``est_data``
     - in
     - 40
     - clk
     - two bins of 10-bit I and Q estimates
   * - east
     - ``llr_out_valid``
     - out
     - 1
     - clk
     - scaled LLR pair offered
   * - east
     - ``llr_out_ready``
     - in
     - 1
     - clk
     - scaled LLR pair taken when both are high
   * - east
     - ``llr_out_data``
     - out
     - 144
     - clk
     - scaled LLRs, laid out as ``llr_in_data``
   * - north
     - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``. It may stop between transfers. After a core reset made while it was stopped, the 12-cycle window under Resets counts from its first edge.
   * - north
     - ``apb_presetn``
     - in
     - 1
     -
     - APB reset, active low, asynchronous assertion
   * - north
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB3 control
   * - north
     - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address; bits 1:0 are ignored
   * - north
     - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - north
     - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data, valid in the cycle in which ``apb_pready`` is high
   * - north
     - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - pclk
     - transfer end and error
   * - north
     - ``rpt_valid``
     - out
     - 1
     - clk
     - one-cycle pulse for each symbol report
   * - north
     - ``rpt_data``
     - out
     - 16
     - clk
     - symbol report, held until the next one
   * - south
     - ``clk``
     - in
     - 1
     -
     - core clock, 75 MHz (13.333 ns)
   * - south
     - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - south
     - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - south
     - ``scan_mode``
     - in
     - 1
     -
     - test mode; 0 in functional operation
   * - south
     - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - south
     - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs; 0 in the RTL, driven by the chains after scan insertion

In functional operation ``scan_en`` and ``scan_mode`` are held at 0.

Data formats
------------

All samples are two's complement. Bin ``b`` is the even bin of a pair and
``b+1`` the odd one. Pair ``j`` holds bins ``2j`` and ``2j+1``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - bus
     - bits
     - field
   * - ``eq_data``
     - 11:0, 23:12
     - I and Q of bin ``b``, 12 bits each (full scale ±1 is ±2048)
   * - ``eq_data``
     - 35:24, 47:36
     - I and Q of bin ``b+1``
   * - ``eq_data``
     - 58:48
     - index ``b`` of the even bin, unsigned
   * - ``est_data``
     - 9:0, 19:10
     - I and Q estimate of bin ``b``, 10 bits each (full scale ±1 is ±512)
   * - ``est_data``
     - 29:20, 39:30
     - I and Q estimate of bin ``b+1``
   * - ``llr_in_data``
     - 6k+5:6k, k = 0..11
     - LLR ``k`` of bin ``b``, 6 bits
   * - ``llr_in_data``
     - 72+6k+5:72+6k, k = 0..11
     - LLR ``k`` of bin ``b+1``
   * - ``rpt_data``
     - 10:0
     - number of bins labelled ingress by the symbol's update pass
   * - ``rpt_data``
     - 13:11
     - 0
   * - ``rpt_data``
     - 14
     - 1 if any pair of the symbol was left unchanged because its impulse decision was late
   * - ``rpt_data``
     - 15
     - 1 if the symbol was flagged as impulse-hit

Symbols and streams
-------------------

A symbol has 1,900 bins, sent as 950 pairs in order of rising index on each
of the three input streams. ``eq_data`` carries the index (0, 2, ... 1,898);
the estimate and LLR streams carry none, and the block counts their pairs from
0 to 949 and then starts the next symbol. The demapper and the decoder are
reset with ``rst_n`` and start again at a symbol start. Indices that are odd,
out of order or above 1,898 are not supported.

The estimates of symbol ``n`` are the decoder's answer to the LLRs of symbol
``n``. They must arrive after the equalized pairs of symbol ``n`` and at least
8 cycles before the first LLR pair of symbol ``n+1``, at the same pair offset
for every pair, so that each LLR pair is scaled with the class that the
previous symbol gave its bins.

The block needs these spacings, which the workload meets at the 20 us symbol
period (1,500 cycles):

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - rule
     - value
   * - start-to-start spacing of symbols on the eq stream, with estimates 8 cycles ahead of the next symbol's LLRs
     - at least 955 cycles
   * - idle cycles on the estimate stream between the last pair of one symbol and the first pair of the next
     - at least 2
   * - estimate of pair ``j`` after the equalized pair ``j`` of the same symbol
     - captured at the same edge or later

The first figure is the 950 cycles of a symbol, plus the estimate offset of
8, plus the impulse detector's latency of 4, less the 7 edges from estimate
capture to the update decision. What the block does when a spacing is shorter
is given under `Where requests meet`_.

Update path
-----------

For each estimate pair the block reads the equalized bins that wait in the
history memory and the stats words of both bins, forms the residuals, their
power and their correlation with the ``TAPS`` previous bins of the same
symbol, and writes new stats words and class words. ``TAPS`` is a parameter
of 1, 2 or 3 (1 in this build, see ``plan.rst``), readable in the ``ID`` register.

For bin ``b`` with history sample ``(hI, hQ)`` and estimate ``(eI, eQ)``:

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - quantity
     - definition
     - range
   * - ``rI``, ``rQ``
     - ``hI - 4*eI``, ``hQ - 4*eQ``
     - 13 bits signed
   * - ``p``
     - ``rI*rI + rQ*rQ``
     - 25 bits unsigned
   * - ``c_k``
     - ``rI(b)*rI(b-k) + rQ(b)*rQ(b-k)``, k = 1 .. ``TAPS``
     - 26 bits signed
   * - ``x_k``
     - sign of ``c_k`` (+1 for ``c_k >= 0``, else -1) if ``4*|c_k| >= p(b) + p(b-k)``, else 0
     - -1, 0, +1
   * - ``P``
     - ``min(p >> 4, 65535)``
     - 16 bits unsigned

Bin ``b-k`` is the bin of the same symbol received ``k`` bins earlier,
whatever the gap in cycles between the pairs. A bin with ``b < k`` has no such
neighbor, and its tap ``k`` field is written back unchanged.

The averages use an arithmetic right shift ``>>>`` that rounds toward minus
infinity, with the shifts taken from the ``AVG`` register:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - field
     - update
     - width
   * - variance ``v``
     - ``v + ((P - v) >>> VAR_SHIFT)``
     - 16 bits unsigned
   * - correlation ``a_k``
     - ``a_k + ((X_k - a_k) >>> CORR_SHIFT)``, with ``X_k = x_k * (2^(W-1) - 1)``
     - ``W`` bits signed
   * - persistence ``s``
     - ``min(s+1, 15)`` if the bin exceeds the floor test, else ``max(s-1, 0)``
     - 4 bits unsigned

``W`` is 12 / ``TAPS``: 12, 6 or 4 bits. The stats word of a bin is:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bits
     - field
   * - 15:0
     - variance ``v``
   * - 19:16
     - persistence ``s``
   * - 20+W*(k-1)+W-1 : 20+W*(k-1)
     - correlation ``a_k``, k = 1 .. ``TAPS`` (31:20 at ``TAPS`` = 1; 25:20 and 31:26 at 2; 23:20, 27:24 and 31:28 at 3)

Classifier
----------

The classifier compares each bin's new variance with a noise floor times a
programmable gain, as a CFAR detector does. The floor ``F`` is one value for
the whole block, held with 8 fraction bits. It changes once per symbol, when
the symbol's update pass ends: with ``M`` the sum of the new variances of all
1,900 bins shifted right by 11,

* the first symbol after reset that is not flagged sets ``F = M * 256`` (the
  floor is then primed), where ``M`` counts the variance field that each pair
  writes back, new or unchanged;
* each later symbol that is not flagged sets
  ``F = F + ((M * 256 - F) >>> FLOOR_SHIFT)``;
* a flagged symbol leaves ``F`` unchanged.

Write ``Fi`` for ``F >> 8``. A bin exceeds the floor if the floor is primed
and ``16 * v > Fi * GAIN``, where ``v`` is its new variance and ``GAIN`` is in
units of 1/16. The class and the 4-bit level ``L`` of a bin are then:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - code
     - class
     - condition, first that holds
   * - 1
     - ingress
     - ``s >= PERSIST_THR`` and ``|a_k| >= 2^(W-2)`` for some tap ``k`` (the new values)
   * - 2
     - impulse-prone
     - the bin exceeds the floor in this symbol
   * - 0
     - thermal
     - otherwise

``L = min(max(lg(v) - lg(Fi) + 8, 0), 15)``, where ``lg(x)`` is the position
of the leading one of ``x`` and ``lg(0) = 0``. Code 3 is never written by the
block. The class word of a bin is 8 bits: class in bits 7:6 and the scale
index ``{class, L}`` in bits 5:0.

The tests of symbol ``n`` use the floor as it stood after symbol ``n-1``
(given the 2 idle estimate cycles above).

Impulse detector
----------------

For each symbol the detector sums ``I*I + Q*Q`` over the 1,900 equalized bins
and shifts the sum right by 11 to give ``S`` (23 bits). It keeps a running
average ``A`` of ``S``, with 8 fraction bits, and ``Ai = A >> 8``.

* The first symbol after reset is not flagged and sets ``A = S * 256``.
* A later symbol is flagged if ``16 * S > Ai * IMP_THR`` (``IMP_THR`` in
  units of 1/16). If it is not flagged, ``A = A + ((S * 256 - A) >>> IMP_SHIFT)``.

The decision for a symbol is ready at edge ``Q + 4``, where ``Q`` is the edge
that captured the symbol's last equalized pair (index 1,898). ``CTRL.FREEZE``
makes every symbol count as flagged for the update path (the detector's own
average and ``rpt_data[15]`` are unaffected).

Estimate pairs of a flagged symbol write their stats words back unchanged,
write no class word, add nothing to the floor and count no ingress bins.

Update timing
-------------

An estimate pair captured at edge E is handled at fixed edges; there are no
stalls on this path.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - event
   * - E
     - ``est_data`` captured, pair number taken from the pair counter
   * - E+1
     - history and stats words read
   * - E+7
     - update decision, using the impulse decision of the pair's symbol if it was ready at edge E+6 or earlier
   * - E+8
     - stats words and class words written

The history read at E+1 sees every equalized pair captured at edge E or
earlier. An LLR pair reads its class words when it leaves the capture stage,
at the first edge R after its capture edge L that finds ``llr_in_ready`` high
in the cycle before it (R = L+1 when the path is not stalled). It is scaled
with the class words written by estimate pairs captured at edge ``R - 8`` or
earlier, so an estimate 8 cycles ahead of the LLR pair of the same bins
always reaches it. The estimate-to-class-write latency is 8 cycles.

If the impulse decision of the pair's symbol is not ready at edge E+6, the
pair is handled as if the symbol were flagged, except that its unchanged
variance counts in ``M``. The ``LATE`` counter counts it
and the symbol's report has bit 14 set.

The report of a symbol appears with ``rpt_valid`` high for one cycle after
edge E+9 of its last pair (pair 949), that is ``rpt_valid`` is registered at
edge E+9.

Scaling path
------------

An LLR pair captured at edge L reads the class words of its two bins, looks
up the 8-bit factor ``f`` of each bin's scale index in the ``FACTOR`` table,
and scales each LLR ``x`` of the bin to

    ``y = min(max((x * f + 32) >>> 6, -32), 31)``

so a factor of 64 passes the LLR unchanged. The path keeps the order of the
pairs and loses or repeats none.

``llr_out_valid`` and ``llr_out_data`` come from an output register. The
register loads a new pair at an edge at which ``llr_out_ready`` is high or
``llr_out_valid`` is low, so an empty output stage fills whatever the state
of ``llr_out_ready``. A pair is taken at each edge at which ``llr_out_valid``
and ``llr_out_ready`` are both high. ``llr_out_ready`` may change in any
cycle, independently of ``llr_out_valid``.

With ``llr_out_ready`` held high and LLR pairs offered back to back, the path
accepts and delivers one pair per cycle. The latency from the capture edge
to the edge at which ``llr_out_valid`` first shows the pair is 6 cycles when
the path is not stalled and no word from an earlier stall waits behind the
output register. Each such word adds one cycle until a gap in the LLR stream
lets it out. While ``llr_out_ready`` is low, up to three pairs
wait at the east edge, after which ``llr_in_ready`` falls.

``apb_pready`` is high only in the cycle that ends a transfer, and
``apb_pslverr`` only with it.

Registers
---------

The registers are 32 bits wide at word addresses. Bits not listed read 0 and
ignore writes. An address not listed reads 0, ignores writes and does not
raise ``apb_pslverr``. Every access crosses to the core clock, so a transfer
takes several ``pclk`` cycles with ``apb_pready`` low. A ``MEM_DATA`` read
spends four core cycles between the cycle in which its macro port is granted
and the cycle in which its word reaches the APB side: one to read the macro,
one to capture the word beside it, one to select it and one to return it.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 20 12 36

   * - address
     - register
     - access
     - field
     - reset
     - function
   * - 0x000
     - ``ID``
     - RO
     - 31:8, 7:0
     - 0x4E5601, TAPS
     - identification and the ``TAPS`` value
   * - 0x004
     - ``CTRL``
     - RW
     - 0 ``FREEZE``
     - 0
     - 1 makes the update path treat every symbol as flagged
   * - 0x008
     - ``STATUS``
     - RO
     - 0 ``INIT_DONE``, 1 ``FLOOR_PRIMED``, 2 ``IMP_PRIMED``, 3 ``LAST_IMPULSE``
     - 0
     - initialisation ended; floor and impulse average primed; decision of the latest symbol
   * - 0x00C
     - ``AVG``
     - RW
     - 2:0 ``VAR_SHIFT``, 6:4 ``CORR_SHIFT``, 10:8 ``FLOOR_SHIFT``, 14:12 ``IMP_SHIFT``
     - 3, 2, 2, 3
     - averaging shifts
   * - 0x010
     - ``CFAR``
     - RW
     - 7:0 ``GAIN``, 11:8 ``PERSIST_THR``, 23:16 ``IMP_THR``
     - 0x30, 4, 0x20
     - floor gain and impulse threshold in units of 1/16, persistence threshold
   * - 0x014
     - ``FLOOR``
     - RO
     - 15:0
     - 0
     - ``Fi``
   * - 0x018
     - ``IMP_AVG``
     - RO
     - 22:0
     - 0
     - ``Ai``
   * - 0x01C
     - ``DISCARDED``
     - RO, write clears; a count in the same core cycle is kept
     - 15:0
     - 0
     - estimate pairs discarded during initialisation, saturating at 65,535
   * - 0x020
     - ``LATE``
     - RO, write clears; a count in the same core cycle is kept
     - 15:0
     - 0
     - estimate pairs handled as flagged because their impulse decision was late, saturating
   * - 0x040
     - ``MEM_ADDR``
     - RW
     - 10:0 ``BIN``, 13:12 ``MEM``
     - 0
     - bin and memory (0 history, 1 stats, 2 class) of the next ``MEM_DATA`` access
   * - 0x044
     - ``MEM_DATA``
     - RW
     - 31:0
     -
     - a read or write of the addressed memory word
   * - 0x100 + 4i
     - ``FACTOR[i]``
     - RW
     - 7:0
     - 64
     - factor of scale index i, i = 0 .. 63

``AVG``, ``CFAR`` (except ``IMP_THR``) and ``CTRL`` are sampled by the update
path when it captures pair 0 of a symbol, so a write takes effect from the
next symbol that starts after the write has completed. ``IMP_THR`` and
``IMP_SHIFT`` are read when the symbol's last equalized pair is captured. A ``FACTOR`` write is used by
every LLR pair captured after the transfer has completed; a pair captured
before the transfer has completed may be scaled with the old or the new
value.

Each ``MEM_DATA`` transfer is one memory access. The word is ``{Q, I}`` in
bits 23:0 for history (bits 31:24 read 0 and are ignored on write), the
stats word for stats, and the class word in bits 7:0 for class. A ``BIN``
above 1,899 or a ``MEM`` of 3 ends the transfer with ``apb_pslverr`` and no
access. A memory access waits, with ``apb_pready`` low, for a core cycle in
which the datapath neither writes the macro that holds the bin nor reads the
same address of it, and it waits for initialisation to end. The datapath
never waits for APB. History, stats and class macros are free for APB in
alternate cycles while a symbol streams at full rate, except the class macros,
which the update pass writes in every cycle it runs.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - memory
     - macros
     - bin b at
   * - history
     - H0 to H3, 512x32
     - macro ``b mod 4``, address ``b div 4``, ``{Q, I}`` in bits 23:0
   * - stats
     - S0 to S3, 512x32
     - macro ``b mod 4``, address ``b div 4``
   * - class
     - C0, C1, 1024x8
     - macro ``b mod 2``, address ``b div 2``

After each core reset the block writes 0 to the stats and class words of all
1,900 bins, which takes 950 cycles, and then raises ``eq_ready`` and
``llr_in_ready``. The history is not initialised.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - APB access to a memory word in the cycle in which the datapath writes that macro or reads that address
     - the APB access waits; the datapath goes first
   * - APB write to a stats word between the read (E+1) and the write-back (E+8) of its bin
     - the APB value is overwritten by the write-back
   * - APB write to a stats word before the read of its bin
     - the update uses the APB value
   * - APB write to a class word and an LLR read of the same bin
     - the LLR pair is scaled with the old or the new word; the order is free
   * - APB read of a class word while the LLR path is stalled at that bin
     - completes; a stalled pair keeps the class words it read and does not read again
   * - equalized pair written and estimate of the same pair read in one cycle
     - the estimate sees the new pair (capture at the same edge counts as earlier)
   * - equalized pair that would overwrite a pair whose estimate is not yet captured
     - ``eq_ready`` stays low until the estimate is captured at edge E, and is registered high at edge E+1
   * - class write by the update path and LLR read of the same bin in one cycle
     - the LLR pair uses the new class word
   * - estimates during core reset or initialisation
     - Estimates during core reset (``rst_n`` low and the first two ``clk`` edges after it rises) are discarded and not counted. Estimates during initialisation are discarded and counted in ``DISCARDED``, and the pair counter stays at 0. An estimate captured at the edge that registers ``eq_ready`` high after a core reset, or earlier, is discarded.
   * - estimate of a pair captured before its equalized pair
     - unsupported; the history read returns the previous symbol's word, and an estimate more than 2 edges ahead can hold ``eq_ready`` low until a core reset
   * - impulse decision not ready at E+6
     - the pair is handled as flagged and counted in ``LATE``
   * - fewer than 2 idle estimate cycles between symbols
     - the first pairs of the new symbol may be tested against the floor before the previous symbol's change
   * - register write in the middle of a symbol
     - as stated for each register above

Resets
------

Both resets assert asynchronously and are released through a synchronizer in
their own clock domain.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - reset
     - minimum low time
     - effect
   * - ``rst_n`` alone
     - 2 ``clk`` periods
     - Core registers go to their reset values, every stream port is not ready, and ``llr_out_valid`` and ``rpt_valid`` fall. After release the block initialises the stats and class memories (950 cycles) and then accepts pairs again, starting at pair 0 of a symbol. The history keeps its contents, except that a word being written when the reset asserted may be lost. An APB transfer that is in progress when ``rst_n`` asserts, or that starts while it is low, ends with ``apb_pslverr`` high and no effect on registers, unless the core had already completed it. One that starts within 12 ``pclk`` cycles after the release either ends that way or completes normally. A memory write that had already reached the macro may have taken place. Transfers that start later complete normally, and none is ever carried out twice.
   * - ``apb_presetn`` alone
     - 4 ``pclk`` periods
     - The APB side goes idle with ``apb_pready`` and ``apb_pslverr`` low. A transfer in progress is abandoned; if its request had reached the core, the core completes the access. The datapath is not affected. The minimum length lets the core see the request fall and drop its acknowledge.
   * - both
     - the longer of the two
     - as for ``rst_n``, with the APB side idle and the 12-cycle window counted from the later release

A transfer that starts in the first ``pclk`` cycle after ``apb_presetn`` is
released completes normally if the core is running. ``apb_prdata`` changes
only when a transfer completes without error, and ``apb_presetn`` clears it
to 0. No stream port accepts a
transfer while the logic behind it is in reset or initialising.

Test mode
---------

With ``scan_mode`` at 1 the internal resets follow ``rst_n`` and
``apb_presetn`` directly, the SRAM selects are held inactive, and every clock
gate is open while ``scan_en`` is 1. Eight scan chains are inserted after
synthesis: chains 0 to 6 hold the ``clk`` registers and chain 7 the ``pclk``
registers.
