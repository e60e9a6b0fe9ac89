Timing-error mute
=================

Release 1.5 adds ``TED_CTRL.mute`` and ``ID`` 0x54434503 by a change of metal
alone on revision B's routed database (plan, section Timing-error mute).
Every figure below comes from ``make ted_mute`` and the project's checks at
commit 8fdb97e's scripts, unless it names sign-off. The sign-off figures
come from ``make judge_ted_mute THREADS=8 SIGNOFF_ARGS=--record`` at commit
8fdb97e, which wrote them to ``runs/signoff.csv``.

Function
--------

The patches of ``eco/ted_mute/`` apply to a copy of revision B's sources. On
the change's RTL the model's 58 self-tests, all 12 testbench runs and the idle
rules pass, and the four-state reset simulation passes. On revision B's RTL
exactly the five runs that write ``mute`` or read ``ID`` fail (``make
bench_before_ted_mute``):

.. code-block:: text

   bench_before_ted_mute: test=bist: 12 failures, 1300 east-pin lines differ, 1 ID reads and 1 TED_CTRL reads fail
   bench_before_ted_mute: test=regs: 37 failures, 5819 east-pin lines differ, 3 ID reads and 24 TED_CTRL reads fail
   bench_before_ted_mute: test=resets,phase_ps=0,...: 9 failures, 0 east-pin lines differ, 9 ID reads and 0 TED_CTRL reads fail

In the ``regs`` and ``bist`` runs 52 writes changed ``mute``, 42 of them with
their data phases swept over a whole ``hclk`` cycle in 48 ps steps. Where the
7th ``clk_sample`` cycle after the data phase held an error to mute or show,
8 writes changed the 7th cycle, all with the data phase 118 ps or less into
its ``clk_sample`` cycle, and 34 changed the 8th, all at 150 ps or more, as
the interface document's window of 142 ps says (finding SP-R5). In the other
10 the first changed cycle could not be seen. The idle rules compare the east
pins with the last corridor stage and the mute of the cycle before in every
cycle; they saw the 52 commits and no difference.

Cone and spares
---------------

The RTL gates only the D inputs of the east output registers, and the change
follows revision B's netlist, in which synthesis folded the functional reset
(sample reset or BIST) of those registers into one ``NOR2`` in front of each:
D is the NOR of the last corridor stage's QN and the reset. The change moves
the 13 reset pins onto a new net, reset or mute, which one spare ``NAND2``
makes from the run term (the reset's complement, taken at the inverter that
drives the first gate's reset pin) and the mute register's QN. The plan had
counted 13 new gates, one for each bit, on the assumption that this hop
carried no logic.

The register's next state reuses ``cfg_ted_shift``'s terms of the same write:
``hold`` (no write of ``TED_CTRL``, not in reset), its complement ``write``,
and the sample reset alone, so that BIST keeps ``mute`` as it keeps the other
configuration. Next is NOR(AOI22(write, data bit 2, hold, mute), reset). The
read-back puts ``mute`` into bit 2 of a register read of address 0x16: the
read multiplexer's complemented bit 2 becomes AOI22(NOR(not 0x16, mute QN),
register read, its inverse, its inverse).

The script takes the nearest free spare of each kind from revision B's spare
list (``make ted_mute``):

.. code-block:: text

   eco: 13 east-stream gates, reset pins on net1697, net1698
   eco: 989 spares listed in build/rev_b/spare_list.tsv
   eco: spares chosen
     mute         spare_41_sdfhx1_2      SDFHx1_ASAP7_75t_L      6.7 um from (149.1, 59.8)
     mute_value   spare_41_invx1_4       INVx1_ASAP7_75t_L       6.3 um from (149.1, 59.8)
     write_keep   spare_23_aoi22x1_1     AOI22x1_ASAP7_75t_L     5.9 um from (175.3, 59.1)
     write_next   spare_41_nor2x1_4      NOR2x1_ASAP7_75t_L      2.0 um from (148.5, 55.1)
     east_gate    spare_39_nand2x1_4     NAND2x1_ASAP7_75t_L    18.7 um from (227.8, 70.0)
     read_select  spare_23_nor2x1_4      NOR2x1_ASAP7_75t_L     11.5 um from (180.0, 44.0)
     read_base    spare_23_invx1_4       INVx1_ASAP7_75t_L       5.8 um from (182.9, 54.0)
     read_value   spare_23_aoi22x1_2     AOI22x1_ASAP7_75t_L     6.3 um from (182.9, 54.0)
   eco: version bit 0 (u_regs.u_version.version\[0\]) moved from ...u_bit.u_low to ...u_bit.u_high
   eco: 309649 cells, every master and place as before
   eco: 1 rewired nets of one pin, not routed: _013393_
   eco: 22 nets to route

