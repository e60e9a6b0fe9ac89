Bayeux-TCE power grid
=====================

The block has one supply, VDD and VSS (0.7 V nominal, signed off at SS,
0.63 V and 100 C), fed from chip bumps that land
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
straps. Under the virus workload it dropped 12.75 mV on VDD and 14.42 mV on
VSS at SS, and 17 squares of 10 um broke the plan's hot-spot rule (more than
0.6% of the supply, 3.78 mV at SS, below the mesh). Two changes cleared them:

- Straps at the channel rail ends. The rows between mirrored SRAMs are 4.6 um
  long and were fed from one end or their middle only, which put 7.5 mV below
  the mesh at the top of the channel beside the array.
- M5 at half the pitch over the core, which halves the M1 and M2 run to a
  strap in the array and the middle band.

The flow also leaves two free sites on each side of every clock buffer. Built
without them (``CLOCK_PADDING=0``), the layout dropped 0.08 mV more on VDD and
0.11 mV more on VSS, with no hot spot and the same clock-buffer count in every
square that was hot before, so the padding is no cause of the cure.

``IR_FIXES=0`` builds the grid without the fixes, which rebuilds the freeze
layout exactly. The run records IR closure and Static drop at the slow corner
have the maps before and after.

Results
-------

Sign-off's static drop at the virus power and at SS, against 15.12 mV (2.4% of
0.63 V), which is the specification's 3% at 1.25 times that power:

.. list-table::
   :header-rows: 1

   * - rail
     - before the fixes
     - after the fixes
     - below the mesh, after
     - at 1.25 times the virus power
   * - VDD
     - 12.75 mV (2.02%)
     - 10.98 mV (1.74%)
     - 2.53 mV
     - 13.7 mV (2.18%)
   * - VSS
     - 14.42 mV (2.29%)
     - 9.38 mV (1.49%)
     - 2.20 mV
     - 11.7 mV (1.86%)

At 1.25 times the virus power the block leaves 0.82% of the 3% (5.2 mV) on
VDD and 1.14% (7.2 mV) on VSS for the bumps, the package and the chip's grid.
About three quarters of the drop arises in the M8 and M9 mesh, at the points
farthest from the rail's bumps, so a chip that adds bumps over the block lowers
it most. At the typical corner the drop is 11.34 mV (1.62%) on VDD and
9.77 mV (1.40%) on VSS (release 1.0 record of commit 72dbfed).

Revisions B and C keep this grid unchanged. Revision C, which ships from
release 1.7, draws 76.6 mW on its own virus at SS and drops 11.0 mV (1.75%)
on VDD and 10.3 mV (1.64%) on VSS, 13.8 mV (2.19%) and 12.9 mV (2.05%) at
1.25 times that power. Its worst square lies 3.43 mV below the mesh on VSS,
against the hot-spot limit of 3.78 mV, so it has no hot spot (run record
Layout revision C). Its hand-off holds the IR maps of that run.

The 1.6 GHz grade keeps this grid and also feeds each channel's rails at
their middle, which cleared a VSS hot spot at the top of channel 6-7 in
release 1.3. From release 1.8 the grade is built on revision C, and its
figures stand beside those of the other shipping layouts, each on its own
virus at SS:

.. list-table::
   :header-rows: 1

   * - layout
     - power
     - VDD drop
     - VSS drop
     - worst square below the mesh
   * - revision C, 1.4 GHz
     - 76.6 mW
     - 11.0 mV (1.75%)
     - 10.3 mV (1.64%)
     - 3.43 mV (VSS)
   * - release 1.3's grade
     - 97.1 mW
     - 12.3 mV (1.95%)
     - 11.4 mV (1.81%)
     - 3.37 mV
   * - grade on revision C
     - 89.9 mW
     - 11.6 mV (1.84%)
     - 10.1 mV (1.60%)
     - 3.16 mV (VDD)

At 1.25 times its virus power the grade on revision C drops 2.30% on VDD and
2.00% on VSS, which leaves 0.70% and 1.00% of the 3% for the bumps, the
package and the chip's grid. The grade's hand-off holds the IR maps of its
own sign-off run, and there are no before maps, because its grid needed no
fix (run record The 1.6 GHz grade on revision C).
