Power trials on the reference lane
==================================

Each trial changes one flow setting of lane-16, the reference lane of
release 1.3, and runs from that run's floorplan or placement to global
routing in a build folder of its own, with the rest of lane-16's settings
and four threads. They judge a measure of the plan (Release 1.3: power)
before any full run. Power is the workload breakdown of
``scripts/power_breakdown.py`` on the trial's ``5_1_grt.odb``, with
parasitics estimated from the global routes. lane-16 gave 23.523 mW on its
own ``5_1_grt.odb`` in the same way, and 22.81 mW once routed and
extracted (sign-off: 22.80 mW).

pt-1: placement without the timing-driven placer's buffers
----------------------------------------------------------

lane-16 keeps the buffers that the timing-driven global placer inserts
(``keep resizer changes at: 1`` in its log). They are 4,900 cells named
``place*``, which draw 3.1 mW, 13.6% of the lane. The trial set
``GPL_KEEP_OVERFLOW=0``, so that the placer's repair only steers the
placement and the placement stage's own repair does the buffering on the
legal placement. It ran from lane-16's floorplan.

The placement stage then inserted 1,957 buffers in 483 nets, but timing
was far off. After the tree's setup repair::

    1780* | ... | -147.016 | -38427.9 | -67958.2 | 1259 | u_short_lms.gradient[246]

and global routing's repair stood at -119.0 ps after 100 of its
iterations, against +6.2 ps for lane-16 at the end of that stage. The run
was stopped there. The kept buffers carry the placement's timing, so this
measure was dropped from the plan.

pt-2: LVT clock buffers
-----------------------

lane-16 builds both trees of BUFx12 and BUFx16f SLVT. The trial gave the
tree builder ``CTS_BUF_LIST`` = BUFx4, BUFx6f, BUFx8 and BUFx12 LVT and
ran from lane-16's placement. The builder took BUFx8 for root and sinks.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - lane-16
     - pt-2
   * - Setup WNS
     - +6.2 ps
     - -2.5 ps
   * - Hold WNS
     - +5.4 ps
     - +6.0 ps
   * - Cell area
     - 5,967.5 um2
     - 5,968.8 um2
   * - Clock buffers and inverters
     - 4.160 mW
     - 3.999 mW
   * - rx tree, tx tree
     - 3.786 mW, 0.374 mW
     - 3.785 mW, 0.214 mW
   * - Total
     - 23.523 mW
     - 23.374 mW

The rx tree hardly changed. The builder sizes its sink clusters by the
buffer's maximum load, so with BUFx8 it made 467 leaf buffers of 7.9 loads
on average, against lane-16's routed 208 BUFx16f of 16.4, and added 96
BUFx4 and 104 inverters that drive nothing (its dummy loads). What a
smaller buffer saves went into more leaves, so the next trial sets the
leaf clusters.

pt-3: leaf clusters, LVT buffers, no dummy loads
------------------------------------------------

The trial gave the tree builder its arguments in full (``CTS_ARGS``):
clusters of up to 30 sinks within 40 um, BUFx4 to BUFx12 LVT and
``-dont_use_dummy_load``. It ran from lane-16's placement.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - lane-16
     - pt-3
   * - Setup WNS, hold WNS
     - +6.2 ps, +5.4 ps
     - +6.1 ps, +6.0 ps
   * - Cell area
     - 5,967.5 um2
     - 5,891.5 um2
   * - Clock buffers and inverters
     - 4.160 mW
     - 1.964 mW
   * - rx tree, tx tree
     - 3.786 mW, 0.374 mW
     - 1.778 mW, 0.186 mW
   * - Total
     - 23.523 mW
     - 21.406 mW
   * - rx insertion at SS, min to max, and skew
     - 163.2 to 211.9 ps, 48.7 ps
     - 197.8 to 276.8 ps, 79.0 ps
   * - tx insertion at SS, min to max, and skew
     - 140.6 to 181.5 ps, 40.9 ps
     - 169.0 to 212.2 ps, 43.1 ps

