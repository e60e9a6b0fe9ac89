The 1.6 GHz grade on revision C
===============================

The grade ``bayeux_tce_1600-rev_c`` is revision C's source with release
1.3's grade patches and one patch of its own, built from synthesis at 625 ps
in the grade's die, pins, macro placement, grid, detector region and
corridor points with revision C's spare clusters and version ties (plan,
section The 1.6 GHz grade on revision C). This record gives the order of the
runs that the design review asked for: the classes of the first placed
layout, the hot spots of the first routed layout, the gate enables, the
virus candidates on both grade layouts, the power by unit and kind, the hops
and the closure. Every layout run used ``THREADS=8``.

First layout
------------

``make flow_1600_rev_c``, on the files of commit ebe73ac, built the first layout from
synthesis to GDS in about 10 minutes, with no setting of its own beyond the
grade's and revision C's. Synthesis reported 53,873 cells, 11,269 of them
registers, and estimated the clock missed by 7 ps (``FLOW-040``), on the
east port ``tgt_write_current[7]``.

``make classes_placed_1600_rev_c`` timed the legal placement with ideal
clocks and wires estimated from the placement, and sorted its failing
endpoints into release 1.3's classes before any change:

.. code-block:: text

   func setup SS endpoints 0 worst 0.0 tns 0
   shift setup SS endpoints 0 worst 0.0 tns 0
   mbist setup SS endpoints 0 worst 0.0 tns 0
   func hold FF endpoints 18 worst -5.0 tns -69
     u_profile  logic depth      18     -5.0        -69

No class of ``u_lsq``, ``u_array``, ``u_ted``, ``u_peak`` or ``u_regs``
failed. Release 1.3 started from 1,615 failing endpoints (worst -66.8 ps),
but on release 1.2's routed layout timed at 625 ps, so the two counts are not
alike. Here the grade's own synthesis at high effort built every path for
625 ps first. The 18 hold endpoints lie before the clock tree and its hold
repair, and are not judged there.

The flow's own reports of the same run, ``func`` at SS and FF:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
   * - clock tree
     - +15.6 ps
     - +10.0 ps
   * - global route
     - +12.0 ps
     - +10.0 ps
   * - detailed route
     - +10.6 ps
     - +8.1 ps
   * - routed ECO
     - +10.6 ps
     - +10.1 ps

The router left 0 violations. The floorplan check measured 61.4% without the
spares and 61.8% with them (45 clusters, 123 um2, 0.42% of the core), and
18.0% SLVT after placement.

Hot spots first
---------------

The review expected revision C's worst square below the mesh, 3.43 mV, to
reach 3.9 to 4.1 mV at the grade's clock and power, so the hot spots were
judged first, on this first routed layout with revision C's virus
(``alternate411``). One whole sign-off run (``build/signoff_1600_rev_c_first``)
gave the power and drop, and ``make ir_hotspots`` on it gave:

.. code-block:: text

   ir_hotspots: supply 0.630 V, limit 3.78 mV (0.6% of it) below the mesh
   ir_hotspots: VDD worst below the mesh 3.16 mV, median square 1.02 mV, limit 3.78 mV
   ir_hotspots: VSS worst below the mesh 2.92 mV, median square 0.96 mV, limit 3.78 mV
   ir_hotspots: PASS, no hot spot

The drop was 1.84% (11.6 mV) on VDD and 1.60% (10.1 mV) on VSS at 89.94 mW.
The grade keeps release 1.3's channel rails fed at their middle, which
revision C's grid does not have, and its worst square (3.16 mV on VDD, in
the west band at x = 99.8 um) lies below revision C's 3.43 mV. No grid change
was made, so the gate enables, SLVT and the candidates below were judged on
this grid, and the candidates did not need to run again.

The same sign-off run failed the bench: ``regs`` and ``bist`` showed a write
of ``mute`` in the 8th cycle after its data phase where the bench of 714 ps
expected it muted. That is design review finding GC-R1, and the grade's
patch ``speed_grade/1600_rev_c/mute_window.patch`` (commit 6de833a) restates
the window. With it the grade's bench passes 12 of 12 runs and the idle rules
12 of 12. Without it, and with 714 ps's constants on the new directed writes,
the bench fails at phase 667 and 1333 ps (cycles 4613 and 5381).

