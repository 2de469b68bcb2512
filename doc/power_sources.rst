Supply feed points
==================

Sign-off's IR check feeds each supply net at the points listed under
``[power] sources`` in the level's configuration. Without them it feeds a
net over its block pins, which are the lane's M6 straps along their whole
length and the ends of the top's M8 straps at the die edge. Neither is where
current arrives in the chip, so we feed the lane at the top's M7 stubs and
the top at its supply bumps. ``scripts/power_sources.py`` derives both sets from the databases and
writes them between two marker comments in ``signoff/enc_lane.toml`` and
``signoff/enc_top.toml``. The limits they are judged against are 0.7% in the
lane and 1.8% in the top, as the plan sets them (Conilurus-ENC plan, Power
grid and IR drop).

Lane
----

The lane's grid ends in M6 pins, 12 straps per net, 0.288 um wide at a
5.4 um pitch. Over each lane the top runs M7 stubs 0.544 um wide, one per
net every 10.8 um, joined to the pins by V6 arrays. The generator reads
those arrays from the top's database, maps them into the lane's own frame
and checks that each lands on a lane pin of its own net. Every copy has 14
stubs per net over it, so the lane is fed at 168 points per net, each at
the middle of a V6 array.

Mirroring moves the stubs along the straps, so the copies fall into two
patterns:

.. list-table::
   :header-rows: 1

   * - Copies
     - Orientation
     - First VDD stub, lane frame
     - Strap beyond the last stub (VDD, VSS)
   * - ``u_lane0``, ``u_lane1``
     - MX, R0
     - 2.744 um
     - 3.30 um, 4.05 um
   * - ``u_lane2``, ``u_lane3``
     - R180, MY
     - 3.736 um
     - 3.30 um, 4.05 um

Both leave the same length of strap unfed at the ends, yet the east pattern
read slightly more drop in the trial below, so the lane is fed at the stubs
over ``u_lane2`` (``POWER_LANE_COPY`` in ``flow/power.mk``).

Top
---

The top is fed under a staggered bump array. Each rail's bumps stand on a
50 um square grid, and the VSS grid is shifted by 25 um in x and in y, so
that every VDD bump has four VSS neighbours 35 um away on the diagonals.
The array is centred on the die with a VDD bump in the middle, and holds
every site whose 16 um pad fits inside the die: 15 columns and 5 rows of
25 um sites, half of them used. The VDD bump at (187.38, 18.58) um would
sit over the keep-out of the PLL's clock receiver, where there is no M9, and
is left out. That leaves 20 VDD and 16 VSS bumps.

A bump is fed at several points, not one. Its pad lands on every M9 strap
of its net that passes beneath it, through vias along the whole overlap, so
those straps are at pad potential over that length. A single point would
push the bump's whole current through one spot of a 1.6 um strap of thin
M9, and the drop spreading out from it is an artefact of the model. Each
strap under a pad is therefore fed at both ends of its overlap with the pad
and at each M8-M9 via in between. A pad covers one or two straps of its net,
which gives 106 points on VDD and 84 on VSS.

Each register file counts with 3 mW, from ``signoff/enc_top.limits.toml``.
Each ``enc_lane`` counts with the power of the lane's own sign-off run,
which is what sign-off does for a hardened block that has no ``macro_mw``
entry. No such entry may be added for ``enc_lane``. The lane's run must
therefore come first, pass, and leave its result where the top's run looks
for it (``build/signoff/enc_lane``), on the same GDS and RTL.

Make targets
------------

The grid is complete from the floorplan on, so the placed databases serve
until the final run, which should use the routed ones (``POWER_LANE_ODB``,
``POWER_TOP_ODB``). The points need regenerating only when the grid, the die
or a lane's place changes, and ``check-power-sources`` fails until they are.

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``power-sources``
     - rewrites the generated block of both configurations, and writes
       nothing if any point misses a wire of its net
   * - ``check-power-sources``
     - checks that every point lies on a wire of its own net, on the layer
       that it names, that every supply net has points, and that both
       blocks equal the points derived from the databases now
   * - ``check-power-sources-bad``
     - must see those checks fail on a VDD point moved onto the VSS strap
       below it, on a VSS point moved into the gap above its strap, and on
       the lane's points held against the other mirror pattern

Trial at placement
------------------

We ran OpenROAD's ``analyze_power_grid`` (26Q2) on the placed databases of
both levels with these points, with ``set_layer_rc`` giving M8 and M9 the
8.4e-3 and 8.9e-3 that the platform leaves out. There is no workload before
routing, so cell power is vectorless (default activity, typical corner),
and the register files and lanes got theirs by ``set_pdnsim_inst_power``.
The figures only show that the points are accepted and how the ways of
feeding compare. They are no sign-off figures.

.. list-table::
   :header-rows: 1

   * - Level and load
     - Fed at
     - VDD
     - VSS
   * - ``enc_lane``, 247 mW vectorless
     - stubs over ``u_lane0``
     - 8.70%
     - 8.74%
   * - ``enc_lane``, 247 mW vectorless
     - stubs over ``u_lane2``
     - 8.94%
     - 8.86%
   * - ``enc_lane``, 247 mW vectorless
     - every 1.08 um along every M6 strap
     - 7.49%
     - 7.46%
   * - ``enc_top``, 22.6 mW of cells, 3 mW per register file, lanes at 0
     - several points a bump
     - 3.09%
     - 2.50%
   * - ``enc_top``, same load
     - one point a bump, on the nearest strap
     - 3.61%
     - 3.63%
   * - ``enc_top``, same load
     - every 2.7 um along every M9 strap
     - 2.15%
     - 1.98%
   * - ``enc_top``, lanes at 50 mW each
     - several points a bump
     - 6.43%
     - 5.33%
   * - ``enc_top``, lanes at 50 mW each
     - one point a bump, on the nearest strap
     - 9.00%
     - 9.91%

Drop scales with current. The vectorless lane load is 26 W/mm2, many times
any usual power density, and at that load the stubs add 1.2 to 1.5 points
to the lane's drop while the rest lies below M6. In the top the bumps add
0.5 to 0.9 points to what a feed along every M9 strap gives. In the top the worst node is a
register file with the lanes at 0 (the worst standard cell is at 1.50% on
VDD) and the middle of a lane with the lanes at 50 mW (the worst standard
cell is then at 2.06%). ``analyze_power_grid`` reports a macro's supply at
one node near its middle, and the drop there is far above that of the cells
around it, which suggests that the macro's whole current enters at that
node. Both macro figures therefore overstate the drop.
