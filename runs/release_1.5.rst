Release 1.5
===========

Release 1.5 of ``bayeux_tce`` is commit f0b44a2. It adds ``TED_CTRL.mute`` and
``ID`` 0x54434503 by a change of metal alone on revision B (run record
Timing-error mute), and makes the changed layout the one that the hand-off
ships. Its figures were recorded first by ``make judge_ted_mute THREADS=8
SIGNOFF_ARGS=--record`` at commit 8fdb97e and stand in ``runs/signoff.csv``.

Commands
--------

.. code-block:: sh

   git clone <repository> release_1.5 && cd release_1.5 && git checkout f0b44a2   # empty build/
   make signoff THREADS=8 SIGNOFF_ARGS=--release

The clone stood beside the project's working tree, where sign-off's lock
check finds the locked files. ``make signoff`` ran from 03:25 to 05:17,
112 minutes, beside a CI run of the same scripts. A first start of the
same run at commit ab85fd2 was stopped by hand during its clean step, before
any stage: a clean build had no rule that made the change's synthesis, which
sign-off's equivalence reads, and nothing that made revision B's spare list,
which only revision B's routed check writes. Commits 8828733 and f0b44a2
added both, and the run was started again from an empty build.

``make signoff`` looked up its tools, cleaned the build, rebuilt release 1.2's
base and ECO layouts, the 1.6 GHz grade and revision B to GDS, made the
change on revision B after matching its DEF with the released checksum,
compared the five DEFs with ``signoff/released_def.sha256``, ran the change's
project checks, its whole sign-off with ``--release``, the hot-spot check and
``make handoff_ted_mute``.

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
   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 628 s
   PASS  frozen       6 of 6 items passed, 680 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bayeux_tce-ted_mute: 30 passed; not applicable: antenna, rebuilt, levels, faults
   ir_hotspots: VDD worst below the mesh 2.29 mV, median square 0.92 mV, limit 3.78 mV
   ir_hotspots: VSS worst below the mesh 2.68 mV, median square 0.91 mV, limit 3.78 mV
   ir_hotspots: PASS, no hot spot
   ok   spare list of 981 cells, each fixed in the DEF with its master
   ok   masks to cut again: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7, all of M1 to M7 and V1 to V6
   manifest: commits f0b44a2766ff, work tree clean
   check_handoff: 70 passed, 0 failed

The change's DEF rebuilt from the clean clone equals the one recorded at
8fdb97e. Every project script of the change passed: the model's 58
self-tests, the bench and the idle rules (12 passed each), the bench of
revision B's RTL failing exactly the change's runs, both ``reset_x: 1
passed``, ``equivalence: 1 passed``, ``scan_shift: 16 passed``, both
``check_routed`` and ``check_floorplan: all passed``, the clock report, the
clock-wiring comparison (539 clock nets, 0 differ) and its failing case (1
differs), the mask comparison (12 layers, M2 to M7 and V1 to V6) and its
failing case, and the path report.

Figures
-------

The sign-off figures equal the recorded ones (the record check passed 20 of
20): setup +34.6 ps at SS, hold +7.3 ps at FF, 83.1 mW of virus power with
37.0 mW in the SRAMs, static drop 1.72% on VDD and 1.49% on VSS, 53,208
synthesized cells of the change's RTL, die 29,919 um2, 0 cells added,
removed, moved or resized, and 22 nets rerouted.

Not run
-------

Current density, as in every release. Revision B's own sign-off was not run
again here; release 1.4's run judged it, and its DEF was matched byte for
byte.
