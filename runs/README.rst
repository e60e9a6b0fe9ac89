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
   * - trunk spacing and east reset buffer, metal change on release 1.5
     - eac77d9
     - change, held routing of 5 nets with the trunks kept out, GDS, project
       checks
     - +24.3 (flow), +34.6 (routed check)
     -
     - 0
     - +10.1 (flow), +7.3 (routed check, FF)
     - none (5 nets alone)
     - 0
     - 9,706 (routed check)
     - `handoff_acceptance.rst`: trunk check passes, slew 256.7 ps
   * - trunk spacing change, ``make judge_trunk_fix --record``
     - 1c5fc81
     - project checks, hot spots, hand-off, model check, SIGNOFF PASS
       (``bayeux_tce-trunk_fix``)
     - +34.6
     -
     - 0
     - +7.3 (FF)
     - none (5 nets alone)
     - 0
     - 9,557 (sign-off)
     - `handoff_acceptance.rst`, `signoff.csv`: 83.1 mW, 1.72% VDD, 1.49% VSS
   * - ``make signoff --release`` from a clean clone (release 1.6, first start)
     - 0c99ddb
     - six layouts to GDS, DEFs equal to the released ones, project checks;
       SIGNOFF FAIL, no ``build/ted_mute/design.json`` in a clean build
     -
     -
     -
     -
     - none (5 nets alone)
     - 0
     -
     - `release_1.6.rst`
   * - ``make signoff --release`` from a clean clone (second start)
     - a3eb53f
     - six layouts to GDS, DEFs equal; the path report read the parasitics
       while the clock report wrote them
     -
     -
     -
     -
     - none (5 nets alone)
     - 0
     -
     - `release_1.6.rst`
   * - ``make signoff --release`` from a clean clone (release 1.6)
     - 37b5420, then ad8cb35 for the hot spots and hand-off
     - six layouts to GDS, DEFs equal, project checks, SIGNOFF PASS
       (``bayeux_tce-trunk_fix``), hot spots and hand-off in the same build
     - +34.6
     -
     - 0
     - +7.3 (FF)
     - none (5 nets alone)
     - 0
     - 9,557 (sign-off)
     - `release_1.6.rst`

   * - revision C, bias alone
     - 7e429f3
     - GDS, ECO, project checks, virus candidates' power runs
     - +22.3
     -
     - 0
     - +10.1 (FF)
     - none
     - 0
     - 16,483 synthesized
     - `rev_c.rst`: logic 41.12 mW on ``alternate411``, 39.92 mW on ``flip``
   * - revision C with the gated upper part
     - c060587
     - GDS, ECO, project checks, eight candidates' power runs
     - +22.8
     -
     - 0
     - +10.1 (FF)
     - none
     - 0
     - 16,472 synthesized
     - `rev_c.rst`: logic 39.65 mW on ``alternate411``, gate enables +53.5 ps after the clock tree
   * - CI, clean clone with an empty home
     - 9ea12b9, 4c463ee
     - the first stopped as four layout jobs rebuilt the copies' sources at once, the second at the model check
     -
     -
     -
     -
     -
     -
     -
     - `rev_c.rst`
   * - ``make judge_rev_c --record``
     - 4c463ee
     - project checks, SIGNOFF PASS (``bayeux_tce-rev_c``), hot spots, hand-off, model check with two listed ports
     - +30.1
     -
     - 0
     - +7.8 (FF)
     - none
     - 0
     - 9,410 (sign-off)
     - `rev_c.rst`, `signoff.csv`: 76.6 mW, logic 39.65 mW, 1.75% VDD, 1.64% VSS
   * - ``make signoff --release`` from a clean clone (release 1.7)
     - 72c5d06
     - seven layouts to GDS, DEFs equal, project checks, SIGNOFF PASS
       (``bayeux_tce-rev_c``), hot spots, hand-off, model check with two
       listed ports, from start to end
     - +30.1
     -
     - 0
     - +7.8 (FF)
     - none
     - 0
     - 9,410 (sign-off)
     - `release_1.7.rst`

   * - 1.6 GHz grade on revision C, first layout, whole sign-off
     - ebe73ac
     - GDS, ECO; SIGNOFF FAIL on ``regs`` and ``bist``, the mute's window of
       714 ps (GC-R1); no hot spot
     - +14.0
     -
     - 0
     - +9.3 (FF)
     - none
     - 0
     - 9,486 (sign-off)
     - `1600_rev_c.rst`: 89.94 mW, logic 47.63 mW, gate enables +32.2 ps after the clock tree
   * - virus candidates on both grade layouts
     - ebe73ac to 22b72f7
     - sixteen power and IR runs at 625 ps
     -
     -
     -
     -
     -
     -
     -
     - `1600_rev_c.rst`: ``alternate411`` hardest on the new grade, ``flip`` on release 1.3's
   * - ``make judge_1600_rev_c --record``
     - 22b72f7
     - project checks, SIGNOFF PASS (``bayeux_tce_1600-rev_c``), hot spots, hand-off, model check
     - +14.0
     -
     - 0
     - +9.3 (FF)
     - none
     - 0
     - 9,486 (sign-off)
     - `1600_rev_c.rst`, `signoff.csv`: 89.94 mW, logic 47.63 mW, 1.84% VDD, 1.60% VSS

