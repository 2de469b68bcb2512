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

Detailed routing, ECO and the first whole sign-off runs
-------------------------------------------------------

Runs top-12 and top-13 were made in copies of ``build/top`` under
``build/trial`` (``top_drt0`` and ``top_grt12``), with the commands that
make runs, taken from ``make -n``; top-14 is ``make top-cts top-route
top-final`` on ``build/top``. Detailed routing ran on 6 threads
(``TOP_ROUTE_THREADS``).

Top-12 routed top-11's global routes in detail. The router went from 8,375
violations after its first pass to 522 after the second, 8 by the ninth
and 3 at the 64th, in 80 minutes (89 minutes with the stage's antenna
check). Two are M6 shorts of bus nets (``lane_side[100]``, ``lane_sym[0]``)
to the lanes' covers at a lane's pin edge and one a V6 cut spacing on the
same net.

Hold after routing
^^^^^^^^^^^^^^^^^^

The estimates after global routing did not agree with each other. In the
session that had just routed, top-11's routes read hold at -0.0 ps; a
fresh session on the same database, with or without ``pin_access``, read
-30.0 ps at FF on the same path (a history register into a
``u_return_capture`` scan input), because it rebuilds the routes from the
guides. Extraction of the detailed routes read -3.7 ps (top-12) and
-6.6 ps (top-13), so the in-session estimate was the closer one.
``route_again.tcl`` therefore now repairs hold in the session that routes
again, on those routes, and routes only the changed nets again,
incrementally by FastRoute over CUGR's routes (``-allow_congestion``, as
CUGR's overflow stays). In top-13 this added 103 hold buffers and took
hold from -0.0 to +4.8 ps in that session.

An ECO that inserted hold buffers on the routed database and routed the
changed nets again sent the detailed router back over the whole block: on
the routed lane it reported 451,599 violations at 30 % of its first pass
with one buffer added, and it was stopped. ``flow/common/eco.tcl``
therefore repairs by Vt swaps only. The kit draws each cell alike in its
three flavours, apart from the implant layers, so a swap changes no pin
and no route (the L and R LEFs of ``BUFx2`` differ in the implant layer
names alone). It swaps cells on failing paths one at a time and keeps a
swap where the endpoint gains and neither setup nor hold at the cell's
pins falls below its margin. Its first version also swapped clock-tree
buffers, which lie on the path as the timer reports it, and took hold from
-3.7 to -10.3 ps; clock pins are now skipped. On the routed lane with
margins of 7 ps (setup) and 6 ps (hold) it took setup from +5.6 to +7.7 ps
and hold from +2.5 to +4.1 ps with 26 swaps. A path without a cell to swap
stays as it is.

Extraction drops the detailed router's patches from the database it runs
on. The first ECO extracted in its own session and wrote that database,
and the trial sign-off run on top-13 then found no patch at all, 10,749
M2 minimum-area markers and 38,938 V1 enclosure markers. The extraction
now runs in a session of its own (``flow/common/extract.tcl``) that writes
only the SPEF.

Top-13 repeated top-12 with the hold repair on the second global routes.
Its detailed routing took 65 minutes and ended with 2 violations, again on
``lane_side[100]`` at a lane's pin edge (an M6 short to the lane's cover
and a V6 cut spacing). The ECO made 49 swaps. Its final clock reports read
setup +8.6 ps at SS and hold +6.9 ps at SS and +1.5 ps at FF, with the tx
boundary registers 28.9 ps from the lanes' mean at SS.

The trial sign-off run on top-13
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/enc_top.toml -D build=build/trial/b12`` (a folder
whose ``top`` is top-13's and whose ``lane`` is the build's) ran every
check and ended in SIGNOFF FAIL. Apart from pending rows that no longer
failed, it found:

* structure: the four lockup latches of the top's chains were not listed;
* electrical: scan_en unbuffered, with 257 ns of slew at 5,828 pins, and
  no buffer at ``scan_in[19]``;
* slack in shift: output hold missed by up to 73.8 ps at SS on 154 of the
  202 outputs (cancel data from the rx port registers, whose trees are
  about 100 ps earlier than the mean of all registers that shift counts
  from), and hold by 24.8 ps at ``scan_in[19]`` and by up to 9 ps on 28
  other input paths at FF;
