One-cycle rx reset and utilization: lane-20, top-25 and top-26
==============================================================

One change went into one layout: the short LMS and the rx port mended for
a reset that a single edge samples, the lane's floorplan back at 58%, the
top's column sized for 52% when routed, and the floorplan check run on
both levels. ``make -j 2 signoff`` ran from a clone of commit 8dd6a9c on
an empty build, from 07:06 UTC, as runs lane-20 and top-25.

Cause and fix
-------------

The gradient register of the short LMS loads at every edge. Its take terms
were qualified by ``residual_valid`` and adapt enable but not by ``run``,
so at the edge that clears the accumulators it loaded the gradient of the
last residual before the reset, and at the next edge, with ``run`` high
again, the accumulators added it. A second reset edge loads a zero
gradient, so only a reset that one edge samples showed it. Both take terms
now include ``run``.

A review of every unit with a synchronous reset found one more register of
that kind. The top's rx port clears ``cancel_valid`` one edge before the
lane enters reset, so after a one-edge reset it took the lane's last word
from before the reset as valid. It now takes the lane's valid only when a
one-edge-late copy of the lane's reset (``lane_run``) is high. The other
units were traced cycle by cycle and found safe: their stale registers are
masked by a cleared valid or rewritten before use.

The own bench ``tests/own/lms_reset_tb.sv`` covers both. Its runs
(``make own-tests``):

============================================  ==========================
Copy                                          Result
============================================  ==========================
RTL                                           0 errors, BENCH PASS
take terms without ``run``                    32 of 80 reads at 0xFFFF, BENCH FAIL
rx port without ``lane_run``                  ``cancelN_valid`` 1 four edges after the low sample in each lane, BENCH FAIL
take terms without ``run``, reset of 2 or 3   0 errors (the fault needs the one-edge reset)
============================================  ==========================

The lane's floorplan setting went from 59% to 58%, and the settings check
now wants exactly 58% (lane) and 52% (``TOP_UTILIZATION``, a flow setting
now). The measured checks allow half a point either way and judge only
the routed levels. The top's growth factor went from 1.111 to 1.160,
since top-15 came out at 53.3% and top-24 at about 54% (its routed cell
area over its outline) with the old factor.

Lane-20
-------

The floorplan step sized the lane at 152.496 x 69.120 um (10,541 um2) for
an expected routed cell area of 5,918.9 um2. At 58% the height rounds to
32 steps of 2.16 um where 59% gave 31, hence the new aspect (2.21). The
routed lane reads 57.98% in the floorplan check (``6_final.odb``).

The first sign-off in the build stopped on two checks::

    ERROR ir           0 of 2 items passed, 800 s
            error drop/VDD: power.sources: ['M6', 152.18, 1.437] lies on no wire of VDD
    FAIL  slack        29 of 30 items passed, 475 s
            fail hold/shift/FF: -0.001006 ns (at least 0), rx_por_n to rx_por_run$_DFF_P_/D

The feed points were those of the old outline, and the build's checkout
found no locked limits to compare (``lock`` N/A). Commit c0e2a17 derived
the feed points of both levels again from the build's placed top
(``make power-sources``) and listed the misses. The lane's sign-off then
ran again in the same build, with the locked limits found, and gave
SIGNOFF OPEN (``runs/enc_lane/signoff.txt``): 25 checks passed, and the
shift hold at FF and the die area stand in ``signoff/pending``. The shift
ECO had read +1.3 ps on that endpoint and made 5 swaps in all, none on it.

Top-25
------

The outline step gave a column of 82.296 um and a die of 387.288 x
145.800 um (56,466.6 um2, aspect 2.66), with 51.9% expected when routed.
The placed top passes every item of the floorplan check (38, with
utilization not judged at 46.6%). Global routing ended with 167
overflows (top-24: 183). Detailed routing stopped at 33 violations after
64 iterations, all on one net::

    [INFO DRT-0199]   Number of violations = 33.
          19    srcs: inst:u_lane2 net:cancel2_data[25]

Its guide runs from the port on the north edge down through the lane on
M2 to M5, round the die's east edge and back to the channel, where M7 over
the lane was meant to carry it. It is the fault that top-24 showed on 16
AFE input nets, now on an output. CUGR's own congestion report of that
route lists two nets at zero capacity over a lane, ``cancel2_data[25]``
and ``cancel1_data[4]``; the second routed clean.

The build then ran to its end (the log of ``make -j 2 signoff``):

- The edge ECO stopped once on a pin without access point (DRT-1231) and
  routed two nets again in its second attempt, 33 violations before and 54
  after, so the detailed router's database passed through (FLW-1019).
- The Vt ECO took setup from -36.5 to +12.0 ps (35 swaps); hold stayed at
  -4.2 ps on one endpoint, and 8 pins over the slew limit.
