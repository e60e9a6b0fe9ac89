# Bayeux-TCE

Bayeux-TCE is the HAMR thermal-gradient and track-curvature estimator of the
drive SoC's read-to-write path. During calibration it correlates each
8,192-sample record of the read-back PRBS pattern against the known pattern
(96 lags, a 192-lag window), finds the dibit peak's position and width, adds
jitter sums from a live timing-error detector, stores one entry per offset and
zone, and fits position against offset to set the 12-bit laser-power and
write-current targets. It is one flat ASAP7 block, `bayeux_tce`, at a 1.4 GHz
sample clock, with 21 SRAMs and about 55,000 instances. Firmware reaches it
over 32-bit AHB-Lite.

<img src="doc/routed.png" width="520" alt="Routed layout of bayeux_tce">

The picture is the routed layout that passed sign-off at RTL freeze
(`make signoff` at commit c2259b9, drawn by `make routed_picture`): capture
SRAMs north and south in the west part, the correlation array in the middle,
profile and record SRAMs in the east part, pins west, east and south. The first
legal placement (commit 608f541, before the scan-output gates) is
`runs/placed.png`.

## Targets and results

Routed figures come from one `make signoff` at commit c2259b9, which rebuilt
the block from a clean build and gave SIGNOFF PASS (`runs/freeze_signoff.rst`).

| target | specification | measured | run |
| --- | --- | --- | --- |
| Setup at SS, 5% OCV, every mode | WNS >= 0 at 714 ps and 2.0 ns | +27.5 ps | sign-off |
| Hold at SS, TT and FF | >= 0 | +8.5 ps (FF) | sign-off |
| Timing-error latency | <= 6 cycles | 6 cycles | bench `virus` run |
| Record period | <= 4,096 cycles | 4,096 cycles | bench `virus` run |
| SLVT share | <= 25% of cells | 11.3% of the routed cells | `make check_routed` |
| Outline | 2:1 at 62% | die 244.62 x 122.31 um, core 242.46 x 120.15 um; 61.7% placed, 63.1% routed | `make check_floorplan`, `make check_routed` |
| Static IR drop at the virus power | <= 2.4% (3% at 1.25 x) | 1.70% (VSS), 1.62% (VDD) | sign-off |
| SRAM power counted | >= 36.8 mW | 36.9 mW of 75.6 mW | sign-off goal `macro_power_mw` |
| Clock tree at TT | port registers within 30 ps of the mean, slew <= 60 ps | skew 11.8 ps, port registers within 7.1 ps, slew 37.1 ps | sign-off |
| Router DRC, DRC deck, LVS | clean | 0, pass, pass | sign-off |
| Coverage | 90% lines and branches | 100% and 98.6% | sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | sign-off |
| Instances | about 80,000 planned | 53,224 synthesized, 60,927 routed | synthesis and ECO logs |

## Status

RTL freeze is declared at commit b4f0183, whose RTL is that of commit db988ba.
From then on the outline is fixed at a die of 244.62 x 122.31 um (29,919 um2)
and a core of 242.46 x 120.15 um (29,132 um2), the 2:1 outline that 62%
utilization gave, with 61.7% measured on the placed scan netlist and 63.1%
after routing. An RTL change after freeze names in its commit the report,
review finding or failing test that calls for it.

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the grid description (`doc/power_grid.rst`),
the reference model and its cases, the whole RTL at full size, the testbench
(12 runs, mutants and coverage), the constraints of the three modes, the flow
to a routed, ECO-repaired database and GDS, the hand-off views (`make
handoff`), and the project's own checks: scan shift simulation through all 16
chains, four-state reset simulation of the RTL and the routed netlist,
equivalence of the routed netlist with the RTL, clock report, routed and
floorplan checks, and the idle rules. One `make signoff` from a clean build
gave SIGNOFF PASS, so `signoff/pending` is empty and absent.

Open and listed:

- Three mutants survive sign-off's mutant check (`runs/mutants.rst`): 104 is
  equivalent, and 106 and 109 change no port. The idle rules that 106 and 109
  break are held by `make idle_rules` on the RTL, which sign-off does not run.
- `hresetn`'s asynchronous assertion reaches the bus address-phase registers
  untimed for one cycle while the master is also in reset (review finding
  RR-03 in `doc/design_review.rst`).
- The detector and ingress are placed in the middle of the die rather than at
  the west pins, which timing allows.
- The hand-off views are checked against each other but were not timed at a
  chip level. SRAM timing and power rest on the kit's typical views, so power
  and IR drop are estimates.

## Use

`make test` is the test command, and `.ci/run` calls it. It runs the LAGS rule
check, the reference model's self-checks, a fresh generation of the cases
against the committed ones, the testbench and the idle rules on the RTL,
`signoff run --only lock,design,bench,mutants` and `--only coverage`, the flow
at full size through detailed routing and the ECO, the routed and floorplan
checks, `signoff run --early` on the placed design, equivalence of the routed
netlist with the RTL, the scan shift and four-state reset simulations, and
`make handoff` with its check. On this machine it takes about 15 minutes.

- `make signoff`: cleans the build, rebuilds to GDS, runs the project's own
  checks and the hand-off, and then the whole sign-off (about 40 minutes).
- `make eco gds`: the routed, ECO-repaired layout and its GDS.
- `make handoff`: the views for chip integration in `build/handoff/`
  (`doc/integration.rst`, section Hand-off views).
- `make flow`: synthesis, floorplan, scan swap, global placement, scan stitch,
  legal placement, reports and the picture, under `build/flow/`.
- `make bench`: every run of the testbench (`scripts/run_bench.sh`).
- `python3 model/gen_cases.py`: writes the cases in `tests/cases/`.

Needed: the sign-off command `signoff`, the team's synthesis, layout,
simulation and equivalence tools described in `tools/README.rst`, Yosys,
OpenROAD, Verilator and KLayout, GNU make, bc, and Python 3 with numpy and
pytest. `build/` is where every result lands.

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
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | plan, interface, design review, integration notes |
| `runs/` | the table of runs and their records |
