Release 1.2: the window ECO on release 1.1's routed lane
========================================================

Release 1.2 adds the window shift of DR-24 (doc/plan.rst, Release 1.2:
window shift) to release 1.1 as a functional ECO. The RTL change is
``eco/rtl.patch`` and the bench's is ``eco/tb.patch``, which ``make
eco-src`` applies to a copy. ``flow/enc_lane/eco_window.tcl`` makes the
change on the lane's ``6_final.odb`` as ``make signoff`` builds it, and
``make eco`` runs it with the stages around it and both sign-offs. The
top's database is not laid out again: the lane keeps its pins and outline.

What the script adds
--------------------

The script finds every object by name in the routed lane. In lane-eco-3
it added 569 cells: 174 scan flops, 372 gates, 15 scan-enable buffers and
8 buffers from repair. Two TX words of symbol history (96 flops, each behind
a NOR2 that clears it in reset) and a one-hot select (7 flops) feed an
AND-OR window of two AO222 and one AO211 per symbol bit, whose outputs take
over the FIR's loads of the FIFO's read register. The AFE-minus-tail row
(63 flops, each behind an inverter, since the kit's scan flops have only an
inverted output), its valid, the block start and the block tag get one
more register in front of their loads. ``window_shift`` (3 flops) and its
read-back into ``response_data[8:6]`` complete the register side. Flops
carry the names of the patched RTL's registers (``u_symbol_window.previous``,
``row_late`` and so on), so that equiv pairs them, and gates are named
``eco_*``.

