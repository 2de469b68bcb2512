Top floorplan: outline, rows and grid
=====================================

The top's floorplan is built by ``make top-floorplan`` from the scripts in
``flow/enc_top``. ``outline.tcl`` derives the die from the synthesized
netlist, ``floorplan.tcl`` places the lanes, the register files and the
keep-out, ``tapcell.tcl`` cuts the rows, ``preplace.tcl`` places the clock
muxes and the rx port registers, and ``pdn.tcl`` builds the grid. All runs
below read a provisional abstract of the lane, 170.1 x 75.06 um with its
pins on the planned edges, because the lane flow had not yet written its
views. The die sizes are therefore estimates, and the outline is derived
again when the lane's LEF changes.

Outline
-------

The lanes fix the height: two lanes and the channel between them. The
channel is the fewest even number of rows from 7 um up that keeps the north
lanes' pins on the top's M4 tracks once they are mirrored (32 rows here,
because the lane is 75.06 um tall). The column then takes the rest of the
top's area at 52 % utilization, where the top owns the column less the
keep-out plus both channels. Runs top-5 and top-6 used::

    lane                  170.100 x 75.060 um (278 rows)
    channel height          8.640 um (32 rows)
    top cells              5508.3 um2 synthesized, x 1.03 placed
    register files          612.9 um2 (6)
    top area at 52%      12089.2 um2
    column for area        65.192 um
    column for strips      66.000 um
    column                 66.096 um
    die                   406.296 x 158.760 um, aspect 2.56

The placed top came out at 51.3 % (top-5) and 51.1 % (top-6).

The first placement (top-4) was made with a growth of 1.15 from the
synthesized area to the placed one and a minimum strip of 15.12 um beside
the keep-out. Placement grew the area by only 2.4 % (5,508 to 5,641 um2 with
taps), so the column was 73.44 um wide and the top came out at 46.7 %. The
growth is now 1.03. The strips beside the keep-out were thought to need
14 um to take taps, but tapcell put endcaps on every row there, down to
rows 2.6 um long, so the strips now follow the plan's 66 um column (13 um
each side).

Keep-out
--------

The keep-out is a hard placement blockage with obstructions on M1 to M9.
``cut_rows`` does not see placement blockages, so ``tapcell.tcl`` splits
every row that crosses it. pdngen keeps every strap out of the obstructed
area: a check of ``2_4_floorplan_pdn.odb`` found no supply shape there, and
the placed design has no instance or pin inside it.

The first grid failed ``check_power_grid`` on VSS::

    [WARNING PSM-0038] Unconnected shape on net VSS at (171.180um, -0.009um) - (186.786um, 0.009um), layer: M1.
    [ERROR PSM-0069] Check connectivity failed on VSS.

The only rows at the die's south edge are the short ones beside the
keep-out, and pdngen drops the vias of a rail that lies on the die edge
(PDN-0195). ``tapcell.tcl`` now removes the rows on the die's edges, and
both supplies pass ``check_power_grid`` on ``3_place.odb``.

Register files
--------------

The six register files stand in two stacks of three over the keep-out's
side edges, pins towards the 27.8 um between the stacks, where the engine
is. A 3 um strip along each stack's pin edge is a 50 % blockage during
global placement, to keep room for the hold buffers that every macro input
will need. With the strips in place, the detailed placer's check counted
the 477 endcaps inside them as outside any row (top-5, first try)::

    [WARNING DPL-0004] Placed in rows check failed (477).
    [ERROR DPL-0033] detailed placement checks failed.

``lift.tcl`` removes the strips before detailed placement, so the room is
kept only as global placement left it.

rx port registers
-----------------

The plan puts each lane's rx port registers in a placement region in the
channel beside its pins. Two ways of doing that failed on this netlist:

- A region made before global placement: the global placer counts the
  keep-out's row gap (1,212 um2) against each 346 um2 region and diverges::

      [INFO GPL-0017] Fixed instances area:         1211.656 um^2
      [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
      [ERROR GPL-0307] RePlAce divergence detected

- A region made after global placement, before detailed placement: the
  engine had spread into the channels, and the detailed placer could not
  move 150 cells out of the regions (407 at a placement density of 0.70)::

      [INFO DPL-0034] Detailed placement failed on the following 407 instances:
      [ERROR DPL-0036] Detailed placement failed.

``channel.tcl`` now places every rx register of a lane itself, in the
channel rows nearest that lane, at the x of the lane pin that it drives or
reads, and fixes it there (74 registers a lane). Global placement then
works around them.

What was not checked
--------------------

IR drop was not run. The M7 stubs over the lanes stand 10.8 um apart; the
lane's own drop must be computed with its feed points there.
