CI time: steps side by side, the lane to global placement
=========================================================

``make ci`` took 40 minutes on the landing before this change, against the
20 minutes that the specification aims at. It ran every step one after the
other: the function runs of both levels, the lane through detailed
placement, the placed lane's abstract, the top's synthesis, both early runs,
the floorplan check and the lane's shift-mode proof.

What changed
------------

The lane now stops after global placement (``3_3_place_gp.odb``), and the
steps run side by side under one make with four job slots and fixed thread
counts, eight threads at most. CI builds in ``BUILD/ci``, so a local
``make ci`` leaves the flow's own lane and top alone. Each step writes its
log, verdict and wall time to ``BUILD/ci/steps``, and a step whose inputs
failed is reported as failed without running.

The top's synthesis needs only the lane's ports, so it reads views written
from the lane's floorplan and runs while the lane is being placed. The top's
early run then reads the abstract of the placed lane (``lane-abstract`` at
``3_3_place_gp``). Outside CI the top reads the routed lane's views at every
stage, and ``check-early-top`` reads the same views (``EARLY_LANE_VIEWS``,
by default ``build/lane/views``), so it no longer needs the placed abstract.
CI has no routed lane and passes all of these on make's command line.

Global placement is enough for every check that follows it. The pins and
taps are placed in the floorplan, and the chains are stitched right after
global placement (``flow/enc_lane/scan_stitch.tcl``), so the scan ports and
paths that the shift SDC names, the chains of the floorplan check and the
chain report of the shift-mode proof are all there. The early runs gave the
same figures as before:

.. list-table:: Early runs
   :header-rows: 1

   * - Level
     - Database
     - Timed endpoints
     - Exceptions
     - Excepted endpoints
     - Run
   * - ``enc_lane``
     - ``3_3_place_gp.odb``
     - 14,320
     - 14
     - 464
     - ci-3
   * - ``enc_lane``
     - ``6_final.odb``, whole sign-off
     - 14,320
     - 14
     - 464
     - lane-10
   * - ``enc_top``
     - synthesized netlist, lane views from ``3_3_place_gp``
     - 13,386
     - 6
     - 40
     - ci-2
   * - ``enc_top``
     - top-14's synthesized netlist, lane views from ``3_place``
     - 13,386
     - 6
     - 40
     - top-14

The lane's run judged the taps on all 40,203 placed cells. The floorplan
check passed its 15 items on the globally placed lane, with a utilization of
55.5 % (cells before resizing, plan 58 % with 3 points either way).

Time
----

ci-3 ran ``.ci/run`` on commit 43ab999 with this ``flow/checks.mk``, in a
fresh clone with an empty ``HOME``. The machine was shared with other flow
runs. Its one-minute load average was 6.3 when CI started and 21.1 on
average over the run (30 samples, 25.0 at most) on 15 cores. CI itself used
4.7 cores on average.

.. list-table:: ci-3, wall time of each step
   :header-rows: 1

   * - Step
     - Threads
     - Waits for
     - Seconds
   * - ``check-function-top``
     - 3
     -
     - 875
   * - ``check-function-lane``
     - 2
     -
     - 560
   * - ``ci-lane-floorplan`` (synthesis, scan flops, floorplan)
     - 2
     -
     - 425
   * - ``ci-top-synth`` (floorplan views, top synthesis)
     - 1
     - ``ci-lane-floorplan``
     - 208
   * - ``ci-lane-place`` (global placement, chains)
     - 2
     - ``ci-lane-floorplan``
     - 313
   * - ``lane-abstract`` (placed lane, three corners)
     - 1
     - ``ci-lane-place``, ``ci-top-synth``
     - 68
   * - ``check-early-lane``
     - 2
     - ``ci-lane-place``
     - 121
   * - ``check-early-top``
     - 2
     - ``lane-abstract``
     - 71
   * - ``check-floorplan``, ``check-floorplan-bad``
     - 1
     - ``ci-lane-place``
     - 4 and 10
   * - ``check-shift-paths``, ``check-shift-paths-bad``
     - 1
     - ``ci-lane-place``
     - 2 and 5
   * - ``make ci``
     - 8 at most
     -
     - 877
   * - ``.ci/run`` (with apt-get and pip)
     -
     -
     - 883

Two branches now take the same time: the top's function run (875 s), and the
lane's floorplan, placement and abstract with the top's early run (877 s).
A shorter CI needs both to shrink. The lane's synthesis alone took 3 min
25 s, at 78 % of one core under this load.

