Release 1.3
===========

Release 1.3 of ``bayeux_tce`` is commit 493b6e6. It adds the 1.6 GHz speed
grade ``bayeux_tce_1600`` (run records Speed grade 1600, start, and Speed
grade 1600) and keeps release 1.2's layout, the 1.4 GHz grade, as it was. The
grade's figures were recorded first by ``make signoff_1600 THREADS=8
SIGNOFF_ARGS=--record`` at commit 3f97250, and a ``--record`` run of release
1.2's rebuilt ECO layout wrote its figures again unchanged; both are in
``runs/signoff.csv`` at 493b6e6.

Commands
--------

.. code-block:: sh

   git clone <repository> release_1.3 && cd release_1.3 && git checkout 493b6e6   # empty build/
   make signoff THREADS=8 SIGNOFF_ARGS=--release
   make signoff_1600 THREADS=8 SIGNOFF_ARGS=--release

``make signoff`` took 3,048 s (51 minutes) and ``make signoff_1600`` 2,306 s
(38 minutes) on this machine, one after the other in the same clone. CI of the
same commit (``.ci/run`` from a clean clone with an empty home) ran beside the
first of them and passed in 33 minutes.

``make signoff`` looked up its tools, cleaned the build, rebuilt release 1.1's
layout and release 1.2's ECO, compared both DEFs with the released checksums,
ran the ECO layout's project checks, its whole sign-off with ``--release``, the
hot-spot check and ``make handoff_lock_irq``. ``make signoff_1600`` cleaned the
grade's build, built the grade from the copy of release 1.2's sources with the
patches of ``speed_grade/1600/``, ran the grade's project checks, its whole
sign-off with ``--release``, the hot-spot check and ``make handoff_1600``.

Verdicts
--------

.. code-block:: text

   sha256sum -c signoff/released_def.sha256
   build/flow/final.def: OK
   build/lock_irq/final.def: OK
   PASS  frozen       7 of 7 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS bayeux_tce-lock_irq: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   ir_hotspots: PASS, no hot spot
   check_handoff: 78 passed, 0 failed

   check_tools: PASS, 15 commands and 3 Python modules found for make signoff_1600
   PASS  goals        5 of 5 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS bayeux_tce_1600: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   ir_hotspots: VSS worst below the mesh 3.37 mV, median square 1.09 mV, limit 3.78 mV
   ir_hotspots: PASS, no hot spot
   check_handoff: 67 passed, 0 failed

Every project script of the grade passed: the model's 54 self-tests, the
bench and idle rules at 625 ps (12 passed each), ``equivalence: 1 passed``,
``scan_shift: 16 passed``, both ``reset_x: 1 passed``, ``check_floorplan: all
passed`` (62.2%, grade limit 65%), ``check_routed: all passed`` (SLVT 23.9%)
and the clock report. Those of release 1.2 passed as in its release run.

The clone stood outside the folder that holds the locked files, so sign-off's
lock check had nothing to compare and read N/A in both runs. ``signoff lock``
in the working tree passed (13 locked files, no pending row off the list), and
the grade's recorded run at 3f97250 passed its lock check (3 of 3).

Figures
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 1.4 GHz (release 1.2's layout)
     - 1.6 GHz grade
   * - setup, every mode at SS
     - >= 0
     - +22.2 ps at 714 ps
     - +19.4 ps at 625 ps
   * - hold, every mode and corner
     - >= 0
     - +8.7 ps
     - +5.7 ps
   * - SLVT share
     - 25%
     - 12.8%
     - 23.9%
   * - virus power at SS
     - 
     - 82.2 mW
     - 97.1 mW
   * - static drop VDD, VSS
     - 2.4%
     - 1.74%, 1.49%
     - 1.95%, 1.81%
   * - worst square below the mesh
     - 3.78 mV
     - 2.53 mV
     - 3.37 mV
   * - die area
     - 29,919 um2
     - 29,919 um2
     - 29,919 um2

Not run
-------

Sign-off's lock check, as above. Current density, as in every release.
