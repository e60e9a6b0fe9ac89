Bayeux-TCE integration
======================

Bayeux-TCE is delivered as one flat hard block, ``bayeux_tce``, in ASAP7. It
takes equalized ADC samples on its west edge, drives timing errors and
write-path targets on its east edge, and is reached by firmware over an
AHB-Lite slave port on its south edge, where the test pins are too. The die
is 244.62 x 122.31 um, fixed at RTL freeze. The ports and registers are given
in the interface document, and this note covers what you need to place and
connect the block in the chip. It describes release 1.7, whose 1.4 GHz layout
is revision C: release 1.6's function, ``TED_CTRL.mute`` included, built again
from synthesis in revision B's die, pins, bump map and SRAM places, with spare
cells, a version field set in metal and a lower virus power. For the chip,
revision C has the same pins, die and grid as releases 1.4 to 1.6, ``ID``
reads 0x54434504, and the block draws 76.6 mW on its virus at SS against
release 1.6's 83.1 mW. Every cell has moved, so take the whole hand-off again
(section Releases). Figures are those of revision C's sign-off.

Pins
----

Every signal pin is placed by the floorplan script in interface order along
its edge, on M4 at the west and east edges and on M5 at the south edge.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - span (um)
   * - West, south to north
     - ``rst_sample_n``, ``clk_sample``, ``adc_sync``, ``adc_valid``,
       ``adc_data[31]`` to ``adc_data[0]``
     - y = 46.1 to 76.2
   * - East, south to north
     - ``tgt_write_current[11:0]``, ``tgt_laser_power[11:0]``,
       ``tgt_valid``, ``ted_error[11:0]``, ``ted_valid``
     - y = 46.1 to 76.2
   * - South, west to east
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``,
       ``mbist_en``, ``mbist_done``, ``mbist_fail``
     - x = 119.6 to 139.3
   * - South, west to east
     - ``hclk``, ``hresetn``, the AHB inputs and outputs, ``irq``
     - x = 143.3 to 197.5

The LEF abstract of the hand-off gives each pin's exact shape.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - function and BIST
     - scan shift
   * - ``clk_sample``
     - west
     - 714 ps (1.4 GHz)
     - 5 ns
   * - ``hclk``
     - south
     - 2.0 ns (500 MHz)
     - 5 ns

The two clocks are asynchronous in every mode, and the block holds every
crossing between them. Give ``clk_sample`` the clock of the ADC front end and
of the write-path controller, since both its ports are synchronous to it.

The port budgets count from the mean clock arrival at the block's own
registers, which lies one insertion delay after the clock pin. In the
shipping layout, revision C, sign-off gives:

.. list-table::
   :header-rows: 1

   * - clock
     - SS (0.63 V, 100 C)
     - TT
     - FF
   * - ``clk_sample``
     - 292.8 ps
     - 214.7 ps
     - 170.1 ps
   * - ``hclk``
     - 316.3 ps
     - 233.1 ps
     - 183.7 ps

These are means over every sink, the SRAMs included, as revision C's
sign-off gives them, about 20 ps and 37 ps later at SS than release 1.6's
(273.5 ps and 279.5 ps). The register that the hand-off SDC takes as each
budget's reference sees ``clk_sample`` at 291.0 ps at SS and 168.7 ps at FF,
and ``hclk`` at 317.2 ps and 183.9 ps (section Timing models against the flat
layout). The block's registers receive ``clk_sample`` within 10.6 ps of each
other at TT and the port registers within 3.3 ps of the mean (``make
layout_checks_rev_c``). Balance the
chip's tree so that the registers that drive ``adc_*`` and take ``ted_*`` and
``tgt_*`` see the clock at that mean arrival. The Liberty views of the
hand-off hold the port arcs of each corner, counted from the clock pin, so
they include these latencies. For example ``ted_error[0]`` leaves 365.2 ps
after ``clk_sample`` at SS and 209.6 ps at FF at the smallest load, in the
functional models of revision C.

.. list-table::
   :header-rows: 1

   * - ports
     - what the chip must meet, from the block's mean clock arrival
   * - ``adc_*``
     - Data valid by 285 ps after the edge, and held to the edge
   * - ``ted_*``, ``tgt_*``
     - The receiving path may take up to 355 ps, setup included
   * - AHB-Lite and ``irq``
     - 900 ps on inputs and on outputs

Sign-off assumes a ``BUFx4_ASAP7_75t_L`` driving every input and 5 fF on
every output. A longer connection needs a buffer on the chip side.

Resets
------

``rst_sample_n`` and ``hresetn`` are active low and asserted asynchronously.
``rst_sample_n`` may also be released at any time, because the block
synchronizes it. ``hresetn`` must be released synchronously to ``hclk``, as
AHB requires. Both clocks must run during either reset, and each reset must
stay low for at least:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
   * - ``rst_sample_n``
     - 24 ``clk_sample`` cycles and 8 ``hclk`` cycles
   * - ``hresetn``
     - 8 ``hclk`` cycles and 24 ``clk_sample`` cycles

Either reset can be applied alone, and the other domain keeps running. After a
sample reset, firmware must wait for ``STATUS.sample_ready`` before it touches
a sample-side register or the map, because those accesses get an ERROR
response until then.

Bus connection
--------------

The block is a single AHB-Lite slave with a 64 KB window (``haddr[15:0]``).
Connect ``hready`` to the bus's multiplexed HREADY, not to the block's own
``hreadyout``, because the slave takes a transfer only when ``hsel``,
``htrans[1]`` and ``hready`` are all high. ``hreadyout`` goes back to the
matrix's response multiplexer with ``hresp`` and ``hrdata``.

.. list-table::
   :header-rows: 1

   * - access
     - response
   * - IDLE or BUSY
     - OKAY with no wait state
   * - Fabric-side register
     - OKAY after one wait state
   * - Sample-side register or record map
     - OKAY within 32 ``hclk`` cycles, through the crossing
   * - Any access that the interface document lists as an error
     - ERROR after one wait state, in two cycles
   * - Sample-side access that meets a sample reset or BIST while it waits
     - ERROR in two cycles after the wait states that it has had

