Conilurus-ENC plan
==================

Conilurus-ENC cancels echo and near-end crosstalk (NEXT) for the four pairs
of a 40 Gb/s twisted-pair PHY. Each pair carries 3.2 GBd PAM16 over up to
30 m of Cat 8 cable. The block runs at 1,066.7 MHz (period 0.9375 ns), so
every lane handles three symbols and three AFE samples per cycle. It is
built in ASAP7 as two levels: the lane partition ``enc_lane``, hardened once
and placed four times as ``u_lane0`` to ``u_lane3``, and the top ``enc_top``,
which holds the port registers, the long-tail canceller, the management
decoder and six register-file macros.

Each lane forms the near echo and the NEXT of the other three pairs with a
short adaptive FIR, subtracts it together with the tail replica that the top
sends, and returns a weighted block sum of its residual. The top decimates
each TX stream by 48 and runs a 24-tap subband canceller per pair on those
sums, adapted by sign-error LMS from the lanes' residuals. Ports, pins,
word formats and registers are in doc/interface.rst.

Data path of a lane
-------------------

The lane works in FIR cycles. In FIR cycle n it has three AFE samples
``a(3n+i)``, i = 0 to 2, and the TX symbols up to index 3n+2 of its own pair
(``L0``) and of the three others (``L1`` to ``L3``, in ``tx_sym`` order), all
as levels. Symbols before the first word of the tx domain's reset are code 0
(level -15), which is what the reset leaves in every register.

Residual
^^^^^^^^

For sample 3n+i::

    s(3n+i) = 64 a(3n+i) - T(3n+i)
              - sum over t < ECHO_TAPS of  c0(t) L0(3n+i-t)
              - sum over q = 1..3, t < 4 of cq(t) Lq(3n+i-t-o)
    e(3n+i) = s(3n+i) >>> 4
    y(3n+i) = sat12(e(3n+i))

``c`` are the 16-bit coefficients, in 1/64 of an AFE LSB per level unit,
``T`` is the tail replica in the same unit, ``o`` is ``next_offset``
(0 to 3), ``>>>`` is an arithmetic shift (floor) and ``sat12`` saturates to
-2048 to 2047. ``e`` is the residual in quarter LSB, and ``y`` is the
cancelled sample: the residual scaled by 4 and saturated. ``s`` fits 27 bits.

Each NEXT delay line is three symbols longer than its four taps need
(seven positions, offset 0 to 3), so that the NEXT window can follow the rx
phase as the echo window does (DR-13, DR-20).

Short-FIR LMS
^^^^^^^^^^^^^

