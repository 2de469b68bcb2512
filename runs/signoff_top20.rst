Both levels signed off: lane-15 and top-20
==========================================

Top-19 (``closure_top18.rst``) routed with no detailed-routing violation,
and its second sign-off run failed only on the pending row ``enc_top:drc``,
which it no longer needed. This record gives what flat timing then found
on top-19, the fix, and the ``make -j 2 signoff`` from an empty build that
gave lane-15 and top-20, both SIGNOFF PASS.

Flat timing on top-19
---------------------

``make check-flat`` on top-19 with lane-14 (both levels' SPEF) met hold in
every mode and corner, the register-file input that top-17 missed by
4.1 ps among them, and missed functional setup at SS by 0.3 ps on one
path:

::

   func   SS      setup  die         -0.3  u_lane3/u_return_fifo.u_fifo.g_word[4].stored_word[28]$_DFF_P_/QN -> scan_out[14]
   flat_timing: setup_slow_func_ps -0.3 ps
   flat_timing: FAIL

The same output met setup by 7.8 ps in top-19's sign-off run, which times
the lanes by their timing views. The path leaves a lane's last scan flop
through the lane's output buffer and, in the top, through six buffers that
the shift-mode hold repair put on ``scan_out[14]`` (five ``hold*``
BUFx2 RVT cells and the port buffer); in shift the output holds 72.6 ps at
FF on the views. The lanes' sixteen scan outputs were the top's worst
setup paths at SS (7.6 to 23.8 ps on the views), so the difference of
8.1 ps between the lanes' views and flat timing on such a path took it
below zero.

Cause and fix
-------------

The Vt ECO on the extracted routes held setup to a margin of 2 ps, set for
the difference between extractors alone. It is now 12 ps
(``TOP_ECO_SETUP_MARGIN``, commit f48a322), above the 8.1 ps between the
views and flat timing that top-19 showed. A trial of the ECO with that
margin on top-19's routed database stopped with STA-2200: the ECO looked
each endpoint up as a cell pin, and these paths end at output ports. It
now looks an endpoint up as a pin or else as a port (``eco.tcl``, commit
417af85). The second trial swapped three cells one flavour faster and
took the ECO's setup from 7.1 to 14.3 ps, with hold unchanged at 1.1 ps.
The swaps change no pin and no route. The margin also applies to the hold
ECO's keep test, which had nothing to do in top-19.

The run
-------

``make -j 2 signoff`` started at 19:33 from an empty ``build/`` at commit
12434cc and built the lane (lane-15) through its routed database and
views. The flat-timing result above came while it ran, before the top's
synthesis. The run was stopped at 20:42, commit f48a322 was made, and
``make -j 2 signoff`` was started again on the same build: make reuses a
stage by the content of its inputs, so it wrote the lane's views again
and built the top from synthesis on. The ECO fix (commit 417af85) landed
at 21:08, while the top was in detailed routing, and the top's ECO
stage read it at 21:37. Make's stamp for that stage held the older
content of ``eco.tcl``, so the next ``make`` ran the top's ECO stage
again (below). The lane's flow does not read ``eco.tcl``.

Lane-15 repeats lane-12: every figure of its sign-off run equals lane-12's
in ``runs/signoff.csv``, which ``--record`` left unchanged for the lane.
Top-20 repeats top-19 up to the ECO: the same overflows (146 at the first
global route), the same shift-repair figures (-47.8 to +20.1 ps on the
scan ports), and the same detailed-routing passes (7,941, 902, 614, 56,
20, 20, 3, ... 0) in 31 minutes at 8 threads. The edge ECO had nothing to
do. The Vt ECO made the trial's three swaps (setup 7.1 to 14.3 ps, hold
1.1 ps), and the hold ECO found no miss and passed its input through.

Times: lane-15's flow 19:33 to 20:37 and its views; the top from 20:43 to
its GDS at 21:41; the top's sign-off from 21:41 to 22:01; the lane's
sign-off beside the top's flow.

