Surviving mutants
=================

The sign-off mutant check runs the bench against 30 mutants of the whole RTL
and 20 of its control logic. In the release 1.0 run (``release_1_0.rst``) 27
of 30 and 19 of 20 were caught or proved equivalent, against bars of 26 and
14, and four mutants survived: all 15, 18 and 24 and control 90. Each of them
had survived the earlier runs too. The RTL of release 1.1 keeps no register
for reserved bits, and the mutants drawn from it number the array enable
mutant 25 instead of 24. The same four changes survive there, with the same
counts, and the table below holds for both releases. Each was rebuilt by hand in a copy of the RTL
and simulated at 3, 8 and 10 columns, and the reason no bench run sees it was
looked for. The property check named for mutant 90 was run in a scratch copy
of the RTL during that search and is not part of the project's checks; a
direct comparison of the mutated and the original unit gave no answer in 30
minutes.

Control 110 survived run f3 of ``d12e2f8``, the first run after the reset
synchronizer changed, and is caught in the release run by the bench run added
for it. It replaced the earlier control 110 (the score divider's magnitude
step never taken), which is no longer drawn and which a property check had
shown to change no output.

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
   * - all 24 (25 in release 1.1)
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
     - the reset port's path through the scan-mode bypass cut
       (``reset_request`` stuck at 0 in the core reset synchronizer)
     - In run f3 every bench run held ``scan_mode`` at 0, and the bypass acts only with
       ``scan_mode`` at 1.
     - Caught in the release run by the bench's run ``+test=scan_reset``: with
       ``scan_mode`` at 1 and ``scan_en`` at 0 it pulls ``rst_n`` low for 4 to
       8 ``clk`` edges and requires ``patch_tready`` at 0 from the third. On
       the mutant, rebuilt by hand, it fails at the third edge, and the nine
       other runs pass on it.

ECO 1
-----

On the patched copy of ECO 1 (``make eco-source``), sign-off's mutant check
of ``signoff/oatmeal_vqa_eco1.toml`` caught or proved equivalent 27 of 30 and
18 of 20, against the same bars. All 15, 18 and 25 and control 90 survive as
above, because the ECO changes none of the logic they touch. Control 110 is
drawn again in the pool's divider:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no bench run sees it
     - Check added
   * - control 110 (ECO 1)
     - the ``MAGNITUDE`` arm never taken for the quotient register, which is
       then not cleared before a division
     - Each of the 16 ``DIVIDE`` steps shifts one bit into the 16-bit
       quotient, so after the last step no bit of its earlier value is left,
       and ``ROUND`` reads only what the steps wrote. This is the same change
       as the earlier control 110 of the divider, which a property check had
       shown to change no output. Sign-off's own proof gave no answer in its
       time. Four random zero-weight runs of about 1,360 patches with 110
       zero-weight windows, run on sign-off's mutant build in a scratch copy
       and not among the project's checks, did not see it.
     - none possible at the ports

Release 1.3
-----------

Release 1.3's RTL is the patched copy of ECO 1, so its mutants are drawn from
the same files. In record runs r7 and r9 the mutant check of
``signoff/oatmeal_vqa.toml`` caught or proved equivalent 27 of 30 and 18 of
20, against bars of 26 and 14, and the survivors are the five above: all 15,
18 and 25 and control 90 and 110, each with the answer given in its table.

Release 1.4
-----------

Release 1.4's mutants are drawn from ECO 2's patched copy in
``build/eco2/src``. In record run r11 the mutant check of
``signoff/oatmeal_vqa_eco2.toml`` caught or proved equivalent 27 of 30 and 18
of 20, against bars of 26 and 14. The survivors are the same five changes:
all 15, 18 and 25 and control 90 and 110, each answered in its table above. No
mutant fell in the patch's own lines at the default draw. The patch is covered
instead by the faults that its bench was seen failing on: the patched bench
fails ``apb``, ``core_reset``, ``zero_mean``, ``zero_cycles`` and
``reset_sweep`` on release 1.3's RTL, a copy without the bit's reset fails
``core_reset`` and ``reset_sweep``, and the deciding-cycle check fails on a
pool that sees a CONTROL write in the cycle it is accepted (``make
eco-decide-check``).

Release 1.5
-----------

Release 1.5's mutants are drawn from ``rtl/``, which now holds ECO 2 and the
intake's pre-decoded entry enables. In record run r13 the mutant check caught
or proved equivalent 27 of 30 and 18 of 20 in each configuration, against
bars of 26 and 14. The survivors are the same five changes: all 15 (now at
``rtl/oatmeal_intake.sv`` line 190, after the intake's new lines), 18 and 25
and control 90 and 110, each answered in its table above. No mutant fell in
the intake's new lines at the default draw; ``make formal-intake`` covers
them, seen failing with the two next values of ``entry_open`` swapped.