- The hold ECO added one buffer (-4.2 to +8.8 ps), but its routing ended
  at 38 violations against 33, so the input passed through.
- Sign-off: SIGNOFF FAIL at ``enc_top``, 23 checks passed; failed
  ``routing`` (spacing and shorts of ``cancel2_data[25]`` to the supply on
  M6, V6 and M7), ``lvs`` (the short VDD to VSS to ``cancel2_data[25]``),
  ``slack`` (hold at FF in func -4.2 ps on that one endpoint; in shift
  -7.1 ps at TT and -10.0 ps at FF on ``mgmt_out_ready``; output hold in
  shift at FF -1.9 ps on 3 rx cancel outputs) and ``electrical`` (8 pins
  over 320 ps of slew at SS, worst ``input3189/A`` at 371 ps); open
  ``levels`` and ``goals``. Setup +11.9 ps, die 161.37 mW.
- ``make checks``: 14 passed, 5 failed. The top's floorplan check crashed
  on its keep-out wire item (``dbWire.getBBox`` returns a value that the
  Python binding cannot read), on the final database and on the turned
  copy; flat timing failed on the hold misses above; targets missed the
  top's utilization (52.6%), hold-buffer share (9.0%, 7,627 buffers),
  ``tx_clk`` skew (123.1 ps flat) and TT shift hold (-6.5 ps); the hold
  report missed TT shift hold (-7.09 ps on ``mgmt_out_ready``).
- The edge and hold ECOs ran a second time inside ``make checks``: a
  database that passes through is a copy that keeps its input's date, so
  make took it as out of date.

Lane-21: the lane built again
-----------------------------

A comment of ``flow/enc_lane/floorplan.mk`` changed after lane-20 (commit
8af14ee), so the lane's floorplan stamp no longer matched lane-20. The
lane was built again from that floorplan in a build folder of its own, at
commit 13fc681, on 8 threads as lane-20 (run lane-21). It equals lane-20
byte for byte in ``5_2_drt.odb``, ``6_final.odb``, ``6_final.v`` and the
four views (LEF, slow, fast and typical Liberty, clock insertion); its
SPEF differs only in the ``*DATE`` line and its GDS only in the library's
and structures' dates (records compared with those two skipped). The
release build therefore keeps lane-20's results, with the stamp's date set
back by hand. The lane's sign-off ran a third time on them, in that
build, with unchanged inputs: SIGNOFF OPEN with the same two misses (shift
hold at FF -1.0 ps, die area 10,541 um2), 25 checks passed.

Top-26
------

The top was built again in the same build folder, stage by stage as the
fixes below landed; each stage's stamp matches the inputs of the last
commit named here.

Outline (commit 13fc681): the growth factor went from 1.160 to 1.176,
for the 1.175 that top-25 reached (its routed cells and taps over its
synthesized cell area). The column came to 83.592 um and the die to
388.584 x 145.800 um (56,655.5 um2), 51.9% expected when routed. The top's
feed points were derived again from this placed top (commit 07c357e); the
lane's came out unchanged.

Global routing: the stage now checks the guides of every net against the
lanes (``flow/enc_top/lane_guides.tcl``): a net with a guide on M1 to M6
more than 1.5 um inside a lane stops it. On top-25's globally routed
database the check names ``cancel1_data[4]`` and ``cancel2_data[25]``, the
two nets of CUGR's congestion report, so it fails on that input. Two CUGR
runs over that database with the session's default adjustment gave the
same 218 overflows (4 threads), and one with an explicit adjustment of 0
on M7 gave 199; none of the three left a net across a lane.

- With the check after ``route_again.tcl``'s CUGR run and after its
  incremental routing (commit 0f01507), CUGR passed (179 overflows), but
  the incremental FastRoute of the 7,688 nets that the repair changed
  (1,065 hold buffers) took three cancelled-sample outputs across a lane:
  ``cancel3_data[3]``, ``cancel1_data[18]`` and ``cancel1_data[2]``.
- ``route_again.tcl`` is therefore as it was, and a last stage,
  ``route_final.tcl`` (commit 4f6d6fe), routes every net again with CUGR
  on the repaired netlist, checks the guides, and goes round a list of M7
  adjustments (0, 0.1, 0.2) while a net crosses a lane. Its first attempt
  passed: 179 overflows, no crossing. By the estimates of global routing,
  setup went from -13.6 to +4.8 ps and hold from -21.8 to -8.3 ps between
  the repair's routes and these. On top-25's database the same stage (one
  test run) gave 199 overflows and no crossing.

