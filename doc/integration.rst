Conilurus-ENC integration notes
===============================

Conilurus-ENC is the echo and NEXT canceller of the four-pair PHY, built in
ASAP7 for 1,066.7 MHz (0.9375 ns). It is delivered as one hard block,
``enc_top``, which contains the four placements ``u_lane0`` to ``u_lane3``
of the lane partition ``enc_lane`` and six ``fakeregfile_32x46`` macros.
Lane N serves pair N. The ports, word formats and registers are given in
the interface specification (doc/interface.rst), and the arithmetic and
latencies in the plan (doc/plan.rst). These notes collect what the chip
team needs to place the block, time it and bring it up.

Hand-off views
--------------

The Makefile's hand-off targets build every view below from a clean
checkout into ``build/``. None of them is committed. The figures that the
views carry (area, insertion delay, skew, hold-buffer area, TT hold, IR
drop) are recorded in runs/ as the runs are made.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - View
     - Level
     - Notes
   * - LEF abstract
     - ``enc_lane``
     - Pins at the fixed edges of the macro, grid ending on M6
   * - Liberty timing model
     - ``enc_lane``
     - SS, TT and FF, one file per corner. Serves both modes, because the
       lane's clock pins carry scan_clk in shift.
   * - GDS
     - ``enc_top``
     - Contains the lane's layout at its four placements
   * - SDC
     - both
     - ``func`` and ``shift``, one file per mode
   * - Verilog netlist
     - both
     - Final netlist after routing
   * - SPEF
     - both
     - One per extraction corner. A lane's SPEF is read with ``-path`` of its
       instance.
   * - Hold report
     - both
     - Hold-buffer area as a share of standard-cell area (target below 8%),
       and the worst hold slack at TT

Each lane Liberty file is written in a session with only its own corner
loaded, from an SDC without a driving cell on the clock pins. A session with
several corners gives every view the slow clock-to-output, and a driving
cell on the clock port adds about 25 ps to every arc.

The macros' Liberty is typical only. Timing through the macros at SS and FF
carries 10% OCV on the macro arcs, and every figure that rests on it is an
estimate.

Floorplan
---------

The outline is a rectangle about 2.7 times as wide as it is tall. A
full-height center column holds the top, and two lanes are stacked on each
side of it with a horizontal channel of at most 10 um between them. Before
synthesis we estimate the die at about 316 x 117 um. The outline after
synthesis is recorded in runs/.

.. list-table::
   :header-rows: 1

   * - Instance
     - Position
     - Orientation
   * - ``u_lane0``
     - north-west
     - MX
   * - ``u_lane1``
     - south-west
     - R0
   * - ``u_lane2``
     - north-east
     - R180
   * - ``u_lane3``
     - south-east
     - MY

A keep-out 40 um wide and 30 um deep sits at the middle of the south edge,
inside the column. It is reserved for the PHY PLL's clock receiver and its
quiet supply. We place no cells, wires or supply straps there, and the
M8/M9 mesh stops at its edge. ``tx_clk`` enters at the south edge beside
it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - north, over the north lanes
     - ``cancelN_data`` and ``cancelN_valid`` (pairs 0 and 1 over
       ``u_lane0``, pairs 2 and 3 over ``u_lane2``)
   * - north, over the column
     - ``tx_ref_data``, the management streams, ``scan_clk``,
       ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - south, under the south lanes
     - ``afeN_data``, ``afeN_valid`` and ``rx_clkN`` (pairs 0 and 1 under
       ``u_lane1``, pairs 2 and 3 under ``u_lane3``)
   * - south, beside the keep-out
     - ``tx_clk``
   * - south
     - ``por_n``, ``tx_rst_n``, ``rx_rst_n0`` to ``rx_rst_n3``

The AFE buses and rx clocks cross the south lanes on M7 to the channel,
where the top's rx port registers sit beside each lane's pins. The cancelled
samples leave the channel the same way over the north lanes.

