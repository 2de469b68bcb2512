Top back-end: clock tree to GDS
===============================

``make top-cts``, ``make top-route`` and ``make top-final`` take the placed
top (``3_place.odb``) through the clock tree, global and detailed routing,
fill and the final views, and ``make top-picture`` draws the final layout
into ``runs/enc_top/layout.png`` (from ``6_final`` once it exists, from
``5_1_grt`` before). From the clock tree on, every stage reads the
routed lane's views (``LANE_VIEWS``, default ``build/lane/views``): its
Liberty at the slow and fast corner and the lane's own clock insertion in
``enc_lane_clock.tcl``. Both corners are loaded (``CORNERS = slow fast``),
with the register files' typical view in both. ``clock_<stage>_<corner>.rpt``
reports the trees and slack of a stage, one corner per session, in the
functional mode and with the port budgets on the built tree.

All runs below were made in copies of the placed top (top-7's database,
``build/top`` of 11:16) under ``build/trial``, with ``TOP_WORK`` pointed at
the copy. The trials read a stand-in for the lane's views
(``build/trial/top_views``): the placed lane's views with 3 fF on the clock
pins, every clock arc moved by the lane's mean insertion, and the figures
of the lane's stock tree trial. Runs top-8 to top-10 read the routed lane's
views of 12:48, and top-10 is the state of the scripts now.

.. list-table::
   :header-rows: 1

   * - Run
     - Folder
     - Lane views
     - Reached
   * - trial 1 to 3
     - ``build/trial/top``
     - stand-in
     - GDS (trial 3)
   * - trial 4
     - ``build/trial/top_cts``
     - stand-in
     - clock tree
   * - top-8
     - ``build/trial/top_final``
     - routed lane
     - global routing
   * - top-9
     - ``build/trial/top_final2``
     - routed lane
     - global routing
   * - top-10
     - ``build/trial/top_final3``
     - routed lane
     - global routing

Clock trees
-----------

``cts_prepare.tcl`` runs before the tree builder. It puts a BUFx12 beside
the tx_clk mux, because the AO22 mux otherwise drove the root net to the
tree's first buffer in the middle of the sinks (163 ps of mux delay at SS).
The rx muxes are swapped to LVT and keep their light load. It then takes
the clock pins of the lanes and the register files off their nets, so that
the tree builder builds trees over the top's own registers only.

``cts_balance.tcl`` runs after it:

* Each register file's rclk and wclk gets a BUFx12 of its own beside the
  nearest leaf buffer of the tx register tree, driven from that buffer's
  input. In top-8 the pins hung on the leaf itself, which took the leaf to
  56 fF and 72 ps of slew, and the hold repair after global routing to
  2,371 cells.
* tx_clk reaches the four lanes over a branch of its own: a BUFx12 at the
  mux, a repeater halfway up the column, a BUFx12 at the die center and one
  beside each pair of tx_clk pins. In top-8 and top-9 the branch had only
  the head and the center driver, with a 90 um trunk and an 80 um net to
  the pins, and global routing moved the lanes' pins 40 ps later. Each rx
  mux drives its lane's rx_clk pin directly.
* The lanes' mean register arrival (pin plus the lane's own mean
  insertion) is balanced at SS against the mean of the top registers that
  exchange data with the lanes (tx distribution, return capture, rx port
  registers). The earlier branch gets BUFx2 delay cells between the mux
  and its first cell, the top's side a BUFx12 head first.
* The SDC is read again with ``::clock_tree_built`` set, so the port
  budgets count from the built tree, scan_en is left free, and setup and
  then hold are repaired with a hold margin of 6 ps.

The tree builder used BUFx12 alone with clock wires estimated on M5. It put
the history shift gate on a branch of its own and delayed the register tree
by four BUFx12 to meet it, which makes most of the top's tx insertion. In
top-10 the tx lanes were 15 ps early and took one delay cell, and each rx
domain a head and 5 delay cells on the top's side::

    [INFO FLW-0968] tx_clk: lanes +4.3 ps from the boundary registers at slow, -14.8 before, 1 delay cells
    [INFO FLW-0968] rx_clk0: lanes +1.5 ps from the boundary registers at slow, +111.4 before, 6 delay cells

Figures against the budgets
^^^^^^^^^^^^^^^^^^^^^^^^^^^