Every access must be a 32-bit aligned single transfer. Bursts are taken as a
sequence of singles, and ``hprot`` is ignored. A sample-side access holds the
slave for up to 32 ``hclk`` cycles, so a master that polls for events should
read ``IRQ_STATUS`` on the fabric side. ``hreadyout`` is high during a
fabric reset, so the block never stalls the bus while it is held in reset. A
transfer in the first cycle after ``hresetn`` rises is accepted and completed
after five wait states at a fabric-side register, or within the usual 32
``hclk`` cycles at the sample side.

``irq`` is a level output on ``hclk``. Connect it to a level-sensitive input
of the interrupt controller. From release 1.2 it also rises on a loss of the
pattern lock (``IRQ_STATUS.lock_lost``, bit 4), whether or not a record is
open, so calibration firmware no longer needs to poll ``PIPE_STATUS.locked``
while it waits for ``record_done``.

Write-path controller
---------------------

The east ports are registered outputs on ``clk_sample`` with no handshake.

``ted_valid`` is high in every cycle that carries at least one pattern
transition while ingress is locked, and ``ted_error`` then holds the signed
error of that cycle. In every other cycle ``ted_error`` is 0. An error comes
out six cycles after the sample that caused it was driven on ``adc_data``,
and the controller must take it in that cycle.

``tgt_valid`` is a one-cycle pulse after each successful fit.
``tgt_laser_power`` and ``tgt_write_current`` change together in that cycle
and then hold, so the controller can load the pair on the pulse. After a
sample reset and during BIST both targets are 0 and ``tgt_valid`` is low. The
controller should therefore keep its own defaults until the first pulse.

Test
----

``test_mode`` is static. Tie it low in function and BIST, and drive it high
only for scan test, where it bypasses the reset synchronizers from the reset
pins.

There are 16 scan chains, shifted at 200 MHz on both clocks with ``scan_en``
high. Chains 0 to 14 are on ``clk_sample`` and chain 15 on ``hclk``. The
longest chain has 747 flops. From release 1.9 chains 0 to 14 have 746 flops
in revision C and 746 or 747 in the grade, and chain 15 has 126 and 127, the
spare flip-flops included (748 or 749 and 123 in releases 1.4 to 1.8, 742 or
743 and 118 in release 1.2). Each ``scan_out`` is low while ``scan_en`` is
low.
Each chain holds one clock domain only, so no chain needs a lockup latch.
``scan_en`` is also the clock gates' test enable. Every scan flop inverts, so a
chain of odd length returns its data inverted. The order and length of every
chain are those of the hand-off netlist. The flip-flops of the reset
synchronizers are not on any chain.

Memory BIST starts when ``mbist_en`` rises with ``test_mode`` low. The block
synchronizes ``mbist_en`` to ``clk_sample``, so it may change at any time.
``mbist_done`` rises within 3,000 ``clk_sample`` cycles, with ``mbist_fail``
high if an SRAM failed, and both hold until ``mbist_en`` falls. BIST keeps the
configuration, and every record-map entry is invalid after it. A pulse of any
length that the synchronizer takes clears the function as a whole run does.
A sample-side access that meets BIST ends with ERROR and no effect, or with
OKAY if the block had done it before, and never stalls the bus.

Power
-----

The block has one supply, VDD and VSS, at the ASAP7 core voltage (0.7 V
nominal). It is signed off at SS (0.63 V, 100 C) and at FF.

The block is fed from bumps at a 50 um pitch over its whole outline, in a
checkerboard centred on the outline with VDD and VSS alternating. Each bump
lands on M9 through a 16 um pad. The chip's bump map over the block must match
these sites, because the block's own M8 and M9 mesh has its straps under the
pads. Signals use M1 to M7 and the grid takes M8 and M9, so no chip routing
can cross the block.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - y / x (um)
     - 22.31
     - 72.31
     - 122.31
     - 172.31
     - 222.31
   * - 111.155
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 61.155
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 11.155
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

Under its virus workload revision C draws 76.6 mW at SS, the corner of every
target, of which the 21 SRAMs count for 37.0 mW (estimate, from the stated
SRAM power). Its static drop from the bumps at that power is 11.0 mV (1.75% of
0.63 V) on VDD and 10.3 mV (1.64%) on VSS, so 13.8 mV (2.19%) and 12.9 mV
(2.05%) at 1.25 times it, against the specification's 3% (18.9 mV). In a
hierarchy the drops add, so the block leaves 0.81% of the supply (5.1 mV) on
VDD and 0.95% (6.0 mV) on VSS for the bumps, the package and the chip's grid
above the block (run record Layout revision C). The drop is slightly higher
than release 1.6's at less power, because revision C's cells place
differently. Release 1.6's layout drew 83.1 mW and dropped 10.8 mV and 9.4 mV. Release 1.2's layout drew
82.2 mW and dropped 11.0 mV and 9.4 mV (run record Static drop at the slow
corner).

At the typical corner (0.7 V, 25 C) release 1.0's layout draws 90.0 mW and drops
11.3 mV (1.62%) on VDD and 9.8 mV (1.40%) on VSS, as measured by the release
1.0 record run of commit 72dbfed. Use these figures where your chip's own
analysis runs at the typical corner. The Bayeux-TCE power grid document gives
the grid and its maps.

Spare cells
-----------

