Bayeux-TCE design review
========================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it, recomputed its budgets from the kit's files and the
sign-off command's help, and reported only faults that they could show with a
failing case. No flow was run for the review. The IR figures of DR-11 and
DR-12 are estimates from a resistive-sheet model.

The plan was fixed as stated and then reviewed again in the same way. That
second review found RR-01 to RR-04, and each of their failing cases was
confirmed against the plan. Every fix below is part of the specification now
(the plan and the interface document).

The last column names what exercises each case: a testbench run
(``+test=NAME``), a sign-off check or goal, or one of the project's own
scripts. It says what the run does, not that it passes. Results are kept in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-01
     - serious
     - The shadow chain drained only during the following pass. When no
       record followed, the last record of a scan kept lags 96 to 191 in its
       shadow registers, and its profile and entry were never completed.
     - The shadow chain drains straight after every pass under its own
       enable, and the peak unit starts on the last profile word.
     - ``scan``, whose last record is followed by ``adc_valid`` low and then
       a fit
   * - DR-02
     - serious
     - A single set of jitter-sum registers was overwritten by the next
       record about 300 cycles before the previous entry was written, so
       every entry carried its successor's jitter.
     - The jitter sums travel in each half's record tag, and the peak unit
       writes the whole entry once, since the macros have no write mask.
     - ``scan``, with a distinct timing offset for each record
   * - DR-03
     - serious
     - Exact jitter sums need 23 and 34 bits, which leaves 7 bits of the
       64-bit entry for position and width.
     - The entry is packed as 12, 12, 16 and 24 bits, with the scaling and
       saturation given in the specification and the model.
     - ``fit``, ``virus`` (full-scale errors)
   * - DR-04
     - serious
     - Group g sees each word g cycles late behind its pipeline registers.
       A copy in the same cycle for every group moved the last 4g samples of
       each pass into the next one.
     - The end-of-pass strobe travels with the data, and group g copies g
       cycles after group 0.
     - ``config``, with a record whose energy lies only in its last words
   * - DR-05
     - serious
     - A configuration write between a record's passes split its profile
       between two window starts, or correlated it against a new seed, and
       the entry was still stored as valid.
     - Each half's tag takes the applied configuration at the opening sync,
       and every stage uses its own record's tag.
     - ``config``, with window-start and seed writes in each phase of a
       record
   * - DR-06
     - serious
     - A reset of one domain alone moved a toggle or its receiver's last-seen
       value, so the other side saw a record event and raised ``irq`` with no
       record made.
     - Every event receiver re-arms while either domain is in reset. A reset
       creates no event, and an event in flight is lost.
     - ``resets``, with each reset alone at its minimum length in each
       ``hclk`` cycle of a crossing
   * - DR-07
     - serious
     - A sample reset in mid-pass left partial sums in accumulators whose
       clock gate had closed, and the first record after the reset was added
       onto them.
     - An accumulator loads the first term of each pass instead of adding it,
       and every clock gate is held open while its domain is in reset.
     - ``resets``, with a sample reset at random words of each pass, and the
       four-state reset simulation
   * - DR-08
     - serious
     - BIST took the SRAMs during a scan. Map reads returned march data, and
       entries marked valid held it, which the fit then used.
     - The synchronized ``mbist_en`` holds the sample-side function in reset,
       sample-side accesses get ERROR during BIST, and every valid flag is
       clear on exit.
     - ``bist``, entered in mid-record and during a map read
   * - DR-09
     - serious
     - An early, doubled or missing ``adc_sync``, ``adc_valid`` low in
       mid-record, or a reset released mid-pattern left the detector working
       against an unaligned pattern, and a record with a phase jump could be
       stored as valid.
     - Ingress keeps a lock state. A record that loses the lock is dropped
       and counted, and ``ted_valid`` is high only while locked.
     - ``lock``
   * - DR-10
     - serious
     - With a fabric copy and a sample copy of the configuration, ``hresetn``
       alone cleared the fabric copy, and the next whole-word write changed
       the other fields without notice.
     - The configuration lives only on the sample side. Writes cross as
       address and value, and reads come back through the handshake.
     - ``resets``, with a write, a fabric reset alone, a read-back and a
       one-field write, and the four-state reset simulation
   * - DR-11
     - serious
     - The VDD and VSS checkerboard at 50 um gives each rail half the bumps of
       a lattice per rail. At about 1.7 W/mm2 a mesh like the stock M8 and M9
       grid was estimated at 3 to 3.6% against 2.4%.
     - The M8 and M9 mesh is sized for the checkerboard, with about a third
       of each layer per rail and at least two straps of each rail under
       every pad. An early static analysis splits the budget before routing.
     - Early IR estimate, then ``signoff run signoff/bayeux_tce.toml --only
       power,ir`` on the routed database with the virus activity
   * - DR-12
     - serious
     - The SRAM rows at both ends draw 1.6 to 3.1 W/mm2, as much as the
       array, but only the array had the dense grid. The west part was
       estimated at 3.4 to 4.1%.
     - The grid is sized by region from a power map, and the SRAM rows get
       the dense mesh and extra M5 straps.
     - Early IR estimate, and the IR map of ``--only power,ir`` read for the
       west, middle and east parts
   * - DR-13
     - serious
     - Every ``LAGS`` from 96 to 128 needs two passes, so raising it above 96
       toward the size target added up to 32 idle lags, about 19,000 cells
       and 8 to 11 mW, for no throughput.
     - ``LAGS`` takes only the smallest value for its pass count (96, 64, 48,
       40, 32). A size that is still off 80,000 corrects the planned size.
     - The build's ``LAGS`` rule check, and the goal
       ``bench_record_cycles``
   * - DR-14
     - minor
     - Counting latency from the edge that registers the sample allowed seven
       registers and seven pin cycles.
     - Latency counts pin cycles from the cycle in which the sample is
       driven, with at most six registers including both port registers.
     - The goal ``bench_ted_latency_cycles``
   * - DR-15
     - minor
     - Capture and correlation overlap in only 2,048 of every 4,096 cycles, so
       power averaged over whole periods halved the capture side's activity.
     - The virus run prints ``virus_from_ns`` and ``virus_to_ns`` around an
       interval in which both run, and power is measured there.
     - ``virus``, which asserts that both run throughout the window, and
       ``--only power,ir``
   * - DR-16
     - minor
     - An entry read as two words with two SRAM reads could return halves of
       two records when the peak unit wrote between them.
     - The low-word read latches all 64 bits, and the high-word read returns
       the latch.
     - ``regs``, with a peak write timed between the two words
   * - DR-17
     - minor
     - A clock gate's test enable held at 1 by ``test_mode`` leaves the gated
       registers untimed in the flow's shift mode, so their shift hold is
       never repaired, although sign-off times it.
     - The test enable is ``scan_en`` alone, which the shift mode leaves
       free.
     - The flow's shift-mode hold report at FF, read against sign-off's
   * - DR-18
     - minor
     - The kit's SRAM Liberty keeps 129 uW of leakage, so a copy without
       internal power still counts 1.73 and 2.53 mW for each SRAM.
     - The run-time copy drops the leakage as well, and a goal holds macro
       power at 36.8 mW or more.
     - The goal ``macro_power_mw``, in every sign-off run
   * - DR-19
     - minor
     - The plan put the SRAM pins on a short edge. They run along the 42 um
       west edge, so each pair's channel is 42 um long and must hold about
       five hold buffers per input.
     - Each part of the floorplan is sized from its pairs and 42 um channels.
     - ``scripts/check_floorplan`` (pin sides, macro orientation, keep-outs)
   * - DR-20
     - minor
     - A fit with fewer than three valid offsets divides by zero and could
       send a full-scale target.
     - The fit needs three valid offsets and a nonzero determinant. Otherwise
       it leaves the targets unchanged and sets ``fit_error``.
     - ``fit``, with zero, one and two valid offsets
   * - RR-01
     - serious
     - An asynchronous assertion of ``rst_sample_n`` passed straight through
       the reset synchronizer to synchronous-reset registers, untimed. The
       fit's ``tgt_valid`` could capture 1 while some ``tgt_laser_power``
       bits captured 0, which is a valid but wrong target for a cycle, and
       the clock gates' enables saw the same untimed edge.
     - Two plain flip-flops follow the synchronizer, and the domain and its
       clock gates are reset only from the second. Their cycles are part of
       the minimum reset length.
     - ``resets``, the four-state reset simulation, and sign-off timing of
       the paths from the second stage
   * - RR-02
     - serious
     - A record with a late slip (its closing sync at cycle 2,049 instead of
       2,048) was complete and released before the missing sync cleared the
       lock. A record with two reduced peaks four lags apart was stored as
       valid.
     - A record is released only when its closing sync at cycle 2,048 keeps
       the lock, and is otherwise dropped and counted in ``SYNC_ERRORS``. The
       last record of a scan needs its closing sync too.
     - ``lock``, with a sync at cycle 2,049, and ``scan``
   * - RR-03
     - serious
     - An AHB transfer in the first cycle after ``hresetn`` rose was lost,
       because the synchronizer still held the bus interface in reset while
       ``hready`` was high.
     - The address-phase registers and the ``hreadyout`` control are reset by
       ``hresetn`` directly, which AHB releases synchronously to ``hclk``. The
       slave inserts wait states until its internal reset ends, then executes
       the transfer. AHB asserts ``hresetn`` asynchronously, so in the cycle of
       the assertion these few registers can take an untimed value; the master
       is in reset then and starts no transfer, and the next edge resets them.
       This remains a listed weakness.
     - ``resets``, with a transfer in the first cycle after each reset ends
   * - RR-04
     - serious
     - The last record of scan 1 was still in the array when firmware started
       scan 2 and cleared the valid flags. Its entry was written afterwards
       and became valid in scan 2.
     - Each record carries the ``SCAN_ID`` of its opening sync,
       ``scan_start`` advances ``SCAN_ID``, and an entry write whose number
       is not current is dropped.
     - ``scanrestart``

