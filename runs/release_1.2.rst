Release 1.2
===========

Release 1.2 of ``bayeux_tce`` is commit f9d0d86. It adds the lock-loss
interrupt (``IRQ_STATUS.lock_lost``, ``IRQ_ENABLE`` bit 4, ``ID`` 0x54434502)
as the functional ECO ``lock_irq`` on release 1.1's routed database (run
record ECO lock_irq). Its figures were recorded first by ``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` at commit 76cb2f0 (``runs/signoff.csv``,
committed in f9d0d86). The commits between add the path report of the new
cells and documents.

Commands
--------

.. code-block:: sh

   git clone <repository> release_1.2 && cd release_1.2 && git checkout f9d0d86   # empty build/
   make signoff THREADS=8 SIGNOFF_ARGS=--release

The run took 2,736 s (46 minutes) on this machine. It looked up
its tools, cleaned the build, rebuilt release 1.1's layout (``final.def``
sha256 ``5032d04eb5f3c409...``, the release one), made the patched copy, its
synthesis, the cones and the ECO (``final.def`` ``dc89ce815eeb8d61...``, the
recorded one), ran the ECO's project checks, its whole sign-off with
``--release``, the hot-spot check and ``make handoff_lock_irq``, which
rebuilt the layout from before the fixes, ran its power and IR at SS, and
checked every view of the ECO's hand-off.

Verdict
-------

.. code-block:: text

   check_tools: PASS, 17 commands and 3 Python modules found for make signoff_lock_irq
   PASS  lock         1 of 1 items passed
   PASS  frozen       7 of 7 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS bayeux_tce-lock_irq: 30 passed; not applicable: antenna, rebuilt, levels, faults
   ir_hotspots: PASS, no hot spot
   check_handoff: 78 passed, 0 failed

Every project script that it runs passed: the patched model's tests, the
patched bench and idle rules (12 passed each, no spacing error of the
lock-loss toggle), ``equivalence: 1 passed`` (ECO netlist against the patched
RTL), ``scan_shift: 16 passed`` with ``11260 scan registers, 11254 in the base
and 6 new``, both ``reset_x: 1 passed``, ``check_routed: all passed`` (SLVT
12.8%), ``clock_report: 0 figures over the 30.0 ps offset or the 60.0 ps
typical slew``, the path report of the new cells (worst setup +182.2 ps,
hold +15.9 ps) and the hot-spot check.

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.2 (ECO)
     - release 1.1
   * - setup, every mode at SS
     - >= 0
     - +22.2 ps
     - +22.2 ps
   * - hold, every mode and corner
     - >= 0
     - +8.7 ps
     - +8.7 ps
   * - port registers from the mean clock arrival
     - 30 ps
     - 6.0 ps
     - 6.0 ps
   * - SLVT share
     - 25%
     - 12.8%
     - 12.9%
   * - die area
     - 29,919 um2
     - 29,919 um2
     - 29,919 um2
   * - static IR drop at SS, virus power
     - 2.4%
     - 1.74% (VDD), 1.49% (VSS)
     - 1.74% (VDD), 1.49% (VSS)
   * - IR hot spots at SS
     - none
     - none (worst 2.53 mV against 3.78 mV)
     - none (worst 2.53 mV)
   * - power at SS
     -
     - 82.19 mW
     - 82.18 mW
   * - cells added, moved, nets rerouted
     - 112 to 122, 0, 177 to 354
     - 113, 0, 231
     -
   * - coverage, mutants
     - 90%; 26 of 30, 14 of 20
     - 100%, 98.6%; 30 of 30, 17 of 20
     - 100%, 98.6%; 30 of 30, 17 of 20

The base's own sign-off (``make signoff_base``) was not run again for this
release: its layout rebuilt byte for byte as above, and release 1.1's run
passed on that layout (``runs/release_1.1.rst``). CI passed on a clean clone
of f9d0d86 with an empty HOME in 1,746 s, the ECO's checks included.

The floorplan and scan check of the ECO layout was not part of this run.
It was added afterwards as ``make check_floorplan_lock_irq`` and run by hand
on the same ECO layout (``dc89ce815eeb8d61...``): ``check_floorplan: all
passed``, with 62.8% utilization on the routed layout, every pin on its edge
in order, 16 chains traced (742 to 743 registers on ``clk_sample``, 118 on
``hclk``) and no signal wire above M7.

Not run
-------

Sign-off marked antenna (ASAP7 has no antenna rules), rebuilt, levels (one
level) and faults as not applicable. Chip-level timing of the hand-off views,
metastability in simulation and current density were not run.
