# Bayeux-TCE

Bayeux-TCE is the HAMR thermal-gradient and track-curvature estimator of the
drive SoC's read-to-write path. During calibration it correlates each
8,192-sample record of the read-back PRBS pattern against the known pattern
(96 lags, a 192-lag window), finds the dibit peak's position and width, adds
jitter sums from a live timing-error detector, stores one entry per offset and
zone, and fits position against offset to set the 12-bit laser-power and
write-current targets. It is one flat ASAP7 block, `bayeux_tce`, at a 1.4 GHz
sample clock, with 21 SRAMs and about 62,000 instances. Its 1.4 GHz layout is
revision B, which carries 43 clusters of spare cells and a version field that
a change of metal alone can set. From release 1.5 the layout that ships is
revision B with a timing-error mute added by a change of metal alone. A second speed grade, `bayeux_tce_1600`, has
the same function, pins and die at 1.6 GHz. Firmware reaches it over 32-bit
AHB-Lite.

<img src="doc/layout.png" width="600" alt="Layout of bayeux_tce: SRAMs, array, channels and pins">

The routed layout of revision B (drawn by `scripts/unit_picture.py` from
`build/rev_b/final.def`): capture SRAMs A0 to A7 and B0 to B7 north and south
in the west part with their pin channels, the correlation array in the
middle, the profile and record SRAMs in the east part, pins west, east and
south. Yellow dots mark the 43 spare clusters and the diamond the version
ties. `doc/units.png` shows every cell coloured by its unit.

## Releases

Release 1.0 is commit a4e73c2: one `make signoff SIGNOFF_ARGS=--release` from
a clean checkout of it gave SIGNOFF PASS with every project script and the
hand-off check passing (`runs/release_1.0.rst`). It was judged with power and
static drop at the typical corner.

Release 1.1 is commit 1bad367: one `make signoff SIGNOFF_ARGS=--release` from
a clean checkout of it gave SIGNOFF PASS with the record check, every project
script, the hot-spot check and the hand-off check passing, in 42 minutes
(`runs/release_1.1.rst`). It changes no function and keeps release 1.0's
layout (the same DEF, sha256 `5032d04eb5f3c409...`). Power and static drop are now signed off at
SS, the corner of every target, the plan's hot-spot rule is a share of that
corner's supply, and `make signoff` runs the hot-spot check and first looks up
every tool and Python module it needs (`runs/ir_slow_corner.rst`).

Release 1.2 is commit f9d0d86: one `make signoff SIGNOFF_ARGS=--release` from
a clean checkout of it gave SIGNOFF PASS for the ECO layout with the record
check, every project script, the hot-spot check and the hand-off check
passing, in 46 minutes (`runs/release_1.2.rst`). It adds the lock-loss interrupt (`IRQ_STATUS.lock_lost`, bit 4, and
`ID` 0x54434502) as a functional ECO on release 1.1's routed database
(`runs/eco_lock_irq.rst`). `rtl/`, `tb/` and `model/` stay as released, the
patches in `eco/lock_irq/` apply to a copy, and `make signoff` now judges the
ECO layout, which the hand-off ships; `make signoff_base` judges the base,
which still rebuilds byte for byte.

Release 1.3 adds the 1.6 GHz grade `bayeux_tce_1600` (`runs/speed_1600.rst`):
release 1.2's function with `clk_sample` at 625 ps, in the same die and pins,
built on its own in `build/1600/` from a patched copy by the same flow with
the grade's settings, and signed off by `make signoff_1600` against its own
limits. `make signoff` still rebuilds release 1.2's layouts and now fails when
their DEFs differ from the released ones.

