Bayeux-TCE plan
===============

Bayeux-TCE estimates the thermal gradient and track curvature of a
heat-assisted write head during calibration. The drive writes a PRBS pattern
and reads it back at up to 64 radial offsets. For every record of 8,192
samples the block recovers the dibit response by correlation, finds the peak
position and width, and stores them with jitter statistics from a live
timing-error detector. After a scan, a least-squares unit fits position against
offset and sets the laser-power and write-current targets. Firmware configures
the block and reads the maps over AHB-Lite.

This plan is the specification. The ports, registers and every outcome visible
at them are in the Bayeux-TCE interface document. The reference model in
``model/`` implements the arithmetic below bit for bit.

The block is one flat level, ``bayeux_tce``, in ASAP7 at a 714 ps sample
clock. No unit is hardened, so the whole IR-drop budget belongs to this level
and no flat-timing script across a hierarchy is needed.

Units
-----

Data enters on the west edge and moves east. Every unit except the fabric side
of the bus interface runs on ``clk_sample``.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - job
   * - ``u_ingress``
     - ``tce_ingress``
     - Input registers, lock state, record start and tags, capture writes
   * - ``u_ingress.u_pattern``
     - ``tce_pattern_gen``
     - Live pattern, four bits a cycle, restarted by each valid sync
   * - ``u_ted``
     - ``tce_ted``
     - Transition errors, the cycle error and the record's jitter sums
   * - ``u_capture``
     - ``tce_capture_buffer``
     - Sixteen ``fakeram7_256x32`` in two halves of eight
   * - ``u_array``
     - ``tce_corr_array``, ``tce_lag_cell``
     - Feeder with two pattern generators, ``LAGS`` lag cells in groups of
       eight, shadow chain
   * - ``u_profile``
     - ``tce_profile_store``
     - One ``fakeram7_256x32`` holding the 192 values of a profile
   * - ``u_peak``
     - ``tce_peak``
     - Peak search, interpolation, width, entry packing
   * - ``u_records``
     - ``tce_record_store``
     - Four ``fakeram_256x64``, valid flags, scan check, port arbitration
   * - ``u_lsq``
     - ``tce_lsq``
     - Quadratic fit and target mapping
   * - ``u_regs``
     - ``tce_ahb_regs``
     - AHB-Lite slave, fabric registers, ``irq``, handshakes, sample-side
       register file and counters
   * - ``u_mbist``
     - ``tce_mbist``
     - March C- over all 21 SRAMs
   * - wrappers
     - ``tce_sram_256x32``, ``tce_sram_256x64``, ``tce_clock_gate``,
       ``tce_sync``, ``tce_reset_sync``
     - Every SRAM, clock gate and synchronizer stands behind one of these

``LAGS`` is a parameter of ``bayeux_tce``. It takes only 96, 64, 48, 40 or 32,
the smallest value for each pass count ceil(192 / ``LAGS``), because a value
between them adds lags that idle in the last pass. The build checks this rule
before synthesis.

Function
--------

Notation
~~~~~~~~

A record is the 8,192 samples x[0] to x[8191] of the 2,048 cycles from its
opening sync at cycle S: x[n] is lane n mod 4 of cycle S + floor(n / 4), a
signed 8-bit value. x[-1] is lane 3 of cycle S - 1. Division written "trunc"
rounds toward zero, and ">>" on a signed value is an arithmetic shift, which
rounds toward minus infinity. sat_s(v, w) limits v to the signed w-bit range
and sat_u(v, w) to 0 .. 2^w - 1.

Pattern
~~~~~~~

The pattern is the sequence of bits s[0] to s[8191], repeated every 8,192
bits. With ``seed`` and ``taps`` from ``PATTERN_SEED`` and ``PATTERN_POLY``:

- s[n] = bit n of ``seed``, for n = 0 to 15;
- s[n] = XOR over i = 3 .. 15 of (bit i of ``taps``) AND s[n - 1 - i], for
  n = 16 to 8191.

The reset values give s[n] = s[n - 14] XOR s[n - 15], the PRBS15 recurrence.
Bits 2:0 of ``taps`` are always 0, so the next four bits depend only on the
sixteen before them and a generator can produce four bits a cycle from a
16-bit state with no chained logic. A pattern bit stands for the sign
p[n] = +1 when s[n] is 1 and -1 when it is 0.

Lock
~~~~

Ingress keeps three values: ``have_ref`` (a previous sync is known), ``count``
(valid cycles since it, 0 to 2,047) and ``locked``. In each cycle, with the
registered ``adc_valid`` v and ``adc_sync`` y:

- v low: ``locked`` and ``have_ref`` clear.
- v and y high: ``locked`` becomes ``have_ref`` AND (``count`` = 2,047);
  ``have_ref`` sets and ``count`` becomes 0.
- v high, y low, ``have_ref`` set and ``count`` = 2,047 (a missing sync):
  ``locked`` and ``have_ref`` clear.
- v high, y low otherwise: ``count`` advances and ``locked`` holds.

A cycle is locked when ``locked`` is set after that cycle's update. The live
pattern generator restarts at s[0] in every cycle with v and y high and
advances four bits in every other valid cycle, so in a locked cycle lane l
carries bit 4 x ``count`` + l after the update.

Records and tags
~~~~~~~~~~~~~~~~

A record opens at a cycle S that is locked and has v and y high, while
``ENABLE.capture`` is set and a capture half is free. The half that is free
is taken; when both are free, half A is taken. If no half is free,
``NO_HALF_DROPS`` advances instead. At S ingress takes the record's tag:
``offset`` and ``zone`` from ``POSITION``, ``start`` from ``WINDOW``, ``seed``
and ``taps``, as they stand after the ``clk_sample`` edge that ends pin cycle
S. The tag also holds a closed mark, clear at S. Every ``scan_start`` after
that edge sets it.

The record writes its words 0 to 2,047 (cycles S to S + 2,047) into its half.
Its closing sync is cycle R = S + 2,048. If any cycle from S + 1 to R is not
locked, the record is dropped at once, its half is freed and ``SYNC_ERRORS``
advances. Otherwise the record is released to the array at R, with its jitter
sums in the tag.

The array takes released records in order. Pass 0 of a record starts at cycle
A = max(R + 32, E), where E is the cycle after the last pass of the previous
record. Each pass streams the record once, 2,048 cycles, and passes follow one
another with no idle cycle, so a record takes 2,048 x P cycles, where
P = ceil(192 / ``LAGS``) (P = 2 and 4,096 cycles at 96 lags). The half is
free for a sync at cycle A + 2,048 x P or later. Cycles are counted here as
pin cycles of ``adc_data``, so the internal pipeline registers are already
allowed for.

In steady state a record is released every 4,096 cycles, captures alternate
between the halves, and every other sync finds no free half. Capture then runs
during every second pass.

Correlation
~~~~~~~~~~~

For j = 0 to 191 the profile value is

   y[j] = sum over n = 0 .. 8191 of x[n] x p[(n - k_j) mod 8192],
   with k_j = (``start`` + j) mod 8192.

The correlation is circular because the pattern repeats every 8,192 bits. The
magnitude of y is at most 2^20, so y is exact in 22 signed bits and never saturates. Pass q
computes lags j = ``LAGS`` x q to ``LAGS`` x q + ``LAGS`` - 1; lags of 192 and
above are computed in the last pass and discarded.

Peak
~~~~

The peak unit reads y[0] to y[191].

- m is the smallest index with y[m] equal to the maximum.
- Position: frac = 0 when m = 0, m = 191 or d = 0, where
  d = 2 y[m] - y[m-1] - y[m+1]; otherwise
  frac = trunc(8 (y[m+1] - y[m-1]) / d), which lies in -8 .. 8.
  ``position`` = 16 m + frac.
- Width: 0 when y[m] <= 0. Otherwise h = y[m] >> 1. On the left, l is the
  largest index below m with y[l] < h; then
  L = 16 l + trunc(16 (h - y[l]) / (y[l+1] - y[l])), and L = 0 when there is no
  such index. On the right, r is the smallest index above m with y[r] < h; then
  Rr = 16 r - trunc(16 (h - y[r]) / (y[r-1] - y[r])), and Rr = 3,056 (16 x 191)
  when there is none. ``width`` = Rr - L.

Both fields are at most 3,064, so they fit in 12 bits without saturation.

Timing-error detector
~~~~~~~~~~~~~~~~~~~~~

The detector works on the live stream with the live pattern. Sample n has a
transition when s[n] differs from s[n - 1]. Its error is

   e[n] = x[n - 1] + x[n] when s[n] = 1, and -(x[n - 1] + x[n]) when s[n] = 0,

which lies in -256 .. 256 and is 0 when the stream crosses zero midway between
the two samples. A late read signal gives a negative error.

For a cycle, E is the sum of e[n] over the transitions of its four lanes
(-1,024 .. 1,024). ``ted_error`` = sat_s(E x 2^``shift``, 12), and ``ted_valid``
is high when the cycle is locked and holds at least one transition. The path
from the pins to the east pins is six registers: the input register, the
transition errors, the cycle sum and saturation, two corridor registers, and
the output register.

The live pattern restarts from the ``seed`` and ``taps`` applied at each valid
sync, so a change of either reaches the detector at the next sync. A record's
jitter sums run over its transitions n = 0 to 8,191. Transition 0 uses x[-1]
and the live pattern bit of cycle S - 1, which is bit 8,191 of the pattern
restarted at the sync before S. It differs from the record's own s[8191] only
when ``PATTERN_SEED`` or ``PATTERN_POLY`` changed between those two syncs.

- ``jitter_sum`` = sat_s((sum of e[n]) >> 3, 16);
- ``jitter_sq`` = sat_u((sum of e[n]^2) >> 4, 24).

Entry
~~~~~

The peak unit packs ``position``, ``width``, ``jitter_sum`` and ``jitter_sq``
as the interface document's record map gives, and writes entry
64 x ``zone`` + ``offset`` of the tag. The write is dropped when the tag's
closed mark is set, that is, when any ``scan_start`` has come after the
record's opening sync, however many, and also when it falls in a
``scan_start`` cycle. ``SCAN_ID`` wraps at 256, so the number alone could
not tell. Otherwise the entry's valid flag sets,
``RECORDS`` advances and ``record_done`` is raised. The entry is written within
1,200 cycles after the record's last pass ends.

Least-squares fit
~~~~~~~~~~~~~~~~~

``fit_start`` reads the valid flags of zone z = ``FIT_CTRL.zone``, then the
position of every valid entry, offset 0 first. For each valid offset o let
u = o - 32 and p = ``position``, and form the exact integer sums

   S_k = sum of u^k for k = 0 .. 4, and T_k = sum of u^k p for k = 0 .. 2.

n = S_0 is the number of valid offsets. The system
[S0 S1 S2; S1 S2 S3; S2 S3 S4] [a b c] = [T0 T1 T2] is solved by Cramer's rule:

- D = S0 (S2 S4 - S3^2) - S1 (S1 S4 - S2 S3) + S2 (S1 S3 - S2^2);
- Nb = -T0 (S1 S4 - S2 S3) + T1 (S0 S4 - S2^2) - T2 (S0 S3 - S1 S2);
- Nc = T0 (S1 S3 - S2^2) - T1 (S0 S3 - S1 S2) + T2 (S0 S2 - S1^2).

Every intermediate value lies within 60 signed bits. With n < 3 or D = 0 the
fit fails: ``PIPE_STATUS.fit_error`` sets, ``fit_error`` is raised, and the
targets, ``FIT_SLOPE``, ``FIT_CURVE`` and ``tgt_valid`` stay as they were.
``FIT_COUNT`` takes n in either case. Otherwise:

- b_q = sat_s(trunc(256 Nb / D), 16), the slope in 1/4,096 lag per offset;
- c_q = sat_s(trunc(4,096 Nc / D), 16), the curvature in 1/65,536 lag per
  offset squared;
- ``laser_power`` = sat_u(``LP_BASE`` + ((``LP_GAIN`` x c_q) >> 8), 12);
- ``write_current`` = sat_u(``WC_BASE`` + ((``WC_GAIN`` x b_q) >> 8), 12).

The fit uses the bases and gains applied at ``fit_start``. D is positive
whenever n is 3 or more, because the offsets are distinct.
The targets, ``FIT_SLOPE`` and ``FIT_CURVE`` change together, ``tgt_valid``
pulses, ``PIPE_STATUS.fit_error`` clears and ``fit_done`` is raised. The fit
ends within 2,000 cycles of the applied ``fit_start``.

Record pipeline
---------------

Cycle by cycle, counted from the opening sync at S in pin cycles:

.. list-table::
   :header-rows: 1

   * - cycles
     - what happens
   * - S
     - Sync accepted, half taken, tag loaded, detector sums cleared
   * - S to S + 2,047
     - Words 0 to 2,047 written, one a cycle; jitter sums accumulate
   * - S + 2,048 = R
     - Closing sync checked; record released with its jitter sums, or dropped
   * - A = max(R + 32, E)
     - Pass 0 starts; the feeder reads the half at one word a cycle
   * - A + 2,048 q
     - Pass q starts; group g copies its accumulators to its shadow registers
       g cycles after group 0, and the shadow chain then drains its ``LAGS``
       values into the profile store, one a cycle
   * - A + 2,048 P
     - The half is free; the last shadow values are drained soon after
   * - after the last profile word
     - The peak unit reads the profile, divides and packs the entry
   * - by A + 2,048 P + 1,200
     - The entry is written, or dropped by the scan check