Revisions B and C hold 43 clusters of spare cells, so that a fault found after
tapeout can be mended by metal masks alone. Each cluster has two ``SDFHx1``
flip-flops, four ``NAND2x1``, four ``NOR2x1``, two ``AOI22x1``, two
``OAI22x1``, two ``XOR2x1``, four ``INVx1``, two ``BUFx2`` and one
``TIELOx1`` that holds every spare input. Every logic cell lies within 25 um
of a cluster. The spare flip-flops are clocked by the trees, one of them on
``hclk`` in the five clusters by the bus interface, and lie on the scan
chains, so the chain lengths above include them. ``bayeux_tce_spares.tsv``
in the hand-off lists every free spare cell with its master, place,
orientation, clock net and tie net. In revision C every one of the 989 spares
is free. On revision B release 1.5 took 8 of them (a
flip-flop of cluster 41, gates of clusters 23, 39 and 41) and moved bit 0 of
``ID`` to its tie-high cell, and release 1.6 took one more, the ``BUFx2``
``spare_39_bufx2_1``, and their lists leave all nine out. Their
``bayeux_tce_masks.tsv`` lists the GDS layers that a metal change altered:
M2 to M7 and V1 to V6. Revision C is an all-layer revision, so every mask is
new.

Bits 7 to 0 of ``ID`` come from eight pairs of a tie-high and a tie-low cell
that abut near the AHB pins. A later version moves a bit's net to the other
cell of its pair in metal. Keep the spares and the version ties when you
flatten or re-time the block: they drive nothing or a constant, and a chip
flow that sweeps such cells would take away what a metal change needs.

Hand-off views
--------------

``make handoff_rev_c`` builds the views of revision C, which ships, into
``build/handoff_rev_c/`` in the way described here, with the list of free
spares and IR maps from its own sign-off run alone, since its grid is
revision B's and needed no hot-spot fix, and then runs the views' bad case
and the chip-level check of the timing models. ``make handoff_trunk_fix``
does the same for release 1.6's layout, with the masks to cut again. ``make
handoff_ted_mute`` and ``make handoff_rev_b`` do the same for release 1.5 and
revision B in ``build/handoff_ted_mute/`` and ``build/handoff_rev_b/``.

``make handoff`` builds the views of the routed block into ``build/handoff/``
and then checks that they agree. It reads the routed database, netlist and GDS
(``build/flow/final.*``), the constraints and two sign-off power and IR runs,
and never reruns the flow, so route the block first with ``make eco``. A view
is rebuilt whenever the content of one of its inputs changes.
``make handoff_views`` builds every view but the IR maps, without a sign-off
run, and says which views it left out.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - Routed database
     - ``bayeux_tce.odb``, ``bayeux_tce.def``
     - The final database of the router and its DEF
   * - GDS
     - ``bayeux_tce.gds``
     - The routed block merged with the cell and SRAM layouts
   * - LEF
     - ``bayeux_tce.lef``
     - Outline, signal pins on M4 and M5 at the edges, VDD and VSS pins on
       the M8 and M9 straps, and every layer obstructed over the outline
   * - Liberty
     - ``bayeux_tce_slow.lib``, ``bayeux_tce_fast.lib`` and the shift and
       BIST models below
     - Timing models of each mode at SS and at FF
   * - Netlist
     - ``bayeux_tce.v``
     - The final netlist with the scan chains, without fill, decap and tap
       cells
   * - SPEF
     - ``bayeux_tce_slow.spef``, ``bayeux_tce_fast.spef``
     - Extracted parasitics of every net, one file for each corner
   * - SDC
     - ``bayeux_tce_func.sdc``, ``bayeux_tce_shift.sdc``,
       ``bayeux_tce_mbist.sdc``
     - The constraints of each mode as plain SDC
   * - Virus activity
     - ``bayeux_tce_virus.saif``, ``bayeux_tce_virus.txt``
     - Switching activity of every net of the final netlist over the virus
       window that sign-off's power check uses (10,862.368 to 12,324.640 ns,
       2,048 cycles), under the scope ``bayeux_tce_tb/dut``, and the window
       and run that made it
   * - IR maps
     - ``bayeux_tce_ir_before_VDD.png`` and the like, with
       ``*.voltage.csv.gz``
     - Static drop of each rail before and after the hot-spot fixes on one
       scale of 0 to 21 mV (above 3% of the supply at SS and TT), at sign-off's
       corner (SS), and sign-off's voltage at every
       instance supply pin that each map is drawn from
   * - Manifest
     - ``MANIFEST.tsv``
     - Each view's sha256, the commit and work-tree state it was built from,
       and the run that made it

Each mode has a timing model at SS and one at FF. Every file holds the cell
``bayeux_tce`` in a library named after the file (``bayeux_tce_shift_slow``
and so on), so you load one mode's model for each corner.

.. list-table::
   :header-rows: 1

   * - file
     - mode
     - corner
     - what it holds
   * - ``bayeux_tce_slow.lib``
     - function
     - SS
     - The arcs of the sample, east and bus ports, of ``scan_in``, and of
       ``mbist_done`` and ``mbist_fail``. ``test_mode``, ``scan_en`` and
       ``mbist_en`` are held low, so they and ``scan_out`` have no arcs
   * - ``bayeux_tce_fast.lib``
     - function
     - FF
     - The same arcs at FF
   * - ``bayeux_tce_shift_slow.lib``
     - scan shift
     - SS
     - Setup and hold of every ``scan_in`` and of ``scan_en`` on both
       clocks, clock-to-output of every ``scan_out`` from its chain's clock
       and an arc from ``scan_en`` to it, and setup and hold of
       ``mbist_en`` and ``rst_sample_n``. ``test_mode`` is held high and
       has no arc
   * - ``bayeux_tce_shift_fast.lib``
     - scan shift
     - FF
     - The same arcs at FF
   * - ``bayeux_tce_mbist_slow.lib``
     - memory BIST
     - SS
     - Clock-to-output of ``mbist_done`` and ``mbist_fail`` from
       ``clk_sample`` and the functional arcs. ``mbist_en`` is held high and
       has no arc
   * - ``bayeux_tce_mbist_fast.lib``
     - memory BIST
     - FF
     - The same arcs at FF

