Lane synthesis: flat against hierarchical
=========================================

Up to lane-7 the lane was synthesized hierarchically, every module kept
(``SYNTH_HIERARCHICAL = 1``, ``SYNTH_MINIMUM_KEEP_SIZE = 0``), because that
had been faster on arrays of small multipliers. lane-7 still carried 2,094
tie cells: the carry-save trees and adders take constant rows and sign bits
at their ports, which a kept module can't see through. lane-8 ran the same
RTL and the same flow flat (``SYNTH_HIERARCHICAL = 0``); both started from
the sources as they stood at the same minute.

.. list-table:: Same RTL, ``ECHO_TAPS`` 8, after placement and setup repair
   :header-rows: 1

   * - Run
     - Synthesis
     - Cells
     - Cell area (um2)
     - Ties
     - Die (um)
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - SLVT share
   * - lane-7
     - hierarchical
     - 50,532
     - 6,898.1
     - 2,094
     - 166.32 x 73.44
     - 57.9 %
     - +2.9
     - 0
     - 0.4 %
   * - lane-8
     - flat
     - 40,344
     - 5,559.5
     - 3
     - 146.88 x 64.80
     - 60.1 %
     - -7.2
     - -91.6
     - 3.2 %

Flat synthesis gave 38,043 cells and 5,336 um2 before placement, against
49,171 cells for the hierarchical lane-6. It also merged 87 registers whose
inputs were equal (3,542 flops against 3,629). Its worst path before repair
was worse, a residual register of the FIR at -126.7 ps with 649 endpoints
failing, which the repair after placement brought to -7.2 ps::

    Iter   | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
       0*  | ... | -126.719 |   -18034.6 |   -26159.4 |    649 | u_short_fir.residual_negative\[2\]$_DFF_P_/D

The lane is now synthesized flat. Its die is 22 % smaller, which counts four
times at the top, and the 7 ps that remain are well inside the -47 ps target
at placement and are for the repair after the clock tree. lane-8 is the
placement that ``enc_lane_place.png`` shows and that the current abstract
comes from. Its 3,528 scan flops are in four chains of 882 with one lockup
latch each, and its worst paths at SS are::

    u_short_fir.final_rows[40]       -> u_short_fir.residual_negative[0]   -7.20
    u_short_lms.accumulator[0][9]    -> u_short_fir.coefficient_sum_q[3]   -5.46
    u_short_lms.gradient[0]          -> u_short_lms.accumulator[4][42]     -4.44
    u_decimate.sample_sum[5]         -> u_decimate.rise_term[18]           -4.25 Flat names join
the levels with '.', so the scan scripts and the picture read both '/' and
'.' as separators.

Not checked
-----------

The hierarchical lane-7 netlist was not counted before placement, so the
synthesis figures compare lane-8 with lane-6, whose RTL was 20 minutes older.
Utilization rose to 60.1 % with the buffers of repair, inside the 3 points
that the floorplan check allows; the outline was not resized for it.
