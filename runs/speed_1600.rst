Speed grade 1600
================

The 1.6 GHz grade, ``bayeux_tce_1600``, is release 1.2's function with
``clk_sample`` at 625 ps, built in ``build/1600/`` from a copy of release 1.2's
patched sources by the same flow with the grade's settings
(``flow/bayeux_tce/grade_1600.tcl``, ``constraints/1600/``). Run record Speed
grade 1600, start, has release 1.2 at 625 ps before any change: 1,615 failing
endpoints, worst -66.8 ps, and the two detector hops at -33.2 and -43.1 ps.
This record keeps each run that decided something on the way to the grade's
sign-off.

Synthesis
---------

The first synthesis of the copy ran untimed. The grade's mode files set
``sample_cycle`` and read the base's mode file from ``constraints/``, and
synthesis reads only files under the folders it is given, so the nested file
was refused with a warning (SDC-002) and the netlist was mapped with no clock.
``SDC_READ_DIRS`` now names ``constraints/`` for the grade. At 625 ps medium
effort gave 56,133 cells, and high effort 55,279 cells (area 16,785 um2),
which its own rating puts 0.9% better. High effort is kept
(``SYNTH_EFFORT_1600``). Its estimate of the layout still misses 625 ps by
8 ps on the ``tgt_*`` output paths, which layout repair recovered.

Floorplan and placement
-----------------------

The first placement with the detector's region put its registers all over
the west part: the scan swap replaces each register by a new scan cell, and
the new cell did not join the region's group. The floorplan check's region
check failed. ``flow/stages/scan_swap.tcl`` now gives the new cell the old
one's group. The placed design then passed every floorplan and scan check:

.. code-block:: text

   ok   utilization 62.2% (cells 9354 um2, macros 8778 um2, core 29132 um2), target 62% +-2, grade limit 65%
   ok   SLVT 9951 of 57117 cells, 17.4%, limit 25%
   ok   96 detector registers, 0 outside their region
   ok   13 ted_mid1 registers, 0 not fixed at 157.5 um (thirds from the region's east edge at 114.5 um) and mid-height
   ok   13 ted_mid2 registers, 0 not fixed at 200.5 um (thirds from the region's east edge at 114.5 um) and mid-height
   ok   15 chains of clk_sample, 742 to 743 registers
   check_floorplan: all passed

Routed layouts
--------------

Three routed layouts decided the grade. Figures are the routed check's at SS
and FF with its own extraction, and the IR figures are sign-off's ``power,ir``
run on the grade's virus run at 625 ps, with the hot spots of
``make ir_hotspots_1600``.

.. list-table::
   :header-rows: 1

   * - layout
     - setup SS (ps)
     - hold FF (ps)
     - SLVT
     - power (mW)
     - drop VDD, VSS
     - worst square below the mesh
     - verdict
   * - 1, the grade's settings
     - +15.1
     - +8.0
     - 24.1%
     - 96.9
     - 1.96%, 1.93%
     - 4.16 mV, VSS at (100, 120)
     - hot spot
   * - 2, channel rails fed at the middle
     - +19.5
     - +7.7
     - 25.3%
     - 97.3
     - not kept
     - 3.42 mV, VSS at (100, 120)
     - SLVT over 25%
   * - 3, SLVT cap after the global-route repair
     - +19.4
     - +6.1
     - 23.9%
     - 97.1
     - 1.95%, 1.81%
     - 3.37 mV, VSS at (100, 120)
     - passes

Layout 1 met every timing, layout and sign-off check that its first trial
ran (sign-off's placement, routing, DRC, LVS, slack, clocks and SDC groups all
passed, setup +15.1 ps and hold +8.0 ps), but one square was a hot spot:

.. code-block:: text

   VSS   (100, 120)           4.16     10.98              2  FILLER_442_1886 (103.0, 120.4)
   ir_hotspots: FAIL, 1 squares of 10 um above 3.78 mV below the mesh

It lies at the top of channel 6-7, the square that the IR closure cured by
feeding both ends of each channel's 4.6 um rails (run record IR closure). The grade's square
holds 52 cells against release 1.2's 39, most of them SRAM pin drivers that
repair upsized for 625 ps (nine ``INVx5`` against five), and its current runs
through the same rails. The grade now also feeds each channel rail near its
middle (``flow(channel_feed_middle)``, 20 more M5 straps in 10 channels),
which brought the square to 3.42 mV (layout 2).

Layout 2 ended at 25.3% SLVT. The setup repair on the global routes swaps
thresholds freely, and took the share from 20.6% after the tree to 24.1% in
layout 1 and to 25.3% here. The global-route stage now brings the share back
under the flow's 24% cap when its repair went over it, by the tree stage's
``recover_lvt``, and mends setup again without swaps (858 cells went back to
LVT, setup +13.3 ps after them). A layout under the cap, such as release
1.2's, is not touched, and release 1.2's DEF kept its checksum.

Sign-off
--------

``make signoff_1600 THREADS=8 SIGNOFF_ARGS=--record`` at commit 3f97250
cleaned the grade's build, rebuilt it (the same layout 3), ran every project
check of the grade, the whole sign-off, the hot-spot check and the hand-off
with its check, all passing:

.. code-block:: text

   SIGNOFF PASS bayeux_tce_1600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=55258 cell_area_um2=9578.4 wire_length_um=3.3466e+05 power_mw=97.124 period_ns=0.625
            setup_slack_ns=0.019432 hold_slack_ns=0.00566 timed_endpoints=82177 exceptions=13
   ir_hotspots: VSS worst below the mesh 3.37 mV, median square 1.09 mV, limit 3.78 mV
   ir_hotspots: PASS, no hot spot
   check_handoff: 67 passed, 0 failed

The worst setup path is in the fit's multiplier again (``u_lsq.y_q[2]`` to
``u_lsq.partial[0][35]``, +19.4 ps at SS). The worst hold is +5.7 ps at FF
from ``haddr[0]`` to ``u_regs.bus_addr[0]``, an AHB input whose 900 ps
budget the grade shares with release 1.2 (whose worst hold is +8.7 ps). The outputs keep +70.9 ps
of setup (``tgt_write_current``), the port registers lie within 5.4 ps of the
mean clock arrival at SS, and the clock slew is 38.8 ps at TT. Static drop is
1.95% on VDD (12.3 mV) and 1.81% on VSS (11.4 mV) at 97.1 mW, coverage 100% of
lines and 98.6% of branches, and the mutants 30 of 30 and 17 of 20 in control,
as for release 1.2. ``runs/signoff.csv`` holds the recorded figures.

Timing-error hops
-----------------

``make hops_1600`` on layout 3, worst path of each hop at SS:

.. code-block:: text

   input     u_ingress.data_q[8] -> u_ted.lane_error[28]   from 101.7 to 108.3 um  wire 11.2 um  cells 13  slack  61.3 ps
   detector  u_ted.lane_error[30] -> u_ted.err[7]          from 114.4 to 114.1 um  wire 62.1 um  cells 15  slack  46.2 ps
   stage1    u_ted.err_valid -> ted_mid1_valid             from 114.4 to 156.8 um  wire 42.1 um  cells  1  slack 384.2 ps
   stage2    ted_mid1_error[11] -> ted_mid2_error[11]      from 159.9 to 202.0 um  wire 41.9 um  cells  1  slack 405.8 ps
   output    ted_mid2_error[7] -> ted_error[7]             from 202.9 to 228.2 um  wire 32.4 um  cells  1  slack 426.8 ps
   port      ted_error[9] -> ted_error[9] (pin)            from 228.8 to 244.6 um  wire 16.0 um  cells  3  slack  97.6 ps

Both hops with logic now start and end inside the region, and the westward
hop is gone. The detector hop's 62 um is the summed length of its nets with
their branches, not a distance: its ends lie 2 um apart. The input hop went
from -33.2 to +61.3 ps and the detector hop from -43.1 to +46.2 ps, and the
three wire-only hops share the 129 um east of the region at 32 to 42 um each.

Classes after
-------------

``make hops_1600`` also sorts the failing endpoints of layout 3: none in any
mode, against the 1,615 of the start.

.. list-table::
   :header-rows: 1

   * - class (``func`` setup at SS)
     - start, endpoints and worst (ps)
     - layout 3
   * - ``u_lsq`` logic depth and fan-out
     - 414, -66.8
     - 0
   * - ``u_array`` logic depth, fan-out and wire
     - 1,066, -61.1
     - 0
   * - ``u_ted`` logic depth
     - 53, -48.5
     - 0
   * - ``u_peak`` logic depth and fan-out
     - 59, -44.6
     - 0
   * - ``u_regs`` fan-out
     - 23, -36.4
     - 0

No RTL change was needed, so ``speed_grade/1600/`` holds no RTL patch.

Clock tree
----------

.. code-block:: text

   clock       corner   sinks   min ps  mean ps   max ps skew ps  srams    sram offset  port offset   slew ps
   clk_sample  ss       11167    262.7    268.1    279.7    16.9     21    +1.1..+11.6          4.2      52.9
   clk_sample  tt       11167    192.4    197.3    206.7    14.3     21     +0.1..+9.4          2.9      38.8
   clk_sample  ff       11167    151.4    156.9    164.7    13.3     21     -0.5..+7.8          3.6      32.6
   hclk        ss         122    282.5    283.4    284.0     1.5      0              -          0.6      18.3

Power by unit
-------------

Layout 1's virus run at 625 ps (``scripts/unit_power.py`` on its sign-off
folder), 96.9 mW at SS against 82.2 mW for release 1.2 at 714 ps:

