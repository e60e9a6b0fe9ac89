First synthesis and placement
=============================

The whole RTL at ``LAGS`` = 96 was synthesized at the real 714 ps sample clock
and taken through floorplan, scan swap, global placement, scan stitching and
legal placement with ``make flow`` at commit 608f541.

Size and the LAGS choice
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 53,311
   * - registers
     - 11,262
   * - clock gates
     - 16
   * - SRAMs
     - 21
   * - synthesized cell area
     - 16,613 um2
   * - placed cells, taps and scan flops included
     - 55,028 (11,254 scan flops)

The array alone is about 30,000 cells at 96 lags, 299 cells a lag cell. The
rule of the plan, section Size, allows 96, 64, 48, 40 or 32 lags. 96 is the
largest of them and gives the count nearest 80,000, so ``LAGS`` stays at 96.
A value above 96 needs the same two passes and would add lags that idle in the
last pass. The design is therefore about 55,000 instances, not the planned
80,000, and the planned size is corrected in the plan. Nothing is padded.

Floorplan
---------

The outline is 244.62 x 122.31 um (die), 242.46 x 120.15 um (core), 2:1 with
the long side east-west. Utilization is 61.7%: 9,193 um2 of placed cells and
8,778 um2 of macros over 29,132 um2 of core, measured by
``scripts/check_floorplan.tcl`` on the placed scan netlist before the clock
tree. The capture buffer takes x = 1.1 to 114.5 um, the array runs to 189.1 um
and the record SRAMs start at 201.5 um. The SRAM channels are 8.64 um wide.

Placed timing
-------------

.. list-table::
   :header-rows: 1

   * - mode
     - WNS clk_sample (ps)
     - WNS hclk (ps)
     - TNS (ps)
   * - func
     - +22.1
     - +521.0
     - 0
   * - mbist
     - +22.1
     - +521.0
     - 0
   * - shift
     - +466.7
     - +521.0
     - 0

Both targets of this stage (no worse than -36 ps on ``clk_sample`` and
-100 ps on ``hclk``) are met. The worst ``clk_sample`` path runs in the peak
unit from ``y_max`` to the divisor register. The ``hclk`` figure is the same
in every mode because its worst path is the 714 ps crossing bound. Synthesis's
own estimate missed 714 ps by 149 ps on ideal wires before repair, and
placement repair closed it. SLVT is 13.9% of the placed cells (limit 25%).

Scan
----

Twelve chains of 928 or 929 flops on ``clk_sample`` and four of 28 or 29 on
``hclk``, one clock domain each and balanced within 10% inside a domain. The
reset synchronizers' flops are off the chains, and no chain ends on a
synchronizer's first stage.

Early sign-off
--------------

``signoff run signoff/bayeux_tce.toml --early build/flow/6_legal_place.def``
passed lock, placement (taps), exceptions (3 of 3), constrained (26 of 26) and
sdc (33 of 33), with 82,167 timed endpoints.

Not checked here: clock trees, routing, hold, parasitics and IR drop.