The first review also worked these through and found them to hold: one
record every 4,096 cycles in steady state, 22-bit accumulators, 192 profile
values in 256 words, 1,024 entries for 64 offsets and 16 zones, the SRAM read
of about 240 ps after the derate (an estimate on the typical-only SRAM model),
the port budgets, the pin counts per edge, the macro area and the wire delay
of the timing-error corridor. The SLVT cap could not be judged by reading and
is left to the flow's SLVT check.

Layout review at RTL freeze
---------------------------

The routed layout of the freeze sign-off (commit c2259b9) was reviewed in the
same way, from its pictures, reports and sign-off figures. Rows LR-07 to LR-11
come from the review of release 1.0 (commit a4e73c2), which also ran its
``make signoff`` from a clean checkout on a second machine.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - LR-01
     - minor
     - The README's picture was 2.5 MB of routing, in which the SRAMs, the
       array, the channels and the pins could not be read, and no picture
       showed where each unit was placed.
     - A small layout picture (``doc/layout.png``) and a placement picture
       coloured by unit (``doc/units.png``), both drawn from the routed DEF
       by ``scripts/unit_picture.py``.
     - ``scripts/unit_picture.py`` on the routed layout of the release
   * - LR-02
     - minor
     - Ingress and the detector were placed at about x = 150 um, in the
       array, while the plan put them at the west pins, and the first
       corridor hop ran 72 um west.
     - The plan states from the net lengths why the placer's place is right
       (section Parts) and keeps the fixed corridor stages, whose hops all
       meet timing. The westward hop is a listed weakness.
     - ``scripts/unit_nets.py``, ``FIGURE ted_latency_cycles`` of the
       ``virus`` run, and sign-off's port budgets
   * - LR-03
     - minor
     - The grid description gave the first placement's grid and figures,
       not the final grid.
     - The Bayeux-TCE power grid document gives the final grid with its
       hot-spot fixes on one page.
     - Read against ``flow/bayeux_tce/floorplan.tcl`` and the run record IR
       closure
   * - LR-04
     - minor
     - The IR maps carried no scale, SRAM outlines or bumps, so the maps of
       two runs could not be compared.
     - ``scripts/ir_picture.py`` draws each rail on a scale in mV given on
       the command line, with a legend, the SRAM outlines, the bump pads and
       the worst node.
     - The maps of the run record IR closure, before and after on one scale
   * - LR-05
     - serious
     - The virus workload drove the accumulators at 0.12 toggles per bit and
       cycle, and the IR hot spot that the requirements name could not be
       judged on it. The first replacement stimulus reached only the odd
       lags, because a pass streams from ``LAGS`` - 1 samples past the window
       start.
     - The stimulus of section Power workload of the plan, with the window
       start that aligns pass 1 to the stored words (0.95 toggles per bit).
     - Run record Power workload, and sign-off's power check on the
       ``virus`` run
   * - LR-06
     - serious
     - The rails of the SRAM channels were fed from one end or their middle
       only, and at the virus power the top of channel 6-7 dropped 8.25 mV
       below the mesh, 15.2 mV in all on VSS.
     - Straps at every unfed rail end, M5 at half the pitch, and padded
       clock buffers.
     - ``scripts/ir_hotspots.py`` on ``scripts/ir_split.tcl``, and sign-off's
       IR check
   * - LR-07
     - serious
     - Power and static drop were taken at sign-off's typical corner (0.7 V,
       25 C) while the specification states every target at SS, 0.63 V and
       100 C, where the limit is 15.12 mV instead of 16.8 mV.
     - The limits take power at SS. The release 1.0 layout drops 1.74% on
       VDD and 1.49% on VSS there, so it stays as released, and the plan's
       hot-spot rule is a share of the corner's supply (3.78 mV at SS).
     - Run record Static drop at the slow corner, and sign-off's power and IR
       checks of release 1.1
   * - LR-08
     - minor
     - The plan and the grid description named the clock-buffer padding as
       one of three changes that cleared the hot spots, while no square held
       more than 8 clock buffers and the padding's share was not measured.
     - A layout built with the straps and without the padding
       (``CLOCK_PADDING=0``) dropped 0.08 mV more on VDD and 0.11 mV more on
       VSS at SS, had no hot spot, and held the same clock-buffer count in
       every formerly hot square. The padding is kept for that gain, and the
       documents name only the straps and the M5 pitch as the cure.
     - Run record Static drop at the slow corner (``build/ir_ss_nopad``)
   * - LR-09
     - minor
     - ``doc/routed.png`` (2.6 MB) was referenced by no document.
     - Removed. ``make routed_picture`` still draws it into the build folder.
     - Release 1.1 tree
   * - LR-10
     - minor
     - The hot-spot check ran by hand, so the release run did not check the
       plan's rule.
     - ``make signoff`` runs ``make ir_hotspots`` on the sign-off layout at
       sign-off's corner, which fails on a hot spot. It failed on the layout
       from before the fixes (17 hot spots).
     - Run record Static drop at the slow corner, and release 1.1's
       ``make signoff``
   * - LR-11
     - minor
     - ``make signoff`` on a machine without matplotlib ran the whole
       sign-off, about an hour, and then failed at the hand-off's first IR
       map.
     - ``make signoff`` and ``make handoff`` first look up every command and
       Python module that they use (``scripts/check_tools.sh``) and stop in
       seconds with the missing names. CI installs matplotlib with the other
       Python packages.
     - ``make check_tools`` with a Python that lacks matplotlib failed, naming
       it

