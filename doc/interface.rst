Bayeux-TCE interface
====================

Bayeux-TCE sits in the read-to-write path of the drive. Equalized ADC samples
enter on the west edge, timing errors and write-path targets leave on the east
edge, and firmware reaches the block over a 32-bit AHB-Lite slave port on the
south edge. This document gives everything that can be seen at the ports and in
the registers. The arithmetic behind the results is in the plan, section
Function. It describes release 1.3, which adds a second speed grade,
``bayeux_tce_1600``, with ``clk_sample`` at 625 ps and the function of release
1.2, the release that added the lock-loss interrupt (section Releases gives what
each release did). Where a figure differs between the grades, both are given.
It also gives ``TED_CTRL.mute`` and ``ID`` 0x54434503 of release 1.5, a
change of metal alone on revision B of the 1.4 GHz grade, and ``ID``
0x54434504 of layout revision C (release 1.7), which has the same ports and
registers. Both grades ship from release 1.9, which mends four rules below
that earlier releases broke (section Releases).

Ports
-----

Every functional output is driven by a register, and each scan output by its
chain's last register through an AND gate with ``scan_en``. Every input goes
to a register or to a synchronizer.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk_sample``
     - in
     - 1
     -
     - west
     - Sample clock, 1.4 GHz (714 ps), or 1.6 GHz (625 ps) in
       ``bayeux_tce_1600``
   * - ``rst_sample_n``
     - in
     - 1
     - async
     - west
     - Sample-domain reset, active low
   * - ``adc_data``
     - in
     - 32
     - ``clk_sample``
     - west
     - Four signed 8-bit samples, lane 0 in bits 7:0 is the earliest
   * - ``adc_valid``
     - in
     - 1
     - ``clk_sample``
     - west
     - The four samples of this cycle are valid
   * - ``adc_sync``
     - in
     - 1
     - ``clk_sample``
     - west
     - Lane 0 of this cycle carries pattern bit 0
   * - ``ted_valid``
     - out
     - 1
     - ``clk_sample``
     - east
     - ``ted_error`` holds the error of a cycle with at least one transition
   * - ``ted_error``
     - out
     - 12
     - ``clk_sample``
     - east
     - Signed timing error of that cycle, 0 when ``ted_valid`` is low
   * - ``tgt_valid``
     - out
     - 1
     - ``clk_sample``
     - east
     - High for one cycle when new targets appear
   * - ``tgt_laser_power``
     - out
     - 12
     - ``clk_sample``
     - east
     - Laser-power target, unsigned
   * - ``tgt_write_current``
     - out
     - 12
     - ``clk_sample``
     - east
     - Write-current target, unsigned
   * - ``hclk``
     - in
     - 1
     -
     - south
     - Fabric clock, 500 MHz, asynchronous to ``clk_sample``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - south
     - Fabric-domain reset, active low, released synchronously to ``hclk``
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - south
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - ``hclk``
     - south
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - south
     - Interrupt, active high, level
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - Test mode: reset synchronizers bypassed from the pins
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - Scan shift enable, also the clock gates' test enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - both
     - south
     - Scan chains 0 to 14 on ``clk_sample``, 15 on ``hclk``. The outputs are tied low in the RTL. Once scan is inserted each output is its chain's end gated by ``scan_en``, so it is low whenever ``scan_en`` is low.
   * - ``mbist_en``
     - in
     - 1
     - async
     - south
     - Memory BIST request, synchronized to ``clk_sample``
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1
     - ``clk_sample``
     - south
     - BIST finished, and BIST found a fault

Sample port
-----------

The drive's PRBS pattern restarts from its seed every 8,192 bits, and
``adc_sync`` marks the cycle whose lane 0 carries pattern bit 0. Samples arrive
four to a cycle with no backpressure. A cycle with ``adc_valid`` low carries no
samples, and ``adc_sync`` is ignored in it.

Ingress is locked in a cycle when ``adc_sync`` has come exactly 2,048 valid
cycles after the previous ``adc_sync``, and stays locked while every later sync
comes on time and ``adc_valid`` stays high. The exact rule is in the plan,
section Lock. A cycle with ``adc_valid`` low, a sync at any other cycle and a
missing sync each clear the lock, and so does a reset.

A record is the 2,048 cycles (8,192 samples) that start at a sync. A record
starts on a sync in a locked cycle, while ``ENABLE.capture`` is set and a half
of the capture buffer is free. The sync that follows 2,048 cycles later must
keep the lock, or the record is dropped. This closing sync can open the next
record as well. A record that loses its lock at any cycle up to and including
its closing sync is dropped and counted in ``SYNC_ERRORS``. A sync that would
start a record when no half is free is counted in ``NO_HALF_DROPS``, and the
samples of that record are not kept.

Timing-error port
-----------------

