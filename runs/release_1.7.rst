Release 1.7
===========

Release 1.7 of ``bayeux_tce`` is commit 72c5d06. It ships layout revision C,
``bayeux_tce-rev_c`` (run record Layout revision C): release 1.6's function
in whole RTL files with ``ID`` 0x54434504, biased lag accumulation and a
clock-gated upper accumulator part, in revision B's die, pins, grid and
floorplan. Its logic power on its own virus at SS is 39.65 mW against the
goal of 42.0 mW and revision B's 46.15 mW. Its figures were recorded first by
``make judge_rev_c THREADS=8 SIGNOFF_ARGS=--record`` at commit 4c463ee and
stand in ``runs/signoff.csv``.

Commands
--------

.. code-block:: sh

   git clone <repository> release_72c5d06 && cd release_72c5d06   # empty build/
   make signoff THREADS=8 SIGNOFF_ARGS=--release

The clone stood beside the project's working tree, where sign-off's lock
check finds the locked files. ``make signoff`` ran from 17:35 to 18:53, 78
minutes, with CI of the same commit running beside it for its first half, and
ended with status 0. It ran from start to end with no restart and no file
from another build.

Result
------

- The four full flows (release 1.2's base and ECO, the 1.6 GHz grade,
  revision B and revision C) ran side by side, then release 1.5's and release
  1.6's metal changes, and all seven DEFs equalled their released checksums:

  ::

     build/flow/final.def: OK
     build/lock_irq/final.def: OK
     build/1600/final.def: OK
     build/rev_b/final.def: OK
     build/ted_mute/final.def: OK
     build/trunk_fix/final.def: OK
     build/rev_c/final.def: OK

- Revision C's project checks passed: model self-tests (58), the bench (12 of
  12) and idle rules, equivalence of the routed netlist, scan shift through
  all 16 chains, the four-state reset simulations of RTL and netlist, the
  routed, floorplan and clock checks, the hops, the fold's equivalence proof,
  the lag-cell test and its two bad cases, and the spare report's bad layouts.
- Sign-off with ``--release``:

  ::

     PASS  lock         2 of 2 items passed, 1 s
     PASS  goals        6 of 6 items passed, 0 s
     PASS  record       21 of 21 items passed, 0 s
     SIGNOFF PASS bayeux_tce-rev_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- The hot-spot check found no hot spot (worst 2.84 mV on VDD and 3.43 mV on
  VSS below the mesh, limit 3.78 mV).
- The hand-off check gave 109 passed, and its bad case failed on the shift
  model as it should.
- The chip-level model check kept every port within its tolerance but the two
  that ``signoff/pending`` lists, and its bad case failed at ``ted_error[5]``
  alone:

  ::

     compare_models: LISTED func ss tgt_laser_power[5]: setup -0.853 ps over 0.70 (signoff/pending, model_check_rev_c)
     compare_models: 6 misses at 2 ports stand open in signoff/pending, and every other model slack lies within its tolerance of the flat one
     model_check_bad: the comparison fails on the raised model at ted_error[5] alone

CI
--

CI of commit 72c5d06 (``.ci/run`` from a clean clone with an empty home)
passed, ``make test`` taking 1,859 s (31 minutes) beside the release run's
four flows and sign-off. CI of 9ea12b9 and 4c463ee had failed before it (run
record Layout revision C). The commits after 72c5d06 change documents and the
tools' description only.

Open
----

The model check's listed miss on ``tgt_laser_power[4]`` and ``[5]`` stays in
``signoff/pending`` with its figure, since the term that the tolerance's
derivation leaves out is not found. Everything else of the release passed.
