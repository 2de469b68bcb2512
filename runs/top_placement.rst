Top placement
=============

``make top-place`` takes the top from its floorplan through global and
detailed placement, stitches the four scan chains of the top, and reports
the top's own cells (``cells_3_place.rpt``) and setup timing at SS with
placement parasitics (``timing_3_place.rpt``). Clocks are ideal, so hold is
not reported. Like the floorplan, these runs read a provisional lane
abstract whose timing arcs are round numbers (60 ps clock to output, 40 ps
setup), so every path into or out of a lane is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Column (um)
     - Placement density
     - Cells
     - Cell area (um2)
     - Top utilization
     - WNS (ps)
     - TNS (ps)
   * - top-4
     - 73.44
     - 0.62
     - 39,993
     - 5,560.6
     - 46.7 %
     - 19.3
     - 0
   * - top-5
     - 66.10
     - 0.62
     - 40,159
     - 5,576.0
     - 51.3 %
     - 30.5
     - 0
   * - top-6
     - 66.10
     - 0.70
     - 40,029
     - 5,562.3
     - 51.1 %
     - 36.8
     - 0

Top utilization counts the top's cells, taps and register files over the
column less the keep-out plus both channels, as the plan defines the top's
area. No SLVT cell was needed: timing repair during placement found no
setup miss to swap for.

Cells over the lanes
--------------------

Global placement leaves the port buffers of the sample buses at their pins,
over the lanes, where no row lies. In top-3 the detailed placer had to move
them up to 60 um, and gave up on 150 cells at its limit of 27 um::

    [INFO DPL-0034] Detailed placement failed on the following 150 instances:
    [ERROR DPL-0036] Detailed placement failed.

``lift.tcl`` now moves every cell over a lane to the middle of the cells
that it connects to off the lanes before detailed placement (219 cells in
top-5, 274 in top-6), and the detailed placer finds them sites there.

Channels
--------

At a density of 0.62 (top-5) the engine spread along both channels to the
die's east and west edges, because the column is 67 % full. At 0.70
(top-6) it stays within about 100 um of the column, and setup gained 6 ps.
The channels still hold tx_clk logic beside the rx port registers, which
the tx clock tree will have to reach. ``runs/enc_top_place.png`` shows
top-6.

Worst paths
-----------

The worst setup path in top-6 is the management output handshake: the
``mgmt_out_ready`` input, after its 470 ps budget, pops the response queue
and selects the next word into the ``mgmt_out_data`` port register::

    470.0  470.0 v input external delay
    2.5    472.5 v mgmt_out_ready (in)
    60.5   644.1 ^ u_mgmt/u_queue/place4668/Y (BUFx2_ASAP7_75t_L)
    42.2   848.5 v u_port_regs/_654_/Y (OA211x2_ASAP7_75t_L)
           848.5 v u_port_regs/mgmt_out_data[12]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
                   36.8   slack (MET)

Register-to-register paths inside the engine have more slack than the port
paths. The rx paths have 148 ps or more. The worst rx_clk2 path runs from
the tx_clk lockup latch of scan chain 18, on the falling edge, into the SI
pin of an rx port register in the channel through three BUFx12f repeaters:
a scan-only path that the functional SDC still times.

On the lane's own views (top-7)
-------------------------------

top-7 ran the whole flow from committed files into a clean build folder
(``make BUILD=build/final lane-place lane-abstract top-place``), so the top
read the placed lane's LEF and slow Liberty instead of the provisional
abstract. The flat lane is smaller (146.88 x 64.80 um), so the outline
shrank to a die of 374.76 x 137.16 um (aspect 2.73) with a 7.56 um channel
and an 81.0 um column::

    WNS 30.3 ps, TNS 0.0 ps
    total     39923                5554.3
    SLVT share 0.0%, limit 32%

``scripts/check_floorplan.py`` passes all 38 items on this database: lanes
placed and oriented as planned, both channels at 7.56 um, nothing of ours
in the keep-out, pins on their edges, six register files facing the
column, every scan flop on a chain and no synchronizer stage in one. The
lane's arcs come from its placed database with ideal clocks, so paths
across the lane boundary are still estimates until the lane is routed.

What was not checked
--------------------

Hold, clock trees, routing, congestion and IR drop are not covered here.
The figures of top-1 to top-6 rest on the provisional lane abstract, and
all of them on the typical-only Liberty of the register files, so they are
estimates.
