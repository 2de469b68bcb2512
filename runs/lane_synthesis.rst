Lane synthesis: size and Vt mix
===============================

The first three syntheses of ``enc_lane`` settle two things: how many cells a
lane takes, which sets ``ECHO_TAPS``, and which Vts synthesis may use, which
sets the SLVT share. All three ran ``make lane-synth`` with the settings in
``flow/enc_lane/synth.mk`` (no adder map, ``-noabc``, ABC's speed script with
a 937.5 ps target, hierarchical synthesis) and the scan flop swap. Counts and
slack come from ``flow/common/report.tcl`` on ``1_synth.odb``, so the slack is
without wires, without buffering of high fanout, and with ideal clocks.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - ``ECHO_TAPS``
     - Vts open to ABC
     - Cells
     - Cell area (um2)
     - SLVT share
     - Setup WNS at SS (ps)
   * - lane-1
     - 12
     - LVT, RVT, SLVT
     - 54,628
     - 7,414.0
     - 50.6 %
     - -240.5
   * - lane-2
     - 12
     - LVT, RVT
     - 54,629
     - 7,426.5
     - 0 %
     - -403.2
   * - lane-3
     - 8
     - LVT, RVT
     - 47,941
     - 6,535.5
     - 0 %
     - -489.4

Cell area includes the scan flops: the swap of 3,034 DFFHQNx1 for SDFHx1
adds 221 um2 to the 7,205 um2 that Yosys reports for lane-2.

SLVT share
----------

In lane-1 half of all cells were SLVT, against the limit of 32 %::

    LVT                          7267   13.3 %
    RVT                         19721   36.1 %
    SLVT                        27640   50.6 %

A cell has the same area in every Vt, so ABC's mapper, which weighs area and
delay only, takes the SLVT cell wherever it is faster. We now give synthesis
the SLVT cells as don't-use (``LANE_SYNTH_DONT_USE`` in ``flow/lane.mk``) and
leave them to timing repair after placement, which uses them only on paths
that miss. After placement and repair the share was 0.2 to 3.2 % in lane-5
to lane-8 (``lane_placement.rst``, ``lane_flat_synthesis.rst``).

The price is 163 ps on the worst path before placement. That path runs from
the residual sign register into an LMS accumulator, through an AO21x1 with a
fanout of 28 that takes 255 ps (492 ps slew) until placement buffers it, so
the figure before placement says little about the loop itself::

    28   34.61  492.68  254.64  434.15 ^ u_short_lms/_09715_/Y (AO21x1_ASAP7_75t_R)

Size
----

The lane is twice the 27,000 cells that the plan assumed. The FIR (29,375
cells in lane-1) and the LMS (15,972) hold 83 % of it. Every echo tap costs
about 1,670 cells and 223 um2 (lane-2 against lane-3), so even the smallest
accepted size, 8 taps, gives 47,941 cells. The flow builds 8 taps since. The
RTL of lane-6, with a loop of four registers, synthesizes to 49,171 cells
and 6,846 um2 at that size.

Not checked
-----------

Synthesis with ``SYNTH_HIERARCHICAL = 0`` and ABC's area script were not run.