``spare_41_sdfhx1_2`` hangs on an ungated ``clk_sample`` leaf and stays in its
chain, so no sink and no chain link changes. The east gate stands 18.7 um from
the middle of the 13 output registers, which span the east edge. Of the 989
spares, 981 remain free and go to the hand-off's spare list. ``_013393_`` is
the tie-high's idle output, which moves to the tie-low of bit 0.

Nets and wires
--------------

Every net whose pins changed is routed again, with every other net held as
special wiring, the 539 clock nets first (``flow/stages/eco_route_held.tcl``):

.. code-block:: text

   held clock nets: 539
   held other nets: 65586
   held shapes: 1150642
   regular nets left: 22
   routed nets: 22
   violations after detailed route: 0
   seconds: read 2.7, hold 3.5, global route 1.6, detailed route 11.7, total 21.9
   every listed net joins its pins, held wiring and cells unchanged

Wire lengths from the changed layout (``make eco_picture_ted_mute``, in um):

.. list-table::
   :header-rows: 1

   * - net
     - role
     - wire
   * - ``spare_41_sdfhx1_2_QN``
     - mute register's QN: chain link, east gate, read select, inverter
     - 109.7
   * - ``net1696``
     - run term, now also into the east gate
     - 87.9
   * - ``ted_mute_east``
     - reset or mute, to 13 east gates
     - 51.0
   * - ``net1698``, ``net1697``
     - reset nets that lost the east gates
     - 42.1, 3.3
   * - ``_046336_``
     - sample reset, into the write logic
     - 35.1
   * - ``ted_mute_value``, ``ted_mute_keep``
     - ``mute`` and the held next state
     - 32.5, 32.2
   * - ``_016841_``, ``_021570_``, ``_045958_``, ``_052448_``, ``_052449_``, ``_057818_``
     - register read, data bit 2, not 0x16, hold, write, read mux bit
     - 20.9, 10.2, 7.7, 7.5, 7.5, 4.9
   * - ``u_regs.u_version.version[0]``
     - version bit 0, now from the tie-high
     - 11.6
   * - ``ted_mute_read``, ``ted_mute_select``, ``ted_mute_base``, ``ted_mute_next``
     - read-back and next state
     - 9.1, 2.0, 1.2, 1.0
   * - ``spare_23_tie``, ``spare_39_tie``, ``spare_41_tie``
     - the clusters' ties, which lost the taken inputs
     - 6.2, 6.9, 6.5

In all 497 um: 18 on M2, 11 on M3, 120 on M4, 94 on M5, 172 on M6 and 83 on
M7. The long nets run along M6 and M7 between the bus interface and the east
registers.

.. image:: eco_ted_mute.png
   :width: 100%

The picture is drawn by ``make eco_picture_ted_mute``
(``scripts/eco_wiring_picture.py``) from the changed layout's DEF: the wires
of the 22 nets by layer, the SRAMs in grey and the 8 taken spares as black
squares. The register and the write logic stand west of the bus interface,
the read gates by the read multiplexer, and the east gate among the output
registers.

Layout checks
-------------

.. code-block:: text

   compare_wiring: 539 clock nets, 0 differ
   compare_wiring: 23 of 66315 nets differ, 7 of them only after
   compare_wiring: the other entries are the same byte for byte, and in the same order
   compare_wiring: the files differ in listed nets alone: 23 of 23 differ, 0 as they were
   gds_layers_changed: 12 of 42 layers changed: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

The clock comparison was seen failing once (``make
clock_wiring_bad_ted_mute``): the same held routing rerouted one clock leaf,
``clknet_leaf_0_clk_sample``, and the comparison named it::

   compare_wiring: clock net clknet_leaf_0_clk_sample differs in routing
   compare_wiring: 539 clock nets, 1 differ
 The mask comparison was seen failing
on a copy of the change's GDS with one ``NAND2`` moved by one site (``make
masks_bad_ted_mute``), which changed the base layers too. M1 is unchanged:
the change's wires lie on M2 to M7 alone (table above). The masks to cut again
are M2 to M7 and V1 to V6, twelve in all, which the hand-off lists.

The routed check passed with the spare report: every planned spare present,
8 taken by the change with an input off their tie, the rest on their ties,
the 8 version pairs fixed side by side, SLVT 13.1%. The floorplan check
passed with utilization measured on revision B's placed scan netlist, whose
cells the change keeps (61.7% without spares, 62.1% with them); on the routed
layout the same measure reads 63.0% and 63.4%, since the clock tree and
repairs add cells after placement. The clock report gives the same sinks as
revision B's and arrivals within 0.4 ps of its own (port registers within
8.1 ps of the mean at TT against 8.5), since only the coupling of the rerouted
nets beside the clock wires changed.

Equivalence of the routed netlist with the change's RTL passed in 30 s once
the check was told that ``spare_41_sdfhx1_2`` implements
``cfg_ted_mute``. Without that name it ended undecided: the proof found no
partner for either register. Scan shift through all 16 chains passed at
revision B's chain lengths, and the four-state reset simulation of the routed
netlist passed.

