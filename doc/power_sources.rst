Power grid and feed points
==========================

The top's supply arrives through bumps on an M8 and M9 mesh that covers the
whole die except the keep-out. Below the mesh, column straps on M5 to M7
take the current down to the rails of the top's rows, M7 stubs join the
mesh to each lane's M6 pins, and a grid of its own carries each register
file's current up from its M4 pins. ``flow/enc_top/pdn.tcl`` builds all of
it from pitches and offsets, so it follows the die and the lanes when they
change size. The static drop must stay within 1.8% in the top and 0.7%
inside the lane, the two shares of the specification's limit (Conilurus-ENC plan,
Power grid and IR drop).

Grid
----

Every pitch in the table holds one VDD and one VSS strap.

.. list-table::
   :header-rows: 1

   * - Layer
     - Where
     - Width, um
     - Pitch, um
     - Spacing, um
   * - M9, vertical
     - whole die
     - 1.6
     - 4.8
     - 0.8
   * - M8, horizontal
     - whole die
     - 1.6
     - 4.8
     - 0.8
   * - M7, vertical
     - column and channel
     - 0.544
     - 10.8
     - 0.2
   * - M7 stubs, vertical
     - over each lane, centred on it
     - 0.544
     - 7.2
     - 0.2
   * - M6, horizontal
     - column and channel
     - 0.288
     - 5.4
     - 0.096
   * - M5, vertical
     - column and channel
     - 0.12
     - 2.7
     - 0.072
   * - M1 and M2
     - rails of the top's rows
     - 0.018
     - 0.54
     - 
   * - M7 over a register file
     - inside the macro
     - 0.544
     - 2.4
     - 0.2
   * - M6 over a register file
     - inside the macro
     - 0.288
     - 1.536
     - 0.096
   * - M5 over a register file
     - inside the macro
     - 0.12
     - 0.56
     - 0.16

The vias between M6 and M7 use a cut pitch of 0.078 um and those between
M8 and M9 one of 0.114 um, because pdngen's default arrays break the
deck's V6 and V8 spacing rules. The register files' grid has a halo of
0.3 um, so the column's straps stop close to each macro.

Load
----

The figures below are top-14's sign-off power run on its workload
(164.2 mW in all at the typical corner).

.. list-table::
   :header-rows: 1

   * - Load
     - Power, mW
     - Current at 0.7 V, mA
     - Area, um2
     - Current density, uA/um2
   * - each ``enc_lane``
     - 22.0
     - 31.4
     - 10,270
     - 3.1
   * - each register file
     - 8.9
     - 12.7
     - 102
     - 
   * - the column, with the six register files and the top's cells
     - 76
     - 109
     - 10,600
     - 10.3
   * - die
     - 164.2
     - 235
     - 55,200
     - 4.3

A register file counts with its model's power plus the 3 mW per macro
that ``signoff/enc_top.limits.toml`` adds. The column is therefore the
densest part of the die, at about 7 W/mm2, and sets the mesh.

Bumps
-----

We assume the supply array that a chip integrator gives a block of this
size in a fine-pitch micro-bump assembly: pads of 16 um, each rail on a
50 um square grid, and the VSS grid shifted by 25 um in x and in y. Every
VDD bump then has four VSS neighbours 35.4 um away on the diagonals, which
is a usual bump pitch for such an assembly. The array is centred on the die
with a VDD bump in the middle and holds every site whose pad fits inside
the die. On the 390 by 141.5 um die that is 15 columns and 5 rows of sites
and 20 VDD and 16 VSS bumps. The VDD site over the keep-out stays empty,
since the keep-out has no M9.

The 235 mA of the die come to 11.7 mA per VDD bump on average. A bump in
the column carries the current of its 2,500 um2 share of the die, about
25 mA, and a bump over a lane about 8 mA. The grid below is sized for
this array, which was not made denser to meet the limit.

Sizing the mesh
---------------

A bump holds the straps under its pad at its own potential, and its
current spreads from there through M8 and M9. Since the two layers run
crosswise, the mesh acts as a sheet whose resistance in each direction is
that of one layer spread over its pitch. For M9 at 0.401 ohm per square in
sign-off, straps of width w at a pitch p of one net give

