Bayeux-TCE power grid
=====================

The block has one supply, VDD and VSS at 0.7 V, fed from chip bumps that land
on M9. A mesh on M9 and M8 spreads the current over the die, straps on M7, M6
and M5 carry it down, and follow-pin rails on M1 and M2 feed the rows. Signals
use M1 to M7, so M8 and M9 hold nothing but the grid and no chip wiring can
cross the block. ``flow/bayeux_tce/floorplan.tcl`` builds the grid and writes
the bump sources. The figures below are those of the first placement (die
244.62 x 122.31 um, commit 608f541), which the run record First synthesis and
placement describes, and positions are die coordinates in um.

Layers
------

The pitch is that of a VDD and VSS pair, and the gap lies between the two
rails. The strap counts are those of the floorplan DEF.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - gap
     - pitch
     - share per rail
     - straps per rail
   * - M1, M2
     - horizontal
     - 0.018
     -
     - 0.54
     -
     - Follow-pin rails on every row edge
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - 2.2%
     - Over the whole core
   * - M5 over the SRAMs
     - vertical
     - 0.12
     - 0.072
     - 2.7
     - 4.4%
     - Over each SRAM
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - 5.3%
     - 23
   * - M7
     - vertical
     - 0.544
     - 0.256
     - 5.4
     - 10.1%
     - 45
   * - M8
     - horizontal
     - 1.9
     - 1.1
     - 6.0
     - 31.7%
     - 20
   * - M9
     - vertical
     - 1.9
     - 1.1
     - 6.0
     - 31.7%
     - 40 VDD, 41 VSS

The M9 straps are centred at x = 2.08 + 6k for VSS and x = 5.08 + 6k for VDD,
and the M8 straps at the same values of y. A strap of 1.9 um stays under the
layer's maximum width of 2.0 um. It lies wholly under a 16 um pad when its
centre falls in a window of 14.1 um, which at a 6 um pitch always holds two
straps of each rail, and three where they fall well.

Each SRAM brings its supply on M4 stripes. A second grid over every SRAM adds
the M5 straps at 2.7 um, which connect down to those stripes and up to M6. Its
halo is 0.5 um, inside the 2 um halo of the rows, so that the rails beside an
SRAM still meet core straps.

Vias
----

.. list-table::
   :header-rows: 1

   * - between
     - cut pitch
     - cuts at a crossing
   * - M1 and M2
     - kit default
     - A row of cuts along each rail
   * - M2 and M5
     - kit default
     - A stack through M3 and M4 where an M5 strap crosses a rail
   * - M4 and M5
     - kit default
     - Where an SRAM strap crosses an SRAM supply stripe
   * - M5 and M6
     - kit default
     - 2
   * - M6 and M7
     - 78 nm, set by the script
     - 28 (7 by 4)
   * - M7 and M8
     - kit default, 78 nm
     - 168 (7 by 24)
   * - M8 and M9
     - 114 nm, set by the script
     - 272 (17 by 16)

The script sets the two cut pitches because the default arrays break the DRC
deck's via spacing. The routing run record in ``runs/`` will hold the DRC
result of the routed grid.

Bumps and pads
--------------

The chip's bumps stand at a 50 um pitch in a checkerboard centred on the die,
with VDD and VSS alternating, and each lands on M9 through a 16 um pad. Every
site whose pad fits inside the die is used, which on this outline gives five
columns and three rows.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - y / x (um)
     - 22.31
     - 72.31
     - 122.31
     - 172.31
     - 222.31
   * - 111.155
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 61.155
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 11.155
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

That is eight VDD bumps and seven VSS bumps. The nearest bumps of one rail are
70.7 um apart on the diagonal and 100 um apart along a row or column. The
chip's bump map over the block must match these sites. The number of sites
follows the outline, so if the outline moves, you must take the new sites and
sources from the next floorplan run.

Sources for sign-off
--------------------

The script writes each rail's feed points to ``build/flow/power_sources.toml``
as ``sources.VDD`` and ``sources.VSS``, in the form of sign-off's power
sources. A point lies on M9 at the centre of each strap of the rail that lies
wholly under one of its own pads, at the height of the pad's centre. The
script stops if a pad has fewer than two such straps. The first placement has
19 VDD points and 15 VSS points, two or three under every pad.

Sign-off takes the layer resistances from the kit. The flow's own estimates
give M8 and M9 8.4 and 8.9 ohm/um (``flow/bayeux_tce/setup.tcl``), because the
platform has no values for them.

IR budget
---------

The specification allows 3% static drop per rail at 1.25 times the virus
power. Static drop is linear in current, so sign-off holds the drop at the
virus power to 2.4%, which is 16.8 mV at the typical corner's 0.7 V.

.. list-table::
   :header-rows: 1

   * - path
     - share
     - drop at 0.7 V
   * - Pads and the M8 and M9 mesh, down to the vias onto M7
     - 1.2%
     - 8.4 mV
   * - M7 straps down to the M1 rails
     - 1.2%
     - 8.4 mV
   * - Total at the virus power
     - 2.4%
     - 16.8 mV

The virus power is estimated at about 80 mW, with 36.8 mW in the SRAMs, and
the estimate stands until the virus run measures it. That is about 2.7 W/mm2
on the 29,132 um2 core. At 0.7 V each VDD bump then carries
about 14 mA and each VSS bump about 16 mA (estimate), so the VSS rail is
expected to set the drop. The early static analysis on the placed database
confirms or moves the split, and sign-off measures the drop on the routed
database with the virus activity. The IR run record in ``runs/`` will hold
both, with the maps from before and after any hot-spot fix. The drop in the
bumps and the package is outside the budget.
