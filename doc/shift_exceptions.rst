Shift-mode hold exceptions of the lane
======================================

In shift mode the top's clock muxes put ``scan_clk`` on both clock pins of
every lane, so the FIFO crossings between the tx and rx trees become paths
inside one clock. The two trees are not balanced against each other, and
the lane's shift SDC (``constraints/enc_lane.shift.sdc``) keeps the
functional bound of 937.5 ps on these paths but drops their hold check. The
project's rules ask for a proof of every false path inside one clock, and
``scripts/check_shift_paths.tcl`` gives it on the stitched netlist.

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

   * - Exception, by endpoint pattern
     - Endpoints
     - Claim
   * - ``*u_write_pointer_sync*sync_stage1*/D``
     - first stage of both write-pointer synchronizers
     - synchronizer
   * - ``*u_fifo*read_data*/D``, from ``*u_fifo*stored_word*``
     - read registers of both FIFOs
     - scan capture
   * - ``*u_return_aligned_sync*sync_stage1*/D``
     - first stage of the return FIFO's alignment synchronizer
     - synchronizer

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
needs a claim in the script, keyed by the exact endpoint pattern of the SDC.
A claim whose pattern has no exception left in the SDC fails as stale.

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

Running it
----------

``make check-shift-paths`` runs the check on the placed lane, and
``SHIFT_LANE_ODB`` selects another database. ``make check-shift-paths-bad``
runs it on three bad inputs and passes only if each fails for its own
cause:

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

Both damaged databases are written by ``tests/shift/damage.tcl``.

Result on the placed lane
-------------------------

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
buffers was exercised. The routed lane has not been checked yet.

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

The check relies on the kit's cell names (``SDFH*``, ``DFF*``, ``DLL*`` and
``DHL*``, ``BUF*`` and ``HB*``) and on the ``scan_en`` port name. It proves
the netlist against the SDC's claims and does not time anything. The top's
shift SDC has a single hold false path, from the reset ports, which carry
no input delay, so it lies outside any clock. That was read from the SDC
and not checked on a database, because the check handles the lane only. Its
chain trace does not pass through a lane block.
