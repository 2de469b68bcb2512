Conilurus-ENC integration notes
===============================

Conilurus-ENC is the echo and NEXT canceller of the four-pair PHY, built in
ASAP7 for 1,066.7 MHz (0.9375 ns). It is delivered as one hard block,
``enc_top``, which contains the four placements ``u_lane0`` to ``u_lane3``
of the lane partition ``enc_lane`` and six ``fakeregfile_32x46`` register
files. Lane N serves pair N. The ports, word formats and registers are
specified in the Conilurus-ENC interface, and the arithmetic and latencies
in the Conilurus-ENC plan. These notes collect what the chip team needs to
place the block, time it, feed it and test it.

Every figure below names the run it comes from. The release build is
lane-15 and top-20 (release 1.1, ``runs/signoff_top20.rst``), both signed
off. Lane-15 rebuilds lane-11's layout from an empty build (lane-12 to
lane-15 are the same build: same abstract, Liberty and clock view), so a
lane figure read from lane-11 holds for lane-15 as well. The hold report,
the sign-off figures, the clock arrivals at SS, TT and FF and the flat
timing are top-20's. The outline, the lane and register-file placements and the ports'
layers, edges and x ranges were read again from top-20's final database
and equal top-17's (release 1.0). The feed points and the power and IR
tables are top-17's: top-20 comes from the same floorplan, pin, grid and
outline scripts and the same RTL and constraints, and its sign-off run
reads the same die area, power (164.5 mW) and IR drop (1.44 % and
1.33 %), but those tables were not read again from top-20.

Hand-off views
--------------

``make views`` builds every view of both levels into ``build/views`` from
the final database of each level, and ``make handoff`` gathers them, the
committed constraints and the hold report into ``build/handoff`` with a
manifest. Nothing of either folder is committed. By default the flow first
builds whatever is out of date. ``VIEWS_LANE_RESULTS``,
``VIEWS_LANE_TIMING`` and ``VIEWS_TOP_RESULTS`` point the views at another
build, which make then takes as it stands.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Level
     - Content
   * - ``enc_lane.lef``
     - ``enc_lane``
     - LEF abstract, pins at the inner and channel edges; M1 to M6 covered
       over the whole outline, each signal pin cut out two tracks to either
       side from the edge to its inner end (``flow/common/covers.py``), so
       that the parent reaches a pin on its own layer and routes over the
       lane on M7 and above
   * - ``enc_lane_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``enc_lane``
     - Liberty timing model at SS, TT and FF. It serves both modes, because
       the lane's clock pins carry ``scan_clk`` in shift.
   * - ``enc_lane.gds``, ``enc_top.gds``
     - both
     - The top's GDS already holds the lane's layout at its four places
   * - ``enc_top.lef``
     - ``enc_top``
     - LEF abstract of the block, pins on M7 and the mesh on M8 and M9
   * - ``LEVEL.v``
     - both
     - Netlist of the final stage. The top's holds the lanes and the
       register files as cells.
   * - ``LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - both
     - Parasitics of the final stage. A lane's SPEF is read with ``-path``
       of its instance.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - both
     - Constraints of each mode as read on the final database with the tree
       built, written by ``write_sdc``. In shift the port budgets count from
       a register picked with the clock gates open, as sign-off picks it.
   * - ``hold_report.txt``
     - both
     - Hold-buffer area and worst hold at TT in both modes
   * - ``manifest.tsv``
     -
     - Every file with its size, SHA-256 and content, the commit and
       whether the checkout had changes

The kit ships one extraction rule set, so the three SPEF files of a level
hold the same extraction and the corners differ only in their Liberty.
The top's GDS stage merges the lane's GDS, so it is handed over as the
flow writes it. In top-14 its cell ``enc_lane`` holds the same 222 child
cells and 389,790 shapes as lane-10's own GDS.

Each lane Liberty file is written in a session with only its own corner
loaded, from constraints without a driving cell on the clock pins
(``constraints/enc_lane.views.sdc``). A session with several corners gives
every view the slow clock-to-output, and a driving cell on the clock pin
adds about 25 ps to every arc.

The committed SDC files take their port budgets from the mean clock
arrival at the port registers through procedures of the sign-off command
(``/opt/signoff/sdc.tcl``), which a chip flow will not have. The written
SDC files in ``enc_lane/`` and ``enc_top/`` carry the same budgets with a
reference pin instead, so a chip-level STA should read those.