Gate enables
------------

``make gate_paths_1600_rev_c`` timed the 96 enables of the upper accumulator
gates with propagated clocks:

.. code-block:: text

   gate_paths: 7_cts setup at ss, worst slack 32.2 ps over 96 gate enables
   gate_paths: 7_cts hold at ff, worst slack 74.5 ps over 96 gate enables
   gate_paths: eco setup at ss, worst slack 44.1 ps over 96 gate enables
   gate_paths: eco hold at ff, worst slack 73.1 ps over 96 gate enables

The plan expected about -36 ps from revision C's +53.5 ps at 714 ps with the
same cells. The worst path runs from a group's ``term_first`` register
through the low adder's carry chain (full adders and MAJx2 cells on SLVT)
to the gate's latch, 459.4 ps from the register's clock pin against 525.5 ps
on revision C's worst path, because synthesis at 625 ps builds the adder for
that clock. The gate's latch is clocked 88 ps before the launching register,
as at revision C. The
registered-carry fallback was therefore not taken, and no RTL of the grade's
timing exists. The lag-cell test gained the passes with every term at 1,024
that the fallback needed. On a one-off copy with a registered carry and no
pending bit, which is not kept as a make target, it failed 24 of its 45
items.

Virus candidates
----------------

``make virus_candidates`` ran the eight stimuli of revision C's table at
625 ps on release 1.3's grade layout (its copy with revision C's virus patch)
and on the new one, each through sign-off's power and IR checks at SS with its
own configuration and output folder (``build/virus/1600`` and
``build/virus/1600_rev_c``). Logic is ``power_mw`` less ``macro_power_mw``,
and the toggles are per bit and cycle over the virus window.

.. list-table::
   :header-rows: 1

   * - stimulus
     - release 1.3 logic (mW)
     - release 1.3 accumulator toggles
     - new grade logic (mW)
     - new grade array (mW)
     - new grade accumulator toggles
     - new grade term toggles
     - new grade IR drop
   * - ``flip``
     - **54.83**
     - 0.955
     - 46.24
     - 31.87
     - 0.409
     - 0.727
     - 1.81%
   * - ``random``
     - 40.14
     - 0.121
     - 38.62
     - 25.22
     - 0.159
     - 0.474
     - 1.53%
   * - ``alternate``
     - 41.16
     - 0.352
     - 38.06
     - 23.72
     - 0.250
     - 0.409
     - 1.68%
   * - ``borrow``
     - 48.43
     - 0.410
     - 46.41
     - 32.83
     - 0.499
     - 0.818
     - 1.81%
   * - ``borrow_flip``
     - 49.65
     - 0.386
     - 47.53
     - 32.97
     - 0.477
     - 0.818
     - 1.83%
   * - ``alternate411``
     - 49.82
     - 0.386
     - **47.63**
     - 32.97
     - 0.477
     - 0.818
     - 1.84%
   * - ``carry``
     - 42.15
     - 0.454
     - 42.75
     - 29.58
     - 0.499
     - 0.727
     - 1.61%
   * - ``calibration``
     - 38.68
     - 0.200
     - 37.85
     - 24.56
     - 0.274
     - 0.455
     - 1.47%

``alternate411`` is the hardest on the new layout, 0.10 mW above
``borrow_flip``, with 0.477 accumulator toggles, so revision C's virus patch
gives the grade's virus as it stands and the grade has no stimulus patch of
its own. ``flip`` stays the hardest on release 1.3's layout. Its run drew
97.12 mW as release 1.3's sign-off did, and 54.83 mW of logic here against
the 55.0 mW that the plan took as its baseline, because this run counts
42.30 mW for the SRAMs where the plan took 42.11 mW. The source of that
difference was not traced.

Power by unit and kind
----------------------

``make power_kinds_compare`` between release 1.3's ``flip`` run and the new
grade's ``alternate411`` run, each layout on its own virus:

.. code-block:: text

   kind                      before     after    change
   flip-flop clock pins      12.116    11.028    -1.088
   flip-flop data            11.399     8.299    -3.100
   combinational             24.575    21.161    -3.414
   clock buffers              5.013     5.547    +0.534
   leakage                    1.722     1.599    -0.122
   all                       54.825    47.635    -7.190

The array falls from 40.94 to 32.97 mW, the lag accumulators from 9.06 to
4.98 mW. The clock buffers add 0.53 mW (0.40 mW in the tree, 0.14 mW at the
array's gates), the spare clusters 0.16 mW and the port drivers 0.13 mW.

Timing-error hops
-----------------

``make hops_1600_rev_c`` on the routed layout, worst path of each hop at SS:

.. code-block:: text

   input     u_ingress.data_q[16] -> u_ted.lane_error[38]   from 97.8 to 108.2 um   wire 16.7 um  cells 11  slack  56.3 ps
   detector  u_ted.lane_error[30] -> u_ted.err[8]           from 113.1 to 114.1 um  wire 11.0 um  cells 14  slack  25.4 ps
   stage1    u_ted.err[4] -> ted_mid1_error[4]              from 113.2 to 156.8 um  wire 45.0 um  cells  1  slack 379.7 ps
   stage2    ted_mid1_error[6] -> ted_mid2_error[6]         from 157.7 to 199.8 um  wire 41.9 um  cells  1  slack 402.0 ps
   output    ted_mid2_error[2] -> ted_error[2]              from 200.7 to 228.6 um  wire 40.6 um  cells  1  slack 421.8 ps
   port      ted_error[11] -> ted_error[11] (pin)           from 227.6 to 244.6 um  wire 19.1 um  cells  3  slack  87.9 ps

Both hops with logic stay inside the detector's region, as in release 1.3
(+61.3 and +46.2 ps there). The detector hop has 20.8 ps less slack, with
one cell less, and the port hop 9.7 ps less.

Reset sweeps
------------

The sweep's sample period and reset length are now run settings, and it
stops before any run when its period differs from ``clk_sample``'s in the
constraints that its SDFs were timed with (design review, finding GC-R2).
``make reset_sweep_bad_period_rev_c`` asked for 625 ps on revision C's SDFs
of 714 ps and was refused:

.. code-block:: text

   reset_sweep: sample period 625 ps differs from clk_sample's 714.0000 ps in build/reset_sweep_rev_c/sdf/func_nominal.sdc, which the SDFs were timed with

Each sweep moves the fall of ``rst_sample_n`` over 72 offsets of one
``clk_sample`` cycle at SS and FF, with SDF written from the layout's routed
database and its hand-off parasitics, 288 runs in all:

.. list-table::
   :header-rows: 1

   * - layout
     - period and reset length
     - runs with a status bit set
     - least lead of the ready flag over a toggle, SS and FF
     - time, jobs
   * - revision C (``make reset_sweep_rev_c``)
     - 714 ps, 17,136 ps
     - 0 of 288
     - 719 and 716 ps
     - 3,791 s on 5 jobs
   * - grade on revision C (``make reset_sweep_1600_rev_c``)
     - 625 ps, 16,250 ps
     - 0 of 288
     - 636 and 630 ps
     - about 80 minutes on 4 jobs, beside the release run

Every cell, path, wire and check of the grade's netlist was annotated at both
corners. ``make reset_sweep_bad_rev_c``, with the ``lock_lost`` receiver's
disarm cut, flagged ``lock_lost`` in all 6 of its runs. Its search for the
gate behind the ready flag had to follow a buffer that revision C's repair
placed there, and now does. Release 1.6's recorded sweep took its SDFs from
release 1.5's database, which the old rule always read, while it simulated
release 1.6's netlist. The rule now reads the swept layout's own database,
and release 1.6's sweep was not run again.

A check run out of step
-----------------------

A check of the routed layout was once started with ``THREADS=4``. The stages'
stamps hold the thread count, so the layout's make took the layout for
stale and built it again from the floorplan at four threads, up to global
route, before it was stopped. ``make flow_1600_rev_c`` at eight threads then
built every stage again, and its DEF equalled the first one byte for byte
(sha256 ``6f246503...``), so no figure here rests on a four-thread layout.

Closure
-------

``make judge_1600_rev_c SIGNOFF_ARGS=--record`` at commit 22b72f7 ran the
grade's project checks, its whole sign-off, the hot-spot check and its
hand-off with the model check on the layout above, whose DEF is the one that
``signoff/released_def.sha256`` now holds. Every project check passed:
model tests (71), bench (12 of 12) and idle rules at 625 ps, equivalence,
scan shift through 16 chains, the four-state reset simulations of RTL and
netlist, the floorplan, routed and clock checks, the hops, the gate paths,
the lag-cell test and its bad copies, and the spare report's bad layouts.

.. code-block:: text

   SIGNOFF PASS bayeux_tce_1600-rev_c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ir_hotspots: VDD worst below the mesh 3.16 mV, median square 1.02 mV, limit 3.78 mV
   ir_hotspots: VSS worst below the mesh 2.92 mV, median square 0.96 mV, limit 3.78 mV
   check_handoff: 109 passed, 0 failed
   compare_models: every model slack lies within its tolerance of the flat one
   model_check_bad: the comparison fails on the raised model at ted_error[5] alone

.. list-table::
   :header-rows: 1

   * - target
     - release 1.3's grade (3f97250)
     - grade on revision C (22b72f7)
   * - setup at SS, every mode
     - +19.4 ps
     - +14.0 ps
   * - hold at FF
     - +5.7 ps
     - +9.3 ps
   * - SLVT share of the routed cells
     - 23.9%
     - 22.8%
   * - utilization, placed and routed
     - 62.2% and 63.5%
     - 61.8% placed with spares (61.4% without), 62.8% routed without
   * - power on the own virus at SS
     - 97.12 mW (``flip``)
     - 89.94 mW (``alternate411``)
   * - logic power (goal 48.5 mW)
     - 54.83 mW
     - 47.63 mW
   * - static drop, VDD and VSS
     - 1.95% and 1.81%
     - 1.84% and 1.60%
   * - worst square below the mesh
     - 3.37 mV
     - 3.16 mV
   * - port registers' skew at TT, clock slew
     - 3.9 ps, 38.8 ps
     - 5.8 ps, 39.1 ps
   * - coverage, mutants
     - 100% and 98.6%, 30 of 30 and 17 of 20
     - 100% and 98.6%, 30 of 30 and 17 of 20
   * - timing models against the flat layout
     - not run
     - every port of 3 modes at SS and FF, closest ``hsize[0]`` at 58%

The goal's margin is 0.87 mW, more than the 0.7 mW that the review derived,
because no fallback flip-flops were added. The mutants that survive are 104,
106 and 110, the same three changes as on revision C's run. 110 is the
``map_req`` mutant that the mutant record calls 109 in release 1.0's
numbering. The idle rules caught it there, outside sign-off, and were not run
against it on the grade.

Not run or not judged
---------------------

- The bench accepts either cycle of the mute's window anywhere in it, so the
  split at 500 ps is seen in the bench's log lines, not checked. The
  constants floor(2000/T) + 5 and ceil(2000/T) + 5 would give a window of one
  cycle where 2000/T is whole, which neither grade's period is.
- The lag-cell test cannot see a gate that ignores the sample reset, because
  the upper part then computes its own value plus zero.
- Glitch power is not counted, and the SRAM figures are the specification's
  estimates.
- The hand-off step sets the first point of every clock-to-output table to
  the delay that the same timer gives the flat block, so the model check can
  no longer see an error of the model writer at those points below the
  step's 2 ps limit. It still checks the rest of each table, the input arcs
  and the context, and its bad case, an arc raised 30 ps after the step,
  fails.
- The reset sweep's script refuses only a reset shorter than 24 sample and
  8 ``hclk`` cycles. The grade's 26-cycle minimum (16,250 ps) rests on the
  make target's setting, and a reset of 16,000 ps would pass the script.
