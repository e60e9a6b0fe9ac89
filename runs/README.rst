Runs
====

One row for each run of the flow that decided something. Figures are at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's
uncertainties, in mode ``func`` unless the row says otherwise. Placed timing
uses estimated wires and ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS clk_sample (ps)
     - WNS hclk (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first synthesis
     - 608f541
     - synthesis
     - -149 (ideal, unrepaired)
     -
     - -85,630
     -
     -
     -
     - 16,613
     - `first_synthesis.rst`
   * - first placement
     - 608f541
     - legal placement
     - +22.1
     - +521.0
     - 0
     - not judged
     - not routed
     - not routed
     - 9,193 placed
     - `first_synthesis.rst`
   * - early IR estimate
     - 6137d8c
     - legal placement
     -
     -
     -
     -
     -
     -
     -
     - `ir_early.rst`: 9.18 mV (1.31%) VDD, 7.12 mV (1.02%) VSS
   * - first routed design, whole sign-off
     - f9d209e
     - GDS, ECO, SIGNOFF PASS
     - +33.4
     - +477.5 (flow)
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 9,392
     - `first_signoff.rst`
   * - scan outputs gated, chains 15 and 1
     - 8618993
     - GDS, ECO, routed checks
     - +27.5
     - +541.0 (flow)
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 9,591 routed
     - `freeze_signoff.rst`
   * - RTL freeze, ``make signoff`` from clean
     - c2259b9
     - GDS, ECO, hand-off, SIGNOFF PASS
     - +27.5
     - +541.0 (flow)
     - 0
     - +8.5 (FF, ``shift``)
     - 0
     - 0
     - 9,442 (sign-off)
     - `freeze_signoff.rst`
   * - virus stimuli on the freeze layout (four runs of ``--only power,ir``)
     - 22898e8, 8ca7711
     - sign-off power and IR
     -
     -
     -
     -
     -
     -
     -
     - `power_workload.rst`: 75.6 to 90.1 mW, IR 1.70% to 2.17%
   * - freeze layout rebuilt with ``IR_FIXES=0``, settled virus
     - 8ca7711
     - GDS, sign-off power and IR, 16 hot spots
     - +27.5 (freeze)
     -
     - 0
     - +8.5 (freeze)
     - 1 track, 0 edges short
     - 0
     - 9,442 (sign-off at freeze)
     - `ir_closure.rst`: 13.35 mV VDD, 15.18 mV VSS
   * - first grid fixes, channel feeds judged over all rails
     - work tree before 53fe8cf
     - GDS, ECO, sign-off power and IR
     - +21.0 (flow)
     -
     - 0
     - +10.1 (flow, FF)
     - 1 track, 0 edges short
     - 0
     -
     - `ir_closure.rst`: VDD 12.9 mV at channel 6-7
   * - grid fixes with each rail judged alone
     - 53fe8cf
     - GDS, ECO, sign-off power and IR
     - +16.4 (flow)
     -
     - 0
     - +10.1 (flow, FF)
     - 10 tracks, 0 edges short
     - 0
     -
     - `ir_closure.rst`: 11.28 mV VDD, 9.77 mV VSS, no hot spot
   * - ``make signoff --record`` from a clean clone
     - a79c423
     - GDS, ECO, hand-off, SIGNOFF FAIL (electrical)
     - +23.9
     -
     - 0
     - +9.0 (FF)
     - 1 track, 0 edges short
     - 0
     - 9,364 (sign-off)
     - `ir_closure.rst`: ``scan_en`` drove logic without a port buffer
   * - ``make signoff --record`` from a clean clone
     - 72dbfed
     - GDS, ECO, hand-off, SIGNOFF PASS
     - +22.2
     -
     - 0
     - +8.7 (FF)
     - 1 track, 0 edges short
     - 0
     - 9,364 (sign-off)
     - `ir_closure.rst`, `signoff.csv`
   * - ``make signoff --release`` from a clean clone (release 1.0)
     - a4e73c2
     - GDS, ECO, hand-off, SIGNOFF PASS
     - +22.2
     -
     - 0
     - +8.7 (FF)
     - 1 track, 0 edges short
     - 0
     - 9,364 (sign-off)
     - `release_1.0.rst`
   * - sign-off power and IR at SS of the release 1.0 layout, the layout
       from before the fixes and one without clock-buffer padding
     - 9681b73
     - power and IR only
     -
     -
     -
     -
     -
     -
     -
     - `ir_slow_corner.rst`: 10.98 mV VDD, 9.38 mV VSS; without padding
       11.06 and 9.49 mV; before the fixes 12.75 and 14.42 mV, 17 hot spots
   * - ``make signoff --record`` from a clean clone, power and IR at SS
     - 54366e7
     - GDS, ECO, hot spots, hand-off, SIGNOFF PASS
     - +22.2
     -
     - 0
     - +8.7 (FF)
     - 1 track, 0 edges short
     - 0
     - 9,364 (sign-off)
     - `ir_slow_corner.rst`, `signoff.csv`: 82.18 mW, 1.74% VDD, 1.49% VSS
   * - ``make signoff --release`` from a clean clone (release 1.1)
     - 1bad367
     - GDS, ECO, hot spots, hand-off, SIGNOFF PASS
     - +22.2
     -
     - 0
     - +8.7 (FF)
     - 1 track, 0 edges short
     - 0
     - 9,364 (sign-off)
     - `release_1.1.rst`
   * - ECO ``lock_irq`` on release 1.1's database, ``make signoff --record``
       from a clean clone
     - 76cb2f0
     - base GDS, ECO, hot spots, hand-off, SIGNOFF PASS (``bayeux_tce-lock_irq``)
     - +22.2
     -
     - 0
     - +8.7 (FF)
     - 1 track, 0 edges short (base)
     - 0
     - 9,373 (sign-off)
     - `eco_lock_irq.rst`, `signoff.csv`: 113 cells added, 0 moved, 231 nets rerouted
   * - ``make signoff --release`` from a clean clone (release 1.2, ECO layout)
     - f9d0d86
     - base GDS, ECO, hot spots, hand-off, SIGNOFF PASS (``bayeux_tce-lock_irq``)
     - +22.2
     -
     - 0
     - +8.7 (FF)
     - 1 track, 0 edges short (base)
     - 0
     - 9,373 (sign-off)
     - `release_1.2.rst`
   * - 1.6 GHz grade, release 1.2's layout re-timed at 625 ps
     - 7e7fee4
     - routed (release 1.2's)
     - -66.8 (1,615 endpoints)
     -
     - -38,257
     - no failure (FF)
     -
     -
     -
     - `speed_1600_start.rst`
   * - 1.6 GHz grade, layout 1 (detector region, corridor from it)
     - 40cef8a
     - GDS, ECO; hot spot 4.16 mV on VSS
     - +15.1
     -
     - 0
     - +8.0 (FF)
     - 2 tracks, 0 edges short
     - 0
     - 9,601 (sign-off)
     - `speed_1600.rst`, 96.9 mW, 24.1% SLVT
   * - 1.6 GHz grade, layout 2 (channel rails fed at the middle)
     - cc7089a
     - GDS, ECO; SLVT 25.3%
     - +19.5
     -
     - 0
     - +7.7 (FF)
     - not kept
     - 0
     - not kept
     - `speed_1600.rst`, 97.3 mW, worst square 3.42 mV
   * - 1.6 GHz grade, layout 3, ``make signoff_1600 --record``
     - 3f97250
     - GDS, ECO, hot spots, hand-off, SIGNOFF PASS (``bayeux_tce_1600``)
     - +19.4
     -
     - 0
     - +5.7 (FF)
     - 2 tracks, 0 edges short
     - 0
     - 9,578 (sign-off)
     - `speed_1600.rst`, `signoff.csv`: 97.1 mW, 1.95% VDD, 1.81% VSS, 23.9% SLVT
   * - ``make signoff --release`` and ``make signoff_1600 --release`` from a
       clean clone (release 1.3)
     - 493b6e6
     - both grades to GDS, hot spots, hand-offs, SIGNOFF PASS
       (``bayeux_tce-lock_irq``, ``bayeux_tce_1600``)
     - +22.2 and +19.4
     -
     - 0
     - +8.7 and +5.7 (FF)
     - 1 track and 2 tracks, 0 edges short
     - 0
     - 9,373 and 9,578 (sign-off)
     - `release_1.3.rst`
   * - revision B, first floorplans (radius 22, 23 and 24 um)
     - 34b8e9e
     - floorplan; 51 and 43 clusters, then no room for a cluster of three
       rows in a channel
     -
     -
     -
     -
     -
     -
     -
     - `rev_b.rst`
   * - revision B, first full flow
     - 34b8e9e
     - GDS, ECO, routed and floorplan checks
     - +24.3 (flow), +34.6 (routed check)
     - +531.9 (flow)
     - 0
     - +10.1 (flow), +7.3 (routed check, FF)
     - 1 track, 0 edges short
     - 0
     - 9,706 (routed check)
     - `rev_b.rst`: 43 spare clusters, 13.1% SLVT
   * - revision B, ``make judge_rev_b --record``
     - 7f4a70b
     - project checks, hot spots, hand-off, SIGNOFF PASS (``bayeux_tce-rev_b``)
     - +34.6
     -
     - 0
     - +7.3 (FF)
     - 1 track, 0 edges short
     - 0
     - 9,557 (sign-off)
     - `rev_b.rst`, `signoff.csv`: 83.1 mW, 1.72% VDD, 1.49% VSS
   * - ``make signoff --release`` from a clean clone (release 1.4)
     - 0062537
     - four layouts to GDS, DEFs equal to the released ones, project checks,
       hot spots, hand-off, SIGNOFF PASS (``bayeux_tce-rev_b``)
     - +34.6
     -
     - 0
     - +7.3 (FF)
     - 1 track, 0 edges short
     - 0
     - 9,557 (sign-off)
     - `release_1.4.rst`
   * - mute, first metal change on revision B
     - 70ee650
     - change, held routing of 22 nets, GDS; floorplan check failed on the
       routed layout's utilization, equivalence undecided without the
       register's name
     - +24.3 (flow), +34.6 (routed check)
     - +531.9 (flow)
     - 0
     - +9.9 (flow), +7.3 (routed check, FF)
     - none (22 nets alone)
     - 0
     - 9,706 (routed check)
     - `eco_ted_mute.rst`
   * - mute, ``make judge_ted_mute --record``
     - 8fdb97e
     - project checks, hot spots, hand-off, SIGNOFF PASS (``bayeux_tce-ted_mute``)
     - +34.6
     -
     - 0
     - +7.3 (FF)
     - none (22 nets alone)
     - 0
     - 9,557 (sign-off)
     - `eco_ted_mute.rst`, `signoff.csv`: 83.1 mW, 1.72% VDD, 1.49% VSS
   * - ``make signoff --release`` from a clean clone (release 1.5)
     - f0b44a2
     - five layouts to GDS, DEFs equal to the released ones, the change's
       project checks, hot spots, hand-off, SIGNOFF PASS (``bayeux_tce-ted_mute``)
     - +34.6
     -
     - 0
     - +7.3 (FF)
     - none (22 nets alone)
     - 0
     - 9,557 (sign-off)
     - `release_1.5.rst`