Hold report
^^^^^^^^^^^

``scripts/hold_report.py`` reads each level's final database and SPEF at
TT and reports the area of the hold buffers against the standard-cell
area, and the worst hold slack in each mode. Hold repair names every
buffer it inserts ``hold<N>``, and only instances of exactly that name are
counted (the top's response queue has three registers called ``hold``,
which are left out). A figure that misses, or a session that cannot
compute it, makes the report fail, and ``make handoff`` then fails after
writing the folder. ``make hold-report-bad`` checks that it does fail, on a
lane whose every buffer carries a hold name, on a missing SPEF, and on a
lane shift SDC that keeps its budget reference under another name or drops
``pin_budget`` after use.

.. list-table:: Hold report on lane-15 and top-20 (``scripts/hold_report.py`` on each run's final database and SPEF; ``runs/hold_report.txt``)
   :header-rows: 1

   * - Level
     - Hold buffers
     - Share of cell area (limit 8 %)
     - Hold at TT, func (ps)
     - Hold at TT, shift (ps)
   * - ``enc_lane``, lane-15
     - 460, 33.5 um2
     - 0.58 %
     - +9.75
     - +9.75
   * - ``enc_top``, top-20
     - 5,042, 367.6 um2
     - 5.89 %
     - +17.02, ``afe3_data[24]`` into its port register
     - +10.33, ``mgmt_out_ready`` into the management queue's read pointer

OpenSTA disables the clock gates' unconditional clock arc once
``scan_en`` is held at 1 on its port, and the arc left carries only the
falling edge, so in shift every flop behind a clock gate went untimed (872
in lane-10, 1,276 in top-14). The report's shift session therefore holds
``scan_en`` at 1 on every other pin that the port reaches through buffers
and leaves the gates' SE pins free. It also fails any session in which a
flop gets no rising clock edge.

The shift SDC picks the register that its port budgets count from
(``at_mean_arrival scan_clk``) while it is being read, when the gates are
still shut, so the mean arrival leaves out every flop behind a gate.
Sign-off passes the clock through the gates and counts them. Once the gates
are open, the shift session therefore picks the register again and runs the
SDC's own budget commands once more, after removing the delays they set.
It stops if the SDC leaves ``shift_launch``, ``inputs``, ``outputs`` or any
variable of those commands undefined at global level. The written shift
SDC has the new reference and keeps ``scan_en`` held on its port.

.. list-table:: Shift budget reference at TT, hold report and sign-off of lane-15 and top-20
   :header-rows: 1

   * - Level
     - Picked with the gates shut
     - Picked with every flop clocked, and by sign-off
     - Hold at TT, shift (ps)
   * - ``enc_lane``, lane-15
     - ``u_tx_fifo.u_fifo.read_data[22]``
     - ``u_short_fir.final_rows[126]``
     - +9.75, sign-off +9.8, on a path between registers of the TX
       FIFO's word store, which the reference does not move
   * - ``enc_top``, top-20
     - ``u_tail_engine/u_column5/step_high_q[6]``
     - ``u_tail_engine/u_column5/product_carry_q[8]``
     - +10.33, sign-off +10.3, on the same path from the input
       ``mgmt_out_ready``

With the reference of sign-off, the top meets hold at TT in shift, as its
sign-off run does.

Floorplan
---------

The outline is a rectangle about 2.8 times as wide as it is tall. A
full-height centre column holds the top's own logic and the register files,
and two lanes are stacked on each side of it with a horizontal channel
between them.

.. list-table:: Outline of top-20 (as top-17) and lane-11 (um, origin at the die's south-west corner)
   :header-rows: 1

   * - Item
     - Size or place
   * - die
     - 390.744 x 141.48
   * - lane
     - 153.36 x 66.96
   * - channel between the lanes of a side
     - y 66.96 to 74.52 (7.56)
   * - centre column
     - x 153.36 to 237.384 (84.024)
   * - keep-out
     - x 175.372 to 215.372, y 0 to 30
   * - register files, west stack (MY)
     - x 175.372 to 181.452, y 45.12 to 96.576
   * - register files, east stack (R0)
     - x 209.292 to 215.372, y 45.12 to 96.576

.. list-table:: Lane placements in top-20 (as top-17)
   :header-rows: 1

   * - Instance
     - Position
     - Orientation
     - Lower-left corner (um)
   * - ``u_lane0``
     - north-west
     - MX
     - 0, 74.52
   * - ``u_lane1``
     - south-west
     - R0
     - 0, 0
   * - ``u_lane2``
     - north-east
     - R180
     - 237.384, 74.52
   * - ``u_lane3``
     - south-east
     - MY
     - 237.384, 0

The keep-out is reserved for the PHY PLL's clock receiver and its quiet
supply. We place no cells, wires or supply straps there, and the M8/M9 mesh
stops at its edge. ``tx_clk`` and ``tx_rst_n`` enter at the south edge
beside it.

A soft placement blockage covers each channel, so the global placer keeps
the top's logic in the column. The detailed placer may still put cells
there. In top-17 and top-20 (``runs/enc_top/layout.png``) the channels hold the rx port registers, the rx clock
muxes and their trees, and the port, hold and slew buffers that repair
adds.

Lanes route on M1 to M6 and the top on M1 to M7. M8 and M9 carry the power
mesh over the whole die except the keep-out, so the block leaves no layer
free for chip routing over it.

Pins
----

Every signal port of the block is on M7, on the north or south edge.

.. list-table:: Ports of ``enc_top`` in top-20 (as top-17; x in um)
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - x
   * - ``cancel0_data``, ``cancel0_valid``, ``cancel1_data``, ``cancel1_valid``
     - north, over ``u_lane0``
     - M7
     - 56.3 to 100.3
   * - ``cancel2_data``, ``cancel2_valid``, ``cancel3_data``, ``cancel3_valid``
     - north, over ``u_lane2``
     - M7
     - 294.7 to 337.9
   * - ``tx_ref_data``
     - north
     - M7
     - 155.5 to 163.0
   * - ``mgmt_in_*``, ``mgmt_out_*``
     - north
     - M7
     - 212.4 to 232.5
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - north
     - M7
     - 234.5 to 235.3
   * - ``scan_in``, ``scan_out``
     - north
     - M7
     - 153.5 to 237.3
   * - ``afe0_*``, ``afe1_*``, ``rx_clk0``, ``rx_clk1``
     - south, under ``u_lane1``
     - M7
     - 55.3 to 97.3
   * - ``afe2_*``, ``afe3_*``, ``rx_clk2``, ``rx_clk3``
     - south, under ``u_lane3``
     - M7
     - 294.9 to 336.1
   * - ``rx_rst_n0``, ``rx_rst_n1``
     - south
     - M7
     - 153.4 to 153.5
   * - ``por_n``
     - south
     - M7
     - 161.4
   * - ``tx_clk``
     - south, beside the keep-out
     - M7
     - 171.7
   * - ``tx_rst_n``
     - south, beside the keep-out
     - M7
     - 174.4
   * - ``rx_rst_n2``, ``rx_rst_n3``
     - south
     - M7
     - 237.2 to 237.3
   * - ``VDD``, ``VSS``
     - all four
     - M7 at the north and south edges, M8 at the east and west, and M1,
       M2 and M6 where the rows of the channels reach the east and west
       edges
     -

The top's M6 straps are centred on the core, 2.9 um clear of the north
and south edges, so that none lies under the M7 port pins there. (In top-15 the straps nearest
the north and south edges lay under those pins, and an ECO after detailed
routing removed them.)

The AFE buses and rx clocks cross the south lanes on M7 to the channel,
where the top's rx port registers sit beside each lane's pins. The cancelled
samples leave the channel the same way over the north lanes.

The lane has two pin groups. In its own R0 frame the tx side sits on the
east (inner) edge near the north-east corner and the rx side on the north
(channel) edge. Its supply pins are 13 M6 straps per net running east to
west across the lane, 0.288 um wide at a 5.4 um pitch.

.. list-table:: Pins of ``enc_lane`` in lane-11, R0 frame (um)
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Along the edge
   * - ``tx_clk``, ``tx_rst_n``, ``tx_por_n``
     - east
     - M4
     - y 65.53 to 65.92
   * - ``tx_sym``
     - east
     - M4
     - y 56.32 to 65.34
   * - ``tx_side``
     - east
     - M4
     - y 50.94 to 56.12
   * - ``rtn_data``, ``rtn_valid``
     - east
     - M4
     - y 44.80 to 50.75
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - east
     - M4
     - y 43.07 to 44.60
   * - ``afe_data``, ``afe_valid``
     - north
     - M5
     - x 69.90 to 75.66
   * - ``rx_rst_n``, ``rx_por_n``, ``rx_clk``
     - north
     - M5
     - x 75.85 to 76.24
   * - ``cancel_data``, ``cancel_valid``
     - north
     - M5
     - x 76.43 to 83.34

The orientations turn every inner edge towards the column and every channel
edge towards the channel, so the four lanes meet the top at the same
distance.

.. list-table:: Lane pin groups on the die, top-17 and top-20 with lane-11 (lane-12 to lane-15 are the same build) (um)
   :header-rows: 1

   * - Instance
     - Inner edge, M4
     - Channel edge, M5
   * - ``u_lane0`` (MX)
     - x 153.21, y 75.56 to 98.41
     - y 74.67, x 69.90 to 83.34
   * - ``u_lane1`` (R0)
     - x 153.21, y 43.07 to 65.92
     - y 66.81, x 69.90 to 83.34
   * - ``u_lane2`` (R180)
     - x 237.53, y 75.56 to 98.41
     - y 74.67, x 307.40 to 320.84
   * - ``u_lane3`` (MY)
     - x 237.53, y 43.07 to 65.92
     - y 66.81, x 307.40 to 320.84

Power and IR drop
-----------------

The lane's grid ends on M6. Over each lane the top adds M7 stubs, one VDD
and one VSS stub 0.544 um wide in every 7.2 um, with the pattern centred on
the lane to within 0.3 um (22 pairs over each lane in top-17), and the
M8/M9 mesh above them. A V6 array joins each stub to every lane pin of its
net that it crosses. The static IR-drop limit of 2.5% per rail is split
between the levels, because their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the limit
     - Fed at
   * - ``enc_lane``
     - 0.7%
     - the top's V6 arrays over ``u_lane2``, three points on each (its
       middle and both ends), 858 points on VDD and 832 on VSS in top-15
   * - ``enc_top``
     - 1.8%
     - the M9 straps under the supply bumps, at both ends of each strap's
       overlap with its pad and at every M8-M9 via between them,
       366 points on VDD and 286 on VSS in top-17

The bumps assumed for the top stand on a 50 um grid for each rail, with the
VSS grid shifted by 25 um in x and in y, 16 um pads, 20 VDD and 16 VSS
bumps. The VDD bump over the keep-out is left out. The grid and the
derivation of both sets of points are in the document Power grid and feed
points. The chip's bump map must feed the mesh at least as densely, or the
top's share has to be measured again.

.. list-table:: Power on the sustained workload at TT, and static drop
   :header-rows: 1

   * - Level and run
     - Power
     - Drop VDD
     - Drop VSS
   * - ``enc_lane``, lane-11
     - 22.08 mW (leakage 0.08 mW)
     - 0.37% (2.6 mV)
     - 0.44% (3.1 mV)
   * - ``enc_top``, top-17
     - 164.6 mW: own cells 58.2, four lanes 88.3, six register files 18.0
     - 1.44% (10.1 mV)
     - 1.33% (9.33 mV)

The lane's drop is that of its sign-off run, fed at the 858 and 832 points
above. The top's row is that of top-17's sign-off run, which counted each
lane with the 22.08 mW of the lane's sign-off and each register file with 3 mW, because
their views carry no power. Both rails meet the top's 1.8% share. The worst
node of both rails is in ``u_lane1``, near (76.7, 33.8) um.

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
     - the top's flops and register files, the tx side of each lane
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

Clock arrivals
^^^^^^^^^^^^^^

The top's tree balances its boundary registers (the tx distribution and
return capture registers, and the rx port registers) within 30 ps of the
lanes' mean register arrival. That mean is the arrival at the lane's clock
pin plus the lane's own mean insertion, which the lane's flow writes for
every corner (``enc_lane_clock.tcl`` beside the lane's views). A rebuilt
lane therefore needs the top's tree rebuilt against its new figures.
Top-20's tree was built against lane-15's, which equal lane-11's (lane-12
to lane-15 rebuild lane-11's layout).

.. list-table:: The lane's own insertion from its clock pin, lane-11 (ps: earliest, mean, latest)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``tx_clk``
     - 163.6, 167.1, 172.1
     - 122.1, 125.6, 130.3
     - 100.6, 104.2, 112.1
   * - ``rx_clk``
     - 172.3, 181.9, 190.1
     - 136.0, 143.8, 152.4
     - 117.3, 124.7, 133.9

.. list-table:: Clock arrival at the lanes' pins, top-20 with lane-15 (ps from the block's clock port)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``tx_clk``, mean of the four lanes
     - 252.5
     - 185.4
     - 147.2
   * - ``rx_clk0`` at ``u_lane0``
     - 75.2
     - 50.7
     - 37.3
   * - ``rx_clk1`` at ``u_lane1``
     - 93.3
     - 62.3
     - 45.0
   * - ``rx_clk2`` at ``u_lane2``
     - 101.2
     - 67.4
     - 48.7
   * - ``rx_clk3`` at ``u_lane3``
     - 114.6
     - 75.0
     - 53.8