.. math::

   R_{sheet} = 0.401 \cdot \frac{p}{w} \ \Omega/\mathrm{sq}

We treat a bump's share of the die as a disk of radius
b = 50 / sqrt(pi) = 28.2 um, loaded evenly and fed at the pad's edge
a = 8 um from its centre. The drop from the pad to the edge of its share is

.. math::

   \Delta V = \frac{I R_{sheet}}{2\pi}
   \left( \ln\frac{b}{a} - \frac{1}{2}\left(1 - \frac{a^2}{b^2}\right) \right)
   = 0.127 \, I R_{sheet}

Of the 12.6 mV that 1.8% allows we give the mesh 5 mV, and leave the
rest for the vias and straps below M8 and for margin. With I = 25 mA in
the column, R_sheet must stay below 1.57 ohm/sq, so p/w below 3.9. We keep
the 1.6 um straps of top-14, whose width is known to pass the deck, and
put them at the smallest pitch that a VDD and VSS pair allows at 0.8 um
spacing, 2 x (1.6 + 0.8) = 4.8 um. That gives 1.2 ohm/sq and 3.8 mV
(0.55%). Top-14's pitch of 10.8 um gave 2.7 ohm/sq and 8.6 mV (1.2%) from
the mesh alone.

Counting by strap gives the same figure. A 16 um pad lies over 3 or 4
straps of its net on each layer, so the 25 mA leave the pad through about
13 strap ends, near 1.9 mA each. The current in a strap falls to zero
17 um out, halfway to the next pad of the net. At 0.25 ohm/um for a 1.6 um
strap, the drop along it is 1.9 mA x 0.25 ohm/um x 17 um / 2 = 4.1 mV.

Below the mesh
--------------

Each rail of the top's rows meets an M5 strap of its net through a single
V2, V3 and V4 cut, 46 ohm in all, which is the largest resistance between
a cell and M7. Where a row ends beside a register file or the keep-out,
its rail is fed from one side only, over up to one M5 pitch. In top-14 the
worst cells of the top sat at such a row end among clock buffers, 5.3 um
from the last stack. We therefore halved the M5 pitch to 2.7 um, and those
cells went from 1.82% to 1.11%.

A register file's supply pins are 11 M4 bars per net across the whole
macro, 1.536 um apart. In top-14 one M5 strap of each net crossed a macro,
so its 12.7 mA passed through 11 single V4 cuts of 11.8 ohm, 13.6 mV or
1.9% in those cuts alone. The macro grid puts ten M5 straps of each net
over the 6.08 um wide macro, about 110 cuts and 1.4 mV. M6 straps at the
pin pitch and M7 straps at 2.4 um then take the current to the 3 or 4 M8
straps of each net that cross the macro.

Each lane draws 31.4 mA through the stubs over it. A 153.36 um lane gets
22 stubs of each net at a 7.2 um pitch, about 1.4 mA per stub, shared by
the 12 V6 arrays where the stub crosses the lane's pins. The stub pattern
is centred on the lane, so that the unfed ends of the pins are short and
equal in every copy. The top routes on M7 over the lanes, and a stub pair
with its spacing covers 18% of M7 at this pitch (12% at 10.8 um and 24%
at 5.4 um). We chose the sparsest of the pitches tried at which both the
lane's own run and the top's reading at the lanes keep a margin to their
limits.

Feed points
-----------

Sign-off's IR check feeds each supply net at the points listed under
``[power] sources`` in the level's configuration, as squares of the width
of the wire under each point. Without them it feeds a net over its block
pins, which are not where current arrives in the chip. So we feed the lane
at the top's M7 stubs and the top at its bumps. ``scripts/power_sources.py``
derives both sets from the databases and writes them between two marker
comments in ``signoff/enc_lane.toml`` and ``signoff/enc_top.toml``. It
writes nothing if any point misses a wire of its own net.