The BIST models equal the functional ones but for the library name, because
the two modes differ only in the value at which they hold ``mbist_en`` and
every BIST path ends inside the block. Only the shift models time
``mbist_en``, into its synchronizer on ``clk_sample``. A Liberty model holds no
clock period, and its ``minimum_period`` is the block's own limit (689.7 ps on
``clk_sample`` and 849.0 ps on ``hclk`` at SS) in every mode. Take the 5 ns
shift clocks from ``bayeux_tce_shift.sdc``. ``hburst``, ``hprot``,
``htrans[0]`` and ``hwdata[31:16]`` have no arc in any model, because the
block times no path from them.

Each timing model is written in a session that loads only its own corner's
libraries and SPEF, because with both corners loaded the fast model would take
the slow clock-to-output and hide hold misses at the top. The models come from
their mode's SDC without its ``set_driving_cell`` lines, so no arc includes
the assumed ``BUFx4_ASAP7_75t_L``, and you time the chip's own driver of each
input. The setup and hold checks of the inputs include the block's derates.
The clock-to-output arcs do not, so derate the cell ``bayeux_tce`` with
``-cell_delay`` as you derate your own cells.

The ASAP7 extraction rules hold a single RC model, so there is no maximum or
minimum RC. Both SPEF files hold the same nominal extraction, made in each
corner's session, and the slow and fast views differ only in their cell
libraries. Sign-off extracts the block the same way.

Each SDC file is written after its mode has been read on the extracted layout
with the clocks propagated. Every port budget counts from a named register
clock pin (``-reference_pin``) near the mean clock arrival, as sign-off times
it, and the files need none of the project's Tcl. The input drivers name no
library, so you can read any file with either corner loaded.

The VDD and VSS pins of the LEF are the M8 and M9 straps alone, because the
chip reaches the supplies through its pads over M9. The grid below M8 stays
under the obstructions.

The check at the end (``scripts/check_handoff.py``) fails ``make handoff``
unless every view is present and not empty, every checksum of the manifest
matches, the DEF and database are the routed block of the other views, the
SAIF covers the window that the testbench printed, the after maps come from a
sign-off run of the current DEF and the before maps from another DEF, and:

- the LEF's signal pins and the pins of each Liberty cell ``bayeux_tce`` equal
  the netlist's ports, with the same directions,
- the VDD and VSS pins of the LEF lie on M8 and M9 only,
- every clock-to-output table of each mode's slow model exceeds the fast
  one's,
- each mode's models come from its SDC without the ``set_driving_cell`` lines,
  no port that the SDC holds has an arc, and each clock's minimum period fits
  the mode's period,
- the shift SDC clocks both clocks at 5 ns, and the shift models have setup
  and hold on every ``scan_in`` and on ``scan_en`` and clock-to-output on every
  ``scan_out``, each from the clock of its chain or delay,
- the BIST models have clock-to-output on ``mbist_done`` and ``mbist_fail``
  from ``clk_sample``,
- each SPEF names the design and its ports and holds ``*D_NET`` entries,
- each SDC creates both clocks, names only ports of the netlist, and holds no
  Tcl of the project and no library name,
- the netlist holds scan flops and no fill, decap or tap cell, and the GDS
  holds a structure ``bayeux_tce``.

The SRAMs have only a typical timing view, derated by 10%. Every port of the
block is registered, each scan output behind one AND gate with ``scan_en``,
so no Liberty arc passes through an SRAM, but the
internal timing that stands behind the views rests on that model and is an
estimate.

Timing models against the flat layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make model_check_rev_c`` times every port bit of the shipping block in a
small chip-level context, in each mode at SS and at FF, once with the block
as its Liberty model and once flat, with the hand-off netlist and its SPEF
read into the instance. It compares the worst setup and hold slack of the
paths through each port and fails when a model slack lies outside its
tolerance of the flat one, or when only one of the two runs has a path. Of
the build it reads only the views in ``build/handoff_rev_c/`` and the SRAM
views in ``build/lib/``, and it writes
``build/model_check_rev_c/model_check.tsv`` with every port's slacks and
``model_check.txt`` with a summary by interface. The fourteen sessions take
under a minute on one thread.

The context holds one instance of ``bayeux_tce`` and a
``DFFHQNx1_ASAP7_75t_L`` at every port bit on the port's clock, a launch
register for each input and a capture register for each output. ``scan_en``
and ``test_mode``, which have budgets on both clocks, are launched on
``clk_sample``, so their paths to ``hclk`` registers cross clocks. Both clocks
enter at top ports with an ideal edge and with the periods, uncertainties and
case analysis of the mode's hand-off SDC, and ``rst_sample_n`` is timed in
scan shift only. Each outside path takes exactly its port budget. The launch
register's clock-to-output is the budget at its latest and 0 at its earliest,
and the capture register's setup and hold checks are the budget and 0. The
outside registers are clocked with an ideal latency at the block's mean clock
arrival, which a first session of each corner measures on the flat block at
the reference registers of the hand-off SDC, midway between the early and the
late arrival:

.. list-table::
   :header-rows: 1

   * - clock
     - reference register
     - SS
     - FF
   * - ``clk_sample``
     - ``u_records.valid[323]$_DFFE_PP_/CLK``
     - 291.0 ps
     - 168.7 ps
   * - ``hclk``
     - ``u_regs.to_fabric_seen[3]$_DFF_P_/CLK``
     - 317.2 ps
     - 183.9 ps

On release 1.6's views the references were ``u_lsq.y_q[5]$_DFFE_PP_/CLK``
at 270.7 ps and 161.2 ps and ``u_regs.irq_status[4]$_DFF_P_/CLK`` at 279.5 ps
and 162.4 ps.

Both runs derate as the block's SDC does, 5% on cells and nets and 10% on the
SRAMs. In the model run this derates the cell ``bayeux_tce`` with
``-cell_delay``, as section Hand-off views asks, and leaves its checks as
written. The outside registers are not derated, and every session fails
unless each outside path arrives or is required exactly at its budget.

