# Bayeux-TCE

Bayeux-TCE is the HAMR thermal-gradient and track-curvature estimator of the
drive SoC's read-to-write path. During calibration it correlates each
8,192-sample record of the read-back PRBS pattern against the known pattern
(96 lags, a 192-lag window), finds the dibit peak's position and width, adds
jitter sums from a live timing-error detector, stores one entry per offset and
zone, and fits position against offset to set the 12-bit laser-power and
write-current targets. It is one flat ASAP7 block, `bayeux_tce`, with
`clk_sample` at 1.4 GHz and `hclk` at 500 MHz, 21 SRAMs and about 62,000
instances, and firmware reaches it over 32-bit AHB-Lite. The layout that ships
is release 1.6's `bayeux_tce-trunk_fix`: layout revision B, with a
timing-error mute made in metal alone from its spare clusters and version
field (release 1.5), and a second metal change that keeps the clock trunks'
spacing rule and buffers the east reset (release 1.6). A second product, `bayeux_tce_1600`, has the same function, pins and
die at 1.6 GHz.

<img src="doc/layout.png" width="600" alt="Routed layout of revision B: SRAMs, array, channels, spare clusters and pins">

The picture shows revision B's routed layout, `bayeux_tce-rev_b`, with capture
SRAMs A0 to A7 and B0 to B7 in the west, the correlation array in the middle
and the profile and record SRAMs in the east. The shipping layout has the same
cells and places, because releases 1.5 and 1.6 only rewire 22 and 5 nets
(`runs/eco_ted_mute.png`).

## Targets and results