From the clock reports of top-10 at SS and FF, after the tree (4_cts) and
after global routing (5_1_grt). Arrivals are midpoints of early and late
arrival, and insertion is the latest late arrival. Lane registers are their
pin's arrival plus the lane's own figures, and the lanes' earliest register
is taken as far below their mean as their latest is above it. Port
registers are the top's registers on paths from and to the top's ports,
boundary registers those on paths from and to lane pins. rx figures are
the range over the four domains. Misses are in bold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - 4_cts SS
     - 4_cts FF
     - 5_1_grt SS
     - 5_1_grt FF
   * - tx_clk insertion, port to lane flops (ps)
     - 595
     - 423.4
     - 256.0
     - 422.9
     - 255.6
   * - tx_clk port to lane pin (ps)
     - 445
     - 230.7
     - 132.8
     - 231.8
     - 133.4
   * - tx_clk skew, top and lane flops (ps)
     - 100
     - 42.7
     - 28.7
     - 56.3
     - 58.3
   * - tx boundary registers from lanes' mean (ps)
     - 30
     - -15.8
     - -10.4
     - **-34.7**
     - -23.7
   * - tx port registers from top's mean (ps)
     - 30
     - -26.2
     - +16.1
     - -29.5
     - -28.9
   * - rx_clkN insertion, port to lane flops (ps)
     - 350
     - 281 to 287
     - 178 to 181
     - 267 to 271
     - 168 to 172
   * - rx_clkN port to lane pin (ps)
     - 100
     - 87 to 92
     - 43 to 46
     - 74 to 77
     - 34 to 38
   * - rx_clkN skew in the domain (ps)
     - 80
     - 15.4
     - 28 to 30
     - 15 to 20
     - 34 to 36
   * - rx boundary registers from lanes' mean (ps)
     - 30
     - -1.6 to +4.1
     - -20 to -22
     - -8 to -12
     - -26 to -28
   * - hold buffers, share of cell area
     - under 8 %
     - 2.6 %
     -
     - 3.0 %
     -

After the tree the top's tx registers arrive at 399.2 ps on average at SS
and 232.8 ps at FF. At FF the rx lanes are about 20 ps later than the
top's rx registers, because the lane's tree scales less between the
corners than the BUFx2 chain, which is balanced at SS.

At global routing the lanes' tx pins now stay within 1 ps of the tree's
estimate, but the top's own tx tree comes out 22 ps faster on average at
SS (399.2 to 377.5 ps), so the lanes end 35 ps after the earliest boundary
register. In top-9, with one 90 um trunk and one 80 um net from the center,
the lanes' pins moved from 229.5 to 270.0 ps and the lanes ended 74 ps
after the boundary registers, with the tx port registers 42 ps from the
mean and 101.9 ps of tx skew at FF. The rx trees are short and keep their
balance.

Routing
-------

