Power workload
==============

The ``virus`` run sets the power and the IR drop that sign-off judges, so its
stimulus must drive the function as hard as it allows. Before this record it
drove every lane with a random choice of -128 or 127 against a pattern of
period 8, and nothing showed that the accumulators, the SRAMs and the detector
switched as hard as they can. Four stimuli were run through sign-off's power
and IR checks on the layout of the freeze sign-off (commit c2259b9, rebuilt
byte for byte as ``build/flow_before`` with ``IR_FIXES=0``), each with
``signoff run signoff/bayeux_tce.toml --only power,ir`` and its own ``--out``.
Power and activity by unit come from ``scripts/unit_power.py`` on each run's
``power/instances.tsv`` and ``activity/activity.tcl``, with the cells of the
layout given to units by ``scripts/unit_map.py``. SRAM power is the limits'
1.6 and 2.4 mW per macro in every run (36.8 mW).

Stimuli
-------

.. list-table::
   :header-rows: 1

   * - stimulus
     - pattern
     - samples
     - why it was tried
   * - ``random``
     - period 8, each word the complement of the one before
     - random -128 or 127 on each lane
     - the earlier workload
   * - ``alternate``
     - as ``random``
     - all lanes 127, then all -128, in turn
     - every sample bit toggles in every cycle
   * - ``flip``, first try
     - period 2, still
     - the words of section Power workload of the plan, window start 8,096
     - accumulators swing through zero in every cycle
   * - ``flip``
     - period 2, still
     - the same words, window start 8,001
     - as above, with the stream aligned to the stored words

Reasoning gave the order before the runs. With ``alternate`` every sample bit
and every pattern bit toggle in each cycle, so each lag's sign-corrected
samples stay constant and the accumulators only count up. ``flip`` gives up
the pattern's toggling, which reaches few nets (the generators and the
pattern pipeline, 468 nets), for full toggling of the 384 sample nets of the
array groups, their fan-out into 96 lag cells and an accumulator that flips 21
of its 22 bits in every cycle. A constant sample word against a toggling
pattern was not run: the samples, capture data and the array's sample pipeline
would stop, and some windows of four pattern bits balance, so some lags would
see no term.

The first ``flip`` run showed only the odd lags swinging. A probe bound into
the RTL testbench printed the array's words: a pass streams from ``LAGS`` - 1
samples past the window start, so at a start of 8,096 each streamed word held
three samples of one stored word and one of the next, and the even lags'
accumulators moved between 0 and 255 only. Pass 1 of the correlated record is
the pass that fills the power window, and a window start of 8,001 begins that
pass at sample 0 on the half word. The probe then showed lags 0 and 1 at +255
and -255 in turn, and the run's accumulator toggling rose from 0.51 to 0.95
per bit and cycle.

Results
-------

Power is sign-off's ``power_mw`` over the window (1,462 ns, 2,048 cycles of
``clk_sample``) and the drop is its ``ir_drop_pct``, the worse rail.

.. list-table::
   :header-rows: 1

   * - stimulus
     - power (mW)
     - array (mW)
     - capture logic (mW)
     - ingress (mW)
     - detector (mW)
     - clock (mW)
     - IR drop
   * - ``random``
     - 75.58
     - 25.71
     - 2.03
     - 0.93
     - 1.41
     - 5.62
     - 1.70%
   * - ``alternate``
     - 76.84
     - 25.90
     - 2.98
     - 1.12
     - 1.29
     - 5.62
     - 2.00%
   * - ``flip``, start 8,096
     - 85.74
     - 34.66
     - 2.97
     - 1.02
     - 1.51
     - 5.62
     - 2.11%
   * - ``flip``
     - 90.08
     - 39.03
     - 2.97
     - 1.02
     - 1.48
     - 5.62
     - 2.17%

Activity, in toggles of a bit per cycle of ``clk_sample``:

.. list-table::
   :header-rows: 1

   * - stimulus
     - ``adc_data`` pins
     - pattern generators
     - array sample words
     - lag terms
     - accumulators
     - detector registers
   * - ``random``
     - 0.48
     - 1.00
     - 0.49
     - 0.52
     - 0.12
     - 0.32
   * - ``alternate``
     - 1.00
     - 1.00
     - 1.00
     - 0.45
     - 0.35
     - 0.27
   * - ``flip``, start 8,096
     - 1.00
     - 0.00
     - 1.00
     - 0.91
     - 0.51
     - 0.38
   * - ``flip``
     - 1.00
     - 0.00
     - 1.00
     - 0.82
     - 0.95
     - 0.35

Every stimulus keeps the record pipeline full. In each run one capture bank
of a half is enabled in every cycle (0.125 of the cycles per macro), the other
half is read at one word a cycle, the profile SRAM is enabled in 4.7% of the
cycles, and the record SRAMs in 0.1% (the map reads). The bus interface's
registers toggle at 0.003 per cycle and bit, which AHB reads at the longest
access spacing give. Reads spaced at the bus's shortest access were not tried:
the bus interface draws 0.58 mW in every run, so even a doubled rate moves the
total by less than 1%, and the model needs the longest spacing to place each
response among the records' events.

``flip`` is kept. It gives the highest power and the highest drop, and it
drives the array, where the requirements place the IR hot spot, to 39.0 mW of
its logic, 52% above the earlier workload. The pattern generator settings,
words and window start are stated in section Power workload of the plan and
in ``model/gen_cases.py``. The run keeps its FIGURE lines and its assertion
that capture and correlation both run throughout the window.

Not run: stimuli that vary the bus traffic, a sweep of window starts, and
gate-level glitch power, which sign-off's activity leaves out.
