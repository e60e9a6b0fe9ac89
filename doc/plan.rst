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
``offset`` and ``zone`` from ``POSITION``, ``start`` from ``WINDOW``, ``seed``,
``taps`` and ``SCAN_ID``.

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

The correlation is circular because the pattern repeats every 8,192 bits. |y|
is at most 2^20, so y is exact in 22 signed bits and never saturates. Pass q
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

A record's jitter sums run over its transitions n = 0 to 8,191 (transition 0
uses x[-1] and s[8191]):

- ``jitter_sum`` = sat_s((sum of e[n]) >> 3, 16);
- ``jitter_sq`` = sat_u((sum of e[n]^2) >> 4, 24).

Entry
~~~~~

The peak unit packs ``position``, ``width``, ``jitter_sum`` and ``jitter_sq``
as the interface document's record map gives, and writes entry
64 x ``zone`` + ``offset`` of the tag. The write is dropped when the tag's scan
number is not the current ``SCAN_ID``. Otherwise the entry's valid flag sets,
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
it. Status and events cross back through synchronizers and toggle handshakes.
Every event receiver re-arms while either domain is in reset.

The minimum reset lengths of the interface document cover, for
``rst_sample_n``: the synchronizer and its two extra stages (4 cycles), one
cycle of reset in every register, the fabric side seeing the sample domain in
reset through its synchronizer and dropping its request (4 ``hclk`` cycles),
and the sample side re-arming its receivers after that (4 cycles). 24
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
       ``tag_offset[5:0]``, ``tag_zone[3:0]``, ``tag_scan[7:0]``,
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
       ``offset``, ``zone``, ``scan``, ``jit_sum``, ``jit_sq``
   * - ``u_peak``
     - ``u_records``
     - ``wr_req``, ``wr_index[9:0]``, ``wr_entry[63:0]``, ``wr_scan[7:0]``;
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
A request is held until its grant. It keeps the 1,024 valid flags and offers
them as ``valid_word[31:0]`` for ``valid_sel[4:0]`` and as ``zone_valid[63:0]``
for ``zone_sel[3:0]``, both combinational. It takes ``scan_start`` (pulse) and
``scan_id[7:0]``, and pulses ``written`` for each entry that it writes.

``u_lsq`` takes ``fit_start`` (pulse), ``fit_zone[3:0]``, ``lp_base``,
``lp_gain``, ``wc_base``, ``wc_gain``, ``zone_valid[63:0]`` and the fit port.
It drives the east target registers and ``tgt_valid`` directly, and gives
``fit_slope[15:0]``, ``fit_curve[15:0]``, ``fit_count[6:0]``, ``fit_busy``,
``fit_failed`` (level), ``fit_done`` and ``fit_error`` (pulses).

``u_regs`` holds the AHB slave, ``ID``, ``STATUS``, ``IRQ_STATUS``,
``IRQ_ENABLE`` and ``irq`` on ``hclk``, and the sample-side register file, the
three counters and ``SCAN_ID`` on ``clk``. It gives the configuration
(``cfg_capture``, ``cfg_offset``, ``cfg_zone``, ``cfg_start``, ``cfg_seed``,
``cfg_taps``, ``cfg_ted_shift``, ``cfg_fit_zone``, ``cfg_lp_base``,
``cfg_lp_gain``, ``cfg_wc_base``, ``cfg_wc_gain``), the command pulses
(``scan_start``, ``fit_start``) and ``scan_id``. It takes the status levels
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
