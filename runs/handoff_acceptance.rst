Hand-off acceptance
===================

Release 1.6 reads release 1.5's layout as a chip team does before it accepts
a block, and settles each point by a run (design review, section Hand-off
acceptance of release 1.5's layout). Only the trunk spacing needed a change
of the layout, which release 1.6 makes in metal alone
(``bayeux_tce-trunk_fix``, plan, section Trunk spacing and east reset
buffer). Unless a figure names another run, it comes from the project's
checks at the scripts of commit 1c5fc81, and the sign-off figures from
``make judge_trunk_fix THREADS=8 SIGNOFF_ARGS=--record`` at that commit,
which wrote them to ``runs/signoff.csv``.

Timing models of every mode
---------------------------

The hand-off now holds six Liberty models, one for each mode at SS and at FF,
each written in a session that loads one corner, from the mode's hand-off SDC
without its ``set_driving_cell`` lines. The functional files keep their
released names. On release 1.5's views ``scripts/check_handoff.py`` gave 99
passed, 0 failed. Its new checks hold each model to the ports that its mode
times, and ``make handoff_check_bad`` saw them fail on a shift model without
the setup arc of ``scan_in[0]``:

.. code-block:: text

   handoff_check_bad: FAIL shift slow model: setup and hold on every scan_in from its chain's clock (15 on clk_sample, 1 on hclk) (not scan_in[0])
   handoff_check_bad: the check fails a shift model without the setup arc of scan_in[0]

.. list-table:: Shift models of release 1.5's layout
   :header-rows: 1

   * - arc
     - SS (ps)
     - FF (ps)
   * - ``scan_in`` hold
     - 167 to 200
     - 109 to 125
   * - ``scan_out`` clock-to-output, late
     - 374 to 673
     - 217 to 363
   * - ``scan_en`` to ``scan_out``
     - 70 to 184
     - 40 to 96

Every port that a mode's SDC times has arcs in that mode's model, and no
other. The BIST models equal the functional ones but for their library name,
because the two modes differ only in the value at which they hold
``mbist_en``. ``mbist_en`` therefore has arcs only in the shift models, and
``test_mode`` in none. A model holds no clock period, so the 5 ns shift
clocks come from the shift SDC.

The models against the flat layout
----------------------------------

``make model_check_ted_mute`` times a chip-level context of release 1.5's
views: one ``bayeux_tce``, a ``DFFHQNx1_ASAP7_75t_L`` at each of its 209 port
bits, each outside path at exactly its port budget, and the outside registers
clocked at the block's mean clock arrival (270.8 ps on ``clk_sample`` and
279.5 ps on ``hclk`` at SS, 161.2 ps and 162.4 ps at FF). Each of the six
mode and corner pairs is timed once with the block as its model and once flat
with the routed netlist and its SPEF, in 14 sessions of one thread. The
tolerance is derived in the integration guide (section Timing models against
the flat layout): 0.7 ps for setup and 0.65 ps for hold on outputs, and
0.35 ps plus 4.1 ps per fF of the port net's wire on inputs.

.. list-table:: Largest difference, model less flat, on release 1.5's views
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - closest to its tolerance
   * - func, mbist, shift
     - SS
     - -0.54 ps (``hsize[0]``, tolerance 0.88 ps)
     - -0.50 ps (``hrdata[19]``, tolerance 0.65 ps)
     - ``hrdata[19]`` hold, 77%
   * - func, mbist, shift
     - FF
     - -0.30 ps (``hsize[0]``)
     - -0.17 ps (``tgt_laser_power[2]``)
     - ``hsize[0]`` setup, 34%

No port missed, and the same ports were untimed in both runs, 44 in function
and BIST and 25 in scan shift. The first derivation of the tolerance left out
the interpolation of the input checks between their table points. Against
that incomplete figure ``hsize[0]`` was 0.001 ps over. The term (0.33 ps) was
then taken from the tables' second differences, not from the results, and
every port passed. ``make model_check_bad`` raised the clock-to-output tables
of ``ted_error[5]`` by 30 ps in a copy of the slow functional model:

.. code-block:: text

   compare_models: FAIL func ss ted_error[5]: setup -31.537 ps over 0.70, hold +28.218 ps over 0.65
   model_check_bad: the comparison fails on the raised model at ted_error[5] alone

On release 1.6's views the record run's ``make model_check_trunk_fix`` gave
the same result: every model slack of the 1,254 port entries of the six runs
within its tolerance, 0 misses, the largest setup difference -0.538 ps at
``hsize[0]`` and hold difference -0.502 ps at ``hrdata[19]`` (77% of its
tolerance), with the outside registers at 270.7 ps on ``clk_sample`` and
279.5 ps on ``hclk`` at SS and 161.2 ps and 162.4 ps at FF. Its bad case read
-31.539 ps of setup at ``ted_error[5]`` and failed there alone. The hand-off
check gave 110 passed, 0 failed, and its bad case failed on the shift model
as above.

Trunk spacing
-------------