FastRoute could not route the sample buses over the lanes. Every AFE and
cancel bus net ended in overflow on M3 and M5 over the lanes, and M7 stayed
empty. A three-net test showed why: with the lane's obstruction on M6 the
router also blocks M7 over the lane (M7 resource 198,752 against 822,225
when the lane's obstructions stop at M5), and it took the same nets
straight up M7 without overflow once they stopped at M5. The CUGR router
(``-use_cugr``) routes them on M7. With a full cover over the lanes its
runs ended with 700 to 730 of wire overflow, and with the lane abstract's
own covers (below) with 451 to 487. The bottleneck is
on M4 at the north-east corner of the south-west lane, where the lane's tx
pins are.

The stock repair after global routing reroutes each changed net at once,
which stopped with GRT-0232 (FastRoute) or crashed (CUGR). ``route_repair.tcl``
therefore reads the routes' parasitics back from a SPEF over placement
estimates, so that only new and changed nets are estimated from placement,
repairs setup and hold and places the new cells. A second CUGR run in the
same session left nets without routes (GRT-0076), so ``route_again.tcl``
routes again in a session of its own. On a trial database the repair took
hold from -52.5 to +6.0 ps with 40 buffers. In top-10 it added 356 hold
buffers, but CUGR's new routes differ from those it repaired on, clock
nets included, so hold misses again after ``route_again.tcl`` (table
below).

``route_lanes.tcl`` checks that the lane abstract blocks M1 to M6 over the
lane. Its covers start 0.43 and 0.52 um inside the lane's west and south
edges, which lie on the die's edges under the bus pins and hold none of the
lane's metal, so those strips stay open. A first version covered every
layer over the whole lane, and detailed routing of trial 3 then shorted
the bus nets' M6 jogs near their pins to the lanes and to the supply vias
over them (285 of 429 violations at the 10th pass). Whether the open
strips remove these shorts has not been seen in detailed routing yet.

The kit's technology LEF has no antenna rules and ASAP7 has no diode cell.
The stock antenna repair after global routing ran for over seven minutes
without a result, so it is skipped (``SKIP_ANTENNA_REPAIR``, also after
detailed routing) and only the final check runs.

Detailed routing of trial 3 (stand-in views, no repair after global
routing, full cover over the lanes) ran its 64 passes in 2 hours 2 minutes
with 4 threads and 15.2 GB at peak. It went from 3,822 violations after
the first pass to 805, 469 and 413 after the 22nd, and ended with 318, most
of them such M6 shorts::

    260  Short                  M6
     44  Lef58CutSpacingTable   V6
      6  Metal Spacing          M7
      4  Short                  M7

The stage's own ``check_antennas`` then took 7 minutes and found no
violation, as the kit has no antenna rules, and the stage wrote
``5_2_route.odb`` after 2 hours 17 minutes in all. The stock steps of
``top-final`` (``do-5_3_fillcell do-5_route do-5_route.sdc do-finish`` and
``do-gds``) then ran on it in 5 minutes. The final report's drop analysis
ran with M8 and M9 given resistance, and the GDS took in the routed lane's
layout (114 MB, no orphan cells). ``picture.py`` drew the final DEF. Trial
3's clock report at 6_final, from the extracted SPEF at SS, is for the
older lane branch and has no repair after global routing::

    tx_clk     5495   399.5   364.7   444.7   478.1   +45.2    170.8     380.8       420.1    89.1     +32.8
    Setup: WNS 3.1 ps, TNS 0.0 ps
    Hold:  WNS -6.1 ps, TNS -9.0 ps

The flow's own drop analysis (its default sources and power, not
sign-off's) read 81.5 mV worst on VDD and 76.4 mV on VSS, which has not
been looked into.

Slack per stage
---------------

Functional mode, from ``clock_<stage>_<corner>.rpt``, hold margin 6 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Parasitics
     - Setup WNS SS (ps)
     - Hold WNS SS (ps)
     - Hold WNS FF (ps)
     - Hold buffers
   * - top-8
     - 4_cts
     - placement
     - -2.2
     - +6.1
     - +4.4
     - 2,370
   * - top-8
     - 5_1_grt
     - global routes
     - +8.0
     - -35.4
     - -45.7
     - 4,741
   * - top-9
     - 4_cts
     - placement
     - -2.6
     - +6.1
     - +4.4
     - 2,064
   * - top-9, full cover over the lanes
     - 5_1_grt
     - global routes
     - -4.2
     - -16.5
     - -48.4
     - 2,411
   * - top-9
     - 5_1_grt
     - global routes
     - +3.5
     - -36.8
     - -46.4
     - 2,484
   * - top-10
     - 4_cts
     - placement
     - -2.6
     - +6.1
     - +4.4
     - 2,064
   * - top-10
     - 5_1_grt
     - global routes
     - +5.5
     - -4.8
     - -31.7
     - 2,420

Run on the real build
---------------------

Top-11 is the same stages run by make on ``build/top`` (``make top-cts``
and the two ``clock_5_1_grt`` reports, tree of commit cceaa24) with the
views of the signed-off lane (lane-10). Its figures equal top-10's to the
tenth of a ps at both stages, so the stages repeat exactly. They repeated
again, to the same figures and the same 474 of overflow, once the clock
wire setting had moved from the tree's hook into the level's parasitics
file (``flow/common/clock_rc.tcl``, as in the lane):

.. list-table:: Top-11 against the clock budgets (ps)
   :header-rows: 1

   * - Figure
     - Budget
     - 4_cts SS
     - 5_1_grt SS
     - 5_1_grt FF
   * - tx_clk insertion, port to lane flops
     - 595
     - 423.9
     - 423.4
     - 255.4
   * - tx_clk spread, top and lanes
     - 100
     - 42.7
     - 56.8
     - 58.1
   * - tx boundary registers against the lanes' mean
     - 30
     - -15.6
     - **-34.5**
     - -23.5
   * - rx_clk insertion to lane flops, worst domain
     - 350
     - 286.9
     - 271.3
     - 172.3
   * - rx spread, worst domain
     - 80
     - 15.2
     - 19.9
     - 35.6
   * - hold buffers, share of cell area
     - 8 %
     - 2.6
     - 3.0
     - 3.0
   * - setup WNS
     -
     - -2.6
     - +5.5
     - +202.4
   * - hold WNS
     -
     - +6.1
     - -4.8
     - **-31.7**

Global routing ended with 474 of wire overflow, as in top-10, so detailed
routing was not started. ``make check-flat`` on top-11's 4_cts with the
routed lane, without parasitics, read setup +55.0 ps and hold -71.9 ps at
SS in func and -164.2 ps in shift. The worst shift path is a scan input
(``scan_in[19]``) whose budget counts from an rx port register on the
rx_clk2 tree, captured on the tx tree 148 ps later. ``scripts/targets.py``
on 4_cts read hold at TT of -21.4 ps (func) and -78.9 ps (shift) on
placement parasitics.

What failed or is unchecked
---------------------------

* No run on the routed lane's views, top-11 included, has been routed in detail, so there is
  no 6_final database, SPEF or GDS on them; ``runs/enc_top/layout.png``
  shows top-11 after global routing.
  ``make top-final`` and ``make top-picture`` have not run through make,
  only their ORFS steps and the picture script on trial 3.
* Trial 3's detailed routing ended with 318 violations.
* Global routing of top-10 ends with 474 of wire overflow, and hold misses
  by 31.7 ps at FF after it (1,852 ps of TNS), so the rule of starting
  detailed routing only without overflow and with timing nearly met is not
  met.
* After global routing the tx lanes are 35 ps late on the earliest
  boundary register at SS. The lane branches are balanced after the tree
  only, on placement parasitics. Balancing them again on the routes'
  parasitics in ``route_repair.tcl`` is the next step.
* The repair after global routing is made on routes that ``route_again.tcl``
  then replaces, and CUGR's new routes move the clock nets too, so hold
  misses again. Hold is not repaired after detailed routing.
* The lane's min insertion in ``enc_lane_clock.tcl`` is not used.
* No ``signoff run`` was made on any of these databases.