* macros: the lanes' master was still the placed lane's abstract, whose
  covers start 0.517 um from the lane's south edge against 0.139 um in
  the routed lane's;
* lvs: three shorts, two of them supply to bus nets, where the top's
  wires entered that strip, and four M2 shapes of the database missing
  from the GDS;
* routing and drc: the ECO's lost patches (above), one V6 cut spacing on
  ``lane_side[100]``;
* ir: 7.6 % on VDD and 6.2 % on VSS against 1.8 %, worst at the register
  files (``analyze_power_grid`` puts each macro's whole current on one
  node), with the lanes' nodes at 3.0 % and 39 % of the standard cells
  above 1.8 % (worst 3.5 %, median 1.4 %);
* record: no row yet for the top.

Size, design, bench, coverage, mutants, goals, gatesim, equiv, rtl,
crossings, corners, clocks, sdc, constrained, exceptions, power, grid,
placement and antenna passed. Total power was 164.0 mW, of which the four
lanes take 88.2 mW, the six register files 18 mW and the top's own cells 57.8 mW.

Each finding but the IR drop went into the flow for top-14:

* ``lane_master.tcl`` adds the routed lane's covers to the lanes' master
  at the tree stage. Swapping the lanes to a master read from the routed
  abstract instead made CUGR leave nets without routes (GRT-0076); with the
  covers added, global routing ends with 629 of overflow instead of 474.
* ``cts_balance.tcl`` buffers each port of the top's own chains at its pin
  and runs ``repair_design`` with scan_en free, which buffered scan_en
  (552 buffers on two nets).
* ``shift_hold.tcl`` repairs hold in shift, in a session of its own with
  the shift constraints, to 15 ps, on the outputs and scan_in only. Its
  first version repaired every shift path and added 2,536 buffers between
  the rx and tx trees; the second every port path, and put 63 ps on
  ``mgmt_out_ready``, whose functional setup path through the management
  queue is the top's most critical. Both took functional setup to -66 ps
  at SS after the tree.
* ``route_again.tcl`` allows congestion for the whole session, since the
  repair's own incremental route updates stopped with GRT-0232 on 717 of
  overflow.
* ``signoff/enc_top.toml`` lists the lockup latches.

Top-14: the top through make to GDS
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Top-14 is ``make top-cts`` and ``make top-final`` on ``build/top`` with the
flow of commit 61995aa, from top-11's placement. Before it, four further
starts were stopped: the first shift repair (every shift path) and the
second (every port path) each took functional setup to -66 ps at SS after
the tree; the lanes swapped to a master of their own left CUGR without
routes for ``lane_afe_data[0]``; and the hold repair after the second
global route stopped twice with GRT-0232 on 717 of overflow, and once it
ran, without the flow's cell list, put HB4xp67 delay cells of 300 ps on two
afe inputs (setup -158 ps). ``route_again.tcl`` now reads the new routes'
parasitics from a SPEF over placement estimates, as ``route_repair.tcl``
does, and sets the cell list; the changed nets are routed once, after the
repair.

The tree stage buffered scan_en (552 buffers), the shift session added 768
hold buffers on 168 port endpoints and ended at +15.2 ps in shift, and the
tree's functional figures stayed as in top-11 (setup -3.1 ps at SS, hold
+6.1 ps at SS and +4.3 ps at FF). Global routing ended with 629 of
overflow, the repair after it added 286 hold buffers, and the second CUGR
run ended with 717; the hold repair on it added 301 buffers and read, in
its own session, setup -17.8 ps and hold +1.0 ps, where a fresh session on
the same database read setup +17.7 ps.

Detailed routing took 72 minutes on 6 threads and ended with 358
violations (203 metal spacing, 126 shorts, 17 cut spacing, 12 end of
line). 294 of them lie within 1 um of the die's north and south edges,
where the top's bus pins meet the lanes, and most of the rest within 7 um
of them: the lanes' covers now reach 0.139 um from the lane's edge there,
on every layer from M1 to M6, and the bus nets' jogs to their pins short
to them. The routed lane's abstract covers each layer from the lowest
shape of any layer, so whether the lane has metal in that strip on every
layer has not been read from the lane's layout yet.