Lanes route on M1 to M6 and the top on M1 to M7. M8 and M9 carry the power
mesh over the whole die except the keep-out, so the block leaves no layer
free for chip routing over it.

Power and IR drop
^^^^^^^^^^^^^^^^^

The lane's grid ends on M6. The top adds M7 stubs at most 20 um apart over
the lanes and the M8/M9 mesh above them. The chip feeds the mesh at points
on M9 at its bump pitch, and the top's IR run is fed the same way. The pitch
used is recorded with the IR run in runs/.

The static IR-drop limit of 2.5% per rail is shared between the levels,
because their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the limit
     - Fed at
   * - ``enc_lane``
     - 0.7%
     - the positions of the top's M7 stubs
   * - ``enc_top``
     - 1.8%
     - M9 points at the bump pitch

Both runs assume 3 mW for each ``fakeregfile_32x46``. The lane abstract
carries no power, so the top's run is to load each lane's supply pins under
the M7 stubs with the lane's power from the sustained workload. The
sign-off command does that itself for a hardened block, from the lane's own
run (22.0 mW in lane-10), and the feed points of both runs are in
doc/power_sources.rst. The top's run needs the routed top.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Reaches
     - Insertion target
     - Skew target
   * - ``tx_clk``
     - 0.9375 ns
     - PHY PLL through the AFE
     - the top's flops and macros, the tx side of each lane
     - 595 ps to lane flops
     - 100 ps across the hierarchy
   * - ``rx_clk0`` to ``rx_clk3``
     - 0.9375 ns
     - ADC clock of pair N, phased by its timing recovery
     - lane N's rx side and the top's rx port registers for lane N
     - 350 ps
     - 80 ps within the domain
   * - ``scan_clk``
     - 10 ns
     - tester
     - every scan flop in ``shift``
     -
     -

``tx_clk`` and the four rx clocks are mesochronous. They run at the same
frequency with a phase that is unknown and moves, so they are never timed
against each other. Each lane crosses between them only in its two FIFOs.
Our SDC bounds the FIFO pointer and word paths with
``set_max_delay -ignore_clock_latency`` and removes their hold checks with
``set_false_path -hold``. We do not use ``set_clock_groups`` for these
clocks, because it would drop the max-delay bounds as well. A chip-level STA
should read our SDC as it stands and add no clock groups among them.

The scan muxes (``enc_clock_mux``) sit in the top at the root of
``tx_clk`` and of each ``rx_clkN``. With ``scan_mode`` at 1 every flop runs
on ``scan_clk`` through the same balanced trees as in functional mode. The
lane has no scan clock pin. ``scan_mode`` and ``scan_en`` must be 0 in
functional mode.

Ports and budgets
-----------------

Every budget counts from the mean clock arrival at the top's own port
registers, not from the clock port. Minimum input and output delays are 0,
so data may change at the edge itself.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - ``tx_ref_data``, ``mgmt_in_data``, ``mgmt_in_valid``,
       ``mgmt_out_ready``
     - ``tx_clk``
     - 470 ps input
   * - ``mgmt_in_ready``, ``mgmt_out_data``, ``mgmt_out_valid``
     - ``tx_clk``
     - 470 ps output
   * - ``afeN_data``, ``afeN_valid``
     - ``rx_clkN``
     - 375 ps input
   * - ``cancelN_data``, ``cancelN_valid``
     - ``rx_clkN``
     - 420 ps output
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``scan_clk``
     - none, constrained in the ``shift`` SDC only

For example, a chip flop that launches ``tx_ref_data`` on a clock edge
arriving together with the edge at our port registers may spend 470 ps on
its clock-to-output and wire. A chip flop that captures ``cancel0_data``
gets the data 420 ps before the next edge at our port registers. The chip's
clock tree must therefore deliver its launch and capture clocks at the
insertion delay of our port registers, which is recorded in runs/ after
clock tree synthesis.

