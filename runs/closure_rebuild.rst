Rebuild of both levels at the specified outline (lane-11, top-15)
=================================================================

Run top-14 failed its sign-off on routing and LVS at the die's edges over
the lanes, on the lanes' abstract, on scan_mode's slew, on hold in both
modes and on IR drop, and both levels stood 4.1 points over their
utilization. Every fix that moves the floorplan went into one rebuild of
both levels, judged at placement and global route before detailed routing.
Each class below gives the tool's lines, the cause and the fix; the table
at the end compares top-14 with top-15.

Lane-11 was built by ``make lane-final lane-views`` from the flow of commit
f51a7d1 and signed off by ``signoff run signoff/enc_lane.toml``. Top-15 was
built by ``make top-place``, ``make top-cts``, the global-route targets and
``make top-final``, from the flow of commit f8479aa. A trial top (b15) on
lane-10's views and the new covers went through global routing first, to
try the new scripts; its own findings are noted where they changed a script.

Outlines
--------

Both levels were sized for their synthesized area at the specified
utilization and grew afterwards: lane-10 ended at 62.1% and top-14 at
56.1%. The lane's floorplan now multiplies the scan netlist's area by the
growth that lane-10 measured (x 1.077, ``LANE_GROWTH``), and the top's
outline script by top-14's (x 1.111). Lane-11 expected 5,747.1 um2 of
cells and ended with 5,747.6 um2, at 57.6% utilization. The die is
390.74 x 141.48 um (55,283 um2, goal 55,500) with lanes of 153.36 x
66.96 um (10,269 um2, goal 10,300); doc/plan.rst (Floorplan) derives them.

The lane's abstract
-------------------

The top used to read the placed lane's abstract and patched the routed
lane's covers into the lanes' master at the tree stage, which left both
sets of covers in the master (``macros`` check) and full covers that began
0.139 um from the lane's edge. ``flow/common/covers.py`` now writes the
routed abstract's obstructions from the lane's own GDS: on each of M1 to
M6 the extent of the lane's metal grown by 0.064 um, with every signal pin
cut out one track to either side, from the edge to the pin's inner end, and
other nets' metal inside a cut left covered. The top reads this abstract
from synthesis on, and ``route_lanes.tcl`` checks that it covers each layer:

::

   [INFO FLW-0981] The lane abstract covers M1 98.1%, M2 99.4%, M3 99.2%,
   M4 98.6%, M5 98.6%, M6 97.5% of the lane

Pins and routing over the lanes
-------------------------------

358 of top-14's 365 routing markers lay within 7.6 um of the die's north
and south edges, on M4 to M6, between the cancelled-sample and AFE nets and
``u_lane0`` or ``u_lane2``:

::

   violation type: Metal Spacing
     srcs: inst:u_lane0 net:cancel0_data[33]
     bbox = (67.5730, 137.0210) - (67.6420, 137.0880) on Layer M6

Over a lane the top has M7 alone, and 52 of its 196 M7 bus and clock pins
sat on or beside one of the M7 supply stubs that run over the whole lane,
among them ``afe0_data[14]`` and ``afe0_data[17]``, the nets of its one LVS
short. The router left M7 at once and jogged along the lane's edge on M4
to M6, in the strip that the full covers left. ``pins.tcl`` now puts every
bus and clock pin on an M7 track at least one track clear of a stub, and a
trial on top-14's placement found none left on a stub.

Top-15's detailed routing (8 threads, 52 minutes) went from 8,165
violations after its first pass to 261 after ten, and ended at 209, almost
all within 1.5 um of the die's north edge on M6, V6 and M7:

::

   violation type: Short
     srcs: net:VSS net:cancel1_data[22]
     bbox = (62.9010, 141.0560) - (63.1470, 141.0570) on Layer M6
   violation type: Short
     srcs: net:mgmt_out_data[2] net:VDD
     bbox = (229.6320, 141.3650) - (229.6640, 141.4410) on Layer M7