Review of the lock-loss interrupt
---------------------------------

The plan's section on the lock-loss interrupt (section Releases), a change of
the architecture after release 1.0, was reviewed in the same way by one
reviewer who had only the requirements and the plan, working cases by
reading. No flow was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - ECO-R1
     - serious
     - ``adc_valid`` low at s+2048, a sync at s+2049 and ``adc_valid`` low at
       s+2050 were taken to lose, regain and lose the lock within three
       cycles, so that two toggles 1.4 ns apart could cancel in the
       synchronizer.
     - Worked through the lock rule, the sequence loses the lock once: the
       cycle with ``adc_valid`` low clears ``have_ref``, so the sync at s+2049
       does not relock. Two losses are at least 2,049 cycles apart, so no hold
       counter is added. The specification states the spacing.
     - ``+test=lock`` (the sequence twice with the stream stopping after it,
       and two losses exactly 2,049 cycles apart), and the idle rules'
       assertion that the toggle never moves twice within 16 cycles
   * - ECO-R2
     - minor
     - After an odd number of events a BIST entry could move a sample-side
       toggle while neither domain is in reset, and a receiver disarmed only
       by the resets would set a status bit.
     - Every receiver is disarmed while ``STATUS.sample_ready`` is low, which
       covers BIST, and the toggles are reset by the sample reset only, so
       BIST never moves them. Release 1.0's receivers already worked so.
     - ``+test=bist`` (a loss, a clear, BIST entry and exit, and entry with
       the toggle at 1)
   * - ECO-R3
     - minor
     - A toggle that moves shortly before ``rst_sample_n`` falls is caught by
       the ``hclk`` side before the disarm, so the plan's "an event in flight
       at a reset is lost" did not hold.
     - The interface document states, for every event, the window before a
       sample reset, around BIST entry and after a fabric reset in which an
       event may be kept or lost.
     - ``+test=resets`` at three ``hclk`` phases (a sample reset swept from 2
       cycles before to 12 after a loss), ``+test=regs`` (``hresetn`` swept
       before a loss) and ``+test=bist``
   * - ECO-R4
     - minor
     - With the ECO's sign-off beside an unchanged ``make signoff``, the
       release run would not judge the layout that the hand-off ships.
     - ``make signoff`` judges the ECO layout from release 1.2 on, and ``make
       signoff_base`` the base.
     - Release 1.2's ``make signoff`` from a clean checkout
   * - ECO-R5
     - minor
     - New flip-flops placed as plain cells and swapped to scan cells later
       could overlap locked neighbours, and a synchronizer whose stages hang
       on leaves of different arrival or on a gated leaf loses resolution
       time.
     - The ECO creates the new flip-flops as scan cells before placing them,
       hangs both synchronizer stages and the last-seen register on one
       ``hclk`` leaf, and the sample-side toggle on an ungated leaf.
     - ``check_placement`` in the ECO script, and sign-off's placement,
       clocks and crossings checks on the ECO layout

