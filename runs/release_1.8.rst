Release 1.8
===========

Release 1.8 of ``bayeux_tce`` is commit dde454f. It adds the 1.6 GHz grade
built again from revision C's source, ``bayeux_tce_1600-rev_c`` (run record
The 1.6 GHz grade on revision C), with revision C's function and ``ID``
0x54434504, spare clusters, version ties and biased, gated accumulation, in
the grade's die, pins and grid. Its logic power on its own virus at SS is
47.63 mW against the goal of 48.5 mW and release 1.3's 54.83 mW. Revision C
stays the 1.4 GHz layout that ships, and its timing models are written again
with the shifted clock-to-output tables (run record Timing models of
revision C). The grade's figures were recorded first by ``make
judge_1600_rev_c THREADS=8 SIGNOFF_ARGS=--record`` at commit 22b72f7 and
stand in ``runs/signoff.csv``.

Commands
--------

.. code-block:: sh

   git clone <repository> release_dde454f && cd release_dde454f   # empty build/
   make signoff SIGNOFF_ARGS=--release THREADS=8
   make signoff_1600 SIGNOFF_ARGS=--release THREADS=8

The clone stood beside the project's working tree, where sign-off's lock
check finds the locked files. Both commands ran in the same clone, one after
the other, from an empty ``build/``. ``make signoff`` ran from 22:27 to 23:47,
80 minutes, with CI of commit 137af47 beside it for its first half, and ended
with status 0. ``make signoff_1600`` ran from 23:47 to 00:48, 61 minutes and
ended with status 0. Neither was restarted, and no file came
from another build.

make signoff
------------

- The five full flows (release 1.2's base and ECO, release 1.3's grade,
  revision B, revision C and the grade on revision C) ran side by side, then
  release 1.5's and release 1.6's metal changes, and all eight DEFs equalled
  their released checksums:

  ::

     build/flow/final.def: OK
     build/lock_irq/final.def: OK
     build/1600/final.def: OK
     build/rev_b/final.def: OK
     build/ted_mute/final.def: OK
     build/trunk_fix/final.def: OK
     build/rev_c/final.def: OK
     build/1600_rev_c/final.def: OK

- Revision C's project checks passed, its fold proof, lag-cell test and the
  spare report's bad layouts among them.
- Sign-off with ``--release``:

  ::

     PASS  lock         2 of 2 items passed, 0 s
     PASS  goals        6 of 6 items passed, 0 s
     PASS  record       21 of 21 items passed, 0 s
     SIGNOFF PASS bayeux_tce-rev_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- No hot spot (worst 2.84 mV on VDD and 3.43 mV on VSS below the mesh). The
  hand-off check gave 109 passed with its bad case failing as it should, and
  the model check, on revision C's models written with the shifted tables,
  kept every port within its tolerance, with no open item:

  ::

     compare_models: every model slack lies within its tolerance of the flat one
     model_check_bad: the comparison fails on the raised model at ted_error[5] alone

make signoff_1600
-----------------

- Both grade layouts, release 1.3's and the one on revision C, were built
  again side by side, and both DEFs equalled their released checksums:

  ::

     build/1600/final.def: OK
     build/1600_rev_c/final.def: OK

- The grade's project checks passed: model self-tests (71), the bench (12 of
  12) and idle rules at 625 ps with the mute's window restated, equivalence of
  the routed netlist, scan shift through all 16 chains, the four-state reset
  simulations of RTL and netlist, the routed, floorplan and clock checks, the
  hops, the gate paths (+32.2 ps after the clock tree, +44.1 ps routed), the
  lag-cell test and its two bad cases, and the spare report's bad layouts.
- Sign-off with ``--release``:

  ::

     PASS  lock         2 of 2 items passed, 0 s
     PASS  goals        6 of 6 items passed, 0 s
     PASS  record       21 of 21 items passed, 0 s
     SIGNOFF PASS bayeux_tce_1600-rev_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- No hot spot (worst 3.16 mV on VDD and 2.92 mV on VSS below the mesh, limit
  3.78 mV). The hand-off check gave 109 passed with its bad case failing as it
  should, and the chip-level model check kept every port of the grade's
  models within its tolerance at 625 ps:

  ::

     check_handoff: 109 passed, 0 failed
     compare_models: every model slack lies within its tolerance of the flat one
     model_check_bad: the comparison fails on the raised model at ted_error[5] alone

CI
--

CI of commit 137af47 (``.ci/run`` from a clean clone with an empty home)
passed, ``make test`` taking 2,021 s (34 minutes) beside the first half of
the release run. 137af47 adds documents and the tools' description to
dde454f, with the same make files, scripts, sources and settings. The later
commits change documents and run records only.

Not run
-------

The reset sweep of the grade (``make reset_sweep_1600_rev_c``) ran in the
working tree on the layout whose DEF the release matched, not in the release
clone, since neither ``make signoff`` nor ``make signoff_1600`` holds it.
