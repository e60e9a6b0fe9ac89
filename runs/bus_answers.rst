Bus answers and scan marks (release 1.9)
========================================

Release 1.9 mends four faults of the function that revision C and the grade
on it carried from release 1.6, and lays both shipping layouts out again
from the mended source (plan, section Bus answers and scan marks). This
record gives the faults as the new tests saw them on the old RTL, the mend,
the review, and the layouts with their sign-off. Every layout run used
``THREADS=8``.

Faults and directed tests
-------------------------

Each fault has a directed test of its own, written from the interface
document and run on release 1.6's RTL (``build/ted_mute/src``, the function
that revision C folded) and on the new source at 714 and 625 ps. The bad
cases, ``make bist_access_bad`` and ``make scan_rules_bad``, pass only when
every run of a fault fails on release 1.6, with every control part passing.

.. list-table::
   :header-rows: 1

   * - fault
     - test and run
     - release 1.6 at 714 ps
     - release 1.9, both clocks
   * - A BIST pulse of 1 to 3 cycles hangs the bus
     - ``bist_access`` pulses of 1 to 4 cycles from 0 to 14,000 ps into
       the data phase, 25 ps steps, 16 placements of the clocks (35,904
       cases a kind)
     - write 914, register read 914, map read 2,201 hung
     - none hung; at 714 ps 30,605 writes OKAY and 5,299 ERROR
   * - A write answered ERROR at BIST entry was applied
     - ``bist_access`` write pulses, and pulses of 4, 10 and 40 cycles
       around the commit (26,928 cases)
     - 2,833 and 2,229 writes ERROR but applied
     - none
   * - ``CTRL`` = 0x3 or 0x7 fits the entries that its own
       ``scan_start`` cleared
     - ``scan_rules`` case ``fit``, three entries in zone 5, with controls
       0x2 alone and 0x1 then 0x2
     - ``tgt_valid`` 188 to 190 cycles after the write, targets 2048 and
       2048, ``FIT_COUNT`` 3, 16 of 215 checks failed
     - 215 checks pass
   * - An entry of a record opened 256 scan starts earlier becomes valid
     - ``scan_rules`` case ``wrap``, 256 back-to-back ``CTRL`` = 0x1
       writes 21 to 26 cycles after the opening sync, with 0 and 255 as
       controls
     - entry 209 valid, ``RECORDS`` 1, ``record_done`` raised, 4 of 137
       checks failed
     - 137 checks pass

The hang came where the function hold of a short pulse passed between two
``hclk`` edges. ``tce_mbist`` holds for as many cycles as its synchronized
request is high, the sequencer dropped the waiting request while it held,
and the bus side read only the ready flag, which its synchronizer missed.
The ERROR for an applied write came from the acknowledge and the ready
flag's fall crossing on one ``hclk`` edge, where ``BUS_WAIT`` read the flag
first. The fit took its mask on the edge that cleared the flags, and the
record store compared an 8-bit scan number that had wrapped.

Mend
----

