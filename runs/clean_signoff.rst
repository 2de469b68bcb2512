One make signoff from a clean checkout (lane-12, top-16 to top-17)
==================================================================

Top-15 left four classes open at sign-off (routing, LVS, slack, electrical)
and two floorplan faults that the edge ECO worked round. This record gives
the fixes made at their cause, the trials that judged them, and the
``make -j 2 signoff`` run from an empty build that the README's figures
come from.

The clean run used a second checkout of the repository with ``build/``
pointing at an empty folder. ``make lane-final lane-views`` ran first there
from commit 176d55a (lane-12); ``make -j 2 signoff`` then ran from the
commits named below, on the same build, so that make rebuilt only what the
commit changed. Make compares stages by the content of their inputs, and no
lane input changed between those commits.

Lane-12
-------

The lane's flow was unchanged since lane-11 (flow of commit f51a7d1). Built
again from an empty folder at the pinned thread count, its abstract, its
three timing models and its clock view came out byte for byte equal to
lane-11's, and ``signoff run signoff/enc_lane.toml`` gave SIGNOFF PASS again.

Floorplan: M6 straps and the column's pins
------------------------------------------

On top-15 the M6 straps stood at a 5.4 um pitch from the die's south edge,
which put a VSS and a VDD strap within 0.7 um of the north edge under the
M7 pins, and the pin placer had put twelve of the column's north pins on
the column's M7 straps, which then ran to both edges. ``pdn.tcl`` now
centres the M6 straps on the core:

::

   [INFO FLW-0904] M6 straps: 25 pitches, 2.900 um from the core's south and north edges

The column's M7 straps now end 1.9 um from the north edge and 3.3 um from
the south edge.

The first attempt at the pins (commit dc5703c, trial top-16a) gave the pin
placer an exclusion two tracks wide around every M7 supply shape near an
edge. It moved 35 pins by up to 6 um, and the global placement that
followed took another course: its routability passes ran nine times
instead of four, the rx port registers spread along both channels, and
the first global route ended at an overflow of 29,014 (top-15: 180) with
-389 ps of setup. The trial was stopped there.

``pin_clear.tcl`` instead moves the pins once global placement is done,
before detailed placement (``lift.tcl``): each M7 port pin within two
tracks of a column strap that comes within 5 um of it goes to the nearest
free track, one track clear of the lanes' stubs (as ``pins.tcl`` places the
bus pins) and never onto a lane. Its first version left the stubs out of
its list and moved three scan outputs onto a stub of ``u_lane0``; the trial
top-16b routed to three M7 shorts with VDD there and nothing else:

::

   violation type: Short
   	srcs: net:VDD net:scan_out[1]
   	bbox = (152.5760, 141.3650) - (152.6080, 141.4800) on Layer M7

With the stubs counted and the lanes kept off (commit fd5ac6d), 18 pins
move on this floorplan, the seven by the column's west strap 8 um east
into the column. Top-16b's detailed routing went from 7,899 violations
after its first pass to 3 (top-15: 8,165 to 209).

Shift hold after global routing
-------------------------------

Top-15 missed shift hold at sign-off on ``scan_out[18]`` (-16.7 ps at FF)
and on seven scan inputs into the lanes (-6.8 ps), after a repair at the
tree stage to 30 ps on placement estimates. On top-16b the same repair
reached +30.5 ps, and the first global route's parasitics then read
-51.3 ps on ``scan_out[18]``: in shift every tree runs from scan_clk, and
the rx port registers, whose trees are balanced to the lanes' rx pins,
clock about 130 ps before the mean of the tx registers that sets the port
budgets, so the outputs they drive hold on their data path alone.

