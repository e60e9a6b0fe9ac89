# Bayeux-TCE

Bayeux-TCE is the HAMR thermal-gradient and track-curvature estimator of the
drive SoC's read-to-write path. During calibration it correlates each
8,192-sample record of the read-back PRBS pattern against the known pattern
(96 lags, a 192-lag window), finds the dibit peak's position and width, adds
jitter sums from a live timing-error detector, stores one entry per offset and
zone, and fits position against offset to set the 12-bit laser-power and
write-current targets. It is one flat ASAP7 block, `bayeux_tce`, with
`clk_sample` at 1.4 GHz and `hclk` at 500 MHz, 21 SRAMs and about 63,000
instances, and firmware reaches it over 32-bit AHB-Lite. Both layouts that
ship are release 1.9's, built from one source. The 1.4 GHz layout,
`bayeux_tce-rev_c`, is layout revision C in revision B's die, pins and
floorplan, with biased lag accumulation and a clock-gated upper accumulator
part, which lower the logic power on its own virus at SS from revision B's
46.15 mW to 39.78 mW. The 1.6 GHz grade, `bayeux_tce_1600-rev_c`, is built
at 625 ps in the same pins and die and draws 47.80 mW of logic on its own
virus against release 1.3's grade's 54.83 mW. Release 1.9 mends four faults
of the bus handshake at BIST entry and of the record store's scan rules that
both carried, so that they meet the interface document, and `ID` still reads
0x54434504.

<img src="doc/layout.png" width="600" alt="Routed layout of revision C: SRAMs, array, channels, spare clusters and pins">

The picture shows revision C's routed layout of release 1.9, `bayeux_tce-rev_c`, with
capture SRAMs A0 to A7 and B0 to B7 in the west, the correlation array in the
middle and the profile and record SRAMs in the east.

## Targets and results

Both columns come from `make judge_rev_c --record` and `make
judge_1600_rev_c --record`, run in the working tree at commits ab016d5 and
3875625 on the layouts of release 1.9's source (the RTL of ce202b6, the
DEFs that release 2b90569 matched), and recorded in `runs/signoff.csv` at
commit debea88 (`runs/bus_answers.rst`). Both gave SIGNOFF PASS with
every project check, the hot-spot check, the hand-off check and the model
check passing, the grade's hand-off after a rounding fix of the project's own
check (commit cb34dd4). The reset sweeps ran on the same layouts.
`runs/README.rst`, section Figures of every layout, gives the older layouts,
release 1.3's grade and releases 1.6 to 1.8 among them.

| target | specification | 1.4 GHz `bayeux_tce-rev_c` (ships), debea88 | 1.6 GHz `bayeux_tce_1600-rev_c` (ships), debea88 | part of the run |
| --- | --- | --- | --- | --- |
| Setup at SS, 5% OCV, every mode | WNS >= 0 at the sample period (714 or 625 ps) and 2.0 ns | +22.8 ps | +16.9 ps | sign-off |
| Hold at SS, TT and FF | >= 0 | +7.9 ps (FF) | +9.4 ps (FF) | sign-off |
| Timing-error latency | <= 6 cycles | 6 cycles | 6 cycles | bench run `virus` |
| Record period | <= 4,096 cycles | 4,096 cycles | 4,096 cycles | bench run `virus` |
| SLVT share | <= 25% of cells | 11.4% of the routed cells | 23.1% of the routed cells | routed check |
| Utilization of a 2:1 die | 62% (grade at most 65%, revisions B and C within a point without spares) | 61.1% placed without spares, 61.5% with them, 62.7% routed without spares | 61.4% placed without spares, 61.9% with them, 62.8% routed without spares | floorplan and routed checks |
| Logic power on the own virus, SS (`power_mw` less `macro_power_mw`) | <= 42.0 mW (revision C), <= 48.5 mW (grade on revision C) | 39.78 mW on `alternate411`, against 46.15 mW of revision B on `flip` | 47.80 mW on `alternate411`, against 54.83 mW of release 1.3's grade on `flip` | sign-off goal `logic_power_mw` |
| Static IR drop at the virus power, SS | <= 2.4% | 1.64% (VDD, 10.3 mV), 1.50% (VSS, 9.4 mV) | 1.83% (VDD, 11.5 mV), 1.73% (VSS, 10.9 mV) | sign-off |
| Static IR drop at 1.25 x the virus power, SS | <= 3% | 2.04% (VDD), 1.87% (VSS) | 2.29% (VDD), 2.17% (VSS) | scaled from sign-off |
| IR hot spots at SS (0.6% of 0.63 V below the mesh) | none | none, worst 2.87 mV | none, worst 2.93 mV | `make ir_hotspots_rev_c`, `_1600_rev_c` |
| SRAM power counted | >= 36.8 mW (grade >= 42.1 mW) | 37.0 mW of 76.7 mW | 42.3 mW of 90.1 mW | sign-off goal `macro_power_mw` |
| Clock tree at TT | port registers within 30 ps of the mean, slew <= 60 ps | 5.6 ps, slew 36.1 ps | 5.3 ps, slew 34.6 ps | sign-off `clocks` |
| Upper accumulator gate enables after the clock tree, SS | >= 0 | +48.0 ps | +35.1 ps | `make gate_paths_rev_c`, `_1600_rev_c` |
| Router DRC, DRC deck, LVS | clean | 0, pass, pass | 0, pass, pass | sign-off |
| Coverage | 90% of lines and branches | 99.8% and 98.5% | 99.8% and 98.5% | sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | sign-off |
| Spares | every logic cell within 25 um of a cluster | 43 clusters, 989 free, every logic cell within 22.4 um | 45 clusters, every logic cell within 21.5 um | routed check |
| Slew, capacitance and fanout | within the kit's limits (320 ps slew at SS) | pass, worst data slew 195.1 ps | pass, worst data slew 201.0 ps | sign-off `electrical` |
| Timing models against the flat layout | within the derived tolerance | every port bit in 3 modes at SS and FF, closest `hsize[0]` at 59% of its tolerance | every port bit in 3 modes at SS and FF, closest `hsize[0]` at 64% of its tolerance | `make model_check_rev_c`, `_1600_rev_c` |
| Instances | about 80,000 planned | 53,647 synthesized, 62,635 routed | 54,378 synthesized, 62,697 routed | sign-off, routed check |