.. list-table:: Balance of the trees, top-20 (ps)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``tx_clk``, mean of the top's registers
     - 387.7
     - 285.0
     - 227.6
   * - ``tx_clk``, lanes' mean register arrival
     - 419.6
     - 311.0
     - 251.4
   * - ``tx_clk``, latest lane register (target 595)
     - 441.5
     - 328.0
     - 269.0
   * - ``tx_clk``, spread over top and lanes (target 100)
     - 55.0
     - 52.8
     - 53.1
   * - ``tx_clk``, worst boundary register from the lanes' mean (target 30)
     - **-38.3**
     - -28.7
     - -24.8
   * - ``rx_clkN``, mean of the top's rx port registers
     - 254.0 to 296.0
     - 181.4 to 207.4
     - 139.9 to 157.6
   * - ``rx_clkN``, latest lane register (target 350)
     - 270.0 to 311.6
     - 206.4 to 231.9
     - 173.7 to 191.1
   * - ``rx_clkN``, worst boundary register from the lanes' mean (target 30)
     - -1.3 to -4.2
     - -12.1 to -14.2
     - -21.7 to -23.2

The SS and FF columns are the flow's final clock reports of top-20
(``clock_6_final_slow.rpt`` and ``_fast.rpt``), the TT column the same
report in a session of its own at TT (``make top-clock-typical``, with the
kit's TT cells, the register files' typical view and the lane's TT view);
excerpts in ``runs/enc_top/clock_6_final.txt``. In top-20 the tx boundary
registers miss the 30 ps target against the lanes' mean at SS by 8.3 ps
and meet it at TT and FF (top-17: -51.7 ps at SS and -39.9 ps at FF). The top's sign-off gives the mean tx
arrival at its port registers at TT as 285.0 ps in top-20.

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
   * - ``scan_in``, ``scan_out``
     - the clock of the flop they meet in ``func``, ``scan_clk`` in ``shift``
     - 470 ps in ``func``, 3,000 ps in ``shift``

For example, a chip flop that launches ``tx_ref_data`` on a clock edge
arriving together with the edge at our port registers may spend 470 ps on
its clock-to-output and wire. A chip flop that captures ``cancel0_data``
gets the data 420 ps before the next edge at our port registers. The chip's
clock tree must therefore deliver its launch and capture clocks at the
mean arrival of our port registers. In top-20's sign-off run that is
387.8 ps after the ``tx_clk`` port at SS (285.0 ps at TT, 227.6 ps at FF),
and for the rx clocks 254.0 to 296.0 ps at SS (181.4 to 207.4 ps at TT,
139.9 to 157.6 ps at FF). Sign-off's port-skew check finds the tx port
registers within 12.5 ps of that mean at SS, the rx port registers within
1.4 ps at every corner (limit 46.9 ps).

``tx_ref_data`` has no valid. The top takes a word in every cycle that the
tx domain is out of reset. ``afeN_valid`` qualifies its word, and a word
with ``afeN_valid`` low gives a cancelled word with ``cancelN_valid`` low
and no adaptation.

Flat timing
-----------

Each level's sign-off sees the other level only through a model: the top
times the lanes on their Liberty view, and the lane times its pins against
budgets. ``make check-flat`` times the whole die in OpenSTA instead, with
every lane as its own netlist and SPEF, at SS, TT and FF in both modes. Its
figures are checks of the models, not sign-off figures.

Every session runs in two steps. The first reads the top's own SDC on the
top's database, with the lanes as macros of their Liberty view, so that
each port budget counts from the mean arrival over the top's registers as
it does in the top's sign-off. Read flat, that mean would take in every
lane flop. The step writes the SDC with each reference register resolved.
The second step reads both netlists and the SPEF of both levels, the lane's
once for each instance, and then that written SDC. From the lane's SDC it
takes only the exceptions (the FIFO max-delay bounds and hold cuts), which
are applied to every lane instance with their patterns matched from inside
it, and it checks that the lane's case analysis holds on the logic that
each lane pin drives. The lane's clocks, budgets and boundary model are
replaced by the top's constraints, and any other lane command stops the
session.

In shift, the clock gates are opened as in the hold report, by the first
step at the top and by the second at the top and inside every lane. The
first step then picks each budget reference again with every flop clocked.
A flop that still gets no rising edge stops the session. In top-14 with
lane-10, 4,764 flops had no rising edge before the gates were opened (1,276
in the top and 872 in each lane) and none after, and every shift reference
was the one that the top's sign-off picked at the same corner.

.. list-table:: ``make check-flat`` on the final databases and SPEF of top-20 and lane-15 (ps; ``runs/enc_top/flat_timing.txt``)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Worst hold path
   * - ``func``
     - SS
     - +5.2
     - +20.2
     - inside the tail engine's history
   * - ``func``
     - TT
     - +139.8
     - +9.8
     - inside ``u_lane3``'s TX FIFO word store
   * - ``func``
     - FF
     - +210.8
     - +2.2
     - inside ``u_lane0``'s TX FIFO word store
   * - ``shift``
     - SS
     - +537.5
     - +20.2
     - inside the tail engine's history
   * - ``shift``
     - TT
     - +674.7
     - +9.8
     - inside ``u_lane2``'s TX FIFO word store
   * - ``shift``
     - FF
     - +749.9
     - +1.9
     - ``mgmt_out_ready`` into the management queue's read pointer

Every mode and corner meets. The worst setup path at SS is inside
``u_lane0``'s short FIR, the lane's own worst path (+5.2 ps in its
sign-off as well). The worst hold inside a lane, +2.2 ps at FF on the TX
FIFO's word store, equals the lane's own sign-off figure, and the worst in
shift at FF, +1.9 ps on the input ``mgmt_out_ready``, equals the top's.
In shift 4,764 flops have no rising edge before the gates are opened, as
in top-14, and none after. On top-19, whose only difference from top-20
is three Vt swaps, flat timing missed setup at SS by 0.3 ps on
``scan_out[14]``, which the top's sign-off read through the lane's
Liberty view as +7.8 ps; the ECO's setup margin was raised to 12 ps for
that difference (``runs/signoff_top20.rst``). Earlier runs' figures
(top-14 with lane-10: hold misses of up to 11.3 ps) are in their records.

Resets and power-on
-------------------

Every reset is asynchronous and active low. The top synchronizes each one
into its domain with two flip-flops and a third register, and the domain is
reset synchronously. A domain is in reset from the third rising edge after
its input is sampled low until the third rising edge after it is sampled
high. ``por_n`` also resets the tx domain and every rx domain, and it is the
only reset that clears and aligns the FIFO pointers.

``por_n`` must be low with every clock running. While it is low, it holds
the tx domain and every rx domain in reset whatever ``tx_rst_n`` and the
rx resets do. Those may therefore be released in any order, before, with
or after ``por_n``, and a domain leaves reset when the later of its own
reset and ``por_n`` is sampled high.

.. list-table:: Shortest ``por_n`` pulse
   :header-rows: 1

   * - Clock
     - Cycles
     - Time
   * - ``tx_clk``
     - 16
     - 15.0 ns
   * - each of ``rx_clk0`` to ``rx_clk3``
     - 16
     - 15.0 ns
   * - ``scan_clk``, only if ``por_n`` is pulsed with ``scan_mode`` at 1
     - 16
     - 160 ns

``tx_rst_n`` and each ``rx_rst_nN`` must be low for at least two cycles of
their clock, or the pulse may be missed.

A normal bring-up goes as follows:

#. Start ``tx_clk`` and all four rx clocks with ``por_n`` held low.
#. After at least 16 cycles of every clock, release ``por_n``. Each lane's
   FIFOs then align once.
#. Release ``tx_rst_n`` and the rx resets, in any order. Each may also be
   released before or with ``por_n``, and the domain then starts with
   ``por_n``.
#. The tail engine spends block 0 after the tx domain leaves reset writing
   zeros to every coefficient, because the register files power up
   undefined.
#. ``mgmt_in_ready`` rises 64 cycles after the tx domain leaves reset.
#. ``cancelN_valid`` rises once lane N is out of reset, its TX FIFO is
   aligned and ``afeN_valid`` is high.

After bring-up any reset can be applied alone or together with others, in
mid-traffic. The FIFO pointers keep counting through it, so the TX latency
is unchanged.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Clears
     - Seen at the ports
   * - ``tx_rst_n``
     - the top's tx registers, the tail coefficients (rewritten with zeros
       in the first block), any management request in flight, and the tx
       side of each lane's FIFOs
     - ``mgmt_in_ready`` and ``mgmt_out_valid`` 0 while in reset and for
       the quiet time after it. Every ``cancelN_valid`` is 0 while the
       lanes receive TX words marked invalid, and each lane's replica falls
       to 0 from the first block without a tail word.
   * - ``rx_rst_nN``
     - lane N's coefficients, registers and residual state, and the top's rx
       port registers of lane N
     - ``cancelN_valid`` 0. Requests to lane N get status 2 until it is
       back. The other lanes and the tx domain are not disturbed.

