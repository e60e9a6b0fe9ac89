First routed design and whole sign-off
======================================

The flow of commit f9d209e (``make eco gds``) took the design through clock
trees, global route, detailed route, fill and a scripted ECO to
``build/flow/final.def`` and ``final.gds``. One whole
``signoff run signoff/bayeux_tce.toml --record`` on it gave SIGNOFF PASS:
28 checks passed in every mode (``func``, ``shift``, ``mbist``) at SS, TT and
FF, and frozen, antenna, rebuilt, levels, faults and record had nothing to
judge (ASAP7 has no antenna rules; the figures were recorded in
``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack, any mode and corner
     - +33.4 ps (SS)
   * - worst hold slack
     - +8.7 ps (FF)
   * - clock skew, port-register skew, clock-pin slew at TT
     - 12.4 ps, 7.1 ps, 38 ps
   * - clock latency at SS
     - 278 ps
   * - router violations, DRC and LVS
     - 0, pass, pass
   * - utilization after routing
     - 62.9%
   * - virus power, of it SRAMs
     - 75.6 mW, 36.9 mW
   * - worst static drop at the virus power
     - 13.14 mV, 1.88% (VSS), against 2.4%
   * - coverage of lines and branches
     - 100%, 98.6%

Worst drop per region, from sign-off's voltage maps
(``scripts/ir_regions.py build/signoff_final/ir``); the maps are
``ir_signoff_vdd.png`` and ``ir_signoff_vss.png`` (red at the 2.4% limit):

.. list-table::
   :header-rows: 1

   * - rail
     - west (mV)
     - array (mV)
     - east (mV)
     - worst node
   * - VDD
     - 11.80
     - 11.20
     - 6.65
     - a buffer at the top of a capture-row channel (103.8, 119.6)
   * - VSS
     - 13.14
     - 9.31
     - 6.94
     - a filler at the top of a capture-row channel (101.3, 120.4)

The drop met the limit with the floorplan's grid, so no hot-spot fix was made
and this is the only IR map of the routed design. The worst nodes lie at the
north ends of the SRAM channels in the west part, the farthest points from the
bumps of the middle row. They are the first place to add straps if the power
rises.

Decisions of the runs that led here
-----------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - result
     - fix
   * - tree, repair in ``func`` only
     - shift hold -186.8 ps SS, 1,832 scan-enable pins: ``scan_en`` is timed on
       ``hclk``, whose tree was 150 ps ahead of ``clk_sample``
     - a seven-buffer chain at the ``hclk`` root (296 against 297 ps at SS) and
       repair in all three modes
   * - SRAM clock pins taken off and hung back on the tree
     - SRAMs 10 to 65 ps late, pin slew 105 ps
     - pins left on the net: the tree balances them with the registers (0 to
       11 ps late)
   * - first detailed route
     - 1,831 SRAM pins without access, macros off the M4 tracks
     - SRAM origins on the 0.048 um pitch; 0 violations
   * - routed without repair at global route
     - hold -3.8 ps FF at 6 ends
     - extraction rules at every stage and a repair at global route
   * - hold repair of every end
     - 2,106 buffers for 3 ps
     - repair only the ends that miss (236 buffers)
   * - routed without the ECO
     - hold +0.1 ps FF
     - the ECO stage, now also in CI: +8.7 ps

Not covered by this run: the hand-off views (LEF, Liberty, SPEF, SDC) were not
built, and ``make signoff`` from a clean checkout was not run as one command;
the stages were run in turn.