Review of the 1.6 GHz speed grade
---------------------------------

The plan's section on the 1.6 GHz speed grade (section Releases) was reviewed
in the same way by one reviewer who had only the requirements, the plan and
release 1.2's measured figures, working cases by reading. No flow was run for
the review.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - SG-R1
     - serious
     - The plan put the corridor stages on the line from the detector's
       output register to the east output register. At release 1.2's
       positions that leaves the first stretch, from the west pins through
       the input register to the detector at x = 150 um, about 150 um that
       carries the error logic, as it is, and cuts the later hops into three
       of about 31 um. The detector has no position before placement, and a
       stage point taken from one placement pulls the detector east in the
       next, so the hop with logic grows.
     - The grade's first step measures each hop at 625 ps. The floorplan
       script bounds the detector's registers to a region and fixes both
       stage points before placement, so that the hops with logic are the
       shortest.
     - The hop table of release 1.2 at 625 ps in run record Speed grade
       1600, start, the grade's hop table after routing with each hop's
       slack in run record Speed grade 1600, and the region and corridor
       checks of ``make check_floorplan_1600``
   * - SG-R2
     - minor
     - A rule that counts sample cycles to cover a time on ``hclk`` covers
       an eighth less at 625 ps. Sixteen sample cycles are 5.7 ``hclk``
       cycles at 1.4 GHz and 5.0 at 1.6 GHz, and the closest spacing of the
       events had been checked at 714 ps only.
     - Every such rule (the event spacing, the minimum reset lengths, the
       windows at a reset and at BIST entry) is checked again at 625 ps and
       stated for the grade where it changes.
     - The testbench's reset and event runs at ``+period_ns=0.625`` (the
       bench of sign-off for ``bayeux_tce_1600``, and ``make bench_1600``),
       and the interface document's table of rules at both sample clocks
       (section Resets)
   * - SG-R3
     - minor
     - The plan kept every target for the grade and left utilization free,
       while the same die must hold a larger netlist than release 1.2's,
       which filled 62.8%.
     - The grade keeps the die and pins and may fill the die to at most 65%
       by the project's own measure, reported against 62%. The floorplan
       check holds that limit.
     - ``make check_floorplan_1600`` on the grade's placed design
   * - SG-R4
     - minor
     - The grade's settings go into floorplan, grid, scan, clock and
       constraint scripts that release 1.2 shares, and nothing compared a
       rebuilt release 1.2 with what was released.
     - Every grade setting is a variable whose default is release 1.2's
       value, and ``make signoff`` compares the rebuilt base and ECO DEF with
       their released checksums (``signoff/released_def.sha256``, ``make
       released_def``).
     - ``make signoff`` from a clean checkout at release 1.3

The review also worked these through and found them to hold: about 460 ps of
each 625 ps cycle for logic and wire, against which release 1.2's worst path
is about 67 ps short, the output budget (``tgt_valid`` from +127 ps to about
+38 ps), the input budget, the latency and the record window in time (3.75 ns
and 2.56 us), the SRAM read and input paths and BIST at speed, both directions
of the crossings under a 625 ps bound, the SRAM power figures (42.1 mW in all),
a virus power of about 94 mW with drops of about 1.98% on VDD and 1.70% on VSS
and a worst square of about 2.9 mV below the mesh, the headroom of leakage and
of the SLVT share, and a further patch applied after the lock_irq patch with
the testbench and model locked.

