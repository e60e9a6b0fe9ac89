Sign-off at RTL freeze
======================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at commit c2259b9 cleaned the
build, ran the flow from synthesis to the ECO and the GDS, the routed,
floorplan and clock checks, the netlist checks, the idle rules and the
hand-off, and then one whole ``signoff run signoff/bayeux_tce.toml``. It gave
SIGNOFF PASS: 28 checks passed in ``func``, ``shift`` and ``mbist`` at SS, TT
and FF, and frozen, antenna, rebuilt, levels, faults and record had nothing to
judge. The whole command took 36 minutes, of which sign-off took about 10.
The figures were recorded in ``runs/signoff.csv``.

Cause and fix
-------------

The first sign-off (``first_signoff.rst``) passed, but the project's
four-state reset simulation of the routed netlist failed: all 16 ``scan_out``
ports stayed unknown in functional mode, because each chain ends on a
datapath flop that no reset sets. The scan stitch stage now drives each scan
output through an AND gate with ``scan_en``, so the outputs are low outside
shift, as the RTL's tie has them. The same change split the chains 15 and 1
instead of 12 and 4, since the fabric domain holds only 113 flops. The floorplan
check traces every chain through its gate.

.. list-table::
   :header-rows: 1

   * - figure
     - first sign-off (f9d209e)
     - at freeze (c2259b9)
   * - reset simulation of the routed netlist
     - fail, ``scan_out`` unknown
     - pass, 5,721 sample and 2,038 fabric cycle checks
   * - longest chain
     - 929
     - 743
   * - worst setup slack
     - +33.4 ps
     - +27.5 ps (SS)
   * - worst hold slack
     - +8.7 ps
     - +8.5 ps (FF, ``shift``)
   * - clock skew, port-register skew, clock-pin slew at TT
     - 12.4 ps, 7.1 ps, 38 ps
     - 11.8 ps, 7.1 ps, 37.1 ps
   * - clock latency at SS
     - 278 ps
     - 301 ps
   * - utilization placed, routed
     - 61.7%, 62.9%
     - 61.7%, 63.1%
   * - virus power, of it SRAMs
     - 75.6 mW, 36.9 mW
     - 75.6 mW, 36.9 mW
   * - worst static drop
     - 1.88% (VSS)
     - 1.70% (VSS), 1.62% (VDD)
   * - coverage of lines and branches
     - 100%, 98.6%
     - 100%, 98.6%
   * - mutants caught, all and control
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20

Worst paths
-----------

From sign-off's slack check:

::

    setup/func/SS   0.027478 ns  u_lsq.y_q[26]$_DFFE_PP_/QN to u_lsq.partial[3][34]$_DFFE_PP_/D
    output_setup/func/SS 0.12728 ns  u_lsq.tgt_valid$_DFF_P_/QN to tgt_valid
    hold/func/FF    0.008859 ns  u_lsq.fit_curve[3]$_DFFE_PP_/QN to u_records.valid[331]$_DFFE_PP_/SI
    hold/shift/FF   0.008485 ns  mbist_en to u_mbist.u_sync_mbist_en.meta$_DFF_P_/D
    removal/func/SS 0.042785 ns  hresetn to u_rst_sync_fabric.sync_q$_DFF_PN0_/RESETN

The setup path ends in the partial products of the least-squares unit's
multiplier. The worst hold paths are a scan input fed by the previous flop of
its chain and the BIST request into its synchronizer.

Static IR drop per region at the virus power, from
``scripts/ir_regions.py build/signoff/bayeux_tce/ir``:

.. list-table::
   :header-rows: 1

   * - rail
     - west (mV)
     - array (mV)
     - east (mV)
     - worst node
   * - VDD
     - 11.35
     - 10.89
     - 6.87
     - a repair buffer west of the array (106.2, 54.3)
   * - VSS
     - 11.92
     - 9.29
     - 7.73
     - a filler at the top of a capture-row channel (101.3, 120.4)

Report excerpt
--------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 76 s
    PASS  coverage     3 of 3 items passed, 135 s
    PASS  equiv        6 of 6 items passed, 148 s
    PASS  slack        72 of 72 items passed, 163 s
    PASS  crossings    12 of 12 items passed, 163 s
    PASS  lvs          7 of 7 items passed, 241 s
    PASS  routing      6 of 6 items passed, 380 s
    PASS  clocks       24 of 24 items passed, 420 s
    PASS  gatesim      24 of 24 items passed, 426 s
    PASS  power        4 of 4 items passed, 473 s
    PASS  drc          3 of 3 items passed, 475 s
    PASS  mutants      2 of 2 items passed, 532 s
    PASS  ir           2 of 2 items passed, 561 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS bayeux_tce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks in the same command all passed: ``check_routed``
(65,870 nets routed, 0 router violations, no negative slack in any mode; its
SLVT share check came at the next commit and gave 11.3% on the same layout),
``check_floorplan``, ``clock_report`` (no register on a port path more than
30 ps from its clock's mean), equivalence of the routed ECO netlist with the
RTL under ``scan_en`` low, the scan shift simulation of all 16 chains, the
reset simulation of the RTL and the routed netlist, the idle rules in all
twelve bench runs, and ``check_handoff`` (34 checks).

Not covered: the hand-off views were checked against each other but not timed
at a chip level, and the SRAM timing and power rest on the kit's typical
views, so power and IR drop are estimates. The DRC deck ran on 65 of the
die's 325 windows, as sign-off draws them.
