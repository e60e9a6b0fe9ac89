Timing models of revision C
===========================

``make model_check_rev_c`` found ``tgt_laser_power[4]`` and
``tgt_laser_power[5]`` 0.84 and 0.85 ps more pessimistic at SS in revision C's
Liberty models than in the flat layout, in every mode, against the 0.70 ps
that the integration guide derives for outputs (section Timing models against
the flat layout). The cause is an offset in the clock-to-output tables that
the router's model writer produces, and the hand-off step now takes it out.
Unless a figure names another run, it comes from sessions in
``build/model_check_trace`` on the views of ``build/handoff_rev_c``, at the
work tree of commit fc581c5 with this change.

Cause
-----

Both runs of the model check were traced with ``report_checks -to
capture_tgt_laser_power_4/D -format full_clock_expanded``. The flat run
reaches the pin 0.84 ps before the model's single arc does, with the same
load and slew at the pin:

.. code-block:: text

   model  0.688  17.196  469.533  469.533 v u_tce/tgt_laser_power[4] (bayeux_tce)
   flat   0.688  17.188   38.365  468.627 v u_tce/output2727/Y (HB1xp67_ASAP7_75t_L)
   flat                    0.068  468.694 v capture_tgt_laser_power_4/D (DFFHQNx1_ASAP7_75t_L)

A session of the block alone, with the hand-off netlist, SPEF and model SDC,
timed every output at every load point of its tables and at clock slews of 0
to 160 ps. With the SDC's derates it agrees with the flat run to 0.004 ps at
the context's load. Without them it times what the tables should hold. At the
tables' own points the early tables of the ``clk_sample`` outputs equal it,
but every late table lies a constant above it, the same at each load and each
clock slew to 0.01 ps. The 5% derate of the context turns 0.80 ps into
0.84 ps.

.. list-table:: Late tables less the block's own delay at their points, SS
   :header-rows: 1

   * - outputs
     - revision C
     - release 1.6
   * - ``clk_sample`` outputs, late
     - +0.58 to +0.81 ps (+0.80 and +0.81 ps on ``tgt_laser_power[4]`` and
       ``[5]`` falling)
     - +0.21 to +0.44 ps
   * - ``clk_sample`` outputs, early
     - 0.00 ps
     - -0.12 ps
   * - ``hclk`` outputs, late and early
     - +0.22 to +0.42 ps and -0.20 ps
     - the same

Between two load points the line lies about 0.36 ps under the driver's curve,
which takes part of the offset back on most ports, so most outputs read
0.43 ps. The worst edge of ``tgt_laser_power[4]`` and ``[5]`` at the port is
falling, and their late falling tables have a point at 0.72 fF next to the
context's 0.69 and 0.64 fF, so nothing is taken back there. Release 1.6
passed because its offset is about half as large and cancels against the
interpolation.

Three lines were followed, each with a run of its own:

#. Interpolation of the output tables at the context's load. It reads -0.34
   to -0.45 ps between points and nothing at them, so it cannot make the
   model pessimistic. The table points themselves hold the offset above.
#. The clock path. The tables do not move with the CRPR switched off, with
   the derates or the ``-reference_pin`` options left out of the SDC, with the
   kit's capacitance ranges removed, or with every coupling capacitance
   grounded. With ideal clocks the late offset drops to 0.00 ps on falling
   outputs and at most 0.14 ps on rising ones, so it lies on the propagated
   clock path. The model's clock tree delays (282.43 and 253.74 ps on
   ``clk_sample``) equal the session's latest and earliest register, so the
   offset enters with the arcs and not with the tree.
#. The wires. The port net of ``tgt_laser_power[4]`` holds 0.14 fF and adds
   0.07 ps, which rules it out. The ``clk_sample`` port net of revision C is a
   long wire, 7.6 fF and about 890 ohm from the pin to the root buffer, and
   takes 3.00 ps at SS where release 1.6's takes 0.34 ps. With its resistance
   cut to 1% in a copy of the SPEF, the ``clk_sample`` outputs read +0.22 to
   +0.45 ps late and -0.18 ps early, as the ``hclk`` outputs and release 1.6
   do. That wire accounts for the growth on revision C, but what the writer
   does with it was not found.

Fix
---