The grid's M6 straps follow a 5.4 um pitch from the south edge, so on the
new die 141.48 um high a VSS and a VDD strap lie within 0.7 um of the north
edge, right under the M7 pins, and the router took the pins down to M6
there. And the pin placer had put twelve of the column's north pins (scan
and management) on the column's M7 VDD strap, a short that no routing can
clear. The flow could not be rerun from the floorplan within the run, so
``edge_eco.tcl`` is a scripted stage on the routed database: it removes the
M6 straps and their vias within 1 um of both edges, moves each port pin
that lies on an M7 strap to the nearest free track, and routes again the
nets of the router's report and of the moved pins in their guides. Its
first run stopped with DRT-1231 on a pin of a net it had not touched

::

   [ERROR DRT-1231] Pin u_tail_engine/u_column1/accumulator_q\[42\]$_DFF_P_/SE
   does not have access point

so the stage now collects such pins from its log and routes their nets
again as well. With the pins moved it ended at 4 violations: two M7
spacings between a moved pin and a wide strap, whose clearance of one track
is too small for a 0.544 um strap, and a short of ``lane_sym[4]`` to the
cover and a VDD M6 strap at ``u_lane1``'s east edge. The grid should stop
short of the die's edges and the pin placer keep the column's pins off the
straps at the next floorplan; both are listed in signoff/pending.

The channels
------------

Top-14's global placement strung tail-engine cells along both channels up
to 100 um out from the column. A soft placement blockage over each channel
now keeps the global placer out, while the detailed placer may still put
the buffers that repair adds on the bus and clock nets there. The placement
of top-15 (``runs/enc_top_place.png``) has the rx port registers alone in
the channels. The trial placement stopped once on four FIRM channel
registers that the resizer had widened into a neighbour (DPL-0033), and
top-15's once on a port buffer that the placer had left 21 nm inside a lane
with no cell to move it to (FLW-0950); ``lift.tcl`` now frees such FIRM
cells and takes the port as the anchor of such a buffer.

Power grid and IR drop
----------------------

Top-14 read 7.62% on VDD and 6.22% on VSS against 1.8%. The register files
took their whole current through one M5 crossing of their M4 bars, and the
mesh carried a bump's current over a 10.8 um pitch. doc/power_sources.rst
(Power grid and feed points) derives the new grid from the current
density: M8 and M9 at 4.8 um, column M5 at 2.7 um, a grid of its own up to
M7 over each register file, and M7 stubs at 7.2 um centred on each lane,
under the same bumps (16 um pads, 50 um apart on each rail). The top's own
M6 strap along the die's edge now runs over the strip that the new covers
leave open, so ``power_sources.py`` leaves out the stubs' vias onto it.

Hold and the shift mode
-----------------------