The rx tree now has 148 BUFx8 of 21.6 loads, which draw 0.46 mW of
internal power where lane-16's BUFx16f SLVT drew 1.92 mW, and no dummy
load. The lane saves 2.1 mW, 9% of its power at this stage, with the same
slack and 76 um2 less area. The cost is in the tree's delay. The rx
insertion reaches 277 ps at SS, above the lane's 250 ps share of the
350 ps budget, and the rx skew of 79 ps leaves 1 ps of the 80 ps limit.
Insertion and skew are from ``report_clock_latency`` at SS on the
global-route estimates. So pt-3 is not taken as it stands, and pt-5 keeps
smaller clusters with stronger LVT buffers.

pt-4: the clock gates with pt-3's tree
--------------------------------------

The clock-gated RTL of release 1.3 (commits 57aaab1 and 699f105, nine
gates in the lane), synthesized and placed in a build of its own, then
pt-3's tree arguments. The gated lane synthesizes smaller (38,669 cells
and 5,171 um2 against 39,269 and 5,241 um2), so its outline is 155.95 x
66.96 um. At placement, with ideal clocks, the gates alone took the lane
from 18.600 to 18.190 mW, 0.465 mW of it in flop clock pins.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - lane-16
     - pt-4
   * - Setup WNS, hold WNS
     - +6.2 ps, +5.4 ps
     - +5.3 ps, +6.0 ps
   * - Cell area
     - 5,967.5 um2
     - 5,874.4 um2
   * - Clock buffers and inverters, clock gates
     - 4.160 mW, 0.014 mW
     - 1.884 mW, 0.017 mW
   * - Flop clock pins
     - 3.690 mW
     - 3.274 mW
   * - Total
     - 23.523 mW
     - 20.955 mW
   * - rx insertion at SS, min to max
     - 163.2 to 211.9 ps
     - 233.8 to 309.6 ps
   * - tx insertion at SS, min to max
     - 140.6 to 181.5 ps
     - 168.7 to 211.2 ps

The lane saves 2.57 mW at global route, 10.9%. lane-16 fell by 0.71 mW
from global route to its routed, extracted database, so about 20.2 mW is
to be expected once routed, still above the 19.36 mW bound. The gates
add their own delay to the rx tree, whose latest flop (``row_late[59]``)
is now 310 ps from the port at SS, 60 ps over the lane's share.

pt-5: smaller clusters, stronger LVT buffers
--------------------------------------------

From lane-16's placement, clusters of up to 20 sinks within 25 um,
BUFx8, BUFx12 and BUFx16f LVT, no dummy loads.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - lane-16
     - pt-3
     - pt-5
   * - Setup WNS, hold WNS
     - +6.2 ps, +5.4 ps
     - +6.1 ps, +6.0 ps
     - -11.5 ps, +6.0 ps
   * - Cell area
     - 5,967.5 um2
     - 5,891.5 um2
     - 5,968.4 um2
   * - Clock buffers and inverters
     - 4.160 mW
     - 1.964 mW
     - 3.210 mW
   * - Total
     - 23.523 mW
     - 21.406 mW
     - 22.598 mW
   * - rx insertion at SS, max, and skew
     - 211.9 ps, 48.7 ps
     - 276.8 ps, 79.0 ps
     - 238.0 ps, 56.4 ps
   * - tx insertion at SS, max, and skew
     - 181.5 ps, 40.9 ps
     - 212.2 ps, 43.1 ps
     - 201.2 ps, 46.1 ps

pt-5 keeps the rx insertion within the lane's 250 ps and saves 0.92 mW,
but global route's repair ended 11.5 ps short of setup. Neither setting
is taken yet: the tree that serves the plan lies between the two, and the
clock gates (pt-4) add their own delay on top of either.

