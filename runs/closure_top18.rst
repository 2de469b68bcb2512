Top-17's open classes at their cause (lane-13, top-18, top-19)
==============================================================

Top-17 failed sign-off on one net at the lanes' inner edges (routing, LVS,
DRC), on one hold path at FF (slack) and on six slew pins at SS
(electrical). This record gives the cause of each, the fix and the trials
that judged it, and the ``make -j 2 signoff`` run that followed. The
machine was new at the start of this work: ``build/`` began empty, so the
lane was built again from the committed files.

Lane-13
-------

``make lane-final`` from commit b6786e6 rebuilt the lane: 41,675
cells, 5,747.6 um2, 57.6 %, setup +5.2 ps and hold +3.7 ps at FF in its
flow report, the same figures as lane-12. Lane-13 is that layout with the
views of commit 9e30cea (top-18's covers, below), and its sign-off in the
``make -j 2 signoff`` of commit e576591 gave SIGNOFF PASS; lane-14 is the
same layout with the views of commit 078956b (top-19's covers), signed off
in the ``make -j 2 signoff`` of that commit, SIGNOFF PASS as well. The
layout, the timing models and the clock view come from the same flow and
inputs as lane-12's; only the abstract's covers differ.

Routing, LVS and DRC: the covers left a strip inside the lane's edge
----------------------------------------------------------------------

Top-17's one detailed-routing marker and the edge ECO's four were all on
``net4768`` at ``u_lane1``'s and ``u_lane0``'s inner edges:

::

   violation type: Short
   	srcs: inst:u_lane1 net:net4768
   	bbox = (152.7570, 63.2320) - (152.9920, 63.2640) on Layer M6

The cover of each layer was the bounding box of the lane's metal on that
layer, grown by 0.064 um. The lane's M6 supply straps end at x 152.928 um
(0.432 um from its west edge), so the M6 cover ended at 152.992 and left a
strip 0.368 um wide inside the lane's inner edge, over its M4 tx pins.
The top's router ran ``net4768`` on M6 in that strip and met the cover and
the straps' ends, which are the lane's VDD and VSS pins. Top-14's markers
along the die's edges came from such strips too.

Top-18 covered each layer that holds the lane's metal (M1 to M6) over the
lane's whole outline, so that the top would reach the lane only at its pins
and route over it on M7 alone:

::

   [INFO FLW-0981] The lane abstract covers M1 100.0%, M2 100.0%, M3 100.0%,
   M4 99.9%, M5 100.0%, M6 100.0% of the lane

With the layer above a pin covered, the top reaches each pin on the pin's
own layer. The first run with these covers (top-18a) stopped in the top's
global route:

::

   [ERROR DRT-0073] No access point for u_lane0/afe_data[0] (enc_lane).

The cut around a pin was one track to either side, so the cover stood
0.048 um from the pin's sides, where the kit's spacing table on M4 and M5
asks 0.072 um next to any shape wider than 0.025 um. ``afe_data[0]`` is
the first pin of its edge, with the cover itself as its neighbour; between
two pins the detailed router still found a way. Metal of other nets inside
a cut was also covered grown by 0.064 um, which came within 0.008 um of
``rtn_data[23]``. The cut is now two tracks to either side and other nets'
metal inside it is covered as drawn. A trial read the lane's abstract into
a die of the top's size with the four lanes at the top's placements and
orientations and ran the detailed router's pin access on M2 to M7: with
one track, ``afe_data[0]`` had no access point; with two, every pin had
one; top-17's covers passed as well, through the strip.

Top-18's global routes ended with 298 and 318 of wire overflow (top-17: 171
and 177), and its detailed routing went from 10,928 violations after the
first pass to 383 after the tenth and 282 after the 60th (242 shorts, 25
V6 cut spacings, 13 metal spacings), nearly all on M6 between the AFE and
cancel bus nets and the lanes' covers and supply straps; it was stopped in
the 65th pass at 273:

::

   violation type: Short
   	srcs: inst:u_lane0 net:cancel1_data[28]
   	bbox = (59.8290, 140.0320) - (63.7870, 140.0640) on Layer M6
   violation type: Short
   	srcs: inst:u_lane3 net:afe3_data[22]
   	bbox = (239.3490, 39.2320) - (239.4670, 39.2640) on Layer M6

The bus nets jog on M6 under their M7 pins at the die's north and south
edges, and top-17's covers left a strip along the lane's outer edges for
that (0.85 um on M6 at the die's south edge, 0.37 um at the west edge).
With those strips covered, the global router put such jogs, and some whole
bus segments, on M6 over the lanes. The strips along the pin edges and
along the outer edges are different cases: the first is where the lane's
pins and supply straps' ends meet the top's wiring, the second holds no
pin and no lane metal within the growth.

Top-19 therefore covers each layer by the extent of the lane's metal,
grown by 0.064 um as before, and runs the cover out to the lane's edge on
the two edges that hold pins (the inner edge, where top-17's short lay,
and the channel edge), with the pins cut two tracks to either side:

::

   covers: pins on the right, top edges
   covers: enc_lane, 21 rectangles on 6 layers, 191 pin shapes cut

Pin access at the top's four placements finds every pin with these covers.

Electrical: hold buffers ahead of the port buffers
--------------------------------------------------

Top-17's six pins over the 320 ps slew limit at SS were on four AFE input
nets, where the hold repair after the second global route had put a BUFx2
between the port and its port buffer, at the channel end of the pin's
68 um crossing of a lane. The port then drove the crossing into the new
buffer, and with a port as the driver the routed ECO had no cell to swap.

``flow/enc_top/port_nets.tcl`` holds each input port net whose one load is
a buffer (dont_touch) while the top's hold repairs run (the tree's repair,
both shift repairs and the two repairs after global routing), so that hold
delay goes behind the port buffer, on a net that a cell drives, and stops
the run if a repair has changed a held net. A trial on the lane's
placement, with every input's hold made to miss by 300 ps, held 112 port
nets; the repair added 863 buffers, and each held net still had its one
port buffer. The top holds 235 input port nets in each repair:

::

   [INFO FLW-1030] 235 input port nets held during hold repair

Slack: the Vt ECO never saw the register
----------------------------------------

Top-17 missed hold at FF by 4.1 ps from
``u_tail_engine/u_column1/write_data_q[42]`` into its register file's
``wdata_in[42]``, and its record said that the Vt ECO had no slower flavour
to swap on the path. The ECO never tried the register itself. The timer
names that cell ``write_data_q[42]$_DFF_P_``, the database
``write_data_q\[42\]$_DFF_P_``, and the ECO looked cells up by the timer's
name and passed over every cell it did not find: every register of a bus
and every other cell with a bracket in its name. ``flow/common/eco.tcl``
now looks such names up with the brackets escaped. Whether the register's
slower flavour gains the 4.1 ps has not been seen on a routed top yet.

For a miss that no Vt swap can mend, ``flow/enc_top/hold_eco.tcl`` is a
new stage after the Vt ECO. It puts BUFx2 RVT buffers in front of each
endpoint that still misses hold on the extracted routes, up to three an
endpoint and to the Vt ECO's 6 ps margin, keeps a buffer only where the
endpoint gains and setup there keeps 2 ps, legalises the new buffers alone,
and routes the changed nets again, globally by FastRoute and then by the
detailed router. A trial on the routed lane (29 buffers at a 5 ps margin)
showed what that costs: each pass of the detailed router went over the
whole lane (ten minutes at four threads), and after two passes 174 markers
were left, most of them spacings of untouched clock nets to the supply
rails on M1 and M2. The trial was stopped there. The stage therefore starts
only on a real miss, and when its routing ends with more markers than the
detailed router's own run left, its input passes through and its report
says so. The cause of those markers on untouched nets is not known.

Make under -j
-------------

The first ``make -j 2 signoff`` after the covers changed read the top's
stamps before the lane's views were written again. The stamps kept the old
content, and the top's global route ran while the views were being
rewritten and found no Liberty. The top's stamps that read the lane's views
and GDS now wait for them (commit e576591); the synthesis stamp waits only
when the top reads the routed views, since CI gives it the lane's
floorplan abstract (commit c837282).

Top-19
------

``make -j 2 signoff`` from commit 078956b, in a second checkout whose
``build/`` held a copy of the lane's build (make reuses a stage by the
content of its inputs, so only the lane's views were written again), gave
lane-14 (SIGNOFF PASS) and top-19. Top-19's stages ran from 17:34 to 18:56
up to the ECOs, detailed routing in 47 minutes at 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top-17
     - Top-18
     - Top-19
   * - lane covers
     - extent of the lane's metal
     - whole outline
     - extent, out to the pin edges
   * - global-route overflow, first and second
     - 171, 177
     - 298, 318
     - 146, 143
   * - after the repair on the second global route (estimates): setup, hold
     - +14.8, -2.4 ps
     - +13.0, -5.5 ps
     - +10.9, +8.3 ps
   * - detailed-route violations, first pass and last
     - 7,568, 1 (64 passes)
     - 10,928, 273 (stopped in the 65th pass)
     - 7,941, 0 (23 passes)
   * - edge ECO
     - rerouted net4768, 4 markers
     -
     - nothing to do, passed through
   * - Vt ECO on the extracted routes, worst of SS and FF
     - setup +25.2, hold -5.6 ps, 2 swaps, 6 slew pins left
     -
     - setup +7.1, hold +1.1 ps, no swap, no pin over the slew limit
   * - hold ECO
     -
     -
     - no miss, passed through

Top-19's detailed routing went 7,941, 902, 614, 56, 20, 20, 3 (nine
passes), 2 (seven passes), 0. The edge ECO found no strap, no pin and no
net to route again. On the extracted routes, before the final stage, no
pin is over the slew limit and hold holds at every endpoint, by 1.1 ps at
the worst, short of the ECO's 6 ps margin: the Vt ECO's hold pass found no
swap that gains there without breaking a margin, and the hold ECO, which
starts only on a miss, passed its input through. The hold ECO's delay
buffers and routing have therefore not run on the top.

