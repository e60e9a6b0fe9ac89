Static drop at the slow corner
==============================

The specification states every target at SS, 0.63 V, 100 C, the static IR
drop among them, but release 1.0 took power and drop at sign-off's default
typical corner (0.7 V, 25 C). The limits now name the slow corner for power
(``[power] corner = "SS"``). This record judges the release 1.0 layout at that
corner, restates the plan's hot-spot rule as a share of the corner's supply,
and measures the share of the clock-buffer padding in the IR fixes. The layout
was not changed.

All runs below are ``signoff run signoff/bayeux_tce.toml --only
lock,power,ir`` with the limits as now locked, on layouts rebuilt by make at 8
threads with the flow of commit 9681b73 (release 1.0's flow with the padding
switch added):

.. list-table::
   :header-rows: 1

   * - layout
     - make command
     - ``final.def`` sha256
     - sign-off folder
   * - release 1.0
     - ``make eco``
     - ``5032d04eb5f3c409...``, the released one
     - ``build/ir_ss_after``
   * - before the fixes
     - ``make eco BUILD=build/flow_before IR_FIXES=0``
     - ``8837bd4f4c3011a5...``
     - ``build/ir_ss_before``
   * - straps without padding
     - ``make eco BUILD=build/flow_nopad CLOCK_PADDING=0``
     - ``83f19003190234aa...``
     - ``build/ir_ss_nopad``

Power at SS
-----------

Sign-off measured 82.18 mW on the virus run at SS, against 90.04 mW at the
typical corner in the release 1.0 record. The logic draws less at 0.63 V, and
the SRAMs stay at their specified 36.8 mW, so the current is about the same
(130 mA against 129 mA) and the drop in mV changes little. Leakage at 100 C is
1.22 mW. By unit (``scripts/unit_power.py build/ir_ss_after``):

.. code-block:: text

   unit         cells  internal switching  leakage  Liberty    SRAM    total  share
                             mW        mW       mW       mW      mW       mW      %
   ingress       1250     0.679     0.198   0.0189    0.896    0.00    0.896    1.1
   ted           1592     0.804     0.438   0.0316    1.274    0.00    1.274    1.6
   capture       1783     1.025     1.451   0.0251    2.501   25.60   28.101   34.2
   array        32755    21.477    10.929   0.6076   33.014    0.00   33.014   40.2
   profile        158     0.037     0.006   0.0016    0.045    1.60    1.645    2.0
   peak          2136     0.002     0.001   0.0415    0.045    0.00    0.045    0.1
   lsq          12112     0.002     0.001   0.3623    0.366    0.00    0.366    0.4
   records       4468     1.920     0.002   0.0640    1.986    9.60   11.586   14.1
   regs          2537     0.476     0.005   0.0448    0.526    0.00    0.526    0.6
   mbist          180     0.005     0.001   0.0027    0.008    0.00    0.008    0.0
   reset           15     0.008     0.000   0.0004    0.009    0.00    0.009    0.0
   clock          465     1.368     3.249   0.0178    4.635    0.00    4.635    5.6
   ports          187     0.016     0.063   0.0019    0.081    0.00    0.081    0.1
   all         313620    27.821    16.344   1.2202   45.384   36.80   82.184  100.0

The SRAM figures rest on the limits' stated power per macro and typical-only
views, so power and drop are estimates, as sign-off notes.

Drop at SS
----------

The limit of 2.4% at the virus power is 15.12 mV of 0.63 V. Sign-off's IR
check passed on every layout:

.. code-block:: text

   build/ir_ss_after    drop/VDD  1.7432 % (at most 2.4), 11 mV at rebuffer1235 (105.516, 75.33)
   build/ir_ss_after    drop/VSS  1.4884 % (at most 2.4), 9.38 mV at clkbuf_leaf_63__012066_ (134.892, 100.98)
   build/ir_ss_before   drop/VDD  2.0232 % (at most 2.4), 12.7 mV at clkbuf_leaf_54__012066_ (117.774, 44.55)
   build/ir_ss_before   drop/VSS  2.2886 % (at most 2.4), 14.4 mV at clkbuf_leaf_52_clk_sample (101.412, 120.42)
   build/ir_ss_nopad    drop/VDD  1.7554 % (at most 2.4), 11.1 mV at rebuffer1220 (105.462, 75.33)
   build/ir_ss_nopad    drop/VSS  1.5059 % (at most 2.4), 9.49 mV at clkbuf_leaf_63__012066_ (134.892, 100.98)

