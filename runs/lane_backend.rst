Lane back-end: clock tree, routing and sign-off
===============================================

The placed lane of run lane-8 (40,344 cells, setup -7.2 ps at SS) was taken
through the clock tree, global and detailed routing, fill and GDS by the
stages in ``flow/enc_lane/backend.mk``, and the whole sign-off was run on
the result. Run lane-9 is the first pass; lane-10 repeats it from global
route with the two fixes that sign-off asked for.

Clock tree
----------

The stock trial (``lane_cts_trial.rst``) missed the insertion budgets by
85 and 62 ps. We probed the tree on the placed lane with one corner loaded
(a scratch script that builds the tree and reads the register clock pins)
before writing the stage:

.. list-table:: Tree probes on the placed lane, SS, clock wires on M5
   :header-rows: 1

   * - Tree
     - tx_clk latest (ps)
     - rx_clk latest (ps)
     - Clock cells
   * - stock buffer list (BUFx24)
     - 220.8
     - 311.6
     - 484
   * - BUFx12/BUFx16f, LVT
     - 205.6
     - 287.4
     - 480
   * - BUFx12/BUFx16f, SLVT
     - 180.2
     - 254.0
     - 478
   * - the same, with a BUFx16f at each clock pin after the tree
     - 176.8
     - 198.4
     - 478

The last row found the largest single cause. The tree's root lands near the
middle of its sinks, so the clock pin drove 25 fF of wire, and with the
BUFx2 that the SDC puts on every input that cost 89 ps before the first
buffer::

     2   25.4  205.9   89.3   89.3 ^ rx_clk (in)
     1    2.6   21.4   33.0  122.4 ^ clkbuf_regs_1_rx_clk/Y (BUFx16f_ASAP7_75t_SL)

Putting the strong buffer in front of the tree builder made it build
separate trees behind the buffer with long chains of delay buffers (1.6 ns
of skew), so ``flow/enc_lane/clock_inputs.tcl`` inserts it after the tree,
where it shifts every sink by the same amount.

The stage (``cts.mk``) builds an SLVT BUFx12/BUFx16f tree with clock wires
estimated on M5 (``flow/common/clock_rc.tcl``), adds the pin buffers, reads
the SDC again with ``clock_tree_built`` set and ``scan_en`` left free, and
repairs setup (600 iterations at most) and then hold with a 6 ps margin.

Repair and routing
------------------

After the tree, setup at SS read -33.4 ps on 456 endpoints (the decimator's
rise term and the LMS gradient register), against -7.2 ps at placement with
ideal clocks. The stage's repair met all but 10 endpoints, mostly by Vt
swaps (1,486 of 1,559 resized cells), and hold repair added 396 buffers,
most of them on scan inputs of the FIFO words and on the ``afe_data``
input register.

Global routing had no overflow (M2 52 %, M3 39 %, M4 23 % used). Its repair
reached +0.02 ps and the incremental reroute took it back to -1.7 ps. In
lane-9 detailed routing (56 min on four threads) left no violation, and
extraction read -3.6 ps at one endpoint. Sign-off of lane-9 failed on that
endpoint and on one electrical item, and on nothing else::

    fail setup/func/SS: -0.003601 ns (at least 0), u_short_fir.high_control[38]$_DFF_P_/QN
         to u_short_fir.final_rows[71]$_DFF_P_/D; 1 of 7087 endpoints miss
    fail port_buffers: 4 ports meet logic with no buffer or pad between:
         scan_out[0], scan_out[1], scan_out[2], scan_out[3]

The chains are stitched after placement has buffered the ports, so the last
flop of each chain drove its ``scan_out`` pin. A first ECO on the routed
database (resize, buffer the four ports, reroute the touched nets) was
stopped when its detailed route reported 450,000 violations a third of the
way through the first iteration. For lane-10 we put the port buffers in
front of global routing (``scan_outputs.tcl``) and gave the global-route
repair an 8 ps setup margin (``LANE_ROUTE_SETTINGS``), so that the 5 ps
lost between global route and extraction stays above zero. Only global
routing and the stages after it were run again.