The sample side answers every request once: the acknowledge when done, a
new refusal toggle when a sample reset or BIST holds the function. The bus
side waits in ``BUS_WAIT`` for the answer alone. The answer toggles keep
their values through a sample reset and clear only while the fabric is
down, so an acknowledge always means done. ``zone_valid`` reads 0 in the
``scan_start`` cycle. The 8-bit scan number in the record tag is replaced by
a closed mark in each stage that holds a tag (both ingress halves, the
array's running and done copies, the peak unit), set by every later
``scan_start``. The units are in ``rev_c/rtl/``, where ``tce_peak`` and
``tce_record_store`` join revision C's own units (commit ce202b6). The
fold's equivalence proof of release 1.7 compares with release 1.6's RTL and
no longer holds, so it left the build and CI. It runs at commit dde454f.

Two more kinds of run followed the review. ``rst_sample_n`` and ``hresetn``
at their minimum lengths across a write and a map read, with the first
accesses after each, passed on the new source (17,952 cases each at each
clock) and also on release 1.6. The ``scan_rules`` case ``stage`` places
one ``scan_start`` in capture, in each array pass and in the peak unit's
time, the last 20 cycles before the entry write at 714 ps, and passes 371
checks at each clock. On one-off copies it caught the peak unit's mark left
unset in its three peak parts alone, and the array's done copy left unset in
its pass-1 part alone. The reset runs caught, on one-off copies, a register
that the sample reset missed, a slave that ignored the first transfer after
``hresetn``, answers kept through a fabric reset, and a removed refusal. A
command that runs on through a sample reset was not caught, because it
gives no wrong answer at the ports.

The locked testbench passed all 12 runs on the new source. Sign-off's
coverage left open the peak unit's line that sets the mark at a
``scan_start`` (the bench starts no scan while the peak unit holds a tag),
which the ``stage`` case covers outside sign-off.

Review
------

One reviewer with only the requirements, the plan and the interface
document worked cases across the two clocks (design review, rows BA-R1 to
BA-R9). Its case of a map read under way during a fabric reset, whose old
acknowledge would be taken by the next access, does not arise: the
sequencer drops the command and its store request when it sees the fabric
down, and gives no answer. The request toggle's reset comes two ``hclk``
edges after ``fabric_up`` falls. Both were written into the plan, with the
other six findings on the documents. No RTL changed after the review.

Layouts
-------

``make flow_rev_c`` and ``make flow_1600_rev_c`` built both layouts from
synthesis with revision C's and the grade's settings unchanged, each in
under 15 minutes. Synthesis gave 53,647 and 54,378 cells.

.. list-table::
   :header-rows: 1

   * - stage, ``func``
     - revision C setup at SS
     - revision C hold at FF
     - grade setup at SS
     - grade hold at FF
   * - global route
     - +16.2 ps
     - +9.1 ps
     - +10.4 ps
     - +10.0 ps
   * - routed ECO, flow
     - +17.0 ps
     - +10.1 ps
     - +11.9 ps
     - +10.1 ps
   * - sign-off
     - +22.8 ps
     - +7.9 ps
     - +16.9 ps
     - +9.4 ps

``make judge_rev_c --record`` and ``make judge_1600_rev_c --record``, run
at commits ab016d5 and 3875625 and recorded in ``runs/signoff.csv`` at
commit debea88, gave SIGNOFF PASS for both, with 28 checks passed, every
project check and no hot spot:

.. code-block:: text

   SIGNOFF PASS bayeux_tce-rev_c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ir_hotspots: VDD worst below the mesh 2.87 mV, median square 0.83 mV, limit 3.78 mV
   SIGNOFF PASS bayeux_tce_1600-rev_c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ir_hotspots: VDD worst below the mesh 2.93 mV, median square 0.98 mV, limit 3.78 mV

.. list-table::
   :header-rows: 1

   * - figure
     - revision C, release 1.7
     - revision C, release 1.9
     - grade, release 1.8
     - grade, release 1.9
   * - setup at SS, hold at FF
     - +30.1, +7.8 ps
     - +22.8, +7.9 ps
     - +14.0, +9.3 ps
     - +16.9, +9.4 ps
   * - logic power on the own virus
     - 39.65 mW
     - 39.78 mW
     - 47.63 mW
     - 47.80 mW
   * - drop VDD, VSS at SS
     - 1.75%, 1.64%
     - 1.64%, 1.50%
     - 1.84%, 1.60%
     - 1.83%, 1.73%
   * - worst square below the mesh
     - 3.43 mV
     - 2.87 mV
     - 3.16 mV
     - 2.93 mV
   * - SLVT share of routed cells
     - 13.5%
     - 11.4%
     - 22.8%
     - 23.1%
   * - upper gate enables, clock tree and routed
     - +53.5 ps
     - +48.0, +56.0 ps
     - +32.2, +44.1 ps
     - +35.1, +34.4 ps
   * - synthesized cells, cell area
     - 54,265, 9,410 um2
     - 53,647, 9,456 um2
     - 53,852, 9,486 um2
     - 54,378, 9,502 um2

The logic power rose by 0.13 and 0.16 mW, within the goals of 42.0 and
48.5 mW. The closed marks took 40 tag flip-flops out and put 5 in, and the refusal
added 4. The
scan chains now hold 746 flops each in revision C and 746 or 747 in the
grade, with 126 and 127 in chain 15, and the scan-shift check passed on
both.

The grade's first hand-off failed one item of the project's own check:

.. code-block:: text

   FAIL after VDD worst drop 11.55 mV, 1.16e-02 V in VDD.log
   check_handoff: 108 passed, 1 failed

Its voltage table holds a worst drop of exactly 11.55 mV, 0.0115499... in
binary, which the check printed as 1.15e-02, while the router's log rounds
it half up to 1.16e-02. The check now allows half a unit in the log's last
digit (commit cb34dd4), and 11.45 mV against 1.16e-02 still fails. The
hand-off then gave 109 passed, and the model check passed at every port in
all three modes at SS and FF, with its raised bad case failing at
``ted_error[5]`` alone. Revision C's hand-off gave 109 passed the first
time.

The first start of ``make judge_rev_c`` stopped at once, since this machine
had no pytest. CI's script installs it, and it was installed by hand.

Reset sweeps
------------

.. list-table::
   :header-rows: 1

   * - layout
     - period and reset length
     - runs with a status bit set
     - least lead of the ready flag, SS and FF
     - time, jobs
   * - revision C (``make reset_sweep_rev_c``)
     - 714 ps, 17,136 ps
     - 0 of 288
     - 720 and 716 ps
     - 28 minutes on 9 jobs
   * - grade on revision C (``make reset_sweep_1600_rev_c``)
     - 625 ps, 16,250 ps
     - 0 of 288
     - 627 and 625 ps
     - 27 minutes on 9 jobs, beside the release run

Not checked
-----------

- No test places a ``scan_start`` on the two edges around a half's opening,
  or in the hand-over after the closing sync. The rule there rests on the
  RTL's reading and the review.
- The directed tests run the RTL, whose synchronizers resolve the same way
  at each phase, so the edge of doubt is covered only by the sweep of
  phases. Map reads expect 0 after BIST, which a March C- run leaves, and
  no access waits behind a fit in them.
- ``ID`` stays 0x54434504, so firmware cannot tell release 1.9 from 1.7
  and 1.8 by it (design review, BA-R6).
