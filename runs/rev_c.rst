Layout revision C
=================

Revision C is release 1.6's function written into whole RTL files, with
biased lag accumulation and a clock-gated upper accumulator part, built again
from synthesis in revision B's die, pins, macro placement, grid, detector
region, corridor points and spare-cluster rules (plan, section Layout revision
C). This record gives the fold's proof, where revision B's virus power goes,
each power change with its figure, the virus candidates on both revisions,
the hop table and the closure. Every run below used ``THREADS=8``.

Fold
----

Commit 185c0b1 wrote the lock-loss interrupt, ``TED_CTRL.mute`` and the
version ties into ``rev_c/rtl/`` (``bayeux_tce.v``, ``tce_ahb_regs.v``,
``tce_ingress.v``, ``tce_version.v``, ``tce_version_bit.v``) with the version
set to 4. ``make fold_equivalence_rev_c`` synthesizes ``rtl/`` with those
units and the version set back to 3 (the proof copy differs from the fold in
that line alone, which the target checks) and proves the netlist equal to
release 1.6's patched RTL, every register and port compared with scan held
off:

::

   equivalence: finished in 25 s with status 0
   equivalence: PASS

Synthesis of release 1.6's patched RTL, run again for the checker's stages,
gave the fold's netlist byte for byte. The locked bench passed 12 of 12 runs
on revision C's RTL after each change below.

Where revision B's virus power goes
-----------------------------------

``make power_kinds`` splits a sign-off run's power by unit and by kind. The
flip-flops' clock-pin part comes from an OpenROAD run of its own on the run's
layout, parasitics and activity with every pin off the clock tree held still
at its duty, and the rest of their internal power is data. Before any change,
revision B's virus (``flip``, sign-off run of release 1.6's layout,
``power_mw`` 83.125 less ``macro_power_mw`` 36.974) gave, in mW:

.. list-table::
   :header-rows: 1

   * - unit
     - flip-flop clock pins
     - flip-flop data
     - combinational
     - clock buffers
     - leakage
     - total
   * - array
     - 6.407
     - 8.990
     - 17.596
     - 0.010
     - 0.618
     - 33.620
   * - of which lag accumulators (registers)
     - 2.805
     - 4.854
     -
     -
     - 0.053
     - 7.712
   * - of which lag terms (registers)
     - 1.423
     - 2.317
     -
     -
     - 0.026
     - 3.766
   * - clock tree
     -
     -
     -
     - 4.988
     - 0.019
     - 5.007
   * - capture logic
     - 0.770
     - 0.161
     - 1.368
     -
     - 0.026
     - 2.325
   * - record store
     - 1.884
     - 0.001
     - 0.002
     -
     - 0.060
     - 1.947
   * - detector
     - 0.380
     - 0.316
     - 0.438
     -
     - 0.031
     - 1.165
   * - other units
     - 1.138
     - 0.179
     - 0.289
     - 0.002
     - 0.479
     - 2.087
   * - all
     - 10.579
     - 9.648
     - 19.693
     - 5.000
     - 1.233
     - 46.151

The array draws 73% of the logic power. Its accumulators' registers draw
7.7 mW, of which 4.9 mW is data, the sign-extension ripple of ``flip``'s
zero crossings (0.95 toggles per bit and cycle), and the adders behind them
are in the array's 17.6 mW of combinational power. The flip-flops' clock pins
draw 10.6 mW in all, 2.8 mW of it in the accumulators.

Power changes
-------------

Each change was judged by sign-off's power check at SS on its own layout,
over each layout's hardest candidate (section Virus candidates).

Biased accumulation (commit 7e429f3) offsets each term by +512 and loads the
pass's first term with -2^20. On revision C's first layout (the bias alone)
the hardest candidate, ``alternate411``, drew 41.12 mW of logic against
revision B's 46.15 mW on ``flip``, 5.03 mW less. Of that, 2.25 mW is the
accumulators' registers (their data power from 4.85 to 2.55 mW) and 2.92 mW
the array's combinational logic, while the accumulators still toggle 0.48 per
bit and cycle, because the low bits ripple.

The gated upper part (commit c060587) then stops the upper 11 bits' clock
pins in the cycles without a carry. The breakdown supported it: those 1,056
clock pins drew about 1.5 mW, the largest share of the array that the bias
leaves, against about 0.6 to 1.25 uW for each of the 96 clock gates. On the
same stimulus it drew 39.65 mW, 1.47 mW less, of which 1.10 mW is the
accumulators' clock pins, and the gates add 0.13 mW of clock-gate power.