The feeder reads the stored record in a rotated order, so that the pattern
that the groups see at the start of every pass is the same stretch of s from
s[0]. A pass of a record with the same seed and taps as the pass before it
then continues the same periodic pattern, and every pass has its own pattern
generator, started from its record's seed a few cycles before the pass, so
that groups still in the old pass and groups already in the new one each see
their own pattern. On the first word of a pass an accumulator loads the new
term instead of adding it, so no state survives into a record.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - functional and BIST
     - scan shift
     - setup and hold uncertainty
   * - ``clk_sample``
     - ``clk_sample``, west
     - 714 ps
     - 5 ns
     - 21 ps and 8 ps
   * - ``hclk``
     - ``hclk``, south
     - 2.0 ns
     - 5 ns
     - 50 ps and 8 ps

The two clocks are asynchronous in every mode. Each reset is asserted
asynchronously and released by a two-flop ``tce_reset_sync`` of its own domain;
two plain flip-flops follow it, and the domain and its clock gates are reset
only from the second of them. An asynchronous assertion therefore reaches the
synchronous-reset registers on a clock edge, so a register set such as
``tgt_valid`` and ``tgt_laser_power`` enters reset in one cycle as a whole. All
other flip-flops use synchronous reset or none, because ASAP7 has no scan flop
with an asynchronous reset. While its domain is in reset, every clock gate is
held open, so synchronous resets reach gated registers.

The configuration lives only on the sample side. A register write crosses from
``hclk`` as an address and value held for a request and acknowledge handshake,
and a read crosses the same way with its data held until the fabric side takes
it. The sample side answers each request exactly once, with the acknowledge
when it has done it, or with a refusal toggle when a sample reset or BIST
holds the function, and the fabric side waits for that answer alone. While
the fabric side is in reset, requests are absorbed without an answer. Status
and events cross back through synchronizers and toggle handshakes. Every
event receiver re-arms while either domain is in reset.

The minimum reset lengths of the interface document cover, for
``rst_sample_n``: the synchronizer and its two extra stages (4 cycles), one
cycle of reset in every register, the fabric side seeing the sample domain in
reset through its synchronizer and disarming its event receivers (4 ``hclk``
cycles), and the sample side re-arming its receivers after that (4 cycles). 24
``clk_sample`` cycles and 8 ``hclk`` cycles hold each with margin. The same
chain in the other direction sets the length of ``hresetn``.

Unit interfaces
---------------

Every unit is clocked by ``clk`` (``clk_sample``) unless stated. ``rst`` is an
active-high synchronous reset. The function reset ``func_rst`` is the sample
reset or the BIST hold, and the configuration registers take ``sample_rst``
alone, so they survive BIST. Each unit that has a clock gate instantiates its
own ``tce_clock_gate`` with ``scan_en`` as its test enable, and holds it open
while ``rst`` is high. A "pulse" is high for one cycle. Read data of every SRAM
port is registered and valid two cycles after the cycle that issued the read.

Wrappers
~~~~~~~~

``tce_pattern_gen`` (``clk``, ``restart``, ``advance``, ``seed[15:0]``,
``taps[15:0]``; ``bits[3:0]``). ``bits[b]`` is s[i + b] for the current index
i. In a ``restart`` cycle the generator latches ``seed`` and ``taps``, ``bits``
shows s[0..3] straight from ``seed``, and the next cycle shows s[4..7]. In an
``advance`` cycle the next cycle shows the following four bits, with the
pattern restarting from the latched seed after s[8191]. Otherwise it holds.
The state is the 16 bits s[i .. i + 15] and an 11-bit word index.

``tce_sram_256x32`` and ``tce_sram_256x64`` (``clk``; function port ``ce``,
``we``, ``addr[7:0]``, ``wdata``, ``rdata``; BIST port ``bist_sel``,
``bist_ce``, ``bist_we``, ``bist_addr[7:0]``, ``bist_data``, ``bist_cmp``,
``bist_exp``, ``bist_err``). The macro instance is ``u_macro``. ``rdata`` is
the registered macro output. With ``bist_sel`` high the macro takes the BIST
port, and ``bist_data`` is written to every bit. ``bist_cmp`` high in the cycle
after a BIST read compares the macro output with ``bist_exp`` on every bit, and
``bist_err`` is the registered result of that compare.

``tce_clock_gate`` (``clk``, ``en``, ``test_en``; ``gclk``) instantiates
``ICGx1_ASAP7_75t_L``. ``tce_sync`` (``clk``, ``d``; ``q``) is two plain
flip-flops, ``meta`` and ``sync_q``, with no reset. ``tce_reset_sync``
(``clk``, ``rst_n``, ``test_mode``; ``rst_early``, ``rst``) has a two-flop
synchronizer with asynchronous clear, whose output inverted is ``rst_early``,
and two plain flip-flops after it, whose output inverted is ``rst``. In test
mode both outputs follow the inverted pin.

Sample path
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
   * - ``u_ingress``
     - ``u_ted``
     - ``x[31:0]``, ``x_valid``, ``pat[3:0]``, ``locked`` (all of the input
       register's cycle); ``rec_clear`` (pulse at S), ``rec_acc`` (S to
       S + 2,047)
   * - ``u_ted``
     - top
     - ``err_valid``, ``err[11:0]``, the cycle-sum register; the top adds
       ``ted_mid1_*``, ``ted_mid2_*`` and the output registers
   * - ``u_ted``
     - ``u_ingress``
     - ``jit_sum[15:0]``, ``jit_sq[23:0]``: the packed fields of the record,
       final 4 cycles after its last word
   * - ``u_ingress``
     - ``u_capture``
     - ``wr_en``, ``wr_half``, ``wr_addr[10:0]``, ``wr_data[31:0]``
   * - ``u_array``
     - ``u_capture``
     - ``rd_en``, ``rd_half``, ``rd_addr[10:0]``; back ``rd_data[31:0]``
   * - ``u_ingress``
     - ``u_array``
     - ``rel_valid`` (pulse), ``rel_half``, and the tag of that half:
       ``tag_start[12:0]``, ``tag_seed[15:0]``, ``tag_taps[15:0]``,
       ``tag_offset[5:0]``, ``tag_zone[3:0]``, ``tag_closed``,
       ``tag_jit_sum[15:0]``, ``tag_jit_sq[23:0]``, held until the half is
       freed
   * - ``u_array``
     - ``u_ingress``
     - ``free[1:0]``: pulse that frees a half, seen by a sync in the same
       cycle
   * - ``u_array``
     - ``u_profile``
     - ``pw_en``, ``pw_addr[7:0]``, ``pw_data[21:0]``
   * - ``u_peak``
     - ``u_profile``
     - ``pr_en``, ``pr_addr[7:0]``; back ``pr_data[21:0]``
   * - ``u_array``
     - ``u_peak``
     - ``done`` (pulse, last profile word written) with the record's
       ``offset``, ``zone``, ``closed``, ``jit_sum``, ``jit_sq``
   * - ``u_peak``
     - ``u_records``
     - ``wr_req``, ``wr_index[9:0]``, ``wr_entry[63:0]``, ``wr_closed``;
       back ``wr_grant`` (pulse, the write happens)

``rel_valid`` rises in the input-register cycle of the closing sync plus 4,
that is pin cycle R + 5. The array then starts pass 0 so that, in pin cycles,
A = max(R + 32, E), and pulses ``free`` in the input-register cycle of pin
cycle A + 2,048 P.

Record store, fit and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_records`` has three ports to the SRAMs, in this priority: the peak write,
the fit read (``fit_req``, ``fit_index[9:0]``; ``fit_grant``, and
``fit_data[63:0]`` valid two cycles after the grant), and the map read
(``map_req``, ``map_index[9:0]``; ``map_grant``, ``map_data[63:0]`` likewise).
A request is held until its grant. The peak write and the map read drop their
request in the cycle after its grant, so a map read enables the record SRAMs
once. The store keeps the 1,024 valid flags and offers them as
``valid_word[31:0]`` for ``valid_sel[4:0]`` and as ``zone_valid[63:0]`` for
``zone_sel[3:0]``, both combinational. ``zone_valid`` reads 0 in the
``scan_start`` cycle, the cycle whose ending edge clears the flags. It takes
``scan_start`` (pulse), which ingress, the array and the peak unit also take
for their closed marks, and pulses ``written`` for each entry that it
writes.

``u_lsq`` takes ``fit_start`` (pulse), ``fit_zone[3:0]``, ``lp_base``,
``lp_gain``, ``wc_base``, ``wc_gain``, ``zone_valid[63:0]`` and the fit port.
It drives the east target registers and ``tgt_valid`` directly, and gives
``fit_slope[15:0]``, ``fit_curve[15:0]``, ``fit_count[6:0]``, ``fit_busy``,
``fit_failed`` (level), ``fit_done`` and ``fit_error`` (pulses).
Outside reset, its clock gate opens with ``fit_start``, stays open for one
cycle after ``fit_busy`` falls, and is then closed until the next ``fit_start``.

``u_regs`` holds the AHB slave, ``ID``, ``STATUS``, ``IRQ_STATUS``,
``IRQ_ENABLE`` and ``irq`` on ``hclk``, and the sample-side register file, the
three counters and ``SCAN_ID`` on ``clk``. It gives the configuration
(``cfg_capture``, ``cfg_offset``, ``cfg_zone``, ``cfg_start``, ``cfg_seed``,
``cfg_taps``, ``cfg_ted_shift``, ``cfg_fit_zone``, ``cfg_lp_base``,
``cfg_lp_gain``, ``cfg_wc_base``, ``cfg_wc_gain``), the command pulses
(``scan_start``, ``fit_start``). It takes the status levels
(``locked``, ``capturing``, ``array_busy``, ``peak_busy``, ``fit_busy``,
``fit_failed``, the fit results and targets), the event pulses
(``written``, ``sync_error``, ``no_half``, ``fit_done``, ``fit_error``), the
map port and ``valid_word``, and ``sample_ready`` (not in reset, not in BIST)
with ``bist_active``.

``u_mbist`` takes ``mbist_en`` (through a ``tce_sync``) and ``test_mode``, and
drives ``bist_hold``, ``bist_active``, ``mbist_done``, ``mbist_fail`` and one
shared BIST bus (``bist_sel``, ``bist_ce``, ``bist_we``, ``bist_addr``,
``bist_data``, ``bist_cmp``, ``bist_exp``) to all 21 wrappers, whose
``bist_err`` outputs it ORs.

Floorplan
---------

The floorplan follows the data. Samples enter on the west edge and are stored
in the capture buffer, the array correlates them in the middle, and entries,
targets and timing errors leave at the east end. The bus and test pins are on
the south edge. ``flow/bayeux_tce/floorplan.tcl`` sizes the outline, finds the
SRAMs, ports and corridor registers by name and places them, and builds the
power grid. In this section "the first placement" is the run through legal
placement at commit 608f541 that the run record First synthesis and placement
describes. Its floorplan log prints the positions given here, which are die
coordinates in um.

Outline
~~~~~~~

The 21 SRAMs take a fixed area.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - area (um2)
   * - ``fakeram7_256x32``
     - 17
     - 8.36 x 42
     - 5,969
   * - ``fakeram_256x64``
     - 4
     - 16.72 x 42
     - 2,809
   * - all
     - 21
     -
     - 8,778

The core is sized for 62% utilization with a 2:1 outline, long side east-west:

   core area = (cell area + macro area) / 0.62

Cell area counts every placed standard cell with the taps, and no filler or
decap. ``scripts/check_floorplan`` measures it on the placed scan netlist
before the clock tree, and again after routing.

The floorplan script predicts the placed cell area from the synthesized
netlist. It adds the growth of the scan swap (each scan twin is wider than its
flop) and 3% for placement repair, which added 2 to 3% in the runs so far, and
it counts a tap every 25 um in every row and one at each end. For the first
placement this gives:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - Standard cells of the synthesized netlist
     - 8,014
   * - Growth of the scan swap
     - 821
   * - Repair, 3% of both
     - 265
   * - Taps, 445 rows of 12 at 0.029 um2
     - 156
   * - SRAMs
     - 8,778
   * - Sum
     - 18,034
   * - Core at 62%
     - 29,087

With a margin of 1.08 um (four rows) on each side and the die width rounded up
to 0.54 um (two rows), the die is 244.62 x 122.31 um and the core
242.46 x 120.15 um, which is 29,132 um2. The first placement measured 9,193 um2
of cells and taps beside the 8,778 um2 of SRAMs, a utilization of 61.7%.

The RTL is frozen at commit b4f0183, whose RTL is that of commit db988ba, and
from then on the outline is fixed in ``flow/bayeux_tce/setup.tcl`` rather than
sized from each run's netlist. An RTL change after freeze must name in its
commit the report, review finding or failing test that calls for it.

.. list-table::
   :header-rows: 1

   * - outline at freeze
     - width (um)
     - height (um)
     - area (um2)
   * - die
     - 244.62
     - 122.31
     - 29,919
   * - core
     - 242.46
     - 120.15
     - 29,132

