Bayeux-TCE power grid
=====================

The block has one supply, VDD and VSS at 0.7 V, fed from chip bumps that land
on M9. The M9 and M8 mesh spreads the current over the die, straps on M7, M6
and M5 carry it down, and follow-pin rails on M1 and M2 feed the rows. Signals
use M1 to M7, so no chip wiring can cross the block on M8 or M9.
``flow/bayeux_tce/floorplan.tcl`` builds the grid with ``flow/lib/grid.tcl``
and writes the bump sources. Positions are die coordinates in um, on the
outline frozen at 244.62 x 122.31 um.

Layers
------

The pitch is that of a VDD and VSS pair.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch
     - share per rail
     - where
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     -
     - Follow-pin rails on every row edge
   * - M5
     - vertical
     - 0.12
     - 2.7
     - 4.4%
     - The whole core, SRAMs included, where the straps cross the SRAMs' M4
       supply stripes
   * - M5, channel ends
     - vertical
     - 0.12
     -
     -
     - One strap near every end of an SRAM channel's rails that lies more
       than 1 um from a cut onto M5, 22 in the 10 channels
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - 5.3%
     - The whole core
   * - M7
     - vertical
     - 0.544
     - 5.4
     - 10.1%
     - The whole core
   * - M8
     - horizontal
     - 1.9
     - 6.0
     - 31.7%
     - Mesh, VSS at y = 2.08 + 6k and VDD at y = 5.08 + 6k
   * - M9
     - vertical
     - 1.9
     - 6.0
     - 31.7%
     - Mesh, VSS at x = 2.08 + 6k and VDD at x = 5.08 + 6k

Each crossing of an M5 strap with a rail of its net has a stack of cuts
through M2, M3 and M4. M6 to M7 cuts use a pitch of 78 nm and M8 to M9 cuts
114 nm, because the default arrays break the DRC deck's via spacing. The
other levels take the kit's arrays, 2 cuts from M5 to M6, 168 from M7 to M8 and
272 from M8 to M9 at each crossing.

Bumps
-----

Bumps stand at a 50 um pitch in a checkerboard centred on the die, five
columns at x = 22.31 + 50i and three rows at y = 11.155 + 50j. VDD takes the
sites where i + j is even (8 bumps, the corners among them) and VSS the others
(7 bumps, the centre among them). Each bump lands on M9 through a 16 um pad,
which always covers two or three M9 straps of its rail, and sign-off feeds the
rail at those straps under the pad's centre (19 points for VDD and 15 for VSS,
``build/flow/power_sources.toml``). The chip's bump map over the block must
match these sites.

Hot-spot fixes
--------------

The grid of the freeze sign-off had M5 at a pitch of 5.4 um and no channel
straps. Under the virus workload (90.1 mW) it dropped 13.4 mV on VDD and
15.2 mV on VSS, and 16 squares of 10 um broke the hot-spot rule of the plan
(more than 4.2 mV below the mesh). Three changes cleared them:

- Straps at the channel rail ends. The rows between mirrored SRAMs are 4.6 um
  long and were fed from one end or their middle only, which put 8.25 mV below
  the mesh at the top of the channel beside the array.
- M5 at half the pitch over the core, which halves the M1 and M2 run to a
  strap in the array and the middle band.
- Two free sites on each side of every clock buffer, so that leaf buffers no
  longer abut.

``IR_FIXES=0`` builds the grid without them, which rebuilds the freeze
layout exactly. The run record IR closure has the maps before and after.

Results
-------

Sign-off's static drop at the virus power, against 16.8 mV (2.4%), which is
the specification's 3% at 1.25 times that power:

.. list-table::
   :header-rows: 1

   * - rail
     - before the fixes
     - after the fixes
     - below the mesh, after
   * - VDD
     - 13.35 mV (1.91%)
     - 11.34 mV (1.62%)
     - 2.79 mV
   * - VSS
     - 15.18 mV (2.17%)
     - 9.77 mV (1.40%)
     - 2.41 mV

At 1.25 times the virus power the block drops 2.0% on VDD, which leaves 1.0%
of the 3% for the package and the chip's grid. About three quarters of the
remaining drop arises in the M8 and M9 mesh, at the points farthest from the
rail's bumps, so a chip that adds bumps over the block lowers it most.