.. list-table::
   :header-rows: 1

   * - kind (mW)
     - revision B, ``flip``
     - bias alone, ``alternate411``
     - revision C, ``alternate411``
     - change
   * - flip-flop clock pins
     - 10.579
     - 10.656
     - 9.596
     - -0.983
   * - flip-flop data
     - 9.648
     - 7.452
     - 7.304
     - -2.344
   * - combinational
     - 19.693
     - 17.000
     - 16.725
     - -2.967
   * - clock buffers and gates
     - 5.000
     - 4.727
     - 4.809
     - -0.191
   * - leakage
     - 1.233
     - 1.284
     - 1.214
     - -0.018
   * - all
     - 46.151
     - 41.118
     - 39.648
     - -6.503

.. list-table::
   :header-rows: 1

   * - unit (mW)
     - revision B, ``flip``
     - bias alone, ``alternate411``
     - revision C, ``alternate411``
     - change
   * - array
     - 33.620
     - 28.468
     - 27.028
     - -6.592
   * - of which lag accumulators (registers)
     - 7.712
     - 5.462
     - 4.327
     - -3.385
   * - of which lag terms (registers)
     - 3.766
     - 3.767
     - 3.712
     - -0.054
   * - clock tree
     - 5.007
     - 4.733
     - 4.690
     - -0.317
   * - detector
     - 1.165
     - 1.424
     - 1.415
     - +0.250
   * - capture logic
     - 2.325
     - 2.351
     - 2.389
     - +0.064
   * - other units
     - 4.322
     - 4.180
     - 4.119
     - -0.203

The detector draws more on ``alternate411`` than on ``flip`` on either
revision (1.37 mW on revision B), because the stimulus gives it other samples
and transitions. The other
candidates of the plan were not taken. The feeder's pipeline flip-flops carry
the sample stream to twelve groups and set the groups' delays, which the
shadow chain and the load and copy strobes rely on, and the clock tree's
buffers draw 4.7 mW that the breakdown does not place in any one part, so
neither had a run to support it.

Gated upper part after the clock tree
-------------------------------------

The gate's enable comes from the low bits' adder and ends at the gate's
latch, whose clock arrives before that of the registers behind it. ``make
gate_paths_rev_c`` times every path into the 96 enables with propagated
clocks, after clock tree synthesis and on the routed layout:

::

   gate_paths: 7_cts setup at ss, worst slack 53.5 ps over 96 gate enables
   gate_paths: 7_cts hold at ff, worst slack 76.5 ps over 96 gate enables
   gate_paths: eco setup at ss, worst slack 58.4 ps over 96 gate enables
   gate_paths: eco hold at ff, worst slack 77.1 ps over 96 gate enables

The clock report keeps the port-register rule with the gates in: the
registers at ports lie within 4.4 ps of ``clk_sample``'s mean arrival at SS
and 3.3 ps at TT, and the clock's skew is 10.6 ps at TT.

Virus candidates
----------------

``make virus_candidates`` runs each stimulus through sign-off's power and IR
checks at SS, each with its own configuration and output folder
(``build/virus/REVISION/STIMULUS/run``), and ``scripts/virus_table.py``
gathers the table. Revision B is release 1.6's shipping layout, with
revision C's virus patch added to its copy of the case generator. Revision C
was measured twice: on its first layout with the bias alone, and on its final
layout after the last power change, on which its virus is chosen. Logic is
``power_mw`` less ``macro_power_mw``, and the toggles are those of the
accumulator and term registers over the virus window, from sign-off's
activity.

.. list-table::
   :header-rows: 1

   * - stimulus
     - revision B logic (mW)
     - revision B accumulator toggles
     - bias alone logic (mW)
     - revision C logic (mW)
     - revision C array (mW)
     - revision C accumulator toggles
     - revision C term toggles
     - revision C IR drop
   * - ``flip``
     - **46.15**
     - 0.955
     - 39.92
     - 38.65
     - 26.26
     - 0.409
     - 0.727
     - 1.71%
   * - ``random``
     - 33.86
     - 0.121
     - 33.73
     - 32.38
     - 20.85
     - 0.159
     - 0.474
     - 1.44%
   * - ``alternate``
     - 35.09
     - 0.352
     - 33.24
     - 32.10
     - 19.72
     - 0.250
     - 0.409
     - 1.62%
   * - ``borrow``
     - 40.67
     - 0.410
     - 40.04
     - 38.68
     - 26.99
     - 0.499
     - 0.818
     - 1.73%
   * - ``borrow_flip``
     - 41.63
     - 0.386
     - 41.03
     - 39.63
     - 27.10
     - 0.477
     - 0.818
     - 1.75%
   * - ``alternate411``
     - 41.66
     - 0.386
     - **41.12**
     - **39.65**
     - 27.03
     - 0.477
     - 0.818
     - 1.75%
   * - ``carry``
     - 35.85
     - 0.454
     - 36.49
     - 35.71
     - 24.37
     - 0.499
     - 0.727
     - 1.62%
   * - ``calibration``
     - 32.62
     - 0.200
     - 33.02
     - 31.69
     - 20.26
     - 0.274
     - 0.455
     - 1.38%

