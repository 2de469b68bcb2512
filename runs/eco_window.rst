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