## Releases

Each release is a commit whose clean checkout gave SIGNOFF PASS in `make
signoff SIGNOFF_ARGS=--release`, in release 1.8 also in `make signoff_1600
SIGNOFF_ARGS=--release` (`runs/README.rst`, section Releases).

| release | commit | what it added | record |
| --- | --- | --- | --- |
| 1.0 | a4e73c2 | The first release, with power and static drop at the typical corner | `runs/release_1.0.rst` |
| 1.1 | 1bad367 | The same layout, with power and static drop signed off at SS and the hot-spot check | `runs/release_1.1.rst` |
| 1.2 | f9d0d86 | The lock-loss interrupt (`IRQ_STATUS.lock_lost`, `ID` 0x54434502) by a functional ECO | `runs/release_1.2.rst` |
| 1.3 | 493b6e6 | The 1.6 GHz grade `bayeux_tce_1600` in the same die and pins | `runs/release_1.3.rst` |
| 1.4 | 0062537 | Layout revision B with spare clusters, the version ties and the detector's region | `runs/release_1.4.rst` |
| 1.5 | f0b44a2 | `TED_CTRL.mute` and `ID` 0x54434503 by a change of metal alone on revision B | `runs/release_1.5.rst` |
| 1.6 | ad8cb35 | Hand-off acceptance: timing models of every mode checked against the flat layout, and a metal change that keeps the trunks' spacing and buffers the east reset | `runs/release_1.6.rst` |
| 1.7 | 72c5d06 | Layout revision C with release 1.6's function in whole files, `ID` 0x54434504, biased accumulation and a gated upper accumulator part, which shipped until release 1.9 | `runs/release_1.7.rst` |
| 1.8 | dde454f | The 1.6 GHz grade built again from revision C's source, with its function, spares and lower power, which shipped as the 1.6 GHz grade until release 1.9; revision C's timing models written again | `runs/release_1.8.rst` |
| 1.9 | 2b90569 | Four faults of the bus answers at BIST entry and of the scan rules mended in both grades' RTL, with a directed test each; both shipping layouts built again; `make signoff` judges the two shipping layouts only | `runs/release_1.9.rst` |

## Status

