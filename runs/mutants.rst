Mutants of the function checks
==============================

You run the function checks with::

   signoff run signoff/ofdm_ilv.toml --only lock,design,bench,coverage,mutants --out DIR -j 6

Both runs below used the default draw, so each mutant keeps its number. The RTL did not change between them. The
bench gained tests and the sign-off configuration gained coverage exclusions.

.. list-table::
   :header-rows: 1

   * - Commit
     - Mutants caught, all
     - Mutants caught, control logic
     - Lines
     - Branches
     - Bench simulation
   * - 0d49dd9
     - 27 of 30
     - 19 of 20
     - 99.2%
     - 98.3%
     - 7.5 s
   * - 458ec0e
     - 29 of 30
     - 20 of 20
     - 100%
     - 100%
     - 9.3 s

The bars are 26 of 30 and 14 of 20.

Survivors and answers
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 32 40 22

   * - Mutant
     - Change
     - Answer
     - Result at 458ec0e
   * - 10
     - ``pending != 15`` stuck at 1 in the held count of ``BUFFER_CORRECTED`` events (status_sync.sv:86). A 16th
       held event wraps the count to 0, so 16 events are lost at once.
     - Run ``errors``, event burst: at N = 28, M = 1 the input stops after each word and one injection lands on
       each of the 14 words of a buffer, so 28 corrected events arrive in 28 cycles. At least 16 must be counted:
       one in flight and the 15 that the interface holds.
     - caught: 18 counted without the mutant, 12 with it
   * - 11
     - ``flip[20]`` stuck at 0 in the store's decoder (secded_decode.sv:29). A single error on data bit 20 is left
       uncorrected.
     - Run ``errors``, miscorrection: INJECT inverts c1, c3 and c4 of a store word at N = 4, M = 2, where the store
       holds one word (cells 1 and 3). The syndrome is 26 with odd parity, which names data bit 20, so the decoder
       must invert bit 8 of the second cell. Exactly one later cell 3 leaves with that bit inverted, and one
       corrected event counts.
     - caught: no cell leaves with bit 8 inverted
   * - 19
     - The first index of pending run 41 is never reset (config_apply.sv:435). It keeps its value through a core
       reset.
     - None from the ports. The subcarrier map uses a run only while its number is below the run count, and a
       merge writes every run below its count before the read side takes the list. A stale run 41 is never used.
       The mutant check's proof does not finish in its minute, so the mutant stays a survivor.
     - survived
   * - 92
     - ``syndrome[2]`` inverted in the beyond-word test of the store's decoder (secded_decode.sv:26). Syndromes 26
       and 27 are taken as naming no bit, and 30 and 31 are not.
     - Run ``errors``, the same injection as for mutant 11. Syndrome 26 with odd parity must count as corrected.
     - caught: it counts as uncorrectable

The RTL with the unit clock gates (commit 848fe9e) moved the draw's numbers. Its whole sign-off run on commit
2a12942 passed the mutant check with two survivors, 12 (bank 3's forced write threshold stuck at 0, answered in
the stepping B section below) and 21, which is mutant 19 above at config_apply.sv:449.

The interface gives the outcome of one and of two inverted check bits only (*Interface of the OFDM interleaver*,
section *Error correction and injection*). The expected result of three, for mutants 11 and 92, follows from the code
as the plan defines it (*Design plan of the OFDM interleaver*, section *Error-correcting code*).

Stepping B
----------

Stepping B's function checks run with::

   signoff run signoff/ofdm_ilv_b.toml --only design,bench,coverage,mutants --out DIR -j 6

Until aa6e775, stepping B ran stepping A's bench without its ``errors`` and ``apb_reset`` runs, because both read
bit 3 of ``IRQ_STATUS`` and ``IRQ_MASK`` as reserved. ``make eco-tb`` now patches a copy of the bench to read the bit
as *Stepping B* (section Registers) defines it, and the design's bench runs all eleven runs. Stepping B's own bench
gained the ``held_queue`` run. The RTL did not change. Both runs below used the default draw, and both benches
together catch the same mutants as the design's bench alone in the second run.