The quiet time after a tx reset is 64 cycles of ``tx_clk`` (60 ns),
counted from the first cycle out of reset. ``mgmt_in_ready`` stays 0 during
it, and every lane response that arrives in it is dropped, so a lane's
answer to a request made before the reset never meets a new request. A TX
word captured in the last three cycles before a tx reset takes effect may
reach the lane marked valid or invalid, and is cancelled correctly if
valid. The block count restarts with the tx reset: with ``tx_rst_n``
sampled high at edge e and ``por_n`` already high, the word captured at
edge e + 3 holds symbols 0 to 2 of block 0.

Scan shift leaves the FIFO pointers and the register files undefined, so
functional mode after a scan test must begin with the full sequence above,
``por_n`` included.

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
  through the DAC, the hybrid and the ADC back to ``afeN_data``, has its
  main energy within the first ``ECHO_TAPS`` minus 4 taps of lag 0, which
  is 4 taps at the built 8. The cost of a longer echo is under Known
  weaknesses.
* Each rx phase moves by less than one period after ``por_n``. The three
  spare echo taps and the four positions of ``next_offset`` follow one
  period of movement and no more. A larger drift needs a new ``por_n``.
* The PHY's management moves each lane's NEXT window with the register
  ``next_offset`` as the phase moves. The NEXT coefficients are kept across
  the change.