Review of layout revision B and the metal-only timing-error mute
----------------------------------------------------------------

The plan's sections on layout revision B with spare cells (release 1.4) and
on the timing-error mute as a metal-only change on it (release 1.5) were
reviewed together by one reviewer who had the requirements and the whole
plan, working cases by reading for about ten minutes. Four serious and two
minor faults were found, and the plan was fixed for each. Rows SP-R2, SP-R3
and SP-R5 bear on the metal-only change, whose tests and runs come with
release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - SP-R1
     - serious
     - Every spare was to be ``dont_touch``, the flip-flops included, and
       the flip-flops were to hang on the clock tree. A ``dont_touch``
       flip-flop stops the tree builder, so with about 72 such sinks the
       flow stops at the clock tree and never routes.
     - Only spare gates and tie cells are ``dont_touch``. Spare flip-flops
       stay free, fixed in place, and are kept by their scan connection.
       The metal-only change clears and sets ``dont_touch`` on each spare
       that it rewires.
     - Revision B's flow through the clock tree and routing, and the spare
       report of ``make check_floorplan_rev_b`` and of the routed check
       (every planned spare present after routing)
   * - SP-R2
     - serious
     - The metal-only change reroutes the 13 east-stream nets beside the
       east output registers. The router also moves neighbouring wires and
       clock trunks, so the port registers' clock leaf can change, which a
       frozen clock tree (cells, places, sinks) does not see and no allowed
       repair can mend.
     - Untouched nets, the clock nets first, are held as special wiring in
       a scratch session from the DEF, only the changed nets are routed and
       spliced back, ``nets_rerouted`` has a goal equal to the change's net
       list, every clock net's wiring is compared with revision B's, and the
       clock report's port-register rule runs on the changed layout.
     - Release 1.5's sign-off with the ``nets_rerouted`` goal of 22 nets,
       ``make clock_wiring_ted_mute`` (539 clock nets, none changed),
       ``make clock_wiring_bad_ted_mute``, which sees the comparison fail
       with one clock leaf rerouted, and ``make clock_report_ted_mute``
   * - SP-R3
     - serious
     - Nothing pinned revision B's base layers to the taped-out layout. An
       edit to a shared floorplan or scan script moves one cell, the change
       is made and judged against the moved rebuild, the base layers pass,
       and the metal masks do not fit the wafers.
     - Release 1.4 records revision B's final DEF checksum beside those of
       releases 1.2 and 1.3, and make compares the rebuild with it before
       any change on revision B starts.
     - ``make released_def`` in ``make signoff`` at release 1.4, and
       ``make ted_mute_base``, which every build of the change runs first,
       at release 1.5
   * - SP-R4
     - serious
     - The version field is 0x02, so in seven bit cells the tie-high cell,
       and in one the tie-low cell, drives nothing, and synthesis sweeps it,
       and tie repair rebuilds the other next to its load. Release 1.5 then
       finds no tie-high beside bit 0 and must add a cell, which breaks the
       base layers.
     - ``tce_version`` is kept through synthesis, its tie cells are
       ``dont_touch``, fixed and left out of tie repair, and the floorplan
       and routed checks count sixteen tie cells in eight abutting pairs.
     - ``make check_floorplan_rev_b`` and the routed check, and ``make
       spare_bad_rev_b``, which sees the floorplan check fail with one tie
       cell removed
   * - SP-R5
     - minor
     - A write of ``mute`` reaches ``clk_sample`` through the register
       handshake, whose synchronizer runs on a clock asynchronous to
       ``hclk``, so the count of sample cycles from the data phase to the
       first muted east-pin cycle varies by one with the phase, and a check
       of one exact cycle fails at some phases.
     - The specification gives the exact cycle counted from the sample-side
       commit, and the earliest and latest cycle counted from the data
       phase, and the testbench accepts that window.
     - The patched testbench's ``regs`` and ``bist`` runs, which write
       ``mute`` with the data phase swept over a whole ``hclk`` cycle in
       48 ps steps, and the idle rule that compares the east pins with the
       last corridor stage and the mute of the cycle before
   * - SP-R6
     - minor
     - About 36 spare clusters take about 70 um2, a quarter of a point of the
       core, so a 64% cap would let revision B miss 62% by more than a point
       for reasons that have nothing to do with spares.
     - Utilization is reported with and without spares: without them within
       a point of 62%, with them only the spares' measured share above that.
     - ``make check_floorplan_rev_b`` on revision B's placed design

The review also worked these through and found them to hold: one gate for
each east-stream bit is enough for the mute, since the last corridor hop
carries no logic and already inverts, the mute flip-flop's paths fit 714 ps
with spare buffers, and writes during a reset or BIST get an ERROR response
while BIST keeps the configuration. In revision B's netlist the last hop does
carry logic: synthesis folded the functional reset of the east output
registers into one ``NOR2`` in front of each. The change therefore widens that
reset term to reset or mute with a single spare ``NAND2``, in place of
thirteen new gates, and needed no spare buffer (plan, section Timing-error
mute).

Hand-off acceptance of release 1.5's layout (release 1.6)
---------------------------------------------------------

