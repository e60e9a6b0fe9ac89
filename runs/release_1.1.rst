Release 1.1
===========

Release 1.1 of ``bayeux_tce`` is commit 1bad367. It changes no function and
keeps release 1.0's layout: the release run's ``final.def`` has the same
sha256 (``5032d04eb5f3c409...``) as release 1.0's. Power and static drop are
signed off at SS, the hot-spot rule is 0.6% of that corner's supply, and
``make signoff`` looks up its tools first and runs the hot-spot check. The
figures were recorded first by ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
at commit 54366e7 (``runs/signoff.csv``, committed in 1bad367), and only
``power_mw`` changed, from 90.04 mW at TT to 82.18 mW at SS.

Commands
--------

.. code-block:: sh

   git clone <repository> release_1.1 && cd release_1.1 && git checkout 1bad367   # empty build/
   make signoff THREADS=8 SIGNOFF_ARGS=--release

The run took 2,514 s (42 minutes) on this machine. It looked up 15 commands
and 3 Python modules, cleaned the build, rebuilt synthesis, the flow and the
ECO to GDS, ran the project's routed and floorplan checks, clock report,
equivalence, scan shift, four-state reset simulations and idle rules, the
whole sign-off with ``--release``, the hot-spot check, and ``make handoff``,
which rebuilt the layout from before the fixes with ``IR_FIXES=0``, ran its
sign-off power and IR at SS, and checked every view.

Verdict
-------

.. code-block:: text

   check_tools: PASS, 15 commands and 3 Python modules found for make signoff
   PASS  lock         2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS bayeux_tce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ir_hotspots: VDD worst below the mesh 2.53 mV, median square 1.02 mV, limit 3.78 mV
   ir_hotspots: VSS worst below the mesh 2.20 mV, median square 1.00 mV, limit 3.78 mV
   ir_hotspots: PASS, no hot spot
   check_handoff: 78 passed, 0 failed

Every project script that ``make signoff`` runs passed: ``check_routed: all
passed``, ``check_floorplan: all passed``, ``clock_report: 0 figures over the
30.0 ps offset or the 60.0 ps typical slew``, ``equivalence: 1 passed``,
``scan_shift: 16 passed``, both ``reset_x: 1 passed``, the idle rules with no
gate or request error, the hot-spot check and ``virus_activity: 1 passed``.

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.1 (SS)
     - release 1.0
   * - setup, every mode at SS
     - >= 0
     - +22.2 ps
     - +22.2 ps
   * - hold, every mode and corner
     - >= 0
     - +8.7 ps
     - +8.7 ps
   * - static IR drop at the virus power
     - 2.4%
     - 1.74% (VDD, 10.98 mV), 1.49% (VSS, 9.38 mV)
     - 1.62% (VDD), 1.40% (VSS), at TT
   * - static IR drop at 1.25 times the virus power
     - 3%
     - 2.18% (VDD), 1.86% (VSS)
     - 2.0% (VDD), 1.75% (VSS), at TT
   * - IR hot spots
     - none
     - none (worst 2.53 mV against 3.78 mV)
     - none (worst 2.79 mV against 4.2 mV), checked by hand
   * - power under the virus workload
     -
     - 82.2 mW (37.0 mW SRAMs, estimate; leakage 1.2 mW)
     - 90.0 mW at TT
   * - clock skew at TT, port registers from the mean
     - 30 ps
     - 11.5 ps, 6.0 ps
     - 11.5 ps, 6.0 ps
   * - clock slew at TT
     - 60 ps
     - 39.0 ps
     - 39.0 ps
   * - utilization (sign-off, routed)
     - 62%
     - 62.8%
     - 62.8%
   * - coverage, lines and branches
     - 90%
     - 100%, 98.6%
     - 100%, 98.6%
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20

Not run
-------

Sign-off marked frozen, antenna (ASAP7 has no antenna rules), rebuilt, levels
(one level) and faults as not applicable. Chip-level timing of the hand-off
views and current density were not run. The hand-off's IR maps are at SS.