.. list-table:: Slack by stage (ps), from each stage's summary report
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Hold FF
     - Cells
     - SLVT
   * - placement (lane-8)
     - -7.2
     - -8.2
     - -8.8
     - 40,344
     - 3.2 %
   * - clock tree, repaired
     - -2.0
     - +22.9
     - +6.0
     - 41,321
     - 7.5 %
   * - global route, lane-9
     - -1.7
     - +18.1
     - +5.5
     - 41,576
     - 8.9 %
   * - final, lane-9
     - -3.6
     - +20.5
     - +4.5
     - 41,576
     - 8.9 %
   * - global route, lane-10
     - +4.4
     - +16.8
     - +5.5
     - 41,691
     - 9.7 %
   * - final, lane-10
     - +5.6
     - +19.9
     - +3.8
     - 41,691
     - 9.7 %

Clock figures of the routed lane
--------------------------------

``flow/common/clock_figures.tcl`` reads the register clock pins of
``6_final.odb`` with its SPEF, one corner per session, from the lane's pins
without a driving cell, and writes ``views/enc_lane_clock.tcl`` for the
top's tree. Lane-10:

.. list-table:: Register clock arrival from the lane pin (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest
     - Mean
     - Latest
     - Budget
   * - ``tx_clk``
     - SS
     - 163.6
     - 167.0
     - 172.7
     - 150
   * - ``rx_clk``
     - SS
     - 171.0
     - 181.9
     - 189.5
     - 250
   * - ``tx_clk``
     - FF
     - 100.3
     - 104.0
     - 112.4
     -
   * - ``rx_clk``
     - FF
     - 116.2
     - 124.8
     - 132.0
     -

The rx tree is well inside its 250 ps. The tx tree misses the lane's
share of 150 ps by 23 ps, because every FIFO word sits behind a clock gate
with two buffer levels under it::

    clkbuf_3_2__f_...g_word[5].u_word_gate.gated_clk/Y  BUFx16f_ASAP7_75t_SL  176.1
    clkbuf_0_...g_word[5].u_word_gate.gated_clk/Y       BUFx16f_ASAP7_75t_SL  147.3
    u_tx_fifo.u_fifo.g_word[5].u_word_gate.u_icg/GCLK   ICGx1_ASAP7_75t_R     115.4
    clkbuf_1_0__f_tx_clk/Y                              BUFx16f_ASAP7_75t_SL   75.2

(placed-lane probe, arrival in ps at SS). The target is the 595 ps from the
``tx_clk`` port to lane flops, which the top's tree is balanced against,
so the lane's share is not a target of its own and the figure stands as
measured.

Targets and sign-off
--------------------

``scripts/targets.py`` on lane-10: SLVT 9.7 % of cells, hold buffers 0.6 %
of cell area (486 cells), skew 9.0 ps (``tx_clk``) and 18.5 ps (``rx_clk``)
at SS, worst hold at TT +11.1 ps (func) and +13.4 ps (shift). Utilization
is 62.1 % against 58 %, 1.1 points outside the +/-3 that the floorplan check
allows, and stays in ``signoff/pending``.

The scan shift (``scripts/scan_shift.py``) passes through all four chains
of 882 flops on the routed lane, and ``scripts/check_shift_paths.tcl``
passes on ``6_final.odb``.

``signoff run signoff/enc_lane.toml`` on lane-10 gave SIGNOFF PASS (27
checks passed, the rest not applicable), with these figures:

.. list-table:: Sign-off of lane-10
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +5.6 ps (func, SS)
   * - hold slack, worst mode and corner
     - +4.3 ps (shift, FF)
   * - clock latency, worst
     - 167 ps
   * - clock skew, worst domain
     - 29.5 ps
   * - port registers from the mean arrival, worst
     - 19.5 ps (limit 30)
   * - clock-pin slew
     - 29.1 ps
   * - power on the sustained workload, TT
     - 22.0 mW (leakage 0.08 mW)
   * - static IR drop
     - 0.62 % (4.3 mV), limit 0.7 %
   * - routing and DRC violations
     - 0 and 0
   * - placed cells, cell area
     - 41,691, 5,745.6 um2

Its figures are in ``runs/signoff.csv``, which ``signoff run --record``
writes. Not checked here: the lane's views against flat timing of the
whole die, which needs the routed top.

Lane-11 rebuilt the lane with this flow at the outline that the specified
utilization gives for the routed area (153.36 x 66.96 um) and with covers
taken from its own metal in its abstract; it is signed off as well, at
57.6% utilization (runs/closure_rebuild.rst).