Release 1.5's layout was read as a chip team reads a block before it accepts
it: its views timed at the chip level, its listed weaknesses worked through,
and its README read as the front page. Each point below is settled by a run
of release 1.6, and only HA-3 changed the layout, by metal alone
(``runs/handoff_acceptance.rst``).

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix
     - test or run that covers it
   * - HA-1
     - serious
     - The hand-off's Liberty models held the functional mode only. With
       ``scan_en`` held low by case analysis the scan ports had no arcs, so
       the chip team could not time its scan chains through the block at
       200 MHz, nor the BIST pins.
     - The hand-off writes a model of each mode at SS and at FF
       (``bayeux_tce_shift_slow.lib`` and so on), each in a session that loads
       one corner, from the mode's SDC without its drivers. The hand-off check
       holds each model's arcs to the ports that its mode times.
     - ``scripts/check_handoff.py`` in every hand-off, and ``make
       handoff_check_bad``, which sees it fail on a shift model without the
       setup arc of ``scan_in[0]``
   * - HA-2
     - serious
     - Nothing judged the models against the layout that they stand for, so
       a model written from the wrong corner or constraints would have
       reached the chip's timing unseen.
     - A chip-level context with an outside register at every port bit,
       each outside path at exactly its port budget, is timed in every mode
       at SS and FF with the block as its model and flat, and every port's
       slack must agree within a tolerance derived in the integration guide
       (section Timing models against the flat layout).
     - ``make model_check_trunk_fix`` in the hand-off of ``make signoff``
       and in CI, and ``make model_check_bad``, which sees it fail on a model
       with one clock-to-output arc raised by 30 ps
   * - HA-3
     - serious
     - Release 1.5's held routing spaced its new wires from the 24 clock
       trunks by the layer rules, not by their non-default rule. Two of its
       nets ran at 0.032 um beside a trunk on M6 and M7, against 0.064 um, for
       up to 8.2 um, and its one ``NAND2x1`` drove 13 reset pins at 294 ps of
       slew at SS.
     - Release 1.6 routes those nets again by metal alone with the trunks
       kept out by their rule, and puts a spare ``BUFx2`` behind the
       ``NAND2x1`` (plan, section Trunk spacing and east reset buffer).
     - ``make trunk_spacing_trunk_fix`` over the nets of both changes, and
       ``make trunk_spacing_bad_trunk_fix`` and ``_ted_mute``, which see the
       check fail with one wire moved beside a trunk
   * - HA-4
     - minor
     - By reading, ``sample_up`` can fall one ``clk_sample`` edge after the
       reset synchronizer's first stage, so that a sample reset could in
       principle set an ``IRQ_STATUS`` bit. No run had shown it either way.
     - A simulation of the routed netlist with its SDF delays at SS and FF
       lets ``rst_sample_n`` fall at every offset of a ``clk_sample`` cycle
       with the event toggles at 1 and quiet, and in the cycle after a
       toggle moves, and reads ``IRQ_STATUS`` after each reset.
     - ``make reset_sweep_ted_mute``: 288 runs at 72 offsets in steps of
       at most 10 ps, no bit set, the ready flag ahead of every toggle by at
       least 717 ps; ``make reset_sweep_bad_ted_mute`` sees the sweep flag
       ``lock_lost`` with one disarm gate cut
   * - HA-5
     - minor
     - The README had grown to about 400 lines with five layout columns, so a
       receiving engineer could not see in a page what ships.
     - The README holds the design, the picture, one table of targets
       against the shipping layout beside the 1.6 GHz grade, the releases,
       the open points and how to build. The rest moved to ``runs/README.rst``
       and the documents.
     - Reading the README at release 1.6
   * - HA-6
     - minor
     - CI took 58.6 minutes at commit 4161f31 with little else running, because every
       check ran one after another, and 83 minutes beside a sign-off run.
     - The 1.6 GHz grade's layout leaves CI (``make test_1600``), the checks
       run as make jobs after the layout that each reads, the changes take a
       spare list made in seconds, and stamps are written through files of
       their own, so that makes side by side cannot spoil them.
     - ``.ci/run`` from a clean clone with an empty home: 32.6 minutes at
       commit 4364637, with the shipping layout and its views added

Review of layout revision C with biased lag accumulation (release 1.7)
----------------------------------------------------------------------