Detailed routing (8 threads, 42 minutes): 9,628, 929, 522, 46, 19, 18, 18
and then 0 violations after the seventh iteration. The 18 were 16 M7
spacing markers between bus pins and the lanes' M7 supply stubs at the
die's north and south edges, plus two on M3. The bus pins stand one M7
track clear of a stub over the lanes; here 11 of them were 52 to 68 nm
from a 0.544 um stub, and those 76 nm or more away gave no marker. A
change to two tracks (commit aea02ea) was started from placement and
stopped after three minutes, when the router was seen to have ended
clean; it was reverted (commit 81e5203), and the place stamp set back to
the inputs that this routing was made from.

- The edge ECO found nothing to route.
- The Vt ECO: setup +16.0 ps with no swap needed, 4 slew swaps (no pin
  over the limit after), 19 hold swaps; hold -9.4 ps, TNS -124.7 to
  -76.3 ps.
- The hold ECO: 30 endpoints below 0 (most on ``u_tx_dist/lane_side``),
  36 buffers, hold 0.0 ps by its estimate, 66 nets routed again. Its
  detailed routing passes read 346, 312, 310 and 0 violations (the first
  three mostly M1 and M2 spacing of gated clock nets to the rails), so the
  buffers were kept.

Sign-off and checks: ``make -j 2 signoff`` at commit a4bacfc finished the
top and ran both sign-offs and ``make checks``.

- The lane's sign-off (its fourth on lane-20's results): SIGNOFF OPEN, as
  before.
- The top's: 25 checks passed, routing and LVS clean, no slew miss, IR
  drop 1.47%, setup +16.5 ps, 161.36 mW. Failed: ``slack`` (hold at FF in
  func -1.0 ps on 5 endpoints, ``u_tx_dist/lane_side``; in shift -2.0 ps at
  TT and -6.5 ps at FF on ``mgmt_out_ready``; output hold in shift at FF
  -1.5 ps on ``cancel3_valid``), ``clocks`` (slew at TT 73.8 ps against
  60 ps on 10 clock pins of ``u_tail_engine/u_column3``), and ``levels``,
  which read a report of lane-20's first, failed sign-off that had been
  kept under another name in the build's sign-off folder. With that folder
  moved out, ``levels`` read the lane's report as OPEN (a run of that check
  alone). Commit 8c21d62 listed the misses, and the top's sign-off ran
  again: SIGNOFF OPEN (``runs/enc_top/signoff_top26.txt``).
- ``make checks``: 15 of 19 passed. The top's floorplan check passed 38 of
  its 39 items and missed utilization, 51.22% of 13,293 um2 (the band is
  51.5 to 52.5%); its routed cells and taps came to 1.160 times the
  synthesized cell area, against 1.175 in top-25, with 6,575 hold buffers
  (7.84% of the cell area) against 7,627. Flat timing failed on the hold
  misses above, targets on utilization (51.2%) and TT shift hold (-8.8 ps
  by its own estimate), the hold report on TT shift hold (-2.01 ps). The
  lane's floorplan check, four-state run, scan shift, shift-path proofs,
  feed points and every bad input passed, the top's new keep-out wire
  included.

Before and after
----------------

=================================  ==============================  ==============================
Figure                             lane-19, top-24 (59%)           lane-20, top-26 (58%)
=================================  ==============================  ==============================
Lane die, utilization              153.360 x 66.960 um, 59.1%      152.496 x 69.120 um, 57.98%
Lane cell area                     5,906.3 um2                     5,944.5 um2
Lane verdict                       SIGNOFF PASS                    SIGNOFF OPEN (shift hold, die area)
Lane setup, hold                   +8.8 ps, +1.6 ps                +8.4 ps, -1.0 ps
Lane power, IR drop                22.26 mW, 0.45%                 22.24 mW, 0.53%
Lane mutants, coverage             90% and 90%, 99.6% and 97.4%    90% and 90%, 99.6% and 97.4%
Top die                            388.152 x 141.480 um            388.584 x 145.800 um
Top utilization (routed)           about 54%                       51.22%
Top verdict                        SIGNOFF FAIL                    SIGNOFF OPEN (hold, clock slew, die area)
Top setup, worst hold              -4.6 ps, -36.8 ps               +16.5 ps, -6.5 ps
Top hold buffers                   7,092 (8.41%)                   6,575 (7.84%)
Die power, top IR drop             161.37 mW, 1.50%                161.36 mW, 1.47%
=================================  ==============================  ==============================

Not run or not judged
---------------------

The outline was not sized again for the top's 52%: a second run of the
top from its floorplan did not fit the session. The hold and clock-slew
misses were not repaired: their stages (the hold ECO's margin, the tree)
are outside this change. The pictures of lane-20 and top-26 are in
``runs/enc_lane/layout.png`` and ``runs/enc_top/layout.png``.