RTL freeze is declared at commit b4f0183, whose RTL is that of commit db988ba,
with the die fixed at 244.62 x 122.31 um. Releases 1.2 to 1.6 changed it only
by patches applied to copies. Revision C (release 1.7) writes release 1.6's
function into whole units in `rev_c/rtl/`, which at release 1.7 were proved
equal to the patched RTL (`make fold_equivalence_rev_c`, which holds up to
commit dde454f), and changes the lag cell for power. The 1.6 GHz grade is
built from revision C's source with one patch of its own, which restates the
mute's window at 625 ps (`runs/1600_rev_c.rst`). Release 1.9 mends four
faults in revision C's units: a BIST run of one or two cycles could hang
the bus, a write answered ERROR at BIST entry could have been applied,
`CTRL` = 0x3 fitted the entries that its own `scan_start` cleared, and a
record opened 256 scan starts earlier could write a valid entry
(`runs/bus_answers.rst`). Each has a directed test that fails on release
1.6's RTL and passes at both clocks, in CI (`make bist_access`, `make
scan_rules` and their bad cases). Closed: the specification, design review,
grid and integration documents (`doc/`), the model and cases, the RTL, the
testbench, the constraints, the flow to GDS, the hand-off, the project's
checks, and each release's change with its review rows (`runs/README.rst`,
section Closed work).

Open and listed (each in full in `runs/README.rst`, section Open points):

- Release 1.9 is commit 2b90569, whose clean run of `make signoff` went from
  start to end in 76 minutes: both DEFs equal, every project check, SIGNOFF
  PASS for revision C and the grade with `--release`, no hot spot, and both
  hand-offs and model checks (`runs/release_1.9.rst`). Nothing is open in
  `signoff/pending`.
- The directed tests run the RTL, so the synchronizers' edge of doubt is
  covered by sweeping phases only. No test places a `scan_start` on the two
  edges around a record's opening, a command that runs on through a sample
  reset is not caught since it gives no wrong answer at the ports, and
  sign-off's coverage leaves open the peak unit's line that closes its tag,
  which the directed `stage` case covers.
- `ID` still reads 0x54434504, so firmware cannot tell release 1.9 from 1.7
  and 1.8 by it (design review, BA-R6).
- The hand-off step shifts the timing-model writer's clock-to-output tables
  to the block's own delay. The writer's offset is measured, not explained,
  and the model check can no longer see a writer error under 2 ps at each
  table's first point (`runs/model_check_rev_c.rst`).
- Mutants 104, 106 and 110 survive sign-off on revision C and the grade (104,
  106 and 109 in release 1.0's numbering). 104 is equivalent, and `make
  idle_rules` holds the other two outside sign-off on the base
  (`runs/mutants.rst`).
- `hresetn`'s assertion reaches the bus address-phase registers untimed for
  one cycle while the master is in reset (RR-03, `doc/design_review.rst`).
- Ingress still places in the array, though the detector region makes every
  timing-error hop run east (plan section Parts).
- The chip-level model check's tolerance is wide on long input nets, and
  power and drop rest on the SRAMs' typical views (`doc/integration.rst`).
- The reset sweeps of release 1.9's revision C at 714 ps and grade at 625 ps
  set no status bit in 288 runs each (`runs/bus_answers.rst`). Release 1.6's recorded sweep took
  its delays from release 1.5's database and was not run again, and no
  simulation exercises metastability.
- The grade's bench accepts either cycle of the mute's window, so the split
  at 500 ps is seen in its log, not checked. The lag-cell test cannot see a
  gate that ignores the sample reset.
- The grade's BIST-entry window is tested only outside CI (`make bist_entry`).
- Current density and glitch power are not judged (`runs/ir_slow_corner.rst`).

## Build and sign-off

The machine's `signoff` command is the project's sign-off, and only SIGNOFF
PASS is signed off. The project needs `signoff`, the team's synthesis, router,
simulator and equivalence checker (in `tools/`, whose `tools/README.rst` gives
the tool of each step), Yosys, OpenROAD, Verilator, KLayout, z3, GNU make, bc,
patch, and Python 3 with numpy, pytest and matplotlib. `make signoff` cleans
`build/`, rebuilds revision C and the grade on it, compares their two DEFs
with `signoff/released_def.sha256`, and judges each with its checks,
sign-off, hot-spot check, hand-off and the chip-level model check. `make
reset_sweep_rev_c` and `make reset_sweep_1600_rev_c` run the gate-level reset
sweeps on the built layouts. The layouts of releases 1.0 to 1.6 keep their own
targets (`make signoff_1600` judges release 1.3's grade), and so do the
ECO and metal-change scripts of releases 1.2, 1.5 and 1.6 (`make lock_irq`,
`make ted_mute`, `make trunk_fix`) and revision C's fold proof (`make
fold_equivalence_rev_c`). They stand outside the build and CI, and run at
commit dde454f, whose `make signoff` last rebuilt them. `doc/integration.rst`,
section Make targets, lists the other targets.

CI (`.ci/run`) runs `make test`: the RTL checks of the base with sign-off's
mutants and coverage on the RTL, revision C's copy with its lag-cell test,
the grade's RTL checks at 625 ps, the directed tests of the bus answers and
scan rules at both clocks with their bad cases, then revision C's flow and its
layout checks as make jobs after the layout that each reads, with its hand-off
views and model check. It leaves out the grade's layout (`make
test_1600_rev_c`), the older releases' layouts and copies (`make test_rev_b`,
`make test_1600`, `make test_released`), the BIST-entry test, the reset
sweeps, the virus candidates, and the mutants, sign-off and IR of revision C
and the grade. CI of commit 2b90569 passed in 1,228 s (20 minutes) from a
clean clone with an empty home, beside the release run
(`runs/release_1.9.rst`).