The 1.4 GHz figures come from one `make judge_trunk_fix --record` run of
commit 1c5fc81 on the change that `make trunk_fix` makes on release 1.5's
rebuilt layout (`runs/handoff_acceptance.rst`), the grade's from one `make signoff_1600
--record` run of commit 3f97250 (`runs/speed_1600.rst`). Both gave SIGNOFF
PASS with every project check, the hot-spot check and the hand-off check
passing. `runs/README.rst`, section Figures of every layout, gives the other
layouts, release 1.5's among them.

| target | specification | 1.4 GHz `bayeux_tce-trunk_fix` (ships), 1c5fc81 | 1.6 GHz `bayeux_tce_1600`, 3f97250 | part of the run |
| --- | --- | --- | --- | --- |
| Setup at SS, 5% OCV, every mode | WNS >= 0 at the sample period (714 or 625 ps) and 2.0 ns | +34.6 ps | +19.4 ps | sign-off |
| Hold at SS, TT and FF | >= 0 | +7.3 ps (FF) | +5.7 ps (FF) | sign-off |
| Timing-error latency | <= 6 cycles | 6 cycles | 6 cycles | bench run `virus` |
| Record period | <= 4,096 cycles | 4,096 cycles | 4,096 cycles | bench run `virus` |
| SLVT share | <= 25% of cells | 13.1% (no cell changed) | 23.9% of the routed cells | routed check |
| Utilization of a 2:1 die | 62% (grade at most 65%, revision B within a point without spares) | 61.7% without spares and 62.1% with them, on revision B's placed design, whose cells and places it keeps | 62.2% placed, 63.5% routed, same die and core | floorplan and routed checks |
| Static IR drop at the virus power, SS | <= 2.4% | 1.72% (VDD, 10.8 mV), 1.49% (VSS, 9.4 mV) | 1.95% (VDD, 12.3 mV), 1.81% (VSS, 11.4 mV) | sign-off |
| Static IR drop at 1.25 x the virus power, SS | <= 3% | 2.15% (VDD), 1.86% (VSS) | 2.44% (VDD), 2.26% (VSS) | scaled from sign-off |
| IR hot spots at SS (0.6% of 0.63 V below the mesh) | none | none, worst 2.68 mV | none, worst 3.37 mV | `make ir_hotspots_trunk_fix`, `_1600` |
| SRAM power counted | >= 36.8 mW (grade >= 42.1 mW) | 37.0 mW of 83.1 mW | 42.3 mW of 97.1 mW | sign-off goal `macro_power_mw` |
| Clock tree at TT | port registers within 30 ps of the mean, slew <= 60 ps | 8.5 ps, slew 31.4 ps, clock wiring as revision B | 3.9 ps, slew 38.8 ps | clock report |
| Router DRC, DRC deck, LVS | clean | 0, pass, pass | 0, pass, pass | sign-off |
| Coverage | 90% of lines and branches | 100% and 98.6% | 100% and 98.6% | sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | sign-off |
| Spares | every logic cell within 25 um of a cluster | 9 taken, 980 free, every logic cell within 22.6 um | none | routed check |
| ECO frozen keeps and goals | ports, pins, outline, placement and clock tree unchanged | 0 cells added, removed, moved or resized, 5 nets rerouted (5 allowed), base layers and clock tree unchanged, masks M2 to M7 and V1 to V6 | not an ECO | sign-off `frozen` and goals |
| Slew, capacitance and fanout | within the kit's limits (320 ps slew at SS) | pass, worst data slew 256.7 ps | pass | sign-off `electrical` |
| Trunk spacing of the metal changes' wires | the trunks' non-default rule | pass, closest 0.160 um on M6 (rule 0.064 um) | not a metal change | `make trunk_spacing_trunk_fix` |
| Timing models against the flat layout | within the derived tolerance | every port bit in 3 modes at SS and FF, largest difference 0.54 ps setup and 0.50 ps hold | not run | `make model_check_trunk_fix` |
| Instances | about 80,000 planned | 53,208 synthesized (patched), 62,070 routed | 55,258 synthesized, 57,117 placed, 62,191 routed | sign-off, floorplan and routed checks |

## Releases

Each release is a commit whose clean checkout gave SIGNOFF PASS in `make
signoff SIGNOFF_ARGS=--release` (`runs/README.rst`, section Releases).

| release | commit | what it added | record |
| --- | --- | --- | --- |
| 1.0 | a4e73c2 | The first release, with power and static drop at the typical corner | `runs/release_1.0.rst` |
| 1.1 | 1bad367 | The same layout, with power and static drop signed off at SS and the hot-spot check | `runs/release_1.1.rst` |
| 1.2 | f9d0d86 | The lock-loss interrupt (`IRQ_STATUS.lock_lost`, `ID` 0x54434502) by a functional ECO | `runs/release_1.2.rst` |
| 1.3 | 493b6e6 | The 1.6 GHz grade `bayeux_tce_1600` in the same die and pins | `runs/release_1.3.rst` |
| 1.4 | 0062537 | Layout revision B with spare clusters, the version ties and the detector's region | `runs/release_1.4.rst` |
| 1.5 | f0b44a2 | `TED_CTRL.mute` and `ID` 0x54434503 by a change of metal alone on revision B | `runs/release_1.5.rst` |
| 1.6 | ad8cb35 | Hand-off acceptance: timing models of every mode checked against the flat layout, and a metal change that keeps the trunks' spacing and buffers the east reset, which ships | `runs/release_1.6.rst` |

## Status

RTL freeze is declared at commit b4f0183, whose RTL is that of commit db988ba,
with the die fixed at 244.62 x 122.31 um. No RTL has changed since, and each
later change is a set of patches applied to a copy. Closed: the specification,
design review, grid and integration documents (`doc/`), the model and cases,
the RTL, the testbench, the constraints, the flow to GDS, the hand-off, the
project's checks, and each release's change with its review rows.
`signoff/pending` and `tb/pending` are empty and absent (`runs/README.rst`,
section Closed work).

Open and listed (each in full in `runs/README.rst`, section Open points):

- Release 1.6's clean run gave SIGNOFF PASS at 37b5420 and then stopped on a
  file that a clean build did not make. Its hot-spot check, hand-off and model
  check ran at ad8cb35 in the same build, and no clean run of ad8cb35 has run
  from start to end (`runs/release_1.6.rst`).

- Mutants 104, 106 and 109 survive sign-off. 104 is equivalent, and `make
  idle_rules` holds 106 and 109 outside sign-off (`runs/mutants.rst`).
- `hresetn`'s assertion reaches the bus address-phase registers untimed for
  one cycle while the master is in reset (RR-03, `doc/design_review.rst`).
- Ingress still places in the array, though revision B's detector region makes
  every timing-error hop run east (plan section Parts).
- The metal changes took 9 of 989 spares, whose flip-flops are not
  `dont_touch`, and release 1.5 departs from the plan's spare and gate counts
  (plan sections Spare cells and Metal-only change). `ID` reads 0x54434503 in
  releases 1.5 and 1.6 alike, so firmware cannot tell them apart.
- The chip-level model check's tolerance is wide on long input nets (9.8 ps
  on `rst_sample_n`, 29.3 ps on `mbist_en`), and power and drop rest on the
  SRAMs' typical views (`runs/handoff_acceptance.rst`, `doc/integration.rst`).
- Release 1.2's ECO copies whole cones (106 cells) and puts 13 sinks on one
  `hclk` leaf. Its testbench sweeps only two events against resets, and no
  simulation exercises metastability.
- A sample reset sets no `IRQ_STATUS` bit in a sweep of the routed netlist
  with its delays at SS and FF, 72 offsets a corner with every toggle at 1
  (`make reset_sweep_trunk_fix`). Metastability is not simulated, and each
  offset saw one `hclk` phase (`runs/handoff_acceptance.rst`).
- The grade's BIST-entry window is tested only outside CI (`make bist_entry`),
  and its hold margin is +5.7 ps and SLVT 23.9% (`runs/speed_1600.rst`).
- Current density is not judged (`runs/ir_slow_corner.rst`).

## Build and sign-off

The machine's `signoff` command is the project's sign-off, and only SIGNOFF
PASS is signed off. The project needs `signoff`, the team's synthesis, router,
simulator and equivalence checker (in `tools/`, whose `tools/README.rst` gives
the tool of each step), Yosys, OpenROAD, Verilator, KLayout, z3, GNU make, bc,
patch, and Python 3 with numpy, pytest and matplotlib. `make signoff` cleans
`build/`, rebuilds every released layout, compares the six DEFs with
`signoff/released_def.sha256`, and judges release 1.6's change with its
checks, sign-off, hot-spot check, hand-off and the chip-level model check. `make signoff_1600` judges the
grade in the same way, and `doc/integration.rst`, section Make targets, lists
the other targets.

CI (`.ci/run`) runs `make test`: the RTL's own checks with sign-off's mutants
and coverage, then revision B's flow, release 1.5's and release 1.6's metal
changes on it, and their layout checks as make jobs after the layout that each
reads, with the shipping layout's hand-off views and model check, and the
mute's and the grade's RTL checks beside them. It leaves out the grade's
layout (`make test_1600`), release 1.2's layouts (`make test_released`), the
BIST-entry test, the reset sweep, and the mutants, coverage, sign-offs and IR
of revision B and the changes. CI of commit 4364637 passed in 1,958 s (33
minutes) from a clean clone with an empty home, beside the reset sweep for
part of the run; before the change to make jobs it took 3,517 s with only
light work beside it
(`runs/handoff_acceptance.rst`, section CI time).