``make trunk_spacing_ted_mute`` measures every wire of the change's nets
against the wires of the 24 trunk nets that carry ``CTS_NDR_0`` on the same
layer, edge to edge, by the rule's spacing. On release 1.5's layout it fails
with 25 shape pairs in 3 net pairs, all at the layer's own spacing, half the
rule:

.. list-table::
   :header-rows: 1

   * - layer
     - change net
     - trunk
     - spacing, rule
     - parallel run and place
   * - M6
     - ``spare_41_sdfhx1_2_QN``
     - ``clknet_leaf_6_clk_sample``
     - 0.032 um, 0.064 um
     - 8.160 um at (154.032, 55.280), 4.384 um at (160.272, 55.280)
   * - M7
     - ``spare_41_sdfhx1_2_QN``
     - ``clknet_leaf_6_clk_sample``
     - 0.032 um, 0.064 um
     - 0.160 um at (162.480, 55.184)
   * - M6
     - ``net1696``
     - ``clknet_2_0_0_clk_sample``
     - 0.032 um, 0.064 um
     - 0.172 um at (196.118, 42.224)

The same check over all 66,101 of revision B's nets that the change did not
touch passes, with the closest approach between 0.050 and 0.074 um on M2 to
M7, so the flow's own router keeps the rule. Where a trunk enters a cell pin,
the DEF tapers it to the default rule, and the check measures those stretches
by the layer's spacing, as the router does. ``make trunk_spacing_bad_ted_mute``
moves one M4 segment of ``ted_mute_value`` 0.024 um beside
``clknet_2_0_0_clk_sample`` and sees the check fail and name that pair.

Release 1.6 takes the free spare ``spare_39_bufx2_1`` 1.1 um from the east
``NAND2``, moves the 13 reset pins to its output, and routes five nets again
(``net1696``, ``spare_39_tie``, ``spare_41_sdfhx1_2_QN``, ``ted_mute_east``
and ``ted_mute_east_buffered``), with every trunk wire of the rule wrapped in
an obstruction in the scratch session. The router reported no violation once
the obstructions were removed, and the wiring comparison finds 5 of 66,322
nets changed, all on the list.