pt-8 and pt-9: the gated lane with lane-16's tree, and its gates in SLVT
-----------------------------------------------------------------------

Both ran from the gated lane's placement (the build of pt-4, 58%
utilization) to global routing with lane-16's tree settings (BUFx12 and
BUFx16f SLVT, clusters chosen by the builder) and the route stage's new
20% slew margin, on four threads. pt-9 also gave the 25 clock gates of the
lane the master ICGx2_ASAP7_75t_SL in place of the RTL's ICGx1_ASAP7_75t_R
before the tree was built (a hook on the tree stage). Insertion is from
``report_clock_latency`` at SS on the tree stage's database with placement
parasitics; slack is global routing's repair at its end.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-16 (no new gates)
     - pt-8
     - pt-9
   * - rx insertion at SS, min to max
     - 163.2 to 211.9 ps (global route)
     - 181.2 to 233.8 ps
     - 165.4 to 217.6 ps
   * - tx insertion at SS, min to max
     - 140.6 to 181.5 ps (global route)
     - 139.5 to 174.9 ps
     - 123.6 to 153.4 ps
   * - Setup WNS, hold WNS at global route
     - +6.2 ps, +5.4 ps
     - +7.9 ps, +6.0 ps
     - +7.9 ps, +6.0 ps

The tree builder hangs every gate on the domain's macro tree and then
balances the flops that no gate drives against the gated ones, so each
gate's delay is added to the whole domain: with the RVT x1 gates the rx
insertion rose by 22 ps over lane-16, with SLVT x2 gates by 6 ps. The
release 1.3 flow swaps the gates before the tree
(``flow/enc_lane/clock_gate_vt.tcl``). Power was not measured on these two
trials; lane-17 gives the routed figure below.

The top's own rx portion from the port to the lane's flops was 83 to
128 ps in release 1.1's flat timing (top-20 against lane-15), so a lane
rx insertion above about 222 ps would take the flat rx insertion over its
350 ps limit at rx_clk3. That, and not the lane's 250 ps share, is what
bounds the lane's tree.

pt-10: the top's tree with leaf clusters and no dummy loads
----------------------------------------------------------

From pt-7's placement of top-21 (release 1.2's RTL), the top's tree stage
with the tree builder's arguments in full: clusters of up to 30 sinks
within 40 um, BUFx6f, BUFx8 and BUFx12 LVT, no dummy loads; the top's own
hooks (register-file clock pins on leaves of their own, boundary
balance) and the shift-mode hold repair after it ran as in the flow. Power
is the breakdown on each tree stage's database (``4_cts.odb``), with
placement parasitics; the clock figures are the flow's own report at SS
(``flow/enc_top/cts_report.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure at the tree stage
     - pt-7 (stock tree: BUFx12 LVT)
     - pt-10
   * - Clock buffers and inverters
     - 5.902 mW
     - 3.153 mW
   * - Hold buffers
     - 0.963 mW (3,364 cells)
     - 0.812 mW (2,680 cells)
   * - The top's own total (register files' Liberty power included)
     - 57.829 mW
     - 54.989 mW
   * - Clock tree cells
     - 920
     - 247
   * - tx_clk: mean and latest arrival at the top's registers
     - 413.1 ps, 474.6 ps
     - 382.4 ps, 445.8 ps
   * - Lanes against their boundary registers (tx, rx0 to rx3)
     - +7.5, +4.2, +4.2, +4.5, +4.5 ps
     - +2.5, +1.2, +1.3, +1.7, +1.7 ps
   * - Setup WNS, hold WNS (placement parasitics)
     - -42.2 ps, +5.8 ps
     - -5.6 ps, +6.4 ps