The detector checks every pattern transition of the live stream. For each cycle
that holds at least one transition while ingress is locked, ``ted_valid`` is
high and ``ted_error`` holds the saturated sum of the cycle's transition errors
(the plan, section Timing-error detector). The error for a transition whose
later sample is driven on ``adc_data`` in cycle 0 appears on ``ted_error`` in
cycle 6. In every other cycle ``ted_valid`` is low and ``ted_error`` is 0.

From release 1.5, while ``TED_CTRL.mute`` reads 1, ``ted_valid`` is low and
``ted_error`` is 0 in every cycle. The detector, its jitter sums, the records
and the targets run on as before, so a record captured while the pins are
muted holds the same jitter sums. A sample reset clears ``mute``, and BIST
keeps it, as it keeps the other configuration registers.

``mute`` gates only the inputs of the east output registers, so the first
east-pin cycle that a write of ``mute`` changes is the cycle after the one in
which the write commits on the sample side, that is, after the ``clk_sample``
edge on which ``TED_CTRL`` takes the new value. The write reaches that edge
through the register handshake. The slave launches its request on the
``hclk`` edge that ends the first cycle of the data phase, 2.8 ``clk_sample``
cycles after the data phase begins (3.2 at 625 ps). The request's synchronizer
takes it on the first ``clk_sample`` edge after that, and the write commits on
the third edge after the one that took it. Counted from the ``clk_sample``
cycle in which the write's data phase begins, the synchronizer takes the
request 3 or 4 edges later (4 or 5 at 625 ps), so the first changed east-pin
cycle varies by one with the phase of the two clocks (design review, finding
SP-R5):

.. list-table::
   :header-rows: 1

   * - counted from
     - first east-pin cycle that a write of ``mute`` changes, at 714 ps
     - at 625 ps
   * - the commit on the sample side
     - 1 cycle later, exactly
     - 1 cycle later, exactly
   * - the ``clk_sample`` cycle in which the data phase begins
     - 7 cycles later at the earliest and 8 at the latest
     - 8 cycles later at the earliest and 9 at the latest

Every east-pin cycle before the earliest shows the state from before the
write, and every cycle from the latest on shows the new state. The first
changed cycle is the earlier one when the data phase begins less than 142 ps
after a ``clk_sample`` edge at 714 ps, or less than 500 ps at 625 ps, and the
later one when it begins later. Near that point the request meets a
``clk_sample`` edge, and either cycle may come.

A write of ``TED_CTRL.shift`` acts at the cycle-sum register, three registers
before the pins, so the first east-pin cycle that it changes comes three
cycles after the one that a write of ``mute`` committed on the same edge
would change.

A write whose address phase starts on the first ``hclk`` edge after a
``clk_sample`` cycle begins its data phase within two ``hclk`` cycles of that
cycle, by the 6th ``clk_sample`` cycle after it at 714 ps and by the 7th at
625 ps. Its first changed east-pin cycle therefore comes no later than the
14th cycle after it at 714 ps and the 16th at 625 ps.

Target port
-----------

After a successful fit, ``tgt_laser_power`` and ``tgt_write_current`` change to
the new targets and ``tgt_valid`` is high for exactly that one cycle. The
targets then hold until the next successful fit. Both targets change in the
same cycle, so the write-path controller never sees a mixed pair. A failed fit
leaves the targets unchanged and ``tgt_valid`` low. After a sample reset or
during BIST the targets are 0 and ``tgt_valid`` is low.

AHB-Lite port
-------------

The slave decodes ``haddr[15:0]`` and takes a transfer when ``hsel``,
``htrans[1]`` and ``hready`` are high. IDLE and BUSY transfers get a zero-wait
OKAY response. ``hburst`` and ``hprot`` are ignored, so a burst is a sequence
of single transfers. Every transfer to a register or to the map is a 32-bit
access. The slave answers with an ERROR response and no effect to:

- a transfer whose ``hsize`` is not 2 (32 bits);
- a transfer whose ``haddr[1:0]`` is not 0;
- an address that is not in the register map;
- a write to a read-only register or to the record map;
- an access to a sample-side register or to the map while the sample domain is
  in reset or in BIST (``STATUS.sample_ready`` low).

Fabric-side registers answer with one wait state. An ERROR response comes
after one wait state and takes two cycles, as AHB-Lite requires: ``hresp``
high with ``hreadyout`` low, then ``hresp`` high with ``hreadyout`` high.
Sample-side registers and the map cross to the sample clock with a request
and acknowledge handshake, so they take more wait states. An access that
meets a sample reset or BIST while it waits gets its two ERROR cycles after
the wait states that it has had. A sample-side access completes within 32
``hclk`` cycles at either sample clock, which includes the wait behind a fit
that holds the record store, and however short a BIST run it meets.

An access to the sample side that is in flight when a sample reset or BIST
starts completes with ERROR and no effect, or with OKAY if the sample side
had already done it. A write answered OKAY before BIST stays, because BIST
keeps the configuration. One answered OKAY before a sample reset is then
cleared by the reset.

