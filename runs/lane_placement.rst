Lane placement: the LMS update path
===================================

The target at placement is a setup WNS of -47 ps or better at SS, with the
SDC's 28 ps of uncertainty and 5 % OCV, from ``make lane-place``. Figures come
from ``flow/common/report.tcl`` on ``3_place.odb`` (placement parasitics,
ideal clocks).

First placement (lane-4)
------------------------

lane-4 placed the lane-2 netlist (``ECHO_TAPS`` 12, an LMS loop of three
registers) with the stock placement steps and missed by far::

    corner   check    WNS (ps)     TNS (ps)
    slow     setup      -169.6     -85192.7

The worst paths start at the step register ``u_lane_regs/mu[0]`` and end on
the LMS accumulators. ``mu`` reaches all 24 coefficient updates, so its
buffer tree alone takes 295 ps; the shift by ``mu``, the carry-save row of
the three samples, the 24-bit adder and the saturation follow in the same
cycle::

    22   34.99   36.25   37.36  171.16 v u_short_lms/place21454/Y (BUFx10_ASAP7_75t_L)
    25   23.77   35.05   80.97  252.13 v u_short_lms/place21448/Y (BUFx10_ASAP7_75t_L)
    ...
                               1042.43   data arrival time
                                872.85   data required time
                               -169.59   slack (VIOLATED)

Fixes
-----

The RTL now gives the update a register of its own, a loop of four
registers, which the specification allows (the limit is five). lane-5 placed
that RTL at ``ECHO_TAPS`` 8 with the stock steps and came to -41.4 ps.

The flow repairs setup once more after detailed placement
(``flow/enc_lane/place_repair.tcl``). On lane-4's placement alone that took
WNS from -169.6 to -41.2 ps and TNS from -85.2 to -15.5 ns, for 0.4 % more
area, and the SLVT share rose from 4.4 to 10.5 %. On lane-6 (the current RTL,
whose adder tree the RTL also rebalanced) it closed the last 27 endpoints::

    Iter   | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
       0*  | ... |  -12.694 |      -61.2 |     -145.3 |     27 | u_short_lms/gradient\[219\]$_DFF_P_/D
    final  | ... |    3.894 |        0.0 |        0.0 |      0 | u_short_lms/gradient\[121\]$_DFF_P_/D

.. list-table:: Before and after, setup at SS
   :header-rows: 1

   * - Run
     - RTL
     - Repair after placement
     - WNS (ps)
     - TNS (ps)
     - SLVT share
     - Utilization
   * - lane-4
     - 3-register loop, 12 taps
     - no
     - -169.6
     - -85,193
     - 4.4 %
     - 62.0 %
   * - lane-4 repaired
     - 3-register loop, 12 taps
     - yes
     - -41.2
     - -15,524
     - 10.5 %
     -
   * - lane-5
     - 4-register loop, 8 taps
     - no
     - -41.4
     - -4,605
     - 0.5 %
     - 58.3 %
   * - lane-6
     - 4-register loop, rebalanced tree, 8 taps
     - yes
     - +0.5
     - 0
     - 0.2 %
     - 58.2 %
   * - lane-7
     - as lane-6, later edits
     - yes
     - +2.9
     - 0
     - 0.4 %
     - 57.9 %

lane-7 has 50,532 cells in 6,898 um2 on a die of 166.32 x 73.44 um (268
rows), 3,633 scan flops in four chains of 908 or 909 with one lockup latch
each, and 2,094 tie cells, which hierarchical synthesis leaves at module
ports. Hold before the tree is -9.7 ps at SS and -9.3 ps at FF; the tree
step repairs it. The lane is synthesized flat since (``lane_flat_synthesis.rst``).

Not checked
-----------

The utilization of the repaired lane-4 database was not measured. No run
reached the clock tree or routing.
