Shift-mode hold exceptions
==========================

In shift mode the top's clock muxes put ``scan_clk`` on both clock pins of
every lane, so the FIFO crossings between the tx and rx trees become paths
inside one clock. The two trees are not balanced against each other, and
the lane's shift SDC (``constraints/enc_lane.shift.sdc``) keeps the
functional bound of 937.5 ps on these paths but drops their hold check. The
top's shift SDC (``constraints/enc_top.shift.sdc``) drops the hold check on
the paths from its functional input ports. The project's rules ask for a
proof of every false path inside one clock, and
``scripts/check_shift_paths.tcl`` gives it on the stitched netlist of either
level.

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
   * - ``enc_top``
     - ``*/D``, from the functional input ports
     - every flop that these ports reach
     - scan capture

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
fails as stale, and a block without a list of claims fails.

For a scan capture claim, every endpoint must be the D pin of an SDFH cell
whose SE net is driven by the ``scan_en`` port through buffers only. An
inverter on that path fails. The Liberty ``next_state`` of each SDFH cell
that is met is read from the kit's slow sequential library and evaluated
with SE at 1. The state must follow SI and be the same for both values of D.

When a scan capture exception starts at input ports (``-from`` with
``get_ports`` only), the endpoints are found from the ports instead. The
fanout of each port is traced through buffers, inverters and gates and
stops at flops, latches, clock gates, blocks and ports. Every D pin of a
flop or latch that is met must pass the scan capture test, so a plain flop
or a latch fails it. Any other pin that is met fails as well: an SI or SE
pin, a clock pin, a clock gate's enable, a pin of a register file or a lane,
and an output port. The pins of ``-to`` that the ports do not reach are not
judged, because the exception covers no path to them.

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
``make checks`` and ``make ci``, with their bad inputs.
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

``make check-shift-paths-top-bad`` does the same with three bad tops:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Expected failure
   * - ``u_port_regs/tx_word[0]`` swapped to ``DFFHQNx1``
     - a flop that ``tx_ref_data[0]`` reaches is not a scan flop
   * - SE of ``u_port_regs/request_word[0]`` moved to a tie cell of its own
     - its SE hangs on a net that ``scan_en`` does not drive
   * - SI of ``u_port_regs/tx_word[2]`` on the net of ``mgmt_in_valid``
     - ``mgmt_in_valid`` reaches an SI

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
``6_final.odb``) give the same items and figures, and the script before the
top's claim was added printed the same lines on both. The three bad
lane inputs, two of them made from lane-10's routed lane, failed for their
own causes.

The top's functional inputs
---------------------------

In shift the tester drives ``tx_ref_data``, ``mgmt_in_data``,
``mgmt_in_valid`` and ``mgmt_out_ready`` on ``scan_clk`` with a minimum input
delay of 0 from the mean clock arrival at the port registers. Every flop
that these ports reach is a scan flop whose SE is held at 1 through
``scan_en``, so it stores SI and ignores D. OpenSTA still checks hold at D,
because the kit's SDFH Liberty has one hold arc on D without a condition
beside those under ``!SE``. Top-14's sign-off run read hold misses on 73
such paths at FF (worst -7.7 ps, ``tx_ref_data[29]`` to
``u_port_regs/tx_word[29]``) and on 2 at TT (-0.2 ps). The shift SDC
therefore makes every D pin a hold false path from these ports, and the scan
capture claim of the top proves it by the port trace above.

``*/D`` matches 6,120 pins in top-14: the D pins of 5,757 scan flops, of the
30 plain flops of the reset synchronizers and of the four lockup latches,
and the D inputs of 329 four- and five-input gates. Only the pins that the
ports reach are judged.

``make check-shift-paths-top`` on top-14's routed top (``6_final.odb``)
passed every item, and its placed top (``3_place.odb``) gave the same
figures:

.. list-table::
   :header-rows: 1

   * - Item
     - Found
   * - chains 16 to 19
     - 1,439, 1,439, 1,439 and 1,440 flops, as the chain report lists
   * - chains 0 to 15
     - one lane pin each, from ``u_lane0`` to ``u_lane3``, and no flop of
       the top (flops inside the lanes skipped)
   * - functional inputs
     - 82 ports reach 123 D pins, all ``SDFHx1_ASAP7_75t_L`` with SE on
       ``scan_en``, and no other pin
   * - reset inputs
     - 6 ports without input delay, outside any clock

The 123 endpoints are the 48 ``tx_word`` registers, the 32 ``request_word``
and 32 ``mgmt_out_data`` registers, ``request_valid``, ``mgmt_in_ready``,
``mgmt_out_valid`` and 8 flops of the response queue in ``u_mgmt``.
OpenSTA's ``get_fanout -endpoints_only`` from the same ports, on top-14's
routed netlist, found the same 123 pins, and every endpoint of the
75 misses above is among them. Top-14 was built before the exception was
written, which does not matter here, because the proof reads the netlist
only. The three bad tops, made from top-14's routed top, failed for their
own causes. A further bad top, not kept as a target, drove an output port,
a clock gate's enable, a register file's data pin and a lockup latch from
``tx_ref_data[5]``, and each of the four was reported.

What it does not prove
----------------------

The proof covers shift cycles only. The capture cycle, with ``scan_en`` low
and ``scan_clk`` on both trees, is in neither the functional nor the shift
mode, so the three crossings have no hold analysis there. In capture the
read register takes the word that the read pointer selects, and a scan load
can leave the read and write pointers equal, so that the word changes at
the capture edge itself. Test patterns must treat those captures as unknown.

The same holds at the top. The exception is sound only while ``scan_en`` is
high. In the capture cycle the port registers take D, so the functional
inputs must stay steady from the last shift edge through the capture edge,
as the usual test protocol has it. The hold of these ports in a capture
cycle on ``scan_clk`` is checked in no mode.

The synchronizer stages capture a possibly corrupted value in every shift
cycle. Nothing of it leaves through a chain, but the value that the second
stage holds at the capture edge is unknown, and so is whatever the read
pointer and the alignment flags capture from it. Test patterns must treat
both stages as unknown rather than simulate them through the shift.

The check relies on the kit's cell names (``SDFH*``, ``DFF*``, ``DLL*`` and
``DHL*``, ``BUF*`` and ``HB*``) and on the ``scan_en`` port name. It proves
the netlist against the SDC's claims and does not time anything. At the top
it sees the lanes as abstracts, so a functional input that reached a lane
pin would fail the claim rather than be followed into the lane. It does not
check which lane pin each of chains 0 to 15 passes.
The top of the current rebuild has not been checked.
