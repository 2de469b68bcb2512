Reference run of release 1.3: lane-16 and top-21
=================================================

Release 1.3 starts from release 1.2's function in ``rtl/`` (commit 7dd003d)
built by release 1.1's flow, floorplan, scripts and settings as they stand,
with no change for power. ``make -j 2 signoff`` ran at commit 7dd003d on
an empty build folder, as lane-16 and top-21. It is the like-for-like
baseline of the power work and not a release. Release 1.2 put the same
function onto release 1.1's routed lane by ECO (lane-eco-4), so its outline
and placement are release 1.1's, while the reference synthesizes, sizes
and places everything anew.

Lane (lane-16)
--------------

The lane's outline follows the synthesized area at 58%, which grew with
the window shift, so the die grew from 10,269 um2 to 10,600 um2 (153.36 x
69.12 um), above the specification's 10,300 um2. The routed cell area is
5,930.6 um2 against lane-15's 5,747.6 um2 and lane-eco-4's 5,853.2 um2. Sign-off
passed 25 checks and failed two::

    FAIL  electrical   7 of 13 items passed, 303 s
            fail slew/func/SS: 19 pins over; worst _38767_/A 0.3408 ns (at most 0.32), _38749_/B 0.3407 ns (at most 0.32)
            fail slew/func/FF: 23 pins over; worst _38767_/A 0.3612 ns (at most 0.32), _38749_/B 0.361 ns (at most 0.32)
    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 10600 (at most 10300)
    SIGNOFF FAIL enc_lane (not signed off): 25 passed; failed: electrical, goals

The slew misses sit on nets of the short FIR that a BUFx8 SLVT placement
buffer drives to 50 loads (``net12089``). The lane's global-route repair
has no slew margin, where the top's has 20%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (lane-eco-4)
     - Reference (lane-16)
   * - Power on the workload
     - 22.78 mW
     - 22.80 mW
   * - Internal, switching, leakage
     -
     - 14.08, 8.64, 0.083 mW
   * - Setup, func at SS
     - +5.1 ps
     - +6.7 ps
   * - Hold, worst (shift at FF)
     - +1.1 ps
     - +1.5 ps
   * - Hold at TT
     - +10.2 ps
     - +9.7 ps
   * - Cell area, utilization
     - 5,853.2 um2, 58.6%
     - 5,930.6 um2, 57.5%
   * - Die
     - 10,269 um2
     - 10,600 um2
   * - Hold buffers
     - 
     - 524 cells, 38.2 um2 (0.6%)
   * - Static IR drop
     - 0.44%
     - 0.45%
   * - Mutants, coverage
     - 90% and 100%, 99.6% and 97.3%
     - 90% and 100%, 99.6% and 97.2%

Top (top-21)
------------

The top's outline follows the lanes, at 388.15 x 145.80 um (top-20:
390.74 x 141.48 um). Its flow reached detailed routing at 07:00, and the
router had not converged by 09:40: after 18 passes it still held 497
violations (26,984 after the first pass, then 5,714, 3,791, 967 and a
slow fall to about 300 before rising again), where top-20 routed in 31
minutes. The report after pass 15 lists 313 violations, 271 of them
shorts, most on M6 between the top's port nets of the lanes' sides
(``cancel3_data[*]``, ``afe1_data[*]``, ``afe2_data[*]``) and the covers
of ``u_lane2`` and ``u_lane0``, or the supply straps there::

    violation type: Short
            srcs: inst:u_lane2 net:cancel3_data[5]
            bbox = (306.8690, 139.2000) - (308.6510, 139.2320) on Layer M6

The cause lies before detailed routing. Global routing ended with 7,136
overflows and 462,794 um of wire, where top-20 ended with none and
326,840 um, and the flow went on to detailed routing regardless. Of the
7,113 congested gcells in ``congestion_again.rpt``, 6,903 have no capacity
at all, and every net in them is a port net of the lanes' rx interfaces
(``afeN_data``, ``afeN_valid``, ``cancelN_data``), mostly over the east
lanes (x from 270 um) and along the south and north edges::

    violation type: Horizontal congestion
            srcs: net:cancel1_data[34]
            comment: capacity:0 usage:1 overflow:1
            bbox = (88.9200, 125.9700) - (89.4900, 126.5400) on Layer -

So these nets are routed over the lanes, whose covers leave no track. The
lane is 2.16 um taller than lane-15 (153.36 x 69.12 um against 153.36 x
66.96 um), and the top's die is 388.15 x 145.80 um (56,592.6 um2, above
the specification's 55,500 um2), so the pin positions and channels that
the top derives from the lane moved. The port pins sit where top-20's do,
relative to the lanes, and the top's M7 straps cover 15.4% of a lane in
both runs, so the tracks over the lanes are the same. top-20's first global
route had overflowed too, by 146 (20,361 here), and its second route
cleared that, so the lanes' rx port nets over the lanes on M7 were already
near the capacity there, and this run's larger demand tipped it.

The extra demand comes from global placement. After detailed placement
the top's wire estimate is 290,358.8 um, against 195,085.0 um in top-20,
for the same cells (5,775.78 um2 before repair in both). top-20's global
placer detected a divergence and went back to its snapshot of least wire
length (``GPL-0998``, ``Revert to iter: 787 overflow: 0.167``), while
top-21's ran to the end of its routability mode at iteration 1,064 with a
final weighted congestion of 1.2692. So top-20's placement rests on that
revert.

Two placement trials ran from top-21's floorplan, with its settings and
one change each (in a build folder of their own, from a worktree of the
reference's RTL). pt-6 turned the routability mode off
(``GPL_ROUTABILITY_DRIVEN=0``): the placer stopped at iteration 442 and
the wire estimate after detailed placement was 308,264.6 um, worse still,
so the routability mode is not the cause. pt-7 stopped global placement at
an overflow of 0.17 (``GLOBAL_PLACEMENT_ARGS=-overflow 0.17``), where
top-20's revert had left it, so that detailed placement spreads the rest:
it ended at iteration 779 with 203,493.4 um after detailed placement, 30%
below top-21 and 4% above top-20. Its clock tree and the top's global
route stages (repair, shift-mode hold, second route) then ran on it:

.. list-table::
   :header-rows: 1

   * - After global routing
     - top-20
     - top-21
     - pt-7
   * - Overflow, first route
     - 146
     - 20,361
     - 178
   * - Overflow, second route
     - 0
     - 7,136
     - 144 (M3 119, M4 24, M5 1)
   * - M7 demand, second route
     - 2
     - 2,004
     - 55
   * - Wire length
     - 326,840 um
     - 462,794 um
     - 333,620 um
   * - Setup, hold worst after repair (flow's estimate)
     -
     -
     - -6.2 ps, +5.8 ps

The rx port nets no longer crowd M7 over the lanes, and 144 overflows
remain on M3 and M4. pt-7 was not taken to detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Global placement
     - Wire estimate after detailed placement
   * - top-20
     - reverted to iteration 787 (overflow 0.167)
     - 195,085.0 um
   * - top-21
     - to iteration 1,064 (overflow 0.10)
     - 290,358.8 um
   * - pt-6, no routability mode
     - to iteration 442
     - 308,264.6 um
   * - pt-7, stop at overflow 0.17
     - to iteration 779
     - 203,493.4 um

top-21 itself was stopped at 09:42 in detailed routing, as it could not
converge, so the top has no routed database, no sign-off and no
``make checks``. pt-7 was later routed in detailed routing down to one
violation (``runs/power_trials.rst``).
At global route the top drew 60.14 mW of its own by the breakdown
(``runs/power_breakdown.rst``).
