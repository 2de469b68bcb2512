Top synthesis: size and Vt mix
==============================

The first two syntheses of ``enc_top`` measure the top's own logic, which
sets the width of the center column, and settle which Vts synthesis may use.
Both ran ``make top-synth`` with the settings in ``flow/enc_top/synth.mk``
(no adder map, ``-noabc``, ABC's speed script with a 937.5 ps target,
hierarchical synthesis), the lane and the register files as black boxes,
and the scan flop swap. Counts come from ``flow/enc_top/cells.tcl`` on
``1_synth.odb`` and leave out the lanes and the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Vts open to ABC
     - Cells
     - Cell area (um2)
     - SLVT share
   * - top-1
     - LVT, RVT, SLVT
     - 37,998
     - 5,562.2
     - 35.0 %
   * - top-2
     - LVT, RVT
     - 38,000
     - 5,508.3
     - 0 %

The top is about twice the plan's estimate of 18,000 cells and 2,700 um2.
Most of it is the tail engine: the decimated TX history (about 880 um2),
the six MAC columns with their carry-save multipliers (about 1,380 um2) and
the tap-0 multiplier and column sum (about 400 um2). The scan swap turned
5,757 flops into SDFH, and 30 synchronizer flops stay out of the chains.

SLVT share
----------

In top-1 the cell count failed the SLVT limit of 32 %::

    SLVT share 35.0%, limit 32%
    [ERROR FLW-0903] SLVT share 35.0% is over 32%

As in the lane, ABC takes the SLVT cell wherever it is faster, because all
three Vts have the same area. ``flow/top.mk`` now gives synthesis SLVT as a
don't-use cell, so that SLVT comes only from timing repair on critical
paths (top-2). Setup at placement met without any SLVT cell (see
``top_placement.rst``).

What this does not cover
------------------------

Both runs read a provisional abstract of the lane (its Liberty and LEF) in
place of the lane flow's views, which did not exist yet. The lane is a
black box in the top's synthesis, so this changes no cell of the top.