The flow of the freeze commit measured 61.7% utilization on the placed scan
netlist before the clock tree (9,184 um2 of cells and taps) and 63.1% after
routing (9,591 um2), with ``make check_floorplan`` and ``make check_routed``.

The SRAM parts described below and their halos take 171.9 um of the
242.46 um core width whatever the cell area, so the cell area sets only the
width of the middle part (70.6 um). The core height of 120.15 um leaves a band
of 36.15 um between the north and south SRAM rows, 32.15 um inside their
halos.

SRAM pairs and channels
~~~~~~~~~~~~~~~~~~~~~~~

Every SRAM has all its signal pins on M4 along its 42 um west edge, so the
SRAMs are placed in pairs whose pin edges face a shared channel. The west SRAM
of a pair is mirrored (``MY``) and the east one is placed ``R0``. No SRAM is
rotated, so its M4 pins keep their access from the channel along M4's
horizontal tracks.

The channel holds each wrapper's BIST multiplexers, read registers and compare
logic, and the hold repair of the SRAM inputs, which need about 50 ps of hold
at every corner. The script sizes it for five ``BUFx2`` on every input and one
``SDFHx1`` on every output, at 50% density along the 42 um edge, with a 2 um
halo on each side.

.. list-table::
   :header-rows: 1

   * - per pair
     - ``fakeram7_256x32``
     - ``fakeram_256x64``
   * - inputs, clock excluded
     - 84
     - 148
   * - outputs
     - 64
     - 128
   * - cell area in the channel
     - 53.9 um2
     - 100.6 um2
   * - cell width at 50% density over 42 um
     - 2.6 um
     - 4.8 um
   * - with both halos
     - 6.6 um
     - 8.8 um
   * - channel as built
     - 8.64 um
     - 8.64 um

The script takes the width from the ``fakeram7_256x32`` pair and keeps at
least 8.64 um, which leaves 4.64 um of rows between the halos for the wiring
of the pins. Every channel of the first placement is therefore 8.64 um wide.
The record pairs take the same width, so their channel cells fill 52% of the
rows (100.6 um2 over 4.64 x 42 um) against the 50% of the rule. Hold repair
after the clock tree uses delay cells, one of which takes the place of about
three buffers (``flow/bayeux_tce/repair.tcl``), so five buffers an input is a
high count.

The SRAMs obstruct M1 to M4 only, so nets can also cross them on M5 to M7.

Every macro edge has a 2 um halo, so back-to-back pairs stand 4 um apart. The
SRAM rows are placed against the north and south core edges, so that no
short row without a tap is left outside them. Each SRAM's origin lies on the
0.048 um M4 pitch, because its pins lie at whole pitches from the origin and
the router finds no access to them otherwise. That leaves less than one track,
and no row, between an SRAM row and the core edge. Each channel carries a soft
blockage between its halos, because the placer otherwise fills channels with
unrelated logic and global routing overflows at their open ends.

Parts
~~~~~

The north SRAM row runs from y = 79.23 to 121.23 um and the south row from
y = 1.08 to 43.08 um.

.. list-table::
   :header-rows: 1

   * - part
     - x (um)
     - contents
   * - West
     - 1.08 to 114.52
     - Capture half A (banks 0 to 7) in the north row and half B (banks 8 to
       15) in the south row, four pairs each at a pitch of 29.36 um: two
       SRAMs of 8.36 um, the 8.64 um channel and 4 um of halos. The band
       between the rows is left to the placer.
   * - Middle
     - 116.52 to 187.10
     - No SRAM. The correlation array at full core height.
   * - East
     - 189.10 to 243.54
     - The profile SRAM at x = 189.10 um in the north row, placed ``R0`` so
       that its pins face west into the array. The four record SRAMs from
       x = 201.46 um, banks 0 and 1 as a pair in the north row and banks 2
       and 3 in the south row, 42.08 um per pair. The south row under the
       profile SRAM is left free.
   * - South pins
     - 119.6 to 197.5
     - The test pins, then the AHB pins, between the south capture row and
       the south record row.

The script fixes only the SRAMs, the pins, the channel blockages and the two
corridor stages, and the timing-driven placer places everything else. It lays
groups 0 to 3 of the array in the west band and groups 4 to 11 in the middle
part, the peak unit next to the profile SRAM, and the bus interface and the
least-squares unit in the south half at about x = 145 to 220 um. The unit
placement picture (``doc/units.png``, drawn by ``scripts/unit_picture.py``)
shows every cell coloured by its unit.

Ingress and the detector stand in the array, with their registers' centroid
at x = 152 um, and not at the west pins as the first plan had them. That place
is right for them, as the net lengths of ``scripts/unit_nets.py`` on the
routed layout show:

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - wire (um)
     - per net (um)
   * - West sample pins to ingress
     - 124
     - 3,418
     - 28
   * - Ingress to the 16 capture SRAM wrappers
     - 469
     - 14,586
     - 31
   * - Ingress to the array (record tags, release and feeder control)
     - 520
     - 1,158
     - 2.2
   * - Ingress to the detector
     - 366
     - 3,334
     - 9.1

Ingress drives 520 nets into the array and 469 into capture banks spread from
x = 1 to 115 um, against 34 pin bits. At the west pins the array's nets alone
would run about 100 um each, some 50,000 um of wire, to save part of the
3,400 um on the pin side, and the capture nets would grow as much as they
shrink. The placer keeps the input registers (``data_q``, ``valid_q`` and
``sync_q``) between the pins and the ingress, at x = 92 um, and the west port
paths meet their budget. The detector reads the ingress's aligned samples and
pattern over 366 nets and follows it.

Pins
~~~~

The script places the pins by name, in the order of its port lists along each
edge, on the routing tracks. West and east pins are on M4, within the band and
1 um clear of the SRAM halos. South pins are on M5.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - pins, in order
     - count
     - span in the first placement
   * - Sample clock, reset and port
     - west
     - ``rst_sample_n``, ``clk_sample``, ``adc_sync``, ``adc_valid``,
       ``adc_data[31]`` to ``adc_data[0]``, south to north
     - 36
     - y = 46.1 to 76.2 um, 0.86 um pitch
   * - Timing errors and targets
     - east
     - ``tgt_write_current[11:0]``, ``tgt_laser_power[11:0]``,
       ``tgt_valid``, ``ted_error[11:0]``, ``ted_valid``, south to north
     - 38
     - y = 46.1 to 76.2 um, 0.81 um pitch
   * - Test
     - south
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``,
       ``mbist_en``, ``mbist_done``, ``mbist_fail``, west to east
     - 37
     - x = 119.6 to 139.3 um
   * - AHB-Lite and interrupt
     - south
     - ``hclk``, ``hresetn``, the AHB inputs and outputs, ``irq``, west to
       east
     - 100
     - x = 143.3 to 197.5 um

That is 211 pins. The south pins share one pitch, which is the 78.9 um from
x = 118.52 um to the east edge of the profile SRAM, less a 4 um gap between
the two groups, over the 137 pins (0.547 um). The script caps the
pitch at 0.576 um (12 M5 tracks) and stops when it falls below 0.384 um
(8 tracks). The south pins stay between the south capture row and the south
record row, so that none of them is routed over an SRAM, and the AHB pins run
under the profile SRAM, where the south row is free.

Timing-error corridor
~~~~~~~~~~~~~~~~~~~~~

The timing error crosses the die in six registers (see Timing budget). The
script fixes the two corridor stages (``ted_mid1_*`` and ``ted_mid2_*``, 13
registers each) at mid-height, y = 61.2 um, and at one third and two thirds of
the die width, x = 81.5 and 163.1 um. Each stage stands in two columns 2.16 um
apart on every second row, so that the scan twins and later buffers fit beside
it. A router hook holds the 52 corridor nets to M5 to M7. The stages are fixed
because the placer would otherwise pull them toward one end and leave one hop
with two thirds of the die. A buffered hop of 82 um is estimated at well under
100 ps at SS, against about 550 ps of logic and wire in a cycle.

The other four registers of the path are left to the placer. The stages were
fixed at the thirds for a detector at the west pins. With the detector in the
array (section Parts, x = 153 um), the first hop runs 72 um west to
``ted_mid1_*``, and the path then crosses east over ``ted_mid2_*`` to the
output register. Its nets measure 36, 43 and 37 um on average per hop (71 um
at most) and 7 um from the output register to the pins, each hop within one
cycle, and the latency stays at six registers and six pin cycles
(``FIGURE ted_latency_cycles``). Stages moved to suit the detector's place
would shorten the first hop, but every corridor path meets timing as it is,
so the stages stay fixed and the westward hop is a listed weakness.

Clock trees
-----------

Each clock gets a tree of its own after legal placement, built by
``flow/bayeux_tce/clock.tcl`` in the clock stage from LVT buffers:
``BUFx12`` at the root and ``BUFx4``, ``BUFx6f``, ``BUFx8`` and ``BUFx12``
below it. Clock nets are routed on M4 to M7.

.. list-table::
   :header-rows: 1

   * - clock
     - root
     - sinks in the first placement
   * - ``clk_sample``
     - west pin, y = 47.0 um
     - 11,141 scan flops of chains 0 to 14, the two flops of the reset
       synchronizer, the 16 clock gates and all 21 SRAMs
   * - ``hclk``
     - south pin, x = 143.3 um
     - 113 scan flops of chain 15 and the two flops of the reset
       synchronizer

The tree builder is given a bound of 15 ps of skew and 55 ps of slew at SS
(``flow/bayeux_tce/setup.tcl``). Sign-off allows 60 ps of slew at every
register clock pin at the typical corner, the ASAP7 limit, and the bound at SS
leaves room under it. The clock script prices clock wires at the resistance of
M5 (about 19 ohm/um), where the trunks are routed, instead of the platform's
51 ohm/um for clock wires, so that the estimate matches the routed tree.

Port budgets count from the mean clock arrival at the block's registers, so
the constraints are read again once the tree stands and the port delays follow
it. Every register on a port path must receive its clock within 30 ps of its
tree's mean arrival. The input registers of the first placement spread from
x = 1 to 102 um and the output registers stand well inside the east edge, so
the sample tree is balanced across the whole die and not only from its root.
The AHB port registers are held to the same 30 ps against the mean of
``hclk``.

The builder places leaf buffers side by side where sinks cluster, and each
leaf buffer draws more current than any other standard cell of the block. Once
the tree stands, the clock script pads every clock buffer with two free sites
on each side and legalizes the placement again, so that no two clock buffers
abut and their current spreads over more rails.

The SRAM clock pins stay on their clock nets while the tree is built. The tree
builder balances them as sinks together with the registers, and the routed
tree clocks each SRAM 0 to 11 ps after the registers around it. Taking the
pins off before the tree and hanging each on a twin of its nearest leaf buffer
was tried first, and left the SRAMs 10 to 65 ps late with 105 ps of slew at
their pins.

Scan shift times ``scan_en`` against both clocks. Against a fabric tree about
150 ps ahead of the sample tree, hold fails at the scan-enable pin of every
sample register. The clock script therefore inserts ``BUFx4`` buffers at the
``hclk`` pin, one at a time, until the mean arrival of ``hclk`` at SS is within
half a buffer of that of ``clk_sample``, with at most 24 buffers. A chain of
tree buffers tracks the sample tree over the corners.

After the tree, ``flow/bayeux_tce/repair.tcl`` repairs setup at SS with a
5 ps margin and hold at FF with a 10 ps margin, using the kit's delay cells
(``HB1xp67`` to ``HB4xp67``) for hold. It then returns SLVT cells to LVT
where they keep 60 ps of setup slack, until SLVT is at most 24% of the cells,
and repairs setup again without threshold swaps.

The insertion delay of the sample tree was estimated at about 300 ps. The
routed tree at freeze measured 292 ps at SS on ``clk_sample`` and 301 ps on
``hclk``, with 14.2 ps of skew at SS and 9.7 ps at TT over all sinks, SRAMs
included (``make clock_report``, ``runs/freeze_signoff.rst``). The fabric
delay chain has 8 buffers in that run. The Liberty
views of ``make handoff`` give the delays for integration.

Power grid and IR budget
------------------------

Grid
~~~~

``flow/bayeux_tce/floorplan.tcl`` builds one grid over the whole core, and
the Bayeux-TCE power grid document gives it for chip integration. Widths
and pitches are in um, and the pitch is that of a VDD and VSS pair.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch
     - use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - Follow-pin rails of every row
   * - M5
     - vertical
     - 0.12
     - 2.7
     - Straps from the rails upward, over the SRAMs too, where they cross
       the SRAMs' M4 supply stripes, and added straps at the rail ends of
       every SRAM channel
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - Straps
   * - M7
     - vertical
     - 0.544
     - 5.4
     - Straps
   * - M8
     - horizontal
     - 1.9
     - 6.0
     - Mesh, 32% of the layer for each rail
   * - M9
     - vertical
     - 1.9
     - 6.0
     - Mesh, two or three straps of each rail under every bump pad

Signals use M1 to M7 only, and M8 and M9 carry nothing but the grid.

The rows of a channel between two mirrored SRAMs are 4.6 um long, and the M5
pitch does not place a strap of each rail near both ends of them. A rail fed
from one end carries all its cells' current through one end of a thin M1 and
M2 run, which in the layout of the freeze sign-off put 8.3 mV below the mesh
at the top of the channel beside the array. The script therefore adds an M5
strap, with the core grid's cut stack at each rail and a cut to each M6 strap
that it crosses, near every rail end that lies more than 1 um from a cut onto
M5 (22 straps in the 10 channels).