Each new cell starts at the mean of the pins it connects to and is
legalised by the detailed placer with every start cell locked, after the
filler cells have been taken out; fill goes back afterwards. Each new flop
takes the clock net of the nearest rx flop whose leaf still has room (no
leaf above the released tree's fullest, 26 sinks) and enters that flop's
scan chain in front of it, with its scan enable through a buffer of its
own. Repair then sizes and buffers the new cells only, since the start
cells are marked untouchable for the session.

What failed on the way
----------------------

Routing. Three incremental trials did not converge, and the ECO routes the
block again from its placement with the flow's settings instead:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - changed nets only (``global_route -start_incremental`` and ``-end_incremental``, 753 nets)
     - 3,726, 1,581, 1,505 violations after passes 0 to 2, most of them shorts
       between the new flops' pins and M2 wires of nets that the router had
       no guides to move; stopped
   * - a full global route first, for guides on every net
     - the detailed router routed every net again: 5,395 violations after
       pass 0, 15 minutes for that pass; stopped
   * - nets with M1 or M2 wires over the new cells (1,124) given back to the global router by taking a pin off and on
     - the incremental global router still routed 753 nets, so those nets
       had no guides; stopped
   * - every net routed again (lane-eco-1)
     - 10,261, 1,220, 886, 13, 1, 1, 0 violations, 27 minutes at 8 threads,
       no antenna violation
   * - changed nets, then also the nets in the third pass's markers, with
       their guides kept (route-trial-1, after release 1.2; see below)
     - converged: 5,235, 428, 282, 12, 1, 1, 0 violations in the second
       round, with 1,372 nets routed again; not signed off

First ECO sign-off (lane-eco-1). Setup missed by 4.5 ps at SS after routing
on a path from a new history flop through the window into the flip count;
the Vt swaps of ``flow/common/eco.tcl`` took it to +3.4 ps without touching
a route. ``signoff run`` then failed five checks, each at a cause in the
script:

::

   FAIL  equiv        fail registers: 136 of 3718 registers' next states differ from the synthesised netlist
   FAIL  electrical   fail slew/func/SS: 125 pins over; worst u_short_lms.gradient[145]$_DFF_P_/SE 0.3995 ns (at most 0.32)
   FAIL  clocks       fail slew/func/TT: 61.562 ps (at most 60), u_symbol_window.earlier[38]$_SDFF_PN0_/CLK
   FAIL  gatesim      fail final/test=window: fails from seed2: ... no read fell where the coefficient changed
   FAIL  rtl          fail registers: 319 of 4090 registers' next states differ from the RTL

- The select flops held the complement of the select (their inputs came
  from OR gates, so that the inverted output was the select line). The
  circuit worked, but equiv and rtl pair registers by name and state, so
  every register behind the window differed. The select flops now hold the
  select, and an inverter per pair restores it.
- The new flops took the scan-enable net of their nearest flop, up to 40 more
  loads on one buffer. They now hang on a buffer of their own per net.
- The nearest flops put 63 sinks on one rx leaf, against 26 at most in the
  released tree. A leaf now takes new flops only while it has room.
- The bench's check of read timing needed a read to land on a word where
  the coefficient changed; with the seed-2 start state the lane starts
  adapting at another word and none did.
- The top's sign-off on lane-eco-1 also missed output setup by 138 ps at
  ``u_lane3/scan_out[1]``. Chain 1 ends at a FIFO read register whose QN
  drives both the scan_out buffer and the FIR, and the window took the
  buffer with the FIR's loads, so scan_out[1] followed the window. A buffer
  that drives a port or a scan input now stays on its flop, and its other
  loads move instead. The same run failed ``macros``: the ECO'd lane's
  covers differ on M4 and M5 from the abstract that the top was laid out
  with. The top now keeps release 1.1's abstract with the ECO'd lane's
  timing views, and DRC and LVS judge the merged GDS.
- The read-back term first joined only input A2 of each response bit's final
  OA21; synthesis had folded the address's zero into input B, so the term
  now joins both (an OR after the OA21 missed setup by 3 ps on placement).

Second ECO sign-off (lane-eco-2). With those fixes the routed ECO needed 16
Vt swaps to go from -11.1 to +6.0 ps of setup, and the lane's sign-off
passed electrical, clocks, frozen, LVS and routing, but still failed two
checks:

::

   FAIL  slack        fail hold/shift/FF: -0.000912 ns (at least 0), afe_data[17] to afe_word[17]$_DFF_P_/D
   FAIL  equiv        fail registers: 135 of 3718 registers' next states differ from the synthesised netlist

- Equiv compares next states from any matching start state, not only the
  reachable ones. The window's AND-OR was formed on the complemented
  sources that the scan flops give, which equals the RTL's only while
  exactly one select is set: with none set it gives code 15 where the RTL
  gives 0. The window is now the AND over every delay of (not selected or
  not set), two OA222 and one OA211 per bit, which is the RTL's function
  in every state. The read-back differed in the state with both
  ``ctrl_hit`` and ``status_hit`` set, where the RTL answers with
  ``lane_status``; the term now includes ``status_hit``. Neither state is
  reachable, and the bench had passed on the netlist in every run but one
  (below).
- The hold miss is on the AFE input (``afe_data[17]`` through two hold
  buffers and the input buffer), whose wires the new routing changed. The
  Vt swaps ran against the functional SDC only; a second pass against the
  shift SDC now follows it.

Third ECO (lane-eco-3). With the window in the RTL's form, equiv and rtl
passed on the placed ECO before it was routed (``signoff run --only
equiv`` and ``--only rtl,structure`` on a copy of the placed database).
The routed ECO needed its Vt swaps in three passes: the first functional
pass took setup from -10.3 to -0.4 ps (26 swaps) and left a path from
``ctrl_write`` into the gradient on an AO32 that it had tried for another
path; a second pass in a new session took it to +5.1 ps (4 swaps). The
pass against the shift SDC stopped with signal 11, at four threads and at
one, in the timer's input delays after the second ``read_sdc``, so it was
dropped; sign-off then met hold in shift without it.

The build from a clean checkout (lane-eco-4, top-eco-4)
-------------------------------------------------------

``make -j 2 eco`` ran from a clean checkout of commit 0e208ab on an empty
``build/`` on a new machine (15 cores), from 09:17 to 11:47, 2 h 30 min.
It built release 1.1's lane and top from their RTL, the patched copy, the
synthesis of the patched RTL, the window ECO and its stages, the ECO'd
lane's views, the top's GDS and views, both sign-offs and ``make
eco-checks``. ``make signoff-lane`` ran beside it on the same build's
release 1.1 lane. Every figure that the four sign-off runs write to
``runs/signoff.csv`` came out as committed: release 1.1's lane as
lane-15, the ECO'd lane as lane-eco-3 and the ECO'd top as top-eco-3, so
lane-eco-4 and top-eco-4 are those runs repeated.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - ``signoff run signoff/enc_lane_eco.toml -j 4 --record``
     - SIGNOFF PASS enc_lane-eco: 28 passed (``enc_lane/signoff_eco.txt``)
   * - ``signoff run signoff/enc_top_eco.toml -j 8 --record``
     - SIGNOFF PASS enc_top-eco: 30 passed (``enc_top/signoff_eco.txt``)
   * - ``make eco-checks``
     - 5 of 5: scan shift through 4 chains of the lane and 20 of the top;
       four-state run on the patched synthesis and RTL; flat timing in both
       modes at SS, TT and FF; targets (lane 7 met, top 17 met); hold report
       (6 met)
   * - ``make signoff-lane`` (release 1.1)
     - SIGNOFF PASS enc_lane: 27 passed, the figures of lane-15

The proof of the lane's shift-mode hold exceptions
(``check-shift-paths``) was not among the ECO's checks in that run. It
then ran on the routed ECO at commit 0e208ab and passed 7 of 7: four
chains of 933, 962, 925 and 882 flops traced to their ports as the ECO's
chain report lists, and every synchronizer stage and storage word of the
three exceptions plain, off the chains and into scan flops only. It is
one of ``make eco-checks`` from the next commit on.

The tool's lines
----------------

The window ECO's report (``eco_window.rpt``) in lane-eco-4, as the
script wrote it, after a stage of 30 minutes at 8 threads:

::

   start     setup WNS     5.2 ps TNS       0.0 ps, hold WNS     3.7 ps
   cells added: 546, flops 174
   new flops on 35 leaf nets of the rx tree, each in front of its nearest rx flop in the scan chain
   placed    setup WNS    -1.6 ps TNS      -1.6 ps, hold WNS     3.7 ps
   repaired  setup WNS     5.2 ps TNS       0.0 ps, hold WNS     3.7 ps
   fill cells: 47830 removed, 47409 placed back
   nets routed again: 41596 (the detailed router's log gives the wire length)
   detailed routing violations: 0
   logic cells added: 569

These slacks are the session's estimate (placement parasitics on the new
nets, the released SPEF on the others). Global routing ended with no
overflow on any layer (25.5 % of the resources used, 257,952 um of
guides). The detailed router's violations after each pass were 10,413,
1,489, 927, 43, 3, 2, 2 and 0, and its wire length 194,864 um against
lane-15's 186,532 um: every net was routed again, so that is the rerouted
wire length. Sign-off's frozen check counts 22,233 nets whose routing
differs from lane-15's, 569 cells added, 0 removed, 0 moved and 29
resized. On the extracted routes the Vt swaps (``eco_vt.rpt``,
``eco_vt_again.rpt``) then read:

::

   ECO by Vt swaps on 5_4_eco.odb, setup margin 5 ps, hold margin 0 ps
   before  setup WNS   -10.3 ps TNS     -29.5 ps, hold WNS     3.1 ps TNS       0.0 ps
   setup swaps: 26
   after   setup WNS    -0.4 ps TNS      -0.4 ps, hold WNS     3.1 ps TNS       0.0 ps
   ECO by Vt swaps on 5_5_vt.odb, setup margin 5 ps, hold margin 0 ps
   before  setup WNS    -0.4 ps TNS      -0.4 ps, hold WNS     3.1 ps TNS       0.0 ps
   setup swaps: 4
   after   setup WNS     5.1 ps TNS       0.0 ps, hold WNS     3.1 ps TNS       0.0 ps

Before and after
----------------

Release 1.1's figures come from lane-15 (repeated in this build) and
top-20 (``signoff_top20.rst``, the README), the ECO's from lane-eco-4 and
top-eco-4; slacks are sign-off's unless marked flat (``make eco-checks``
for the ECO, ``make checks`` of top-20 for release 1.1).

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-15
     - lane-eco-4
     - top-20
     - top-eco-4
   * - Placed cells (the top: its own)
     - 41,675
     - 42,244
     - 46,651
     - 46,651
   * - Synthesized cells, registers
     - 38,043, 3,542
     - 39,269, 3,716
     - 38,000, 5,787
     - 38,000, 5,787
   * - Cell area, utilization
     - 5,747.6 um2, 57.6 %
     - 5,853.2 um2, 58.6 %
     - 6,238.6 um2, 53.3 %
     - 6,238.6 um2, 53.3 %
   * - Wire length, vias
     - 186,532 um, 411,377
     - 194,864 um, 426,483
     - 256,157 um
     - 256,157 um, 423,795
   * - Setup, func SS
     - +5.2 ps
     - +5.1 ps
     - +13.3 ps
     - +12.2 ps
   * - Setup, func TT and FF
     - +267.5, +386.9 ps
     - +251.7, +381.0 ps
     -
     - +139.3, +207.7 ps
   * - Setup, shift SS, TT, FF
     - +554.3, +682.9, +753.3 ps
     - +552.8, +681.5, +752.3 ps
     -
     - +624.4, +713.8, +758.5 ps
   * - Hold, func SS, TT, FF
     - +20.7, +9.8, +2.2 ps
     - +21.8, +10.2, +3.3 ps
     - TT +17.0, FF +3.1 ps
     - +20.2, +17.0, +3.1 ps
   * - Hold, shift SS, TT, FF
     - +20.7, +9.8, +0.1 ps
     - +21.8, +10.2, +1.1 ps
     - TT +10.3, FF +1.9 ps
     - +20.2, +10.3, +1.9 ps
   * - Flat, func: setup SS, hold FF
     -
     -
     - +5.2, +2.2 ps
     - +4.7, +3.1 ps
   * - Flat, shift: hold FF
     -
     -
     - +1.9 ps
     - +1.9 ps
   * - Clock skew, clock slew (sign-off, SS)
     - 31.0 ps, 21.7 ps
     - 36.1 ps, 38.7 ps
     -
     - 242.5 ps, 37.0 ps
   * - Power, leakage
     - 22.08 mW, 0.085 mW
     - 22.78 mW, 0.086 mW
     - 164.54 mW
     - 167.34 mW, 0.81 mW
   * - Static IR drop
     - 0.44 %
     - 0.44 %
     - 1.44 %
     - 1.49 %
   * - Timed endpoints
     - 14,320
     - 15,016
     - 24,916
     - 24,916
   * - Routing violations, DRC
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The top's own figures do not change, since its database is top-20's; its
power rises by four times the lane's 0.70 mW, and its slacks move where a
path runs through a lane's timing view. Flat setup at SS fell from +5.2
to +4.7 ps on the same kind of path (lane 3's FIFO read register to
``scan_out[13]``); the lanes' own worst setup in flat timing is +5.1 ps,
from ``ctrl_write`` into the gradient.