``flow/stages/handoff_lib.tcl`` now times every output in the writer's own
session after the model is written, without derates and without outside
load, from the registers of each arc's clock. It shifts each clock-to-output
table by the difference at its first point, the ideal clock edge and the
pin's own capacitance. It stops when a table does not start there, when an
arc has no path, when no table was found, or when a shift exceeds 2 ps. The
integration guide's derivation gains a row for the offset, which is 0 with
the shifted tables.

Revision C's six models were written again with the new step into
``build/model_check_trace/handoff_fix``, with every other view linked from
``build/handoff_rev_c``. The largest shifts were 0.81 ps in the functional
and BIST models at SS, 0.94 ps in the shift model at SS (``scan_out[12]``),
and 0.47 and 0.61 ps at FF. At every load point up to 23.04 fF and the ideal
clock edge, the shifted slow model lies within 0.05 ps of the block's own
delay, where the hand-off's read up to +0.82 and -0.22 ps. The same step on
release 1.6's layout wrote ``build/model_check_trace/handoff_fix_trunk_fix``.

.. list-table:: Setup slack at SS, model less flat, functional mode
   :header-rows: 1

   * - port
     - flat
     - hand-off models
     - shifted models
   * - ``tgt_laser_power[3]``
     - 178.871 ps
     - -0.491 ps
     - +0.339 ps
   * - ``tgt_laser_power[4]``
     - 160.272 ps
     - -0.839 ps
     - +0.001 ps
   * - ``tgt_laser_power[5]``
     - 145.573 ps
     - -0.853 ps
     - -0.003 ps
   * - ``tgt_laser_power[6]``
     - 147.157 ps
     - -0.640 ps
     - +0.095 ps
   * - every output, revision C
     -
     - -0.853 to -0.006 ps
     - -0.320 to +0.402 ps
   * - every output, release 1.6
     -
     - -0.461 to +0.002 ps
     - -0.432 to +0.464 ps

The ranges cover all three modes. The hold differences of the outputs stay
between -0.30 and +0.10 ps on revision C. The shifted models are now the
optimistic side between load points, by the interpolation that the output
load row of the derivation bounds. The comparison was run by ``make
model_check`` with ``MODEL_CHECK_FROM`` set to each folder and a key without an
open item, and ``make model_check_bad`` in the same way:

.. code-block:: text

   compare_models: every model slack lies within its tolerance of the flat one
   compare_models: FAIL func ss ted_error[5]: setup -31.275 ps over 0.70, hold +28.250 ps over 0.65
   model_check_bad: the comparison fails on the raised model at ted_error[5] alone

Both folders passed, and release 1.6's closest port was
``tgt_laser_power[4]`` at 66% of its tolerance. ``scripts/check_handoff.py``
on a copy of revision C's hand-off with the shifted models and their
checksums gave 98 passed, 0 failed, without the IR maps.

Views written again
-------------------

``make handoff_views_rev_c`` then wrote revision C's views again with the
step, from the same layout, and the open item ``model_check_rev_c`` left
``signoff/pending``, because the comparison fails on an open item that misses
nothing. That was seen once on the shifted models, before the item was taken
out:

.. code-block:: text

   compare_models: FAIL the open item model_check_rev_c lists tgt_laser_power[4], tgt_laser_power[5], which miss nothing here

``make model_check_rev_c`` on the new views passed with every port of the six
runs within its tolerance, and its bad case failed at ``ted_error[5]`` alone
(build/model_check_rev_c at the commit that removed the item). Release 1.6's
views were not written again, so ``make model_check_trunk_fix`` still judges
its released models, which pass.

Open
----

The writer's offset was measured, not explained. The step corrects it only at
each table's first point, and the table points agreed after the shift on
revision C's slow functional model alone. The setup and hold checks of the
inputs were not examined for a similar offset. The writer also drops load
points, so some tables go from the pin's capacitance straight to 2.88 or
5.76 fF (the late rising table of ``tgt_laser_power[3]``) rather than holding
the 1.44 fF that the output load row assumes. At the context's load the
interpolation stays at 0.46 ps or less, but that row's bound is not proved
for such tables.

Because the step sets the first point of each clock-to-output table from the
same timer that the flat run uses, the model check cannot see an error of
the writer at those points that stays under the step's 2 ps limit. The limit
is a sanity value, twice the largest shift seen, not a derived one. The rest
of each table, the input arcs and the context stay checked, and the bad case,
an arc raised 30 ps after the step, still fails.