The top's wires are ideal, but a SPEF of zero capacitance joins each outside
pin to the block's pin. Without it the router's timer cannot join the block's
port nets to the outside pins and lumps those nets, which drops about 0.5 ps
of wire between the clock pins and the first clock buffers. Each launch
register takes its data from a port of its own, because the router's timer
takes inputs of a gate that carry one signal as switching together. With one
source for all of them, the flat run read up to 7 ps worse setup and 14 ps
worse hold on ``hready``, ``hsel`` and ``htrans[1]``, which meet in one gate.

The tolerance follows from what the model leaves out:

.. list-table::
   :header-rows: 1

   * - item
     - setup
     - hold
     - reason
   * - Common clock path pessimism between the outside and inside registers
     - 0
     - 0
     - Their clock paths part at the top port, where the early and the late
       arrival are equal, so neither run credits any pessimism
   * - Derates on the clock-to-output arcs and on the block's clock tree
     - 0
     - 0
     - The checks hold the block's derates, and the clock-to-output arcs take
       the cell's 5% as every cell and net of the flat block does
   * - Offset of the clock-to-output tables
     - 0
     - 0
     - The router's model writer puts each table a constant off the block's
       own delay over every load and clock slew, on revision C at SS up to
       0.94 ps above the late delay and 0.21 ps below the early one. The
       hand-off step shifts each table to the delay that its session times at
       the table's first point, and the flat run agrees with that session
   * - Clock port driver and slew
     - 0
     - 0
     - The ideal edge is the tables' first point and the edge that the
       models were written with
   * - Output load
     - 0.66 ps
     - 0.60 ps
     - The clock-to-output tables hold the pin's own capacitance and 1.44 fF,
       and the port drivers' tables (``HB1xp67``, ``HB2xp67``, ``BUFx2``,
       ``BUFx3``) bend at 0.72 fF between them. At input slews up to 160 ps
       (the drivers see 120 ps at most) the kit's curve lies at most 0.63 ps
       from the model's line at SS and 0.31 ps at FF, at the late and the
       early derate
   * - Interpolation of the input checks
     - 0.33 ps
     - 0.33 ps
     - Linear between the tables' slew points below 40 ps, bounded by the
       tables' second differences
   * - Input load
     - 4.1 ps per fF
     - 4.1 ps per fF
     - The model holds each input's port net as its pin capacitance, so the
       outside driver's slew may move by its slope (12.45 ps/fF for
       ``DFFHQNx1`` at SS) times the net's wire capacitance from the SPEF,
       which the checks read at 0.33 ps/ps at most
   * - Rounding of the tables to 0.01 ps
     - 0.01 ps
     - 0.01 ps
     -

Rounded up, the tolerance is 0.7 ps for setup and 0.65 ps for hold on every
output, and 0.35 ps plus 4.1 ps per fF of the port net's wire on every input.
That gives 0.4 to 1.5 ps on most inputs, 4.0 ps on ``hsel``, 9.8 ps on
``rst_sample_n`` and 29.3 ps on ``mbist_en``, whose nets run furthest inside
the block. On the views of releases 1.5 and 1.6 every port is within its
tolerance, and
the same ports are untimed in both runs, 44 in function and BIST and 25 in
scan shift, those held by case analysis among them:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - largest setup difference
     - largest hold difference
     - closest to its tolerance
   * - func, mbist
     - SS
     - -0.54 ps, ``hsize[0]`` (0.88 ps)
     - -0.50 ps, ``hrdata[19]`` (0.65 ps)
     - ``hrdata[19]`` hold, 77%
   * - func, mbist
     - FF
     - -0.30 ps, ``hsize[0]`` (0.88 ps)
     - -0.17 ps, ``tgt_laser_power[2]`` (0.65 ps)
     - ``hsize[0]`` setup, 34%
   * - shift
     - SS
     - -0.54 ps, ``hsize[0]`` (0.88 ps)
     - -0.50 ps, ``hrdata[19]`` (0.65 ps)
     - ``hrdata[19]`` hold, 77%
   * - shift
     - FF
     - -0.30 ps, ``hsize[0]`` (0.88 ps)
     - -0.17 ps, ``tgt_laser_power[2]`` (0.65 ps)
     - ``hsize[0]`` setup, 34%

Revision C's views of release 1.7 were written before the hand-off step
shifted the tables. On them every port lay within its tolerance at FF, and at
SS every port but two: ``tgt_laser_power[4]`` and ``tgt_laser_power[5]`` read
0.84 and 0.85 ps less setup slack in the model than flat, in each mode,
against 0.70 ps. Their late falling tables lay 0.80 and 0.81 ps above the
block's own delay, which the 5% derate makes 0.84 and 0.85 ps, and the
context's load lies next to a point of those tables, so interpolation took
none of it back. The other outputs read 0.43 ps on most ports, where about
0.36 ps of interpolation between two load points takes part of the offset
back. Release 1.8 writes revision C's models again with the shifted tables,
from the same layout, and every port of every mode lies within its tolerance
(run record Timing models of revision C). If you took revision C's models
from release 1.7, take them again, since the two ports then lose up to
0.85 ps that the layout does not.

A difference is the model's slack less the flat one, so a negative setup
difference is a pessimistic model. ``make model_check_bad`` raises
the clock-to-output tables of ``ted_error[5]`` by 30 ps in a copy of the slow
functional model and passes only when the comparison fails at that port alone,
where it reads -31.5 ps for setup and +28.2 ps for hold.

Rebuilding and checking the block
---------------------------------

The block rebuilds from its repository with the installed tools (the README
names them). ``make signoff`` cleans the build, rebuilds release 1.2's base
and ECO, the 1.6 GHz grade and revision B to GDS, makes release 1.5's metal
change on revision B, checks that all five DEFs equal the released ones, runs
the change's own checks (routed and floorplan checks with the spare report,
clock report, clock-wiring and mask comparisons, equivalence, scan shift,
four-state reset simulation and idle rules) and its whole sign-off, and then
builds and checks its hand-off. ``make test`` is the shorter set that
CI runs. ``make eco BUILD=build/flow_before IR_FIXES=0`` rebuilds the layout
from before the hot-spot fixes, which the before maps come from.

