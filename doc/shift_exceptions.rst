Shift-mode hold exceptions
==========================

In shift mode the top's clock muxes put ``scan_clk`` on both clock pins of
every lane, so the FIFO crossings between the tx and rx trees become paths
inside one clock. The two trees are not balanced against each other, and
the lane's shift SDC (``constraints/enc_lane.shift.sdc``) keeps the
functional bound of 937.5 ps on these paths but drops their hold check.
The project's rules ask for a proof of every false path inside one clock,
and ``scripts/check_shift_paths.tcl`` gives it on the stitched netlist of
either level. The top's shift SDC (``constraints/enc_top.shift.sdc``) has
no such exception, so at the top the check guards against one coming back
and traces the scan chains.

The argument
------------

A hold miss corrupts the value that a flop captures. In shift that does no
harm as long as the corrupted value never reaches a scan chain, because the
tester only ever sees what comes out of the chains. Two kinds of endpoint
satisfy this:

* a scan flop, whose SE is high in shift, so that it stores SI and ignores D
* a plain (non-scan) flop whose value, through logic and the later stages
  of its synchronizer, only ever reaches the D pins of such scan flops

.. list-table::
   :header-rows: 1

   * - Block
     - Exception, by endpoint pattern
     - Endpoints
     - Claim
   * - ``enc_lane``
     - ``*u_write_pointer_sync*sync_stage1*/D``
     - first stage of both write-pointer synchronizers
     - synchronizer
   * - ``enc_lane``
     - ``*u_fifo*read_data*/D``, from ``*u_fifo*stored_word*``
     - read registers of both FIFOs
     - scan capture
   * - ``enc_lane``
     - ``*u_return_aligned_sync*sync_stage1*/D``
     - first stage of the return FIFO's alignment synchronizer
     - synchronizer

The top has an empty list of claims.

What the check proves
---------------------

The check reads the database (``3_place.odb`` by default, ``6_final.odb``
once the lane is routed), the shift SDC and the chain report that stitching
writes. It reads the SDC in a separate Tcl interpreter and records every
clock, input delay and exception. A command that it does not know stops the
check, and the helper file that the SDC sources for port delays is not read.
The pin sets are then taken with the SDC's own ``get_pins`` and
``get_cells`` calls on the database, so they are exactly the sets that
OpenSTA applies the exceptions to. An empty set fails.

Every hold false path from input ports without an input delay is taken as
asynchronous and outside any clock. Every other false or multicycle path
needs a claim in the script, kept per block and keyed by the exact endpoint
pattern of the SDC. A claim whose pattern has no exception left in the SDC
fails as stale. A block whose list is empty may have no exception inside
its clock, and a block without a list fails.

For a scan capture claim, every endpoint must be the D pin of an SDFH cell
whose SE net is driven by the ``scan_en`` port through buffers only. An
inverter on that path fails. The Liberty ``next_state`` of each SDFH cell
that is met is read from the kit's slow sequential library and evaluated
with SE at 1. The state must follow SI and be the same for both values of D.

For a synchronizer claim, every endpoint must be the D pin of a plain
``DFF*`` cell named ``sync_stage1``. Its fanout is traced through logic and
through the plain flops under the same synchronizer instance. Synthesis
names the second stage after the output (``data_out``), so the stages are
told by instance path and not by the ``sync_stage`` name. The trace must end
only on D pins of scan flops that pass the scan capture test. An SI, SE or
clock pin, a latch, a clock gate, a macro, any other plain flop or an output
port fails it.

The chains are traced from every ``scan_in`` port through repeaters, SI pins
and lockup latches to their ``scan_out`` port. Each chain must end on the
port of its own index and hold as many flops as ``scan_chains.txt`` lists.
No stage flop that the synchronizer trace met may lie on a chain.

At the top, chains 0 to 15 run through the lanes, which are abstracts in the
top's database. The trace steps over a lane from its ``scan_in`` pin to the
``scan_out`` pin of the same index. Such a chain must reach its own
``scan_out`` port through one lane only and carry no flop or latch of the
top, because the top's chain report lists chains 16 to 19 only. The flops
inside the lanes are not counted there, and the run says so in a ``SKIP``
line. The lane's own run counts them against the lane's report, and the
scan shift simulation shifts through all twenty chains.

Running it
----------

``make check-shift-paths`` runs the check on the placed lane, and
``SHIFT_LANE_ODB`` selects another database. ``make check-shift-paths-top``
does the same for the placed top, with ``SHIFT_TOP_ODB``. Both are part of
``make checks`` with their bad inputs, and ``make ci`` runs the lane's.
``make check-shift-paths-bad`` runs the check on three bad lanes and passes
only if each fails for its own cause:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Expected failure
   * - stage 2 of ``u_return_aligned_sync`` drives the SI of
       ``u_tx_fifo.u_fifo.read_data[1]``
     - the alignment synchronizer's fanout reaches SI
   * - ``u_tx_fifo.u_fifo.read_data[0]`` swapped to ``DFFHQNx1``
     - a read register is not a scan flop
   * - a missing chain report
     - the input is missing

``make check-shift-paths-top-bad`` does the same with five bad inputs to
the top:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Expected failure
   * - flop 100 of chain 17 moved behind flop 100 of chain 18
     - chains 17 and 18 reach their ports with one flop fewer and one more
       than the chain report lists
   * - ``scan_out[0]`` and ``scan_out[1]`` of ``u_lane1`` swap their nets
     - the chain through ``u_lane1/scan_in[0]`` reaches another chain's
       ``scan_out`` port
   * - the withdrawn hold cut on the functional inputs, appended to a copy of
       the shift SDC (``tests/shift/enc_top.withdrawn.sdc``)
     - an exception inside ``scan_clk`` that no claim covers
   * - a database whose only block, ``enc_spare``, has no list of claims
     - no claims are written for the block
   * - a missing chain report
     - the input is missing