``hrdata`` is loaded on the ``hclk`` edge on which ``hreadyout`` rises at the
end of a read, which starts the last cycle of the data phase, so the master
samples it on the edge that ends that cycle. A fabric reset clears it to 0.
It holds its value between transfers and through an ERROR response. The value
that a write leaves on it is not defined.

Register map
------------

Addresses are byte offsets. Fields that are not listed read as 0 and ignore
writes. Sample-side registers take their reset values at a sample reset. The
configuration registers and ``SCAN_ID`` keep their values through BIST, while
the counters, ``PIPE_STATUS``, the fit results and ``TARGETS`` return to their
reset values, because BIST holds the function in reset. Fabric-side registers
take their reset values at a fabric reset.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - side
     - access
     - fields (bits) and reset value
   * - 0x000
     - ``ID``
     - fabric
     - RO
     - Block identity and version, 0x54434502 (0x54434501 in releases 1.0
       and 1.1, 0x54434503 in releases 1.5 and 1.6, 0x54434504 in revision C
       from release 1.7). Bits 31 to 8 are fixed. From
       release 1.4 bits 7 to 0, the version, are set in metal: each bit is
       wired to one of a tie-high and a tie-low cell placed side by side, and
       a new version moves the bit's net to the other cell. Release 1.5 moves
       bit 0's net to its tie-high cell.
   * - 0x004
     - ``STATUS``
     - fabric
     - RO
     - ``sample_ready`` (0): the sample domain is out of reset and not in BIST; ``bist_active`` (1)
   * - 0x008
     - ``IRQ_STATUS``
     - fabric
     - RW1C
     - ``record_done`` (0), ``record_dropped`` (1), ``fit_done`` (2), ``fit_error`` (3), ``lock_lost`` (4); reset 0
   * - 0x00C
     - ``IRQ_ENABLE``
     - fabric
     - RW
     - Same bits as ``IRQ_STATUS``; reset 0
   * - 0x040
     - ``CTRL``
     - sample
     - WO, reads 0
     - ``scan_start`` (0), ``fit_start`` (1), ``count_clear`` (2); each is a command taken when written as 1
   * - 0x044
     - ``ENABLE``
     - sample
     - RW
     - ``capture`` (0); reset 0
   * - 0x048
     - ``POSITION``
     - sample
     - RW
     - ``offset`` (5:0), ``zone`` (11:8); reset 0
   * - 0x04C
     - ``WINDOW``
     - sample
     - RW
     - ``start`` (12:0), first lag of the 192-lag window; reset 0
   * - 0x050
     - ``PATTERN_SEED``
     - sample
     - RW
     - ``seed`` (15:0), pattern bits 0 to 15; reset 0xFFFF
   * - 0x054
     - ``PATTERN_POLY``
     - sample
     - RW
     - ``taps`` (15:3), bits 2:0 read as 0; reset 0x6000 (PRBS15)
   * - 0x058
     - ``TED_CTRL``
     - sample
     - RW
     - ``shift`` (1:0), left shift of the cycle error before saturation;
       ``mute`` (2), from release 1.5, holds ``ted_valid`` low and
       ``ted_error`` at 0 (section Timing-error port); reset 0
   * - 0x05C
     - ``FIT_CTRL``
     - sample
     - RW
     - ``zone`` (3:0), the zone that the fit reads; reset 0
   * - 0x060
     - ``LP_BASE``
     - sample
     - RW
     - ``base`` (11:0); reset 0x800
   * - 0x064
     - ``LP_GAIN``
     - sample
     - RW
     - ``gain`` (15:0), signed; reset 0
   * - 0x068
     - ``WC_BASE``
     - sample
     - RW
     - ``base`` (11:0); reset 0x800
   * - 0x06C
     - ``WC_GAIN``
     - sample
     - RW
     - ``gain`` (15:0), signed; reset 0
   * - 0x070
     - ``PIPE_STATUS``
     - sample
     - RO
     - ``locked`` (0), ``capturing`` (1), ``array_busy`` (2), ``peak_busy`` (3), ``fit_busy`` (4), ``fit_error`` (5): the last fit failed
   * - 0x074
     - ``RECORDS``
     - sample
     - RO
     - Entries written, 16 bits, saturating
   * - 0x078
     - ``SYNC_ERRORS``
     - sample
     - RO
     - Records dropped for a lost lock or a missing closing sync, 16 bits, saturating
   * - 0x07C
     - ``NO_HALF_DROPS``
     - sample
     - RO
     - Records not captured because no half was free, 16 bits, saturating
   * - 0x080
     - ``SCAN_ID``
     - sample
     - RO
     - ``id`` (7:0), advanced by each ``scan_start``; reset 0
   * - 0x084
     - ``FIT_SLOPE``
     - sample
     - RO
     - ``b_q`` (15:0), signed, from the last successful fit; reset 0
   * - 0x088
     - ``FIT_CURVE``
     - sample
     - RO
     - ``c_q`` (15:0), signed, from the last successful fit; reset 0
   * - 0x08C
     - ``FIT_COUNT``
     - sample
     - RO
     - ``n`` (6:0), valid offsets that the last fit read; reset 0
   * - 0x090
     - ``TARGETS``
     - sample
     - RO
     - ``laser_power`` (11:0), ``write_current`` (27:16), as on the east port
   * - 0x100 to 0x17C
     - ``VALID[0..31]``
     - sample
     - RO
     - Bit b of ``VALID[w]`` is the valid flag of entry 32w + b
   * - 0x2000 to 0x3FFC
     - record map
     - sample
     - RO
     - Entry i at 0x2000 + 8i (low word) and 0x2004 + 8i (high word)