Release 1.3 is commit 493b6e6: one clean checkout of it ran `make signoff
SIGNOFF_ARGS=--release` (SIGNOFF PASS for `bayeux_tce-lock_irq`, both DEFs
equal to release 1.2's, 51 minutes) and then `make signoff_1600
SIGNOFF_ARGS=--release` (SIGNOFF PASS for `bayeux_tce_1600`, 38 minutes), with
every project script, both hot-spot checks and both hand-off checks passing
(`runs/release_1.3.rst`). The clone stood outside the folder of the locked
files, so sign-off's lock check read N/A there; it passed in the working tree.

Release 1.4 adds layout revision B of the 1.4 GHz grade (`runs/rev_b.rst`,
plan section Layout revision B): release 1.2's function built again from
synthesis at 714 ps in `build/rev_b/`, in the same die, pins, macro placement
and grid, with 43 fixed spare clusters, the version field of `ID` in eight
tie pairs, and the detector's region that removes release 1.2's westward
first corridor hop. `make signoff` now rebuilds release 1.2's base and ECO,
the 1.6 GHz grade and revision B, compares all four DEFs with
`signoff/released_def.sha256`, and judges revision B, which the hand-off
ships. Release 1.2's ECO layout keeps `make signoff_lock_irq`.

Release 1.4 is commit 0062537: one clean checkout of it, made beside the
working tree so that sign-off's lock check compares, ran `make signoff
SIGNOFF_ARGS=--release` in 99 minutes. All four rebuilt DEFs equalled their
released checksums, and revision B gave SIGNOFF PASS with the lock and record
checks, every project script, the hot-spot check and the hand-off check
passing (`runs/release_1.4.rst`).

Release 1.5 adds `TED_CTRL.mute` (bit 2), which holds the east timing-error
pins at zero, and `ID` 0x54434503 by a change of metal alone on revision B's
routed database (`runs/eco_ted_mute.rst`, plan section Timing-error mute).
Eight spare cells are rewired and version bit 0 moves to its tie-high cell;
every cell keeps its master and place, every clock net its wiring, and only
masks M2 to M7 and V1 to V6 change. `make signoff` now makes the change after
rebuilding revision B, compares its DEF too, and judges it, since it is what
the hand-off ships; revision B keeps `make signoff_rev_b`.

Release 1.5 is commit f0b44a2: one clean checkout of it, beside the working
tree, ran `make signoff SIGNOFF_ARGS=--release` in 112 minutes. All five
rebuilt DEFs, the change's included, equalled their released checksums, and
the change gave SIGNOFF PASS for `bayeux_tce-ted_mute` with the lock, frozen,
goal and record checks, every project script, the hot-spot check and the
hand-off check passing (`runs/release_1.5.rst`).

## Targets and results

Each column is one layout. Release 1.5's layout, `bayeux_tce-ted_mute`,
revision B with the timing-error mute made in metal alone, is the 1.4 GHz
layout that ships from release 1.5 on; its figures come from one `make
judge_ted_mute --record` run of commit 8fdb97e on the change that `make
ted_mute` makes on revision B's rebuilt database (`runs/eco_ted_mute.rst`),
which gave SIGNOFF PASS with every project script, the hot-spot check and the
hand-off check passing. Revision B, `bayeux_tce-rev_b`, shipped in release
1.4; its figures come from one `make judge_rev_b --record` run of commit 7f4a70b on the layout that `make
flow_rev_b` builds (`runs/rev_b.rst`), which gave SIGNOFF PASS with every
project script, the hot-spot check and the hand-off check passing. Release
1.2's ECO layout, `bayeux_tce-lock_irq`, shipped before it; its figures come
from one `make signoff --record` run of commit 76cb2f0 from a clean clone,
and a `--record` run of its rebuilt layout at commit 493b6e6 wrote the same
figures. The figures of the 1.6 GHz grade come from one `make signoff_1600
--record` run of commit 3f97250 (`runs/speed_1600.rst`). The grade keeps
every target of the specification in ps, at 625 ps, with the SRAMs counted at
1.83 and 2.75 mW and utilization up to 65%. Static drop is measured at SS
under each layout's own virus workload (section Power workload of the plan).

| target | specification | 1.4 GHz release 1.5, `bayeux_tce-ted_mute` (ships) | 1.4 GHz revision B, `bayeux_tce-rev_b` | 1.4 GHz release 1.2, `bayeux_tce-lock_irq` | 1.6 GHz, `bayeux_tce_1600` | run |
| --- | --- | --- | --- | --- | --- | --- |
| Setup at SS, 5% OCV, every mode | WNS >= 0 at the sample period (714 or 625 ps) and 2.0 ns | +34.6 ps | +34.6 ps | +22.2 ps | +19.4 ps | sign-off, 8fdb97e, 7f4a70b, 76cb2f0 and 3f97250 |
| Hold at SS, TT and FF | >= 0 | +7.3 ps (FF) | +7.3 ps (FF) | +8.7 ps (FF) | +5.7 ps (FF) | sign-off |
| Timing-error latency | <= 6 cycles | 6 cycles | 6 cycles | 6 cycles | 6 cycles | bench `virus` run |
| Record period | <= 4,096 cycles | 4,096 cycles | 4,096 cycles | 4,096 cycles | 4,096 cycles | bench `virus` run |
| SLVT share | <= 25% of cells | 13.1% (no cell changed) | 13.1% of the routed cells | 12.8% of the routed cells | 23.9% of the routed cells | routed checks |
| Outline | 2:1 at 62% (grade: same die, at most 65%; revision B: within a point without spares) | revision B's cells and places; 61.7% and 62.1% on its placed design | same die and core; 61.7% placed without spares, 62.1% with them, 63.4% routed | die 244.62 x 122.31 um, core 242.46 x 120.15 um; 61.7% placed (base), 62.8% routed | same die and core; 62.2% placed, 63.5% routed | sign-off, floorplan and routed checks |
| Static IR drop at the virus power, SS | <= 2.4% (3% at 1.25 x) | 1.72% (VDD, 10.8 mV), 1.49% (VSS, 9.4 mV) | 1.72% (VDD, 10.8 mV), 1.49% (VSS, 9.4 mV) | 1.74% (VDD, 10.98 mV), 1.49% (VSS, 9.38 mV); before the fixes 2.02% and 2.29% | 1.95% (VDD, 12.3 mV), 1.81% (VSS, 11.4 mV) | sign-off; `build/ir_ss_before` |
| Static IR drop at 1.25 x the virus power, SS | <= 3% | 2.15% (VDD), 1.86% (VSS) | 2.15% (VDD), 1.86% (VSS) | 2.18% (VDD), 1.86% (VSS) | 2.44% (VDD), 2.26% (VSS) | scaled from sign-off |
| IR hot spots at SS (plan's rule, 0.6% of 0.63 V below the mesh) | none | none, worst 2.68 mV | none, worst 2.68 mV | none, worst 2.53 mV; 17 before the fixes | none, worst 3.37 mV; one (4.16 mV) before the grade's channel straps | `make ir_hotspots_rev_b`, `_lock_irq`, `_1600` |
| SRAM power counted | >= 36.8 mW (grade: >= 42.1 mW) | 37.0 mW of 83.1 mW | 37.0 mW of 83.1 mW | 37.0 mW of 82.2 mW | 42.3 mW of 97.1 mW | sign-off goal `macro_power_mw` |
| Clock tree at TT | port registers within 30 ps of the mean, slew <= 60 ps | clock wiring as revision B; port registers within 8.1 ps, slew 31.4 ps | skew 14.7 ps, port registers within 8.5 ps, slew 31.4 ps | skew 11.5 ps, port registers within 6.0 ps, slew 39.0 ps | skew 14.3 ps, port registers within 3.9 ps, slew 38.8 ps | sign-off, clock report |
| Router DRC, DRC deck, LVS | clean | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | sign-off |
| Coverage | 90% lines and branches | 100% and 98.6% | 100% and 98.6% | 100% and 98.6% | 100% and 98.6% | sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | sign-off |
| Spares | every logic cell within 25 um of a cluster | 8 taken, 981 free; every logic cell within 22.6 um of a cluster | 43 clusters, 989 cells, 117 um2; 22.6 um at most, 14.7 um in the zones of likely changes; 8 version pairs | none | none | routed check |
| ECO frozen keeps and goals | ports, pins, outline, placement, clock tree unchanged | 0 cells added, removed, moved or resized, 22 nets rerouted (22), base layers, clock tree unchanged; masks M2 to M7 and V1 to V6 | not an ECO | 113 cells added (112 to 122), 0 moved, 231 nets rerouted (177 to 354) | not an ECO | sign-off `frozen` and goals |
| Instances | about 80,000 planned | 53,208 synthesized (patched), 62,070 routed | 53,207 synthesized, 56,103 placed, 62,070 routed | 53,128 synthesized (patched), 59,718 placed | 55,258 synthesized, 57,117 placed, 62,191 routed | sign-off, floorplan and routed checks |

Release 1.1's figures are the same as the 1.4 GHz grade's but for SLVT
(12.9%) and the instances (53,203 and 59,621), in `runs/release_1.1.rst`. The
floorplan and scan check (`make check_floorplan_lock_irq`) was added after
release 1.2's run and was run by hand on the same ECO layout (`final.def`
`dc89ce815eeb8d61...`): all passed, 62.8% utilization, chains of 742 to 743
and 118 registers.

At the typical corner, where release 1.0 was judged, the 1.4 GHz layout draws
90.0 mW and drops 1.62% on VDD and 1.40% on VSS (record of 72dbfed).

## Status

RTL freeze is declared at commit b4f0183, whose RTL is that of commit db988ba,
with the outline fixed at a die of 244.62 x 122.31 um. No RTL has changed
since. After freeze the virus workload was settled (`runs/power_workload.rst`),
the grid's hot spots were cleared at their cause and timing was closed again
(`runs/ir_closure.rst`), and the hand-off gained the routed database, the virus
activity, the IR maps before and after and a manifest. Release 1.1 judged the
same layout at the slow corner (`runs/ir_slow_corner.rst`). Release 1.2 adds
the lock-loss interrupt by a functional ECO, whose RTL, model and testbench
changes are patches in `eco/lock_irq/` (`runs/eco_lock_irq.rst`). Release
1.3 adds the 1.6 GHz grade, whose RTL is release 1.2's; its patches in
`speed_grade/1600/` restate only the reference model, cases and tests for
625 ps (`runs/speed_1600.rst`). Release 1.4 builds layout revision B of the
1.4 GHz grade, whose only RTL change is the version wrapper in `rev_b/`
(`runs/rev_b.rst`). Release 1.5 adds `TED_CTRL.mute` by a change of metal
alone on revision B, whose RTL, model and testbench changes are patches in
`eco/ted_mute/` (`runs/eco_ted_mute.rst`).

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table with the layout review at freeze (`doc/design_review.rst`), the grid
description (`doc/power_grid.rst`), the integration notes
(`doc/integration.rst`), the reference model and its cases, the RTL at full
size, the testbench (12 runs, mutants and coverage), the constraints of the
three modes, the flow to a routed, ECO-repaired database and GDS, the hand-off
(`make handoff`), and the project's own checks: scan shift simulation through
all 16 chains, four-state reset simulation of the RTL and the routed netlist,
equivalence of the routed netlist with the RTL, clock report, routed and
floorplan checks, and the idle rules. `make signoff` runs the
IR hot-spot check at sign-off's corner after the sign-off command. For the
ECO: its patches, the patched testbench's new cases (seen failing on the
released RTL), the cone search, the ECO stage, its own sign-off configuration
with the frozen table and goals, the same project checks on the ECO layout,
its hand-off (`make handoff_lock_irq`) and the review rows ECO-R1 to ECO-R5.
For the 1.6 GHz grade: the re-timing of release 1.2 at 625 ps with its
classes and hops (`runs/speed_1600_start.rst`), the grade's settings and
mode constraints, the detector's region and corridor points at floorplan
time, the model, cases, self-tests and four-state test restated for 625 ps
(`speed_grade/1600/`), the rules between the clocks at both sample clocks
(interface document, section Resets), its flow, project checks, sign-off,
hot-spot check and hand-off (`make signoff_1600`), the comparison of release
1.2's rebuilt DEFs with their checksums in `make signoff`, and the review rows
SG-R1 to SG-R4. For revision B: its patches, settings and flow (`make
flow_rev_b`), the version ties kept through synthesis and fixed in abutting
pairs, the 43 spare clusters placed by query, fixed, kept, clocked and
stitched into the chains, the spare report of the floorplan and routed
checks with utilization with and without spares, seen failing on layouts
without a cluster and without a version tie (`make spare_bad_rev_b`), the
detector's region sized to its registers, the hop table before and after at
714 ps, its project checks, sign-off, hot-spot check and hand-off with the
spare list (`make judge_rev_b`), revision B's DEF checksum beside the
released ones, and the review rows SP-R1, SP-R4 and SP-R6. For release
1.5's mute: its patches in `eco/ted_mute/` with the model, cases, testbench
runs and idle rule (seen failing on revision B's RTL, `make
bench_before_ted_mute`), the metal-only change on revision B's routed
database after the checksum comparison (`make ted_mute`), the held routing
of its 22 nets and the splice, the clock-wiring and mask comparisons, each
seen failing once (`make clock_wiring_bad_ted_mute`, `make
masks_bad_ted_mute`), its project checks, sign-off with the frozen table and
goals, hot-spot check and hand-off with the free spares and the masks to cut
again (`make judge_ted_mute`), and the review rows SP-R2, SP-R3 and SP-R5.
The BIST-entry window has a test of its own (`make bist_entry`). `signoff/pending` and `tb/pending` are empty and absent.

Open and listed:

- Three mutants survive sign-off's mutant check (`runs/mutants.rst`): 104 is
  equivalent, and 106 and 109 change no port. The idle rules that 106 and 109
  break are held by `make idle_rules` on the RTL, which sign-off does not run.
- `hresetn`'s asynchronous assertion reaches the bus address-phase registers
  untimed for one cycle while the master is also in reset (review finding
  RR-03 in `doc/design_review.rst`).
- In release 1.2's layout ingress and the detector stand in the array, where
  their nets put them (section Parts of the plan), and the fixed first
  corridor stage then makes the timing error's first hop run 72 um west.
  Every hop meets timing. Revision B bounds the detector's registers at the
  capture buffer's east end, and every hop after it runs east, but the rest
  of ingress still places in the array.
- Release 1.5's change took 8 of revision B's 989 spares. The spare
  flip-flops are fixed but not `dont_touch`, so a repair of a later flow
  could resize them; the change itself runs no repair. The plan's estimate
  of about 36 clusters became 43, because each of the ten SRAM channels takes
  a cluster of its own.
- The plan counted 13 spare gates on the east stream for the mute, one for
  each bit. Revision B's netlist already has a NOR with the functional reset
  in front of each east output register, so the change widens that reset
  term with one NAND2 instead (`runs/eco_ted_mute.rst`). The floorplan check
  of the change measures utilization on revision B's placed design, since
  the change has no placed stage of its own; release 1.2's ECO check
  measured its routed layout. The equivalence check pairs the spare
  flip-flop with `cfg_ted_mute` by a name table that the change writes; it
  ended undecided without it. No simulation exercises a write of `mute`
  against a synchronizer's metastability. The change's one `NAND2x1` drives
  the 13 east gates' reset pins over 51 um, which makes the layout's worst
  data slew 294 ps at SS against 320 ps (revision B's worst was 205 ps); a
  spare `BUFx2` behind it was not added. The held routing keeps the layer
  rules' spacing to the clock trunks, not their wider non-default rule, and
  sign-off reads those trunks at the LEF's spacing too, so no check has
  judged a new wire against a trunk's own rule.
- The hand-off views are checked against each other but were not timed at a
  chip level. SRAM timing and power rest on the kit's typical views, so power
  and IR drop are estimates. The ASAP7 extraction rules hold one RC model, so
  the slow and fast SPEF are the same extraction.
- The ECO copies the whole fan-in cone of each new or changed register (106
  cells), without reusing equal nets of the base, and puts 13 sinks on one
  `hclk` leaf, one more than any `hclk` leaf of the base. The clock report
  and sign-off's clock checks pass.
- The patched testbench sweeps only `record_dropped` and `lock_lost`
  against resets cycle by cycle, since the model bounds the timing of the
  other events only, and no simulation exercises synchronizer metastability.
- By reading, `sample_up` can fall one `clk_sample` edge later than the reset
  synchronizer's first stage when `rst_sample_n` falls just before an edge,
  which leaves the toggles' reset move only one cycle behind the ready flag.
  With the crossings' 714 ps bound, a sample reset could then in principle
  set an `IRQ_STATUS` bit for any of the five events. This is release 1.0's
  reset scheme, which the ECO does not change; no run shows it.
- In the 1.6 GHz grade an event whose cause comes one to two sample cycles
  before `mbist_en` rises can be lost, so the grade restates that window
  (interface document, section Resets). The testbench raises `mbist_en` just
  after a clock edge and never meets that case. `make bist_entry`
  (`tests/bist_entry/`) raises it late in its cycle at 80 `hclk` phases
  25 ps apart and passes only when every loss falls inside each grade's
  window. With the pin 1.8 cycles after a lock loss it lost 5 of 80 at
  625 ps and none at 714 ps, and with the pin 2.0 cycles after the loss none
  at either period. CI does not run it.
- The grade's reference model derives its bus bounds and reset lengths from
  the period. Its self-tests type these figures at 714 ps and at 625 ps and
  run the reset tests on a copy of the model at each period, so a wrong
  constant now fails them (`make model_test_1600`). The reset lengths are the
  interface document's (24 `clk_sample` and 9 `hclk` cycles at 714 ps, 26
  and 8 at 625 ps). That document bounds a sample-side access at 32 `hclk`
  cycles but gives no bus bound in pin cycles, so the tests take those from
  release 1.2's model at 714 ps and from the same `hclk` counts at 625 ps.
  A phase-0 sample reset now lasts its count, which moves five operations of
  the `resets` case one cycle earlier. At 625 ps the reset sweeps of the
  three reset runs reach about half as many `hclk` phases as at 714 ps,
  since 16 sample cycles are exactly 5 `hclk` cycles.
- The grade's hold margin is thin: +5.7 ps at FF on `haddr[0]`, and its SLVT
  share is 23.9% against the 25% limit, since the flow holds it to 24% after
  the global-route repair. The grade's detector region keeps other cells out
  of its 20 x 16 um, most of which stays empty; revision B sizes its region
  to the registers (70 um2) instead, and the grade keeps its layout.
- Current density is not judged, since the kit states no limit. The
  clock-buffer padding lowers the drop by about 0.1 mV only and is not a
  cause of the hot-spot cure (`runs/ir_slow_corner.rst`).

## Use

`make test` is the test command, and `.ci/run` calls it. It runs the LAGS rule
check, the reference model's self-checks, a fresh generation of the cases
against the committed ones, the testbench and the idle rules on the RTL,
`signoff run --only lock,design,bench,mutants` and `--only coverage`, and
then revision B, the layout that ships (`make ci-rev_b`): the copy's model
self-tests, bench, idle rules and four-state simulation, sign-off's lock,
design and bench checks of the copy, its flow at full size through detailed
routing and ECO repair, `signoff run --early` on its placement, its routed,
floorplan and clock checks with the spare report, hops, equivalence with the
spares present, scan shift through every chain and the four-state netlist
simulation, and `make handoff_views_rev_b` with the spare list. After it,
on the revision B that it built, it makes release 1.5's change (`make
ci-ted_mute_layout`): the checksum comparison, the change and its held
routing, the routed check, the clock-wiring and mask comparisons,
equivalence, scan shift, the four-state netlist simulation and sign-off's
frozen table. Beside it, in
a make of its own, it runs the 1.6 GHz grade (`make ci-1600`): the grade's
model self-tests, bench, idle rules and four-state simulation at 625 ps,
sign-off's lock, design and bench checks of the grade, its flow at full size
through detailed routing and ECO repair, `signoff run --early` on its
placement, its routed, floorplan and clock checks, hops, equivalence, scan
shift and four-state netlist simulation, and then the mute's function on
its copy (`make ci-ted_mute_function`): model self-tests, bench, idle rules,
four-state simulation and sign-off's lock, design and bench checks. CI of
commit 7831adb (`.ci/run` from a clean clone with an empty home) passed,
`make test` taking 4,998 s (83 minutes) while release 1.5's sign-off ran
beside it on the same machine; CI of commit 7f4a70b on a quieter machine
took 34 minutes before the change was added to it.

CI leaves out: the mutants and coverage of revision B, the mute and the grade, their
whole sign-offs and full hand-offs, the BIST-entry test, and release 1.2's
base and ECO layouts, whose flows, checks and ECO now run in `make
test_released`. `make signoff` still rebuilds those layouts for the checksum
comparison.

- `make signoff`: looks up every tool and module it needs, cleans the build,
  rebuilds release 1.2's base and ECO, the 1.6 GHz grade and revision B to
  GDS, makes release 1.5's metal change on revision B, compares the five
  DEFs with `signoff/released_def.sha256`, and then runs the change's project
  checks, its whole sign-off (`signoff/bayeux_tce_ted_mute.toml`), the IR
  hot-spot check and its hand-off in `build/handoff_ted_mute/` (`make
  judge_ted_mute`).
- `make signoff_ted_mute`: the same for the change alone, on a revision B
  that it builds. `make ted_mute` makes the change, `make handoff_ted_mute`
  its views, `make eco_picture_ted_mute` draws its wires, and `make
  eco_route_selftest` tries the held routing, the splice and both wiring
  comparisons on revision B's layout.
- `make signoff_rev_b`: revision B alone, from a clean build of it, with
  `signoff/bayeux_tce_rev_b.toml` and the hand-off in `build/handoff_rev_b/`. `make flow_rev_b` builds it, `make handoff_rev_b` its views, `make
  spare_bad_rev_b` shows the floorplan check failing on layouts without a
  spare cluster or a version tie, and `make hops_rev_b` and `make
  hops_lock_irq` time the timing-error hops of revision B and release 1.2.
- `make signoff_lock_irq`: release 1.2's ECO layout with its project checks,
  sign-off (`signoff/bayeux_tce_lock_irq.toml`), hot spots and hand-off in
  `build/handoff_lock_irq/`.
- `make signoff_1600`: cleans the grade's build, builds the 1.6 GHz grade,
  runs its project checks, its whole sign-off
  (`signoff/bayeux_tce_1600.toml`), the hot-spot check and its hand-off in
  `build/handoff_1600/`. `make flow_1600` builds the grade alone, `make
  handoff_1600` its views, and `make retime_1600` times release 1.2's layout
  at the grade's constraints.
- `make signoff_base`: the same for release 1.1's layout alone, with
  `signoff/bayeux_tce.toml` and the hand-off in `build/handoff/`.
- `make lock_irq`: the patched copy, its synthesis, the cones and the ECO on
  the base's routed database, into `build/lock_irq/`.
- `make eco gds`: the routed, ECO-repaired layout and its GDS.
- `make handoff`: the views for chip integration in `build/handoff/`
  (`doc/integration.rst`, section Hand-off views), after a whole sign-off or
  with its own sign-off power and IR runs.
- `make ir_maps`, `make ir_split`, `make ir_hotspots`: IR maps and region
  tables of a sign-off run, the drop below the mesh, and the hot spots by the
  plan's rule at the run's supply.
- `make flow`: synthesis, floorplan, scan swap, global placement, scan stitch,
  legal placement, reports and the picture, under `build/flow/`.
- `make bench`: every run of the testbench (`scripts/run_bench.sh`).
- `make bist_entry`: the BIST-entry window at both sample clocks
  (`tests/bist_entry/`, `scripts/bist_entry.sh`), on the ECO's copy and the
  grade's copy, outside CI. `BIST_ENTRY_ARGS` passes a window or offsets to
  the script.
- `python3 model/gen_cases.py`: writes the cases in `tests/cases/`.

Needed: the sign-off command `signoff`, the team's synthesis, layout,
simulation and equivalence tools described in `tools/README.rst`, Yosys,
OpenROAD, Verilator and KLayout, z3, GNU make, bc, patch, and Python 3 with
numpy, pytest and matplotlib. `build/` is where every result lands.

## Layout

| folder | contents |
| --- | --- |
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench and the project's own SRAM and clock-gate simulation models |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated cases, one folder per bench run |
| `constraints/` | SDC of the modes `func`, `shift`, `mbist` |
| `flow/` | the Tcl flow library, the block's setup, floorplan, clock and ECO files, and the stage scripts |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks |
| `eco/lock_irq/` | the RTL, model, case generator and testbench patches of release 1.2's ECO |
| `speed_grade/1600/` | the 1.6 GHz grade's patches of its copy: reference model, cases, model self-tests and four-state test at 625 ps |
| `rev_b/` | revision B's patches of its copy: the version wrapper and the tie cells' simulation models |
| `eco/ted_mute/` | the RTL, model, case generator, testbench and idle-rule patches of release 1.5's mute |
| `signoff/` | the sign-off configurations of the base, the ECO, the 1.6 GHz grade, revision B and the mute, the locked limits and the released layouts' DEF checksums |
| `doc/` | plan, interface, design review, integration notes |
| `runs/` | the table of runs and their records |