Timing
------

The router's timing of the changed layout equals revision B's at every
corner and mode: setup +34.6 ps at SS, hold +7.3 ps at FF (routed check,
extracted). Worst paths through the taken spares (``make
eco_paths_ted_mute``):

.. code-block:: text

   eco_paths: setup SS     74.3 ps  u_regs.cmd_word[1]$_DFFE_PP_/QN -> u_regs.sample_value[2]$_DFFE_PP_/D
   eco_paths: setup SS    153.5 ps  u_mbist.hold$_SDFFE_PP0P_/QN -> ted_error[8]$_DFF_P_/D
   eco_paths: setup SS    155.3 ps  u_mbist.hold$_SDFFE_PP0P_/QN -> ted_error[9]$_DFF_P_/D
   eco_paths: hold  FF     39.0 ps  u_rst_sync_sample.stage2$_DFF_P_/QN -> spare_41_sdfhx1_2/D
   eco_paths: hold  FF     60.2 ps  spare_41_sdfhx1_2/QN -> u_array.g_group[6].g_cell[4].u_cell.shadow_out[7]$_DFF_P_/SI
   eco_paths: hold  FF     60.9 ps  u_regs.cmd_word[6]$_DFFE_PP_/QN -> u_regs.sample_value[2]$_DFFE_PP_/D

The read-back path, through the register-read select and the new AOI22 into
``sample_value[2]``, is the tightest at +74.3 ps. The east stream's worst
path runs from the BIST hold register through the run term and the new NAND2
(+153.5 ps). Against revision B's worst of +34.6 ps elsewhere, no path
through the change needed a spare buffer.

Sign-off
--------

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        11 of 11 items passed
   figures: ... synth_cells=53208 ... power_mw=83.126 period_ns=0.714 setup_slack_ns=0.03458 hold_slack_ns=0.007259 ...
   SIGNOFF PASS bayeux_tce-ted_mute: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen table kept base layers, ports, pins, pin order, outline and clock
tree (0 changes each), and the goals read 0 cells added, removed, moved and
resized and 22 nets rerouted, the change's own list. Against revision B's
sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - revision B
     - with the mute
   * - setup at SS, hold at FF
     - +34.6 ps, +7.3 ps
     - +34.6 ps, +7.3 ps
   * - virus power at SS, SRAMs
     - 83.12 mW, 37.0 mW
     - 83.13 mW, 37.0 mW
   * - static drop VDD, VSS
     - 1.72%, 1.49%
     - 1.72% (10.8 mV), 1.49% (9.37 mV)
   * - port registers from the mean, TT; clock slew, TT
     - 8.5 ps; 31.4 ps
     - 8.1 ps; 31.4 ps
   * - worst data slew at SS (limit 320 ps)
     - 205 ps (``rebuffer2071/Y``)
     - 294 ps (``_094268_/B``)
   * - wire length
     - 335,650 um
     - 335,940 um

The worst data slew of the layout is now on the reset pins of the east gates,
which the change's one ``NAND2x1`` drives over 51 um of wire to 13 loads. It
passes with 26 ps to spare. A spare ``BUFx2`` behind the NAND would bring it
back down; it was not added, since nothing fails and every further net is
another change to route.

SLVT stays at 13.1% of the cells, since no cell changed. The hot-spot check
and the hand-off ran after sign-off::

   ir_hotspots: VDD worst below the mesh 2.29 mV, median square 0.92 mV, limit 3.78 mV
   ir_hotspots: VSS worst below the mesh 2.68 mV, median square 0.91 mV, limit 3.78 mV
   ir_hotspots: PASS, no hot spot
   check_handoff: 70 passed, 0 failed

The hand-off in ``build/handoff_ted_mute/`` holds the list of the 981 free
spares and the table of masks to cut again beside revision B's views.

``make eco_route_selftest`` runs the held routing on revision B's own DEF,
after this record's runs, on commit 7831adb's scripts: 20 nets picked from
0.2 to 140 um rerouted alone in 19 s with no violation, no other net or line
of the file changed and all 539 clock nets equal; then one clock leaf
(``clknet_leaf_14_clk_sample``) rerouted, which the clock comparison named
and, with that net excepted, passed on the other 538; and the splice and the
stage refused a net that is not in the layout (``12 passed, 0 failed``).

Weaknesses
----------

The held wires are special wiring in the router's session, so the router
keeps the layer rules' spacing to them, not the wider spacing of the
non-default rule on the 25 clock trunk nets. Sign-off's routing check also
reads those nets at the LEF's spacing (its note says so), so no check has
judged a new wire against a trunk's own rule. The worst data slew now lies
on the east gates' reset pins, as above.

Not run
-------

No simulation exercises a write of ``mute`` against a synchronizer's
metastability. The change was not timed at a chip level.
