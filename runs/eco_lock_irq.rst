ECO lock_irq: the lock-loss interrupt on release 1.1's layout
==============================================================

Release 1.2 adds ``IRQ_STATUS.lock_lost`` (bit 4), ``IRQ_ENABLE`` bit 4, ``irq``
over bits 4 to 0 and ``ID`` 0x54434502 (interface document, and the plan's
section Releases). The change is an ECO on release 1.1's routed database
(``final.def`` sha256 ``5032d04eb5f3c409...``), which make rebuilds unchanged
first. ``rtl/``, ``tb/`` and ``model/`` stay as released, and the patches in
``eco/lock_irq/`` apply to a copy in ``build/lock_irq/src/``.

Patch and tests
---------------

The RTL patch adds a loss flag in ingress (registered lock set, new lock
clear, ingress not in reset), a fifth event toggle, its ``tce_sync``, a
last-seen bit, and bit 4 of the status and enable registers. It adds no hold
counter: by the lock rule two losses are at least 2,049 cycles apart
(finding ECO-R1 in the design review).

The patched testbench, model and cases were written from the specification
apart from the RTL patch. Run against the release RTL, 8 of the 12 runs
failed on the new checks, for example:

.. code-block:: text

   lock:  irq rose 0 times since the last count, expected 1, ops.txt line 53 '52565 RISES 1'
   regs:  hrdata 0x54434501, expected 0x54434502 ... line 4
   bist:  irq rose 0 times ..., expected 1, '38422 RISES 1'
   peak:  25 failures, 19 of them from the clear race

Against the patched RTL all 12 runs passed in 5.5 s, the idle rules with the
new toggle-spacing assertion passed, and the model's 54 tests passed. Broken
copies of the patched RTL (toggle moving twice, clear winning over a set,
capture gating the event, ``irq`` ignoring bit 4, a receiver not disarmed by
``sample_ready``, the toggle reset in BIST) were each caught by a named
check. Sign-off's bench check first failed 8 of 16 items, because it runs
the bench from the project's root, where the bench read release 1.1's
cases. A ``CASE_ROOT`` define in the testbench patch mended that, and the
reset simulation's bench was given the new ``ID``.

Cones and cells
---------------

``scripts/eco_cones.py`` compared the base's synthesized netlist (53,224
cells) with the patched one (53,149). Of 12,403 common endpoints, 5,719 had
the same structure, 6,680 were proved equal by fraiging, and four differed:

.. code-block:: text

   u_regs.hrdata[0]/D: changed, by SAT        51 cells
   u_regs.hrdata[1]/D: changed, by SAT        49 cells
   u_regs.hrdata[4]/D: changed, by SAT        50 cells
   u_regs.irq/D: changed, by simulation        6 cells
   new: event_toggle[4], irq_enable[4], irq_status[4], to_fabric_seen[5],
        u_sync_lock_lost.meta, u_sync_lock_lost.sync_q

The union of the cones is 106 cells. ``flow/bayeux_tce/eco_lock_irq.tcl``
copied them and the six new flip-flops (as ``SDFHx1`` scan cells from the
start), moved the four changed D pins, swept 16 gates that were left without
load, placed only the new cells with every other cell locked, and added one
hold buffer for ``irq_enable[4]``. The new flip-flops joined chain 0
(``clk_sample``, 742 to 743) and chain 15 (``hclk``, 113 to 118), so chain 15
no longer inverts. The synchronizer's two stages, the last-seen bit and
``irq_status[4]`` hang on ``clknet_leaf_2_hclk``, ``irq_enable[4]`` on
``clknet_leaf_3_hclk`` and the sample-side toggle on the ungated
``clknet_leaf_55_clk_sample``. No clock buffer was added.

.. image:: eco_lock_irq.png
   :width: 100%

The new gates lie near the bus interface in the south-east, with a string of
them up to ingress, where the lock registers stand in the array.

Worst paths through the new cells (``make eco_paths_lock_irq``, extracted):