``CTRL`` commands in one write are taken in the order ``count_clear``,
``scan_start``, ``fit_start``. ``count_clear`` clears ``RECORDS``,
``SYNC_ERRORS`` and ``NO_HALF_DROPS``. An event of a counter in the cycle of
its clear is counted after the clear, so the counter reads 1. ``scan_start``
clears every valid flag and advances ``SCAN_ID`` by one, modulo 256.
``fit_start`` starts a fit, or is ignored while a fit is running. A fit
started by the same write as ``scan_start`` therefore finds no valid entry
and fails.

``irq`` is high while any of bits 4 to 0 is set in both ``IRQ_STATUS`` and
``IRQ_ENABLE``, one ``hclk`` cycle after the bit is set. Each sample-side
event sets its status bit once it has crossed to ``hclk``, so several events
of one kind between two reads set the bit once. An event that arrives in the
cycle of a write that clears its bit leaves the bit set. ``record_done``
follows each entry write, ``record_dropped`` each count in ``SYNC_ERRORS`` or
``NO_HALF_DROPS``, and ``fit_done`` or ``fit_error`` the end of each fit.

``lock_lost`` follows each loss of lock: a ``clk_sample`` cycle that is not
locked after a locked cycle, while the sample side is neither in reset nor in
BIST. ``adc_valid`` low in a locked cycle, an early sync, and a sync that is
late or missing each lose the lock. A record need not be open and
``ENABLE.capture`` need not be set. A fall of the lock at a sample reset or
at BIST entry is no loss. By the lock rule two losses are at least 2,049
``clk_sample`` cycles apart (1.46 us at 714 ps, 1.28 us at 625 ps), because
the lock returns only at a sync 2,048 valid cycles after the last one, so every
loss crosses on its own.

Record map
----------

The record store holds 1,024 entries of 64 bits, one for each offset (0 to 63)
and zone (0 to 15). Entry i = 64 x zone + offset. An entry is valid once the
peak unit has written it in the current scan. An invalid entry reads whatever
its SRAM holds, which is undefined after power-up.

.. list-table::
   :header-rows: 1

   * - entry bits
     - field
     - format
   * - 11:0
     - ``position``
     - Unsigned lag within the window, 8 integer and 4 fraction bits
   * - 23:12
     - ``width``
     - Unsigned half-height width in lags, 8 integer and 4 fraction bits
   * - 39:24
     - ``jitter_sum``
     - Signed sum of transition errors over 8, saturated to 16 bits
   * - 63:40
     - ``jitter_sq``
     - Unsigned sum of squared transition errors over 16, saturated to 24 bits

The low word of entry i is entry bits 31:0 and the high word is bits 63:32. A
read of a low word reads the whole entry from its SRAM, latches all 64 bits and
returns bits 31:0. A read of any high word returns bits 63:32 of the latch, so
read the low word first. A peak write between the two reads changes the SRAM
but not the latch, so the pair always comes from one record. The latch is
cleared by a sample reset and by BIST, so a high-word read after either,
however short, returns 0.

Resets
------

``rst_sample_n`` and ``hresetn`` are asserted asynchronously. Each is released
through a synchronizer of its own domain followed by two more register stages,
so the domain's logic enters and leaves reset on its own clock edges. In test
mode the synchronizers are bypassed from the pin. Both clocks must run during a
reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it resets
     - what keeps running
   * - ``rst_sample_n``
     - 24 ``clk_sample`` cycles and 8 ``hclk`` cycles
     - All sample-side state: configuration to its reset values, counters, lock,
       both capture halves, the array, peak unit and fit, the valid flags, the
       entry latch, the targets (0, ``tgt_valid`` low), ``ted_valid`` (low),
       BIST results, and the sample side of every event handshake. The
       command in progress is dropped and refused, and the sample side of the
       register handshake keeps its state.
     - The fabric side: ``IRQ_STATUS``, ``IRQ_ENABLE`` and ``irq`` keep their
       values, and fabric-side registers stay accessible
   * - ``hresetn``
     - 8 ``hclk`` cycles and 24 ``clk_sample`` cycles
     - ``IRQ_STATUS``, ``IRQ_ENABLE``, ``irq`` (low), the bus interface and the
       fabric side of every handshake
     - The whole sample side: capture, correlation, fit, configuration and
       the east ports