Incremental routing after the release
-------------------------------------

This section describes the trial as it ran up to commit 28b5dfc; its
scripts are renamed since (next section).

A fourth trial, run after release 1.2 was built and outside ``make eco``,
routed the ECO incrementally to the end. ``flow/enc_lane/eco_route_trial.py``
writes its first round from ``eco_window.tcl``: the same edits, with
``global_route -start_incremental`` ahead of the first one; at routing,
only the nets whose pins changed lose their wires, ``-end_incremental``
gives them new guides, and every other net keeps its wire and its guides.
The second round (``flow/enc_lane/eco_route_trial_again.tcl``) starts from
the first round's database before detailed routing, takes the wires off
every net named in the first round's markers as well, keeping their
guides, and routes again. ``make eco-route-trial`` runs both rounds and
counts the nets on new tracks (``flow/common/route_compare.py``, which
takes a net as unchanged when its wire has the same encoded length, shape
count and length).

The figures are those of run route-trial-1, made with the same steps from
scratch copies of these scripts on the build of commit 0f8f2a8 at four
threads, while other runs shared the machine. Its first round ran with
the ECO's limit of 20 passes and was stopped in its fourth pass; the
second round took the nets from the third pass's markers, which is what
``make eco-route-trial`` does with its limit of three passes.