The stock list gave the builder one buffer, BUFx12, and it hung about 400
inverters on the tx tree as dummy loads; with smaller leaves and no dummy
loads the tree has a quarter of the cells, draws 2.75 mW less, arrives
29 ps earlier and leaves less for setup and hold repair to do. The setting
is in ``flow/enc_top/cts.mk`` from commit 186083e, and top-23 below is the
first top routed with it.

pt-7 in detailed routing
------------------------

pt-7's top (global placement stopped at overflow 0.17, on top-21's
floorplan and release 1.2's RTL) went on to detailed routing on four
threads. Its violations fell to one in the stubborn-tiles iterations, and
the run was stopped at the 60th of them with that one violation left, as
its answer (the placement routes) was in. top-21 had stopped with 497
violations after 18 passes.

lane-17 and top-22: the first build of release 1.3's measures
--------------------------------------------------------------

``make -j 2 signoff`` on an empty build, started at commit d7158de
(utilization 59%, a 20% slew margin in the lane's route repair, the top's
global placement stopped at overflow 0.17) and stopped while the lane was
placed, so that the lane's tree took the SLVT clock gates of commit
e31fbb2; the placement finished under the first make and the second
resumed from the tree stage on the same build (the content stamps of
synthesis, floorplan and placement were unchanged).

lane-17 gave SIGNOFF FAIL on ``slack`` alone: 29 of its 30 items passed,
and hold in shift mode at FF missed by 1.6 ps on one endpoint (rx_por_n
through its input buffer into ``rx_por_run``). Every other check passed,
slew included, and the die-area goal is met.

.. list-table::
   :header-rows: 1

   * - Figure at sign-off
     - lane-16 (reference)
     - lane-17
   * - Workload power
     - 22.80 mW
     - 22.26 mW (breakdown: 22.278 mW)
   * - Die, utilization
     - 153.36 x 69.12 um (10,600 um2), 57.5%
     - 153.36 x 66.96 um (10,269 um2), 59.1%
   * - Cell area, placed cells
     - 5,930.6 um2, 42,946
     - 5,906.3 um2, 42,725
   * - Setup WNS (func, SS), hold WNS (func, FF)
     - +6.7 ps, +1.5 ps
     - +8.8 ps, +3.4 ps
   * - Hold WNS (shift, FF)
     - met
     - -1.6 ps
   * - IR drop
     - 0.45%
     - 0.45%

By the breakdown, the gates took the flops' clock pins from 3.691 to
3.234 mW; the recombination fell from 0.904 to 0.690 mW and the lane
registers from 0.191 to 0.045 mW. The clock tree's buffers (3.834 mW),
the FIR's and LMS's logic and the placer's buffers are as in lane-16.

The shift-mode miss is on a path that the flow repairs on the routes'
estimates with both corners loaded. The lane flow now has an ECO stage on
the routed database (``flow/lane.mk``, commit 4df308e): extraction, then
Vt swaps in shift mode at FF to 12 ps of hold and in functional mode at
both corners. On lane-17's routed database the shift pass swapped 15
cells, among them the path's input buffer ``input39`` from LVT to RVT,
and the functional pass found nothing to do (setup +8.8 ps, hold
+2.7 ps). Its own timer reads the path's hold at +3.4 ps where sign-off
reads -1.6 ps, so only a sign-off run tells whether it is enough.

top-22 ran on lane-17's views with the stock tree. After its second
global route it had 209 overflows, setup -66.4 ps and hold -4.4 ps by the
flow's estimate; the worst setup paths run from ``mgmt_out_ready`` into
the management read data (-38 ps) and from the rx port registers to
``cancel2_data`` through eight hold buffers (-33 ps). It was stopped in
the second pass of detailed routing, because lane-17's views were to
change with the ECO and the top's tree with pt-10.

lane-18: the lane with the ECO stage
------------------------------------

