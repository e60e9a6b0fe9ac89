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

The picture is the routed layout that passed sign-off (flow of commit
f9d209e, `make eco`): capture SRAMs north and south in the west part, the
correlation array in the middle, profile and record SRAMs in the east part,
pins west, east and south. The legal placement is `runs/placed.png`.

## Targets and results

Routed figures come from the whole sign-off of the flow at commit f9d209e
(`runs/first_signoff.rst`), which gave SIGNOFF PASS; placed figures from
commit 608f541 (`runs/first_synthesis.rst`).

| target | specification | measured | run |
| --- | --- | --- | --- |
| Setup at SS, 5% OCV, every mode | WNS >= 0 at 714 ps and 2.0 ns | +33.4 ps | `runs/first_signoff.rst` |
| Hold at SS, TT and FF | >= 0 | +8.7 ps (FF) | `runs/first_signoff.rst` |
| Timing-error latency | <= 6 cycles | 6 cycles | bench `virus` run |
| Record period | <= 4,096 cycles | 4,096 cycles | bench `virus` run |
| SLVT share | <= 25% of cells | 16.0% of the routed cells | `make check_routed` |
| Outline | 2:1 at 62% | 244.62 x 122.31 um; 61.7% placed, 62.9% routed | `runs/first_synthesis.rst`, sign-off |
| Static IR drop at the virus power | <= 2.4% (3% at 1.25 x) | 1.88% (VSS), 1.69% (VDD) | `runs/first_signoff.rst` |
| SRAM power counted | >= 36.8 mW | 36.9 mW of 75.6 mW | sign-off goal `macro_power_mw` |
| Router DRC, DRC deck, LVS | clean | 0, pass, pass | sign-off |
| Coverage | 90% lines and branches | 100% and 98.6% | sign-off |
| Instances | about 80,000 planned | 53,311 synthesized, 60,447 routed | `runs/first_synthesis.rst` |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the grid description (`doc/power_grid.rst`),
the reference model and its cases, the whole RTL at full size, the testbench
(12 runs, mutants and coverage), the constraints of the three modes, and the
flow to a routed database and GDS. One whole `signoff run` on that layout gave
SIGNOFF PASS. `signoff/pending` is therefore empty and absent.

Open: RTL freeze is not declared yet; the hand-off views (LEF, Liberty, SPEF,
SDC) have no make target yet; `make signoff` has not been run as one command
from a clean checkout, since the stages were run in turn; coverage is not yet
in CI. Three mutants survive that change no output (`runs/mutants.rst`). The four-state reset simulation passes on the RTL but fails on the routed netlist, because `scan_out` (16 outputs, the ends of the scan chains) stays unknown in functional mode; this miss is not yet a row of `signoff/pending`, since the routed check reads only sign-off keys there. The
detector and ingress were placed in the middle of the die rather than at the
west pins, which timing allows.

## Use

`make test` is the test command, and `.ci/run` calls it. It runs the LAGS rule
check, the reference model's self-checks, a fresh generation of the cases
against the committed ones, the testbench on the RTL, `signoff run --only
lock,design,bench,mutants`, the flow at full size through detailed routing and
the ECO, the routed and floorplan checks, and `signoff run --early` on the
placed design.

- `make eco gds`: the routed, ECO-repaired layout and its GDS; `make signoff` rebuilds from clean and runs the whole sign-off.
- `make flow`: synthesis, floorplan, scan swap, global placement, scan stitch,
  legal placement, reports and the picture, under `build/flow/`.
- `make bench`: every run of the testbench (`scripts/run_bench.sh`).
- `python3 model/gen_cases.py`: writes the cases in `tests/cases/`.

Needed: the sign-off command `signoff`, the team's synthesis, layout,
simulation and equivalence tools described in `tools/README.rst`, Yosys,
OpenROAD, Verilator and KLayout, GNU make, and Python 3 with numpy and pytest.
`build/` is where every result lands.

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