.. list-table::
   :header-rows: 1

   * - Step
     - route-trial-1
   * - Nets whose pins changed, routed again by the global router
     - 806 (569 new, 237 of the start); the other 41,359 kept their guides
   * - First round, detailed passes 0 to 2
     - 4,258, 1,691, 1,572 violations: 790 shorts (the new cells' pins
       against other nets' M2 wires), 452 end-of-line keep-out, 219
       spacing and 111 others in the third pass's markers
   * - Nets in those markers
     - 915, of which 566 kept a wire until the second round took it off
   * - Second round, detailed passes 0 to 6
     - 5,235, 428, 282, 12, 1, 1, 0 violations, 57 minutes at four threads;
       1,372 nets routed
   * - Nets on new tracks against lane-15 (``route_compare.py``)
     - 884 changed and 569 new; release 1.2's full reroute: 20,276 changed
       and 569 new by the same count (sign-off's frozen check counted
       22,233 rerouted nets there)
   * - Wire length (``route_compare.py``)
     - 195,062.7 um, against 195,270.2 um for release 1.2 and 186,909.5 um
       for lane-15

The trial answers the routing question: with the markers' nets freed, the
ECO routes with 1,453 nets on new tracks instead of about 21,000. Nothing
after detailed routing was run on it: no antenna check or repair, no
extraction, timing, Vt pass, GDS or sign-off, so its timing is not known,
and release 1.2 keeps the full reroute. ``make eco-route-trial`` ran again
on the build of lane-eco-5 (route-trial-2): its first round gave the same
4,258, 1,691 and 1,572 violations, and its second round took the same 915
nets (566 wires taken off, 1,372 nets to route) and the same 5,235
violations after pass 0, then ended as route-trial-1 did: 428, 282, 12,
1, 1, 0 violations (54 minutes at four threads), with the same counts of
nets on new tracks and the same wire length in ``route_compare.py``
(``build/eco/route_trial/.../route_trial.txt``). ``route_compare.py`` stops with an error when given an empty file
as a database (seen once). After route-trial-2, the test that the second round
converged moved from a match on the router's log in ``flow/eco.mk`` into
``eco_route_trial_again.tcl``, which counts the markers of its own report
as ``eco_window.tcl`` does and stops without writing the database if any
is left. The routing steps are the same, and the trial was not run again
with it; the count passes on route-trial-2's final report and fails on its
first round's third-pass report (1,572 markers) and on a missing report.

Incremental routing in make eco (lane-eco-6)
--------------------------------------------

The trial's two rounds are now a routing mode of ``make eco``:
``ECO_ROUTE=incremental`` runs ``flow/enc_lane/eco_window_incremental.py``
(the trial's generator, renamed; its first round also writes the ECO's
report) and ``flow/enc_lane/eco_route_again.tcl`` (the trial's second
round, which now also repairs antennas as ``eco_window.tcl`` does, stops
on any marker or unrouted net, and clears the start cells' untouchable
mark before it writes the database); extraction, the Vt passes, finish,
GDS and views follow as in the full mode. ``ECO_ROUTE=full``, the
default, is release 1.2's flow. ``make eco-route-trial`` is retired with
it.

Run lane-eco-6 is ``make eco-signoff-lane ECO_ROUTE=incremental``, on
this commit's files with the incremental mode then as default, in a second
checkout of commit 28b5dfc with these changes, on release 1.1's lane and
top rebuilt on this machine by ``make -j 2 lane-final lane-views
top-final`` from a clean checkout of commit 28b5dfc on an empty build.
The rounds repeated route-trial-2 exactly:

::

   first round: 806 nets whose pins changed routed again, guides restored on 0 other nets
   detailed passes 0 to 3: 4,258, 1,691, 1,572, 331 violations (the markers of pass 2 are read)
   second round: 915 nets in the first round's markers, 566 of them kept a wire until now; 1372 nets routed
   detailed passes 0 to 6: 5,235, 428, 282, 12, 1, 1, 0 violations
   antenna repair passes: 0
   detailed routing violations: 0

``eco_route_again.tcl`` stopped with FLW-1185 and wrote no database when
given a missing first-round report; its marker count is the trial's
(seen to fail, above).

The first round's limit of three passes lets the router run passes 0 to
3, and the fourth pass (15 minutes at four threads) is not used; the
rounds took 68 and 56 minutes at four threads while release 1.1's top
was routed beside them. ``route_compare.py`` (``route_compare.txt``):
40,712 nets unchanged, 884 changed and 569 new, wire length 195,062.7 um.
The Vt passes on the extracted routes read:

::

   ECO by Vt swaps on 5_4_eco.odb, setup margin 5 ps, hold margin 0 ps
   before  setup WNS    -6.9 ps TNS     -19.9 ps, hold WNS    -0.0 ps TNS      -0.0 ps
   setup swaps: 16
   hold swaps: 1
   after   setup WNS     3.3 ps TNS       0.0 ps, hold WNS     2.3 ps TNS       0.0 ps
   ECO by Vt swaps on 5_5_vt.odb, setup margin 5 ps, hold margin 0 ps
   before  setup WNS     3.3 ps TNS       0.0 ps, hold WNS     2.3 ps TNS       0.0 ps
   setup swaps: 0
   after   setup WNS     3.3 ps TNS       0.0 ps, hold WNS     2.3 ps TNS       0.0 ps

(The first pass's report also prints -308.2 ps of setup between its setup
and hold steps; the cause of that line was not traced, and the pass's
final line comes from a new timing update.)

The lane's sign-off (``signoff run signoff/enc_lane_eco.toml -j 4
--record``, 35 minutes) failed one check:

::

   FAIL  slack        29 of 30 items passed, 283 s
           fail hold/shift/FF: -0.002621 ns (at least 0), afe_data[17] to afe_word[17]$_DFF_P_/D; 1 of 7428 endpoints miss, by 0.002621 ns in all
   SIGNOFF FAIL enc_lane-eco (not signed off): 27 passed; failed: slack; not applicable: macros, antenna, rebuilt, levels, faults, record

Every other check passed, DRC, LVS, routing, equiv, rtl, gatesim,
mutants and frozen among them. The figures that ``--record`` wrote to
``runs/signoff.csv`` were taken back out, since the file holds release
1.2's. Against lane-eco-4 (full reroute):

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - lane-eco-4
     - lane-eco-6
   * - Nets rerouted against lane-15 (frozen)
     - 22,233
     - 1,461
   * - Cells added, moved, removed, resized
     - 569, 0, 0, 29
     - 569, 0, 0, 17
   * - Wire length, vias
     - 194,864 um, 426,483
     - 194,661 um, 423,734
   * - Setup, func SS, TT, FF
     - +5.1, +251.7, +381.0 ps
     - +3.3, +248.5, +379.3 ps
   * - Hold, func SS, TT, FF
     - +21.8, +10.2, +3.3 ps
     - +20.5, +9.7, +0.9 ps
   * - Hold, shift SS, TT, FF
     - +21.8, +10.2, +1.1 ps
     - +20.5, +9.7, -2.6 ps
   * - Clock skew, clock slew (SS)
     - 36.1 ps, 38.7 ps
     - 34.2 ps, 39.0 ps
   * - Power, static IR drop
     - 22.78 mW, 0.44 %
     - 22.77 mW, 0.44 %