The lane's points come from the top's V6 arrays over one lane copy, mapped
into the lane's own frame and checked to land on a lane pin of their net.
Each array gives three points, at its middle and at both ends inset by half
the pin width. The solver ties a source square only to the grid nodes
inside it, and on a lane pin those are sparse, so a single 0.288 um square
at an array's middle could catch a node or miss one. With single points,
moving four stubs by 21 to 61 nm took the lane's drop from 0.53% to 0.68%.
With three points an array feeds the pin over its whole 0.544 um, as in
silicon, and the same case read 0.53%. Mirroring swaps the order of the
VDD and VSS stubs, so the copies fall into two patterns. Both read alike,
and ``POWER_LANE_COPY`` in ``flow/power.mk`` names the copy used.

A bump is fed at several points along every M9 strap of its net under the
pad, at both ends of the overlap and at each M8-M9 via in between. A single
point would push the bump's current through one spot of a thin strap, and
the drop around that spot would be an artefact of the model.

Trials
------

We compared grids in OpenROAD's ``analyze_power_grid`` on top-14's routed
database with its grid removed and rebuilt, each instance at its power
from top-14's sign-off run, the layer resistances of sign-off, and the
feed points of ``power_sources.py`` as the only sources, which is how
sign-off sets up its run. These are trials, not sign-off figures.

.. list-table:: Top, on top-14's routed database
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst node
   * - top-14 as built
     - 7.61%
     - 6.22%
     - register file
   * - M5 at 0.84 um over the register files
     - 5.10%
     - 4.28%
     - register file
   * - and M8, M9 at a 4.8 um pitch
     - 3.23%
     - 3.08%
     - register file
   * - and M6, M7 over the register files
     - 1.97%
     - 1.86%
     - cells, lanes
   * - and stubs at 7.2 um, column M7 at 5.4 um
     - 1.82%
     - 1.48%
     - row end beside a register file
   * - and column M5 at 2.7 um, halo 0.3 um
     - 1.43%
     - 1.28%
     - register file
   * - and M5 at 0.56 um over the register files
     - 1.36%
     - 1.14%
     - register file
   * - and column M7 back at 10.8 um
     - 1.43%
     - 1.16%
     - register file
   * - and stubs centred (``pdn.tcl`` as it stands)
     - 1.43%
     - 1.16%
     - register file

The same grid on top-14's database with the die set to 390 by 141.48 um,
the lanes moved to its corners and the column's cells and macros moved to
its middle read 1.46% on VDD and 1.06% on VSS. The lanes there kept
lane-10's size, so the channel was 11.9 um instead of 7.56 um, and the
rows were redrawn around the lanes.

.. list-table:: Stub pitch, top-14's database
   :header-rows: 1

   * - Stubs over the lanes
     - Top, at the lanes, VDD
     - Top, at the lanes, VSS
     - Lane-10, VDD
     - Lane-10, VSS
   * - 10.8 um
     - 1.84%
     - 1.86%
     - 0.53%
     - 0.61%
   * - 7.2 um
     - 1.15%
     - 0.93%
     - 
     - 
   * - 7.2 um, centred
     - 0.74%
     - 0.94%
     - 0.49%
     - 0.57%
   * - 5.4 um
     - 0.90%
     - 1.06%
     - 
     - 

The lane columns are lane-10's database as signed off in top-14's run,
fed at the stubs over ``u_lane2`` with three points an array. Fed at the
stubs over ``u_lane0`` it read 0.49% and 0.58%. The top reads a lane's
supply at one node, and that reading falls as the stubs get denser, which
suggests that the solver spreads the lane's current over the nodes where
the stubs meet its pins.

Make targets
------------

The grid is complete from the floorplan on, so the placed databases serve
until the final run, which should use the routed ones (``POWER_LANE_ODB``,
``POWER_TOP_ODB``). The points need regenerating whenever the grid, the die
or a lane's place changes, and ``check-power-sources`` fails until they
are.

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

Not checked
-----------

The grid has not been through sign-off's ``ir`` or ``drc`` checks. Its
wire widths and spacings are those that passed the deck in top-14, and a
scan of the trial databases found no VDD and VSS shapes closer than the
layer's spacing on M4 to M9. Wide-metal and density rules at the mesh's
67% cover of M8 and M9 were not checked. The doubled column M5 straps and
the register files' M5 and M7 straps take routing tracks that the top's
router has not yet seen. The trials used top-14's placement and workload,
not the new floorplan's, and current density is not judged (the ASAP7
LEF states no limits).