.. list-table:: Before and after
   :header-rows: 1

   * - Run
     - Layout
     - ``make ci`` (s)
     - Load at start, during
   * - last landing
     - one step after the other, lane to detailed placement
     - about 2,400
     - not recorded
   * - ci-1
     - side by side, lane in one step, top synthesized after the placed abstract, function runs on 3 + 3 threads
     - 1,158
     - 4.4, 13 to 21
   * - ci-2
     - top synthesized beside the lane's placement, lane's function run on 2 threads
     - 919
     - 10.1, 11 to 24
   * - ci-3
     - as ci-2, the placed abstract as a step of its own
     - 877
     - 6.3, 21.1 on average
   * - ci-4
     - as ci-3, local ``make ci`` at commit 37cc2ba on an otherwise idle machine, all 12 steps passed
     - 593
     - 0.0, 3.1 to 7.2

What fails and what is unchecked
--------------------------------

ci-3 failed in ``check-early-top``: ``constrained`` reports 82 ports timed
against a clock for setup with their hold cut (``mgmt_in_data[0]`` and
others). The cause is the shift SDC's hold false path from the functional
inputs to every ``*/D``, which came in after ci-2 (7 exceptions and 163
excepted endpoints instead of 6 and 40). CI fails until the constraint
changes, and all other steps passed.

The specification asks the CI flow to fail on four faults. We did not plant
them, because the early runs are sign-off's checks.

.. list-table:: Faults and the step that catches them
   :header-rows: 1

   * - Fault
     - Caught by
   * - Unconstrained endpoint
     - ``constrained`` of both early runs. The top's run has the placed lane's Liberty, so paths into and out of the lanes are judged too.
   * - Constraint that matches nothing
     - ``sdc`` and ``exceptions`` of both early runs, with the lane's chains stitched.
   * - Illegal macro
     - Nothing. The lane holds no macro, and CI does not place the top, where the register files and lanes are placed. The detailed placement that CI no longer runs checked only the lane's cells.
   * - Unconnected supply
     - Nothing, before or after this change, because the flow's grid step leaves out ``check_power_grid``. On ci-3's ``2_floorplan.odb`` it found every shape of VDD and VSS connected in 27 s. On ``3_3_place_gp.odb`` it fails (PSM-0069), because the cells are not yet on rows.

The top's shift-mode proof (``check-shift-paths-top`` and its bad run) needs
the top's stitched placement, which CI does not build, so it runs in
``make checks`` only. In top-14 the top's floorplan took 66 s and its
placement through global placement 3 min 55 s on the flow's 4 threads.
Both would follow the top's synthesis and take CI past 20 minutes at this
load.

ci-3 showed the summary failing CI on a failed step. A short run with the
lane flow's time-out set to 1 s showed that the steps after a failed flow
step are reported as failed without running. Not measured at ci-3: CI on an idle
machine, and the testbench changes that had not landed when ci-3 ran.
Ci-4 ran locally with the machine otherwise idle (load 0.0 at its start)
and took 593 s; the top's function run (``check-function-top``) was the
last step to end.

Ci-5 added the release 1.2 steps: ``eco-src`` and the ECO configurations'
function runs (``signoff run --only lock,design,bench`` on
``signoff/enc_lane_eco.toml`` and ``signoff/enc_top_eco.toml``, one thread
each), which start beside the lane's floorplan. It ran locally on the
working tree that became commit 7504e5c, with other runs on the machine
(load 7.6 at its start, about 13 during it), and passed all 15 steps in
794 s. The ECO's function runs took 178 s (lane) and 168 s (top), and the
top's own function run was again the last step to end. ``.ci/run`` was not
run on a fresh clone.

Ci-6 ran locally on commit 699f105, the first with the clock gates, after
the ECO steps had left. All 12 steps passed in 1,279 s, over the
20-minute aim, with the top's detailed routing, two lane trials and two
power breakdowns on the machine (load 8.7 at its start, 12 to 15 during
it). The top's function run, with its mutants (1,275 s), was again the
last step to end, and took 1.6 times its ci-4 time of an idle machine.
``.ci/run`` was not run on a fresh clone.

Ci-7 ran ``.ci/run`` in a fresh clone of commit 8dd6a9c with an empty
HOME, beside the lane's detailed routing of the release build (load 7.2 at
its start, 12 to 15 during it). It added the floorplan check of the top's
flow settings and its bad run, and a third bad run of the lane's floorplan
check (a utilization setting of 59%). All 14 steps passed in 992 s; the
top's function run with its mutants was again the last to end, and the
four floorplan steps took 10 s together.

Ci-8 ran ``.ci/run`` in a fresh clone of commit 0743fa2 with an empty
HOME, on an otherwise idle machine (load 0.1 at its start, up to 7.6
during it, as sampled at the ends of its steps), after the top's floorplan check learnt to walk routed wires.
All 14 steps passed in 994 s.