Scan
----

Each chain starts on ``tx_clk`` flops and ends on rx flops, with one
lockup latch (``scan_lockup_*``) where it passes from the tx tree to an rx
tree. No synchronizer stage is in a chain. The clock gates take their test
enable from ``scan_en``.

.. list-table:: Chains
   :header-rows: 1

   * - Chains
     - Owner
     - tx flops
     - rx flops
     - Length
     - Run
   * - 0 to 15, ``4N`` to ``4N+3`` in lane N
     - ``enc_lane``
     - 165
     - 717
     - 882
     - lane-11
   * - 16 to 18
     - ``enc_top``, chain 16+N ending on lane N's rx port registers
     - 1,371
     - 68
     - 1,439
     - top-17
   * - 19
     - ``enc_top``
     - 1,372
     - 68
     - 1,440
     - top-17

In shift ``scan_mode`` and ``scan_en`` are 1, and every chain shifts on
``scan_clk`` at 10 ns. The tester drives and strobes the scan ports with
3,000 ps of the period each, counted from the mean arrival at the port
registers as in functional mode. A load of the longest chain takes 1,440
cycles, or 14.4 us. ``scan_mode`` and ``scan_en`` are timed as static in
both modes, so they should change at least half a ``scan_clk`` period away
from an edge. Their delay through the block has not been timed.