1.6 GHz grade
-------------

Release 1.3 adds a second speed grade, ``bayeux_tce_1600``, which runs
``clk_sample`` at 625 ps (1.6 GHz). It is a layout of its own with release
1.2's function, and you place and connect it as you do the 1.4 GHz grade. The
pins, the LEF outline (244.62 x 122.31 um), the bump map, the registers, ``ID``
(0x54434502) and the firmware are those of release 1.2, so the sections above
hold for either grade except where this section says otherwise. The minimum
reset lengths of section Resets count cycles of both clocks. The grade's
testbench checks them again at 625 ps, together with the windows of events at
a reset or BIST entry, and the interface document's section Resets gives any
rule that differs for the grade.

.. list-table::
   :header-rows: 1

   * - item
     - 1.4 GHz grade
     - 1.6 GHz grade
   * - ``clk_sample`` in function and BIST
     - 714 ps
     - 625 ps
   * - Chip side of ``adc_*``, from the block's mean clock arrival
     - data valid by 285 ps
     - data valid by 285 ps
   * - Chip side of ``ted_*`` and ``tgt_*``
     - up to 355 ps, setup included
     - up to 355 ps, setup included
   * - Block side of ``adc_*``, pin to first register
     - about 400 ps
     - about 320 ps
   * - Block side of ``ted_*`` and ``tgt_*``, clock to pin
     - about 340 ps
     - about 250 ps
   * - Power of each ``fakeram7_256x32`` and ``fakeram_256x64`` in the virus
       workload
     - 1.6 and 2.4 mW, 36.8 mW in all
     - 1.83 and 2.75 mW, 42.1 mW in all
   * - Virus power at SS
     - 82.2 mW
     - 97.1 mW
   * - Static drop at the virus power, VDD and VSS
     - 1.74% and 1.49%
     - 1.95% and 1.81%
   * - Utilization of the placed scan netlist
     - 62% within 2 points
     - at most 65%

The port delays stay the same in ps, so the chip's side of each port path is
unchanged, and the block takes the whole 89 ps out of its own side. That is a
larger share of the shorter cycle, and the grade's sign-off times the block
against it.
The grade has its own clock tree, so take its insertion delays and port arcs
from its Liberty views, not from the tables of section Clocks.

The grade's power and drop are those of its own sign-off on its virus run at
625 ps (run record Speed grade 1600). Like every figure that rests on the
SRAMs' typical-only views, they are estimates. At 1.25 times the virus power
the drop comes to 2.44% on VDD and 2.26% on VSS, which leaves about 0.56% and
0.74% of the supply for the bumps, the package and the chip's grid above the
block.

The grade fills the same die to at most 65%, where release 1.2 filled 62.8%
after routing. It measured 62.2% after placement and 63.5% after routing. The scan
chains are stitched on the grade's own netlist, so take their order and length
from its hand-off netlist.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make flow_1600``
     - Copies release 1.2's patched sources with the grade's patches, and
       builds the grade's layout in ``build/1600/`` from synthesis to GDS
   * - ``make signoff_1600``
     - Rebuilds the grade from a clean build, runs its own checks with the
       testbench at 625 ps, its sign-off against its own limits and the
       hot-spot check, and builds its hand-off
   * - ``make handoff_1600``
     - Builds and checks the grade's views in ``build/handoff_1600/``

The hand-off of the grade holds the same views as section Hand-off views: GDS,
LEF, Liberty at SS and at FF timed at 625 ps, netlist, SPEF, the SDC of each
mode, the virus activity at 625 ps, the IR maps and the manifest. The grade
has no hot-spot fixes of its own, because its grid is that of the 1.4 GHz
grade, so its IR maps come from its own sign-off run alone and there are no
before maps. ``make signoff`` rebuilds the grade and compares its DEF with the
released one, and judges revision B, the 1.4 GHz layout.

The 1.6 GHz grade on revision C
-------------------------------

From release 1.8 the 1.6 GHz grade is built from revision C's source,
``bayeux_tce_1600-rev_c`` in ``build/1600_rev_c/``, and it replaces release
1.3's grade layout. For the chip it is the 1.6 GHz grade of the section above
with these changes:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3's grade
     - grade on revision C
   * - Function and ``ID``
     - release 1.2's, 0x54434502
     - revision C's, 0x54434504, as the 1.4 GHz grade: ``TED_CTRL.mute`` and
       the lock-loss interrupt
   * - First east-pin cycle that a write of ``mute`` changes, from the
       cycle in which its data phase begins
     - no ``mute``
     - 8th or 9th, the 9th from a phase of 500 ps (interface document,
       section Timing-error port)
   * - Spare clusters and version ties
     - none
     - 45 clusters of revision B's mix, every logic cell within 21.5 um of
       one, and the version field in eight tie pairs
   * - Logic power on the own virus at SS
     - 54.83 mW (``flip``, 97.12 mW in all)
     - 47.63 mW (``alternate411``, 89.94 mW in all)
   * - Static drop at the virus power, VDD and VSS
     - 1.95% and 1.81%
     - 1.84% and 1.60%
   * - Pins, outline, bump map, SRAMs, clocks and port budgets
     - as the 1.4 GHz grade
     - unchanged

Take the grade's netlist, LEF, Liberty views, SPEF and scan order from
``build/handoff_1600_rev_c/``, since the grade is a new layout. Its timing
models hold the shifted clock-to-output tables of section Timing models
against the flat layout, and ``make model_check_1600_rev_c`` compares them
with the flat layout at 625 ps. ``make signoff`` builds and judges the grade
beside revision C.