Every damaged database is written by ``tests/shift/damage.tcl``.

Result on the lane
------------------

``make check-shift-paths`` on the placed lane (``3_place.odb``, four chains
of 882 flops and one lockup latch each) passed every item:

.. list-table::
   :header-rows: 1

   * - Exception
     - Endpoints
     - Found
   * - write-pointer synchronizers
     - 6
     - 6 first and 6 second stages, all ``DFFHQNx1``, on no chain, driving
       the D pins of 8 scan flops
   * - read registers
     - 109
     - all ``SDFHx1`` with SE on ``scan_en``
   * - alignment synchronizer
     - 1
     - one first and one second stage, driving the D pin of one scan flop

Every SDFH cell that the check met was ``SDFHx1_ASAP7_75t_L``, whose
``next_state`` is ``(!D * !SE) + (!D * !SI) + (SE * !SI)``. With SE at 1
that reduces to ``!SI``. In that database ``scan_en`` reaches the SE pins
through a buffer tree that placement repair built, so the trace through
buffers was exercised.

The placed and routed databases of lane-10 (``3_place.odb`` and
``6_final.odb``) give the same items and figures. The script printed the
same lines on both before and after the top's claim was withdrawn, byte for
byte. The three bad lane inputs, on lane-10's routed lane, failed for
their own causes.

Result on the top
-----------------

In shift the tester drives ``tx_ref_data``, ``mgmt_in_data``,
``mgmt_in_valid`` and ``mgmt_out_ready`` on ``scan_clk`` with a minimum
input delay of 0 from the mean clock arrival at the port registers. Every
flop that these 82 ports reach is a scan flop whose SE is held at 1 through
``scan_en``, so a hold miss there never reaches a chain. OpenSTA still
checks hold at D, because the kit's SDFH Liberty has one hold arc on D
without a condition beside those under ``!SE``. Top-14's sign-off run read
hold misses on 73 such paths at FF (worst -7.7 ps, ``tx_ref_data[29]`` to
``u_port_regs/tx_word[29]``) and on 2 at TT (-0.2 ps).

The shift SDC first cut hold from these ports to every D pin, and this
check proved the cut on top-14: the 82 ports reached 123 D pins, all
``SDFHx1_ASAP7_75t_L`` with SE on ``scan_en``, and nothing else. The cut
has been withdrawn all the same, because the sign-off's constrained check
keeps the hold check of every port that is timed against a clock, and these
ports carry input delays on ``scan_clk``. No proof changes that, so we
repair the paths instead. The hold repair in shift mode after clock tree
synthesis (``flow/enc_top/shift_hold.tcl``) now takes ``tx_ref_data``,
``mgmt_in_data`` and ``mgmt_in_valid`` along with the outputs and
``scan_in``. It leaves ``mgmt_out_ready`` out, because that input's
functional setup path through the management queue is the top's most
critical, so any shift hold miss on it stays open for sign-off to report.

With the cut gone, the top has no claims. Its shift SDC keeps one
exception, the hold cut on the reset inputs, which have no input delay
and so lie outside any clock. Any false or multicycle path inside
``scan_clk`` that comes back into the SDC fails for want of a claim, as the
third bad input shows.

``make check-shift-paths-top`` on top-14's routed top (``6_final.odb``),
with the current shift SDC, passed every item, and its placed top
(``3_place.odb``) gave the same lines apart from the file name:

.. list-table::
   :header-rows: 1

   * - Item
     - Found
   * - SDC
     - one clock, ``scan_clk``
   * - chains 16 to 19
     - 1,439, 1,439, 1,439 and 1,440 flops, as the chain report lists
   * - chains 0 to 15
     - one lane pin each, from ``u_lane0`` to ``u_lane3``, and no flop of
       the top (flops inside the lanes skipped)
   * - reset inputs
     - 6 ports without input delay, outside any clock

The script of commit 11bc3fb, on the same top and SDC, failed on the stale
``*/D`` claim and on nothing else. The five bad inputs, made from top-14's
routed top and from its placed top, failed for their own causes. Top-14
was built before the repair above, which does not matter here, because
none of the top's items reads timing.

What it does not prove
----------------------

The proof covers shift cycles only. The capture cycle, with ``scan_en`` low
and ``scan_clk`` on both trees, is in neither the functional nor the shift
mode, so the three crossings have no hold analysis there. In capture the
read register takes the word that the read pointer selects, and a scan load
can leave the read and write pointers equal, so that the word changes at
the capture edge itself. Test patterns must treat those captures as unknown.

The synchronizer stages capture a possibly corrupted value in every shift
cycle. Nothing of it leaves through a chain, but the value that the second
stage holds at the capture edge is unknown, and so is whatever the read
pointer and the alignment flags capture from it. Test patterns must treat
both stages as unknown rather than simulate them through the shift.

At the top, the shift mode now times hold at D of the port registers
through the arc without a condition. The capture cycle on ``scan_clk``,
where the arcs under ``!SE`` apply, is timed in no mode, as in the lane.

The check relies on the kit's cell names (``SDFH*``, ``DFF*``, ``DLL*`` and
``DHL*``, ``BUF*`` and ``HB*``) and on the ``scan_en`` port name. It proves
the netlist against the SDC's claims and does not time anything. At the top
it takes a lane's ``scan_in`` pin to lead to the ``scan_out`` pin of the
same index, which the lane's own run shows, and it does not check which
lane each of chains 0 to 15 passes, only that the chain ends on its own
port.
The top and lane of the current rebuild have not been checked.