The reset inputs must stay high through the load and the capture. The 30
reset synchronizer flops of the top are not in the chains, and in shift
they run on ``scan_clk``, so they read 1 from the third shift cycle on.

A scan load leaves some registers undefined or crossing unbalanced trees at
the capture edge, because with ``scan_mode`` at 1 the tx and rx trees of a
lane both carry ``scan_clk`` and are not balanced against each other. Test
patterns must treat these captures as unknown:

.. list-table:: Captures to mask after a scan load
   :header-rows: 1

   * - Registers
     - Count
     - Why
   * - ``u_tx_fifo.u_fifo.read_data``, ``u_return_fifo.u_fifo.read_data``
       in each lane
     - 109 per lane
     - The read pointer can equal the write pointer after a load, so the
       word changes at the capture edge, and the path has no hold check.
   * - ``read_pointer`` and ``read_aligned`` of both FIFOs, and the one
       register that the return FIFO's alignment synchronizer drives, in
       each lane
     - 9 per lane
     - They capture from synchronizer stages, which held unknown values
       through the shift.
   * - ``u_tail_engine/u_columnN/word`` in the top
     - 46 per column, 276
     - They capture the register files' read data, which is undefined
       after power-on and after a scan load.

The synchronizer stages themselves (14 per lane, 30 reset stages in the top)
are not observed through the chains. The shift-mode exceptions of the lane
and their proof are in the document Shift-mode hold exceptions of the lane.

