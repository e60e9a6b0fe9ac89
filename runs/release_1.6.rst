Release 1.6
===========

Release 1.6 of ``bayeux_tce`` is commit ad8cb35. It settles the hand-off
acceptance points of release 1.5's layout (run record Hand-off acceptance):
timing models of the shift and BIST modes, a chip-level check of every
model against the flat layout, a gate-level sample reset sweep, a README of
one page and CI near 30 minutes. It ships a second change of metal alone,
``bayeux_tce-trunk_fix``, which routes five nets of release 1.5's layout again
with the clock trunks held at their spacing rule and puts a spare ``BUFx2``
behind the east reset ``NAND2``. Its figures were recorded first by ``make
judge_trunk_fix THREADS=8 SIGNOFF_ARGS=--record`` at commit 1c5fc81 and stand
in ``runs/signoff.csv``.

Commands
--------

.. code-block:: sh

   git clone <repository> release_1.6 && cd release_1.6 && git checkout 37b5420   # empty build/
   make signoff THREADS=8 SIGNOFF_ARGS=--release

The clone stood beside the project's working tree, where sign-off's lock
check finds the locked files. ``make signoff`` at commit 37b5420 ran from
12:04 to 12:53, 50 minutes, on an otherwise idle machine, and gave SIGNOFF
PASS for ``bayeux_tce-trunk_fix`` with ``--release``. It then stopped at the
hot-spot check, the next step: ``trunk_fix: no build/ted_mute/power_sources.toml``.
That file is a copy of revision B's power sources, which only release 1.5's
own hot-spot target had made. Commit ad8cb35 has ``make ted_mute`` make it. The
same clone, checked out at ad8cb35 with its clean build kept, then ran ``make
ted_mute`` (which copied release 1.5's patched sources again, since their make
file had changed, and rebuilt no layout stage), ``make ir_hotspots_trunk_fix``
and ``make handoff_trunk_fix``:
the hot-spot check passed with no hot spot (worst 2.29 mV on VDD and
2.68 mV on VSS below the mesh), the hand-off check gave 110 passed with the
manifest naming ad8cb35 and a clean work tree, its bad case failed on the
shift model, and the model check kept every port within its tolerance with
its bad case failing at ``ted_error[5]`` alone, in 11 minutes. No single
clean run of ad8cb35 has run from start to end; that is left to the next
release run.

Two earlier clean runs stopped before their verdict, and both were started
again from an empty build:

.. list-table::
   :header-rows: 1

   * - commit
     - reached
     - stopped on
     - fix
   * - 0c99ddb
     - all six DEFs equal to their checksums and release 1.6's project
       checks passing, after 66 minutes
     - ``SIGNOFF FAIL``: every check that reads the design description
       stopped with ``there is no file build/ted_mute/design.json``. The record
       run had found it in the working tree's build, where release 1.5's own
       checks had left it, and a clean build had no rule that made it.
     - Commit a3eb53f has ``make ted_mute`` build it and ``judge_trunk_fix``
       stop at once without it. It also runs the three full flows side by
       side (21 minutes in place of 37) and release 1.6's checks as make jobs.
   * - a3eb53f
     - all six DEFs equal to their checksums after 21 minutes, then the
       checks as make jobs
     - ``[ERROR STA-1670] build/trunk_fix/final.spef line 2200419, syntax
       error`` in the path report, which read the parasitics while the clock
       report, running beside it, wrote them again
     - Commit 37b5420 runs the path report after the clock report.

Verdicts
--------

.. code-block:: text

   check_tools: PASS, 15 commands and 3 Python modules found for make signoff
   sha256sum -c signoff/released_def.sha256
   build/flow/final.def: OK
   build/lock_irq/final.def: OK
   build/1600/final.def: OK
   build/rev_b/final.def: OK
   build/ted_mute/final.def: OK
   build/trunk_fix/final.def: OK
   held_route_default_trunk_fix: release 1.5 rebuilt by today's held routing matches its released checksum
   compare_wiring: 539 clock nets, 0 differ
   gds_layers_changed: 12 of 42 layers changed: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   check_trunk_spacing: PASS no shape of the 23 measured nets is closer to a trunk than the rule
   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 296 s
   PASS  slack        72 of 72 items passed, 332 s
   PASS  equiv        6 of 6 items passed, 374 s
   PASS  frozen       6 of 6 items passed, 428 s
   PASS  lvs          7 of 7 items passed, 627 s
   PASS  ir           2 of 2 items passed, 1114 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bayeux_tce-trunk_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
   (same build, at ad8cb35)
   ir_hotspots: VDD worst below the mesh 2.29 mV, median square 0.92 mV, limit 3.78 mV
   ir_hotspots: VSS worst below the mesh 2.68 mV, median square 0.91 mV, limit 3.78 mV
   ir_hotspots: PASS, no hot spot
   manifest: commits ad8cb352b01b, work tree clean
   check_handoff: 110 passed, 0 failed
   handoff_check_bad: the check fails a shift model without the setup arc of scan_in[0]
   compare_models: every model slack lies within its tolerance of the flat one
   model_check_bad: the comparison fails on the raised model at ted_error[5] alone

The project checks of the run all passed: both floorplan checks, the routed
check, equivalence (1 passed), scan shift (16 passed), the four-state reset
simulation, the clock report (no figure over its bound), the clock-wiring,
mask and trunk-spacing comparisons and each of their bad cases, and the path
report.

Figures
-------

The sign-off figures equal the recorded ones (the record check passed 20 of
20): setup +34.6 ps at SS, hold +7.3 ps at FF, 83.1 mW of virus power
with 37.0 mW in the SRAMs, static drop 1.72% on VDD and 1.49% on VSS, 53,208
synthesized cells of release 1.5's RTL, die 29,919 um2, 0 cells added,
removed, moved or resized, and 5 nets rerouted.

Not run
-------

Current density, as in every release. The sign-offs of revision B and
release 1.5 were not run again here; releases 1.4 and 1.5 judged them, and
their DEFs were matched byte for byte. The reset sweep (about an hour) is not
part of ``make signoff``; it ran on release 1.6's layout beside the record
run. No clean run of ad8cb35 ran from start to end, because the session's
time did not allow a fourth; its only change from 37b5420 is one more file in
``make ted_mute``. CI of ad8cb35's successors was not run before landing.