.. code-block:: text

   unit         cells  internal switching  leakage  Liberty    SRAM    total  share
   capture       1736     1.200     1.670   0.0317    2.902   29.28   32.182   33.2
   array        34805    26.741    13.168   0.7395   40.648    0.00   40.648   41.9
   records       4829     2.173     0.002   0.0729    2.248   11.00   13.248   13.7
   clock          465     1.334     3.668   0.0163    5.018    0.00    5.018    5.2
   all         308437    33.828    19.263   1.7104   54.801   42.11   96.911  100.0

The SRAMs count 42.1 mW as the limits state, and logic and clock take
54.8 mW, 4.8 mW more than the plan's estimate of about 50 mW, with leakage at
1.71 mW against 1.2 mW for the higher SLVT share. The array still draws most
of the logic's power.

Thread count
------------

Layout 1 was routed once at 4 threads and once at 8, with the same figures
(setup +15.1 ps, hold +8.0 ps, 24.1% SLVT, 63.6% routed). Every run of this
record is at 8 threads.

Placement by unit
-----------------

.. image:: speed_1600.png
   :width: 700

``runs/speed_1600.png`` (drawn by ``scripts/unit_map.py`` and
``scripts/unit_picture.py`` from ``build/1600/final.def``) shows the
detector's region at the east end of the west part, where only the bounded
registers stand, the corridor stages at 157.5 and 200.5 um and the hops east
to the output register. The detector's logic outside the bounded registers
(its squares and sums for the record) still sits in the array.

Not run
-------

The late rise of ``mbist_en`` that the grade's restated BIST-entry window
covers is not in the testbench. It was simulated only in a directed run
(interface document, section Resets). Current density was not judged, as for
release 1.2.