Estimates on the register files' typical-only Liberty
-----------------------------------------------------

``fakeregfile_32x46`` has a typical Liberty view only, which stands in at
SS and FF with 10% derate on its arcs. Everything that rests on it is an
estimate:

* setup and hold of the tail engine's read-modify-write paths at SS and FF,
  and the 382 hold buffers on the register files' inputs in top-14, which
  hold repair sized against it
* the balance of the register files' clock pins, which hang on the tx
  register tree
* the top's power, with 3 mW per register file (18 mW of the 164.5 mW in
  top-20), and the top's IR drop
* the top's hold at TT in the hold report, which reads the same view

Known weaknesses
----------------

* Top-20 and lane-15 are signed off, and flat timing meets every mode
  and corner, but the hold margins are thin: +0.1 ps in the lane (shift,
  FF, ``afe_data[6]``), +1.9 ps at the top (shift, FF, the input
  ``mgmt_out_ready``) and +2.2 ps flat inside the lanes' TX FIFOs at FF,
  with the 8 ps hold uncertainty already counted.
* The lanes' Liberty views read 8.1 ps better than flat timing on a lane
  scan output at SS in top-19 (``scan_out[14]``, +7.8 ps on the views,
  -0.3 ps flat). The top's ECO now keeps 12 ps of setup for that, and in
  top-20 the lanes' scan outputs are the top's worst outputs at SS
  (+14.8 ps on the views). A chip-level timing run should time the lanes
  flat, not on their views, wherever its slack is under about 10 ps.
