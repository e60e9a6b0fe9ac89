IR closure under the power virus
================================

This record takes the frozen ``bayeux_tce`` from the first whole sign-off to
IR closure under the settled virus workload (run record Power workload): the
drop of the freeze layout, its hot spots by the plan's rule, their causes and
fixes, and timing closed again after the grid changes. Outline, RTL and flow
stages stayed those of the freeze.

Before the fixes
----------------

``make eco BUILD=build/flow_before IR_FIXES=0`` rebuilt the layout of the
freeze sign-off (commit c2259b9) byte for byte: its ``final.def`` has the
same sha256 (``5e02761d871fb85d...``) as the one that sign-off passed at
freeze. ``signoff run signoff/bayeux_tce.toml --only power,ir -D
layout=build/flow_before --out build/ir_before`` then measured 90.08 mW and a
static drop of 13.35 mV (1.91%) on VDD and 15.18 mV (2.17%) on VSS, against
16.8 mV (2.4%). ``scripts/ir_split.tcl`` solved the same grid again with an
ideal M8, M9 and V8 (within 8% of sign-off's worst drop, lower because the flow's M8 and M9 resistances are below the kit's), and
``scripts/ir_hotspots.py`` found 16 squares of 10 um above the plan's 4.2 mV
below the mesh:

.. code-block:: text

   rail  square (um)      below mV  total mV  clock buffers  worst node
   VDD   (100, 120)           5.26     11.34              2  FILLER_440_1899 (103.7, 120.2)
   VDD   (110, 40)            5.22     12.51              4  clkbuf_leaf_54__012066_ (117.8, 44.5)
   VDD   (100, 70)            4.63     12.37              0  rebuffer1198 (106.3, 73.7)
   ...
   VSS   (100, 120)           8.25     14.47              2  FILLER_441_1855 (101.3, 120.4)
   VSS   (90, 120)            8.22     14.44              0  FILLER_441_1825 (99.7, 120.4)
   ir_hotspots: FAIL, 16 squares of 10 um above 4.2 mV below the mesh

Causes
------

The worst square, at the top of channel 6-7 beside the array, lay in the rows
between two mirrored capture SRAMs. Those rows are 4.6 um long, and the M5
straps at a 5.4 um pitch fed their VSS rails only from the east end
(x = 103.98 um) and their VDD rails only from the middle: a probe of the DEF
showed the west VSS strap of that channel at x = 98.58 um, outside the rails.
Each rail then carried its cells' current through up to 4.6 um of 18 nm M1
and M2. The channels at other positions were fed better or worse by the same
chance of the pitch, from 0.2 to 8.3 mV below the mesh.

The other squares lay in the array and the middle band, where the lag cells
and the repair buffers of the capture read paths (86 in the square at
(100, 70)) draw the densest current, and a cell there could sit 2.7 um of M1
from the nearest M5 strap. Clock buffers were not crowded: no square of the
die held more than 8, and the hot squares held 0 to 5.

Fixes
-----

All three live in the flow's grid and clock scripts and are switched by
``IR_FIXES`` (default 1):

- ``flow/lib/grid.tcl`` adds an M5 strap near every channel rail end that lies
  more than 1 um from a cut onto M5, with the core grid's cut stack at each
  rail and a cut to each M6 strap (22 straps in 10 channels).
- The core's M5 straps stand at a 2.7 um pitch instead of 5.4 um.
- ``flow/bayeux_tce/clock.tcl`` pads every clock buffer by two sites on each
  side and legalizes again.

Signals stay on M1 to M7 and M8 and M9 stay the grid. Activity and clock were
not derated.

After the fixes
---------------

The whole ``make signoff`` of commit 72dbfed (``--record``, from a clean
clone) gave SIGNOFF PASS with 90.04 mW and 11.34 mV (1.62%) on VDD and 9.77 mV
(1.40%) on VSS. ``scripts/ir_hotspots.py`` on the same layout:

.. code-block:: text

   ir_hotspots: VDD worst below the mesh 2.79 mV, median square 1.13 mV, limit 4.20 mV
   ir_hotspots: VSS worst below the mesh 2.41 mV, median square 1.12 mV, limit 4.20 mV
   ir_hotspots: PASS, no hot spot

The maps share one scale of 0 to 16 mV:

.. list-table::

   * - .. image:: ir_before_vdd.png
          :width: 100%
     - .. image:: ir_after_vdd.png
          :width: 100%
   * - .. image:: ir_before_vss.png
          :width: 100%
     - .. image:: ir_after_vss.png
          :width: 100%

Worst drop per region from sign-off's voltage tables (``scripts/ir_regions.py``),
and below the mesh from the ideal-mesh solve, in mV:

.. list-table::
   :header-rows: 1

   * - rail
     - region
     - before
     - after
     - below the mesh, before
     - below the mesh, after
   * - VDD
     - capture rows and channels, north
     - 12.13
     - 9.37
     - 5.26
     - 2.21
   * - VDD
     - capture rows and channels, south
     - 11.22
     - 8.51
     - 4.57
     - 2.04
   * - VDD
     - middle band west of the array
     - 13.27
     - 11.34
     - 4.63
     - 2.79
   * - VDD
     - array
     - 13.35
     - 10.80
     - 5.22
     - 2.43
   * - VDD
     - east part
     - 7.58
     - 7.48
     - 2.62
     - 1.66
   * - VSS
     - capture rows and channels, north
     - 15.18
     - 9.13
     - 8.25
     - 2.40
   * - VSS
     - capture rows and channels, south
     - 10.98
     - 8.36
     - 4.32
     - 1.32
   * - VSS
     - middle band west of the array
     - 10.81
     - 9.38
     - 4.24
     - 2.40
   * - VSS
     - array
     - 11.38
     - 9.77
     - 4.30
     - 2.41
   * - VSS
     - east part
     - 8.11
     - 6.70
     - 2.33
     - 1.34

Each hot spot of the before map, with its clock buffers:

.. list-table::
   :header-rows: 1

   * - rail
     - square (um)
     - below the mesh (mV)
     - total (mV)
     - clock buffers
   * - VSS
     - (100, 120), channel 6-7 top
     - 8.25 to 2.40
     - 15.18 to 9.13
     - 2 to 2
   * - VSS
     - (90, 120), channel 6-7 top
     - 8.22 to 0.72
     - 15.15 to 7.30
     - 0 to 0
   * - VSS
     - (90, 30), channel 14-15
     - 4.32 to 0.79
     - 10.98 to 7.37
     - 1 to 0
   * - VSS
     - (110, 0), array corner
     - 4.30 to 1.39
     - 10.85 to 7.97
     - 1 to 1
   * - VSS
     - (100, 70), repair buffers
     - 4.24 to 2.37
     - 10.08 to 8.15
     - 0 to 2
   * - VDD
     - (100, 120), channel 6-7 top
     - 5.26 to 2.21
     - 12.13 to 9.00
     - 2 to 2
   * - VDD
     - (110, 40), array west edge
     - 5.22 to 2.21
     - 13.35 to 10.54
     - 4 to 4
   * - VDD
     - (110, 100), array
     - 4.89 to 1.50
     - 9.11 to 7.52
     - 2 to 2
   * - VDD
     - (160, 100), array
     - 4.66 to 1.81
     - 13.28 to 10.38
     - 5 to 3
   * - VDD
     - (110, 0), array corner
     - 4.65 to 1.66
     - 6.67 to 3.99
     - 1 to 1
   * - VDD
     - (100, 70), repair buffers
     - 4.63 to 2.79
     - 13.27 to 11.34
     - 0 to 2
   * - VDD
     - (10, 40), channel 8-9
     - 4.57 to 2.04
     - 10.24 to 7.81
     - 4 to 4
   * - VDD
     - (100, 20), channel 14-15
     - 4.50 to 1.73
     - 11.22 to 8.34
     - 0 to 0
   * - VDD
     - (150, 100), array
     - 4.30 to 2.13
     - 12.91 to 10.51
     - 3 to 2
   * - VDD
     - (130, 100), array
     - 4.26 to 2.19
     - 11.44 to 9.34
     - 4 to 4
   * - VDD
     - (40, 120), channel 2-3 top
     - 4.22 to 0.92
     - 9.77 to 6.08
     - 2 to 2

The straps did the work. The padding spread the buffers within their squares
but moved few across a square's edge: the 13 squares that held a hot spot of
either rail held 28 clock buffers before and 26 after. Its share of the gain is
small and was not measured alone. About three quarters of the
remaining drop is the mesh's, at the points farthest from each rail's bumps.

Timing after the grid changes
-----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - before (freeze, c2259b9)
     - after (72dbfed)
   * - setup at SS, worst of the modes
     - +27.5 ps
     - +22.2 ps
   * - hold at FF, worst of the modes
     - +8.5 ps
     - +8.7 ps
   * - clock skew at TT (sign-off)
     - 11.8 ps
     - 11.5 ps
   * - port registers from the mean arrival
     - 7.1 ps
     - 6.0 ps
   * - SLVT share of the routed cells
     - 11.3%
     - 12.9%
   * - utilization after routing
     - 63.1%
     - 62.8%
   * - global-route overflow, router DRC
     - 1 track, 0 edges short; 0
     - 1 track, 0 edges short; 0

The worst setup path after the changes runs from ``u_lsq.y_q[40]`` to
``u_lsq.partial[5][17]`` (+22.2 ps, ``func`` and ``mbist`` at SS), within the
least-squares unit's multiplier, as before (``u_lsq.y_q[26]`` to
``u_lsq.partial[3][34]``, +27.5 ps). The worst hold path is ``scan_in[2]`` to
``u_capture.g_bank[11].u_ram.rdata[13]`` at FF (+8.7 ps). The half-pitch M5
left M5 at 9.6% of its tracks at global route (10.4% before) and left
the congestion unchanged.

Runs that failed or taught something
------------------------------------

- The first flow with the fixes (channel straps judged by the union of cuts
  over all rails) missed a core VDD strap that stops short inside channel 6-7,
  and VDD at the channel's top rose to 12.9 mV (measured under the first,
  misaligned virus stimulus, 85.8 mW). The script now judges each
  rail alone.
- The first whole ``make signoff`` after the fixes (commit a79c423) failed
  sign-off's electrical check: hold repair had left ``scan_en`` driving nine
  scan-output gates beside its delay cell, with no buffer after the port.
  The repair and ECO stages now put a ``BUFx4`` back on such a port, and the
  next run (72dbfed) passed.
- The virus run's first aligned stimulus was found misaligned by a probe; the
  run record Power workload describes it.

Not checked: current density (the kit has no limit), the drop at the FF and SS
corners (sign-off solves at TT), and the padding's effect alone.