.. figure:: trunk_fix.png
   :width: 90%

   The five nets that release 1.6 routes again, 257 um of wire, and the spare
   buffer that it took, over the SRAM outlines (``make eco_picture_trunk_fix``
   on the record run's layout).

.. list-table:: Closest approach to a trunk, both changes' 23 nets
   :header-rows: 1

   * - layer
     - rule
     - release 1.5
     - release 1.6
   * - M3
     - 0.036 um
     - 0.581 um
     - 0.581 um
   * - M4
     - 0.048 um
     - 0.360 um
     - 0.360 um
   * - M5
     - 0.048 um
     - 0.346 um
     - 0.312 um
   * - M6
     - 0.064 um
     - 0.032 um
     - 0.160 um
   * - M7
     - 0.064 um
     - 0.032 um
     - none within 1 um

The record run gave SIGNOFF PASS for ``bayeux_tce-trunk_fix`` (29 passed),
with the frozen table's six keeps unchanged from release 1.5, 0 cells added,
removed, moved or resized and 5 nets rerouted against the goal of exactly 5.
The sign-off figures equal release 1.5's to the shown digit: setup +34.6 ps
at SS, hold +7.3 ps at FF, 83.1 mW with 37.0 mW in the SRAMs, and drops of
1.72% on VDD and 1.49% on VSS, with no hot spot (worst 2.29 mV and 2.68 mV
below the mesh). The buffer lowers the worst data slew at SS from 294 ps to
256.7 ps, against the 320 ps limit; the worst pin is now
``spare_39_nand2x1_4/B`` on the mute register's 107 um output net. The paths
through the changed cells keep +207.6 ps of setup at SS and +101.3 ps of hold
at FF. Every clock net's wiring equals release 1.5's (539 nets), the masks
that differ are M2 to M7 and V1 to V6, and release 1.5's held routing run again
with the changed script, without the keep-out, still gives release 1.5's DEF
byte for byte (``make held_route_default_trunk_fix``).

.. code-block:: text

   check_trunk_spacing: PASS no shape of the 23 measured nets is closer to a trunk than the rule
   SIGNOFF PASS bayeux_tce-trunk_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ir_hotspots: PASS, no hot spot

Sample reset sweep
------------------

``make reset_sweep_ted_mute`` simulates release 1.5's routed netlist with SDF
delays written by the router's timer from each corner's libraries and SPEF,
at SS (the SDF's max values) and FF (min values). Every one of the 62,029
cells, 751,603 delay paths, 183,501 wires and 479,061 timing checks was
annotated at both corners; the probe of ``sample_up`` read 65.551 ps at SS and
33.267 ps at FF, as the SDF gives. Left out: 29,295 cell arcs that start at
an output pin, 76 empty values and 11,346 negative-limit check pairs, and the
SRAMs are timed at their pins from the typical library. Notifiers rest, so a
setup or hold violation resolves at once to the old or the new value and
never to X.

``rst_sample_n`` fell at 72 offsets from a ``clk_sample`` edge, 0 to 704 ps in
steps of at most 10 ps, each with one ``hclk`` phase from a fixed spread, at
both corners, in two cases. In case (a) all five toggles stood at 1 and quiet
(a fit with no entries for ``fit_error``, three records and a fit for
``fit_done`` and ``record_done``, a lock loss inside an open record for
``record_dropped`` and ``lock_lost``), and every status bit had been read and
cleared. In case (b) the reset fell in the cycle after the ``lock_lost`` and
``record_dropped`` toggles moved.

.. code-block:: text

   reset_sweep: ss: case a 72 runs, 0 with a status bit set; case b 72 runs, lock_lost raised 27 and lost 45, record_dropped raised 3 and lost 69
   reset_sweep: ss: sample_up one edge after stage1 at 6 offsets, least margin of the ready flag 723 ps
   reset_sweep: ff: case a 72 runs, 0 with a status bit set; case b 72 runs, lock_lost raised 27 and lost 45, record_dropped raised 1 and lost 71
   reset_sweep: ff: sample_up one edge after stage1 at 2 offsets, least margin of the ready flag 717 ps
   reset_sweep: 288 passed, 0 failed

No bit set after a sample reset, so there is no erratum. The late
``sample_up`` that the README described does occur, at SS for offsets 614 to
664 ps and at FF for 684 and 694 ps, and there the ready flag reaches its
synchronizer 723 ps and 717 ps ahead of the first toggle, about one sample
cycle, against about 1,430 ps at every other offset. In case (b) both
outcomes occurred, as the interface document's window allows. The whole
sweep took about 36 minutes on 7 jobs and was run twice with the same table.

``make reset_sweep_trunk_fix`` ran the same sweep on release 1.6's routed
netlist, with the SPEF of the hand-off that CI's clean clone of 4364637 built
from the same DEF (its checksum equals the released one), in 3,568 s on 6 jobs
beside the record run. Every cell, path, wire and check was annotated as
before, and the table is the same but for the margins:

.. code-block:: text

   reset_sweep: ss: case a 72 runs, 0 with a status bit set; case b 72 runs, lock_lost raised 27 and lost 45, record_dropped raised 3 and lost 69
   reset_sweep: ss: sample_up one edge after stage1 at 6 offsets, least margin of the ready flag 722 ps
   reset_sweep: ff: case a 72 runs, 0 with a status bit set; case b 72 runs, lock_lost raised 27 and lost 45, record_dropped raised 1 and lost 71
   reset_sweep: ff: sample_up one edge after stage1 at 2 offsets, least margin of the ready flag 716 ps
   reset_sweep: 288 passed, 0 failed

``make reset_sweep_bad_ted_mute`` cuts the disarm gate of the ``lock_lost``
receiver in a copy of the netlist and sees the sweep report ``erratum:
lock_lost`` in all 6 of its runs.

CI time
-------

.. list-table::
   :header-rows: 1

   * - commit
     - what CI ran
     - machine
     - ``make test``
   * - 7831adb
     - revision B, the mute and the 1.6 GHz grade's layout, one after another
     - beside release 1.5's sign-off
     - 4,998 s
   * - 4161f31
     - the grade's layout left out, checks one after another
     - only light work beside it, load 2 to 4
     - 3,517 s
   * - d0231db
     - checks as make jobs after the layout each reads, without release 1.6's
       layout
     - beside the reset sweep and the layout work of release 1.6, load about 20
     - 1,741 s
   * - 4364637
     - as d0231db, with release 1.6's layout, its checks, views and model
       check
     - beside the reset sweep's last run for about half of it, load 9 to 27
     - 1,958 s

Each row is ``.ci/run`` from a clean clone with an empty home on this
machine's 15 cores with ``THREADS=8``, and the last two with six make jobs.
Commit 4364637 was measured beside other work only, so its 32.6 minutes is an
upper figure for the machine alone.

Not run
-------

- Metastability itself is not simulated in the reset sweep, and each offset
  saw one ``hclk`` phase from a fixed spread, not a sweep of phases. The
  sample port is held at 0, so the records' contents are not checked there.
  The SDF is nominal, without the 5% derates, and the SRAMs are timed at
  their pins from the typical view.
- ``ID`` reads 0x54434503 in releases 1.5 and 1.6 alike, since release 1.6
  changes no function, so firmware cannot tell the two layouts apart.
- The model check's tolerance on long input nets is wide (9.8 ps on
  ``rst_sample_n``, 29.3 ps on ``mbist_en``), so a smaller model error there
  would pass. ``scan_en`` and ``test_mode`` are launched on ``clk_sample``
  only, so the ``hclk`` side of their budgets is not timed at its exact
  budget.
- The trunk check measures spacing and parallel run only, not end-of-line or
  cut rules, and looks 1 um out for the closest approach.