Releases
--------

Every release is one commit from whose clean checkout ``make signoff
SIGNOFF_ARGS=--release`` gave SIGNOFF PASS. After RTL freeze the virus
workload was settled (``power_workload.rst``), the grid's hot spots were
cleared at their cause and timing was closed again (``ir_closure.rst``), and
the hand-off gained the routed database, the virus activity, the IR maps
before and after and a manifest. Each later change leaves ``rtl/``, ``tb/``
and ``model/`` as released and applies its patches to a copy.

Release 1.0 is commit a4e73c2. The run gave SIGNOFF PASS with every project
script and the hand-off check passing (``release_1.0.rst``). It was judged
with power and static drop at the typical corner.

Release 1.1 is commit 1bad367. The run gave SIGNOFF PASS with the record
check, every project script, the hot-spot check and the hand-off check
passing, in 42 minutes (``release_1.1.rst``). It changes no function and
keeps release 1.0's layout (the same DEF, sha256 ``5032d04eb5f3c409...``).
Power and static drop are signed off at SS, the corner of every target, the
plan's hot-spot rule is a share of that corner's supply, and ``make signoff``
runs the hot-spot check and first looks up every tool and Python module it
needs (``ir_slow_corner.rst``).

Release 1.2 is commit f9d0d86. The run gave SIGNOFF PASS for the ECO layout
with the record check, every project script, the hot-spot check and the
hand-off check passing, in 46 minutes (``release_1.2.rst``). It adds the
lock-loss interrupt (``IRQ_STATUS.lock_lost``, bit 4, and ``ID`` 0x54434502)
as a functional ECO on release 1.1's routed database (``eco_lock_irq.rst``).
Its RTL, model and testbench changes are the patches in ``eco/lock_irq/``.
``make signoff`` from then on judges the ECO layout, which the hand-off
ships, and ``make signoff_base`` judges the base, which still rebuilds byte
for byte.

Release 1.3 is commit 493b6e6. It adds the 1.6 GHz grade ``bayeux_tce_1600``
(``speed_1600.rst``), release 1.2's function with ``clk_sample`` at 625 ps in
the same die and pins. The grade is built on its own in ``build/1600/`` from
a patched copy by the same flow with the grade's settings, and signed off by
``make signoff_1600`` against its own limits. Its patches in
``speed_grade/1600/`` restate only the reference model, cases and tests for
625 ps. ``make signoff`` still rebuilds release 1.2's layouts and from then on
fails when their DEFs differ from the released ones. One clean checkout ran
``make signoff SIGNOFF_ARGS=--release`` (SIGNOFF PASS for
``bayeux_tce-lock_irq``, both DEFs equal to release 1.2's, 51 minutes) and
then ``make signoff_1600 SIGNOFF_ARGS=--release`` (SIGNOFF PASS for
``bayeux_tce_1600``, 38 minutes), with every project script, both hot-spot
checks and both hand-off checks passing (``release_1.3.rst``). The clone stood
outside the folder of the locked files, so sign-off's lock check read N/A
there. It passed in the working tree.

Release 1.4 is commit 0062537. It adds layout revision B of the 1.4 GHz grade
(``rev_b.rst``, plan section Layout revision B): release 1.2's function built
again from synthesis at 714 ps in ``build/rev_b/``, in the same die, pins,
macro placement and grid, with 43 fixed spare clusters, the version field of
``ID`` in eight tie pairs, and the detector's region that removes release
1.2's westward first corridor hop. Its only RTL change is the version wrapper
in ``rev_b/``. ``make signoff`` from then on rebuilds release 1.2's base and
ECO, the 1.6 GHz grade and revision B, compares all four DEFs with
``signoff/released_def.sha256``, and judges revision B, which the hand-off
shipped. Release 1.2's ECO layout keeps ``make signoff_lock_irq``. One clean
checkout of the commit, made beside the working tree so that sign-off's lock
check compares, ran ``make signoff SIGNOFF_ARGS=--release`` in 99 minutes.
All four rebuilt DEFs equalled their released checksums, and revision B gave
SIGNOFF PASS with the lock and record checks, every project script, the
hot-spot check and the hand-off check passing (``release_1.4.rst``).

Release 1.5 is commit f0b44a2. It adds ``TED_CTRL.mute`` (bit 2), which holds
the east timing-error pins at zero, and ``ID`` 0x54434503 by a change of
metal alone on revision B's routed database (``eco_ted_mute.rst``, plan
section Timing-error mute). Its RTL, model and testbench changes are the
patches in ``eco/ted_mute/``. Eight spare cells are rewired and version bit 0
moves to its tie-high cell. Every cell keeps its master and place, every clock
net its wiring, and only masks M2 to M7 and V1 to V6 change. ``make signoff``
from then on makes the change after rebuilding revision B, compares its DEF
too, and judges it, since it is what the hand-off ships. Revision B keeps
``make signoff_rev_b``. One clean checkout of the commit, beside the working
tree, ran ``make signoff SIGNOFF_ARGS=--release`` in 112 minutes. All five
rebuilt DEFs, the change's included, equalled their released checksums, and
the change gave SIGNOFF PASS for ``bayeux_tce-ted_mute`` with the lock,
frozen, goal and record checks, every project script, the hot-spot check and
the hand-off check passing (``release_1.5.rst``).

