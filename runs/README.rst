Runs
====

Every flow run that decided something has a row here and a short record
beside this file. Slack is in ps: setup at SS with 5 % OCV and 28 ps of
uncertainty, hold as the worse of SS and FF with 8 ps. Before the clock tree
is built the clocks are ideal and hold is not repaired, so hold figures up to
placement only show what the tree step will have to repair. Overflow and DRC
counts come from global and detailed routing. Cell area includes scan flops
and excludes taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - lane-1
     - ``enc_lane``
     - synthesis
     - -240.5
     - -109,620
     - -9.9
     -
     -
     - 7,414.0
     - lane_synthesis.rst
   * - lane-2
     - ``enc_lane``
     - synthesis
     - -403.2
     - -201,566
     - -9.9
     -
     -
     - 7,426.5
     - lane_synthesis.rst
   * - lane-3
     - ``enc_lane``
     - synthesis
     - -489.4
     - -221,358
     - -9.9
     -
     -
     - 6,535.5
     - lane_synthesis.rst
   * - lane-4
     - ``enc_lane``
     - placement
     - -169.6
     - -85,193
     - -8.6
     -
     -
     - 7,979.0
     - lane_placement.rst
   * - lane-4 repaired
     - ``enc_lane``
     - placement
     - -41.2
     - -15,524
     -
     -
     -
     - 8,011.6
     - lane_placement.rst
   * - lane-5
     - ``enc_lane``
     - placement
     - -41.4
     - -4,605
     - -8.8
     -
     -
     - 7,225.8
     - lane_placement.rst
   * - lane-6
     - ``enc_lane``
     - placement
     - +0.5
     - 0
     - -10.9
     -
     -
     - 6,908.4
     - lane_placement.rst
   * - lane-7
     - ``enc_lane``
     - placement
     - +2.9
     - 0
     - -9.7
     -
     -
     - 6,898.1
     - lane_placement.rst
   * - lane-8
     - ``enc_lane``
     - placement
     - -7.2
     - -91.6
     - -8.8
     -
     -
     - 5,559.5
     - lane_flat_synthesis.rst
   * - lane-9
     - ``enc_lane``
     - GDS, sign-off
     - -3.6
     - -3.6
     - +4.3
     - 0
     - 0
     - 5,734.2
     - lane_backend.rst
   * - lane-10
     - ``enc_lane``
     - GDS, SIGNOFF PASS
     - +5.6
     - 0
     - +4.3
     - 0
     - 0
     - 5,745.6
     - lane_backend.rst
   * - lane-11
     - ``enc_lane``
     - GDS, SIGNOFF PASS
     - +5.2
     - 0
     - +0.1
     - 0
     - 0
     - 5,747.6
     - closure_rebuild.rst
   * - lane-12
     - ``enc_lane``
     - GDS, SIGNOFF PASS (clean build, views equal to lane-11's)
     - +5.2
     - 0
     - +0.1
     - 0
     - 0
     - 5,747.6
     - clean_signoff.rst
   * - lane-13
     - ``enc_lane``
     - GDS, SIGNOFF PASS (new build; covers over the whole outline)
     - +5.2
     - 0
     - +0.1
     - 0
     - 0
     - 5,747.6
     - closure_top18.rst
   * - top-1
     - ``enc_top``
     - synthesis
     -
     -
     -
     -
     -
     - 5,562.2
     - top_synthesis.rst
   * - top-2
     - ``enc_top``
     - synthesis
     -
     -
     -
     -
     -
     - 5,508.3
     - top_synthesis.rst
   * - top-3
     - ``enc_top``
     - detailed placement, failed
     -
     -
     -
     -
     -
     -
     - top_placement.rst
   * - top-4
     - ``enc_top``
     - placement
     - +19.3
     - 0
     -
     -
     -
     - 5,560.6
     - top_placement.rst
   * - top-5
     - ``enc_top``
     - placement
     - +30.5
     - 0
     -
     -
     -
     - 5,576.0
     - top_placement.rst
   * - lane-cts-trial
     - ``enc_lane``
     - clock tree (stock), hold repair only
     - -35.2
     - -5,957.5
     - +5.9
     -
     -
     - 5,837.2
     - lane_cts_trial.rst
   * - top-6
     - ``enc_top``
     - placement
     - +36.8
     - 0
     -
     -
     -
     - 5,562.3
     - top_placement.rst
   * - top-7
     - ``enc_top``
     - placement
     - +30.3
     - 0
     -
     -
     -
     - 5,554.3
     - top_placement.rst
   * - top-8 to top-10
     - ``enc_top``
     - clock tree and global route, trials
     - see record
     -
     -
     - 474 (top-10)
     - -
     -
     - top_backend.rst
   * - top-11
     - ``enc_top``
     - clock tree
     - -2.6
     - -3.1
     - +4.4
     - -
     - -
     - 5,888.0
     - top_backend.rst
   * - top-11
     - ``enc_top``
     - global route
     - +5.5
     - 0
     - -31.7
     - 474
     - -
     - 5,914.1
     - top_backend.rst
   * - top-12
     - ``enc_top``
     - GDS, trial
     - -6.3
     - -66.1
     - +0.9
     - 474
     - 3
     - 5,914.1
     - top_backend.rst
   * - top-13
     - ``enc_top``
     - GDS, trial sign-off FAIL
     - +8.6
     - 0
     - +1.5
     - 474
     - 2
     - 5,924.6
     - top_backend.rst
   * - top-14
     - ``enc_top``
     - GDS, sign-off FAIL
     - +15.5
     - 0
     - -3.5
     - 717
     - 358
     - 6,119.9
     - top_backend.rst
   * - top-15
     - ``enc_top``
     - GDS, sign-off FAIL
     - +16.2
     - 0
     - -16.7
     - 174
     - 4
     - 6,241.6
     - closure_rebuild.rst
   * - top-16a
     - ``enc_top``
     - global route (stopped)
     - -389.4
     - -10,657
     -
     - 29,014
     -
     -
     - clean_signoff.rst
   * - top-16b
     - ``enc_top``
     - detailed route (stopped)
     - -50.2
     - -1,472
     - +4.0
     - 136
     - 3
     -
     - clean_signoff.rst
   * - top-16c
     - ``enc_top``
     - detailed route (stopped)
     - -12.5
     - -24.4
     - +6.7
     - 145
     -
     -
     - clean_signoff.rst
   * - top-17
     - ``enc_top``
     - GDS, sign-off FAIL
     - +15.3
     - 0
     - -4.1
     - 177
     - 4
     - 6,209.2
     - clean_signoff.rst
   * - lane-14
     - ``enc_lane``
     - GDS, SIGNOFF PASS (covers out to the pin edges)
     - +5.2
     - 0
     - +0.1
     - 0
     - 0
     - 5,747.6
     - closure_top18.rst
   * - top-18a
     - ``enc_top``
     - global route (stopped, DRT-0073 on the lanes' afe_data[0])
     -
     -
     -
     -
     -
     -
     - closure_top18.rst
   * - top-18
     - ``enc_top``
     - detailed route (stopped in the 65th pass)
     - +13.0
     - 0
     - -5.5
     - 318
     - 273
     -
     - closure_top18.rst
   * - top-19
     - ``enc_top``
     - GDS, 0 detailed-route violations; sign-off runs met every check, the last failing only on the pending DRC row that it no longer needed
     - +7.1
     - 0
     - +1.1
     - 143
     - 0
     - 6,238.6
     - closure_top18.rst
   * - lane-15
     - ``enc_lane``
     - GDS, SIGNOFF PASS (``make -j 2 signoff`` from an empty build; lane-12's figures)
     - +5.2
     - 0
     - +0.1
     - 0
     - 0
     - 5,747.6
     - signoff_top20.rst
   * - top-20
     - ``enc_top``
     - GDS, SIGNOFF PASS (top-19 with the ECO's setup margin at 12 ps: three Vt swaps); flat timing met
     - +13.3
     - 0
     - +1.9
     - 143
     - 0
     - 6,238.6
     - signoff_top20.rst
   * - lane-eco-1
     - ``enc_lane``
     - window ECO on lane-15, routed again with 0 violations, Vt swaps; sign-off failed equiv, rtl, electrical (scan-enable slew), clocks (leaf slew at TT), gatesim (a bench check)
     - +3.4
     - 0
     - +0.8
     - 0
     - 0
     - 5,856.5
     - eco_window.rst
   * - top-eco-1
     - ``enc_top``
     - top-20 with lane-eco-1's views and GDS; failed slack (``scan_out[1]``, -138 ps), macros (covers), gatesim, levels
     - -138.0
     -
     -
     - 0
     - 0
     - 6,238.6
     - eco_window.rst
   * - lane-eco-2
     - ``enc_lane``
     - second ECO; sign-off failed equiv (window and read-back outside one-hot states) and hold in shift at FF
     - +6.0
     - 0
     - -0.9
     - 0
     - 0
     - 5,858.5
     - eco_window.rst
   * - lane-eco-3
     - ``enc_lane``
     - GDS, SIGNOFF PASS (``enc_lane-eco``): 569 cells added, 0 moved
     - +5.1
     - 0
     - +1.1
     - 0
     - 0
     - 5,853.2
     - eco_window.rst
   * - top-eco-3
     - ``enc_top``
     - top-20 unchanged with lane-eco-3's timing views and GDS; the run wrote its figures to ``signoff.csv``, and every check read before the machine was replaced had passed, but its verdict line was lost with the machine
     - +12.2
     - 0
     - +1.9
     - 0
     - 0
     - 6,238.6
     - eco_window.rst
   * - lane-eco-4
     - ``enc_lane``
     - ``make -j 2 eco`` from a clean checkout of 0e208ab on an empty build: lane-eco-3 repeated, SIGNOFF PASS (``enc_lane-eco``), ``make eco-checks`` 5 of 5
     - +5.1
     - 0
     - +1.1
     - 0
     - 0
     - 5,853.2
     - eco_window.rst
   * - top-eco-4
     - ``enc_top``
     - the same build: top-20 rebuilt with lane-eco-4's views and GDS, SIGNOFF PASS (``enc_top-eco``)
     - +12.2
     - 0
     - +1.9
     - 0
     - 0
     - 6,238.6
     - eco_window.rst
   * - lane-eco-5
     - ``enc_lane``
     - ``make -j 2 eco`` from a clean checkout of 0f8f2a8 on an empty build: lane-eco-4 repeated, SIGNOFF PASS (``enc_lane-eco``) with ``signoff.csv`` unchanged, ``make eco-checks`` 6 of 6; release run SIGNOFF PASS
     - +5.1
     - 0
     - +1.1
     - 0
     - 0
     - 5,853.2
     - release.rst
   * - top-eco-5
     - ``enc_top``
     - the same build: top-eco-4 repeated, SIGNOFF PASS (``enc_top-eco``) with ``signoff.csv`` unchanged; release run SIGNOFF PASS
     - +12.2
     - 0
     - +1.9
     - 0
     - 0
     - 6,238.6
     - release.rst
   * - route-trial-1
     - ``enc_lane``
     - incremental routing of the window ECO in two rounds, after release 1.2 and outside ``make eco``: detailed routing ends with 0 violations and 1,453 nets on new tracks; nothing after detailed routing run
     -
     -
     -
     -
     - 0
     -
     - eco_window.rst
   * - route-trial-2
     - ``enc_lane``
     - ``make eco-route-trial`` on the build of lane-eco-5: route-trial-1 repeated, the same violations in every pass and the same nets on new tracks
     -
     -
     -
     -
     - 0
     -
     - eco_window.rst
   * - lane-eco-6
     - ``enc_lane``
     - ``make eco-signoff-lane`` with ``ECO_ROUTE=incremental`` on release 1.1 rebuilt from 28b5dfc: route-trial-2's rounds repeated, 1,461 nets rerouted (frozen), GDS; SIGNOFF FAIL (``enc_lane-eco``) on hold in shift at FF only, -2.6 ps at ``afe_data[17]``
     - +3.3
     - 0
     - -2.6
     - 0
     - 0
     - 5,853.2
     - eco_window.rst
   * - top-eco-6
     - ``enc_top``
     - top-20 with lane-eco-6's views and GDS: SIGNOFF FAIL (``enc_top-eco``) on ``levels`` only, which reads the lane's verdict; 30 passed
     - +11.8
     - 0
     - +1.9
     - 0
     - 0
     - 6,238.6
     - eco_window.rst
   * - lane-16
     - ``enc_lane``
     - ``make -j 2 signoff`` at 7dd003d on an empty build: release 1.2's RTL through release 1.1's flow, the reference of release 1.3; SIGNOFF FAIL on slew (19 pins, 341 ps at SS) and the die-area goal (10,600 um2); 22.80 mW
     - +6.7
     - 0
     - +1.5
     - 0
     - 0
     - 5,930.6
     - reference.rst
   * - top-21
     - ``enc_top``
     - the same build as lane-16: global route left 7,136 overflows on the lanes' rx port nets routed over the lanes; detailed routing stopped after 18 passes at 497 violations; no sign-off
     -
     -
     -
     - 7,136
     - 497
     -
     - reference.rst
   * - pt-1
     - ``enc_lane``
     - lane-16 from its floorplan to global route with ``GPL_KEEP_OVERFLOW=0``: stopped in global route's repair at -119.0 ps
     - -119.0
     -
     -
     -
     -
     -
     - power_trials.rst
   * - pt-2
     - ``enc_lane``
     - lane-16 from its placement to global route with LVT clock buffers x4 to x12: 23.37 mW against 23.52 at the same stage
     - -2.5
     - 0
     - +6.0
     -
     -
     - 5,968.8
     - power_trials.rst
   * - pt-3
     - ``enc_lane``
     - lane-16 from its placement to global route with leaf clusters of 30 within 40 um, LVT x4 to x12, no dummy loads: 21.41 mW; rx insertion 277 ps at SS, over the lane's 250 ps
     - +6.1
     - 0
     - +6.0
     -
     -
     - 5,891.5
     - power_trials.rst
   * - pt-4
     - ``enc_lane``
     - the clock-gated lane (57aaab1) from synthesis to global route with pt-3's tree: 20.96 mW against 23.52; rx insertion 310 ps at SS
     - +5.3
     - 0
     - +6.0
     -
     -
     - 5,874.4
     - power_trials.rst
   * - pt-5
     - ``enc_lane``
     - lane-16 from its placement to global route with leaf clusters of 20 within 25 um, LVT x8 to x16f, no dummy loads: 22.60 mW; rx insertion 238 ps at SS
     - -11.5
     -
     - +6.0
     -
     -
     - 5,968.4
     - power_trials.rst
   * - pt-6
     - ``enc_top``
     - top-21 from its floorplan to placement with ``GPL_ROUTABILITY_DRIVEN=0``: 308,264.6 um of wire estimated after detailed placement (top-21: 290,358.8)
     -
     -
     -
     -
     -
     -
     - reference.rst
   * - pt-7
     - ``enc_top``
     - top-21 from its floorplan to global route with global placement stopped at overflow 0.17: 203,493.4 um after placement (top-20: 195,085.0), 144 overflows after the second route (top-21: 7,136)
     - -6.2
     -
     - +5.8
     - 144
     -
     -
     - reference.rst
   * - pt-8
     - ``enc_lane``
     - the clock-gated lane from its placement (pt-4's build) to global route with lane-16's tree: rx insertion 233.8 ps at SS after the tree (lane-16: 211.9)
     - +7.9
     - 0
     - +6.0
     -
     -
     -
     - power_trials.rst
   * - pt-9
     - ``enc_lane``
     - as pt-8 with the lane's 25 clock gates made ICGx2 SLVT before the tree: rx insertion 217.6 ps at SS
     - +7.9
     - 0
     - +6.0
     -
     -
     -
     - power_trials.rst
   * - pt-10
     - ``enc_top``
     - pt-7's placement through the top's tree stage with leaf clusters of 30 within 40 um, LVT x6f to x12, no dummy loads: the top's own 54.99 mW against pt-7's 57.83 mW at that stage; 247 tree cells against 920
     - -5.6
     -
     - +6.4
     -
     -
     -
     - power_trials.rst
   * - lane-17
     - ``enc_lane``
     - ``make -j 2 signoff`` at e31fbb2 (d7158de's settings and the gates made SLVT): the gated RTL at 59% utilization with a 20% slew margin; SIGNOFF FAIL on slack alone, hold in shift mode at FF -1.6 ps (rx_por_n into rx_por_run); 22.26 mW, die 10,269 um2, IR drop 0.45%
     - +8.8
     - 0
     - -1.6
     - 0
     - 0
     - 5,906.3
     - power_trials.rst
   * - top-22
     - ``enc_top``
     - the same build with lane-17's views and pt-7's placement setting: die 388.152 x 141.480 um (54,915.7 um2); after the second global route 209 overflows, setup -66.4 ps and hold -4.4 ps by the flow's estimate; stopped in detailed routing's second pass, since lane-17 was to change
     - -66.4
     -
     - -4.4
     - 209
     -
     -
     - power_trials.rst
   * - lane-18
     - ``enc_lane``
     - lane-17's routed database through the new ECO stage (4df308e; 15 Vt swaps in shift mode), fill, final stage, GDS and views: SIGNOFF PASS (``enc_lane``), 22.26 mW
     - +8.8
     - 0
     - +1.6
     - 0
     - 0
     - 5,906.3
     - power_trials.rst
   * - top-23
     - ``enc_top``
     - the same build with lane-18's views and pt-10's tree: after the second global route 184 overflows, setup -52.5 ps (the lanes' scan outputs to ``scan_out`` through the shift repair's hold buffers) and hold -5.2 ps by the flow's estimate; detailed routing clean; the Vt ECO took setup to +13.8 ps and left hold at -9.7 ps; the hold ECO stopped on FLW-1052 (no buffer in front of a register-file input); no sign-off
     - +13.8
     -
     - -9.7
     - 184
     - 0
     -
     - power_trials.rst
   * - ib
     - ``enc_top``
     - the top's synthesized netlist of CI's build at commit 8625607: ``insert_buffer`` in front of a register-file input names its buffer in the load's module (``u_tail_engine/u_column0/u_ram/hold_eco_01``), the cause of top-23's FLW-1052
     -
     -
     -
     -
     -
     -
     - power_trials.rst
   * - he
     - ``enc_lane``
     - the hold ECO with its slew step on lane-19's routed database and a test SDC (slew limit 255 ps, 4 ps more hold uncertainty): 47 slew pins to 0, 4 hold endpoints to 0.0 ps, routed with 0 violations
     - +8.8
     -
     - 0.0
     -
     - 0
     -
     - power_trials.rst
   * - lane-19
     - ``enc_lane``
     - ``make -j 2 signoff`` started at 8625607 on an empty build: SIGNOFF PASS, 22.26 mW, the same figures as lane-18
     - +8.8
     -
     - +1.6
     -
     - 0
     - 5,906.3
     - power_trials.rst
   * - top-24
     - ``enc_top``
     - the same build (its hold ECO ran 7ccac44's script): 183 overflows after the second global route, routed clean, Vt ECO to +13.8 ps, hold ECO 7 buffers; SIGNOFF FAIL on slack (setup -4.6 ps at SS on ``mgmt_in_valid``, shift output hold -36.8 ps at FF on the rx cancel outputs, shift hold -7.6 ps on ``mgmt_out_ready``) and electrical (14 slew pins on AFE input nets that detour round a lane); 161.37 mW
     - -4.6
     -
     - -36.8
     - 183
     - 0
     - 6,148.6
     - power_trials.rst
   * - sl, ref
     - ``enc_top``
     - probes of top-24's databases: 16 of 124 AFE input nets leave M7 over the lanes; the flow's ECOs picked the port budgets' reference before reading the SPEF (setup +14.1 ps, against -3.4 ps with the SPEF first)
     -
     -
     -
     -
     -
     -
     - power_trials.rst
   * - eco
     - ``enc_top``
     - top-24's routed database through the Vt and hold ECOs with the SPEF read before the SDC: setup -52.4 ps to +12.2 ps (70 swaps), hold +1.4 ps with 7 buffers by the flow's estimate
     - +12.2
     -
     - +1.4
     -
     -
     -
     - power_trials.rst
   * - lane-20
     - ``enc_lane``
     - ``make -j 2 signoff`` from a clone of 8dd6a9c on an empty build: the lane at 58% (152.496 x 69.120 um, 57.98% routed); first sign-off stopped on IR (old feed points) and shift hold; after c0e2a17, SIGNOFF OPEN with shift hold -1.0 ps on ``rx_por_n`` and die area 10,541 um2 listed; 22.24 mW
     - +8.4
     -
     - -1.0
     -
     - 0
     - 5,944.5
     - reset_utilization.rst
   * - top-25
     - ``enc_top``
     - the same build: die 387.288 x 145.800 um; 167 overflows after the second global route; detailed routing left 33 violations on ``cancel2_data[25]``, whose guide crosses lane 2 below M7, and the edge and hold ECOs passed that database through; SIGNOFF FAIL on routing, lvs (that net's short), slack (hold -10.0 ps in shift on ``mgmt_out_ready``) and slew; 161.37 mW
     - +11.9
     -
     - -10.0
     - 167
     - 33
     -
     - reset_utilization.rst
   * - lane-21
     - ``enc_lane``
     - lane-20 built again from its floorplan at 13fc681 in a build of its own: byte for byte the same databases, netlist and views (SPEF and GDS but for their dates)
     - +8.4
     -
     - -1.0
     -
     - 0
     - 5,944.5
     - reset_utilization.rst
   * - top-26
     - ``enc_top``
     - outline at growth 1.176 (388.584 x 145.800 um); a last CUGR route of every net with no lane crossing (179 overflows); detailed routing to 0, Vt and hold ECOs kept (36 buffers); SIGNOFF OPEN with hold (-6.5 ps in shift on ``mgmt_out_ready``), TT clock slew and die area listed; utilization 51.22%, under the band; 161.36 mW
     - +16.5
     -
     - -6.5
     - 179
     - 0
     - 6,117.5
     - reset_utilization.rst

Pictures colour each cell by the unit that holds it, with macros in grey.
``enc_lane_place.png`` shows the placed lane of lane-17 and
``enc_lane/layout.png`` the routed lane of lane-20, both by the script of
``make lane-picture``. ``enc_top_place.png`` shows the
placed top (top-15, ``make top-place-picture``) and ``enc_top/layout.png``
the routed top of top-26 (by the script of ``make top-picture``, from its
``6_final.def``). ``enc_top/layout_top24.png`` is top-24's.
``enc_lane/ir_map.png`` and ``enc_top/ir_map.png`` draw the node drops of
each level's sign-off run (``scripts/ir_map.py``). Each level's folder
also holds short excerpts of the reports of its latest run. Top runs up to
top-7 read the placed lane's abstract; top-11 and later read the routed lane's
views. ``enc_lane/layout_eco.png`` shows the routed lane of lane-eco-4 (the same
picture as lane-eco-3's) with the cells that lane-15 lacks in black
(``make eco-picture``).
