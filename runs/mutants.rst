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

Three survivors change no output, by the reasoning below, and port traces of
all twelve runs on hand-mutated copies of the RTL were identical to the
unmutated ones. They stay listed.

- 104, ``state == SEARCH`` read as ``state == IDLE`` in the peak unit's
  ``grab_l1`` logic. ``grab_l1`` holds in both states either way, so the next
  state is unchanged.
- 106, the fit unit's clock-gate enable stuck at 1. The extra clock edges
  reach only pipeline registers that are read under the sequencer's own
  enables and pulse registers that are already 0, so it costs power and
  nothing else.
- 109, ``map_req`` not cleared by its grant. The map port has the lowest
  priority and blocks nothing, so the only effect is extra SRAM reads while
  idle, whose data no output uses.
