Early static IR drop
====================

This is the early static analysis of Bayeux-TCE's power grid on the legal
placement (``build/flow/6_legal_place.def``, sha256 ``29d06181...c299ce``),
before the clock tree and routing. The grid is the floorplan's own: M1 and M2
rails, M5 to M7 straps, and the M8 and M9 mesh sized for the checkerboard of
bumps. The bumps are the sources, and the current comes from the virus power
estimated by region. The worst drop is 9.18 mV (1.31%) on VDD and 7.12 mV
(1.02%) on VSS, against 16.8 mV (2.4%) at the virus power.

Running it
----------

Run the script from the project's root with OpenROAD:

.. code-block:: sh

   FLOW_SETUP=flow/bayeux_tce/setup.tcl THREADS=8 \
   IR_DEF=build/ir/input/6_legal_place.def QT_QPA_PLATFORM=offscreen \
   openroad -no_init -no_splash -exit -threads 8 \
     -log build/ir/ir_estimate.log scripts/ir_estimate.tcl

``IR_DEF`` defaults to the flow's ``6_legal_place.def`` and ``IR_BUILD`` to
``build/ir``. The figures below came from a copy of the DEF in
``build/ir/input``, because the flow was rewriting its own while the analysis
ran. A run takes about two minutes on 8 threads.

.. list-table::
   :header-rows: 1

   * - output
     - contents
   * - ``VDD.vsrc``, ``VSS.vsrc``
     - Source points for ``analyze_power_grid -vsrc`` (x, y, size, volts)
   * - ``power_sources.toml``
     - The same points as ``sources.VDD`` and ``sources.VSS`` for sign-off's
       ``[power]`` table, also printed in the log
   * - ``NET.voltage.csv``, ``NET.below.csv``
     - Voltage at every instance's supply pin, on the full grid and with an
       ideal mesh
   * - ``ir_estimate.tsv``
     - Worst drop by rail and region, with its instance
   * - ``VDD.ir.png``, ``VSS.ir.png``
     - Drop on the M1 rails

The script stops with a reason in the log when an input is missing or cannot
be read, for example ``ir: error: placed database ... not found`` or, on a
database without M9 straps, ``ir: error: pad of VDD at 22.31 11.16 um has 0
straps under it``. It also fails when a rail is over 2.4%.

Model
-----

The die is 244.62 x 122.31 um, which holds 5 x 3 bump sites at a 50 um pitch
centred on the outline. VDD takes the sites whose column plus row is even, so
VDD has 8 pads and VSS has 7. Each rail's sources are its M9 straps under its
16 um pads, one point a strap at the pad's centre height: 19 points for VDD
and 15 for VSS. The list equals the one that the floorplan writes to
``build/flow/power_sources.toml``.

M1 to M7 and the vias take the platform's RC settings. M8 and M9 take the
flow's 8.4e-3 and 8.9e-3 per um, which the database holds as 0.336 and 0.356
ohm a square at the layers' 40 nm minimum width.

The virus power is 80.0 mW at 0.7 V (TT). Each 256x32 SRAM draws 1.6 mW and
each 256x64 draws 2.4 mW, 36.8 mW together. The logic's 43.2 mW is split by
estimate, 20% to the west part (ingress, detector and capture logic), 65% to
the array and 15% to the east part. Within a region it is spread over the
cells in proportion to their area. Regions are cut by position at a halo past
the capture SRAMs and a halo before the record SRAMs, and the profile store
counts with the array.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - cells
     - logic (mW)
     - SRAMs (mW)
     - density (W/mm2)
   * - west
     - 0 to 116.5
     - 13,125
     - 8.64
     - 25.60
     - 2.40
   * - array
     - 116.5 to 199.5
     - 36,586
     - 28.08
     - 1.60
     - 2.93
   * - east
     - 199.5 to 244.6
     - 5,350
     - 6.48
     - 9.60
     - 2.91

Each instance gets its power with ``set_pdnsim_inst_power``. The cells'
Liberty leakage at TT (0.11 mW) comes on top, for the reason given under
Solver check.

Results
-------

Some lines from the log:

.. code-block:: text

   ir: rail region   drop mV       %   below mV   mesh mV  worst instance
   ir: VDD  east        9.18    1.31       2.92      6.26  u_peak.remainder\[23\]$_DFFE_PP_ at 242.7570 62.9100
   ir: VDD worst 9.18 mV, 1.31% of 0.7 V against 2.4%
   ir: VSS worst 7.12 mV, 1.02% of 0.7 V against 2.4%

.. list-table::
   :header-rows: 1

   * - rail
     - region
     - worst drop (mV)
     - of 0.7 V
     - M7 and below (mV)
     - mesh (mV)
   * - VDD
     - west
     - 6.92
     - 0.99%
     - 1.05
     - 5.87
   * - VDD
     - array
     - 7.55
     - 1.08%
     - 1.63
     - 5.92
   * - VDD
     - east
     - 9.18
     - 1.31%
     - 2.92
     - 6.26
   * - VSS
     - west
     - 6.28
     - 0.90%
     - 1.03
     - 5.25
   * - VSS
     - array
     - 7.09
     - 1.01%
     - 1.54
     - 5.54
   * - VSS
     - east
     - 7.12
     - 1.02%
     - 2.76
     - 4.37

The share of M7 and below is the worst drop of a second solve in which M8, M9
and the vias onto M7 have no resistance. The mesh takes the rest. Against the
plan's split of 8.4 mV for each part, the mesh uses at most 6.26 mV (0.89%)
and the layers below at most 2.92 mV (0.42%), so both parts keep margin and
the split can stay as planned.

The hottest spot is the middle of the east edge, which lies 50 um from the
nearest VDD pads because a VSS pad takes the site between them. The west
part's worst VDD point is an array cell at its boundary (x = 116.3 um), and
the capture rows themselves read less. VSS is lower than VDD in spite of one
pad fewer because its pads sit closer to the east hot spot.

.. image:: ir_early_vdd.png
   :width: 100%

.. image:: ir_early_vss.png
   :width: 100%

The design review's sheet estimate for a mesh like the stock one under this
checkerboard (DR-11) and this analysis of the sized mesh compare as follows.

.. list-table::
   :header-rows: 1

   * - grid
     - source
     - worst static drop
   * - Stock-like M8 and M9 mesh
     - Sheet estimate, DR-11
     - 3 to 3.6%
   * - Sized mesh, 1.9 um straps at 6 um
     - This analysis, VDD
     - 1.31%

Solver check
------------

The grid solver adds the power that timing computes for each instance to the
power that ``set_pdnsim_inst_power`` sets on it, while its report shows only
the set total. With timing's default activity the solve was therefore
dominated by about 3.8 W of unintended power. On a test load of 1 uW an
instance with VDD's 8 pads as 16 um squares, the worst drop hardly moved when
the set power changed tenfold. The script now sets every net's switching
density to zero and reads no SRAM Liberty, so only the cells' leakage is left
from timing. A conjugate-gradient solve of the solver's own resistor netlist
(from ``write_pg_spice``) on the same load agreed within 0.5%.

.. list-table::
   :header-rows: 1

   * - test load, VDD
     - worst drop (mV)
   * - 60.2 mW set, default activity
     - 264
   * - 6.0 mW set, default activity
     - 260
   * - 60.2 mW set, activity zeroed
     - 6.16
   * - 60.2 mW, independent solve of the netlist
     - 6.13

Note that ``write_pg_spice`` with ``-vsrc`` stops with ``map::at`` after
writing the resistors, so the independent solve used its own sources on the
M9 nodes inside each pad. It was run once and is not part of the script.

Sign-off reads M9 at about 0.4 ohm a square. With M8 and M9 both at 0.4 the
worst drop is 9.79 mV (1.40%) on VDD and 7.76 mV (1.11%) on VSS.

Not checked
-----------

- The placement has no clock tree. The clock's power is inside the logic
  estimate and is spread by area, not along the tree.
- The 20, 65 and 15% split of the logic is an estimate, not a measurement from
  the virus run.
- The mesh share comes from two solves whose worst points differ, so the
  split is approximate.
- Each pad feeds its straps at one point. A pad that contacts its straps over
  its whole 16 um would read lower.
- Current density is not judged.
- Sign-off's power and ir checks need the routed database and the virus
  activity, and have not run.