Release 1.6 is commit ad8cb35. It settles the hand-off acceptance points of
release 1.5's layout (``handoff_acceptance.rst``): timing models of every
mode, checked at every port against the flat layout in a chip-level context,
a gate-level sample reset sweep with the layout's delays, a README of one page
and CI near 30 minutes. A new check found two of release 1.5's nets beside
clock trunks at half their spacing rule, so release 1.6 ships a second change
of metal alone, ``bayeux_tce-trunk_fix``, which routes five nets again to the
rule and buffers the east reset. A clean checkout of 37b5420 rebuilt all six
DEFs equal to their checksums and gave SIGNOFF PASS with ``--release`` and
every project check passing, then stopped at the hot-spot step on a file that
a clean build did not make; ad8cb35 makes it, and the hot-spot check and the
hand-off ran in the same build (``release_1.6.rst``).

Release 1.7 is commit 72c5d06. It ships layout revision C (``rev_c.rst``,
plan section Layout revision C): release 1.6's function in whole units in
``rev_c/rtl/``, ``ID`` 0x54434504, biased lag accumulation and a clock-gated
upper accumulator part, with 39.65 mW of logic on its own virus against the
42.0 mW goal. ``make signoff`` from then on rebuilds revision C beside the
other three flows, compares seven DEFs, and judges revision C. One clean
checkout of the commit, beside the working tree, ran ``make signoff
SIGNOFF_ARGS=--release`` from start to end in 78 minutes: all seven DEFs
equal, every project check, SIGNOFF PASS for ``bayeux_tce-rev_c`` with the
lock and record checks, no hot spot, the hand-off check, and the model check
with the two ports that ``signoff/pending`` lists (``release_1.7.rst``).

Figures of every layout
-----------------------