The same build resumed at commit 4df308e: the router's database of lane-17
was kept (its inputs unchanged, and the router's output moved to
``5_2_drt.odb`` by hand, as the new rule names it), and the ECO stage,
fill cells, final stage, GDS and views ran again. The shift pass swapped
15 cells and the functional pass none. ``signoff run`` gave SIGNOFF PASS at
``enc_lane``: 27 checks passed, and frozen, macros, antenna, rebuilt,
levels, faults and record had nothing to judge.

.. list-table::
   :header-rows: 1

   * - Figure at sign-off
     - release 1.2 (lane-eco-4)
     - lane-16 (reference)
     - lane-18
   * - Workload power
     - 22.78 mW
     - 22.80 mW
     - 22.26 mW
   * - Setup WNS
     - +5.1 ps
     - +6.7 ps
     - +8.8 ps (func, SS)
   * - Hold WNS
     - +1.1 ps
     - +1.5 ps
     - +1.6 ps (shift, FF); func at FF +3.4 ps
   * - Die, utilization
     - 10,269 um2
     - 10,600 um2, 57.5%
     - 10,269 um2, 59.1%
   * - Cell area
     - 5,853.2 um2
     - 5,930.6 um2
     - 5,906.3 um2
   * - IR drop, skew
     -
     - 0.45%
     - 0.45%, 66.5 ps
   * - Mutants (all, control), coverage (lines, branches)
     -
     -
     - 90%, 90%; 99.6%, 97.4%

lane-18 misses the lane's power bound (19.36 mW) by 2.9 mW; it is the
best routed lane of release 1.3 so far.

top-23: the top on lane-18 with pt-10's tree
--------------------------------------------

The same build went on to the top with lane-18's views: release 1.3's RTL
(34 clock gates), global placement stopped at overflow 0.17 and the tree
of pt-10. Its die is 388.152 x 141.480 um (54,915.7 um2). After its second
global route it had 184 overflows, setup -52.5 ps and hold -5.2 ps by the
flow's estimate. The worst setup paths, read with the routes' parasitics
at SS, are the lanes' scan outputs to the top's ``scan_out`` ports in
functional mode (-45.1 ps at ``scan_out[10]``, five ports under -6 ps),
each through about ten hold buffers that the shift-mode hold repair of the
scan ports put there, and ``mgmt_out_ready`` into the management read data
(-12.1 ps). top-22 had the same two classes at -33 to -38 ps. The top's Vt
and hold ECOs after detailed routing act on them.

Detailed routing ended with no violation. The Vt ECO on the extracted
routes (``eco.rpt``) took setup from -51.8 ps to +13.8 ps with 37 swaps,
left hold at -9.7 ps (TNS -28.8 ps, 7 endpoints below 0, register-file
inputs among them) after 2 hold swaps, and left 14 pins over the slew
limit after one slew swap. The hold ECO (``flow/enc_top/hold_eco.tcl``)
then stopped on its own check, FLW-1052: ``insert_buffer`` put no buffer
in front of ``u_tail_engine/u_column0/u_ram/u_macro/wdata_in[39]``, a
register-file input. The make ended there, so top-23 has no final
database, no sign-off and no ``make checks``. The cause of FLW-1052 was
not traced.