A reset of one domain alone returns that domain to idle and ends any half-done
handshake on both sides, and the other domain keeps running. No event crosses
because of a reset or of BIST: every event receiver is disarmed while either
domain is in reset or the sample side is in BIST, and a toggle that moves
while its receiver is disarmed sets nothing. An event near a reset or a BIST
entry is kept or lost as follows, for every bit of ``IRQ_STATUS``.

The table counts from the event's cause, a ``clk_sample`` edge. For
``lock_lost`` it is the edge that ends the first pin cycle that is not locked,
and for ``record_dropped`` the edge that ends the pin cycle that loses the
record's lock or brings the sync that finds no free half. For ``record_done``
it is the edge that writes the entry, and for ``fit_done`` and ``fit_error``
the edge on which ``FIT_COUNT`` takes the fit's count. The event's toggle
moves on the next edge, or two edges later for ``record_dropped``. The windows
were worked out for a toggle two edges after its cause, and a toggle that
moves sooner falls on the same side of each window, so they hold for every
event.

.. list-table::
   :header-rows: 1

   * - the event's cause, in ``clk_sample`` cycles or ns
     - outcome
   * - more than 6 ns before ``rst_sample_n`` falls
     - raised
   * - within 6 ns before ``rst_sample_n`` falls, up to the second
       ``clk_sample`` edge after it
     - raised or lost
   * - more than one ``clk_sample`` cycle before ``mbist_en`` rises, more
       than two in ``bayeux_tce_1600``
     - raised
   * - from one cycle before ``mbist_en`` rises (two in ``bayeux_tce_1600``)
       until BIST holds the function (3 ``clk_sample`` cycles after it)
     - raised or lost
   * - while ``hresetn`` is low, and up to 2.5 ns after it rises
     - lost
   * - from 2.5 ns to 4 ns (2 ``hclk`` cycles) after ``hresetn`` rises
     - raised or lost
   * - more than 2 ``hclk`` cycles after ``hresetn`` rises
     - raised

While the sample domain is in reset, ``STATUS.sample_ready`` is low and
sample-side accesses get an ERROR response. An access that is in flight when a
sample reset starts completes with ERROR and no effect, or with OKAY if the
sample side had already done it, and the reset then clears what it wrote.

The bus interface takes an AHB transfer in the first cycle after ``hresetn``
rises. Its address phase is registered by flip-flops that are reset by
``hresetn`` itself, which AHB releases synchronously to ``hclk``, and the slave
inserts wait states until its internal reset ends, then executes the transfer.
A fabric-side register then answers after five wait states, six data-phase
cycles in all, and a sample-side access completes within the usual 32
``hclk`` cycles. ``hreadyout`` is high during a fabric reset.

Seen at the ports, the sample side enters and leaves reset and BIST on these
``clk_sample`` edges, counted from the first edge after the pin moves. Where a
synchronizer takes the later edge, each comes one edge later.

.. list-table::
   :header-rows: 1

   * - pin
     - east outputs take their reset values
     - west port taken again from the pin cycle that ends on
   * - ``rst_sample_n``
     - on the 3rd edge after it falls
     - the 5th edge after it rises
   * - ``mbist_en``
     - on the 4th edge after it rises
     - the 4th edge after it falls

Rules at both sample clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.6 GHz grade, ``bayeux_tce_1600``, runs ``clk_sample`` at 625 ps and keeps
``hclk`` at 2.0 ns. A rule that counts ``clk_sample`` cycles to cover ``hclk``
time therefore covers an eighth less time in that grade. Sixteen
``clk_sample`` cycles are 5.7 ``hclk`` cycles at 714 ps and exactly 5.0 at
625 ps. The table gives each rule of this document that spans the two clocks,
with its figure at both sample clocks and the time it must cover. The figures
were worked out from the RTL of release 1.2 at the worst phase of the two
clocks, with one edge of doubt at each synchronizer. Every rule but one still
holds at 625 ps, several with less margin. The window before BIST entry no
longer holds, and the grade restates it in the table of event windows above.
The window in which a write of ``TED_CTRL.mute`` first changes the east pins,
from release 1.5, is one cycle later at 625 ps, and section Timing-error port
gives it at both sample clocks.