At FF in func top-14 missed hold by 3.5 ps on a scan input with no cell to
swap. The repair after the second global route now keeps 12 ps of margin
(it kept the tree's 6 ps).

In shift, 73 paths at FF and 2 at TT from ``tx_ref_data`` and
``mgmt_in_data`` missed by up to 7.7 ps. They end on D pins of scan flops,
which take SI while ``scan_en`` is 1, but the kit's SDFH Liberty has one
hold arc on D without a condition beside those under ``!SE``, so OpenSTA
times them whatever the case analysis says. A hold false path from these
ports, proved on the netlist, went into the shift SDC first; the early run
then failed, because sign-off keeps the hold check of every clocked port:

::

   constrained: 82 ports are timed against a clock for setup, with hold cut

The exception was withdrawn and the shift-mode repair at the tree stage
takes these inputs too, all but ``mgmt_out_ready``, whose functional setup
path is the top's most critical. Two more faults of that repair were found
on the way: OpenSTA passes no rising edge through a clock gate whose SE is
held at 1, so the 1,276 flops behind ``u_shift_gate`` were never timed in
shift by the flow or by the own checks (``flow/common/shift_gates.tcl``
now moves the constant onto scan_en's other loads), and the SDC picks its
port-budget reference while the gates are shut (the repair picks it again).
The margin of this repair, which does not run after routing, went from 15
to 30 ps, since top-14 lost 21 ps between it and sign-off.

Electrical
----------

scan_mode drives the five clock muxes' selects and was held constant in
both of the flow's modes, so no repair buffered it (1.235 ns of slew in
top-14). A port buffer and a repair_design with its case lifted at the tree
stage left it at 1.22 ns in top-15, although a separate session on the same
database buffered it; the session after the second global route now does
it, and top-15's select pins read 142 ps on the placement estimate.

Flat timing
-----------

``make check-flat`` read the top's shift constraints alone, which gave
-234 ps on the lanes' FIFO pointer synchronizers whose hold the lane's own
proof excepts. It now reads each level's own constraints, the lane's
exceptions applied in every lane by its path, the top's port budgets as
resolved on the top's own database, and opens the clock gates in shift.
On top-14 and lane-10 every reference then matched the top's sign-off and
shift hold read -6.1, -3.9 and -11.3 ps at SS, TT and FF, all on port paths
that the top's own sign-off also misses.

Results
-------

Top-15 was routed to GDS by ``make top-final`` with the flow of commit
75effd6, and ``signoff run signoff/enc_top.toml`` ran on it in full
(``runs/enc_top/signoff.txt``). The verdict is SIGNOFF FAIL: ``macros`` and
``ir`` failed only on their pending rows from top-14, which their own items
no longer need, and routing, LVS, slack and electrical stay open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top-14
     - Top-15
   * - die
     - 374.76 x 137.16 um
     - 390.74 x 141.48 um (goal 55,500 um2: 55,282)
   * - lane
     - 146.88 x 64.80 um, 62.1 %
     - 153.36 x 66.96 um, 57.6 % (lane-11, SIGNOFF PASS)
   * - top's own cells, routed
     - 45,008, 6,119.9 um2
     - 46,766, 6,241.6 um2, SLVT 0.5 %
   * - top utilization (cells and register files over die less lanes and keep-out)
     - 56.1 %
     - 53.3 % (scripts/targets.py)
   * - global-route overflow (CUGR)
     - 717
     - 174
   * - routing markers at sign-off
     - 365
     - 4
   * - LVS shorts
     - 1 (VDD, VSS, two AFE nets)
     - 1 (VDD, ``lane_sym[4]``)
   * - ``macros``
     - 12 layers differ from the routed abstract
     - passed
   * - IR drop, VDD / VSS (limit 1.8 %)
     - 7.62 / 6.22 %
     - 1.44 / 1.38 %
   * - setup, worst mode and corner
     - +15.5 ps
     - +16.2 ps
   * - hold in func, FF
     - -3.5 ps
     - met
   * - hold in shift
     - -7.7 ps on 75 input paths, -6.1 ps on scan_in[19], -5.7 ps on 45 outputs
     - -16.7 ps on one output (scan_out[18]), -6.8 ps on seven scan inputs into the lanes
   * - slew over 320 ps at SS
     - scan_mode, 1.235 ns
     - 64 pins on functional nets, worst 362 ps
   * - hold buffers
     - 4.1 % of cell area
     - 6.1 %
   * - power on the workload
     - 164 mW
     - 164.6 mW

The clock reports of the final database (``runs/enc_top/clock_6_final.txt``)
show the tx boundary registers 58.7 ps before the lanes' mean at SS,
against 19.2 ps in top-14: the lanes' tx pins arrive 23 ps later than the
tree stage planned on its estimates, and the top's registers 20 ps
earlier.

``make checks`` on lane-11 and top-15: the four-state runs, the scan shift
through all 20 chains, the shift-exception proofs of both levels, the feed
points and every bad-input run pass. ``scripts/targets.py`` meets every
lane target and every top target but TT hold in shift (-10.1 ps on
scan_out[18]); the top's utilization reads 53.3 % there, where taps count.
Flat timing (``runs/enc_top/flat_timing.txt``) meets func at SS, TT and FF
and misses shift hold on the paths that the top's sign-off misses; the
hold report misses the same TT figure and meets the hold-buffer area at
both levels (0.58 % and 6.06 %).