The table gives every target for the layouts that shipped before release
1.5. Revision B's figures come from one ``make judge_rev_b --record`` run of
commit 7f4a70b on the layout that ``make flow_rev_b`` builds (``rev_b.rst``),
which gave SIGNOFF PASS with every project script, the hot-spot check and the
hand-off check passing. Release 1.2's ECO layout's figures come from one
``make signoff --record`` run of commit 76cb2f0 from a clean clone, and a
``--record`` run of its rebuilt layout at commit 493b6e6 wrote the same
figures. Static drop is measured at SS under each layout's own virus workload
(plan section Power workload). The README gives revision C's layout and the
1.6 GHz grade, and the tables after this one release 1.6's and release 1.5's.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - revision B, ``bayeux_tce-rev_b``, 7f4a70b
     - release 1.2, ``bayeux_tce-lock_irq``, 76cb2f0
     - from
   * - Setup at SS, 5% OCV, every mode
     - WNS >= 0 at 714 ps and 2.0 ns
     - +34.6 ps
     - +22.2 ps
     - sign-off
   * - Hold at SS, TT and FF
     - >= 0
     - +7.3 ps (FF)
     - +8.7 ps (FF)
     - sign-off
   * - Timing-error latency
     - <= 6 cycles
     - 6 cycles
     - 6 cycles
     - bench run ``virus``
   * - Record period
     - <= 4,096 cycles
     - 4,096 cycles
     - 4,096 cycles
     - bench run ``virus``
   * - SLVT share
     - <= 25% of cells
     - 13.1% of the routed cells
     - 12.8% of the routed cells
     - routed checks
   * - Outline
     - 2:1 at 62%, and for revision B within a point without spares
     - Same die and core, 61.7% placed without spares, 62.1% with them,
       63.4% routed
     - Die 244.62 x 122.31 um, core 242.46 x 120.15 um, 61.7% placed (base),
       62.8% routed
     - sign-off, floorplan and routed checks
   * - Static IR drop at the virus power, SS
     - <= 2.4%
     - 1.72% (VDD, 10.8 mV), 1.49% (VSS, 9.4 mV)
     - 1.74% (VDD, 10.98 mV), 1.49% (VSS, 9.38 mV), and 2.02% and 2.29%
       before the fixes
     - sign-off, and ``build/ir_ss_before`` for the layout before the fixes
   * - Static IR drop at 1.25 x the virus power, SS
     - <= 3%
     - 2.15% (VDD), 1.86% (VSS)
     - 2.18% (VDD), 1.86% (VSS)
     - scaled from sign-off
   * - IR hot spots at SS (plan's rule, 0.6% of 0.63 V below the mesh)
     - none
     - none, worst 2.68 mV
     - none, worst 2.53 mV, and 17 before the fixes
     - ``make ir_hotspots_rev_b``, ``make ir_hotspots_lock_irq``
   * - SRAM power counted
     - >= 36.8 mW
     - 37.0 mW of 83.1 mW
     - 37.0 mW of 82.2 mW
     - sign-off goal ``macro_power_mw``
   * - Clock tree at TT
     - port registers within 30 ps of the mean, slew <= 60 ps
     - skew 14.7 ps, port registers within 8.5 ps, slew 31.4 ps
     - skew 11.5 ps, port registers within 6.0 ps, slew 39.0 ps
     - sign-off, clock report
   * - Router DRC, DRC deck, LVS
     - clean
     - 0, pass, pass
     - 0, pass, pass
     - sign-off
   * - Coverage
     - 90% lines and branches
     - 100% and 98.6%
     - 100% and 98.6%
     - sign-off
   * - Mutants caught
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20
     - sign-off
   * - Spares
     - every logic cell within 25 um of a cluster
     - 43 clusters, 989 cells, 117 um2, every logic cell within 22.6 um and
       within 14.7 um in the zones of likely changes, 8 version pairs
     - none
     - routed check
   * - ECO frozen keeps and goals
     - ports, pins, outline, placement, clock tree unchanged
     - not an ECO
     - 113 cells added (goal 112 to 122), 0 moved, 231 nets rerouted (goal
       177 to 354)
     - sign-off ``frozen`` and goals
   * - Instances
     - about 80,000 planned
     - 53,207 synthesized, 56,103 placed, 62,070 routed
     - 53,128 synthesized (patched), 59,718 placed
     - sign-off, floorplan and routed checks

The 1.6 GHz grade's figures come from one ``make signoff_1600 --record`` run
of commit 3f97250 (``speed_1600.rst``). The grade keeps every target of the
specification in ps at 625 ps, with the SRAMs counted at 1.83 and 2.75 mW and
utilization up to 65%. Beyond the README's column, its clock skew at TT is
14.3 ps, and before the grade's channel straps its grid had one hot spot
(4.16 mV). Release 1.5's layout has revision B's cells and places, and its
clock wiring is revision B's.

Release 1.3's grade layout, ``bayeux_tce_1600``, was the 1.6 GHz grade until
release 1.8, whose grade on revision C the README gives. Its figures, from the
same run of 3f97250:

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.3's grade, ``bayeux_tce_1600``, 3f97250
     - from
   * - Setup at SS, 5% OCV, every mode
     - WNS >= 0 at 625 ps and 2.0 ns
     - +19.4 ps
     - sign-off
   * - Hold at SS, TT and FF
     - >= 0
     - +5.7 ps (FF)
     - sign-off
   * - Timing-error latency and record period
     - <= 6 cycles, <= 4,096 cycles
     - 6 cycles, 4,096 cycles
     - bench run ``virus``
   * - SLVT share
     - <= 25% of cells
     - 23.9% of the routed cells
     - routed check
   * - Utilization of a 2:1 die
     - at most 65%
     - 62.2% placed, 63.5% routed, same die and core
     - floorplan check, sign-off
   * - Static IR drop at the virus power, SS
     - <= 2.4%
     - 1.95% (VDD, 12.3 mV), 1.81% (VSS, 11.4 mV)
     - sign-off
   * - Static IR drop at 1.25 x the virus power, SS
     - <= 3%
     - 2.44% (VDD), 2.26% (VSS)
     - scaled from sign-off
   * - IR hot spots at SS
     - none
     - none, worst 3.37 mV
     - ``make ir_hotspots_1600``
   * - SRAM power counted
     - >= 42.1 mW
     - 42.3 mW of 97.1 mW
     - sign-off goal ``macro_power_mw``
   * - Clock tree at TT
     - port registers within 30 ps of the mean, slew <= 60 ps
     - 3.9 ps, slew 38.8 ps
     - sign-off ``clocks``
   * - Router DRC, DRC deck, LVS
     - clean
     - 0, pass, pass
     - sign-off
   * - Coverage, mutants
     - 90% of lines and branches, 26 of 30 and 14 of 20
     - 100% and 98.6%, 30 of 30 and 17 of 20
     - sign-off
   * - Spares, timing models
     -
     - none, not compared with the flat layout
     -
   * - Instances
     - about 80,000 planned
     - 55,258 synthesized, 57,117 placed, 62,191 routed
     - sign-off, floorplan and routed checks

On its own virus at 625 ps, release 1.3's layout draws 54.83 mW of logic by
the present sign-off (``make virus_candidates VIRUS_REVISIONS=1600``), which
counts the SRAMs at 42.30 mW.

Release 1.1's figures are the same as release 1.2's but for SLVT (12.9%) and
the instances (53,203 and 59,621), in ``release_1.1.rst``. The floorplan and
scan check (``make check_floorplan_lock_irq``) was added after release 1.2's
run and was run by hand on the same ECO layout (``final.def``
``dc89ce815eeb8d61...``). All checks passed, with 62.8% utilization and
chains of 742 to 743 and 118 registers.

At the typical corner, where release 1.0 was judged, the 1.4 GHz layout draws
90.0 mW and drops 1.62% on VDD and 1.40% on VSS (record run of 72dbfed).

Release 1.6's layout, ``bayeux_tce-trunk_fix``, shipped until release 1.7.
Its figures come from one ``make judge_trunk_fix --record`` run of commit
1c5fc81 (``handoff_acceptance.rst``), which gave SIGNOFF PASS with every
project check, the hot-spot check and the hand-off check passing.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.6, ``bayeux_tce-trunk_fix``, 1c5fc81
     - from
   * - Setup at SS, 5% OCV, every mode
     - WNS >= 0 at the sample period (714 or 625 ps) and 2.0 ns
     - +34.6 ps
     - sign-off
   * - Hold at SS, TT and FF
     - >= 0
     - +7.3 ps (FF)
     - sign-off
   * - Timing-error latency
     - <= 6 cycles
     - 6 cycles
     - bench run ``virus``
   * - Record period
     - <= 4,096 cycles
     - 4,096 cycles
     - bench run ``virus``
   * - SLVT share
     - <= 25% of cells
     - 13.1% (no cell changed)
     - routed check
   * - Utilization of a 2:1 die
     - 62% (grade at most 65%, revision B within a point without spares)
     - 61.7% without spares and 62.1% with them, on revision B's placed design, whose cells and places it keeps
     - floorplan and routed checks
   * - Static IR drop at the virus power, SS
     - <= 2.4%
     - 1.72% (VDD, 10.8 mV), 1.49% (VSS, 9.4 mV)
     - sign-off
   * - Static IR drop at 1.25 x the virus power, SS
     - <= 3%
     - 2.15% (VDD), 1.86% (VSS)
     - scaled from sign-off
   * - IR hot spots at SS (0.6% of 0.63 V below the mesh)
     - none
     - none, worst 2.68 mV
     - ``make ir_hotspots_trunk_fix``, ``_1600``
   * - SRAM power counted
     - >= 36.8 mW (grade >= 42.1 mW)
     - 37.0 mW of 83.1 mW
     - sign-off goal ``macro_power_mw``
   * - Clock tree at TT
     - port registers within 30 ps of the mean, slew <= 60 ps
     - 8.5 ps, slew 31.4 ps, clock wiring as revision B
     - clock report
   * - Router DRC, DRC deck, LVS
     - clean
     - 0, pass, pass
     - sign-off
   * - Coverage
     - 90% of lines and branches
     - 100% and 98.6%
     - sign-off
   * - Mutants caught
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 17 of 20
     - sign-off
   * - Spares
     - every logic cell within 25 um of a cluster
     - 9 taken, 980 free, every logic cell within 22.6 um
     - routed check
   * - ECO frozen keeps and goals
     - ports, pins, outline, placement and clock tree unchanged
     - 0 cells added, removed, moved or resized, 5 nets rerouted (5 allowed), base layers and clock tree unchanged, masks M2 to M7 and V1 to V6
     - sign-off ``frozen`` and goals
   * - Slew, capacitance and fanout
     - within the kit's limits (320 ps slew at SS)
     - pass, worst data slew 256.7 ps
     - sign-off ``electrical``
   * - Trunk spacing of the metal changes' wires
     - the trunks' non-default rule
     - pass, closest 0.160 um on M6 (rule 0.064 um)
     - ``make trunk_spacing_trunk_fix``
   * - Timing models against the flat layout
     - within the derived tolerance
     - every port bit in 3 modes at SS and FF, largest difference 0.54 ps setup and 0.50 ps hold
     - ``make model_check_trunk_fix``
   * - Instances
     - about 80,000 planned
     - 53,208 synthesized (patched), 62,070 routed
     - sign-off, floorplan and routed checks

Release 1.5's layout, ``bayeux_tce-ted_mute``, shipped until release 1.6. Its
figures come from one ``make judge_ted_mute --record`` run of commit 8fdb97e
(``eco_ted_mute.rst``), which gave SIGNOFF PASS with every project check, the
hot-spot check and the hand-off check passing.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.5, ``bayeux_tce-ted_mute``, 8fdb97e
     - from
   * - Setup at SS, 5% OCV, every mode
     - WNS >= 0 at the sample period (714 or 625 ps) and 2.0 ns
     - +34.6 ps
     - sign-off
   * - Hold at SS, TT and FF
     - >= 0
     - +7.3 ps (FF)
     - sign-off
   * - Timing-error latency
     - <= 6 cycles
     - 6 cycles
     - bench run ``virus``
   * - Record period
     - <= 4,096 cycles
     - 4,096 cycles
     - bench run ``virus``
   * - SLVT share
     - <= 25% of cells
     - 13.1% (no cell changed)
     - routed check
   * - Utilization of a 2:1 die
     - 62% (grade at most 65%, revision B within a point without spares)
     - 61.7% without spares and 62.1% with them, on revision B's placed design, whose cells and places it keeps
     - floorplan and routed checks
   * - Static IR drop at the virus power, SS
     - <= 2.4%
     - 1.72% (VDD, 10.8 mV), 1.49% (VSS, 9.4 mV)
     - sign-off
   * - Static IR drop at 1.25 x the virus power, SS
     - <= 3%
     - 2.15% (VDD), 1.86% (VSS)
     - scaled from sign-off
   * - IR hot spots at SS (0.6% of 0.63 V below the mesh)
     - none
     - none, worst 2.68 mV
     - ``make ir_hotspots_ted_mute``, ``_1600``
   * - SRAM power counted
     - >= 36.8 mW (grade >= 42.1 mW)
     - 37.0 mW of 83.1 mW
     - sign-off goal ``macro_power_mw``
   * - Clock tree at TT
     - port registers within 30 ps of the mean, slew <= 60 ps
     - 8.1 ps, slew 31.4 ps, clock wiring as revision B
     - clock report
   * - Router DRC, DRC deck, LVS
     - clean
     - 0, pass, pass
     - sign-off
   * - Coverage
     - 90% of lines and branches
     - 100% and 98.6%
     - sign-off
   * - Mutants caught
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 17 of 20
     - sign-off
   * - Spares
     - every logic cell within 25 um of a cluster
     - 8 taken, 981 free, every logic cell within 22.6 um
     - routed check
   * - ECO frozen keeps and goals
     - ports, pins, outline, placement and clock tree unchanged
     - 0 cells added, removed, moved or resized, 22 nets rerouted (22 allowed), base layers and clock tree unchanged, masks M2 to M7 and V1 to V6
     - sign-off ``frozen`` and goals
   * - Instances
     - about 80,000 planned
     - 53,208 synthesized (patched), 62,070 routed
     - sign-off, floorplan and routed checks

CI
--

``make test`` is the test command, and ``.ci/run`` calls it. It first makes
the patched sources of every copy, their design descriptions and the SRAM
views, so that no two makes write them at once, and then runs two groups as
make jobs, six at a time (``mk/test.mk``). Make exports
``PYTHONDONTWRITEBYTECODE``, so that no check writes into a source folder
whose content a copy's stamp hashes.

The first group runs one check after another: the LAGS rule check, the
reference model's self-checks, a fresh generation of the cases against the
committed ones, the testbench and the idle rules on the RTL, ``signoff run
--only lock,design,bench,mutants`` and ``--only coverage``, then revision B's
copy (model self-tests, bench, idle rules, four-state simulation and
sign-off's lock, design and bench checks), the mute's copy (the same), the
1.6 GHz grade's RTL checks at 625 ps, and revision C's copy (the same, with
the lag-cell test and its bad cases and the fold's equivalence proof).

The second group builds revision C at full size through detailed routing and
ECO repair, and then runs each check as a job once the layout that it reads
exists: ``signoff run --early`` on the placement, the routed check and the
clock report followed by the hops, scan shift followed by the four-state
netlist simulation, equivalence, the spare report's bad layouts, and the
hand-off views with their bad case and the chip-level model check.

CI leaves out revision B and its two metal changes (``make test_rev_b`` runs
their flows and checks as CI ran them before release 1.7), the mutants and
coverage of the copies, every whole sign-off, IR and full hand-off, the
virus candidates, the BIST-entry test, the reset sweep, the grade's layout
(``make test_1600``) and release 1.2's base and ECO layouts (``make
test_released``). ``make signoff`` still rebuilds all of these layouts for
the checksum comparison.

Before commit 4161f31, CI also ran the grade's layout beside revision B
(``make ci-1600``, the steps that ``make test_1600`` now runs), and then the
mute's function in the same make. CI of commit 7831adb (``.ci/run`` from a clean clone with an
empty home) passed, ``make test`` taking 4,998 s (83 minutes) while release
1.5's sign-off ran beside it on the same machine. CI of commit 7f4a70b on a
quieter machine took 34 minutes, before the mute was added to it. Commit
4161f31 moved the grade's layout to ``make test_1600``, because a third full
flow beside revision B's took CI to about an hour. Its CI, with only light work
beside it (load 2 to 4), took 3,517 s (58.6 minutes) with every check one after another.
Commit d0231db ran the checks as make jobs after the layout that each reads,
with a spare list that takes seconds in place of the routed check's, and
stamps written through files of their own: 1,741 s beside other work at a
load of about 20. Commit 4364637 added release 1.6's layout, its checks, views
and model check, and left out revision B's hand-off views and release 1.5's
routed check: 1,958 s (32.6 minutes), beside the reset sweep for part of the
run (``handoff_acceptance.rst``, section CI time). From release 1.7 CI runs
revision C in place of revision B and its metal changes. CI of 9ea12b9 failed
when four layout jobs rebuilt the copies' sources at once, and CI of 4c463ee
at the model check. CI of 72c5d06 passed in 1,859 s (31 minutes) beside the
release run (``release_1.7.rst``).


Open points
-----------

These points are open and listed.

- ``signoff/pending`` holds one row, ``model_check_rev_c``. Revision C's
  timing models read 0.84 and 0.85 ps less setup slack at SS than the flat
  layout on ``tgt_laser_power[4]`` and ``tgt_laser_power[5]``, against the
  0.70 ps that the integration guide derives for outputs, in every mode. The
  model is the pessimistic side, and the term that the derivation leaves out
  is not found (``rev_c.rst``). The comparison prints those ports as LISTED
  and fails on any other miss.
- Revision C's worst square below the mesh is 3.43 mV on VSS against the
  hot-spot limit of 3.78 mV, closer than revision B's 2.68 mV, though its
  power is lower.
- Revision C's virus is the hardest of eight stimuli by sign-off's power
  (``rev_c.rst``). Glitch power is not counted, since sign-off's activity
  comes from a run without cell delays, and the candidates keep the virus
  case's bus traffic.
- The lag-cell test drives the cell's reset and scan enable low, so the
  upper part's gate opens only on loads and carries there. The bench and the
  four-state and scan simulations run the whole array with both.
- The gate-level reset sweep ran on the netlists of releases 1.5 and 1.6, not
  on revision C's.

- Three mutants survive sign-off's mutant check (``mutants.rst``). 104 is
  equivalent, and 106 and 109 change no port. The idle rules that 106 and 109
  break are held by ``make idle_rules`` on the RTL, which sign-off does not
  run.
- ``hresetn``'s asynchronous assertion reaches the bus address-phase
  registers untimed for one cycle while the master is also in reset (finding
  RR-03 of the design review).
- In release 1.2's layout ingress and the detector stand in the array, where
  their nets put them (plan section Parts), and the fixed first corridor
  stage then makes the timing error's first hop run 72 um west. Every hop
  meets timing. Revision B bounds the detector's registers at the capture
  buffer's east end, and every hop after it runs east, but the rest of
  ingress still places in the array.
- ``ID`` reads 0x54434503 in releases 1.5 and 1.6 alike, so firmware cannot
  tell those two apart. Revision C reads 0x54434504.
- Release 1.5's change took 8 of revision B's 989 spares. The spare
  flip-flops are fixed but not ``dont_touch``, so a repair of a later flow
  could resize them. The change itself runs no repair. The plan's estimate of
  about 36 clusters became 43, because each of the ten SRAM channels takes a
  cluster of its own.
- The plan counted 13 spare gates on the east stream for the mute, one for
  each bit. Revision B's netlist already has a NOR with the functional reset
  in front of each east output register, so the change widens that reset term
  with one NAND2 instead (``eco_ted_mute.rst``). The floorplan check of the
  change measures utilization on revision B's placed design, since the change
  has no placed stage of its own. Release 1.2's ECO check measured its routed
  layout. The equivalence check pairs the spare flip-flop with
  ``cfg_ted_mute`` by a name table that the change writes, and it ended
  undecided without it. No simulation exercises a write of ``mute`` against a
  synchronizer's metastability.
- Release 1.5's one ``NAND2x1`` drove the 13 east gates' reset pins over
  51 um at 294 ps of slew at SS against 320 ps (revision B's worst was
  205 ps), and two of its nets ran beside clock trunks at half their
  non-default spacing. Release 1.6 adds a spare ``BUFx2`` (worst slew now
  256.7 ps, on the mute register's 107 um output net) and routes those nets
  again to the rule, which ``make trunk_spacing_trunk_fix`` checks. Sign-off's
  routing check still reads the trunks at the LEF's spacing, and the project's
  check measures spacing and parallel run only. Release 1.5's layout keeps its
  listed failure (``make trunk_spacing_ted_mute``).
- The hand-off's six timing models agree with the flat layout at every port
  bit (``make model_check_trunk_fix``), but the tolerance on long input nets
  is wide (9.8 ps on ``rst_sample_n``, 29.3 ps on ``mbist_en``), and
  ``scan_en`` and ``test_mode`` are launched on ``clk_sample`` only. SRAM
  timing and power rest on the kit's typical views, so power and IR drop are
  estimates. The ASAP7 extraction rules hold one RC model, so
  the slow and fast SPEF are the same extraction.
- Release 1.2's ECO copies the whole fan-in cone of each new or changed
  register (106 cells), without reusing equal nets of the base, and puts 13
  sinks on one ``hclk`` leaf, one more than any ``hclk`` leaf of the base.
  The clock report and sign-off's clock checks pass.
- The ECO's patched testbench sweeps only ``record_dropped`` and
  ``lock_lost`` against resets cycle by cycle, since the model bounds the
  timing of the other events only, and no simulation exercises synchronizer
  metastability.
- By reading, ``sample_up`` can fall one ``clk_sample`` edge later than the
  reset synchronizer's first stage when ``rst_sample_n`` falls just before an
  edge, which leaves the toggles' reset move only one cycle behind the ready
  flag. With the crossings' 714 ps bound, a sample reset could then in
  principle set an ``IRQ_STATUS`` bit for any of the five events. The reset
  sweep of release 1.6 settles it for the routed netlists of releases 1.5 and
  1.6 with their SDF delays at SS and FF: the late fall occurs at 6 offsets at
  SS and 2 at FF, the ready flag still leads every toggle by at least 716 ps,
  and no bit set in 144 runs a netlist with every toggle at 1
  (``handoff_acceptance.rst``). Metastability itself is not simulated, and
  each offset saw one ``hclk`` phase.
- In the 1.6 GHz grade an event whose cause comes one to two sample cycles
  before ``mbist_en`` rises can be lost, so the grade restates that window
  (interface document, section Resets). The testbench raises ``mbist_en``
  just after a clock edge and never meets that case. ``make bist_entry``
  (``tests/bist_entry/``) raises it late in its cycle at 80 ``hclk`` phases
  25 ps apart and passes only when every loss falls inside each grade's
  window. With the pin 1.8 cycles after a lock loss it lost 5 of 80 at
  625 ps and none at 714 ps, and with the pin 2.0 cycles after the loss none
  at either period. CI does not run it.
- The grade's reference model derives its bus bounds and reset lengths from
  the period. Its self-tests type these figures at 714 ps and at 625 ps and
  run the reset tests on a copy of the model at each period, so a wrong
  constant fails them (``make model_test_1600``). The reset lengths are the
  interface document's (24 ``clk_sample`` and 9 ``hclk`` cycles at 714 ps,
  26 and 8 at 625 ps). That document bounds a sample-side access at 32
  ``hclk`` cycles but gives no bus bound in pin cycles, so the tests take
  those from release 1.2's model at 714 ps and from the same ``hclk`` counts
  at 625 ps. A phase-0 sample reset lasts its count, which moves five
  operations of the ``resets`` case one cycle earlier. At 625 ps the reset
  sweeps of the three reset runs reach about half as many ``hclk`` phases as
  at 714 ps, since 16 sample cycles are exactly 5 ``hclk`` cycles.
- The grade's hold margin is thin, +5.7 ps at FF on ``haddr[0]``, and its
  SLVT share is 23.9% against the 25% limit, since the flow holds it to 24%
  after the global-route repair. The grade's detector region keeps other
  cells out of its 20 x 16 um, most of which stays empty. Revision B sizes
  its region to the registers (70 um2) instead, and the grade keeps its
  layout.
- Current density is not judged, since the kit states no limit. The
  clock-buffer padding lowers the drop by about 0.1 mV only and is not a
  cause of the hot-spot cure (``ir_slow_corner.rst``).

Closed work
-----------

RTL freeze is declared at commit b4f0183, whose RTL is that of commit
db988ba, with the outline fixed at a die of 244.62 x 122.31 um. These items
are closed:

- The specification (the plan and the interface document), the review table
  with the layout review at freeze, the grid description and the integration
  notes.
- The reference model and its cases, the RTL at full size, the testbench
  (12 runs, mutants and coverage), the constraints of the three modes, the
  flow to a routed, ECO-repaired database and GDS, and the hand-off (``make
  handoff``).
- The project's own checks: scan shift simulation through all 16 chains,
  four-state reset simulation of the RTL and the routed netlist, equivalence
  of the routed netlist with the RTL, clock report, routed and floorplan
  checks, and the idle rules. ``make signoff`` runs the IR hot-spot check at
  sign-off's corner after the sign-off command.
- Release 1.2's ECO: its patches, the patched testbench's new cases (seen
  failing on the released RTL), the cone search, the ECO stage, its own
  sign-off configuration with the frozen table and goals, the same project
  checks on the ECO layout, its hand-off (``make handoff_lock_irq``) and the
  review rows ECO-R1 to ECO-R5.
- The 1.6 GHz grade: the re-timing of release 1.2 at 625 ps with its classes
  and hops (``speed_1600_start.rst``), the grade's settings and mode
  constraints, the detector's region and corridor points at floorplan time,
  the model, cases, self-tests and four-state test restated for 625 ps
  (``speed_grade/1600/``), the rules between the clocks at both sample
  clocks (interface document, section Resets), its flow, project checks,
  sign-off, hot-spot check and hand-off (``make signoff_1600``), the
  comparison of release 1.2's rebuilt DEFs with their checksums in ``make
  signoff``, and the review rows SG-R1 to SG-R4.
- Revision B: its patches, settings and flow (``make flow_rev_b``), the
  version ties kept through synthesis and fixed in abutting pairs, the 43
  spare clusters placed by query, fixed, kept, clocked and stitched into the
  chains, the spare report of the floorplan and routed checks with
  utilization with and without spares, seen failing on layouts without a
  cluster and without a version tie (``make spare_bad_rev_b``), the
  detector's region sized to its registers, the hop table before and after at
  714 ps, its project checks, sign-off, hot-spot check and hand-off with the
  spare list (``make judge_rev_b``), revision B's DEF checksum beside the
  released ones, and the review rows SP-R1, SP-R4 and SP-R6.
- Release 1.5's mute: its patches in ``eco/ted_mute/`` with the model, cases,
  testbench runs and idle rule (seen failing on revision B's RTL, ``make
  bench_before_ted_mute``), the metal-only change on revision B's routed
  database after the checksum comparison (``make ted_mute``), the held
  routing of its 22 nets and the splice, the clock-wiring and mask
  comparisons, each seen failing once (``make clock_wiring_bad_ted_mute``,
  ``make masks_bad_ted_mute``), its project checks, sign-off with the frozen
  table and goals, hot-spot check and hand-off with the free spares and the
  masks to cut again (``make judge_ted_mute``), and the review rows SP-R2,
  SP-R3 and SP-R5.
- The BIST-entry window has a test of its own (``make bist_entry``).
- Revision C: release 1.6's function in whole units in ``rev_c/rtl/``,
  proved equal to the patched RTL at every register and port (``make
  fold_equivalence_rev_c``), ``ID`` 0x54434504 with the expectations that
  read it, biased accumulation and the gated upper part with the lag-cell
  test at the range limits and its bad cases (``make lag_cell_test``,
  ``make lag_cell_test_bad``), the power breakdown by unit and kind before
  and after each change (``make power_kinds``), the virus candidates on both
  revisions (``make virus_candidates``), the gate enables timed after the
  clock tree (``make gate_paths_rev_c``), its project checks, sign-off with
  the logic-power goal, hot-spot check, hand-off and model check (``make
  judge_rev_c``), its DEF checksum beside the released ones, CI on revision
  C, and the review rows RC-R1 to RC-R4.
- ``tb/pending`` is absent, and ``signoff/pending`` holds the one row above.