.. code-block:: text

   setup SS    182.2 ps  u_ingress.count[9]$_DFFE_PP_/QN -> u_regs.event_toggle[4]$_DFF_P_/D
   setup SS    434.9 ps  u_regs.sample_value[4]$_DFFE_PP_/QN -> u_regs.hrdata[4]$_DFFE_PP_/D
   setup SS    486.0 ps  u_regs.event_toggle[4]$_DFF_P_/QN -> u_regs.u_sync_lock_lost.meta$_DFF_P_/D
   hold  FF     15.9 ps  hwdata[4] -> u_regs.irq_enable[4]$_DFFE_PP_/D
   hold  FF     17.9 ps  u_regs.u_sync_lock_lost.meta$_DFF_P_/QN -> u_regs.to_fabric_seen[5]$_DFF_P_/SI

Sign-off of the ECO
-------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
commit 76cb2f0 rebuilt the base (``final.def`` ``5032d04eb5f3c409...``, the
release one), made the ECO (``final.def`` ``dc89ce815eeb8d61...``, the same
as in the working build), ran the ECO's project checks and its whole
sign-off:

.. code-block:: text

   12 passed, 0 failed                                      (patched bench, and again with the idle rules)
   idle rules: 25 lock losses (25 clear of resets) and 25 lock-loss toggle moves seen, 0 spacing errors
   equivalence: 1 passed, 0 failed                          (ECO netlist against the patched RTL)
   scan_shift: 16 passed, 0 failed
   scan_shift_lock_irq: 11260 scan registers, 11254 in the base and 6 new
   reset_x: 1 passed, 0 failed                              (patched RTL, and the ECO netlist)
   ok   SLVT 7669 of 59718 cells, 12.8%, limit 25%
   check_routed: all passed
   PASS  frozen       7 of 7 items passed
   PASS  goals        10 of 10 items passed
   SIGNOFF PASS bayeux_tce-lock_irq: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (base)
     - release 1.2 (ECO)
   * - setup, every mode at SS
     - +22.2 ps
     - +22.2 ps
   * - hold, every mode and corner
     - +8.7 ps (FF)
     - +8.7 ps (FF)
   * - SLVT share
     - 12.9%
     - 12.8%
   * - clock skew at TT, port registers from the mean, slew
     - 11.5 ps, 6.0 ps, 39.0 ps
     - 11.5 ps, 6.0 ps, 39.0 ps
   * - power at SS under the virus workload
     - 82.18 mW
     - 82.19 mW
   * - static drop at SS, VDD and VSS
     - 10.98 mV (1.74%), 9.38 mV (1.49%)
     - 10.98 mV (1.74%), 9.38 mV (1.49%)
   * - worst square below the mesh at SS
     - 2.53 mV
     - 2.53 mV
   * - cells added, removed, moved, nets rerouted
     -
     - 113, 16, 0, 231 (goals 112 to 122, 0, 177 to 354)
   * - coverage, mutants
     - 100%, 98.6%; 30 of 30, 17 of 20
     - 100%, 98.6%; 30 of 30, 17 of 20

The goals on the ECO's own figures come from the cone report, as the
configuration's comments derive them. The 6 registers and 106 cone cells must
all be added, and repair may add a buffer at each of the 10 cone roots, so
112 to 122 cells. The cones touch 177 nets (112 new, 61 of the base that they
read and the 4 that the changed registers leave), and the bound doubles that
for chain links, clock leaves, swept gates' inputs, repair and detours.
Sign-off counted 231 nets rerouted where the ECO script counted 201; the
difference was not traced.

What failed or was not run
--------------------------

The first versions of the cone search ran for over an hour on SAT calls for
the endpoints that structure left open; with the miter fraiged first, the
search takes 20 s. An
early miter writer left signals undefined, which could prove unequal
endpoints equal, and now stops the tool. A first ECO run saw a false
crossing violation, because the constraints' register lists were not read
again after the edits, and repair resized 2,081 cells; the script now reads
the constraints after the edits. The existing testbench on the patched RTL
failed 8 of 12 runs on the new ID and bit 4, as expected, before the
testbench patch.

Not run: metastability of the synchronizers in simulation, the sweep of
``record_done``, ``fit_done`` and ``fit_error`` against resets cycle by cycle,
chip-level timing of the ECO's hand-off views, and current density.