.. list-table::
   :header-rows: 1

   * - rail
     - release 1.0 at TT (record of 72dbfed)
     - release 1.0 at SS
     - before the fixes at TT
     - before the fixes at SS
   * - VDD
     - 11.34 mV (1.62%)
     - 10.98 mV (1.74%)
     - 13.35 mV (1.91%)
     - 12.75 mV (2.02%)
   * - VSS
     - 9.77 mV (1.40%)
     - 9.38 mV (1.49%)
     - 15.18 mV (2.17%)
     - 14.42 mV (2.29%)

At 1.25 times the virus power, as the specification states it, the block
drops 13.7 mV (2.18%) on VDD and 11.7 mV (1.86%) on VSS at SS, against 3%
(18.9 mV).

The maps share one scale of 0 to 16 mV with those of release 1.0 in the run
record IR closure (``scripts/ir_picture.py``):

.. list-table::

   * - .. image:: ir_after_vdd.png
          :width: 100%
     - .. image:: ir_ss_after_vdd.png
          :width: 100%
   * - .. image:: ir_after_vss.png
          :width: 100%
     - .. image:: ir_ss_after_vss.png
          :width: 100%
   * - .. image:: ir_ss_before_vdd.png
          :width: 100%
     - .. image:: ir_ss_before_vss.png
          :width: 100%

The first two rows are release 1.0 at TT (left) and at SS (right); the last
row is the layout from before the fixes at SS. The worst drop by region at
SS, from sign-off's voltage files (``scripts/ir_regions.py
build/ir_ss_after/ir``):

.. code-block:: text

   rail  region               nodes   worst mV  worst %  median mV  median %  worst node
   VDD   capture north        26235   9.25      1.47     6.94       1.10      FILLER_309_1903 (103.9, 84.5)
   VDD   capture south        26098   8.76      1.39     6.45       1.02      u_capture.g_bank[13].u_ram.u_macro (81.0, 22.3)
   VDD   west band            61778   10.98     1.74     8.05       1.28      FILLER_275_1935 (105.6, 75.3)
   VDD   array                147329  10.46     1.66     6.75       1.07      FILLER_230_2391 (130.2, 63.5)
   VDD   east                 52180   7.58      1.20     4.87       0.77      u_profile.u_ram.u_macro (193.3, 100.4)
   VSS   capture north        26407   9.14      1.45     6.50       1.03      FILLER_441_236 (13.9, 120.4)
   VSS   capture south        25926   8.72      1.38     7.11       1.13      u_capture.g_bank[8].u_ram.u_macro (5.3, 21.9)
   VSS   west band            61778   9.21      1.46     6.93       1.10      clkbuf_leaf_28_clk_sample (76.2, 58.9)
   VSS   array                147329  9.38      1.49     5.95       0.94      clkbuf_leaf_63__012066_ (134.9, 101.0)
   VSS   east                 52180   6.95      1.10     4.54       0.72      FILLER_444_4090 (222.0, 121.0)

The channel rows of the table are in ``build/ir_maps/ss_after/regions.txt``.
``scripts/ir_split.tcl`` with sign-off's SS power and supply puts 2.53 mV of
the VDD drop and 2.20 mV of the VSS drop below the mesh. The mesh takes 7.57 mV
on VDD, 0.01 mV over the 7.56 mV (1.2% of 0.63 V) that the plan's split gives
it, and 6.45 mV on VSS. The split is a planning budget; the limit is the sum,
and it holds with 4.1 mV to spare.

Hot spots at SS
---------------

