Speed grade 1600, start
=======================

Before any change for the 1.6 GHz grade, release 1.2's routed layout
(``build/lock_irq/final.def``, sha256 ``dc89ce815eeb8d61...``, the released
one) was timed again with the grade's constraints: the three modes' SDC with
``sample_cycle`` at 625 ps (``constraints/1600/``), its own extracted
parasitics, setup at SS and hold at FF. ``make retime_1600`` makes the run
(``scripts/grade_timing.tcl`` for each mode, then ``scripts/grade_classes.py``
into ``build/1600_start/``). The figures below are from that run, made with
the constraints and scripts of commit 7e7fee4 before the make target itself
was committed in 40cef8a. ``make retime_1600`` at 2d895ee, whose scripts are
release 1.3's, rebuilt release 1.2's layouts (the same DEF checksums) and gave
the same figures.

Classes
-------

Each failing endpoint is sorted by the unit of its endpoint and by a cause
that the script reads off its worst path. A path that starts and ends in
different clocks is a crossing, one with a port at either end is a port path,
one that starts in an SRAM is an SRAM read. Of the rest, a path with a pin load
over 20 fF is fan-out, one with more than 60 um of wire or a quarter of its
delay in wires is wire, and the others are logic depth.

.. code-block:: text

   classes: func setup at SS: 1615 failing endpoints, worst -66.8 ps, TNS -38257 ps
   classes: shift setup at SS: 0 failing endpoints, worst 0.0 ps, TNS 0 ps
   classes: mbist setup at SS: 1615 failing endpoints, worst -66.8 ps, TNS -38257 ps
   classes: func hold at FF: 0 failing endpoints, worst 0.0 ps, TNS 0 ps
   classes: shift hold at FF: 0 failing endpoints, worst 0.0 ps, TNS 0 ps
   classes: mbist hold at FF: 0 failing endpoints, worst 0.0 ps, TNS 0 ps

``mbist`` fails exactly as ``func`` does, since BIST runs at speed and holds
the function's paths. No port path, crossing or SRAM read fails: the worst
output port path (``ted_error``) keeps 86.5 ps, and the crossings meet their
625 ps bound.

.. list-table:: Setup at SS in ``func`` (and ``mbist``)
   :header-rows: 1

   * - unit
     - cause
     - endpoints
     - worst (ps)
     - TNS (ns)
     - worst path
   * - ``u_lsq``
     - logic depth
     - 240
     - -66.8
     - -7.1
     - ``y_q[40]`` to ``partial[5][17]``, 18 cells, 17 um
   * - ``u_lsq``
     - fan-out
     - 174
     - -64.7
     - -4.8
     - ``div_count[2]`` to ``remainder[53]``, 15 cells, 30 fF load
   * - ``u_array``
     - fan-out
     - 230
     - -61.1
     - -5.1
     - ``g_group[1].history[5]`` to a lag cell's ``term[9]``, 16 cells, 24 fF
   * - ``u_array``
     - logic depth
     - 835
     - -58.2
     - -18.9
     - ``g_group[3].x[2]`` to a lag cell's ``term[9]``, 14 cells
   * - ``u_ted``
     - logic depth
     - 53
     - -48.5
     - -1.4
     - ``lane_error[3]`` to ``lane_square[14]``, 15 cells
   * - ``u_peak``
     - logic depth
     - 20
     - -44.6
     - -0.4
     - ``y_left[7]`` to ``divisor[23]``, 17 cells
   * - ``u_regs``
     - fan-out
     - 23
     - -36.4
     - -0.4
     - sample reset synchronizer's last stage to ``sample_value[24]``, 117 um, 25 fF
   * - ``u_peak``
     - fan-out
     - 39
     - -25.2
     - -0.2
     - ``division[1]`` to ``remainder[13]``, 16 cells, 33 fF
   * - ``u_array``
     - wire
     - 1
     - -4.4
     - 0.0
     - BIST hold flag to the array's clock gate enable, 98 um

Every class is a register-to-register path inside one unit that release 1.2
met at 714 ps with 22 to 90 ps to spare: the multiplier and divider steps of
the fit, the lag cells' product and sum behind the sample and pattern
pipeline, the detector's squares and the peak unit's divider. Their wires are
short (under 32 um but for the two reset and BIST enables), so they are
limited by logic depth and load that synthesis and repair sized for 714 ps.

Timing-error hops
-----------------

Each hop is the worst path between the register groups of the timing-error
path, with the x positions of its two ends.

.. code-block:: text

   input     u_ingress.data_q[1] -> u_ted.lane_error[8]  from 121.8 to 142.1 um  wire 22.2 um  cells 13  slack -33.2 ps
   detector  u_ted.lane_error[20] -> u_ted.err[4]        from 147.2 to 148.0 um  wire 10.7 um  cells 18  slack -43.1 ps
   stage1    u_ted.err[0] -> ted_mid1_error[0]           from 147.0 to  80.8 um  wire 75.7 um  cells  1  slack 361.0 ps
   stage2    ted_mid1_error[8] -> ted_mid2_error[8]      from  81.8 to 162.4 um  wire 80.4 um  cells  1  slack 311.4 ps
   output    ted_mid2_error[2] -> ted_error[2]           from 163.3 to 227.2 um  wire 76.7 um  cells  1  slack 350.5 ps
   port      ted_error[7] -> ted_error[7] (pin)          from 227.5 to 244.6 um  wire 16.9 um  cells  3  slack  86.5 ps

The two hops that carry the detector's logic fail, while the three wire-only
hops keep over 300 ps each at 625 ps, and the first of them runs 66 um west,
because the stages stand at thirds of the die width and the placer put the
detector at x = 147 um in the array.

Plan of fixes
-------------

- Synthesize the grade's copy at 625 ps. The classes are logic depth and
  load in paths that synthesis mapped for 714 ps, and synthesis sizes and
  restructures for the period it is given. High effort rated 0.9% better
  than medium.
- Let placement and repair work at 625 ps with the same scripts (the repair
  after the tree, the routed ECO's repair), with LVT to SLVT swaps inside the
  25% cap. Release 1.2 used 12.8% SLVT, so there is room.
- Bound the detector's registers (input register, transition errors and
  their flags, cycle sum) to a region at the east end of the west part, in
  the middle band, and fix both corridor stages at thirds of the span from
  the region's east edge to the core's east edge, before placement. The hops
  with logic then stay inside a 20 x 16 um region, the westward hop goes, and
  the wire-only hops share about 129 um in thirds (finding SG-R1).
- Change RTL only if a class still fails after that, with its path report, as
  a patch in ``speed_grade/1600/``.

What came of it is in run record Speed grade 1600.