The extraction read setup +24.0 ps and hold -3.7 ps, and the ECO made 41
hold swaps; the one path left has no cell to swap. From the final clock
reports (``clock_6_final_*.rpt``, extracted SPEF)::

    slow: tx_clk  5495 regs, mean 385.7, spread 47.1, boundary -19.2, lanes' latest 417.2
          rx_clkN boundary +1.7 to -1.8, lanes' latest 257.5 to 296.7, spread 15.2
          Setup: WNS 15.5 ps, TNS 0.0 ps   Hold: WNS 14.6 ps
    fast: tx_clk spread 35.2, boundary -14.8; rx_clkN spread 29.0 to 29.6
          Setup: WNS 202.0 ps              Hold: WNS -3.5 ps, TNS -3.5 ps
    Hold buffers: 3416 in 249.9 um2, 4.1 % of 6119.9 um2 of standard cells

The path at -3.5 ps at FF runs from a history register into the scan input
of ``replica_decimated[58]`` through one hold buffer. The top has 45,008
own cells at 6_final, 0.6 % of them SLVT.

The sign-off run
^^^^^^^^^^^^^^^^

``signoff run signoff/enc_top.toml -j 8 --record --out build/signoff/enc_top``
on top-14 ran every check and ended in SIGNOFF FAIL
(``runs/enc_top/signoff.txt``). It was started before ``signoff/pending``
was brought up to date, so checks that passed in every item of their own
also failed on pending rows that no longer fail (antenna, placement,
grid, structure, parasitics, corners, equiv, crossings, clocks, exceptions,
constrained, sdc, power, gatesim, rtl); the pending list has been
corrected since. What failed on the design:

* routing: 365 markers. 358 lie within 7.6 um of the die's north and
  south edges over the lanes, where the top's bus nets meet their pins
  (metal spacing and shorts to the lanes' covers on M3 to M6, shorts to
  VDD on M6, V6 cut spacing, M5 end of line). Of the other seven, five
  are shorts of ``lane_side[100]``, ``lane_side[66]`` and ``lane_sym[0]`` to
  a lane's cover at its pin edge, as in top-12 and top-13, one a short of
  ``cancel1_valid`` to a lane's cover and one an M4 spacing at an
  obstruction in the top's centre column.
* lvs: one short of VDD, VSS, ``afe0_data[14]`` and ``afe0_data[17]``
  there.
* drc passed its own items: the deck ran on 107 of the die's 532
  windows, which it draws itself, and found nothing it judges there.
* macros: the lanes' master keeps the placed abstract's covers beside the
  routed ones.
* electrical: ``scan_mode`` drives the clock muxes' selects unbuffered
  (1.235 ns of slew at SS).
* slack: hold -3.5 ps at FF in func (no cell to swap), in shift -6.1 ps at
  SS on ``scan_in[19]``, up to -7.7 ps at FF on 75 input paths and -5.7 ps
  on 45 outputs at FF.
* ir: 7.62 % on VDD and 6.22 % on VSS, as in top-13.

Levels, goals, size, design, bench, coverage and mutants passed, as did
every item of the checks that failed on stale pending rows. The run wrote
the top's 15 figures into ``runs/signoff.csv`` (setup +15.5 ps, hold
-7.7 ps, 164.2 mW, 6,119.9 um2 of cells, 243,170 um of wire).

What failed or is unchecked
---------------------------

* The top's sign-off run fails (above), and ``signoff/pending`` carries
  each item. The covers at the die's edges are the largest: the routed
  lane's abstract covers every layer from the lowest shape of any layer,
  and which layers the lane really uses in the strip at its edge has not
  been read from its layout. A cover per layer from the lane's own metal
  is the next step.
* IR drop has not been worked on: the top's grid and the register files'
  connection to it are as at top-7.
* ``scan_mode`` is left unbuffered; ``repair_design`` runs with scan_en free
  only.
* The shift-mode hold repair runs once, after the tree, on placement
  parasitics, and leaves the functional inputs out; nothing repairs shift
  hold after routing.
* The ECO swaps Vt flavours only, so a hold path without a cell to swap
  stays open, and the ECO's two-corner session reads setup about 8 to 18
  ps better than the one-corner clock reports.
* ``make signoff`` has not run from a clean checkout; top-14 ran from
  top-11's placement, and the lane's stages were not run again.
* The estimates after global routing disagree by up to 35 ps between the
  routing session and a fresh one; only extraction decides.
* The lane's min insertion in ``enc_lane_clock.tcl`` is not used.