.. list-table::
   :header-rows: 1

   * - rule
     - at 714 ps
     - at 625 ps
     - what it must cover
     - 625 ps grade
   * - ``rst_sample_n`` low for 24 ``clk_sample`` and 8 ``hclk`` cycles
     - 17.1 ns (24 cycles), the ``clk_sample`` term is the longer
     - 16 ns (26 cycles), the ``hclk`` term is the longer because 24 cycles
       are only 15.0 ns
     - The fabric must see the sample side in reset through its
       synchronizer, with one edge of doubt, before the toggles that the
       reset moves arrive, so that they raise no event and
       ``STATUS.sample_ready`` shows the reset. This takes up to a
       ``clk_sample`` cycle and three ``hclk`` cycles after the pin falls,
       6.7 ns at 714 ps and 6.6 ns at 625 ps. A request that reaches the
       sample side after the reset is done as usual.
     - Holds. You must hold the pin low for at least 26 ``clk_sample`` cycles.
   * - ``hresetn`` low for 8 ``hclk`` and 24 ``clk_sample`` cycles
     - 17.1 ns, so 9 ``hclk`` cycles because the pin is released on an
       ``hclk`` edge
     - 16 ns, 8 ``hclk`` cycles
     - One ``hclk`` edge for the bus interface, which is reset from the pin.
       The fabric's ready flag stays low for at least 5 ``hclk`` cycles after
       any fall, far longer than the sample side needs to see it and drop its
       requests.
     - Holds. 8 ``hclk`` cycles meet both terms.
   * - ``record_done``, closest two events
     - 4,096 cycles, 2,925 ns (1,462 ``hclk`` cycles)
     - 4,096 cycles, 2,560 ns (1,280 ``hclk`` cycles)
     - Each toggle level must meet an ``hclk`` edge. That takes more than one
       ``hclk`` cycle, or 3 ``clk_sample`` cycles at 714 ps and 4 at 625 ps.
       There is one entry write per record, and the array takes two passes
       of 2,048 cycles for each record.
     - Holds.
   * - ``record_dropped``, closest two events
     - 2,048 cycles, 1,462 ns (731 ``hclk`` cycles)
     - 2,048 cycles, 1,280 ns (640 ``hclk`` cycles)
     - As above. A dropped record and a record with no free half each need a
       locked sync, and locked syncs come 2,048 cycles apart.
     - Holds.
   * - ``fit_done`` and ``fit_error``, closest two events of one bit
     - 65 cycles, 46 ns (23 ``hclk`` cycles)
     - 65 cycles, 41 ns (20 ``hclk`` cycles)
     - As above. The shortest fit walks the 64 offsets and fails, and the
       next fit can only start after it ends.
     - Holds.
   * - ``lock_lost``, closest two events
     - 2,049 cycles, 1,463 ns (731 ``hclk`` cycles)
     - 2,049 cycles, 1,281 ns (640 ``hclk`` cycles)
     - As above. The lock returns only at a sync 2,048 valid cycles after the
       last one (section Register map).
     - Holds.
   * - Event raised when its cause is more than 6 ns before ``rst_sample_n``
       falls, raised or lost up to the second ``clk_sample`` edge after it
     - Raised when more than 3.4 ns before the fall. The second edge comes at
       most 1.43 ns after the fall.
     - Raised when more than 3.3 ns before the fall. The second edge comes at
       most 1.25 ns after the fall.
     - The toggle moves two ``clk_sample`` edges after the cause, the ready
       flag falls on the first ``clk_sample`` edge after the pin, and an
       ``hclk`` edge must lie between the two. That is two ``clk_sample``
       cycles and one ``hclk`` cycle.
     - Holds.
   * - Event raised when its cause is more than one ``clk_sample`` cycle
       before ``mbist_en`` rises, raised or lost from then until BIST holds
       the function
     - 3 cycles (2.14 ns) or more from the toggle to the ready flag
     - 3 cycles (1.875 ns), shorter than an ``hclk`` cycle
     - The ready flag falls on the fourth ``clk_sample`` edge after
       ``mbist_en`` rises. When the pin rises late in its cycle, the toggle
       of a cause just over one cycle before it moves only 3 edges before
       the flag falls, and those cycles must exceed one ``hclk`` cycle.
     - Restated. An event is raised when its cause is more than two cycles
       before ``mbist_en`` rises (4 cycles, 2.5 ns), and raised or lost from
       two cycles before.
   * - Event lost up to 2.5 ns after ``hresetn`` rises, raised more than
       4 ns after it
     - Boundary at 2.57 ns
     - Boundary at 2.75 ns
     - The receivers arm on the fourth ``hclk`` edge after the pin, so an
       event is raised when its toggle reaches the synchronizer after the
       second. The toggle moves two ``clk_sample`` edges after the cause, so
       the boundary is 4 ns less two ``clk_sample`` cycles after the pin.
     - Holds, with more margin on the lost side.
   * - First request after ``hresetn``, one ``hclk`` cycle behind the
       fabric's ready flag
     - 2 ``clk_sample`` cycles, 1.43 ns
     - 2 ``clk_sample`` cycles, 1.25 ns
     - The sample side must see the flag rise, through its synchronizer with
       one edge of doubt, no later than the first request, or it drops that
       request. One ``hclk`` cycle (2 ns) must cover 2 ``clk_sample`` cycles.
     - Holds, with more margin.
   * - Sample-side access within 32 ``hclk`` cycles
     - About 59 ns, 29.7 ``hclk`` cycles
     - About 53 ns, 26.5 ``hclk`` cycles
     - The longest access is a low-word map read that waits behind a fit
       holding the record store: about 4 ``hclk`` cycles and 72
       ``clk_sample`` cycles.
     - Holds, with more margin.
   * - ``mbist_done`` within 3,000 ``clk_sample`` cycles
     - 2,564 cycles from the pin, 1.83 us (3,000 cycles are 2.14 us)
     - 2,564 cycles from the pin, 1.60 us (3,000 cycles are 1.88 us)
     - Nothing on ``hclk``. BIST runs and counts on ``clk_sample`` alone.
     - Holds. If you wait for BIST by time, allow 1.88 us.

