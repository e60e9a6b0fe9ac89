# Bayeux-TCE

Bayeux-TCE is the HAMR thermal-gradient and track-curvature estimator of the
drive SoC's read-to-write path. During calibration it correlates each
8,192-sample record of the read-back PRBS pattern against the known pattern
(96 lags, a 192-lag window), finds the dibit peak's position and width, adds
jitter sums from a live timing-error detector, stores one entry per offset and
zone, and fits position against offset to set the 12-bit laser-power and
write-current targets. It is one flat ASAP7 block, `bayeux_tce`, at a 1.4 GHz
sample clock, with 21 SRAMs and about 55,000 instances. A second speed grade,
`bayeux_tce_1600`, has the same function, pins and die at 1.6 GHz. Firmware
reaches it over 32-bit AHB-Lite.

<img src="doc/layout.png" width="600" alt="Layout of bayeux_tce: SRAMs, array, channels and pins">

The routed layout of the release (drawn by `scripts/unit_picture.py`): capture
SRAMs A0 to A7 and B0 to B7 north and south in the west part with their pin
channels, the correlation array in the middle, the profile and record SRAMs in
the east part, pins west, east and south. `doc/units.png` shows every cell
coloured by its unit.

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

## Targets and results

The figures of the 1.4 GHz grade are release 1.2's, from one `make signoff
--record` run of commit 76cb2f0 from a clean clone; a `--record` run of
release 1.2's rebuilt layout at commit 493b6e6 wrote the same figures. The
figures of the 1.6 GHz grade come from one `make signoff_1600 --record` run of
commit 3f97250 (`runs/speed_1600.rst`), which gave SIGNOFF PASS for
`bayeux_tce_1600` with every project script, the hot-spot check and the
hand-off check passing. The grade keeps every target of the specification in
ps, at 625 ps, with the SRAMs counted at 1.83 and 2.75 mW and utilization up
to 65%. Static drop is measured at SS under each grade's own virus workload
(section Power workload of the plan).

| target | specification | 1.4 GHz, `bayeux_tce-lock_irq` | 1.6 GHz, `bayeux_tce_1600` | run |
| --- | --- | --- | --- | --- |
| Setup at SS, 5% OCV, every mode | WNS >= 0 at the sample period (714 or 625 ps) and 2.0 ns | +22.2 ps | +19.4 ps | sign-off, 76cb2f0 and 3f97250 |
| Hold at SS, TT and FF | >= 0 | +8.7 ps (FF) | +5.7 ps (FF) | sign-off |
| Timing-error latency | <= 6 cycles | 6 cycles | 6 cycles | bench `virus` run |
| Record period | <= 4,096 cycles | 4,096 cycles | 4,096 cycles | bench `virus` run |
| SLVT share | <= 25% of cells | 12.8% of the routed cells | 23.9% of the routed cells | `make check_routed_lock_irq`, `make check_routed` of the grade |
| Outline | 2:1 at 62% (grade: same die, at most 65%) | die 244.62 x 122.31 um, core 242.46 x 120.15 um; 61.7% placed (base), 62.8% routed | same die and core; 62.2% placed, 63.5% routed | sign-off, `make check_floorplan_1600`, routed checks |
| Static IR drop at the virus power, SS | <= 2.4% (3% at 1.25 x) | 1.74% (VDD, 10.98 mV), 1.49% (VSS, 9.38 mV); before the fixes 2.02% and 2.29% | 1.95% (VDD, 12.3 mV), 1.81% (VSS, 11.4 mV) | sign-off; `build/ir_ss_before` |
| Static IR drop at 1.25 x the virus power, SS | <= 3% | 2.18% (VDD), 1.86% (VSS) | 2.44% (VDD), 2.26% (VSS) | scaled from sign-off |
| IR hot spots at SS (plan's rule, 0.6% of 0.63 V below the mesh) | none | none, worst 2.53 mV; 17 before the fixes | none, worst 3.37 mV; one (4.16 mV) before the grade's channel straps | `make ir_hotspots_lock_irq`, `make ir_hotspots_1600` |
| SRAM power counted | >= 36.8 mW (grade: >= 42.1 mW) | 37.0 mW of 82.2 mW | 42.3 mW of 97.1 mW | sign-off goal `macro_power_mw` |
| Clock tree at TT | port registers within 30 ps of the mean, slew <= 60 ps | skew 11.5 ps, port registers within 6.0 ps, slew 39.0 ps | skew 14.3 ps, port registers within 3.9 ps, slew 38.8 ps | sign-off, clock report |
| Router DRC, DRC deck, LVS | clean | 0, pass, pass | 0, pass, pass | sign-off |
| Coverage | 90% lines and branches | 100% and 98.6% | 100% and 98.6% | sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | sign-off |
| ECO frozen keeps and goals | ports, pins, outline, placement, clock tree unchanged | 113 cells added (112 to 122), 0 moved, 231 nets rerouted (177 to 354) | not an ECO | sign-off `frozen` and goals |
| Instances | about 80,000 planned | 53,128 synthesized (patched), 59,718 placed | 55,258 synthesized, 57,117 placed, 62,191 routed | sign-off, floorplan and routed checks |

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
625 ps (`runs/speed_1600.rst`).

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
SG-R1 to SG-R4. `signoff/pending` and `tb/pending` are empty and absent.

Open and listed:

- Three mutants survive sign-off's mutant check (`runs/mutants.rst`): 104 is
  equivalent, and 106 and 109 change no port. The idle rules that 106 and 109
  break are held by `make idle_rules` on the RTL, which sign-off does not run.
- `hresetn`'s asynchronous assertion reaches the bus address-phase registers
  untimed for one cycle while the master is also in reset (review finding
  RR-03 in `doc/design_review.rst`).
- Ingress and the detector stand in the array, where their nets put them
  (section Parts of the plan), and the fixed first corridor stage then makes
  the timing error's first hop run 72 um west. Every hop meets timing.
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
  the global-route repair. The detector's region keeps other cells out of
  its 20 x 16 um, most of which stays empty.
- Current density is not judged, since the kit states no limit. The
  clock-buffer padding lowers the drop by about 0.1 mV only and is not a
  cause of the hot-spot cure (`runs/ir_slow_corner.rst`).

## Use

`make test` is the test command, and `.ci/run` calls it. It runs the LAGS rule
check, the reference model's self-checks, a fresh generation of the cases
against the committed ones, the testbench and the idle rules on the RTL,
`signoff run --only lock,design,bench,mutants` and `--only coverage`, the flow
at full size through detailed routing and the ECO, the routed and floorplan
checks, `signoff run --early` on the placed design, equivalence of the routed
netlist with the RTL, the scan shift and four-state reset simulations, and
`make handoff_views` with its check, and then the ECO on the base that it
built (`make ci-lock_irq`: the patched model, bench, idle rules and reset
simulation, sign-off's bench checks on the copy, the ECO stage, its routed
check, equivalence, scan shift, four-state simulation and frozen check). On
this machine it took 28 minutes (CI of 76cb2f0). Beside the base, in a make of
its own, it runs the 1.6 GHz grade (`make ci-1600`): the grade's model
self-tests, bench, idle rules and four-state simulation at 625 ps, sign-off's
lock, design and bench checks of the grade, its flow at full size through
detailed routing and ECO repair, `signoff run --early` on its placement, its
routed, floorplan and clock checks, hops, equivalence, scan shift and
four-state netlist simulation. CI leaves out the grade's mutants, coverage,
whole sign-off and hand-off, which `make signoff_1600` runs.
CI of commit 493b6e6 passed in 33 minutes, beside a release run.

- `make signoff`: looks up every tool and module it needs, cleans the build,
  rebuilds the base to GDS, makes the ECO, runs the ECO layout's project
  checks, its whole sign-off (`signoff/bayeux_tce_lock_irq.toml`) and IR
  hot-spot check, and builds its hand-off in `build/handoff_lock_irq/` (about
  an hour on 8 threads).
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
| `signoff/` | the sign-off configurations of the base, the ECO and the 1.6 GHz grade, the locked limits and release 1.2's DEF checksums |
| `doc/` | plan, interface, design review, integration notes |
| `runs/` | the table of runs and their records |