``shift_hold.tcl`` now runs a second time after the first global route, on
its parasitics. Repaired on every port to 30 ps (top-16b), it put 497
buffers on the cancelled-sample outputs as well and took functional setup
to -43.8 ps on them (routes' parasitics), although the tree's repair alone
had left those outputs met at sign-off in top-15. It is therefore kept to
the scan ports (``SHIFT_HOLD_PORTS``) at 20 ps; sign-off gave the scan
outputs 106 to 160 ps of functional setup slack at SS in top-15. On
top-16c it found 27 endpoints and added 56 buffers, on top-17 19 and 29.

Slew
----

Top-15 ended with 64 pins over the 320 ps slew limit at SS on the
extracted routes, all on functional nets that the design repair after the
second global route had met on its estimates. That repair now works to a
20 % margin (``TOP_ROUTE_SLEW_MARGIN``).

Slew on the extracted routes
----------------------------

The ECO on the routed top (``flow/common/eco.tcl``) now also swaps the
driver of each net with a pin over the slew limit one Vt flavour faster,
which needs no routing. On top-15's routed database it took the 64 pins
to 18, all on one net of ``u_column3``'s multiplier whose BUFx5 driver is
SLVT already.

Make under -j
-------------

The first ``make -j 2 signoff`` stopped after the fill cells: the top's
final step gave the flow's own make several goals, the jobserver ran
them side by side, and ``do-5_route`` found no fill-cell database to copy.
Both levels' flow makes now run with ``-j 1`` (commit bc30cd2), which
changes no stage's inputs, so the run went on from the routed database.

The clean run
-------------

Top-16c (commit 65ec506) reproduced top-16b's figures to the first global
route exactly and was stopped in detailed routing once top-16b showed the
pin fault. Top-17 is ``make -j 2 signoff`` on the same build, from commit
fd5ac6d for placement through detailed routing, 3a5216c and 84cab74 for the
ECO stages, which changed only their own scripts, and bc30cd2 from the
final database on. Placement moved 18 pins, the first global route ended
at an overflow of 171, the shift repair after it found 19 scan-port
endpoints below 20 ps (worst -11.5 ps) and added 29 buffers, and the
second global route ended at 177 with setup +14.8 ps and hold -2.4 ps on
its estimates. Detailed routing (8 threads, 53 minutes) went from 7,568
violations after its first pass to 1, a short of net4768, a tx symbol net
to all four lanes, to ``u_lane1``'s cover at its east edge:

::

   violation type: Short
   	srcs: inst:u_lane1 net:net4768
   	bbox = (152.7570, 63.2320) - (152.9920, 63.2640) on Layer M6

The edge ECO removed no strap and moved no pin. It routed that net again,
stopped once with DRT-1231 on a pin of a net it had not touched, and
ended at 4 violations, all on net4768 at the east edges of ``u_lane1``
and ``u_lane0``, where the lanes' tx pins sit on M4 at a 0.192 um pitch
beside the column. The routed ECO found setup +25.2 ps and hold -5.6 ps
on one endpoint, swapped two cells for hold and none for slew, and left 6
pins over the slew limit.

``signoff run signoff/enc_top.toml`` on top-17 gave SIGNOFF FAIL
(``runs/enc_top/signoff.txt``): ``drc`` failed on two 'M6 may not bend' at
net4768's jog, and routing, LVS, slack and electrical are open. Every
check that top-15 failed on its own items improved:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top-15
     - Top-17
   * - built by
     - make stage by stage, flow of 75effd6
     - ``make -j 2 signoff`` from an empty build, bc30cd2
   * - top's own cells, routed
     - 46,766, 6,241.6 um2, SLVT 0.5 %
     - 46,275, 6,209.2 um2, SLVT 0.6 %
   * - global-route overflow, first and second
     - 180, 174
     - 171, 177
   * - detailed-route violations, first pass and last
     - 8,165, 209
     - 7,568, 1
   * - routing markers at sign-off
     - 4
     - 4, on one net
   * - DRC
     - passed
     - 2 (M6.AUX.3, the same net)
   * - LVS shorts
     - 1 (VDD, ``lane_sym[4]``)
     - 1 (VDD, VSS, net4768)
   * - setup, worst mode and corner
     - +16.2 ps
     - +15.3 ps
   * - hold in func, FF
     - met
     - -4.1 ps, one register-file input
   * - hold in shift, FF
     - -16.7 ps on scan_out[18], -6.8 ps on seven scan inputs
     - -4.1 ps on the same register-file input; outputs +0.3 ps
   * - hold at TT, func and shift
     - met, -8.2 ps
     - +15.5 ps, +11.7 ps
   * - slew over 320 ps at SS
     - 64 pins, worst 362 ps
     - 6 pins, worst 429 ps
   * - hold buffers
     - 6.1 % of cell area
     - 5.5 %
   * - IR drop, VDD / VSS (limit 1.8 %)
     - 1.44 / 1.38 %
     - 1.44 / 1.33 %
   * - power on the workload
     - 164.6 mW
     - 164.6 mW

The tx boundary registers end 51.7 ps before the lanes' mean at SS on the
final clock report (``runs/enc_top/clock_6_final.txt``), against 58.7 ps
in top-15.

``make checks`` then ran in the same ``make -j 2 signoff`` on lane-12 and
top-17 and passed 15 of its 16 steps: the four-state runs, the scan shift
through all 20 chains, ``scripts/targets.py`` at both levels (every target
met: the top's utilization 53.0 %, both channels 7.6 um, hold buffers
5.5 %, TT hold +15.5 ps in func and +6.0 ps in shift, flat tx_clk skew
53.0 ps and insertion 442.8 ps), both shift proofs, the feed points, the
hold report and every bad-input run. Flat timing
(``runs/enc_top/flat_timing.txt``) meets every mode and corner but hold at
FF, -4.1 ps on the register-file input that sign-off also misses; the
lanes' own paths hold +2.2 ps there. ``make signoff`` therefore ended with
an error, as it must while the top fails.

For the stopped trials, runs/README.rst gives the slack of their last
global route's estimates.

Open after top-17
-----------------

- net4768 at the lanes' east edges (routing, LVS, DRC). The edge ECO made
  one marker into four; it should keep the detailed router's database when
  its reroute ends worse. The cause is pin access to the lanes' tx pins,
  which the lane's abstract leaves on M4 only, one track wide, at a
  0.192 um pitch.
- Hold at FF on ``u_column1``'s register-file input ``wdata_in[42]``
  (-4.1 ps), where the ECO had no slower flavour to swap; it needs a
  delay cell inserted on the routed database.
- Slew on the AFE input nets where the hold repair put a buffer first,
  at the end of the pin's crossing of the lane; the repair should leave
  the port's own buffer first on those nets.