``make eco-checks`` on lane-eco-6 passed 6 of 6: scan shift through the
four lane chains and the top's 20, the four-state run, flat timing in
both modes at SS, TT and FF (setup +3.3 ps at SS on ``ctrl_write`` into
the gradient; hold at FF +2.3 ps in func and +1.9 ps in shift, the lanes'
own +2.3 ps), targets (lane 7 met, top 17 met), the hold report (6 met)
and the shift-mode proof. Flat timing drives ``afe_data`` from the top's
port registers, not from the lane's shift input budget, so it does not
see the lane's miss.

The miss is the AFE input that lane-eco-2 missed too: ``afe_data[17]``
through two hold buffers and the input buffer into ``afe_word[17]``, whose
capture leaf (``clkbuf_leaf_41_rx_clk_regs``, 27 sinks) arrives 33.6 ps
after the input's reference flop. All three buffers on the path are
already BUFx2 RVT, the slowest flavour, so no Vt swap can mend it. A Vt
pass against the shift SDC alone, on lane-eco-6's routed database in a
scratch folder (the shift SDC given to ``load_design`` as well), ended
without the signal 11 of lane-eco-3 but read the path at +3.3 ps and swapped
nothing: the flow's session, with the flow's extraction for every corner,
reads this path 5.9 ps better than sign-off does. A fix therefore needs a
delay buffer on the path, routed incrementally as the top's
``hold_eco.tcl`` does, with a margin above that difference; it was not
made in this session. Since the incremental mode is not signed off,
``full`` stays the default and release 1.2 is unchanged.