.. list-table::
   :header-rows: 1

   * - Commit
     - Mutants caught, all
     - Mutants caught, control logic
     - Lines
     - Branches
   * - c1c38e8
     - 26 of 30 (25 by the design's bench alone)
     - 18 of 20 (17 by the design's bench alone)
     - 98.9%
     - 98.3%
   * - a270c5d
     - 28 of 30
     - 19 of 20
     - 99.6%
     - 99.0%

Coverage is that of the design's bench alone. The bench check took 37 s and the mutant check 127 s. The bars are
those of stepping A.

.. list-table::
   :header-rows: 1
   :widths: 6 32 40 22

   * - Mutant
     - Change
     - Answer
     - Result at a270c5d
   * - 10, 11, 92
     - the held count of ``BUFFER_CORRECTED`` events and the store's decoder, as stepping A's mutants 10, 11 and 92
       above
     - Run ``errors``, now in stepping B's bench, with its event burst and three inverted check bits.
     - caught by ``errors``
   * - 96
     - ``occupancy[3]`` stuck at 0 where bank 7's queue keeps its fourth entry (write_scheduler.sv:368). In a cycle
       without a write the fourth entry is lost.
     - In stepping A a held queue sits at four entries without a write, and ``queue_hold`` catches it. In
       stepping B the hold lets go at four entries, so a full fourth slot is kept only while its bank is read.
       Under the hold, two reads of one bank come within three cycles only across a symbol boundary, at banks 1
       and 2. The ``held_queue`` run holds those two queues at four entries. The sweep below never held bank 7 there.
     - survived
   * - 12
     - bank 3's forced write threshold stuck at 0 (eco_tap.sv:8)
     - None in stepping B. No queue reaches the five entries at which a write is forced, for the reason given for
       mutant 96.
     - survived
   * - 20
     - the first index of pending run 41 is never reset (config_apply.sv:435)
     - None from the ports, as for stepping A's mutant 19 above.
     - survived

Mutant 96 was checked outside the command. With a probe of the queues that is not part of the bench, Verilator ran
stepping B's RTL under the queue hold at every M from 2 to 16 and 70 values of N (2 to 48, and near 64, 128, 256,
512, 768 and 900), 1,050 runs. Only the queues of banks 1 and 2 were held at four entries, and no queue reached five.
The command's mutated netlist passed all 1,050 runs with mutant 96 on. A copy of stepping B's RTL with the same
fault on bank 1 passed every other run of both benches and failed ``held_queue``::

   b held_queue       FAIL     332 ms  build/ofdm_ilv_b/bench/b-held_queue.log
       [58479.4 ns] ERROR held_queue: cycle 4791: symbol 3 position 365: expected data f19 index 405, seen 6fe 405

The same fault on bank 2 failed ``queue_hold`` (its N = 11, M = 11 case) and ``held_queue``. The command's proof
of mutant 96 stopped at its limit of eight time frames, so the mutant stays a survivor.

Stepping C
----------

Stepping C runs stepping B's benches on the same patched RTL, synthesized afresh, so its draw and its answers are
stepping B's. Its whole sign-off with ``--record`` (commit aeb42f1) caught 28 of 30 mutants (93.3%) and 19 of 20 in
the control logic (95.0%), by the design's own bench alone, with 100% of lines and branches. The survivors are
stepping B's: 12 (the data input of forced-write threshold tap 3 stuck at 0), 21 (``pending_entry[41].first_index``
never reset, at config_apply.sv:449) and 96 (``occupancy[3]`` stuck at 0 in the shift that feeds queue 7's ``kept``), each
answered above.

Stepping D
----------

Stepping D runs stepping B's benches on stepping C's RTL, synthesized for 9.765 ns, so its draw and its answers are
stepping C's. Its whole sign-off with ``--record`` (commit 67c2b7a) caught 28 of 30 mutants (93.3%) and 19 of 20 in
the control logic (95.0%), by the design's own bench alone. The survivors are 12, 21 and 96, as in stepping C. Lines
are covered in full. Branches are at 99.8%, because at the faster clock the bench never arms an apply while the
previous acknowledge is still high (``config_regs.sv``, the other branch of ``APPLY_ARMED``).

Stepping E
----------

Stepping E runs stepping B's benches on its own RTL, stepping C's with the changed units, so its draw differs from
stepping C's. Its whole sign-off with ``--record`` on the layout of commit 15fd92c caught 28 of 30 mutants (93.3%)
and 18 of 20 in the control logic (90.0%), by the design's own bench alone, with 100% of lines and branches. The
survivors:

- 13: the data input of forced-write threshold tap 3 stuck at 0 (eco_tap.sv:8), stepping B's and C's mutant 12,
  answered above.
- 21: ``pending_entry[41].first_index`` never reset (config_apply.sv:449), as in every stepping, answered above.
- 97: ``occupancy[3]`` stuck at 0 in the shift that feeds queue 7's ``kept`` (write_scheduler.sv:430), stepping B's
  and C's mutant 96, answered above.
- 95: ``cell_pair`` stuck at 0 (delay_address.sv:264). With it, no word is ever held, and every word is written and
  read again as in stepping C. The ports do not change, so no run of the locked bench can see it; only the power
  does. It is a weakness of the bench for stepping E's own change, and it stays a survivor. The held registers'
  lines and branches are covered, and by the pricing in runs/stepping_e.rst the held words save about 1.9 mW of
  SRAM power, more than the 1.31 mW by which stepping E meets its power goal, so sign-off's power goal would likely
  fail without them. That was priced, not run as a mutant.

Stepping F
----------

Stepping F runs three benches on stepping E's RTL with ``eco/change_f.patch``: the locked bench as ``make f-tb``
patches it (``eco/bench_b.patch`` and ``eco/bench_f.patch``), stepping B's own bench, and its own bench
``tb/ofdm_ilv_f_tb.sv`` with eight runs. The function checks ran with::

   signoff run signoff/ofdm_ilv_f.toml --only bench,coverage,mutants --out build/signoff/f_bench -j 4

.. list-table::
   :header-rows: 1

   * - Commit
     - Mutants caught, all
     - Mutants caught, control logic
     - Lines
     - Branches
   * - 74d880a
     - 28 of 30 (28 by the design's bench alone)
     - 18 of 20 (18 by the design's bench alone)
     - 100% (99.8% by the design's bench alone)
     - 100% (99.3% by the design's bench alone)
   * - 5f4433f, release 1.4's make signoff
     - 28 of 30 (93.3% by the design's bench alone)
     - 18 of 20 (90.0% by the design's bench alone)
     - 99.8% by the design's bench alone
     - 99.3% by the design's bench alone

The bench check took 64 s, coverage 108 s and the mutant check 236 s. The branch that only the own bench reaches is
the pending count's saturation in ``framing_pending``, which its ``apb_reset`` run fills by holding ``preset_n`` low
for 60 ``pclk`` cycles while discards arrive at one a cycle.

The default draw put three mutants into the new logic, and the patched bench's ``framing`` run, which reads both
counters against the model's counts, caught all three: 9 (the event input inverted in the enable of the discarded
cells' pending gate), 15 (bit 8 of the short symbols' sum inverted) and 18 (the counters' write inverted). The four
survivors are in units that stepping F does not change, and are stepping E's survivors under other numbers:

- 14 (15 in the release draw, after the counters' bytes took a gate each): the data input of forced-write
  threshold tap 3 stuck at 0 (eco_tap.sv:8), stepping E's mutant 13.
- 24: ``pending_entry[41].first_index`` never reset (config_apply.sv:449), stepping E's mutant 21.
- 95: ``cell_pair`` stuck at 0 (delay_address.sv:264), stepping E's mutant 95, seen only in the SRAM power.
- 97: ``occupancy[3]`` stuck at 0 in the shift that feeds queue 7's ``kept`` (write_scheduler.sv:430), stepping E's
  mutant 97.

Each is answered in the stepping B and stepping E sections above.

Three more draws (``--seed 2``, ``3`` and ``4``, mutant check alone, at commit add02a4) were run to review the new
logic. They drew 13 mutants on the nets of the new logic (the input stage's event terms, the pending counts, the
counters and their register decode), and the benches caught 12 of them in the patched bench's ``framing`` and
``pauses`` runs. The survivor, mutant 25 of
seed 3, kept ``apb_penable`` at 0 in ``config_regs``'s capture term, so the response registers loaded again in the
access phase and a read's data changed in the cycle after the transfer. The own bench now checks that
``apb_prdata`` and ``apb_pslverr`` hold until the next setup phase, and a copy of the RTL with that change fails all
eight own runs::

   [757.3 ns] ERROR apb_reset: read of 000: apb_prdata changed from 00000001 to 00000000 after the transfer

The review draws did not pass everywhere. Seed 2 caught 28 of 30 and 16 of 20, but seed 3 caught 22 of 30 and seed 4
23 of 30, under the bar of 26. Their other survivors are in units that stepping F does not change (the write
scheduler, the decoders, the event crossing of ``status_sync``, the apply merge and the reset term of the core's
gate enable), so they show where stepping E's locked bench is thin, not a fault of stepping F. They were not answered
further.

Faults that no mutant of the default draw reaches are planted as ``[[fault]]`` entries in
``signoff/ofdm_ilv_f.toml``: the held count's gate opening in a core reset, a clear that meets a transfer leaving 0,
and counters that wrap, each caught by one own run through ``make f-bench``, and the slave error kept at 0x040 and
0x044, caught by the patched bench's ``apb_reset`` run.