The M8 and M9 straps are sized for the bump checkerboard. A strap of 1.9 um
stays under the layer's maximum width of 2.0 um. A strap lies wholly under a
16 um pad when its centre falls in a window of 14.1 um, and at a pitch of
6 um that window always holds two straps of each rail, and three where they
fall well.

Bumps sit at a 50 um pitch over the whole outline in a checkerboard centred on
it, with VDD and VSS alternating. The nearest bumps of one rail are therefore
50 x 1.414 = 70.7 um apart on the diagonal, and 100 um apart along a row or
column. On the first placement's outline five columns and three rows of sites
fit with their pads inside the die. That gives 15 sites, eight of VDD (the
corners among them) and seven of VSS (the centre among them). Each VDD bump
feeds about 3,740 um2 of the die and each VSS bump about 4,270 um2. A bump
lands on M9 through a 16 um pad, and the rail's source points are where its M9
straps lie under its pads.

Via arrays between M6 and M7 take a cut pitch of 78 nm, and between M8 and M9
of 114 nm, because the default arrays break the DRC deck's via spacing. The
DRC deck passed on the routed block (``runs/freeze_signoff.rst``).

IR budget
~~~~~~~~~

The specification's limit is 3% static drop per rail at 1.25 times the virus
power. Static drop is linear in current, so this is 3 / 1.25 = 2.4% at the
virus power, which sign-off measures. Like every target it holds at SS, so
sign-off takes power and drop at the slow corner, where 2.4% of 0.63 V is
15.12 mV per rail. Release 1.0 was judged at the typical corner (16.8 mV of
0.7 V).

The virus power was estimated at about 80 mW for the planned 80,000 instances,
with 36.8 mW of it in the SRAMs (17 x 1.6 mW and 4 x 2.4 mW). The built design
has about 55,000 instances but 11,262 registers, more than the about 8,300
flip-flops that the plan expected, so the estimate of 80 mW stands until the
virus run measures the power. On the 29,132 um2 core that is about 2.7 W/mm2,
above the 1.7 W/mm2 at which the design review (DR-11) estimated the stock mesh
at 3 to 3.6%. At 0.7 V the block then draws about 114 mA, so each of the eight
VDD bumps carries about 14 mA and each of the seven VSS bumps about 16 mA
(estimate). The VSS rail, with one bump fewer, is expected to set the drop.

The proposed split of the 2.4% is:

.. list-table::
   :header-rows: 1

   * - path
     - share
     - drop at 0.63 V
   * - Pads and the M8 and M9 mesh, down to the vias onto M7
     - 1.2%
     - 7.56 mV
   * - M7 straps down to the M1 rails
     - 1.2%
     - 7.56 mV
   * - Total at the virus power
     - 2.4%
     - 15.12 mV

The early static analysis on the placed database (``scripts/ir_estimate.tcl``,
recorded in ``runs/ir_early.rst``), with the bumps as sources and 80 mW spread
by region (36.8 mW in the SRAMs and an estimated 20%, 65% and 15% of the logic
in the west part, the array and the east part), keeps the split. The mesh
takes at most 0.89% and the layers below it at most 0.42%, and the worst drop
is 1.31% on VDD at the middle of the east edge and 1.02% on VSS:

.. list-table::
   :header-rows: 1

   * - rail
     - west (mV)
     - array (mV)
     - east (mV)
   * - VDD
     - 6.92
     - 7.55
     - 9.18
   * - VSS
     - 6.28
     - 7.09
     - 7.12

These are estimates: the current is not yet the virus run's. Sign-off then
measures the drop on the routed database with the virus activity.

The grid is the same over the whole die, so the capture and record rows, which
draw as much per area as the array (1.6 to 3.1 W/mm2, estimate), get the same
mesh as the array. Hot spots are cleared with added straps and vias and by
spreading clock buffers. Activity and clock are never derated to meet the
limit.

Hot spots
~~~~~~~~~

The drop of the M8 and M9 mesh follows the distance to the bumps and changes
slowly over the die. A local fault of the grid, such as a rail fed from one
end or current crowded onto a few rails, shows in the drop that arises below
the mesh. ``scripts/ir_split.tcl`` measures that part by solving the routed
grid a second time with an ideal M8, M9 and V8, with sign-off's power of every
instance and the same bump sources.

A hot spot is a square of 10 um of the die whose worst drop below the mesh
exceeds 0.6% of the supply of sign-off's corner, half of the 1.2% that the
budget gives the layers under M8. At SS that is 3.78 mV. The median square
stood at 1.9 mV in the layout of the freeze sign-off, so a hot spot is about
twice the median. ``scripts/ir_hotspots.py`` lists the hot spots of a solve
with the clock buffers in each, and fails when there is one. ``make signoff``
runs it (``make ir_hotspots``) on the sign-off layout with sign-off's power
and supply.

The virus run measured 82.2 mW at SS (90.1 mW at the typical corner, section
Power workload). On the layout of the freeze sign-off it found 17 hot spots at
SS, the worst 7.49 mV on VSS at the top of channel 6-7 and 4.78 mV on VDD at
the same place. Two causes were found. The rails of every SRAM channel were
fed from one end or from their middle only, and the M5 pitch of 5.4 um gave
the rows of the middle band and the array a run of up to 2.7 um of M1 and M2
to the nearest strap, where the lag cells and the repair buffers of the
capture read paths draw the most current. The straps at the channel rail ends
and M5 at half the pitch cleared both. The layout after these fixes has no
hot spot at SS: the worst square is 2.53 mV on VDD and 2.20 mV on VSS, and the
median 1.0 mV. The flow also pads every clock buffer by two sites. A layout
built without that padding had no hot spot either, the same clock-buffer count
in every formerly hot square, and 0.1 mV more drop, so the padding is kept
for that small gain but is not a cause of the cure. The run records IR closure
and Static drop at the slow corner give the maps, the region tables and the
figures.

The platform gives M8 and M9 no resistance, so the flow sets them to 8.4 and
8.9 ohm/um for its own estimates (``flow/bayeux_tce/setup.tcl``). Sign-off
takes the kit's resistances whatever the flow sets.

Timing budget
-------------

The budgets below are those of the 1.4 GHz grade, and section 1.6 GHz speed
grade (release 1.3) derives them at 625 ps.

Sample cycle
~~~~~~~~~~~~

At SS, 0.63 V and 100 C, a path between two registers of ``clk_sample`` has
this budget. The last column is the worst path of the first placement, in the
peak unit from ``y_max`` to the divisor register, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - item
     - budget (ps)
     - first placement (ps)
   * - Period
     - 714
     - 714
   * - Clock-to-Q of an LVT scan flop (``SDFHx1``)
     - about 90
     - 86.6
   * - Setup
     - about 33
     - 32.5
   * - Setup uncertainty
     - 21
     - 21
   * - 5% OCV on the clock paths that are not shared
     - about 15 (estimate)
     - 0, ideal clocks
   * - Skew
     - 15, the tree's bound
     - 0, ideal clocks
   * - Logic and wire, with 5% OCV on the data path
     - about 540
     - 551.9 in 16 cells
   * - Slack
     - 0
     - 22.1

The OCV on the clock assumes that about half of the 300 ps insertion delay is
not shared. A NAND2 takes about 20 ps at SS, so 540 ps is about 25 gate
levels with their wires. The lag cell, the 22-bit accumulation, the detector's
error and every SRAM read are registered so that no path needs more. The SRAM
read takes about 240 ps after the 10% derate on its typical-only model
(estimate), so its data is registered before use.

The first placement's 22.1 ps of slack is less than the 30 ps or so that
clock OCV and skew can take, so the repair after the clock tree must recover
the rest on the worst paths. With the tree and the ECO, sign-off measured
+27.5 ps of setup and +8.5 ps of hold (``runs/freeze_signoff.rst``). Setup and hold must be met at SS and at FF, with
5% OCV on cells and nets, in every mode.

Ports
~~~~~

Port budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - period
     - external delay
     - uncertainty
     - left inside the block
   * - ``adc_*``, inputs
     - 714
     - 285
     - 21
     - about 400 ps from the pin to the first register, setup included
   * - ``ted_*``, ``tgt_*``, outputs
     - 714
     - 355
     - 21
     - about 340 ps from the clock for clock-to-Q, buffer and wire
   * - AHB-Lite and ``irq``
     - 2,000
     - 900
     - 50
     - about 1,050 ps either way

The port registers are left to the placer. In the first placement the
``adc_data`` input registers spread over x = 1 to 102 um and the ``ted_*``
output registers stood about 70 um inside the east edge, and every port path
met its budget.

Timing-error latency
~~~~~~~~~~~~~~~~~~~~

Latency is counted in pin cycles. A sample driven on ``adc_data`` in cycle 0
gives its error on ``ted_error`` in cycle 6, which is the limit, so the path
holds exactly six registers.

.. list-table::
   :header-rows: 1

   * - register
     - placed by
     - holds the error in cycle
   * - Input register
     - the placer
     - 1 (the sample)
   * - Transition errors, one per lane
     - the placer, with the detector
     - 2
   * - Cycle sum, shift and saturation
     - the placer, with the detector
     - 3
   * - ``ted_mid1_*``
     - the script, x = 81.5 um
     - 4
   * - ``ted_mid2_*``
     - the script, x = 163.1 um
     - 5
   * - Output register
     - the placer
     - 6

No register can be added, so the corridor must meet timing as placed.

Size
----

The record period is 2,048 x ceil(192 / ``LAGS``) cycles. The values that
section Units allows give:

.. list-table::
   :header-rows: 1

   * - ``LAGS``
     - passes
     - record period (cycles)
   * - 96
     - 2
     - 4,096
   * - 64
     - 3
     - 6,144
   * - 48
     - 4
     - 8,192
   * - 40
     - 5
     - 10,240
   * - 32
     - 6
     - 12,288

The build's check stops before synthesis when ``LAGS`` is not a multiple of
8 from 32 to 128, or when ``LAGS`` minus 8 needs no more passes than
``LAGS``. That leaves exactly these five values. The
specification's goal ``bench_record_cycles`` is at most 4,096, so only 96
meets the throughput, and any other value needs the throughput target
changed first.

The size target was about 80,000 instances. The first synthesis at 96 lags
gave 53,311 cells (11,262 registers), of which the array is about 30,000, 299
cells a lag cell. 96 is the largest allowed value and the one nearest 80,000,
so ``LAGS`` stays at 96, and the planned size is corrected to about 55,000
instances, the count of the placed scan netlist. Nothing is padded or cut. The
specification's ceiling is 160,000 cells.