The plan's rule was a square of 10 um more than 4.2 mV below the mesh, half of
the 1.2% share of 0.7 V. It now reads 0.6% of the supply of the corner that
the limits name, 3.78 mV at SS. ``make ir_hotspots`` solves the sign-off
layout with sign-off's power and supply and fails on a hot spot, and ``make
signoff`` runs it after the sign-off command. On the layout from before the
fixes it failed:

.. code-block:: text

   $ make ir_hotspots IR_DEF=build/flow_before/final.def IR_SIGNOFF=build/ir_ss_before \
       IR_SOURCES=build/flow_before/power_sources.toml HOTSPOT_OUT=build/ir_maps/ss_hotspots_before
   ir_hotspots: supply 0.630 V, limit 3.78 mV (0.6% of it) below the mesh
   VDD   (100, 120)           4.78     10.92              2  FILLER_440_1899 (103.7, 120.2)
   ...
   VSS   (100, 120)           7.49     13.71              2  FILLER_441_1855 (101.3, 120.4)
   ir_hotspots: FAIL, 17 squares of 10 um above 3.78 mV below the mesh
   make: *** [mk/ir.mk:49: ir_hotspots] Error 1

On the release layout it passed:

.. code-block:: text

   ir_hotspots: VDD worst below the mesh 2.53 mV, median square 1.02 mV, limit 3.78 mV
   ir_hotspots: VSS worst below the mesh 2.20 mV, median square 1.00 mV, limit 3.78 mV
   ir_hotspots: PASS, no hot spot

Share of the clock-buffer padding
---------------------------------

``CLOCK_PADDING=0`` builds the grid fixes without the two free sites on each
side of a clock buffer. Timing of that layout closed in the flow (clk_sample
setup at SS +19.6 ps, hold at FF +10.2 ps, against +15.7 and +10.1 ps with the
padding). At SS:

.. list-table::
   :header-rows: 1

   * - layout
     - power
     - VDD drop
     - VSS drop
     - VDD below the mesh
     - VSS below the mesh
     - hot spots
   * - before the fixes
     - 82.15 mW
     - 12.75 mV
     - 14.42 mV
     - 4.78 mV
     - 7.49 mV
     - 17
   * - straps, no padding
     - 82.53 mW
     - 11.06 mV
     - 9.49 mV
     - 2.53 mV
     - 2.23 mV
     - 0
   * - straps and padding (release)
     - 82.18 mW
     - 10.98 mV
     - 9.38 mV
     - 2.53 mV
     - 2.20 mV
     - 0

In every one of the 17 hot squares of the layout from before the fixes, the
layouts with and without padding hold the same number of clock buffers
(``scripts/ir_hotspots.py --compare-def``), because two sites (0.11 um) move a
buffer within its square:

.. code-block:: text

   rail  square (um)      below mV  total mV  clock buffers     nopad   release  worst node
   VDD   (100, 120)           4.78     10.92              2         2         2  FILLER_440_1899 (103.7, 120.2)
   VDD   (110, 40)            4.71     11.91              4         4         4  clkbuf_leaf_54__012066_ (117.8, 44.5)
   VDD   (160, 100)           4.24     11.75              5         3         3  _063241_ (160.5, 102.3)
   VDD   (100, 70)            4.16     11.82              0         2         2  rebuffer1198 (106.3, 73.7)
   ...
   VSS   (100, 120)           7.49     13.71              2         2         2  FILLER_441_1855 (101.3, 120.4)
   VSS   (90, 120)            7.46     13.68              0         0         0  FILLER_441_1825 (99.7, 120.4)

The padding's share of the gain is 0.08 mV of 1.77 mV on VDD and 0.11 mV of
5.04 mV on VSS, and none below the mesh on VDD. The straps at the channel ends
and the M5 pitch cleared the hot spots; the padding did not. It is kept,
because it lowers the worst drop a little on both rails and the release
layout closed timing with it, so the layout stays as released. The documents
no longer name it as a cause of the cure.

Not run
-------

Timing was not run again, since the layout did not change. The flow's timing
of the layout without padding is the flow's own report, not sign-off's.
Current density was not judged.