On revision B ``flip`` stays the hardest, as release 1.0 chose it. On
revision C ``alternate411`` is the hardest, 0.02 mW above ``borrow_flip``,
and becomes its virus (``VIRUS_STIMULUS`` in ``rev_c/virus.patch``). Its
accumulators toggle 0.477 per bit and cycle, above the 0.45 that would need a
worked case. ``borrow`` toggles the accumulators harder (0.499, the most that
any terms give, with all 96 lags aligned), but its pattern holds still and its
samples repeat, so its detector and sample nets move less and its power is
1.0 mW lower. ``carry``, designed against the gated upper part, opens the
gates in 3 of 8 cycles against 1 in 4 for the others, and still draws less,
for the same reason. ``scripts/accumulator_toggles.py`` estimated the accumulator toggles of the
seven other stimuli from the model before their runs, and of ``calibration``
after its run, and every measured rate agrees with its estimate to the third
decimal (``calibration``: 0.200 on two's complement and 0.274 biased).

One ordinary calibration record (``calibration``: the calibration runs'
pattern read back through the channel with noise) draws 32.62 mW of logic on
revision B and 31.69 mW on revision C.

Timing-error hops
-----------------

Each hop of revision C's routed layout at 714 ps, worst path at SS in mode
``func`` (``make hops_rev_c``):

.. list-table::
   :header-rows: 1

   * - hop
     - path
     - wire (um)
     - cells
     - slack (ps)
   * - input
     - ``u_ingress.data_q[16]`` to ``u_ted.lane_error[38]``
     - 13.0
     - 12
     - +70.2
   * - detector
     - ``u_ted.lane_error[20]`` to ``u_ted.err[1]``
     - 61.4
     - 16
     - +60.5
   * - corridor stage 1
     - ``u_ted.err[11]`` to ``ted_mid1_error[11]``
     - 50.0
     - 1
     - +473.1
   * - corridor stage 2
     - ``ted_mid1_error[2]`` to ``ted_mid2_error[2]``
     - 41.9
     - 1
     - +484.5
   * - east output register
     - ``ted_mid2_error[0]`` to ``ted_error[0]``
     - 43.1
     - 1
     - +506.2
   * - port
     - ``ted_error[4]`` to its pin
     - 16.0
     - 3
     - +177.4

Closure
-------

Revision C's first layout (the bias alone, commit 7e429f3) and its final
layout (commit c060587) were each built by ``make flow_rev_c`` in about eight
minutes. The final layout was built twice, once as a trial and once in
``build/rev_c/``, and the two DEFs were equal byte for byte. The flow's own
reports and the project's checks on the final layout:

.. list-table::
   :header-rows: 1

   * - figure
     - bias alone
     - final
   * - setup at SS, ``func`` (flow report after the ECO)
     - +22.3 ps
     - +22.8 ps
   * - hold at FF (flow report after the ECO)
     - +10.1 ps
     - +10.1 ps
   * - utilization without spares, with them (floorplan check)
     - 61.2%, 61.6%
     - 61.2%, 61.6%
   * - SLVT (routed check)
     - 13.7% placed
     - 13.5%
   * - synthesized cells
     - 53,155
     - 54,286
   * - router violations
     - 0
     - 0

``make judge_rev_c --record`` then ran at commit 4c463ee: the project's
checks, the whole sign-off, the hot-spot check and the hand-off with the
chip-level model check. Sign-off gave SIGNOFF PASS, 28 passed, with frozen,
antenna, rebuilt, levels, faults and record not applicable:

::

   PASS  slack        72 of 72 items passed, 600 s
   PASS  clocks       24 of 24 items passed, 1216 s
   PASS  power        4 of 4 items passed, 1446 s
   PASS  ir           2 of 2 items passed, 1651 s
   PASS  goals        6 of 6 items passed, 0 s
   goals logic_power_mw pass 39.648 (at most 42)
   ir drop/VDD pass 1.7497 % (at most 2.4), 11 mV at rebuffer1087 (106.002, 71.55)
   ir drop/VSS pass 1.6368 % (at most 2.4), 10.3 mV at rebuffer1115 (116.856, 120.96)
   SIGNOFF PASS bayeux_tce-rev_c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - revision B (release 1.6's layout)
     - revision C
   * - setup at SS, every mode
     - +34.6 ps
     - +30.1 ps
   * - hold at FF
     - +7.3 ps
     - +7.8 ps
   * - power at SS on the layout's own virus
     - 83.1 mW (``flip``)
     - 76.6 mW (``alternate411``)
   * - logic power (``power_mw`` less ``macro_power_mw``)
     - 46.15 mW
     - 39.65 mW (goal at most 42.0 mW)
   * - static drop, VDD and VSS
     - 1.72%, 1.49%
     - 1.75%, 1.64%
   * - worst square below the mesh (hot-spot limit 3.78 mV)
     - 2.68 mV
     - 3.43 mV (VSS)
   * - clock skew, port registers from the mean at TT
     - 17.0 ps, 8.5 ps
     - 13.8 ps, 3.3 ps
   * - utilization (sign-off's measure, routed)
     - 63.4%
     - 62.9%
   * - worst data slew at SS
     - 256.7 ps
     - 210.1 ps
   * - coverage, mutants
     - 100% and 98.6%, 30 of 30 and 17 of 20
     - 100% and 98.6%, 30 of 30 and 17 of 20

The drop is slightly higher than revision B's at lower power, because revision
C's cells place differently: its worst VDD node lies at ``rebuffer1087`` near
the middle of the array's south half, and its worst square below the mesh is
3.43 mV on VSS against a limit of 3.78 mV (``make ir_hotspots_rev_c``: no hot
spot). The hand-off check passed 109 items, and its bad case failed as it
should.

The chip-level model check passed on every port in every mode at FF, and at
SS on every port but two. ``tgt_laser_power[4]`` and ``tgt_laser_power[5]``
read 0.84 and 0.85 ps less setup slack in the model than flat, in each mode,
against the 0.70 ps that the integration guide derives for outputs. The other
outputs read 0.43 ps on most ports and up to 0.64 ps, against at most 0.46 ps
on release 1.6's layout. The model is the pessimistic side, so the chip team
loses slack and never gains it. The term that the derivation leaves out was
not found: the port nets are as short as release 1.6's, the drivers are the
same ``HB1xp67`` at input slews of 88 ps and less, within the derivation's
range, and both runs derate the same cells and nets. The miss stands in
``signoff/pending`` under ``model_check_rev_c`` with its figure, and the
comparison prints those ports as LISTED. It fails on a row naming a port that
misses nothing and on any other miss, and ``make model_check_bad`` still
fails at ``ted_error[5]`` alone:

::

   compare_models: LISTED func ss tgt_laser_power[5]: setup -0.853 ps over 0.70 (signoff/pending, model_check_rev_c)
   compare_models: LISTED func ss tgt_laser_power[4]: setup -0.839 ps over 0.70 (signoff/pending, model_check_rev_c)
   compare_models: 6 misses at 2 ports stand open in signoff/pending, and every other model slack lies within its tolerance of the flat one
   model_check_bad: the comparison fails on the raised model at ted_error[5] alone

The listing was seen failing on the same runs with a row under another key
(``FAIL 6 ports miss their tolerance``) and with a row that names
``hsize[0]``, which misses nothing (``FAIL the open item model_check_rev_c
lists hsize[0], which miss nothing here``).

The fold proof's own guard and the gate-path report were each seen failing
once on a bad input. With the fold's version changed to 5, the proof copy's
line check stopped the target (``fold_equivalence_rev_c: FAIL, the proof copy
differs from the fold in 0 lines, not one``), and on revision B's layout,
which has no upper gates, ``make gate_paths_rev_c`` stopped with ``FAIL found
0 upper gate enables, not 96``.

The first CI of revision C (commit 9ea12b9) failed: the lag-cell test's import
of the model wrote ``model/__pycache__`` during the run, which changed the
stamp of the copies' sources, and four layout jobs side by side rebuilt those
copies at once. Commit 4c463ee keeps Python's byte code out of the source
folders. Its CI then failed at the model check above, before the listing.

Not run or not judged
---------------------

- The candidates' runs measure power and static drop only. Glitch power is
  left out, as sign-off's activity comes from a run without cell delays.
- The feeder and the clock tree's buffering were not changed, for the reason
  given above.
- The gated upper part's enable was not swept over clock phases in
  simulation beyond the bench and the lag-cell test, which run the gate
  model at every edge.