Test and scan
-------------

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` 0
     - 714 ps and 2.0 ns
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` free with an input delay
     - both at 5 ns
   * - ``mbist``
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` 1
     - 714 ps and 2.0 ns

The scan swap stage replaces the flip-flops with their ``SDFH`` scan twins
after the floorplan, and the scan stitch stage links the chains after global
placement. ASAP7's ``SDFH`` cells have only QN, so every flop inverts and a
chain of odd length returns its data inverted. In the first placement the swap
took 11,254 flops and left out the 4 of the reset synchronizers.

The chains of each domain come from ``constraints/scan_chains.tcl``. The
stitch cuts the domain's flops into strips of equal count from west to east,
one strip a chain, and each chain climbs the west half of its strip and comes
down the east half, so that both ends lie near the scan pins on the south
edge.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops in the first placement
     - length
   * - 0 to 14
     - ``clk_sample``
     - 11,141
     - 742 or 743
   * - 15
     - ``hclk``
     - 113
     - 113

The chains follow these rules:

- Each chain holds the flip-flops of one clock domain only, so no lockup latch
  is needed.
- The chains of one domain are balanced within 10% of each other.
- The two flip-flops with asynchronous clear in every ``tce_reset_sync`` stay
  off the chains, because ASAP7 has no scan flop with asynchronous clear. In
  test mode the reset synchronizers are bypassed from the pins.
- No chain ends on a synchronizer's first stage (``meta`` of a
  ``tce_sync``). The stitch moves the nearest other flop to the end of such a
  chain.
- The test enable of every clock gate is ``scan_en``, so gated registers
  shift and stay timed in shift mode.

The sample chains set the shift time, 743 shift cycles at 5 ns (3.7 us a
load). The fabric domain holds 1% of the flops, so it gets one chain of 113,
and the sample domain the other 15. A split of 12 and 4 would give sample
chains of 929 and make each load a quarter longer.

Each scan output leaves its chain's last flop through an AND gate with
``scan_en``. The output is therefore low outside shift, as the RTL's tie has
it, rather than showing a datapath flop that no reset sets. The gate is the
one cell between a chain and its port.

Verification plan
-----------------

The reference model in ``model/`` gives the expected results. The
self-checking testbench is written from the specification by someone other
than the RTL's author, and you select a run with ``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``scan``
     - Reduced scans through the whole record pipeline with a distinct timing
       offset for each record, every entry against the model, and a last
       record followed by ``adc_valid`` low and then a fit
   * - ``lock``
     - Syncs early, twice, late and missing, ``adc_valid`` low in mid-record,
       a reset released mid-pattern, and a late slip (a closing sync at 2,049
       cycles), checking ``ted_valid``, entries and counters
   * - ``config``
     - Window-start and seed writes during capture, each pass and the peak
       search, and a record whose energy lies only in its last words
   * - ``regs``
     - AHB access to every register and the record map, every ERROR case, and
       a peak write between the two words of an entry read
   * - ``resets``
     - Each reset alone at its minimum length, in mid-traffic and in each
       cycle of a crossing, both resets together, from random start states,
       and an access in the first cycle after each reset ends
   * - ``bist``
     - BIST entered in mid-record and during a map read, the ERROR responses,
       and the first record after exit
   * - ``fit``
     - Fits with zero, one, two and more valid offsets, targets, ``tgt_valid``
       and ``fit_error``, and packed entry fields against the model
   * - ``scanrestart``
     - ``scan_start`` while the last record of the previous scan is still in
       flight
   * - ``virus``
     - One record captured live while the array correlates the other, with
       the stimulus of section Power workload and AHB map reads beside them. It prints
       ``record_cycles``, ``ted_latency_cycles``, ``virus_from_ns`` and
       ``virus_to_ns``, and asserts that capture and correlation both run
       throughout that window

The lock-loss interrupt of release 1.2 is tested in the same twelve runs of
the patched testbench (``eco/lock_irq/``):

.. list-table::
   :header-rows: 1

   * - run
     - what it adds
   * - ``lock``
     - A loss by each cause (``adc_valid`` low, early, late and missing sync),
       with capture off and on and bit 4 enabled and masked, the sequence of
       finding ECO-R1 with the stream stopping after it, two losses exactly
       2,049 cycles apart with a clear between them, and a clear racing a loss
   * - ``resets``
     - ``rst_sample_n`` at its minimum length from 2 cycles before to 12
       cycles after a loss, at three ``hclk`` phases, with capture alternating
       so that ``record_dropped`` is swept as well
   * - ``regs``
     - ``ID`` 0x54434502, ``IRQ_ENABLE`` bit 4, and ``hresetn`` at its minimum
       length placed every 2 sample cycles from 16 to 46 cycles before a loss
   * - ``peak``
     - Bit 4 in the enable sequence, two no-half drops 2,048 cycles apart with
       a clear between them, and a write-1-to-clear of ``lock_lost`` at every
       cycle from 8 before to 10 after the loss
   * - ``bist``
     - A loss, a clear, then BIST entry and exit (finding ECO-R2), BIST entry
       with the lock-loss toggle at 1, and a loss 1 to 12 cycles before BIST
       starts

An ``IRQ`` read inside a window where the interface document allows either
outcome is not judged by the model. The testbench then judges bit 4 from the
real times of the loss, the reset edges and the clear. A new ``RISES n`` step
checks that ``irq`` rose exactly n times since the last such step, which shows
that an event arriving with a clear leaves the bit set.

Power workload
~~~~~~~~~~~~~~

The ``virus`` run drives the function as hard as it allows. The pattern
generator is set to a pattern of period 2 (seed ``0x5555``, taps ``0x0080``),
so every sample is a transition and the detector sends an error in every
cycle. With that pattern, the lag cells of one parity take the term
x0 - x1 + x2 - x3 of each streamed word and those of the other parity its
negation. Each record's first word is (64, -64, 64, -63), and the later words
alternate between (-128, 127, -128, 127) and (127, -128, 127, -128), starting
with the first. Every sample bit then toggles in every cycle on the port, in
the capture SRAMs and along the array.

The array streams a pass from ``LAGS`` - 1 samples past the window start, and
pass 1 from 96 samples later. Pass 1 of the correlated record is the pass that
fills the power window, so the run sets the window start to 8,001, which makes
that pass begin at sample 0 with every streamed word on a record word. The
terms are then +255 for the first word and -510 and +510 in turn after it, so
every accumulator swings between +255 and -255 and flips its upper 21 bits in
every cycle of the pass. The pattern bits stay still. A pattern that toggles
every bit in every cycle, together with samples that do the same, leaves each
lag's sign-corrected samples constant, so the accumulators would only count.

Records follow one another with no idle cycle, so capture writes and array
reads take every cycle that the record pipeline allows. AHB map reads run
throughout the power window at one per longest sample-side access (78 cycles),
the spacing at which the model can still place every response. The window is
record 3's capture, 2,048 cycles in which capture and correlation both run.

You select another stimulus with ``model/gen_cases.py virus --virus NAME``
(``random`` and ``alternate``), for a comparison only. The run record Power
workload gives the power of each.

The project's own scripts cover what the sign-off command does not measure.

.. list-table::
   :header-rows: 1

   * - script
     - what it checks
   * - Scan shift simulation
     - A pattern shifted through every chain of the final netlist in shift
       mode, with each chain's inversion
   * - Four-state reset simulation
     - A short run of the netlist with the simulator from an unknown state, in
       which no control output is unknown after each reset
   * - SLVT share
     - SLVT cells are at most 25% of the cells of the final netlist, in
       ``scripts/check_routed.tcl``
   * - Utilization and outline
     - Utilization within 2 points of 62% as defined in section Floorplan, and
       the 2:1 outline
   * - ``scripts/check_floorplan``
     - The placed design and the flow's settings against the floorplan and
       scan targets: keep-outs, pin sides, macro orientation, the 16 chains by
       domain and their balance, and signal layers M1 to M7
   * - Early IR estimate
     - Static drop on the placed database with the bumps as sources, and the
       split of the 2.4%
   * - ``LAGS`` rule
     - The rule of section Size, before synthesis

Sign-off is ``signoff run signoff/bayeux_tce.toml``, at both corners with the
specification's limits and goals (``macro_power_mw`` at least 36.8,
``bench_record_cycles`` at most 4,096 and ``bench_ted_latency_cycles`` at most
6). CI runs ``signoff run signoff/bayeux_tce.toml --only
lock,design,bench,mutants``, ``--only coverage`` and ``--early`` on the placed
database at every landing, together with the flow through detailed routing
and the ECO, the routed and floorplan checks, an equivalence proof of the
routed netlist against the RTL, the scan shift and reset simulations, the
idle rules and the hand-off. ``make signoff`` rebuilds from a clean checkout
to GDS and runs the command and the scripts above. Each miss
stands in ``signoff/pending`` with its figure until it is fixed.

Releases
--------

Release 1.0 was signed off with power and static drop at the typical corner.
Release 1.1 changed no function: it judged power and drop at SS, restated the
hot-spot rule as a share of that corner's supply and runs the hot-spot check
in ``make signoff``. Its routed database is the base of release 1.2.

Lock-loss interrupt (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Calibration firmware steps the head through the offsets and waits for
``record_done`` at each. Before release 1.2 a lost lock showed only as
``record_dropped``, only when a record was open, and up to 4,096 cycles later,
so with capture enabled and no record open firmware had to poll
``PIPE_STATUS.locked``. Release 1.2 raises ``IRQ_STATUS.lock_lost`` (bit 4) at
every loss of lock, with ``IRQ_ENABLE`` bit 4 and ``irq`` over bits 4 to 0, and
``ID`` reads 0x54434502.

Ingress flags a loss in a cycle whose registered lock was set and whose new
lock is clear, while its reset (the sample reset or BIST) is low, so a fall of
the lock at a reset or BIST entry is no loss. The flag moves a fifth event
toggle beside the four existing ones. It crosses to ``hclk`` through its own
``tce_sync``, a last-seen bit and the receiver that every event shares, which
is disarmed while either domain is in reset or the sample side is in BIST.
The toggle is reset by the sample reset only, as the others are, so BIST
entry and exit never move it.

The plan's review feared that a lock could be lost, regained and lost again
within three cycles, so that two toggles 1.4 ns apart would cancel in the
synchronizer (finding ECO-R1), and proposed holding each toggle level for 16
cycles with a pending flag. By the lock rule (section Lock) that cannot
happen. A loss by ``adc_valid`` low or by a missing sync clears
``have_ref``, and a loss by an early sync restarts ``count``, so the lock
returns only at a sync 2,048 valid cycles later, and two losses are at least
2,049 cycles apart. Each toggle level therefore holds for over 700 ``hclk``
cycles (640 in the 1.6 GHz grade), and the change adds no hold counter or pending flag, which would
never act. An assertion of the idle rules checks that the toggle never moves
twice within 16 cycles outside a sample reset.

The change is an ECO on release 1.1's routed database. The RTL, model, case
generator and testbench changes are patches in ``eco/lock_irq/`` that make
applies to a copy under ``build/lock_irq/src/``, and ``rtl/``, ``tb/`` and
``model/`` stay as released, so the base still rebuilds byte for byte. The
patched copy is synthesized with the base's synthesis, and
``scripts/eco_cones.py`` compares that netlist with the base's to find the new
registers and the registers whose next state changed, with their fan-in
cones. ``flow/bayeux_tce/eco_lock_irq.tcl`` copies those cones into the base's
final database, sweeps the gates left without load, creates the new
flip-flops as scan cells, places only new cells, stitches the new flip-flops
into chains of their own clock, hangs them on clock-tree leaves, reroutes the
touched nets and fills. The ECO has its own sign-off configuration,
``signoff/bayeux_tce_lock_irq.toml``, with the same limits, a ``[frozen]``
table against the base's database and goals on the cells and nets it may
change. From release 1.2 on, ``make signoff`` judges the ECO layout, which the
hand-off ships, and ``make signoff_base`` the base.

The plan estimated twelve to fifteen flip-flops and 30 to 80 gates. Without
the hold counter the change needs six flip-flops, and the ECO copied 106 cone
cells, because it takes each changed register's whole fan-in cone from the
patched netlist rather than reusing equal nets of the base. It removed 16
gates, moved no cell and rerouted 231 nets. Setup, hold, clock skew and
static drop kept release 1.1's figures, SLVT went from 12.9% to 12.8% and
power from 82.18 to 82.19 mW (run record ECO lock_irq).

1.6 GHz speed grade (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds a second speed grade, ``bayeux_tce_1600``, which runs
``clk_sample`` at 625 ps (1.6 GHz). It has release 1.2's function, ports,
registers, SRAMs, modes, die and pin placement, and it is implemented on its
own from synthesis to GDS. Release 1.2's layout is not changed and remains the
1.4 GHz grade. The grade's limits are in
``signoff/bayeux_tce_1600.limits.toml``. Every target holds at SS, 0.63 V and
100 C with 5% OCV, and hold at FF as well, in ``func``, ``shift`` and
``mbist``. These targets change with the grade:

.. list-table::
   :header-rows: 1

   * - target
     - 1.4 GHz grade
     - 1.6 GHz grade
   * - ``clk_sample`` in ``func`` and ``mbist`` (BIST runs at speed)
     - 714 ps
     - 625 ps
   * - Bound on the crossings in both directions and on ``rst_sample_n``
     - 714 ps
     - 625 ps
   * - Timing-error latency of 6 cycles
     - 4.28 ns
     - 3.75 ns
   * - Record period of 4,096 cycles
     - 2.92 us
     - 2.56 us
   * - Power of each ``fakeram7_256x32`` and ``fakeram_256x64`` in the
       virus workload
     - 1.6 and 2.4 mW, 36.8 mW in all
     - 1.83 and 2.75 mW, 42.1 mW in all
   * - Utilization of the placed scan netlist (section Floorplan)
     - 62% within 2 points
     - at most 65%, reported against 62%

The SRAM figures are those of the 1.4 GHz grade times 8/7, rounded up, because
an SRAM's power follows its access rate. Everything else is kept: the 21 ps
setup and 8 ps hold uncertainty, ``hclk`` at 2 ns, shift at 5 ns, the port
delays in ps, SLVT at most 25% of the cells, 2.4% static drop per rail and the
hot-spot rule (0.6% of the corner's supply below the mesh, 3.78 mV at SS). Drop
and hot spots are judged on the grade's own virus run at 625 ps.

The grade is built in ``build/1600/``. ``make flow_1600`` copies release 1.2's
patched sources from ``build/lock_irq/src/`` to ``build/1600/src/`` and applies
every patch in ``speed_grade/1600/`` after the lock_irq patches. None changes
the RTL or the testbench. The reference model, its self-tests and the
four-state reset test take the grade's period (section Resets of the interface
document gives the rules at both clocks), and the cases are generated again
from that model. The
copy then goes through the floorplan, grid, scan, clock, route, ECO repair,
fill and GDS scripts of the 1.4 GHz grade. The grade's settings stand in
``flow/bayeux_tce/grade_1600.tcl``, which the flow setup reads last, and in
``constraints/1600/``, where each mode's file sets ``sample_cycle`` to 625 and
reads the base file of that mode. Synthesis runs at high effort. Every grade
setting is a variable whose default is release 1.2's value (``sample_cycle``
714, no detector region, the mode files of ``constraints/``, the utilization
rule of section Floorplan), so the base build does not change. ``make
signoff`` checks this (finding SG-R4) by comparing the rebuilt base and ECO DEF with the
released checksums (``signoff/released_def.sha256``, ``make released_def``).
``make signoff_1600`` rebuilds the grade from clean, runs its own checks with
the testbench at ``+period_ns=0.625`` (``make bench_1600``) and ``signoff run
signoff/bayeux_tce_1600.toml`` with the grade's limits, and writes its views to
``build/handoff_1600/`` (``make handoff_1600``).

At 625 ps a path between two registers of ``clk_sample`` keeps every item of
section Sample cycle except the period, so all of the 89 ps is lost from logic
and wire:

.. list-table::
   :header-rows: 1

   * - item
     - 714 ps (ps)
     - 625 ps (ps)
   * - Clock-to-Q of an LVT scan flop (``SDFHx1``)
     - about 90
     - about 90
   * - Setup
     - about 33
     - about 33
   * - Setup uncertainty
     - 21
     - 21
   * - 5% OCV on the clock paths that are not shared
     - about 15
     - about 15
   * - Skew
     - 15
     - 15
   * - Logic and wire, with 5% OCV on the data path
     - about 540
     - about 450

The plan's review put the share at about 460 ps, which is within the rounding
of the estimated items. A path that just met 714 ps must therefore lose about
a sixth of its delay. Release 1.2's worst path had 22.2 ps of setup slack at
its sign-off, so the 89 ps predict 66.8 ps short at 625 ps, which the
re-timing below measured.

The port delays keep their values in ps, so they take a larger share of the
shorter cycle (46% instead of 40% on ``adc_*`` and 57% instead of 50% on
``ted_*`` and ``tgt_*``), and the block's part of each port path loses the
whole 89 ps:

.. list-table::
   :header-rows: 1

   * - ports
     - period
     - external delay
     - uncertainty
     - left inside the block at 625 ps
     - at 714 ps
   * - ``adc_*``, inputs
     - 625
     - 285
     - 21
     - about 320 ps from the pin to the first register, setup included
     - about 400 ps
   * - ``ted_*``, ``tgt_*``, outputs
     - 625
     - 355
     - 21
     - about 250 ps from the clock for clock-to-Q, buffer and wire
     - about 340 ps
   * - AHB-Lite and ``irq``
     - 2,000
     - 900
     - 50
     - about 1,050 ps either way
     - the same

Release 1.2's routed layout was timed again at 625 ps with the grade's
constraints before any change (run record Speed grade 1600, start). In
``func`` setup at SS 1,615 endpoints failed, the worst by 66.8 ps, with a TNS
of -38.3 ns. ``mbist`` gave the same, ``shift`` had no failure and no hold
check failed at FF. No failing endpoint was a port path, a crossing or an SRAM
read, and the ``ted_error`` port kept 86.5 ps. The failing endpoints fall into
these classes, each with the fix that the grade applies to it:

.. list-table::
   :header-rows: 1

   * - unit
     - cause
     - endpoints
     - worst (ps)
     - fix
   * - ``u_lsq``
     - logic depth
     - 240
     - -66.8
     - Synthesis against 625 ps
   * - ``u_lsq``
     - fan-out
     - 174
     - -64.7
     - Sizing, buffering and Vt swaps in repair
   * - ``u_array``
     - fan-out
     - 230
     - -61.1
     - Sizing, buffering and Vt swaps in repair
   * - ``u_array``
     - logic depth
     - 835
     - -58.2
     - Synthesis against 625 ps
   * - ``u_ted``
     - logic depth
     - 53
     - -48.5
     - Synthesis, and the detector's placement
   * - ``u_peak``
     - logic depth
     - 20
     - -44.6
     - Synthesis against 625 ps
   * - ``u_regs``
     - fan-out
     - 23
     - -36.4
     - Sizing, buffering and Vt swaps in repair
   * - ``u_peak``
     - fan-out
     - 39
     - -25.2
     - Sizing, buffering and Vt swaps in repair
   * - ``u_array``
     - wire
     - 1
     - -4.4
     - Placement and repair

The fixes are taken in order of their reach into the design. Synthesis of the
patched copy against the grade's constraints at high effort takes the 1,148
endpoints of logic depth. The grade's first synthesis at 625 ps gave 56,133
cells at medium effort and 55,279 at high effort, which is kept. Repair after
the clock tree sizes, buffers and swaps thresholds for the 466 endpoints of
fan-out, and it returns SLVT cells to LVT down to 24% as in the 1.4 GHz grade,
so the cap of 25% holds. The floorplan holds the input register and the
detector in a region at the capture buffer's east end and fixes the corridor
stages after it, as described below. An RTL change comes last and only
with a path report that shows a path these steps cannot close. It goes in as a
patch in ``speed_grade/1600/`` that names the report. The grade needed
none.

The timing error still crosses the die in six registers, now in 3.75 ns.
Release 1.2's hops at 625 ps show where the time goes (run record Speed grade
1600, start, positions in um of each register group's centre):

.. list-table::
   :header-rows: 1

   * - hop
     - release 1.2, x (um)
     - length (um)
     - slack at 625 ps (ps)
     - in the grade
   * - Input register ``data_q`` to transition errors ``lane_error``
     - 121.8 to 142.1
     - 22
     - -33.2
     - Inside the detector's region
   * - ``lane_error`` to the cycle sum ``err``
     - 142.1 to 148
     - 10.7
     - -43.1
     - Inside the detector's region
   * - ``err`` to ``ted_mid1_*``
     - 147 to 80.8, westward
     - 75.7
     - +361
     - 43 to 63 um eastward
   * - ``ted_mid1_*`` to ``ted_mid2_*``
     - 80.8 to 162.4
     - 80.4
     - +311
     - 43 um
   * - ``ted_mid2_*`` to the output register ``ted_error``
     - 162.4 to 227.2
     - 76.7
     - +350
     - at most about 43 um
   * - Output register to the east pins
     -
     -
     - +86.5
     - as placed

The two hops with logic failed over 11 and 22 um of wire, while the three
wire-only hops kept over 300 ps across 76 to 80 um. The grade therefore keeps
wire out of the hops with logic and gives the span to the others. The
floorplan script bounds the detector's registers (``u_ingress.data_q*``,
``u_ted.last_*``, ``u_ted.lane_error*``, ``u_ted.any_transition*``,
``u_ted.locked_2*`` and ``u_ted.err*``) to a region of 20 x 16 um,
``ted_region``, at the east end of the west part in the middle band (x = 94.4
to 114.5 um, y = 52.9 to 69.1 um). Both hops with logic then stay inside it,
about as short as in release 1.2, and what they still miss at 625 ps is logic,
which the ``u_ted`` fixes above take. The script fixes the corridor stages before
placement at the thirds of the span from the region's east edge to the core's
east edge (243.54 um), at x = 157.5 and 200.5 um and y = 61.2 um. The hop from
``err`` to ``ted_mid1_*`` is 43 um from the region's east edge and 63 um from
its west edge, the middle hop is 43 um, and the last is the rest of the span
to the output register. ``make hops_1600`` reports each hop's length and
slack on the grade's routed layout. A buffered hop of 50 um is estimated at well under
100 ps at SS, so every wire-only hop keeps a wide margin in a cycle of about
450 ps. The input port path now carries the wire west of the region, from the
pins at x = 0 to ``data_q`` at x = 94.4 to 114.5 um, less than the 121.8 um
over which release 1.2's input paths met the 320 ps budget at 625 ps. The
floorplan check (``make check_floorplan_1600``) holds the registers in the
region, the stages at their points and utilization at 65% or less. With no
region set, which is release 1.2's default, the stages stay at
the thirds of the die width, x = 81.5 and 163.1 um.

A stage point taken from the detector's position in one placement is not used.
The detector has no position before placement, and the placer puts it between
the input register and its load. Stages moved east to follow it pull it east
in the next placement, which lengthens the hop from the input register, the
one that carries the error logic. The region and the stage points are
therefore both set from the floorplan's geometry, and every placement starts
from the same points (finding SG-R1).

The grade's virus power is estimated from release 1.2's figures at SS (run
records ECO lock_irq and Static drop at the slow corner). Switching power scales with the clock, by 8/7 at
625 ps, and leakage does not. Static drop is linear in current, so the drops of
release 1.2 scale by the ratio of the powers, 93.6 / 82.2:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2 at 714 ps
     - 1.6 GHz grade at 625 ps (estimate)
   * - SRAMs
     - 37.0 mW (estimate)
     - 42.1 mW
   * - Logic and clock tree, the rest
     - 44.0 mW
     - about 50 mW
   * - Leakage
     - 1.2 mW
     - 1.2 mW
   * - Total
     - 82.2 mW
     - about 94 mW
   * - Static drop on VDD
     - 11.0 mV (1.74%)
     - about 12.5 mV (2.0%)
   * - Static drop on VSS
     - 9.4 mV (1.49%)
     - about 10.7 mV (1.7%)
   * - Worst 10 um square below the mesh
     - 2.53 mV
     - about 2.9 mV

Both drops stay under 2.4% (15.12 mV) and the worst square under the 3.78 mV
of a hot spot. Leakage grows with the SLVT share, but even if all of it came
from SLVT cells, raising the share from release 1.2's 12.8% to the cap of 25%
would add about 1 mW. The grid is unchanged, so sign-off's drop and hot-spot
checks on the grade's own layout and virus run decide.

Rules that count sample cycles to cover a time on ``hclk`` lose an eighth of
that time at 625 ps. Sixteen sample cycles, for example, are 5.7 ``hclk``
cycles at 1.4 GHz and 5.0 at 1.6 GHz. The event spacing, the minimum reset
lengths and the windows at a reset and at BIST entry are therefore checked
again at 625 ps, and the interface document states them for the grade where
they change (finding SG-R2).

The grade's first full flow, with these settings, measured 62.2% utilization
after placement and 17.4% SLVT cells. After routing and ECO repair the flow's
own timing gave +11.6 ps of ``clk_sample`` setup at SS and +10.1 ps of hold at
FF in all three modes. These are the flow's figures, not sign-off's. That
layout showed one hot spot, at the top of channel 6-7, so the grade also feeds
every channel rail near its middle (``flow(channel_feed_middle)``), and its
global-route repair then took SLVT over the cap, so the flow brings the share
back under 24% after that repair. The grade signed off with +19.4 ps of setup,
+5.7 ps of hold, 23.9% SLVT, 97.1 mW and drops of 1.95% and 1.81% (run record
Speed grade 1600).

Layout revision B (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 implements release 1.2's function again at 714 ps as layout
revision B, with spare cells placed from the start and a version field that a
change of metal alone can set. It keeps the die, pins, macro placement and
grid of release 1.2, and every target of the specification with the limits
of ``signoff/bayeux_tce.limits.toml``. Revision B is the 1.4 GHz layout that
``make signoff`` judges and the hand-off ships. Release 1.2's ECO layout keeps
its own targets (``make signoff_lock_irq``), and release 1.2's layouts and the
1.6 GHz grade still rebuild byte for byte (``make released_def``, finding
SP-R3 for revision B's own checksum).

A fault found after tapeout is then mended by metal masks alone: the change
rewires spare cells that already stand in the base layers, and it sets a new
version by rewiring the version's tie cells. Release 1.2's layout holds no
spare cell, so any such fix there would need new base masks.

The revision is built in ``build/rev_b/`` by ``make flow_rev_b``. The copy of
the sources is release 1.2's (``build/lock_irq/src/``) with the patches of
``rev_b/`` applied after the lock_irq patches. ``rev_b/rtl.patch`` puts bits 7
to 0 of ``ID`` behind the wrapper ``tce_version``, which holds eight bit
cells (``tce_version_bit``), each a ``TIEHIx1`` and a ``TIELOx1`` with the
bit's net on one of them. ``ID`` still reads 0x54434502. No other RTL
changes. ``rev_b/tb.patch`` adds simulation models of the two tie cells. The
model, cases and testbench are release 1.2's. The revision's settings stand
in ``flow/bayeux_tce/rev_b.tcl``, which the flow reads last when ``REVISION``
is ``b``, and each of them defaults to the released layouts' value.

Version field
^^^^^^^^^^^^^

Synthesis keeps the instance ``u_regs.u_version`` as written
(``flow(synth_keep)``), so the tie cell that drives nothing in each bit
stays, and no constant is folded into the read logic. The floorplan script
fixes the sixteen tie cells in eight pairs, tie-high west of tie-low and
abutting, in four rows 4 um above the core's south edge at the middle of the
AHB pins, next to the bus interface's read multiplexer. Cells and nets are
``dont_touch``, and the scan stitch's removal of idle ties passes over them.
The flow runs no tie-fanout repair of its own, and the repair that merges
ties leaves ``dont_touch`` cells alone. The floorplan and routed checks count
the pairs (finding SP-R4).

To set version v in metal, each bit whose value changes has its net moved
from the cell that drives it to the other cell of its pair. Both cells keep
their place, so only wires and vias change.

Spare cells
^^^^^^^^^^^

Spares stand in clusters of one mix, fixed by the floorplan script before
global placement:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``SDFHx1``
     - 2
     - Register, the scan flop of the design's own registers
   * - ``NAND2x1``, ``NOR2x1``
     - 4 each
     - Decode and gating
   * - ``AOI22x1``, ``OAI22x1``
     - 2 each
     - Multiplexers and hold paths
   * - ``XOR2x1``
     - 2
     - Compares and inversions on a bit
   * - ``INVx1``
     - 4
     - Polarity
   * - ``BUFx2``
     - 2
     - Repair of a long or slow new net
   * - ``TIELOx1``
     - 1
     - Holds every spare input of the cluster

A cluster is 23 cells, 10.1 um of row and 2.73 um2, laid in four rows about
2.6 um wide, so that it fits between the taps of a 4.6 um channel row. Its
gates and tie cell are ``dont_touch``, so that no repair removes or resizes
them. Its flip-flops are not, because a ``dont_touch`` flip-flop stops the
clock tree builder (finding SP-R1). They are fixed like the rest, D on the
tie, SE on ``scan_en``, and CLK on the ``clk_sample`` net ahead of every
clock gate, so the tree gives them an ungated leaf. In a cluster of the bus
interface's zone the first flip-flop takes ``hclk`` instead. The scan stitch
then takes every spare flip-flop into the chains of its clock by location,
so a flip-flop that a change takes is already clocked and scannable. Spare
outputs stay open.

The clusters must lie so that every logic cell is within 25 um of one, and
closer where a change is most likely. The floorplan script finds the points
by query. It samples the logic area, the core outside the SRAMs and their
2 um halos, every 2 um, the channels between SRAM pairs included. Each sample
must come within 23 um of a point (25 um less 2 um for a cluster's own size
and for its shift from the point to free sites), and within 14 um in three
zones:

.. list-table::
   :header-rows: 1

   * - zone
     - extent
   * - Bus interface and registers
     - From 10 um west of the AHB pins to the array's east end, up to 24 um
       above the core's south edge
   * - Ingress and detector
     - From the west edge to 8 um east of the capture buffer, 12 um above
       and below mid-height
   * - Corridor and east output registers
     - From the capture buffer's east end to the east edge, 6 um above and
       below mid-height

Seven seeds come first: by the west pins, by the detector's region, 4 um
north of each corridor stage, by the east pins, and at a quarter and three
quarters of the AHB pins. Then a point is added where a sample lies farthest
beyond its radius, moved to the middle of the samples near it that are still
out of reach, until none is. On the revision's floorplan this gives 43
clusters: 13 in the ingress and detector zone, 7 in the corridor zone, 5 in
the bus interface zone and 18 elsewhere, 11 of them in the ten channels
between SRAM pairs. The review's estimate of about 36 covered an open core.
Each channel is 42 um long and 4.6 um wide, and a cluster at its mouth would
leave its far end about 40 um away, so every channel takes one of its own,
and the north record channel two. The 43 clusters hold 989 cells and 117 um2, 0.40% of the core.
The floorplan writes the points to ``build/rev_b/spare_plan.tsv``, and the
floorplan and routed checks hold the layout to it.

Utilization by section Floorplan's measure is reported with and without the
spares (finding SP-R6). Without them it must stay within a point of 62%.

Timing-error path
^^^^^^^^^^^^^^^^^

Revision B takes the 1.6 GHz grade's fix of the timing-error path (finding
SG-R1) at 714 ps. The floorplan script bounds the detector's 96 registers to
a region at the capture buffer's east end, and fixes the two corridor stages
at thirds of the span from the region's east edge to the core's east edge,
before placement, so that release 1.2's 72 um westward first hop goes. The
grade's region of 20 x 16 um kept other cells out and stayed mostly empty.
Revision B sizes the region to its registers: their scan twins take
35.0 um2, and at 50% the region is 70 um2, 9.3 x 7.56 um, from x = 105.2 to
114.5 um and y = 57.2 to 64.8 um. The detector's logic places around it. The
corridor stages stand at x = 157.5 and 200.5 um.

Revision B's first full flow routed with no router violation and met every
target: +34.6 ps of setup at SS and +7.3 ps of hold at FF, 13.1% SLVT, 83.1 mW
with drops of 1.72% on VDD and 1.49% on VSS and no hot spot (run record
Layout revision B, where the hop table before and after stands).

Timing-error mute (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write-path controller integrates the timing errors to steer its write
clock. When firmware changes a laser-power or write-current target during a
calibration, the errors of the next records are integrated too, and before
release 1.5 only a sample reset stopped the stream, which drops the lock and
the open record. Release 1.5 adds ``TED_CTRL.mute`` (bit 2, read and write,
sample side, reset 0). While it reads 1, ``ted_valid`` is low and ``ted_error``
is 0 at the east pins, and the detector, its jitter sums, the records and the
targets run on as before. ``ID`` reads 0x54434503. The specification (section
Timing-error port) gives the first east-pin cycle that a write changes.

The RTL, model, case and testbench changes are patches in ``eco/ted_mute/``,
which make applies to a copy of revision B's sources in
``build/ted_mute/src/``. In the RTL the mute gates only the D inputs of the
east output registers, so the latency and every other path stay as they are.

Metal-only change
^^^^^^^^^^^^^^^^^

The change is made on revision B's routed database and alters only wires and
vias of M1 to M7. Every cell keeps its master and place, fill included, so
only metal masks are cut again. Before the script runs, make compares
revision B's rebuilt DEF with its released checksum (finding SP-R3).

The script ``flow/bayeux_tce/eco_ted_mute.tcl`` finds the signals that the
change reads in revision B's netlist, checks each cell's kind, and takes the
nearest free spare of each kind from the spare list:

.. list-table::
   :header-rows: 1

   * - role
     - spare kind
     - function
   * - ``mute``
     - ``SDFHx1``
     - The register, on an ungated ``clk_sample`` leaf and already in its
       chain
   * - ``mute_value``
     - ``INVx1``
     - ``mute`` from the register's QN
   * - ``write_keep``, ``write_next``
     - ``AOI22x1``, ``NOR2x1``
     - Next state: the command's bit 2 when ``TED_CTRL`` is written, else
       the held value, and 0 in a sample reset. The write and hold terms are
       those of ``cfg_ted_shift``.
   * - ``east_gate``
     - ``NAND2x1``
     - Functional reset or mute, for the reset pins of the east gates
   * - ``read_select``, ``read_base``, ``read_value``
     - ``NOR2x1``, ``INVx1``, ``AOI22x1``
     - Bit 2 of a register read of ``TED_CTRL`` into the read multiplexer

In revision B each east output register's D comes from a ``NOR2`` of the last
corridor stage's QN and the functional reset (sample reset or BIST), because
synthesis folded the reset of those registers into the one gate in front of
each. The plan had counted one new gate for each of the 13 east bits, on the
assumption that this hop carried no logic. One ``NAND2`` of the functional run
term and the mute register's QN gives reset or mute, and the 13 gates' reset
pins move onto it, so the east stream needs one spare gate, not thirteen.
Version bit 0 moves from its tie-low to its tie-high cell, and the tie-high's
idle net goes to the tie-low in exchange.

Every net whose pins change is routed again and no other. The stage
``flow/stages/eco_route_held.tcl`` reads the patched DEF in a scratch session,
holds every other net's wiring as special wiring, the clock nets first, routes
the listed nets, and ``scripts/splice_def.py`` copies their wiring into the
patched DEF (finding SP-R2). The changed layout's clock wiring is compared net
by net with revision B's, and its GDS layer by layer, so that the masks to cut
again are known. Run record Timing-error mute gives the nets, spares and wire
lengths.

The change's sign-off configuration, ``signoff/bayeux_tce_ted_mute.toml``,
keeps base layers, ports, pins, pin order, outline and clock tree frozen from
revision B's DEF, holds added, removed, moved and resized cells at 0, and
holds the rerouted nets at the change's own list.

The change routed its 22 nets with no router violation in 22 s, left every
cell and every clock net's wiring as in revision B, changed the masks of M2
to M7 and V1 to V6 only, and met every target with revision B's margins:
+34.6 ps of setup at SS, +7.3 ps of hold at FF, 83.1 mW with drops of 1.72%
on VDD and 1.49% on VSS (run record Timing-error mute).

Checks of the change
^^^^^^^^^^^^^^^^^^^^

From release 1.5 ``make signoff`` makes the change after it rebuilds
revision B, compares the change's DEF with its released checksum as well,
and judges the change, because the hand-off ships it. Revision B keeps a
target of its own (``make signoff_rev_b``).

The change has no placed stage, so its floorplan check measures utilization
on revision B's placed design, whose cells and places the change keeps.
Release 1.2's ECO check measured its routed layout instead. Without a name
to go by, the equivalence check found no partner for the spare flip-flop that
implements ``cfg_ted_mute`` and ended undecided. The change therefore writes
a table that pairs the two registers by name, and the check reads it.

The spare flip-flops are fixed but not ``dont_touch`` (section Spare cells),
so a repair in a later flow could resize them. The change runs no repair of
its own. Its one ``NAND2x1`` drives the reset pins of the 13 east gates over
51 um, and no spare ``BUFx2`` was put behind it, since the worst data slew of
294 ps at SS passes the 320 ps limit and every further net is one more net to
route (run record Timing-error mute). Release 1.6 puts one there (section Trunk spacing and east reset buffer).

Trunk spacing and east reset buffer (release 1.6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree's 24 trunk nets carry the non-default rule ``CTS_NDR_0``,
which doubles the spacing of every layer (0.036 um on M1 to M3, 0.048 um on M4
and M5, 0.064 um on M6 and M7) at the layers' own widths. Release 1.5's held
routing saw every untouched net as special wiring, so the router spaced the
new wires from the trunks by the layer rules alone. Measured on the shipping
layout, two of its nets ran at 0.032 um beside a trunk on M6 and M7:
``spare_41_sdfhx1_2_QN`` (the mute register's output) for 8.2 um and 4.4 um
beside ``clknet_leaf_6_clk_sample``, and ``net1696`` for 0.17 um beside
``clknet_2_0_0_clk_sample``. Revision B's own routing keeps the rule
everywhere.

Release 1.6 is a second change of metal alone, on release 1.5's routed
database, which make first compares with its released checksum. It adds no
function, so ``ID`` still reads 0x54434503 and the equivalence reference is
release 1.5's patched RTL. The script ``flow/bayeux_tce/eco_trunk_fix.tcl``
does two things:

- It takes the free spare ``BUFx2`` nearest the east ``NAND2``
  (``spare_39_bufx2_1``, 1.1 um away), drives it from ``ted_mute_east`` and
  moves the 13 reset pins of the east gates to its output. The worst data slew
  at SS falls from 294 ps to 256.7 ps against the 320 ps limit.
- It routes again the nets that the buffer changes and the two nets beside the
  trunks, five in all. In the scratch session of the held routing, every trunk
  wire that carries the rule is wrapped in a routing obstruction widened by the
  rule's spacing less the layer's, so the router keeps the rule from it. The
  obstructions are removed and the router checks the layout again before the
  wiring is spliced, and the trunks keep their own wiring exactly. Where a trunk
  enters a cell pin, the DEF tapers it to the default rule, and that stretch
  gets no obstruction.

The held routing takes the obstructions only when ``ECO_KEEPOUT_RULE`` names
the rule, so release 1.5 rebuilds byte for byte. The configuration
``signoff/bayeux_tce_trunk_fix.toml``, ``name = "bayeux_tce-trunk_fix"``,
includes the locked limits, starts its ``[frozen]`` table from release 1.5's
DEF with the keeps of release 1.5, and holds every cell goal at 0 and
``nets_rerouted`` at exactly 5. The project's checks run on the new layout,
with the wiring and mask comparisons made against release 1.5, and the trunk
spacing check over the nets of both changes. From release 1.6 ``make
signoff`` builds this change after release 1.5 and judges it, because the
hand-off ships it.

Layout revision C (release 1.7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision C is an all-layer revision of the 1.4 GHz grade. It has release
1.6's function in whole RTL files, draws less power in the correlation array,
and keeps revision B's die, pins, macro placement, grid, detector region,
corridor points and spare-cluster rules (``flow/bayeux_tce/rev_c.tcl`` takes
revision B's settings). ``ID`` reads 0x54434504. No port, register field,
clock, mode or SRAM changes, so the chip sees the same block with a lower
virus power.

Source
^^^^^^

The units that revision C changes are whole files in ``rev_c/rtl/``, and
make assembles revision C's source in ``build/rev_c/src/`` from ``rtl/`` and
those files, so releases 1.0 to 1.6 still build from the same checkout.

.. list-table::
   :header-rows: 1

   * - file
     - what it holds
   * - ``bayeux_tce.v``
     - The lock-loss event's wiring and the mute of the east stream at the
       D inputs of the east output registers
   * - ``tce_ahb_regs.v``
     - ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 4 with the lock-loss toggle and
       its ``tce_sync``, ``TED_CTRL.mute``, and the version field set to 4
   * - ``tce_ingress.v``
     - The lock-loss event from the fall of ``locked``
   * - ``tce_version.v``, ``tce_version_bit.v``
     - Revision B's version ties, one tie-high and one tie-low cell a bit
   * - ``tce_lag_cell.v``
     - Biased accumulation with the upper bits behind a clock gate (below)
   * - ``tce_corr_array.v``
     - The lag cells' reset and scan enable for that gate

The lock-loss registers are ordinary RTL, clocked by the tree builder like
every other register, and the east reset fan-out is left to the flow's
repair. The bench, model and tests are release 1.6's, with two patches of
revision C's own: ``rev_c/id.patch`` changes the ``ID`` value and the
expectations that read it (model, case generator, model tests and the
four-state reset bench), and ``rev_c/virus.patch`` adds virus stimuli and
makes the hardest of them revision C's virus. ``make fold_equivalence_rev_c``
proves the folded units, without the power change and with the version set
back to 3, equal to release 1.6's patched RTL at every register and port.

Biased accumulation
^^^^^^^^^^^^^^^^^^^

Before revision C, each lag's term (the sum of four signed samples, each
added or subtracted by its pattern bit, -512 to +512) was added in two's
complement. Under the virus the terms swing between large positive and large
negative values, so each 22-bit accumulator crossed zero in every cycle and
flipped 21 of its 22 bits, a sign-extension ripple that the function does not
need. Revision C offsets each lane by +128 (its sign bit inverted), so the
term register holds the term plus 512, 0 to 1,024, in 11 unsigned bits. A pass
adds exactly 2,048 terms, whose offsets add up to 2^20, so on the pass's first
term the accumulator loads the term plus -2^20 instead of adding it. At the
copy it then holds exactly the two's-complement sum of release 1.6, and the
shadow chain, profile store and peak unit are unchanged.

Exactness rests on every lag adding exactly 2,048 terms between its load and
its copy, in every group, pass and record, back-to-back records included. The
array's load and copy strobes are those of release 1.0, which give each lag
that count. The bench's records check the sums bit for bit through the
profile and the map entries, and ``make lag_cell_test`` checks the cell alone
against the model's sums at the range limits: every term at -512 and at +512
for a whole pass, sums at +-(2^20 - 1), terms that carry through the top bits,
random passes back to back, and lags of a record from the model. ``make
lag_cell_test_bad`` sees the test fail on cells whose load constant is
changed.

The accumulator never falls within a pass, so bit k of 11 and above changes
at most about 2^(21-k) times a pass. The low 11 bits still ripple, and terms
near +507 and -507 in turn flip about 11 of the 22 bits in every cycle.

Gated upper part
^^^^^^^^^^^^^^^^

A term is at most 1,024, so the low 11 bits carry into the upper 11 at most
once a cycle and, over a pass, in at most one cycle in two. The upper 11 bits
are therefore a counter of those carries behind a clock gate of their own
(``tce_clock_gate``), which a load, a carry or the sample reset opens and
whose test enable is ``scan_en``, as for every gate. On a load the upper bits
take 0x600, the upper half of -2^20, and the low bits the term alone, since
the term cannot carry. The gate's enable comes from the low bits' adder, so
the path ends at the gate's latch, whose clock arrives earlier than the
registers' that it feeds. That path is judged after clock tree synthesis
with propagated clocks (``make gate_paths_rev_c``).

Virus of revision C
^^^^^^^^^^^^^^^^^^^

The virus of section Power workload (``flip``) was chosen for two's-complement
accumulators. Against biased ones the zero crossing moves no upper bit, and
the toggle rate depends on each pass's first term as much as on the terms'
size. Revision C's virus is therefore derived again on its final routed
layout, from the power record's stimuli and those below, each through
sign-off's power and IR checks at SS with its own output folder (``make
virus_candidates``). Revision B is measured on the same stimuli.

.. list-table::
   :header-rows: 1

   * - stimulus
     - pattern
     - terms
   * - ``borrow``
     - All ones but bit 0 (seed 0xFFFE, taps 0x0008), so every lag weighs its
       samples +1 and all 96 lags take the same terms
     - +507 and -507 in turn after a first term of +2, so that a borrow or a
       carry runs through the low 11 bits in every cycle (11 of 22 bits, the
       most that any terms give)
   * - ``borrow_flip``
     - ``flip``'s pattern of period 2
     - Near +507 and -507, with one parity of lags aligned for the borrow
   * - ``alternate411``
     - ``flip``'s pattern
     - +411 and -411 in turn
   * - ``carry``
     - As ``borrow``
     - +507 and +5 in turn, which carry into the upper bits in three cycles of
       eight, against the gated upper part
   * - ``calibration``
     - The calibration runs' pattern (seed 0xFFFF, taps 0x6000)
     - An ordinary record read back through the channel with noise, for
       comparison

``scripts/accumulator_toggles.py`` gives each stimulus's accumulator toggles
from the model before any run. The hardest stimulus by sign-off's power
becomes revision C's virus (``VIRUS_STIMULUS`` in its copy of the case
generator), and its run keeps the window's assertion and its figures. On the
final layout that is ``alternate411``, with 39.65 mW of logic and 0.477
accumulator toggles per bit and cycle, while ``flip`` stays the hardest on
revision B (run record Layout revision C).

Sign-off
^^^^^^^^

``signoff/bayeux_tce_rev_c.toml``, ``name = "bayeux_tce-rev_c"``, includes the
locked limits, so every target holds as for revision B, and adds a goal of at
most 42.0 mW on ``power_mw`` less ``macro_power_mw`` (the logic power), 9%
below revision B's 46.1 mW on its own virus. The project's checks run on
revision C's layout, with the spare report, the version ties' pair check and
the hop table. ``make signoff`` rebuilds every released layout and compares
its DEF with its released checksum, revision C's included from release 1.7,
and judges revision C with its hand-off and the chip-level model check.
Revision B and its metal changes keep their own targets (``make
signoff_rev_b``, ``judge_ted_mute``, ``judge_trunk_fix`` and ``make
test_rev_b``).

The 1.6 GHz grade on revision C (release 1.8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.6 GHz grade of release 1.3 carries release 1.2's function (``ID``
0x54434502, no ``TED_CTRL.mute``) and has no spare cells or version ties.
Release 1.8 builds the grade again from revision C's source, so that both
grades have one function and one ``ID``, 0x54434504, which names the function
and not the grade. The grade gains revision C's biased, gated accumulation,
its spare clusters and version ties, and it becomes the grade that ships.
Release 1.3's grade layout still rebuilds and keeps its checksum.

Source
^^^^^^

Make copies revision C's assembled source into ``build/1600_rev_c/src/`` and
applies release 1.3's grade patches (``speed_grade/1600/``, reset lengths and
model timing from the period) and then the grade's own
(``speed_grade/1600_rev_c/``), in that order. The RTL is revision C's, file
for file. The one patch of the grade's own restates the mute's window for
625 ps. At 625 ps the request reaches the sample side 2,000 ps, 3.2 cycles,
after the data phase starts, so the first changed east-pin cycle is the 8th
or 9th after the cycle in which the data phase starts, the later one from a
phase of 500 ps, and the data phase ends by the 7th. The patch derives these
from the periods (floor(2000/T) + 5, ceil(2000/T) + 5 and ceil(4000/T), which
give 7, 8 and 6 at 714 ps) and adds writes of ``mute`` whose data phases start
542 and 583 ps into a sample cycle. The other rules that the bench states in
sample cycles over ``hclk`` time were checked again at 625 ps with ``mute``
in. They hold, and the interface document gives the mute's window at both
clocks.

Layout
^^^^^^

``flow/bayeux_tce/rev_c_1600.tcl`` takes revision C's settings after the
grade's, so the grade keeps its die, pins, macro placement, grid with the
channel rails fed at their middle, its 20 by 16 um detector region and the
corridor points after it, and gains revision B's spare clusters (every logic
cell within 25 um of one) and the version ties in pairs. Utilization by the
floorplan check's measure may reach 65% with the spares, and is reported
with and without them.

Timing at 625 ps
^^^^^^^^^^^^^^^^

The locked limits of the grade hold unchanged. The gate enable of the upper
accumulator part is new at this clock, and was expected to miss by about
36 ps with revision C's cells. It is judged after clock tree synthesis with
propagated clocks at SS (``make gate_paths_1600_rev_c``). If it failed there,
the enable would come from a flip-flop, with the carry still pending at the
copy added into the copied sum. Synthesis at 625 ps builds the low adder for
that clock, so the enables met it after the first clock tree and the
fallback was not taken. No multicycle or false path is placed on the enable.

Power
^^^^^

The grade's virus is chosen on its routed layout from the eight stimuli of
revision C's table, each at 625 ps through sign-off's power and IR checks at
SS, on release 1.3's grade layout and on the new one. Logic power
(``power_mw`` less ``macro_power_mw``, with the SRAMs at the grade's 1.83 and
2.75 mW) on the grade's virus must be at most 48.5 mW, 11.8% below release
1.3's 55.0 mW. Revision C's ratio of 39.65 to 46.15 mW gives about 47.3 mW,
and its saving by kind scaled by 8/7 about 47.6 mW. The static drop stays at
most 2.4% per rail at SS on the grade's own virus. Hot spots were expected,
since revision C's worst square below the mesh scaled to 3.9 to 4.1 mV at the
grade's clock and power, and they are judged on the first routed layout
before anything else. Any grid change would be a grade setting whose default
keeps the released grid.

The first routed layout had no hot spot (worst square 3.16 mV below the mesh
on VDD), so the grid stayed as it was. Of the eight stimuli ``alternate411``
is the hardest on the new layout, with 47.63 mW of logic and 0.477
accumulator toggles per bit and cycle, so revision C's virus patch gives the
grade's virus and the grade has no stimulus patch of its own (run record The
1.6 GHz grade on revision C).

Sign-off
^^^^^^^^

``signoff/bayeux_tce_1600_rev_c.toml``, ``name = "bayeux_tce_1600-rev_c"``,
includes the grade's locked limits and adds the 48.5 mW goal. ``make
signoff`` builds the grade beside revision C, matches both DEFs with the
released checksums, and judges each with its project checks, hot-spot
check, hand-off and model check. CI runs the grade's RTL checks at 625 ps,
while its layout is built outside CI (``make test_1600_rev_c``).

Bus answers and scan marks (release 1.9)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.9 mends four faults of the function of release 1.6, which both
grades of revision C carried. The units that change are written again in
``rev_c/rtl/`` (``tce_ahb_regs``, ``tce_ingress``, ``tce_corr_array``,
``tce_peak``, ``tce_record_store`` and the top), so both grades take them
with revision C's source. ``ID`` stays 0x54434504. The ports, the register
map and every rule of the interface document stay as they were, and the
rules that the design now meets in a new way are stated there.

.. list-table::
   :header-rows: 1

   * - fault
     - mend
   * - ``CTRL`` = 0x3 fitted the entries that its own ``scan_start`` had
       cleared, because the fit took its mask on the edge that cleared them
     - ``zone_valid`` reads 0 in the ``scan_start`` cycle, so the fit of
       the same write finds no valid entry
   * - A BIST hold of one or two cycles could pass between two ``hclk``
       edges unseen, while the sample side dropped the bus request, so the
       bus waited for ever
     - The sample side answers every request once: an acknowledge when it
       has done it, a refusal when a sample reset or BIST holds the
       function. The fabric side waits for the answer alone.
   * - A write done on the edge before BIST held the function could get
       ERROR, because its acknowledge and the fall of the ready flag
       crossed on one ``hclk`` edge and the ready flag was read first
     - The ready flag is no longer read while a request waits, and no
       reset moves the acknowledge, so an acknowledge always means done
   * - ``SCAN_ID`` wraps at 256, so a record opened 256 scan starts earlier
       matched it again and its entry became valid
     - Each record carries a closed mark instead of the scan number. Any
       ``scan_start`` after the opening sync sets it, however many come.

The answer toggles, ``ack_toggle`` and the new ``refuse_toggle``, each cross
to ``hclk`` through a ``tce_sync``. They are cleared only while the fabric
side is down (``fabric_up`` low at the sample side), where nobody waits.
Requests that arrive then are absorbed without an answer, as before, and a
command under way when the sample side sees ``fabric_up`` fall is dropped
with its record-store request and gets no answer either. The fabric resets
its request toggle two ``hclk`` edges after ``fabric_up`` falls, so the
sample side always sees the fabric down before the toggle moves. The request
receiver (``request_seen``), both answer toggles and the read data
(``sample_value``) take neither the sample reset nor BIST. The receiver
follows the request toggle while the function is held, so a reset raises no
request of its own. A request that meets a sample reset or a BIST hold, or
that is under way when either starts, gets the refusal, and the bus answers
ERROR with no effect. An
access that the sample side did before the hold gets OKAY, and its write
stays through BIST, since BIST keeps the configuration. The fabric side still
reads the ready flag in ``BUS_DECODE``, where a sample domain in reset or BIST
gives ERROR after one wait state without a request.

The closed mark is one flip-flop in each place that holds a record's tag: one
for each capture half in ingress, the running and done copies in the array,
and the peak unit's held tag. A half that opens clears its mark, and every
``scan_start`` sets every mark. Where a tag is copied, a ``scan_start`` in the
copy cycle sets the copy's mark, because the source's own mark sets only on
the edge of the copy. The ``scan_start`` pulse is high in the cycle after the
edge on which ``SCAN_ID`` advances, and a half opens on the edge that ends the
input-register cycle of its sync. A pulse in that cycle therefore advanced
``SCAN_ID`` on the edge that ended the sync's pin cycle, the record belongs
to the new scan, and opening loads its mark clear. A pulse in any later cycle
sets it. The record store drops the entry write of a closed
record, and the 8-bit scan number is no longer carried with the tag.
``SCAN_ID`` still reads 8 bits and wraps.

Each fault has a directed test of its own that fails on release 1.6's source
and passes on release 1.9's, run by ``make test``: ``tests/bist_access/``
for the bus answers at both clocks, and ``tests/scan_rules/`` for the fit
order and the closed mark. Both shipping layouts are built again from the new
source by the flow, with revision C's and the grade's settings unchanged.