Releases
--------

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - what changed for integration
   * - 1.0
     - a4e73c2
     - The first release, with power and static drop given at the typical
       corner
   * - 1.1
     - 1bad367
     - The same layout, with power and static drop signed off at SS (82.2 mW,
       1.74% on VDD and 1.49% on VSS at the virus power)
   * - 1.2
     - f9d0d86
     - ``IRQ_STATUS.lock_lost`` and ``IRQ_ENABLE`` bit 4, ``ID`` 0x54434502,
       chain 0 and chain 15 one and five flops longer, 113 cells added and 16
       removed in the south-east of the block near the bus interface. Pins,
       outline, grid, SRAMs and the clock tree are unchanged, so the LEF's
       pins and the bump map are those of release 1.1. Take the new netlist,
       SPEF, Liberty and GDS from the hand-off.
   * - 1.3
     - 493b6e6
     - A second grade, ``bayeux_tce_1600``, at 625 ps in the same die and
       pins; release 1.2's layout is unchanged
   * - 1.4
     - 0062537
     - Layout revision B of the 1.4 GHz grade in the same die, pins, bump
       map and SRAM places, with spare cells and the version ties. Function
       and ``ID`` (0x54434502) are release 1.2's. Every cell has moved, so
       take the whole hand-off again: netlist, SPEF, Liberty, LEF (its pins
       are unchanged) and GDS, and the new chain lengths
   * - 1.5
     - f0b44a2
     - ``TED_CTRL.mute`` (bit 2) and ``ID`` 0x54434503 by a change of metal
       alone on revision B: no cell, pin, chain or clock net changes. Take
       the new netlist, SPEF, Liberty and GDS; the LEF and the bump map are
       revision B's. Masks M2 to M7 and V1 to V6 change
   * - 1.6
     - ad8cb35
     - No function change; ``ID`` still reads 0x54434503. A change of metal
       alone on release 1.5 routes five nets again, two of them away from
       the clock trunks to the trunks' spacing rule, and puts a spare
       ``BUFx2`` behind the east reset ``NAND2``. The hand-off gains timing
       models of the shift and BIST modes. Take the new netlist, SPEF,
       Liberty (six models) and GDS; the LEF and the bump map are revision
       B's. Masks M2 to M7 and V1 to V6 change from release 1.5
   * - 1.7
     - 72c5d06
     - Layout revision C: release 1.6's function built again from synthesis,
       with ``ID`` 0x54434504 and 76.6 mW on its virus at SS instead of
       83.1 mW. Pins, die, bump map, grid and SRAM places are revision B's,
       so the LEF's pins are unchanged. Every cell has moved, and the clock
       arrives about 20 ps later at SS, so take the whole hand-off again:
       netlist, SPEF, the six Liberty models, LEF and GDS. The chains keep
       revision B's lengths
   * - 1.8
     - dde454f
     - The 1.6 GHz grade on revision C (section The 1.6 GHz grade on revision
       C) replaces release 1.3's grade, so take the grade's whole hand-off
       again. Revision C's layout is unchanged, but its six Liberty models
       are written again with the shifted clock-to-output tables, so take
       those again too

Make targets
------------

