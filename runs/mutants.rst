Mutants
=======

Sign-off's mutant check (``signoff run signoff/bayeux_tce.toml --only
mutants``) draws 30 mutants over all modules and 20 more in control logic,
and runs the twelve bench runs on each.

.. list-table::
   :header-rows: 1

   * - run
     - all modules caught
     - control caught
     - proved equivalent
     - survivors
   * - first run, commit 86fe1ea
     - 30 of 30
     - 15 of 20
     - 1
     - 98, 102, 104, 106, 109
   * - after the new tests, commit b87d7bf
     - 30 of 30
     - 17 of 20
     - 1
     - 104, 106, 109
   * - rerun with the idle rules stated, commit 7ff5f37
     - 30 of 30
     - 17 of 20
     - 1
     - 104, 106, 109

Both bars (26 of 30 and 14 of 20) were met from the first run. Each survivor
was answered with a test where it changes what the ports show:

- 98, ``hrdata`` loaded outside the wait state. It shows only when ``hresetn``
  falls during a sample-side read. The interface document now says that
  ``hrdata`` changes only at the end of an OKAY data phase and is cleared by a
  fabric reset, the bench checks that rule in every ``hclk`` cycle, and the
  ``resets`` run cuts reads by ``hresetn`` after 1 to 8 cycles of their data
  phase. Caught in all three ``resets`` runs.
- 102, bit 4 of the fit's offset count lost. It shows only on a fit over 16
  or more valid offsets, and the largest fit had 6. The ``scan`` run now fills
  16 offsets of zone 3 and fits them. Caught.

Three survivors change no output, and port traces of all twelve runs on
hand-mutated copies of the RTL were identical to the unmutated ones. Sign-off's
equivalence proof of each ended at its CPU limit without a result, so they stay
listed.

- 104, ``state == SEARCH`` read as ``state == IDLE`` in the peak unit's
  ``grab_l1`` logic. The branch that the comparison selects clears only
  ``l_found`` and ``r_found``, and the ``HALF`` branch is not taken in
  ``IDLE`` or ``SEARCH``, so ``grab_l1`` holds in both states either way. Its
  next value is the same in every state, so the mutant is equivalent and no
  test can catch it.
- 106, the fit unit's clock-gate enable stuck at 1. The extra clock edges
  reach only pipeline registers that are read under the sequencer's own
  enables and pulse registers that are already 0, so it costs power and
  nothing else.
- 109, ``map_req`` not cleared by its grant. The map port has the lowest
  priority and blocks nothing, so the only effect is extra SRAM reads while
  idle, whose data no output uses.

106 and 109 break rules that the specification now states in section Record
store, fit and registers. Outside reset, the fit unit's clock gate stays open
for one cycle after ``fit_busy`` falls and is then closed until the next
``fit_start``, and the peak write and the map read drop their request in the
cycle after its grant. Both rules can be seen only on internal nets, and the
sign-off bench cannot look at them, for two reasons:

- The design check refuses a bench that reaches inside the design. A trial
  reference to ``dut.u_lsq.u_clock_gate.en`` gave
  ``fail bench/inside: 1 places where the bench reaches inside the design``.
- The mutant check and the netlist simulations build the bench on a flattened
  netlist, where the RTL's hierarchical names do not exist. A second bench
  with such references gave ``the bench does not build: Can't find definition
  of 'func_rst' in dotted variable/method: 'bayeux_tce_tb.dut.func_rst'``.

The project's own check ``make idle_rules`` holds both rules. It binds
``tests/idle_rules/tce_idle_rules.sv`` into the bench, runs all twelve runs on
the RTL with Verilator outside sign-off, and also holds the peak write's
request to the same rule. On the unmutated RTL it passed all twelve runs (each
saw 4 to 40 grants, and five runs saw fit starts). On hand-mutated copies of
the RTL it failed every run, with ``fit clock gate open while the fit unit is
idle`` for 106 and ``map_req still high in the cycle after map_grant`` for
109. Sign-off's mutant check does not run it, so 106 and 109 stay survivors
there, and 104 stays as an equivalent mutant.