The top's sign-off on lane-eco-6's views and GDS (top-eco-6,
``signoff run signoff/enc_top_eco.toml -j 8`` without ``--record``, 41
minutes; ``enc_top/signoff_eco_incremental.txt``) passed 30 checks,
the record check against release 1.2's figures among them, and failed
only ``levels``, which reads the lane's failed verdict: setup +11.8 ps,
hold +1.9 ps (shift, FF) and +3.1 ps (func, FF), 167.31 mW, IR drop
1.49 %.

What failed or went unchecked
-----------------------------

- Incremental routing, which the ECO was to use, did not converge in the
  three trials made before the release; release 1.2 routes every net
  again, 41,596 of them, 22,233 of which end on other tracks than in
  lane-15. It is thus a placement ECO with a full reroute, not a
  metal-preserving one. The fourth trial, after the release, converged
  with 1,453 nets on new tracks, and as ``make eco ECO_ROUTE=incremental``
  (lane-eco-6) it passes every sign-off check but one hold miss of 2.6 ps
  in shift at FF (section above), so it is not signed off.
- The Vt pass against the shift SDC stopped with signal 11 at one and at
  four threads (lane-eco-3) and is not in ``make eco``; sign-off met hold
  in shift at every corner without it (+1.1 ps at FF).
- The history registers' clear while the lane is not running cannot be
  seen at the lane's outputs, since the window reads them only once they
  have been written again. Equiv shows that the netlist clears them as the
  patched RTL does; no bench run observes the clear.
- The top keeps release 1.1's abstract LEF, with which it was laid out,
  and takes the ECO'd lane's timing views and GDS. The ECO'd lane's own
  covers are not compared with it; DRC and LVS judge the merged GDS, and
  both passed.
- ``make eco`` ran end to end once, in this build; the stages of
  lane-eco-1 to lane-eco-3 ran one at a time on release 1.1's cached
  build.
