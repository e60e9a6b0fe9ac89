Layout revision B
=================

Revision B is release 1.2's function at 714 ps, built again from synthesis in
``build/rev_b/`` with spare cells, the version field in tie cells and the
detector's region (plan, section Layout revision B). Every figure below is
the flow's or the project's checks' own, from commit 34b8e9e's scripts,
unless a row names sign-off.

Floorplan
---------

The first floorplan covered the logic area within 22 um of a cluster and the
zones within 12 um, and gave 51 clusters. That is well over the plan's
estimate of about 36 for no need: the routed check's limit is 25 um, and
2 um is enough for a cluster's own extent and its shift to free sites. At
23 and 14 um the script placed 43 clusters. At 24 and 15 um it stopped
(``no room for spare cluster 12 near 108.5 11.4 um``): a cluster was then
laid in three rows of up to 4.0 um, which did not fit between the taps of the
4.6 um rows in the channel of capture pair B6 and B7. Clusters now take four
rows of about 2.6 um, and 23 and 14 um are kept.

The first scan stitch stopped with ``no clock port reaches
spare_00_sdfhx1_1``. The floorplan had skipped every pin that is not of
signal use when it wired a cluster, and a flip-flop's CLK pin is of clock
use, so no spare flip-flop had a clock. It now skips only supply pins. The
placed design then passed every floorplan and scan check:

.. code-block:: text

   ok   spares: 43 clusters planned, 43 found, 86 SDFHx1, 172 NAND2x1, 172 NOR2x1, 86 AOI22x1, 86 OAI22x1, 86 XOR2x1, 172 INVx1, 86 BUFx2, 43 TIELOx1, 117.2 um2
   ok   0 spare cells unfixed, open or off their tie, clock, enable or chain
   ok   every one of 55114 logic cells within 22.9 um of a spare cluster (_093946_), limit 25.0 um
   ok   logic cells in the zones of likely changes within 14.7 um (output2567), limit 16.0 um
   ok   8 of 8 version bits with a fixed tie-high and tie-low side by side
   ok   utilization 61.7% without spares, 62.1% with them (spares 117 um2, 0.40% of the core), target 62% +-1
   ok   96 detector registers, 0 outside their region
   ok   15 chains of clk_sample, 748 to 749 registers
   ok   1 chains of hclk, 123 to 123 registers
   check_floorplan: all passed

The chains are six registers longer than release 1.2's 742 to 743 and 118,
which is the 81 ``clk_sample`` and 5 ``hclk`` spare flip-flops.

``make spare_bad_rev_b`` removes cells from the placed DEF and runs the
floorplan check on the result. Without cluster 5 it failed with ``spare
cluster 5 is missing`` and ``43 clusters planned, 42 found``, and the chain
checks failed too, since the cluster's flip-flops had held links of chains 8
and 15. Without the tie-low cell of version bit 0 it failed with ``7 of 8
version bits with a fixed tie-high and tie-low side by side``.

Routed layout
-------------

The first full flow of revision B routed with no overflow left after global
routing's repair (1 track on 1 edge, against 11,168 tracks on 3,201 edges in
the first routes) and no router violation. Its stages, with the flow's own
timing in ``func`` (placed timing on ideal clocks):

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold FF (ps)
     - SLVT
   * - legal placement
     - +35.7
     - -4.3 (before the tree)
     - 17.8%
   * - global route, after repair
     - +21.6
     - +10.0
     - 13.1%
   * - detailed route
     - +24.3
     - +0.3
     - 13.1%
   * - ECO repair, final
     - +24.3
     - +10.1
     - 13.1%

The routed check with its own extraction gave +34.6 ps of setup at SS and
+7.3 ps of hold at FF in all three modes, 13.1% SLVT, 63.4% utilization after
routing (63.0% without spares) and every spare and version pair in place.
The clock report gave 17.7 ps of skew at SS on ``clk_sample`` over 11,248
sinks, the port registers within 8.6 ps of the mean, and a typical slew of
31.4 ps. Equivalence of the routed netlist with the copy's RTL passed with the
spares present, and so did the scan shift through all 16 chains at their new
lengths and the four-state reset simulation of the RTL and of the netlist.

