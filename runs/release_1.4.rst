Release 1.4
===========

Release 1.4 of ``bayeux_tce`` is commit 0062537. It adds layout revision B of
the 1.4 GHz grade, with 43 spare clusters and the version field of ``ID`` in
tie pairs (run record Layout revision B), and makes it the layout that the
hand-off ships. Its figures were recorded first by ``make judge_rev_b
THREADS=8 SIGNOFF_ARGS=--record`` at commit 7f4a70b and stand in
``runs/signoff.csv`` at 0062537.

Commands
--------

.. code-block:: sh

   git clone <repository> release_1.4 && cd release_1.4 && git checkout 0062537   # empty build/
   make signoff THREADS=8 SIGNOFF_ARGS=--release

The clone stood beside the project's working tree, where sign-off's lock
check finds the locked files. ``make signoff`` ran from 00:22 to 02:02, 99
minutes, on a machine that also ran the first builds of release 1.5's change
beside it. A first start of the same run stopped in seconds at the tool
look-up, because the new machine lacked matplotlib and Pillow, which the
hand-off's pictures need; they were installed as ``.ci/run`` installs them and
the run was started again from an empty build.

``make signoff`` looked up its tools, cleaned the build, rebuilt release 1.2's
base and ECO layouts, the 1.6 GHz grade and revision B to GDS, compared the
four DEFs with ``signoff/released_def.sha256``, ran revision B's project
checks, its whole sign-off with ``--release``, the hot-spot check and ``make
handoff_rev_b``.

Verdicts
--------

.. code-block:: text

   check_tools: PASS, 15 commands and 3 Python modules found for make signoff
   sha256sum -c signoff/released_def.sha256
   build/flow/final.def: OK
   build/lock_irq/final.def: OK
   build/1600/final.def: OK
   build/rev_b/final.def: OK
   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bayeux_tce-rev_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ir_hotspots: VDD worst below the mesh 2.29 mV, median square 0.92 mV, limit 3.78 mV
   ir_hotspots: VSS worst below the mesh 2.68 mV, median square 0.91 mV, limit 3.78 mV
   ir_hotspots: PASS, no hot spot
   check_handoff: 69 passed, 0 failed

Every project script of revision B passed: the model's 54 self-tests, the
bench and the idle rules (12 passed each), ``equivalence: 1 passed``,
``scan_shift: 16 passed``, both ``reset_x: 1 passed``, ``check_floorplan: all
passed`` (61.7% without spares, 62.1% with them), ``check_routed: all
passed`` (SLVT 13.1%, 43 spare clusters, every logic cell within 22.6 um of
one, 8 version pairs), the clock report and the hop table. The lock check
passed here, where release 1.3's clone had read N/A. The hand-off's manifest
names commit 006253715a95 and a clean work tree for every view.

Figures
-------

The sign-off figures equal the recorded ones (the record check passed 20 of
20): setup +34.6 ps at SS, hold +7.3 ps at FF, 83.1 mW of virus power with
37.0 mW in the SRAMs, static drop 1.72% on VDD and 1.49% on VSS, 53,207
synthesized cells, die 29,919 um2.

Not run
-------

Current density, as in every release. The spares were not yet used by any
change in this run.