The plan's section on revision C was reviewed by two reviewers who had only
the requirements and the plan, working cases by reading, with a short
simulation of the accumulator over whole passes. Both reported the same
serious fault, so their findings are merged here. One serious and three minor
faults were found, and the plan was fixed for each.

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix
     - test or run that covers it
   * - RC-R1
     - serious
     - The estimate took 0.3 accumulator toggles per bit and cycle as the
       biased form's hardest data, which random terms give. Terms alternating
       near +507 and -507 (biased 1,019 and 5), with a first term that makes a
       borrow run through the low bits, flip 11 of 22 bits a cycle, 0.50. At
       the power record's 10.8 mW per unit of toggle rate that saves 4.8 mW
       and leaves 41.3 mW of logic against a 40.5 mW goal, so an honest virus
       fails the goal and a soft one passes it.
     - The estimate is restated at 0.50 and about 4.8 mW (10%). The goal is
       42.0 mW, 9% below 46.1 mW. A carry-enabled, clock-gated upper part is
       the named further candidate.
     - Revision C's routed sign-off with the goal on ``power_mw`` less
       ``macro_power_mw``, and the before-and-after table by unit and kind
       (run record Layout revision C)
   * - RC-R2
     - serious
     - The biased toggle rate depends on each pass's first term as much as on
       the terms' size (``flip``'s terms give 0.41 with one first term and
       0.09 with the next), and the plan named no yardstick, so a candidate
       near 0.3 would be taken as the hardest and the goal and the drop judged
       on about 2 mW less than the function allows.
     - A named candidate (``borrow``: terms near +507 and -507, first term
       chosen for the borrow, every lag aligned) joins the power record's
       stimuli, with ``alternate411`` under an alternating pattern. Every
       candidate's accumulator toggle rate is recorded on both revisions, and
       a virus under 0.45 needs a worked case that the function allows no
       more.
     - The candidate table of run record Layout revision C, on revisions B and C
   * - RC-R3
     - minor
     - 17 x 1.6 + 4 x 2.4 mW is 36.8 mW, while the plan took 37.0 mW for the
       SRAMs, so the baseline looked inconsistent with the goal's definition.
     - Both the baseline and the goal are taken from sign-off's own
       ``power_mw`` and ``macro_power_mw`` (83.1 and 37.0 mW on revision B's
       run). The SRAMs draw 37.0 mW because sign-off adds the Liberty copies'
       remaining power to the stated 36.8 mW.
     - Revision B's and revision C's sign-off figures in run record Layout revision C
   * - RC-R4
     - minor
     - A virus chosen before a further change goes in can go stale: with a
       carry-enabled gated upper part, terms alternating 1,023 and 513 keep
       0.50 and raise the gate-open rate from 0.25 to 0.375. Clocks are ideal
       at placement, so a gated upper part's carry-to-enable path and the
       tree's buffering cannot be judged there.
     - The candidate table is built on the final routed layout after the last
       power change, with ``carry`` designed against the gated upper part.
       The gate's enable paths are judged after clock tree synthesis with
       propagated clocks, and the clock report's port-register rule runs on
       the routed layout.
     - ``make virus_candidates`` on revision C's final layout, ``make
       gate_paths_rev_c`` (after the clock tree and after routing) and the
       clock report

Checked and found to hold by the reviewers: the term's range (-512 to +512,
0 to 1,024 biased, 11 bits unsigned), the offset sum of 2^20 and the -2^20
load, the accumulator's range within 22 bits with at most one zero crossing a
pass, the bound of 2^(21-k) toggles a pass for bits 11 and up, exactness
across groups, passes, back-to-back records, resets, BIST exit and scan shift,
no added logic depth at 714 ps, and no change to utilization or the SLVT
share.

Review of the 1.6 GHz grade on revision C (release 1.8)
-------------------------------------------------------

The plan's section on the 1.6 GHz grade built from revision C's source was
reviewed by one reviewer who had only the requirements and the plan, working
cases by reading against the budgets and at the limits. Three serious and two
minor faults were found, and the plan was fixed for each.

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix
     - test or run that covers it
   * - GC-R1
     - serious
     - The mute's window in the testbench and model is stated in sample
       cycles for 714 ps (first changed east-pin cycle 7 or 8 after the data
       phase). At 625 ps the request reaches the sample side 2,000 ps after
       the data phase starts, 3.2 cycles, so the first changed cycle is 8 or
       9, and a write whose data phase starts 500 ps or more into a sample
       cycle fails the bench. The grade's period patches predate the mute.
     - The interface document gives the window at both clocks (8 or 9 at
       625 ps, split at 500 ps, data phase over by cycle 7). The grade's
       patch ``speed_grade/1600_rev_c/mute_window.patch`` derives the
       bench's and model's constants from the periods, which give 7, 8 and 6
       at 714 ps, and adds writes whose data phases start 542 and 583 ps into
       a sample cycle.
     - The grade's bench at 625 ps (``make bench_1600_rev_c``). Without the
       patch the bench fails ``regs`` and ``bist``, as the first sign-off of
       the grade did, and with 714 ps's constants it also fails the new
       writes.
   * - GC-R2
     - serious
     - The reset sweep's script and bench hold 714 ps and a reset of
       max(24 x 714, 8 x 2000) ps. On the grade's netlist every path would
       get 89 ps of extra slack and the sweep would cover a 714 ps cycle,
       passing without testing 625 ps. With the period alone changed the
       reset is 16,000 ps, under the grade's 26-cycle minimum.
     - The sample period and the reset length are run settings (625 ps and
       16,250 ps for the grade), and the sweep stops when its period differs
       from the one in the constraints that the SDF was written with.
     - The reset sweep on revision C's and the grade's routed netlists at SS
       and FF, and its bad case with a wrong period
   * - GC-R3
     - serious
     - The named fallback for the upper part's gate enable, a registered
       carry with the upper part one cycle late, loses the last carry of a
       pass: the copy and the next pass's load fall on one edge, so with
       every term at 1,024 the copy reads 2,048 short in about a quarter of
       the lags.
     - The pending bit must reach the sum, by an increment at the copy or a
       23-bit shadow chain, or the carry is computed a cycle ahead. The
       fallback is planned from the first clock tree run. It was not taken,
       because the enables met 625 ps after the clock tree.
     - ``make gate_paths_1600_rev_c`` after the clock tree and routed, and
       the lag-cell test with every term at 1,024 over whole and back-to-back
       passes, which failed on a one-off copy with a registered carry and no
       pending bit
   * - GC-R4
     - minor
     - The 54.8 mW baseline was release 1.3's first layout. Its released
       layout gives 97.12 - 42.11 = 55.0 mW, so the goal's margin over the
       scaled estimate (47.3 to 47.6 mW) is about 0.7 mW, not 1.4.
     - The baseline is 55.0 mW and the goal stays at 48.5 mW, 11.8% below,
       with a margin of about 0.7 mW.
     - The goal ``logic_power_mw`` in the grade's sign-off configuration, and
       the candidate table on both grade layouts
   * - GC-R5
     - minor
     - Revision C's worst square below the mesh (3.43 mV at 714 ps) scales to
       3.9 to 4.1 mV at the grade's clock and power, over the 3.78 mV limit,
       and in release 1.3 a strap fix pushed SLVT over the flow's cap through
       the extra repair. Judging the virus and SLVT before the hot spots are
       cleared would judge a layout that then changes.
     - A hot spot is expected and is judged on the first routed layout with
       revision C's virus, before the gate enables, SLVT and the candidates.
       Any grid change is a grade setting whose default keeps the released
       grid. The first routed layout showed none (3.16 mV on VDD), so the
       grid was not changed.
     - The hot-spot check on the grade's first and final routed layouts, in
       the order of its run record

