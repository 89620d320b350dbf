Surviving mutants
=================

The sign-off mutant check ran the nine bench runs against 30 mutants of the
whole RTL and 20 of its control logic. In the last whole sign-off and in a run
of the bench, coverage and mutant checks alone on the same RTL and bench, 27
of 30 and 18 of 20 were caught or proved equivalent, against bars of 26 and 14.
Five mutants survived. Each was rebuilt by hand in a copy of the RTL and
simulated at 3, 8 and 10 columns, and for each the reason no bench run sees it
was looked for. The property checks named for mutants 90 and 110 were run
in a scratch copy of the RTL during that search and are not part of the
project's checks; a direct comparison of the mutated and the original unit
gave no answer in 30 minutes for either.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no bench run sees it
     - Check added
   * - all 15
     - bit 2 of the patch index in queue slot 3 stuck at 1
     - The patch index is written into the result ring word and never read
       back, so only the ring macro's write data changes. Sign-off's design
       check refuses a bench that reaches inside the design, so the check
       below stays outside sign-off's bench, and sign-off still counts the
       mutant as surviving.
     - ``make inside-check``: the workload run with every ring write after the
       core reset compared with the reference model's entries at the macro's
       pins (12 entries). With this mutant applied by hand it fails at
       entries 3 and 11 (index 3 written as 7); its planted fault, a queue
       that flips bit 2 of every index, fails at every entry.
   * - all 18
     - bit 22 of the next PATCHES count stuck at 0
     - Visible only after 2^22 patches, about 2 x 10^10 cycles.
     - ``make formal-counter``: under its reset and gated clock, the counter
       unit clears on reset and adds exactly one for each counted pulse,
       modulo 2^32 (k-induction), and a cover reaches the wrap. On the
       mutated counter the proof fails at step 1 (``0x003FFFFF`` plus one
       gives ``0x00000000``); that failure is one of the planted faults.
   * - all 24
     - the value that clears the array enable at the end of a patch inverted
     - The enable then stays high after the first patch. Busy, the patch
       period and every port and macro pin stay the same, because each patch
       starts with a flush and a preload wave that rewrite all array state;
       only power changes. Port and macro traces were identical in all nine
       runs at 3, 8 and 10 columns.
     - ``make inside-check``: the specification has busy and the array
       enable rise in one cycle and fall 17 cycles after the last wave, so a
       checker bound to the sequencer requires them equal in every cycle
       after reset. Its planted fault is this mutant, written into a copy of
       the sequencer, and the check fails at the end of the first patch.
   * - control 90
     - the layer fields of the walk loaded outside its load state
       (``layer_in_width`` only)
     - A property check on a copy of the sequencer with the mutant as a
       shadow register proved that the shadow equals the real field at every
       tile commit, given the interface rule that the network changes only
       while RUN and BUSY are 0. With the network free to change, the same
       check fails at step 6.
     - none possible at the ports
   * - control 110
     - the magnitude step of the score divider never taken (``quotient``
       only)
     - All sixteen quotient bits are shifted in during the division, so the
       old value never reaches the score. A property check on a copy of the
       pool with a shadow quotient proved the score unchanged, and fails at
       step 51 when the division is cut to 15 steps.
     - none possible at the ports