The rebuilt release 1.2 base and ECO layouts and the 1.6 GHz grade, made with
the same shared scripts, equal their released DEFs (``make released_def``),
so no revision setting reached them.

Timing-error hops
-----------------

``make hops_lock_irq`` and ``make hops_rev_b`` time each hop of the timing
error at 714 ps at SS, with the parasitics of each layout's routed check.
Release 1.2 is the layout before revision B.

.. list-table::
   :header-rows: 1

   * - hop
     - release 1.2: wire (um), cells, slack (ps)
     - revision B: wire (um), cells, slack (ps)
   * - input register to detector
     - 22.2, 13, +55.8
     - 11.8, 11, +85.5
   * - detector stage 1 to stage 2
     - 10.7, 18, +45.9
     - 18.8, 14, +51.9
   * - detector to corridor stage 1
     - 75.7 west, 1, +450.0
     - 44.5 east, 1, +484.5
   * - stage 1 to stage 2
     - 80.4, 1, +400.4
     - 41.9, 1, +492.3
   * - stage 2 to the east output register
     - 76.7, 1, +439.5
     - 40.1, 1, +520.7
   * - output register to the pin
     - 16.9, 3, +175.5
     - 16.6, 3, +171.2

The 72 um westward first hop of release 1.2 is gone: the detector stands at
x = 105 to 115 um and every hop after it runs east. Both hops with logic gain
slack, since the input register and both detector stages now sit within
about 20 um of each other, and the wire-only hops share the rest in about
42 um each.

Sign-off
--------

``make judge_rev_b THREADS=8 SIGNOFF_ARGS=--record`` at commit 7f4a70b, on
the layout above, ran every project check of the revision, the whole
sign-off with ``signoff/bayeux_tce_rev_b.toml``, the hot-spot check and the
hand-off, and wrote the figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  slack        72 of 72 items passed
   PASS  clocks       24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS bayeux_tce-rev_b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ir_hotspots: VDD worst below the mesh 2.29 mV, median square 0.92 mV, limit 3.78 mV
   ir_hotspots: VSS worst below the mesh 2.68 mV, median square 0.91 mV, limit 3.78 mV
   ir_hotspots: PASS, no hot spot
   check_handoff: 69 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``bayeux_tce-lock_irq``)
     - revision B (``bayeux_tce-rev_b``)
   * - setup at SS, hold at FF
     - +22.2 ps, +8.7 ps
     - +34.6 ps, +7.3 ps
   * - SLVT share of the routed cells
     - 12.8%
     - 13.1%
   * - utilization placed, routed
     - 61.7% (base), 62.8%
     - 61.7% without spares and 62.1% with them, 63.0% and 63.4%
   * - virus power at SS, SRAMs counted
     - 82.2 mW, 37.0 mW
     - 83.1 mW, 37.0 mW
   * - static drop VDD, VSS
     - 1.74%, 1.49%
     - 1.72% (10.8 mV), 1.49% (9.4 mV)
   * - worst square below the mesh
     - 2.53 mV
     - 2.68 mV (VSS)
   * - clock skew at TT, port registers, slew
     - 11.5 ps, 6.0 ps, 39.0 ps
     - 14.7 ps, 8.5 ps, 31.4 ps
   * - coverage, mutants
     - 100% and 98.6%, 30 of 30 and 17 of 20
     - 100% and 98.6%, 30 of 30 and 17 of 20
   * - synthesized cells, wire length
     - 53,128, 334,762 um
     - 53,207, 335,654 um

The revision needed no hot-spot fix of its own: its grid, channel feeds and
clock-buffer padding are release 1.2's, and its drop and worst square are
within 0.2 mV of release 1.2's. Power by unit was not read again, since the
figures moved by less than a milliwatt. The spares add 117 um2 of
never-switching cells and their leakage.

Not run
-------

No path was timed through a spare, since no spare is wired to logic. The
spare list was not tried by a change: release 1.5 is the first that rewires
spares. Sign-off's ``frozen`` check is not applicable, because revision B is
a new implementation and not a change of a frozen database.
