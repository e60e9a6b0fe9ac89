Release 1.0
===========

Release 1.0 of ``bayeux_tce`` is commit a4e73c2. Its figures were recorded
first by ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at commit 72dbfed
(``runs/signoff.csv``, committed in 499162a). The commits between change
documents, records, the hand-off and the order of ``make signoff`` (the
hand-off now follows the sign-off), and the release layout's DEF has the same
sha256 (``5032d04eb5f3c409...``) as the recorded one.

Commands
--------

.. code-block:: sh

   git clone <repository> release_1.0 && cd release_1.0   # clean checkout of a4e73c2, empty build/
   make signoff THREADS=8 SIGNOFF_ARGS=--release

The run took 2,159 s (36 minutes) on this machine. It cleaned the build,
rebuilt synthesis, the flow and the ECO to GDS, ran the project's routed and
floorplan checks, clock report, equivalence, scan shift, four-state reset
simulations and idle rules, the whole sign-off with ``--release``, and then
``make handoff``, which rebuilt the freeze layout with ``IR_FIXES=0``, ran its
sign-off power and IR, and checked every view.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS bayeux_tce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check_handoff: 78 passed, 0 failed

Every project script that ``make signoff`` runs passed: ``check_routed: all
passed``, ``check_floorplan: all passed``, ``clock_report: 0 figures over the
30.0 ps offset or the 60.0 ps typical slew``, ``equivalence: 1 passed``,
``scan_shift: 16 passed``, both ``reset_x: 1 passed``, the idle rules with no
gate or request error, and ``virus_activity: 1 passed``. The IR hot-spot check
is not part of it; it passed by hand on the same layout (``runs/ir_closure.rst``).

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.0
   * - setup, every mode at SS
     - >= 0
     - +22.2 ps
   * - hold, every mode and corner
     - >= 0
     - +8.7 ps
   * - static IR drop at the virus power
     - 2.4%
     - 1.62% (VDD), 1.40% (VSS)
   * - power under the virus workload
     -
     - 90.0 mW (37.0 mW SRAMs, estimate)
   * - clock skew at TT, port registers from the mean
     - 30 ps
     - 11.5 ps, 6.0 ps
   * - clock slew at TT
     - 60 ps
     - 39.0 ps
   * - utilization (sign-off, routed)
     - 62%
     - 62.8%
   * - coverage, lines and branches
     - 90%
     - 100%, 98.6%
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 30 of 30, 17 of 20

Not run
-------

Sign-off marked frozen, antenna (ASAP7 has no antenna rules), rebuilt, levels
(one level) and faults as not applicable. Chip-level timing of the hand-off
views, the drop at corners other than TT and current density were not run.