The testbench of release 1.2 was run with ``clk_sample`` at 714 ps and at
625 ps, its reset runs at ``hclk`` phases of 0, 667 and 1,333 ps. Release
1.2's cases hold ``rst_sample_n`` low for 24 ``clk_sample`` cycles, which at
625 ps is shorter than 8 ``hclk`` cycles. Every run at 625 ps on those cases
therefore fails the testbench's own check of the reset length, and the three
reset runs stop at the failure limit before their last 28 of 427 operations.
No other check failed at either period. The grade's copy therefore takes its
cases from a reference model whose bus bounds and reset lengths follow the
period (26 ``clk_sample`` cycles for ``rst_sample_n`` and 8 ``hclk`` cycles for
``hresetn`` at 625 ps), and every run of the unchanged testbench passes on them
at 625 ps. In the reset runs an event 2.1 ns (714 ps) or 2.5 ns
(625 ps) before ``rst_sample_n`` fell was lost at one of the three phases, and
every event from 2.9 ns (714 ps) or 3.1 ns (625 ps) before it was raised. The
2,564 BIST cycles were counted in the testbench's BIST run at both periods.

The testbench raises ``mbist_en`` just after a ``clk_sample`` edge, so its BIST
run never meets the case that the grade restates. A test of its own covers
that case outside CI: ``make bist_entry``, with its bench in
``tests/bist_entry/``. It runs the RTL of release 1.2 at 714 ps and the grade's
copy of the same RTL at 625 ps. Each trial locks the sample port, loses the
lock with ``adc_valid`` low for one cycle, raises ``mbist_en`` a tenth of a
cycle before a ``clk_sample`` edge, 1.8 or 2.0 cycles after the cause, and
reads ``IRQ_STATUS`` and ``irq`` over AHB once BIST holds the function. The
trials place an ``hclk`` rising edge 0 to 1,975 ps after the edge that first
samples the pin, in 80 steps of 25 ps. At 714 ps every loss was raised at both
offsets. At 625 ps, with the pin 1.8 cycles after the cause, 5 of the 80 losses
were lost, at the phases of 0 and 1,900 to 1,975 ps, where no ``hclk`` edge
falls in the 1.875 ns between the toggle and the fall of the ready flag. With
the pin 2.0 cycles after the cause none was lost. The test fails when a loss
falls outside the window that you give it, one cycle at 714 ps and two at
625 ps by default. Claiming the 714 ps window at 625 ps, with
``BIST_ENTRY_ARGS="--window 625=1"``, therefore fails it.

Memory BIST
-----------

BIST starts when the synchronized ``mbist_en`` rises while ``test_mode`` is low,
and also when a sample reset ends while it is high. It holds the whole
sample-side function in its reset state, except the configuration registers,
and runs a March C- test of all 21 SRAMs at the sample clock. A sample reset
during BIST stops the test, which then starts again from the beginning.
``mbist_done`` rises within 3,000 ``clk_sample`` cycles (2.14 us at 714 ps,
1.88 us at 625 ps) of the rise of ``mbist_en``, or of the end of the last
sample reset when that comes later, with ``mbist_fail`` high if any read
differed. Both hold until ``mbist_en`` falls, and both fall on the
3rd ``clk_sample`` edge after the pin falls, or the 4th where its
synchronizer takes the later edge. When the synchronized ``mbist_en`` falls,
the function leaves reset with every valid flag cleared and the configuration
as it was.