The final stage and the GDS followed (19:05): 46,651 of the top's own
cells, 6,238.6 um2, SLVT 0.5 % (top-17: 46,275, 6,209.2 um2, 0.6 %). The
picture is byte for byte that of top-20, ``enc_top/layout.png``
(``signoff_top20.rst``), whose three Vt swaps do not show in it.

The top's sign-off run (``signoff run signoff/enc_top.toml -j 8`` in the
same ``make -j 2 signoff``, with the pending rows of top-17) had reached
these lines when the work stopped:

::

   FAIL  electrical   13 of 14 items passed, 121 s
           fail pending/*: nothing fails under the pending row enc_top:electrical: remove the row
   FAIL  slack        36 of 37 items passed, 122 s
           fail pending/*: nothing fails under the pending row enc_top:slack: remove the row
   FAIL  routing      6 of 7 items passed, 474 s
           fail pending/*: nothing fails under the pending row enc_top:routing: remove the row
   FAIL  lvs          7 of 8 items passed, 553 s
           fail pending/*: nothing fails under the pending row enc_top:lvs: remove the row
   PASS  ir           2 of 2 items passed, 587 s

Every other check that had ended passed (placement, size, grid,
structure, design, parasitics, corners, equiv, bench, crossings, power,
coverage, macros, gatesim, rtl, exceptions, constrained, clocks, sdc). The
four rows are removed from ``signoff/pending``. The DRC check, the
mutants, the flat timing and the rest of ``make checks`` had not ended,
so top-19 has no sign-off verdict, and none of its figures above is a
sign-off figure.

A second sign-off run of top-19 followed
(``signoff run signoff/enc_top.toml -j 6`` on the same build, with the
pending rows left after the first: ``enc_top:drc`` and the own flat-timing
row). Every check passed but one line:

::

   FAIL  drc          3 of 4 items passed, 2227 s
           fail pending/*: nothing fails under the pending row enc_top:drc: remove the row
           note: the deck ran on 120 of the die's 600 windows; --seed draws others
   SIGNOFF FAIL enc_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

Top-19's DRC is therefore clean in the windows that the deck drew, and the
row ``enc_top:drc`` is removed from ``signoff/pending``. With it removed,
nothing in that run fails; a verdict of SIGNOFF PASS still needs a run
with the row gone, which the clean ``make -j 2 signoff`` gives.

For the stopped runs, runs/README.rst gives the slack of their last global
route's estimates, and for top-19 that of its extracted routes.

Top-19 was then timed flat, and the fix that followed gave top-20, which
signs off with lane-15 (``signoff_top20.rst``).