``tx_ref_data`` has no valid. The top takes a word in every cycle that the
tx domain is out of reset. ``afeN_valid`` qualifies its word, and a word
with ``afeN_valid`` low gives a cancelled word with ``cancelN_valid`` low
and no adaptation.

Resets and power-on
-------------------

Every reset is asynchronous and active low. The top synchronizes each one
into its domain with two flip-flops and a third register, and the domain is
reset synchronously. A domain is in reset from the third rising edge after
its input is sampled low until the third rising edge after it is sampled
high.

``por_n`` is the only reset that clears and aligns the FIFO pointers. It
must be low for at least 16 cycles of every clock with every clock running,
and ``tx_rst_n`` and every ``rx_rst_nN`` must be low while ``por_n`` is low.

A normal bring-up goes as follows:

#. Start ``tx_clk`` and all four rx clocks with ``por_n``, ``tx_rst_n``
   and ``rx_rst_n0`` to ``rx_rst_n3`` held low.
#. After at least 16 cycles of every clock, release ``por_n``. Each lane's
   FIFOs then align once.
#. Release ``tx_rst_n`` and the rx resets, in any order, no earlier than
   ``por_n``.
#. The tail engine spends block 0 after the tx reset writing zeros to every
   coefficient, because the macros power up undefined.
   ``mgmt_in_ready`` rises 64 cycles after the tx domain leaves reset.
#. ``cancelN_valid`` rises once lane N is out of reset, its TX FIFO is
   aligned and ``afeN_valid`` is high.

After bring-up any reset can be applied alone or together with others, in
mid-traffic. The FIFO pointers keep counting through it, so the TX latency
is unchanged. A tx reset restarts the block count, clears the tail
coefficients and drops any management request in flight. An rx reset of
lane N clears that lane's coefficients, and requests to it get status 2
until it is back. The interface specification lists what each reset clears.

Scan shift leaves the FIFO pointers and the macros undefined, so functional
mode after a scan test must begin with the full sequence above, ``por_n``
included.

TX latency and PHY assumptions
------------------------------

The TX word captured at tx edge t is loaded into a lane's FIR symbol
register at rx edge t + 6, where rx edge t + k follows tx edge t + k by the
rx phase. This holds for a phase of 0.1 to 0.9 of a period at the lane's
pins. The TX latency is therefore six cycles and the phase, within the limit
of eight. At a phase of half a period that is 6 x 0.9375 + 0.469, or about
6.09 ns. Near a phase of 0 the alignment at ``por_n`` may choose one cycle
more. The choice holds until the next ``por_n``.

The AFE word captured at rx edge t + 4 is cancelled against that TX word
(lag 0, sample i against symbol i), and its cancelled word is captured by
the top's output register at rx edge t + 10 (t + 11 with the extra cycle).

The PHY must guarantee the following:

* All five functional clocks come from the one PLL at the same frequency.
  The rx phases may take any value at ``por_n``.
* The main echo peak of a symbol, on the PHY's path from ``tx_ref_data``
  through the DAC, the hybrid and the ADC back to ``afeN_data``, lands
  within the first ``ECHO_TAPS`` minus 3 taps of lag 0 (taps 0 to 8 at the
  planned 12). The analog latency that the model assumes for this, and the
  cost of echo energy between the short FIR's last tap and the tail's first
  lag of about 49 symbols, are recorded in runs/model_convergence.rst.
* Each rx phase moves by less than one period after ``por_n``. The three
  spare echo taps and the four positions of ``next_offset`` follow one
  period of movement and no more. A larger drift needs a new ``por_n``.
* The PHY's management moves each lane's NEXT window with the register
  ``next_offset`` as the phase moves. The NEXT coefficients are kept across
  the change.

Scan
----

There are 20 chains of about 600 to 700 flops each. Lane N owns chains 4N
to 4N + 3 and the top owns chains 16 to 19. Lockup latches sit where a chain
passes from one clock tree to another, and no synchronizer stage is in a
chain. The clock gates take their test enable from ``scan_en``.