BIST holds the function from the rise of the synchronized ``mbist_en`` until
its fall, also after ``mbist_done`` has risen, and ``STATUS.bist_active`` is
high for that time. ``STATUS`` is taken through a synchronizer on ``hclk``, so
a run shorter than about two ``hclk`` cycles may not show in it, though it
clears the function as any run does. Sample-side accesses during BIST get
an ERROR response, and an access in flight when BIST starts ends as section
AHB-Lite port gives.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - resource
     - outcome
   * - Peak-unit entry write and an AHB map read
     - record store
     - The write goes first and the read waits. A low-word read that follows
       the write returns the new entry.
   * - Peak-unit entry write and a fit read
     - record store
     - The write goes first. The fit reads each valid entry once, in offset
       order, and uses what it reads; the order of a fit against a record in
       flight is free.
   * - Fit read and an AHB map read
     - record store
     - The fit read goes first and the AHB read waits.
   * - ``scan_start`` and an entry write in the same cycle
     - valid flags
     - ``scan_start`` is taken first, so the write belongs to the scan that
       it closes and is dropped.
   * - ``scan_start`` and ``fit_start`` in one ``CTRL`` write
     - valid flags
     - ``scan_start`` is taken first, so the fit finds no valid entry. It
       fails with ``fit_error`` and ``FIT_COUNT`` 0, and the targets,
       ``FIT_SLOPE``, ``FIT_CURVE`` and ``tgt_valid`` stay as they were.
       While a fit is running, ``fit_start`` is ignored and the running fit
       ends as it would have.
   * - An entry write of a record whose scan has been closed
     - record store
     - Dropped with no event and no count. A record belongs to the scan that
       the sample side holds after the ``clk_sample`` edge that ends the pin
       cycle of its opening sync. Every ``scan_start`` whose advance of
       ``SCAN_ID`` comes on a later edge closes it, however many come, also
       when ``SCAN_ID`` has wrapped to the record's number again.
   * - Shadow-chain write and peak-unit read
     - profile store
     - They never meet: the peak unit finishes reading a profile before the
       next record's first shadow result is written.
   * - Configuration write during a record
     - record tag
     - A record uses the configuration that the sample side holds after the
       ``clk_sample`` edge that ends the pin cycle of its opening sync, for
       its whole life. A write committed on that edge applies to it, and one
       committed on the next edge takes effect from the next record.
   * - Configuration write and read of the same register
     - register
     - Handled in the order the AHB transfers complete.
   * - BIST and the function
     - every SRAM
     - BIST holds the function in reset, so they never share an SRAM. Records
       in flight when BIST starts are lost, and every valid flag is cleared.
   * - Sample reset or BIST and an AHB access
     - handshake
     - ERROR with no effect, or OKAY if the sample side had already done the
       access (section AHB-Lite port). Every access ends within 32 ``hclk``
       cycles, however short the reset or BIST run.

Releases
--------

.. list-table::
   :header-rows: 1

   * - release
     - what changed
   * - 1.0
     - The first release, signed off with power and static drop at the typical
       corner. ``ID`` reads 0x54434501 and ``IRQ_STATUS`` has bits 3 to 0.
   * - 1.1
     - No change of function. Power and static drop are signed off at SS, and
       ``make signoff`` checks the IR hot spots.
   * - 1.2
     - ``IRQ_STATUS.lock_lost`` (bit 4) and ``IRQ_ENABLE`` bit 4, with ``irq``
       over bits 4 to 0, and ``ID`` 0x54434502. The change is made as an ECO
       on release 1.1's routed database. No port, clock, mode, SRAM or other
       register changes.
   * - 1.3
     - A second speed grade, ``bayeux_tce_1600``, with ``clk_sample`` at
       625 ps. Function, ports and registers are those of release 1.2, and
       ``ID`` still reads 0x54434502. In the new grade an event before BIST
       entry is surely raised only when its cause is more than two
       ``clk_sample`` cycles before ``mbist_en`` rises, not one (section
       Resets).
   * - 1.4
     - Layout revision B of the 1.4 GHz grade, with spare cells and the
       version field of ``ID`` in tie cells that a metal change can rewire.
       Function, ports and registers are those of release 1.2, and ``ID``
       still reads 0x54434502.
   * - 1.5
     - ``TED_CTRL.mute`` (bit 2), which mutes the east timing-error pins, and
       ``ID`` 0x54434503, made by a change of metal alone on revision B's
       routed database with its spare cells. No other function changes.
   * - 1.6
     - No change of function, ports or registers, and ``ID`` still reads
       0x54434503. A second change of metal alone reroutes five nets on
       release 1.5's layout and buffers the east reset with a spare cell.
   * - 1.7
     - Layout revision C of the 1.4 GHz grade, built again from synthesis
       with release 1.6's function and a lower virus power. ``ID`` reads
       0x54434504, so firmware can tell it from releases 1.5 and 1.6. Ports,
       registers, fields, reset values and every timing at the pins are those
       of release 1.6.
   * - 1.8
     - The 1.6 GHz grade built again from revision C's source, so that both
       grades have release 1.6's function, ``TED_CTRL.mute`` and ``ID``
       0x54434504.
   * - 1.9
     - Both grades meet four rules of this document that releases 1.0 to
       1.8 broke: a fit started by the ``CTRL`` write that starts a scan
       finds no valid entry, a sample-side access that meets BIST ends
       within 32 ``hclk`` cycles however short the run, an access answered
       ERROR at BIST entry has no effect, and the entry of a record whose
       scan was closed is dropped also after ``SCAN_ID`` has wrapped. No rule,
       port or register changes, so ``ID`` still reads 0x54434504.