Checked and found to hold by the reviewer: utilization with spares at about
62.1% against 65%, hold on the 96 gate enables (+76.5 ps at FF), and the
model check's tolerance terms, which do not depend on the period.

Review of the bus answers and scan marks (release 1.9)
------------------------------------------------------

The plan's section on release 1.9 and the interface rules that it touches
were reviewed by one reviewer who had only the requirements, the plan and
the interface document, working cases edge by edge across the two clocks.
Of its nine findings, two stated faults that the plan did not rule out and
that the design already avoids, one a missing rule of the design's reset
order, and six were faults or gaps of the documents. The plan and the
interface document were fixed for each. No RTL changed.

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix
     - test or run that covers it
   * - BA-R1
     - serious as written
     - A map read waits behind a 64-entry fit, ``hresetn`` is held low for
       its minimum, and the old read is granted after the fabric is back.
       Its acknowledge would be taken by the first access after the reset,
       and every later access would take the answer of the one before.
     - None in the design: the sequencer drops the command and its
       record-store request as soon as it sees ``fabric_up`` low, and gives
       no answer. The plan now states it.
     - The fabric-reset runs of ``make bist_access`` check the three
       accesses after ``hresetn`` rises at phases across a write and a map
       read.
   * - BA-R2
     - minor
     - If the request toggle were cleared before the sample side saw
       ``fabric_up`` fall, the reset's move of the toggle would run the last
       command again, such as a second ``scan_start``.
     - None in the design: ``fabric_up`` falls on the first ``hclk`` edge
       after the pin and the toggle on the third, so the sample side sees
       the fabric down first with 4 ns to spare. The plan now states the
       order.
     - The fabric-reset runs of ``make bist_access``
   * - BA-R3
     - minor
     - The interface reset the sample side of every handshake, the plan
       kept only the answer toggles. Built as the interface read, a reset
       request receiver sees an old toggle as a new request, and read data
       cleared by BIST returns 0 with OKAY.
     - The interface's reset table names the event handshakes, and the
       plan states that the request receiver, the answer toggles and the
       read data take neither the sample reset nor BIST. The RTL was
       already so.
     - The sample-reset and BIST runs of ``make bist_access``, which read
       back every register that an OKAY read returned
   * - BA-R4
     - minor
     - The plan defined the ``scan_start`` cycle as the one whose ending
       edge clears the flags, so a pulse on the edge that opens a half was
       read as the new scan's, against the interface's rule.
     - Both documents state the rule in register terms: a record belongs to
       the scan held after the edge that ends its sync's pin cycle, and
       every ``scan_start`` whose advance of ``SCAN_ID`` comes on a later
       edge closes it. The RTL loads the mark clear on opening only for a
       pulse that advanced ``SCAN_ID`` on that edge.
     - ``make scan_rules`` places the first of 256 scan starts 21 to 26
       cycles after the sync. The two edges at the opening are not placed
       by a test (a listed weakness).
   * - BA-R5
     - minor
     - A sample reset during BIST restarts the test, so ``mbist_done`` can
       come later than 3,000 cycles after ``mbist_en`` rises.
     - The limit counts from the later of the rise of ``mbist_en`` and the
       end of the last sample reset.
     - Reading of the RTL of ``tce_mbist``, which release 1.9 does not
       change
   * - BA-R6
     - minor
     - The interface had no row for releases 1.8 and 1.9, and ``ID`` does
       not change, so firmware cannot tell release 1.9 from 1.7.
     - Rows added. ``ID`` names the specified function, and release 1.9
       changes no rule of it, so it stays 0x54434504.
     - None
   * - BA-R7
     - wording
     - The new row for ``CTRL`` = 0x3 said the fit always fails, but
       ``fit_start`` is ignored while a fit runs.
     - The row says so.
     - None
   * - BA-R8
     - wording
     - The reasons for the minimum reset lengths still spoke of refusing
       and dropping requests, which release 1.9 no longer needs them for.
     - The reasons name the event receivers and ``STATUS``.
     - The reset sweeps on both routed netlists
   * - BA-R9
     - wording
     - The record map said the two words of an entry always come from one
       record, but a sample reset or BIST between the reads clears the
       latch.
     - The record map says that the high word then reads 0.
     - None
