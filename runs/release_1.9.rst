Release 1.9
===========

Release 1.9 of ``bayeux_tce`` is commit 2b90569. It mends four faults of the
function that revision C and the grade on it carried from release 1.6, in
revision C's units, and builds both shipping layouts again from the mended
source (run record Bus answers and scan marks). ``ID`` stays 0x54434504.
``make signoff`` now rebuilds and judges the two shipping layouts alone. The
figures were recorded first by ``make judge_rev_c`` and ``make
judge_1600_rev_c`` with ``SIGNOFF_ARGS=--record`` and stand in
``runs/signoff.csv`` from commit debea88.

Commands
--------

.. code-block:: sh

   git clone <repository> release_2b90569 && cd release_2b90569   # empty build/
   make signoff SIGNOFF_ARGS=--release THREADS=8

The clone stood beside the project's working tree, where sign-off's lock
check finds the locked files. ``make signoff`` ran from 08:18 to 09:34, 76
minutes, from an empty ``build/``, with the grade's reset sweep in the
working tree and CI of the same commit beside it for its first part, and
ended with status 0. It was not restarted, and no file came from another
build.

make signoff
------------

- Revision C and the grade on it were built side by side, and both DEFs
  equalled their released checksums:

  ::

     build/rev_c/final.def: OK
     build/1600_rev_c/final.def: OK

- Revision C's project checks passed: the model self-tests, the bench (12
  of 12) and idle rules, equivalence of the routed netlist, scan shift
  through all 16 chains, the four-state reset simulations of RTL and
  netlist, the routed, floorplan and clock checks, the hops, the lag-cell
  test and its bad cases, the spare report's bad layouts, and the directed
  tests at both clocks with their bad cases on release 1.6's RTL
  (``bist_access: 12 passed`` and ``4 passed``, ``scan_rules: 6 passed``
  and ``2 passed``).
- Sign-off of both with ``--release``:

  ::

     PASS  lock         2 of 2 items passed, 0 s
     PASS  record       21 of 21 items passed, 0 s
     SIGNOFF PASS bayeux_tce-rev_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     PASS  lock         2 of 2 items passed, 0 s
     PASS  record       21 of 21 items passed, 0 s
     SIGNOFF PASS bayeux_tce_1600-rev_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- No hot spot on either: revision C's worst squares below the mesh are 2.87
  mV on VDD and 2.67 mV on VSS, the grade's 2.93 and 2.78 mV, against 3.78 mV.
- Both hand-off checks gave 109 passed with their bad case failing as it
  should, and both model checks kept every port within its tolerance, the
  raised model failing at ``ted_error[5]`` alone:

  ::

     check_handoff: 109 passed, 0 failed
     compare_models: every model slack lies within its tolerance of the flat one
     model_check_bad: the comparison fails on the raised model at ted_error[5] alone

- The grade's gate enables read +35.1 ps after the clock tree and +34.4 ps
  routed.

CI
--

CI of commit 2b90569 (``.ci/run`` from a clean clone with an empty home)
passed, ``make test`` taking 1,228 s (20 minutes) beside the release run and
the grade's reset sweep. The later commits change documents, run records
and the tools' description only, and CI of 04f786b, after the release's
records, passed in 980 s with nothing beside it.

Not run in the clone
--------------------

The reset sweeps (``make reset_sweep_rev_c``, ``make
reset_sweep_1600_rev_c``) ran in the working tree on the layouts whose DEFs
the release matched, since ``make signoff`` does not hold them: 288 runs
each, none with a status bit set (run record Bus answers and scan marks).
The older layouts and their ECOs are no longer in ``make signoff``. Their
last run is release 1.8's (commit dde454f).