The cause, traced afterwards (trial ib, on the top's synthesized netlist
of CI's build at commit 8625607): the top is read with its hierarchy, and
``insert_buffer`` creates the buffer in the load's module. In front of
that pin it made ``u_tail_engine/u_column0/u_ram/hold_eco_01`` on net
``u_tail_engine/u_column0/u_ram/hold_eco_net_01``, so the script's match
of the driver's name against ``hold_eco_*`` failed although the buffer was
there; ``get_cells`` and ``remove_buffers`` take the hierarchical name and
removed it again. The script now matches the leaf name (commit 8625607).

Two more changes came with it, before the next build reached those
stages. The ECOs (``flow/common/eco.tcl`` and the hold ECO) read the
extracted SPEF once for each corner by ``-corner``, since one read with
several corners loaded left a stock final report's fast-corner hold 6 ps
off sign-off's. The hold ECO repairs slew first: where pins are still over
the limit after the Vt ECO, as top-23's 14 were, ``repair_design`` sizes up
or buffers their drivers, and those cells are legalised and their nets
routed again with the hold buffers'.

Trial he tried the hold ECO with that slew step on the routed lane of the
release build (``5_2_drt.odb`` and its SPEF, 4 threads), with a test SDC
that lowers the slew limit to 255 ps and adds 4 ps of hold uncertainty so
that both repairs have work: 47 pins over the limit went to none with 3
buffers on 2 nets, 4 hold endpoints (worst -1.1 ps) went to 0.0 ps with 4
buffers, 13 nets were routed again, and detailed routing ended with 0
violations, as on its input (30 minutes). The test SDC is not the lane's:
the trial checks the stage's mechanics, not the lane's timing.

lane-19 and top-24: the release build
-------------------------------------

``make -j 2 signoff`` started at 19:28 at commit 8625607 from a clean
checkout on an empty build folder (a new machine). Commit 7ccac44 (the
hold ECO's slew step) landed before the make reached the top's hold ECO,
so that stage ran 7ccac44's script; every other stage ran on 8625607's
files. The stamps were taken at the start, so the top's hold stamp holds
8625607's script and a later ``make`` redoes the top from its hold ECO.
It is therefore not the one clean run that a release needs.

lane-19 repeats lane-18 to the figure (the same RTL, settings and
threads): **SIGNOFF PASS at enc_lane**, 27 checks, 22.263 mW, setup
+8.75 ps (func, SS), hold +1.6 ps (shift, FF), +3.4 ps (func, FF), die
10,269 um2 at 59.1%, IR drop 0.45%, mutants 90% and 90% in control,
coverage 99.6% of lines and 97.4% of branches
(``runs/enc_lane/signoff.txt``). The power breakdown of its routed
database is in ``runs/power_breakdown.rst``.

top-24 repeats top-23 up to its Vt ECO: after the second global route 183
overflows, setup -52.5 ps, hold -5.2 ps; detailed routing to 0
violations; the Vt ECO took setup to +13.8 ps with 37 swaps and left hold
at -8.6 ps on 5 endpoints (-9.7 ps on 7 in top-23, whose ECO read the
SPEF once for both corners) and 14 pins over the slew limit. The hold ECO
then ran through: the design repair found the 14 pins but changed no cell,
7 hold buffers took the flow's hold to +1.4 ps, 12 nets were routed again
and detailed routing ended with 0 violations after three passes (301,
284, 0). The final database, GDS and views were written.

Sign-off: **SIGNOFF FAIL at enc_top** on slack and electrical alone, 27
checks passed (``runs/enc_top/signoff_top24.txt``)::

    FAIL  electrical   7 of 13 items passed, 99 s
            fail slew/func/SS: 14 pins over; worst input3247/A 0.4728 ns (at most 0.32), wire11200/A 0.4428 ns (at most 0.32)
    FAIL  slack        31 of 36 items passed, 100 s
            fail setup/func/SS: -0.004643 ns (at least 0), mgmt_in_valid to u_port_regs/request_word[27]$_DFFE_PP_/D; 4 of 12267 endpoints miss, by 0.009834 ns in all
            fail output_hold/shift/FF: -0.036762 ns (at least 0), u_port_regs/u_rx3/cancel_data[28]$_DFF_P_/QN to cancel3_data[28]; 72 of 202 endpoints miss, by 1.921 ns in all
            fail hold/shift/FF: -0.007558 ns (at least 0), mgmt_out_ready to u_mgmt/u_queue/hold[1]$_DFF_P_/D; 7 of 12257 endpoints miss, by 0.01576 ns in all

The die draws 161.37 mW on the workload by sign-off's power check
(release 1.2: 167.34 mW, -3.6%), so the top's own power is 161.37 - 4 x
22.26 - 18 = 54.32 mW (release 1.2: 58.2 mW); die 388.152 x 141.480 um,
IR drop 1.50%, mutants 90% and 90%, coverage 99.5% and 98.5%.

What the misses come from, as read on top-24's databases (trials sl and
ref, probes of their own, not sign-off):

- Slew: the 14 pins lie on 10 AFE input nets, from their pins on the
  south edge under a lane to their port buffers in the channel north of
  it. 16 of the 124 AFE input nets have no M7 guide over the lane: the
  global router took them down at the pin and around the lane's edge on
  M2 to M6 (33 to 44 fF of wire against about 10 fF for a net that goes
  straight up on M7), and a port has no cell that an ECO could size. The
  detours are not explained by the M7 power straps (a detoured pin lies
  0.07 to 2.9 um from the nearest strap). Routing those nets again with
  FastRoute's incremental mode did not reroute them: it follows netlist
  edits, and neither a destroyed wire, ``grt::add_net_to_route`` nor
  reconnecting the load marked them. The fix belongs before global
  routing: the crossings drawn on M7 as fixed wires, or capacity kept for
  them.
- Setup at SS: the flow's ECOs read the SDC before the extracted SPEF, so
  the SDC's port budgets picked their reference register from arrivals
  without the routes' parasitics. On top-24's final database the tx
  reference was ``u_tail_engine/merge_carry_q[17]`` read before the SPEF
  (setup +14.1 ps) and ``u_tail_engine/u_column5/accumulator_q[38]``
  read after it (-3.4 ps; sign-off -4.6 ps with one corner loaded).
- Hold in shift: sign-off's shift reference is a flop behind one of the
  tail engine's new clock gates (``g_pair_taps[1].sum[19]``, clocked at
  376.6 ps at FF), and the rx port registers are clocked at 205 ps, so
  the cancel outputs that they drive need hold delay that only the tree
  stage's shift repair gives them on placement estimates; no shift-mode
  repair runs after the second global route but on the scan ports, and
  the routed ECOs time the functional mode alone. ``mgmt_out_ready`` is
  left out of the shift repairs on purpose (its functional setup path is
  the top's tightest) and now misses by 7.6 ps.

Trial eco then ran the Vt and hold ECOs on top-24's routed database with
the SPEF read before the SDC and again after it (the SDC's ``set_load`` is
timed wrongly until the SPEF is read once more): the Vt ECO saw setup at
-52.4 ps (TNS -393.6 ps against -178.6 ps) and took it to +12.2 ps with 70
swaps; the hold ECO added 7 buffers for +1.4 ps. A probe of its routed
database (extracted in the session, the SPEF read before and after the
functional SDC, the slow corner alone, as sign-off loads it) read setup
+10.2 ps and hold +15.1 ps at SS. It is a probe, not sign-off, and the
shift-mode misses and the slew pins stay as in top-24.

The build's ``make checks`` (after both sign-offs, in the same ``make -j 2
signoff``) passed 13 of 16 steps and failed three, all on the top:

- flat timing: setup -4.6 ps (func, SS), hold -14.5 ps (shift, TT) and
  -37.8 ps (shift, FF) on ``cancel3_data[28]``, as sign-off found;
- targets and the hold report: the top's hold buffers are 7,092 cells,
  517.0 of 6,148.6 um2 (8.41%, against the limit of 8%; release 1.2:
  5,042 cells, 5.89%), and hold at TT in shift misses by 12.9 ps (hold
  report) and 15.7 ps (targets). The lane meets every target (485 hold
  buffers, 0.60%; hold at TT +10.8 ps in both modes).

The top's extra hold buffers come with pt-10's tree: the tx tree ends
earlier and the trees of the rx port registers stay where they were, so
the paths between them and the port budgets that count from the tx
flops need more delay. The hold-buffer share is a target that release 1.2
met and top-24 misses.