Every target runs from the repository's root and writes into ``build/``.
Section 1.6 GHz grade lists the grade's own targets.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make signoff``
     - Looks up every tool and module it needs, cleans the build, rebuilds
       revision C and the grade on it to GDS side by side, compares their
       DEFs with ``signoff/released_def.sha256``, and then runs for each its
       project checks, its whole sign-off (``signoff/bayeux_tce_rev_c.toml``,
       ``signoff/bayeux_tce_1600_rev_c.toml``), the IR hot-spot check and its
       hand-off with the chip-level model check (``make judge_rev_c``,
       ``make judge_1600_rev_c``). The older layouts keep their own targets,
       which release 1.8's ``make signoff`` last ran.
   * - ``make signoff_rev_c``, ``make flow_rev_c``, ``make handoff_rev_c``
     - Revision C alone from a clean build of it, its layout, and its views
   * - ``make fold_equivalence_rev_c``
     - Proves revision C's folded units of release 1.7 equal to release
       1.6's patched RTL. Release 1.9 changed those units, so the proof holds
       up to commit dde454f and is outside the build.
   * - ``make bist_access``, ``make bist_access_bad``
     - Sample-side accesses across BIST pulses, BIST entry and both resets at
       both sample clocks (``tests/bist_access/``), and the BIST sweeps on
       release 1.6's RTL, which must fail
   * - ``make scan_rules``, ``make scan_rules_bad``
     - The fit of a ``CTRL`` write that also starts a scan, 256 scan starts
       during one record and one in each stage of a record
       (``tests/scan_rules/``), at both sample clocks, and the first two on
       release 1.6's RTL, which must fail
   * - ``make reset_sweep_rev_c``, ``make reset_sweep_1600_rev_c``
     - The gate-level reset sweep on each shipping layout's routed netlist at
       SS and FF, after its hand-off
   * - ``make lag_cell_test``, ``make lag_cell_test_bad``
     - The lag cell's own test at the range limits, and its bad cases
   * - ``make virus_candidates``, ``make power_kinds``, ``make
       power_kinds_compare``
     - Every virus candidate through sign-off's power and IR checks on the
       layouts that ``VIRUS_REVISIONS`` names (revisions B and C by default,
       ``1600`` and ``1600_rev_c`` for the grade's), and a run's power by
       unit and kind or the change between two runs
   * - ``make gate_paths_rev_c``, ``make hops_rev_c``, ``make
       spare_bad_rev_c``
     - Paths into the upper accumulator gates after the clock tree and after
       routing, the timing-error hops, and the spare report's bad layouts
   * - ``make model_check_rev_c``
     - The chip-level check of revision C's timing models and its bad case
   * - ``make signoff_1600``
     - Looks up every tool, rebuilds release 1.3's grade layout from clean,
       compares its DEF with ``signoff/released_def.sha256``, and judges it
       (``make judge_1600``). The grade on revision C is judged by ``make
       signoff``
   * - ``make flow_1600_rev_c``, ``make handoff_1600_rev_c``, ``make
       test_1600_rev_c``
     - The grade on revision C, its views, and its function and layout checks
       outside CI
   * - ``make classes_placed_1600_rev_c``, ``make gate_paths_1600_rev_c``,
       ``make hops_1600_rev_c``, ``make model_check_1600_rev_c``
     - The grade's failing endpoints by class on its placed layout, its
       upper accumulator gates, its hops, and the check of its timing models
   * - ``make reset_sweep_rev_c``, ``make reset_sweep_1600_rev_c``
     - The sample reset sweep on revision C at 714 ps and 17,136 ps, and on
       the grade at 625 ps and 16,250 ps, with ``reset_sweep_bad_rev_c`` and
       ``reset_sweep_bad_period_rev_c`` as bad cases
   * - ``make test_rev_b``
     - Revision B and its two metal changes with their checks, as CI ran them
       before release 1.7
   * - ``make signoff_trunk_fix``, ``make trunk_fix``, ``make
       handoff_trunk_fix``
     - Release 1.6's change alone on a release 1.5 layout that ``make
       ted_mute`` has built, the change, and its views
   * - ``make model_check_trunk_fix``, ``make model_check_bad``
     - The chip-level check of the hand-off's timing models and its bad case
   * - ``make reset_sweep_trunk_fix``, ``make reset_sweep_ted_mute``, ``make
       reset_sweep_bad_ted_mute``
     - The gate-level sample reset sweep with the layout's delays, about 36
       minutes on 7 jobs, and its bad case
   * - ``make trunk_spacing_trunk_fix``, ``make trunk_spacing_ted_mute``
     - New wires against the clock trunks' spacing rule; release 1.5's
       layout fails it by three net pairs
   * - ``make signoff_ted_mute``, ``make judge_ted_mute``
     - Release 1.5's change alone, on a revision B that it builds, with its
       own sign-off
   * - ``make ted_mute``, ``make handoff_ted_mute``
     - Make the change and its views
   * - ``make eco_picture_ted_mute``
     - Draws the change's wires
   * - ``make eco_route_selftest``
     - Tries the held routing, the splice and both wiring comparisons on
       revision B's layout
   * - ``make signoff_rev_b``
     - Revision B alone, from a clean build of it, with
       ``signoff/bayeux_tce_rev_b.toml`` and the hand-off in
       ``build/handoff_rev_b/``
   * - ``make flow_rev_b``, ``make handoff_rev_b``
     - Build revision B and its views
   * - ``make spare_bad_rev_b``
     - Shows the floorplan check failing on layouts without a spare cluster
       or a version tie
   * - ``make hops_rev_b``, ``make hops_lock_irq``
     - Time the timing-error hops of revision B and of release 1.2
   * - ``make signoff_lock_irq``
     - Release 1.2's ECO layout with its project checks, sign-off
       (``signoff/bayeux_tce_lock_irq.toml``), hot spots and hand-off in
       ``build/handoff_lock_irq/``
   * - ``make retime_1600``
     - Times release 1.2's layout at the grade's constraints
   * - ``make signoff_base``
     - The same for release 1.1's layout alone, with
       ``signoff/bayeux_tce.toml`` and the hand-off in ``build/handoff/``
   * - ``make lock_irq``
     - The patched copy, its synthesis, the cones and the ECO on the base's
       routed database, into ``build/lock_irq/``
   * - ``make eco gds``
     - The routed, ECO-repaired layout of the base and its GDS
   * - ``make handoff``
     - The views for chip integration in ``build/handoff/`` (section
       Hand-off views), after a whole sign-off or with its own sign-off power
       and IR runs
   * - ``make ir_maps``, ``make ir_split``, ``make ir_hotspots``
     - IR maps and region tables of a sign-off run, the drop below the mesh,
       and the hot spots by the plan's rule at the run's supply
   * - ``make flow``
     - Synthesis, floorplan, scan swap, global placement, scan stitch, legal
       placement, reports and the picture, under ``build/flow/``
   * - ``make bench``
     - Every run of the testbench (``scripts/run_bench.sh``)
   * - ``make bist_entry``
     - The BIST-entry window at both sample clocks (``tests/bist_entry/``,
       ``scripts/bist_entry.sh``), on the ECO's copy and the grade's copy,
       outside CI. ``BIST_ENTRY_ARGS`` passes a window or offsets to the
       script.
   * - ``make test``
     - What CI runs
   * - ``make test_1600``, ``make test_released``
     - Release 1.3's grade layout and release 1.2's base and ECO layouts with
       their checks, outside CI
   * - ``python3 model/gen_cases.py``
     - Writes the cases in ``tests/cases/``

Repository folders
------------------

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - ``rtl/``
     - The RTL, one module per file
   * - ``tb/``
     - The testbench and the project's own SRAM and clock-gate simulation
       models
   * - ``model/``
     - The bit-exact reference model and the case generator
   * - ``tests/cases/``
     - Generated cases, one folder per bench run
   * - ``constraints/``
     - SDC of the modes ``func``, ``shift`` and ``mbist``
   * - ``flow/``
     - The Tcl flow library, the block's setup, floorplan, clock and ECO
       files, and the stage scripts
   * - ``tools/``
     - Everything that names the team's tools
   * - ``scripts/``
     - The project's own checks
   * - ``eco/lock_irq/``
     - The RTL, model, case generator and testbench patches of release 1.2's
       ECO
   * - ``speed_grade/1600/``
     - The 1.6 GHz grade's patches of its copy: reference model, cases, model
       self-tests and four-state test at 625 ps
   * - ``rev_b/``
     - Revision B's patches of its copy: the version wrapper and the tie
       cells' simulation models
   * - ``eco/ted_mute/``
     - The RTL, model, case generator, testbench and idle-rule patches of
       release 1.5's mute
   * - ``signoff/``
     - The sign-off configurations of the base, the ECO, the 1.6 GHz grade,
       revision B and the mute, the locked limits and the released layouts'
       DEF checksums
   * - ``doc/``
     - Plan, interface, design review and integration notes
   * - ``runs/``
     - The table of runs and their records