Each coefficient has a 24-bit accumulator ``A``, and ``c = A[23:8]``. The
coefficients used in FIR cycle n include the updates from residuals up to
cycle n-4, and no later ones::

    A(n+1) = sat24(A(n) + (g(n-3) << mu))       when cycle n-3 adapts
    g(m)   = sum over i of sgn(e(3m+i)) L(3m+i-t')

where ``L(3m+i-t')`` is the symbol that multiplied this coefficient in
sample 3m+i (for NEXT taps, ``t' = t + o`` with the ``o`` of cycle m),
``sgn`` is -1, 0 or 1 (taken from ``e`` before saturation), and ``mu`` is 0
to 7, as it stands when the accumulator is written. A cycle adapts when it
is valid and ``adapt enable`` is set when its gradient reaches the
accumulator, like ``mu``, so clearing the enable also drops the gradients
still in the loop (DR-27). The ``mu`` and ``adapt enable`` of a
``lane_ctrl`` write act first on the update that forms the coefficients of
the word after the one it rides with. A cycle is valid when its AFE word had
``afe_valid``, its TX word arrived marked valid, and the lane's rx domain is
out of reset and aligned. A valid cycle gives ``cancel_valid`` 1.

The loop from the residual register back to the residual register has
four registers: residual (edge k), gradient (edge k+1), accumulator (edge
k+2), adder-tree stage 1 (edge k+3), residual (edge k+4). The limit is five.
The first placed trial with three registers missed the update path by
170 ps and tree stage 1 by 110 ps at SS, so the gradient register was added.
The Booth digit controls of each symbol are registered beside it, the
rows are formed from the registered coefficients in tree stage 1, and
stage 1 reduces them in three carry-save groups (runs/lane_placement.rst). The AFE sample
minus the tail replica (``64a - T``) is formed outside the loop and enters
the tree as one more row (DR-09).

Tail recombination
^^^^^^^^^^^^^^^^^^

Blocks are 16 cycles (48 symbols). The lane finds block starts from the
sideband: the TX word of slot 0 of block k carries a block-start word with
tag ``k mod 8``, and the TX word of slot 8 of block k-1 carries the replica
``R(k)``. For sample j (0 to 47) of block k::

    T = ((48 - j) R(k-1) + j R(k)) >>> 6

A block whose slot-8 word was missing or invalid in the block before has
``R = 0``. The slot count restarts at every block start. After an rx reset
the lane counts slots from the first block start that it sees, so a tail
word before it counts as missing.

Block residual
^^^^^^^^^^^^^^

The gradient of the squared residual with respect to ``R(k)`` weights each
sample by R(k)'s own interpolation weight, rising over block k and falling
over block k+1. The lane therefore returns::

    E(k) = sum over j of j y(k, j) + sum over j of (48 - j) y(k+1, j)

as a 25-bit two's complement value tagged ``k mod 8``, after block k+1
ends, when all 32 cycles of the two blocks were valid and each block had
exactly 16 cycles. Otherwise it returns nothing for block k. Weighting by
the plain block sum would let the tail settle where ``w(t) + w(t-1)`` equals
twice the true tail, which alternates from block to block (DR-18).

Tail canceller
--------------

Decimation
^^^^^^^^^^

Block m of the tx domain is the 16 words captured at edges 16m to 16m+15
after the tx domain leaves reset. For each pair ``D(m)`` is the sum of the
48 levels of block m, -720 to 720 (11 bits). ``D`` of blocks before the
reset is 0.

Replica
^^^^^^^

Each pair has 24 taps, and each tap a 46-bit accumulator ``W`` whose bits
``[45:30]`` are the coefficient ``w``. With ``K = 2`` blocks of engine
latency::

    R_full(k) = sum over t = 0..23 of w(t) D(k-2-t)
    R(k)      = sat20(R_full(k) >>> 8)

In block m the engine reads every tap once and forms the sum of taps 1 to
23 for ``R(m+2)``; tap 0 waits for ``D(m)``, which is complete at the end of
block m. ``R(m+2)`` is sent in slot 8 of block m+1 and is applied by the
lane in block m+2. With ``apply`` clear the engine sends 0.

Spans and analog latency
^^^^^^^^^^^^^^^^^^^^^^^^

Lags count in symbols from the alignment of the section below: lag 0 of
AFE sample 3n+i is TX symbol 3n+i. The short FIR covers lags 0 to
ECHO_TAPS - 1 (0 to 11 at the planned 12, or 3.4 ns). The tail covers lags
of 49 to 1,247 (15 ns to 390 ns): sample j of block k sees block k-2-t
through R(k), with weight j/48, and block k-3-t through R(k-1), with weight
(48-j)/48. Tap 0 therefore acts on lags 49 to 144 with a weight that peaks
near lag 96. The round trip of 30 m of cable is about 290 ns, or 920
symbols, which the tail covers with room for the analog latency. Lags 12 to
about 60 are cancelled by neither unit, and only partly up to 96. The
model's channel puts some echo there, so that the residual shows what the
gap costs.

The design assumes an analog path (north port, DAC, hybrid, ADC, south
port) whose near echo starts at lag 1 and has its main energy in no more
than ECHO_TAPS - 4 taps, so that the peak still fits when the rx phase moves
it up to three taps later (DR-13). NEXT is assumed within four taps, which
``next_offset`` moves with the phase. The rx phase must stay within one
period of its value at power-on.

Update
^^^^^^

The residual of block k reaches the top during block k+3 at the latest, so
block m uses ``E(m-4)``. The update of tap t is::

    W' = sat46(W + sgn(E(m-4)) (D(m-6-t) << tail_mu))

``D(m-6-t)`` is the D that formed this tap's term of ``R(m-4)``, so the
update is correlated with its own effect (DR-02). Where no ``E(m-4)`` with
the right tag came from the lane, or ``adapt enable`` is clear, ``W' = W``.
The top keeps 30 blocks of D per pair for this (``D(m)`` to ``D(m-29)``) and
two residuals per lane, by tag parity. A residual ``E(k)`` is stored only if
it arrives no later than block k+3, and block k+4 consumes it, so a tag that
comes round again after eight blocks never reuses an old residual.

Schedule and memories
^^^^^^^^^^^^^^^^^^^^^

Six MAC columns each own one ``enc_tail_ram`` (``fakeregfile_32x46``, 1R1W,
32 words of 46 bits, read data one cycle after ``rclk``). In slot s (0 to
15) of a block, column c (0 to 5) serves pair ``s / 4`` and tap
``4c + s mod 4``, so every tap is served once per block. The word address is
``{m mod 2, s}``: block m reads bank ``m mod 2`` and writes the updated
word to the other bank, so a read and a write never meet on one word, and
the bank being read is stable for the whole block. Writes are whole words
(``wmask_in`` all ones).

The macros' contents are undefined after power-on or scan shift. In block 0
after a tx reset the engine takes every word read as zero, sends zero
replicas and writes zero to every word of bank 1; from block 1 on every
word read is defined (DR-04).

FIFOs and TX latency
--------------------

Each lane has two mesochronous FIFOs of eight words: ``enc_tx_fifo`` (tx to
rx, 77 bits: valid, 48 symbol bits, 28 sideband bits) and
``enc_return_fifo`` (rx to tx, 32 bits: valid and the 31-bit return word).
Their pointers are cleared only by ``por_n``. After ``por_n`` ends, each
read side synchronizes the write pointer once (Gray code, two flip-flops)
and sets its read pointer three words behind it. From then on both sides
count every cycle, through any later reset, so the latency never changes
until the next power-on (DR-03, DR-19, DR-21). A side in reset writes
words marked invalid, or discards what it reads.

The read side aligns in the first cycle after its own power-on reset ends
in which the synchronized write pointer differs from its value one cycle
before, so that it never aligns to a writer that has not started yet. The
latency is therefore set once per power-on. Near a phase of 0 two power-ons
may choose counts one apart, as interface.rst says, and every reset after a
power-on keeps the count that it chose.

TX latency, from the tx edge that captures ``tx_ref_data`` to the rx edge
that loads the FIR's symbol register:

.. list-table::
   :header-rows: 1

   * - Register
     - Edge
   * - top port register (``enc_port_regs``)
     - t
   * - distribution register (``enc_tx_dist``), drives ``tx_sym``
     - t + 1
   * - FIFO storage (write)
     - t + 2
   * - FIFO read register, three words behind
     - rx t + 5
   * - FIR symbol register
     - rx t + 6

That is six cycles and the rx phase, within the limit of eight. The AFE
word captured by the top's rx port register at rx edge t+4 reaches the
lane's input register at t+5 and the ``64a - T`` register at t+6, beside
the symbols. Tree stage 1 is loaded at t+7, the residual at t+8, the lane's
output register at t+9 and the top's output port register at t+10.

Floorplan
---------

The outline is derived from the routed areas by ``flow/enc_top/outline.tcl``
and ``flow/enc_lane/floorplan.tcl``, and each level is sized for the cell
area it will have when routed, so that it ends at its specified
utilization. The lane grew from 5,336 um2 of scan netlist to 5,746 um2 when
routed (x 1.077, run lane-10), so the outline is sized for 5,747 um2 at 58%
with an even number of rows (0.27 um each), so that mirrored copies keep
their rails aligned: 153.36 x 66.96 um (248 rows, 10,269 um2). The two
lanes of a side are stacked with a channel of 7.56 um (28 rows), the fewest
even rows from 7 um up that keep the mirrored north lanes' pins on the
top's tracks. The top's own cells grew from 5,508 um2 synthesized to
6,120 um2 routed (x 1.111, run top-14); with the six register files
(613 um2) they need 12,947 um2 at 52%. The top owns the die less the four
lanes and the 1,200 um2 keep-out, that is the column less the keep-out
plus both channels (2,319 um2), so the column is (12,947 - 2,319 + 1,200)
/ 141.48 = 83.6 um, rounded to 84.0 um for the east lanes' tracks. That is
wider than the 66 um that the keep-out needs with rows on both sides, and
the die is 390.74 x 141.48 um, 55,283 um2 (run top-15).

The top's utilization counts its own cells and the register files against
that same area, the channels included. Only the rx port registers, the rx
clock muxes and the buffers that repair puts on the bus and clock nets
stand in the channels: a soft placement blockage over each channel keeps
global placement out, which in run top-14 had strung tail-engine cells
along both channels up to 100 um from the column.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - die
     - 390.74 x 141.48 um (aspect 2.76)
   * - lane (``u_lane0`` MX, ``u_lane1`` R0, ``u_lane2`` R180, ``u_lane3`` MY)
     - 153.36 x 66.96 um
   * - channel between the lanes of a side
     - 7.56 um
   * - centre column
     - 84.0 um
   * - keep-out at the middle of the south edge
     - 40 x 30 um

In its own R0 frame the lane has its tx-side pins on the east (inner) edge
near the north-east corner and its rx-side pins on the north (channel)
edge. The orientations turn every inner edge towards the column and every
channel edge towards the channel, so the four lanes meet the top at the same
distance. The register files stand in two stacks of three in the column's
middle band, pins (west edge, M4) towards the tail engine. The lanes route
on M1 to M6 and end their grid on M6; the top routes on M1 to M7 and adds
M7 stubs over the lanes and an M8/M9 mesh over the die, clear of the
keep-out.

Clock budgets
^^^^^^^^^^^^^

``tx_clk`` enters at the south edge beside the keep-out. Its mux sits there,
and a trunk climbs the column to the die centre, where the four lanes' tx
pins are. Insertion to lane flops is limited to 595 ps, which we split as
at most 445 ps from the port to the lane pin and 150 ps inside the lane,
whose tx side holds only the FIFO write side and the return read side.
Skew across every tx flop, top and lanes, is limited to 100 ps; the top's
distribution and return registers are balanced within 30 ps of the lanes'
port registers to keep the boundary's hold repair small. Each
``rx_clkN`` enters under its south lane, crosses it on M7 to its mux in the
channel and feeds the lane pin and the top's rx port registers there.
Insertion is limited to 350 ps, split as 100 ps in the top and 250 ps in the
lane's own tree, with 80 ps of skew in the domain.

The routed lane (run lane-10, runs/lane_backend.rst) has 189.5 ps of rx
insertion at SS and 172.7 ps of tx insertion. The tx side is 23 ps over its
share because every FIFO word sits behind a clock gate with two buffer
levels below it. The 595 ps from the port stays the target, so the top's
tree takes the lane's figure as it is and has 422 ps left for the way from
the port to the lane pin. The top's tree balances its boundary registers
against the lane's mean arrival, which the lane's flow writes for every
corner (views/enc_lane_clock.tcl).

Power grid and IR drop
^^^^^^^^^^^^^^^^^^^^^^

The static drop limit of 2.5% per rail is shared as 0.7% inside the lane
and 1.8% in the top, because the two drops add. The lane's run is fed at
the positions of the top's M7 stubs (0.544 um wide at a 7.2 um pitch), so
the drop along the lane's M6 straps between stubs is counted. The top's
run is fed at points on M9 under the supply bumps, 50 um apart on each
rail, with 3 mW per register file,
and it must carry each lane's own current through the mesh and the stubs:
each ``enc_lane`` instance counts with the power of the lane's own sign-off
run on the sustained workload, which is how the sign-off command loads a
hardened block that has no power of its own in its Liberty (DR-23). The
feed points are derived from the databases (doc/power_sources.rst). The
routed lane drew 22.0 mW on the workload and dropped 0.62% (lane-10); the
top's run needs the routed top.

Size
----

The first synthesis with the flow's real settings gave 54,600 cells per
lane at ``ECHO_TAPS`` 12 and 47,900 at 8, against 27,000 planned, and
38,000 cells for the top's own logic against 18,000 (runs/README.rst). The
lane is now synthesized flat, which takes it to 38,000 cells after
synthesis and 40,300 after placement at ``ECHO_TAPS`` 8
(runs/lane_flat_synthesis.rst).
Each echo tap costs about 1,700 cells (three products, their tree rows and
one LMS accumulator), so no value in the accepted range of 8 to 16 comes
near the plan. ``ECHO_TAPS`` is set to 8, the accepted value nearest the
plan, and the lane stays about 1.5 times its planned size. The cost in
cancellation is in runs/model_convergence.rst: with this channel's hybrid
echo, eight taps lose 2.9 dB at the nominal phase and 14.3 dB when the
phase moves the echo by three taps.

The sign-off limits carry a cell count of 54,000 for the lane and 36,000
for the top. Those are ceilings for the size check, which allows 1.5 times
them, set at twice the estimate because synthesis settings alone move the
count by half. They are not the planned size, which stays as above.

Release 1.2: window shift
-------------------------

Release 1.1 holds the echo and the NEXT only near the rx phase at which
the lane was powered on. The plan lets timing recovery move the phase by
up to one period after that, and one period moves both by three symbols,
which eight echo taps cannot follow (DR-24). Release 1.2 adds a window
shift, applied as a functional ECO to release 1.1's routed lane
(eco/rtl.patch on the RTL, flow/enc_lane/eco_window.tcl on the database),
so that timing recovery can move both windows with the phase.

``window_shift`` is ``lane_ctrl[8:6]``, a two's complement count of
symbols from -3 to 3, reset 0. The unused code -4 acts as -3. With a held
shift ``s`` the residual becomes::

    s(3n+i) = 64 a(3n+i) - T(3n+i)
              - sum over t < ECHO_TAPS of  c0(t) L0(3n+i-t-s)
              - sum over q = 1..3, t < 4 of cq(t) Lq(3n+i-t-o-s)

so the echo taps cover lags ``s`` to ``s + 7`` and the NEXT taps lags
``s + o`` to ``s + o + 3``. At ``s`` 0 the lane computes exactly what
release 1.1 computes. At ``s`` below 0 the FIR uses symbols up to three
symbols newer than the sample's lag 0, which is where an early drift puts
the start of the echo. The tail is not moved: its lags stay 49 to 1,247.

Two changes make this possible. The AFE-minus-tail row, its valid and the
block start and tag wait one more rx cycle before the FIR, and each symbol
line now begins with a history of the two TX words before the one just
read. Each cycle the window gives each line its three new entries at a
delay of ``3 + s`` symbols from the nine newest symbols, with a one-hot
select that is registered together with ``lane_ctrl``. The history is
cleared during an rx reset, like the lines, so it reads as code 0.

.. list-table::
   :header-rows: 1

   * - Register
     - Edge, release 1.2
   * - FIFO read register, three words behind
     - rx t + 5
   * - symbol history (first word), or the line entries for ``s`` -3 to -1
     - rx t + 6
   * - AFE-minus-tail row (unchanged)
     - rx t + 6
   * - late row
     - rx t + 7
   * - tree stage 1, residual, lane output register
     - rx t + 8, t + 9, t + 10
   * - top's output port register
     - rx t + 11

The history is the first stage of the FIR's delay lines, so every symbol
enters them at rx edge t + 6, as in release 1.1, and the TX latency stays
six cycles and the phase at every shift (seven near a phase of 0). The
shift then delays the taps by 0 to 6 symbols within the lines, as
``next_offset`` does for the NEXT taps, and depends on ``lane_ctrl`` alone,
so a given shift aligns the same way after every reset. The cancelled
samples and the block residuals leave the lane one cycle later than in
release 1.1, and a residual of block k still reaches the top during block
k+3.

Because the row waits one cycle and the request decode does not, every
lane register write acts on the samples one TX word earlier than in
release 1.1, and ``window_shift``, ``mu`` and ``adapt enable`` one word
after a coefficient or ``next_offset``. The interface (Release 1.2) gives
the exact words.

A write of ``window_shift`` changes no coefficient. Entries already in the
lines keep their places, so a change by ``D`` repeats (``D`` above 0) or
skips (``D`` below 0) ``|D|`` symbols once in every line. The update of each
coefficient still uses the symbol that multiplied it. After the write, tap
t covers lag ``t + s + D`` but still holds the coefficient of lag ``t + s``,
so the whole estimate is off by ``|D|`` taps until the LMS has moved it,
which takes thousands of cycles at the reset ``mu`` (DR-28). Timing
recovery therefore moves the coefficients with each step: it steps the
shift by one symbol at a time, reads the short-FIR coefficients just before
the step and writes coefficient t with the value of tap ``t + D`` (0 where
that tap lies outside the window), for the echo taps and for each
aggressor's NEXT taps.

Timing recovery sets ``next_offset`` after power-on for the phase at
power-on, as in release 1.1. As the rx phase moves, it keeps both windows
on the echo and the NEXT by choosing ``window_shift`` and ``next_offset``
together, in one ``lane_ctrl`` write, as the pair that leaves the least
echo and NEXT outside the windows, judged for instance from the end taps'
coefficients. Rounding the drift alone is not enough, because eight taps
leave less than half a symbol of room at the ends of the power-on range
(DR-30, DR-31). A later phase samples the echo and the NEXT earlier, so
both move to lower lags, by ``3p`` symbols for a move of ``p`` periods,
and a move of one period either way stays within the range of the shift.
A move of more than one period from the phase at power-on needs a new
``por_n``. An rx reset returns ``lane_ctrl`` to its reset value while the
phase stays where it is, so timing recovery writes ``next_offset`` and
``window_shift`` again after every rx reset (DR-33).

The ECO adds 174 flip-flops per lane (two TX words of symbols, 96; the
late row, its valid and the block start and tag, 68; the shift and its
one-hot select, 10) and about 370 gates (the window's select, 144; the
history's reset gates, 96; the row's inverters, 63; the control and
read-back logic), about 560 cells against the lane's 41,675 routed.

The ECO has its own targets, besides every limit of release 1.1:

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Result
     - Run
   * - Cells added per lane
     - about 560
     - 569 (174 flops, 372 gates, 15 scan-enable and 8 repair buffers)
     - lane-eco-3, repeated in lane-eco-4 (``runs/eco_window.rst``)
   * - Start cells moved or removed
     - 0
     - 0 moved, 0 removed, 29 resized (Vt swaps)
     - lane-eco-4 sign-off, frozen
   * - Lane setup, func at SS, TT, FF
     - met
     - +5.1, +251.7, +381.0 ps
     - lane-eco-4 sign-off
   * - Lane setup, shift at SS, TT, FF
     - met
     - +552.8, +681.5, +752.3 ps
     - lane-eco-4 sign-off
   * - Lane hold, func at SS, TT, FF
     - met
     - +21.8, +10.2, +3.3 ps
     - lane-eco-4 sign-off
   * - Lane hold, shift at SS, TT, FF
     - met
     - +21.8, +10.2, +1.1 ps
     - lane-eco-4 sign-off
   * - Top setup, func at SS, TT, FF
     - met
     - +12.2, +139.3, +207.7 ps
     - top-eco-4 sign-off
   * - Top setup, shift at SS, TT, FF
     - met
     - +624.4, +713.8, +758.5 ps
     - top-eco-4 sign-off
   * - Top hold, func at SS, TT, FF
     - met
     - +20.2, +17.0, +3.1 ps
     - top-eco-4 sign-off
   * - Top hold, shift at SS, TT, FF
     - met
     - +20.2, +10.3, +1.9 ps
     - top-eco-4 sign-off
   * - Flat, both modes
     - met
     - setup +4.7 ps (func, SS); hold +3.1 ps (func, FF), +1.9 ps (shift, FF)
     - ``make eco-checks`` on lane-eco-4 and top-eco-4
   * - Drift held by both windows
     - one period either way
     - 1.00 period either way
     - ``review-phase``

Release 1.3: power
------------------

Release 1.3 keeps release 1.2's function cycle for cycle and its clock,
and must draw at least 15% less on the sustained workload. Each bound
below is the lower of its stated figure and 15% below release 1.2
(DR-36). The workload
run and its activity are the same as in release 1.2's sign-off, and every
target of this plan stays met (clock and uncertainty, setup at SS, hold at
SS, TT and FF in both modes, skew, insertion delay, utilization, channels,
SLVT share, IR drop, hold-buffer share, TX latency and throughput).

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Release 1.2
     - Reference (release 1.2's RTL, release 1.1's flow)
   * - Lane power
     - at most 19.36 mW
     - 22.78 mW (lane-eco-4)
     - 22.80 mW (lane-16 sign-off)
   * - Top's own power (``power_mw`` less four lanes and 18 mW)
     - at most 49.47 mW
     - 58.2 mW (top-eco-4)
     - 60.14 mW at global route (top-21, not routed)
   * - Die power
     - at most 142.2 mW
     - 167.34 mW (top-eco-4)
     - not measured (top-21 stopped in detailed routing)

Where the power goes
^^^^^^^^^^^^^^^^^^^^

``scripts/power_breakdown.py`` splits the workload power of a database by
group and unit (``runs/power_breakdown.rst``). On the reference lane
(lane-16, 22.81 mW against sign-off's 22.80) the clock network takes a
third: 3.96 mW in the tree's buffers, 3.69 mW in the flops' clock pins.
The short FIR's and the LMS's logic take 8.6 mW, and the buffers that
timing-driven placement keeps take 3.1 mW. The rx tree has 208 SLVT
BUFx16f with 16.4 loads on average, 141 of them driving the 2,794 flop
clock pins, and 206 inverters hang on the two trees as dummy loads
(0.12 mW).

The top's own 58.2 mW of release 1.2 holds 35.16 mW that the register
files' Liberty gives their two clock pins (1.345 pJ an edge on each), on
top of the 3 mW per file that the limits add. Each column reads and writes
its file in every cycle, so that part is fixed as long as the tail engine
keeps its schedule. The top's logic and clock draw about 23.0 mW (58.2 less 35.16 mW; top-21
at global route: 5.98 mW of tree buffers, 5.88 mW of clock pins, 2.22 mW
of registers, 6.72 mW of logic, 3.2 mW of repair buffers, 0.98 mW of hold
buffers). The tx tree has
558 BUFx12 of about twelve sinks each and about 400 inverters as dummy
loads. Of its 4,911 hold buffers, 2,476 sit on scan paths (flop to
``SI``), 1,460 on register-file inputs (50 ps of hold in their view) and
the rest at the ports.

The top's own target therefore asks 8.7 mW of the 23 mW that its logic
and clock draw, 38%. The die's target asks 25.1 mW of the two levels in
all.

Measures
^^^^^^^^

Savings are predicted from the breakdown of the reference databases, at
the workload's activity, and are judged again at placement or global
route before a full run.

.. list-table::
   :header-rows: 1

   * - Measure
     - Acts on
     - Predicted saving
     - Cost
   * - Clock trees with leaf clusters of up to 30 sinks within 40 um, LVT
       buffers of x4 to x12 and no dummy loads
     - lane rx and tx trees, top tx tree
     - lane 0.5 to 0.8 mW (a third of the leaves, the dummy loads'
       0.12 mW), top 2.0 mW (half the leaf buffers' internal power, the
       dummy loads' 0.17 mW)
     - 20 to 30 ps more insertion at SS (lane rx 189 ps against 250), and
       42 to 61 ps through each new gate at SS; skew and the tx boundary
       balance checked again
   * - Clock gates on registers whose value changes in a few cycles in
       16
     - (workload's any-bit rate in brackets) the recombination's
       start candidates and replicas (0.06 to 0.12), the lane registers'
       request decode and lane_ctrl (0 to 0.06), the decimator's block
       registers (0.06); the tail engine's pair sums, tap-0 coefficients,
       products and replicas (0.22 to 0.24 per pair register, one gate per
       pair), the management unit and its response queue (0.000), the
       distribution's pending request
     - lane 0.5 mW, top 1.2 mW of clock pins, plus the leaf buffers
       behind each gate
     - about 10 gates per lane and 35 at the top; each gate is
       ``enc_clock_gate`` with ``scan_en`` as test enable, so shift
       clocks every flop
   * - Register files clocked ahead of the flops that drive them
     - the top's 1,460 hold buffers on register-file inputs
     - 0.3 mW, 100 um2
     - hold on the read data into the column's word register, which the
       advance A eats (218 ps of clock-to-output at every corner, so A up
       to about 200 ps); the inputs need A above their 50 ps of hold less
       the flops' clock-to-output at FF (DR-39)
   * - Scan chains stitched in the order of the clock tree's leaves
     - the top's 2,476 hold buffers on scan paths, which toggle with the
       data in functional mode
     - 0.3 mW, 180 um2
     - chains ordered again after the tree, on the placed and clocked
       database, each keeping its flops, length and lockup latch; only
       the ``SI`` nets change, and the scan shift check and the shift
       hold report run on it (DR-40)
   * - Power recovery by sizing and Vt on paths with slack (the flow's
       ``RECOVER_POWER`` in global routing, ``repair_timing
       -recover_power``) after the last timing repair
     - combinational logic and repair buffers of both levels
     - 5% of their internal power: lane 0.35 mW, top 0.2 mW
     - slack near the margin; SLVT share falls
   * - Operand isolation, synthesis settings
     - the FIR's and LMS's trees, whose inputs are valid in every cycle of
       the workload
     - none at the workload's activity
     - not taken

The reference lane misses two limits that release 1.2 met, and release
1.3 mends them with the measures. Its die is 10,600 um2 against 10,300,
because the outline follows the synthesized area at 58% and the window
shift added cells, so a smaller cell area comes first. Its global-route
repair has no slew margin, and 19 pins end over 320 ps at SS (worst
341 ps), so it gets the 20% that the top's repair has.

The LMS is not gated when adaptation is off, because the workload adapts
in every cycle and the measure saves nothing on it. Placement without the
buffers that timing-driven placement keeps was tried and left out: it
lost 120 ps of setup after global routing (``runs/power_trials.rst``).
The clock gates are in ``rtl/`` (43 gates, commits 57aaab1 and 699f105).
With pt-3's tree the gated lane drew 20.96 mW at global route (pt-4),
against 23.52 mW for lane-16, and its rx insertion reached 310 ps at SS.
The first tree trial (pt-3: clusters of 30 within 40 um, LVT x4 to x12,
no dummy loads) saved 2.1 mW of the lane at global route, more than
predicted, because its 148 BUFx8 LVT leaves draw a quarter of the internal
power of lane-16's BUFx16f SLVT. It took the rx insertion to 277 ps at SS,
over the lane's 250 ps share, and the rx skew to 79 ps, so the tree's
settings are chosen between that and lane-16's by the next trials.

With every measure at its prediction the lane draws about 21.2 mW and the
top's own logic about 19 mW, so the die draws about 156 mW. The measures
as planned save about 11.4 mW, half of what the die's target asks (DR-38),
so all three targets are missed, the top's own by the most, since its
register files' Liberty power is out of reach. The measures are taken in that order and
measured again at each step, and a target that three well-founded attempts
miss stays listed with its best figure.

Measured so far
^^^^^^^^^^^^^^^

The first build of the measures (lane-17 and top-22, ``runs/power_trials.rst``)
routed the gated lane at 59% utilization with a 20% slew margin in its
route repair. It draws 22.26 mW at sign-off, 0.54 mW below the reference
lane-16 and 0.52 mW below release 1.2, on a die of 10,269 um2 (goal
10,300) with no slew pin over the limit; the gates take the flops' clock
pins from 3.69 to 3.23 mW. It missed shift-mode hold at FF by 1.6 ps, which
the lane's new ECO stage on the routed database answers (lane-18).

The tree is what the lane's bound would need, and the rx insertion is
what holds it: the top's own rx portion was 83 to 128 ps in release 1.1,
so the lane's rx tree has about 222 ps at SS, where lane-16 used 211.9 ps.
pt-3 (-2.1 mW at global route) and pt-4 (with the gates, -2.57 mW) took
it to 277 and 310 ps; pt-5 (-0.92 mW) to 238 ps with setup 11.5 ps short.
The gates themselves add their delay to the whole domain, since the tree
builder balances the free flops against the gated ones; as ICGx2 SLVT
they add 6 ps (pt-9) where the RTL's ICGx1 RVT added 22 ps (pt-8), and the
flow swaps them before the tree.

At the top, leaf clusters with LVT buffers and no dummy loads (pt-10) took
2.84 mW off the top's own power at the tree stage (57.83 to 54.99 mW,
register files included), with the tx tree 29 ps earlier and setup
better by 37 ps. It is in the flow from commit 186083e, with the lane's
ECO, in the build's second part: lane-18 gives SIGNOFF PASS at 22.26 mW,
and top-23 routed with no violation but stopped in its hold ECO.

The release build (lane-19 and top-24, ``runs/power_trials.rst``) repeats
lane-18 at 22.26 mW, signed off, and takes the top through its hold ECO:
the die draws 161.37 mW by sign-off's power check (release 1.2: 167.34 mW,
-3.6%) and the top's own logic 54.32 mW (58.2 mW), but the top is not
signed off (slack and electrical), so these are the best figures measured
and not a release's.

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Best measured so far
     - Attempts
   * - Lane power
     - 19.36 mW
     - 22.26 mW (lane-18 and lane-19 sign-off)
     - clock gates (lane-17, -0.54 mW); tree clusters with LVT buffers (pt-3,
       pt-5); both (pt-4, 20.96 mW at global route, rx insertion 310 ps);
       sizing by ``RECOVER_POWER`` not tried
   * - Top's own power
     - 49.47 mW
     - 54.32 mW by sign-off's power check on top-24, which fails slack and
       electrical (54.99 mW at the tree stage in pt-10)
     - placement stopped at overflow 0.17 (pt-7, 30% less wire than
       top-21); clock gates (34, in top-23); tree clusters
       without dummy loads (pt-10)
   * - Die power
     - 142.2 mW
     - 161.37 mW (top-24, not signed off)
     - as above

The lane's and the top's own bounds are missed by three attempts each and
stand in ``signoff/pending``; the die's follows from them.

Verification
------------

The Python model in model/ is bit-exact with this document. It generates
the vectors in tests/cases/ and runs the convergence study on a synthetic
channel. The self-checking testbench in tb/ drives ``enc_top`` and checks
every lane against the vectors, and checks the protocol rules of
doc/interface.rst directly.

RTL freeze
----------

The RTL is frozen at commit a4cd63c, which both levels were built from.
The lane passes its whole sign-off on that RTL (run lane-10), and the top's
clock tree and global routing (run top-11) called for no RTL change. From
here on an RTL change needs a reason from a report, a review or a failing
test, named in its commit message. Release 1.2 leaves rtl/ as frozen and
carries its change as a patch (Release 1.2: window shift).
