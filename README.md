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

<img src="runs/placed.png" width="520" alt="Legal placement of bayeux_tce">

The picture is the legal placement of commit 608f541 (`make flow`): capture
SRAMs north and south in the west part, the correlation array in the middle,
profile and record SRAMs in the east part, pins west, east and south.

## Targets and results

Figures come from the runs named in the last column, at commit 608f541 unless
the row says otherwise. Placed figures use estimated wires and ideal clocks.

| target | specification | measured | run |
| --- | --- | --- | --- |
| Sample clock at SS, 5% OCV | 714 ps, WNS >= 0 | placed WNS +22.1 ps (func, mbist) | `runs/first_synthesis.rst` |
| Fabric clock at SS | 2.0 ns | placed WNS +521 ps | `runs/first_synthesis.rst` |
| Hold at FF | >= 0 | not yet measured (no clock tree) | |
| Timing-error latency | <= 6 cycles | 6 cycles (bench `virus` run) | `make bench` |
| Record period | <= 4,096 cycles | 4,096 cycles (bench `virus` run) | `make bench` |
| SLVT share | <= 25% of cells | 13.9% of placed cells | `make check_floorplan` |
| Outline | 2:1 at 62% | 244.62 x 122.31 um, 61.7% | `runs/first_synthesis.rst` |
| Static IR drop at 1.25 x virus power | <= 3% (2.4% at virus power) | not yet measured | |
| Instances | about 80,000 planned | 53,311 synthesized, 55,028 placed | `runs/first_synthesis.rst` |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the reference model and its cases, the whole
RTL at full size, the testbench, the constraints of the three modes, and the
flow through legal placement with scan chains, whose placed timing meets the
trial targets.

Open: clock trees, routing, GDS and the whole sign-off. The design is not
signed off. Open items stand in `signoff/pending`.

## Use

`make test` is the test command, and `.ci/run` calls it. It runs the LAGS rule
check, the reference model's self-checks, a fresh generation of the cases
against the committed ones, the testbench on the RTL, `signoff run --only
lock,design,bench`, the flow at full size through legal placement, the
floorplan and scan check, and `signoff run --early` on the placed design.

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