* In top-20 the tx boundary registers sit 38.3 ps (SS) and 24.8 ps (FF)
  ahead of the lanes' mean register arrival, against a 30 ps target
  (section Clock arrivals; top-17: 51.7 and 39.9 ps). Sign-off measures the
  port registers only against their own mean, and that check passes.
* Eight echo taps cover less than the rx phase range asks for. The phase
  can move the echo by up to three taps, and with this PHY's modelled
  hybrid echo the residual is 2.9 dB worse than with 12 taps at the nominal
  phase and 14.3 dB worse once the echo has moved three taps (Model
  convergence study, ECHO_TAPS 8). The assumption above holds only for a
  shorter echo than that channel has.
* The sizes are well over the first estimates, so the die is larger than
  planned:

  .. list-table::
     :header-rows: 1

     * - Figure
       - Estimate
       - Built (run)
     * - cells per lane after synthesis
       - 27,000
       - 38,043 (lane-11)
     * - cell area per lane
       - 4,000 um2
       - 5,747.6 um2 (lane-11)
     * - top's own cells after synthesis
       - 18,000
       - 38,000 (top-20)
     * - top's own cell area
       - 2,700 um2
       - 6,238.6 um2 (top-20)
     * - die
       - 316 x 117 um
       - 390.744 x 141.48 um (top-20)
     * - flops per scan chain
       - 600 to 700
       - 882 in a lane, 1,440 in the top

* The lane's tx tree takes 172.1 ps at SS against its 150 ps share of the
  595 ps budget (lane-11), and the top's tree absorbs the difference. The
  lane's utilization, 62.1% against 58% in lane-10, is 57.6% in lane-11.
* The kit's single extraction rule set gives the same parasitics at every
  corner, so no RC spread is in any figure.
* Flat timing on top-20 and
  lane-15 (section Flat timing) times the lanes' netlists against the
  top's constraints and reports the worst path of each mode and corner;
  it does not compare the Liberty views with the netlists path by path,
  so the views' accuracy is known only where a flat worst path shows it,
  as on top-19's ``scan_out[14]`` above.