Sign-off
--------

``signoff run signoff/enc_lane.toml -j 4 --record``: SIGNOFF PASS, 27
checks passed. ``signoff run signoff/enc_top.toml -j 8 --record``: SIGNOFF
PASS, 29 checks passed, with only the own flat-timing row left in
``signoff/pending``, which names no check of the command. The lines are in
``enc_lane/signoff.txt`` and ``enc_top/signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top-17
     - Top-20
   * - built by
     - ``make -j 2 signoff`` from an empty build, bc30cd2
     - ``make -j 2 signoff`` from an empty build, 12434cc for the lane,
       f48a322 and 417af85 for the top (above)
   * - top's own cells, routed
     - 46,275, 6,209.2 um2, SLVT 0.6 %
     - 46,651, 6,238.6 um2, SLVT 0.5 %
   * - global-route overflow, first and second
     - 171, 177
     - 146, 143
   * - detailed-route violations, first pass and last
     - 7,568, 1
     - 7,941, 0
   * - routing, DRC, LVS at sign-off
     - 4 markers, 2 M6 bends, 1 short
     - clean (DRC on the deck's 120 of 600 windows)
   * - setup, worst mode and corner
     - +15.3 ps
     - +13.3 ps (func SS, ``mgmt_in_valid`` into the request word)
   * - hold in func, FF
     - -4.1 ps, one register-file input
     - +3.1 ps, the same input
   * - hold in shift, FF
     - -4.1 ps
     - +1.9 ps (``mgmt_out_ready`` into the response queue); outputs +9.0 ps
   * - hold at TT, func and shift
     - +15.5 ps, +11.7 ps
     - +17.0 ps, +10.3 ps
   * - slew over 320 ps
     - 6 pins at SS, worst 429 ps
     - none; worst 309.8 ps at SS
   * - hold buffers (final clock report)
     - 5.5 % of cell area
     - 5.9 %
   * - IR drop, VDD / VSS (limit 1.8 %)
     - 1.44 / 1.33 %
     - 1.44 / 1.33 %
   * - power on the workload
     - 164.6 mW
     - 164.5 mW
   * - tx boundary registers against the lanes' mean at SS
     - -51.7 ps
     - -38.3 ps

The lanes' scan outputs met functional setup at SS by 106 to 160 ps in
top-15 (``clean_signoff.rst``); in top-19 they were the top's worst
outputs, and in top-20 the worst of them meets it by 14.8 ps
(``scan_out[12]``). Why the shift repair put more delay on them since
top-15 was not traced.

Flat timing on top-20 (``make check-flat`` on the build, before
``make checks`` ran it again) passes: worst setup +5.2 ps at SS (inside
``u_lane0``, the lane's own worst path), worst hold +2.2 ps in func and
+1.9 ps in shift at FF (``enc_top/flat_timing.txt``).

Make again at the last commit
-----------------------------

After the checks, ``make top-final`` ran on the same build at commit
417af85. Make found only the ECO stage's stamp changed (``eco.tcl``), and
ran the ECO, the hold ECO, the final stage and the GDS again. The routed
and final databases and the final netlist came out byte for byte equal to
top-20's (SHA-1 of ``5_2_route.odb``, ``6_final.odb``, ``6_final.v``);
the SPEF differs only in its ``*DATE`` line, and the GDS only in the date
fields of its library and structure headers (one BGNLIB and 272 BGNSTR
records, compared record by record). The build's stamps now match the
commit, and the sign-off runs above hold for it.

Checks
------

``make checks`` in the same run passed all 16 steps (``checks: 16 passed,
0 failed``): the four-state runs, the scan shift through all 20 chains,
the targets at both levels (``targets.txt``: 7 and 17 met), flat timing in
both modes, both shift proofs, the feed points, the hold report and every
bad-input run. ``make signoff`` ended without an error.
