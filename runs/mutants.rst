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
  read again as in stepping C. The ports do not change, so no run of the design's bench can see it; only the power
  does. It is a weakness of the bench for stepping E's own change, and it stays a survivor. The held registers'
  lines and branches are covered, and by the pricing in runs/stepping_e.rst the held words save about 1.9 mW of
  SRAM power, more than the 1.31 mW by which stepping E meets its power goal, so sign-off's power goal would likely
  fail without them. That was priced, not run as a mutant.

Stepping F
----------

Stepping F runs three benches on stepping E's RTL with ``eco/change_f.patch``: the design's bench as ``make f-tb``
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
gate enable), so they show where the design's bench is thin, not a fault of stepping F. They were not answered
further.

Faults that no mutant of the default draw reaches are planted as ``[[fault]]`` entries in
``signoff/ofdm_ilv_f.toml``: the held count's gate opening in a core reset, a clear that meets a transfer leaving 0,
and counters that wrap, each caught by one own run through ``make f-bench``, and the slave error kept at 0x040 and
0x044, caught by the patched bench's ``apb_reset`` run.

Twenty draws for release 1.5
----------------------------

Release 1.4's review draws of stepping F showed the design's bench under the mutant check's bars in most seeds.
For release 1.5 the mutant check ran alone with the default draw and seeds 2 to 5 on steppings A, B, E and F,
twenty draws, each in a folder of its own::

   python3 tb/mutant_draws.py build/draws/before --run

The script calls ``signoff run signoff/CONFIG.toml --only mutants [--seed N] -j 3 --out build/draws/before/CONFIG_N``
for each draw, five at a time, then tables every draw's ``mutants/mutants.csv``. A mutant counts as caught by the
design's bench alone when the run that caught it is one of the design's bench, not one of an extra bench. Steppings C
and D run stepping B's RTL and benches, so stepping B's draws stand for them. The script stops on a missing draw, an
unread verdict or run name, or a draw of other than 30 and 20 mutants (run on an empty folder, it stops with
``missing draw``).

Before the new checks
~~~~~~~~~~~~~~~~~~~~~

The draws below ran on the sources of commit 3b03cb0, whose RTL and benches are release 1.4's, on 2026-12-25, between 10:05 and
10:33. Thirteen of the twenty draws are under a bar. The tables are the script's output, with every survivor as the
command names it. Mutants that the command proved equivalent or set aside are replaced in the draw and not listed.

Configuration ``ofdm_ilv``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught, all
     - Caught, control
     - Survivors (number, draw: change)
   * - default
     - 28 of 30
     - 20 of 20
     - 12, all: ``rtl/eco_tap.sv:8: u_time_interleaver.u_write_scheduler.g_threshold[3].u_forced_tap.data_in stuck at 0 at pin A of u_time_interleaver.u_write_scheduler.g_threshold[3].u_forced_tap.u_cell``

       21, all: ``rtl/config_apply.sv:449: u_config_apply.pending_entry[41].first_index is never reset``
   * - ``--seed 2``
     - 27 of 30
     - 17 of 20
     - 10, all: ``rtl/input_stage.sv:148: u_input_stage.padding_next stuck at 0``

       25, all: ``rtl/config_apply.sv:478: u_config_apply.rd_active_first is never reset``

       29, all: ``rtl/config_regs.sv:122: u_config_regs.apb_prdata is never reset``

       94, control: ``rtl/freq_interleaver.sv:387: u_freq_interleaver.event_buffer_corrected is never reset``

       105, control: ``rtl/subcarrier_map.sv:72: u_subcarrier_map.next_valid stuck at 1``

       110, control: ``rtl/config_regs.sv:266: u_config_regs.select_pilot stuck at 1 in 'write && select_pilot', in the logic of u_config_regs.pilot_entry[17].u_gate.enable``
   * - ``--seed 3``
     - 22 of 30 (under the bar)
     - 17 of 20
     - 2, all: ``rtl/write_scheduler.sv:178: u_time_interleaver.u_delay_address.cell_address[5] stuck at 0 in 'entry_address[b][s] == cell_address', in the logic of u_time_interleaver.u_write_scheduler.hit (Yosys's $eq, pin B, bit 5 of 9)``

       3, all: ``rtl/secded_decode.sv:29: u_freq_interleaver.u_decode.syndrome[3] inverted in 'syndrome == POSITION[i]', in the logic of u_freq_interleaver.u_decode.flip (Yosys's $eq, pin A, bit 3 of 5)``

       9, all: ``rtl/status_sync.sv:87: bit 1 of the value after 'pending <= pending - 4'd1;' stuck at 0 in 'pending <= pending + 4'd1;', in the logic of u_status_sync.kind[0].pending (Yosys's $mux, pin A, bit 1 of 4)``

       17, all: ``rtl/ofdm_ilv.sv:164: '~rst_core_n' stuck at 0, in the logic of core_gates_open``

       21, all: ``rtl/config_regs.sv:118: u_config_regs.apb_penable stuck at 0 in 'apb_penable && apb_pready', in the logic of u_config_regs.capture``

       25, all: ``rtl/config_apply.sv:177: u_config_apply.cfg_plc_start[9] stuck at 0 (Yosys's $aldff, pin Q, bit 9 of 13)``

       27, all: ``rtl/write_scheduler.sv:178: u_time_interleaver.u_delay_address.cell_address[1] stuck at 0 in 'entry_address[b][s] == cell_address', in the logic of u_time_interleaver.u_write_scheduler.hit (Yosys's $eq, pin B, bit 1 of 9)``

       28, all: ``rtl/secded_decode.sv:29: u_time_interleaver.u_write_scheduler.u_decode.flip[22] stuck at 0``

       102, control: ``rtl/config_apply.sv:422: u_config_apply.fits inverted as the condition of 'fits ? 4'(trial - cfg_depth) : trial[3:0]', in the logic of u_config_apply.remainder``

       103, control: ``rtl/write_scheduler.sv:178: 'cell_store && cell_bank == 3'(b)' inverted in 'cell_store && cell_bank == 3'(b) && occupancy[b][s]', in the logic of u_time_interleaver.u_write_scheduler.hit``

       108, control: ``rtl/config_regs.sv:127: u_config_regs.apb_pslverr stuck at 0 in 'end else if (capture) begin', in the logic of u_config_regs.apb_pslverr``
   * - ``--seed 4``
     - 24 of 30 (under the bar)
     - 18 of 20
     - 3, all: ``rtl/freq_interleaver.sv:293: 'issue & (read_buffer == b[0])' stuck at 1, in the logic of u_freq_interleaver.u_buffer_1.select``

       6, all: ``rtl/status_sync.sv:147: '!inject_valid' stuck at 1 in 'inject_request_synced && !inject_valid', in the logic of u_status_sync.inject_start``

       7, all: ``rtl/input_stage.sv:112: '!ti_in_valid' stuck at 0, in the logic of u_input_stage.advance``

       10, all: ``rtl/secded_decode.sv:37: u_time_interleaver.u_write_scheduler.u_decode.parity stuck at 0 in 'parity & beyond_word', in the logic of u_time_interleaver.u_write_scheduler.u_decode.uncorrectable``

       13, all: ``rtl/eco_tap.sv:8: u_time_interleaver.u_write_scheduler.g_threshold[2].u_forced_tap.data_in stuck at 0 at pin A of u_time_interleaver.u_write_scheduler.g_threshold[2].u_forced_tap.u_cell``

       29, all: ``rtl/input_stage.sv:148: u_input_stage.padding stuck at 0 in 'emit ? (pad_cell & !at_last) : padding', in the logic of u_input_stage.padding_next``

       94, control: ``rtl/write_scheduler.sv:532: 'clearing | read_full | merge_full | (|queue_waiting) | ti_out_valid | inject_taken' stuck at 1 in 'clearing | read_full | merge_full | (|queue_waiting) | ti_out_valid | inject_taken | inject_done', in the logic of u_time_interleaver.u_write_scheduler.busy``

       104, control: ``rtl/config_apply.sv:441: u_config_apply.write_valid inverted in 'busy && write_valid', in the logic of u_config_apply.pending_entry[52].u_gate.enable``
   * - ``--seed 5``
     - 23 of 30 (under the bar)
     - 15 of 20
     - 2, all: ``rtl/write_scheduler.sv:457: u_time_interleaver.u_write_scheduler.inject_flip[5] stuck at 0``

       8, all: ``rtl/config_regs.sv:118: u_config_regs.apb_pready stuck at 0 in 'apb_penable && apb_pready', in the logic of u_config_regs.capture``

       14, all: ``rtl/ofdm_ilv.sv:172: u_input_stage.ti_in_valid stuck at 1 in 'ti_in_valid | time_busy', in the logic of u_unit_gate_time.enable``

       19, all: ``rtl/config_apply.sv:449: u_config_apply.pending_entry[22].last_index is never reset``

       21, all: ``rtl/write_scheduler.sv:439: u_time_interleaver.u_write_scheduler.clear_address[2] inverted (Yosys's $aldff, pin Q, bit 2 of 9)``

       23, all: ``rtl/config_apply.sv:78: u_config_apply.pend_valid is never reset``

       26, all: ``rtl/write_scheduler.sv:370: u_time_interleaver.u_write_scheduler.g_queue[3].shift[1] stuck at 1 in '!shift[s]', in the logic of u_time_interleaver.u_write_scheduler.g_queue[3].kept_merge``

       93, control: ``rtl/write_scheduler.sv:384: u_time_interleaver.u_write_scheduler.g_queue[2].kept[5] inverted in '!kept[s]', in the logic of u_time_interleaver.u_write_scheduler.g_queue[2].push_here``

       95, control: ``rtl/config_regs.sv:319: u_config_regs.apply_request inverted in 'if (!apply_ack_synced) begin', in the logic of u_config_regs.apply_request``

       103, control: ``rtl/config_regs.sv:325: u_config_regs.apply_ack_synced inverted as the condition of 'if (apply_ack_synced) begin', in the logic of u_config_regs.apply_error_taken``

       105, control: ``rtl/delay_address.sv:181: 'engine_class == 4'(d)' stuck at 1 in 'engine_active && engine_class == 4'(d)', in the logic of u_time_interleaver.u_delay_address.g_base[15].u_gate_base.enable``

       107, control: ``rtl/write_scheduler.sv:335: '!clearing' stuck at 1, in the logic of u_time_interleaver.u_write_scheduler.write_enable``

Configuration ``ofdm_ilv_b``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught, all
     - Caught, control
     - Survivors (number, draw: change)
   * - default
     - 28 of 30
     - 19 of 20
     - 12, all: ``build/ofdm_ilv_b/rtl/eco_tap.sv:8: u_time_interleaver.u_write_scheduler.g_threshold[3].u_forced_tap.data_in stuck at 0 at pin A of u_time_interleaver.u_write_scheduler.g_threshold[3].u_forced_tap.u_cell``

       21, all: ``build/ofdm_ilv_b/rtl/config_apply.sv:449: u_config_apply.pending_entry[41].first_index is never reset``

       96, control: ``build/ofdm_ilv_b/rtl/write_scheduler.sv:374: u_time_interleaver.u_write_scheduler.occupancy[3] stuck at 0 in 'shift[s] ? occupancy[b][s + 1] : occupancy[b][s]', in the logic of u_time_interleaver.u_write_scheduler.g_queue[7].kept``
   * - ``--seed 2``
     - 26 of 30
     - 16 of 20
     - 10, all: ``build/ofdm_ilv_b/rtl/input_stage.sv:148: u_input_stage.padding_next stuck at 0``

       21, all: ``build/ofdm_ilv_b/rtl/write_scheduler.sv:397: u_time_interleaver.u_write_scheduler.g_queue[2].kept_merge[3] stuck at 0 in 'address_load[s] | kept_merge[s]', in the logic of u_time_interleaver.u_write_scheduler.g_queue[2].word_load``

       25, all: ``build/ofdm_ilv_b/rtl/config_apply.sv:478: u_config_apply.rd_active_first is never reset``

       29, all: ``build/ofdm_ilv_b/rtl/config_regs.sv:122: u_config_regs.apb_prdata is never reset``

       91, control: ``build/ofdm_ilv_b/rtl/write_scheduler.sv:396: u_time_interleaver.u_write_scheduler.g_queue[5].shift[1] stuck at 0 in 'shift[s] & kept[s]', in the logic of u_time_interleaver.u_write_scheduler.g_queue[5].address_load``

       94, control: ``build/ofdm_ilv_b/rtl/freq_interleaver.sv:387: u_freq_interleaver.event_buffer_corrected is never reset``

       105, control: ``build/ofdm_ilv_b/rtl/subcarrier_map.sv:72: u_subcarrier_map.next_valid stuck at 1``

       110, control: ``build/ofdm_ilv_b/rtl/config_regs.sv:266: u_config_regs.select_pilot stuck at 1 in 'write && select_pilot', in the logic of u_config_regs.pilot_entry[17].u_gate.enable``
   * - ``--seed 3``
     - 21 of 30 (under the bar)
     - 17 of 20
     - 2, all: ``build/ofdm_ilv_b/rtl/write_scheduler.sv:178: u_time_interleaver.u_delay_address.cell_address[5] stuck at 0 in 'entry_address[b][s] == cell_address', in the logic of u_time_interleaver.u_write_scheduler.hit (Yosys's $eq, pin B, bit 5 of 9)``

       3, all: ``build/ofdm_ilv_b/rtl/secded_decode.sv:29: u_freq_interleaver.u_decode.syndrome[3] inverted in 'syndrome == POSITION[i]', in the logic of u_freq_interleaver.u_decode.flip (Yosys's $eq, pin A, bit 3 of 5)``

       9, all: ``build/ofdm_ilv_b/rtl/status_sync.sv:87: bit 1 of the value after 'pending <= pending - 4'd1;' stuck at 0 in 'pending <= pending + 4'd1;', in the logic of u_status_sync.kind[0].pending (Yosys's $mux, pin A, bit 1 of 4)``

       17, all: ``build/ofdm_ilv_b/rtl/ofdm_ilv.sv:164: '~rst_core_n' stuck at 0, in the logic of core_gates_open``

       20, all: ``build/ofdm_ilv_b/rtl/write_scheduler.sv:391: u_time_interleaver.u_write_scheduler.g_queue[2].kept[4] stuck at 0 in 'kept[s] | push_here[s]', in the logic of u_time_interleaver.u_write_scheduler.occupancy``

       21, all: ``build/ofdm_ilv_b/rtl/config_regs.sv:118: u_config_regs.apb_penable stuck at 0 in 'apb_penable && apb_pready', in the logic of u_config_regs.capture``

       25, all: ``build/ofdm_ilv_b/rtl/config_apply.sv:177: u_config_apply.cfg_plc_start[9] stuck at 0 (Yosys's $aldff, pin Q, bit 9 of 13)``

       28, all: ``build/ofdm_ilv_b/rtl/write_scheduler.sv:178: u_time_interleaver.u_delay_address.cell_address[1] stuck at 0 in 'entry_address[b][s] == cell_address', in the logic of u_time_interleaver.u_write_scheduler.hit (Yosys's $eq, pin B, bit 1 of 9)``

       29, all: ``build/ofdm_ilv_b/rtl/secded_decode.sv:29: u_time_interleaver.u_write_scheduler.u_decode.flip[22] stuck at 0``

       102, control: ``build/ofdm_ilv_b/rtl/config_apply.sv:422: u_config_apply.fits inverted as the condition of 'fits ? 4'(trial - cfg_depth) : trial[3:0]', in the logic of u_config_apply.remainder``

       103, control: ``build/ofdm_ilv_b/rtl/write_scheduler.sv:178: 'cell_store && cell_bank == 3'(b)' inverted in 'cell_store && cell_bank == 3'(b) && occupancy[b][s]', in the logic of u_time_interleaver.u_write_scheduler.hit``

       108, control: ``build/ofdm_ilv_b/rtl/config_regs.sv:127: u_config_regs.apb_pslverr stuck at 0 in 'end else if (capture) begin', in the logic of u_config_regs.apb_pslverr``
   * - ``--seed 4``
     - 23 of 30 (under the bar)
     - 18 of 20
     - 3, all: ``build/ofdm_ilv_b/rtl/freq_interleaver.sv:293: 'issue & (read_buffer == b[0])' stuck at 1, in the logic of u_freq_interleaver.u_buffer_1.select``

       6, all: ``build/ofdm_ilv_b/rtl/status_sync.sv:147: '!inject_valid' stuck at 1 in 'inject_request_synced && !inject_valid', in the logic of u_status_sync.inject_start``

       7, all: ``build/ofdm_ilv_b/rtl/input_stage.sv:112: '!ti_in_valid' stuck at 0, in the logic of u_input_stage.advance``

       10, all: ``build/ofdm_ilv_b/rtl/secded_decode.sv:37: u_time_interleaver.u_write_scheduler.u_decode.parity stuck at 0 in 'parity & beyond_word', in the logic of u_time_interleaver.u_write_scheduler.u_decode.uncorrectable``

       13, all: ``build/ofdm_ilv_b/rtl/eco_tap.sv:8: u_time_interleaver.u_write_scheduler.g_threshold[2].u_forced_tap.data_in stuck at 0 at pin A of u_time_interleaver.u_write_scheduler.g_threshold[2].u_forced_tap.u_cell``

       15, all: ``build/ofdm_ilv_b/rtl/clock_gate.sv:10: u_time_interleaver.u_write_scheduler.g_queue[6].g_slot[4].u_gate_word.enable stuck at 0 at pin GATE of u_time_interleaver.u_write_scheduler.g_queue[6].g_slot[4].u_gate_word.u_cell``

       29, all: ``build/ofdm_ilv_b/rtl/input_stage.sv:148: u_input_stage.padding stuck at 0 in 'emit ? (pad_cell & !at_last) : padding', in the logic of u_input_stage.padding_next``

       94, control: ``build/ofdm_ilv_b/rtl/write_scheduler.sv:532: 'clearing | read_full | merge_full | (|queue_waiting) | ti_out_valid | inject_taken' stuck at 1 in 'clearing | read_full | merge_full | (|queue_waiting) | ti_out_valid | inject_taken | inject_done', in the logic of u_time_interleaver.u_write_scheduler.busy``

       104, control: ``build/ofdm_ilv_b/rtl/config_apply.sv:441: u_config_apply.write_valid inverted in 'busy && write_valid', in the logic of u_config_apply.pending_entry[52].u_gate.enable``
   * - ``--seed 5``
     - 23 of 30 (under the bar)
     - 14 of 20
     - 2, all: ``build/ofdm_ilv_b/rtl/write_scheduler.sv:457: u_time_interleaver.u_write_scheduler.inject_flip[5] stuck at 0``

       8, all: ``build/ofdm_ilv_b/rtl/config_regs.sv:118: u_config_regs.apb_pready stuck at 0 in 'apb_penable && apb_pready', in the logic of u_config_regs.capture``

       14, all: ``build/ofdm_ilv_b/rtl/ofdm_ilv.sv:172: u_input_stage.ti_in_valid stuck at 1 in 'ti_in_valid | time_busy', in the logic of u_unit_gate_time.enable``

       19, all: ``build/ofdm_ilv_b/rtl/config_apply.sv:449: u_config_apply.pending_entry[22].last_index is never reset``

       21, all: ``build/ofdm_ilv_b/rtl/write_scheduler.sv:439: u_time_interleaver.u_write_scheduler.clear_address[2] inverted (Yosys's $aldff, pin Q, bit 2 of 9)``

       23, all: ``build/ofdm_ilv_b/rtl/config_apply.sv:78: u_config_apply.pend_valid is never reset``

       26, all: ``build/ofdm_ilv_b/rtl/write_scheduler.sv:370: u_time_interleaver.u_write_scheduler.g_queue[3].shift[1] stuck at 1 in '!shift[s]', in the logic of u_time_interleaver.u_write_scheduler.g_queue[3].kept_merge``

       93, control: ``build/ofdm_ilv_b/rtl/write_scheduler.sv:384: u_time_interleaver.u_write_scheduler.g_queue[2].kept[5] inverted in '!kept[s]', in the logic of u_time_interleaver.u_write_scheduler.g_queue[2].push_here``

       95, control: ``build/ofdm_ilv_b/rtl/config_regs.sv:319: u_config_regs.apply_request inverted in 'if (!apply_ack_synced) begin', in the logic of u_config_regs.apply_request``

       102, control: ``build/ofdm_ilv_b/rtl/write_scheduler.sv:396: 'shift[s] & kept[s]' inverted, in the logic of u_time_interleaver.u_write_scheduler.g_queue[5].address_load``

       103, control: ``build/ofdm_ilv_b/rtl/config_regs.sv:325: u_config_regs.apply_ack_synced inverted as the condition of 'if (apply_ack_synced) begin', in the logic of u_config_regs.apply_error_taken``

       105, control: ``build/ofdm_ilv_b/rtl/delay_address.sv:181: 'engine_class == 4'(d)' stuck at 1 in 'engine_active && engine_class == 4'(d)', in the logic of u_time_interleaver.u_delay_address.g_base[15].u_gate_base.enable``

       107, control: ``build/ofdm_ilv_b/rtl/write_scheduler.sv:335: '!clearing' stuck at 1, in the logic of u_time_interleaver.u_write_scheduler.write_enable``

Configuration ``ofdm_ilv_e``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught, all
     - Caught, control
     - Survivors (number, draw: change)
   * - default
     - 28 of 30
     - 18 of 20
     - 13, all: ``build/ofdm_ilv_e/rtl/eco_tap.sv:8: u_time_interleaver.u_write_scheduler.g_threshold[3].u_forced_tap.data_in stuck at 0 at pin A of u_time_interleaver.u_write_scheduler.g_threshold[3].u_forced_tap.u_cell``

       21, all: ``build/ofdm_ilv_e/rtl/config_apply.sv:449: u_config_apply.pending_entry[41].first_index is never reset``

       95, control: ``build/ofdm_ilv_e/rtl/delay_address.sv:264: u_time_interleaver.u_delay_address.cell_pair stuck at 0``

       97, control: ``build/ofdm_ilv_e/rtl/write_scheduler.sv:430: u_time_interleaver.u_write_scheduler.occupancy[3] stuck at 0 in 'shift[s] ? occupancy[b][s + 1] : occupancy[b][s]', in the logic of u_time_interleaver.u_write_scheduler.g_queue[7].kept``
   * - ``--seed 2``
     - 25 of 30 (under the bar)
     - 16 of 20
     - 1, all: ``build/ofdm_ilv_e/rtl/write_scheduler.sv:391: '!(join_merge & advance)' inverted, in the logic of u_time_interleaver.u_write_scheduler.push_pair``

       10, all: ``build/ofdm_ilv_e/rtl/input_stage.sv:148: u_input_stage.padding_next stuck at 0``

       22, all: ``build/ofdm_ilv_e/rtl/write_scheduler.sv:454: u_time_interleaver.u_write_scheduler.g_queue[2].kept_merge[3] stuck at 0 in 'address_load[s] | kept_merge[s]', in the logic of u_time_interleaver.u_write_scheduler.g_queue[2].word_load``

       27, all: ``build/ofdm_ilv_e/rtl/write_scheduler.sv:475: the value after 'if (push_here[s]) begin' stuck at 1, in the logic of u_time_interleaver.u_write_scheduler.g_queue[3].g_slot[0].slot_pair``

       28, all: ``build/ofdm_ilv_e/rtl/config_apply.sv:478: u_config_apply.rd_active_first is never reset``

       91, control: ``build/ofdm_ilv_e/rtl/write_scheduler.sv:453: u_time_interleaver.u_write_scheduler.g_queue[5].shift[1] stuck at 0 in 'shift[s] & kept[s]', in the logic of u_time_interleaver.u_write_scheduler.g_queue[5].address_load``

       94, control: ``build/ofdm_ilv_e/rtl/freq_interleaver.sv:399: u_freq_interleaver.event_buffer_corrected is never reset``

       106, control: ``build/ofdm_ilv_e/rtl/subcarrier_map.sv:72: u_subcarrier_map.next_valid stuck at 1``

       107, control: ``build/ofdm_ilv_e/rtl/write_scheduler.sv:478: the value after 'end else if (kept_merge[s]) begin' inverted, in the logic of u_time_interleaver.u_write_scheduler.g_queue[4].g_slot[3].slot_pair``
   * - ``--seed 3``
     - 21 of 30 (under the bar)
     - 16 of 20
     - 2, all: ``build/ofdm_ilv_e/rtl/write_scheduler.sv:200: u_time_interleaver.u_delay_address.cell_address[5] stuck at 0 in 'entry_address[b][s] == cell_address', in the logic of u_time_interleaver.u_write_scheduler.hit (Yosys's $eq, pin B, bit 5 of 9)``

       3, all: ``build/ofdm_ilv_e/rtl/secded_decode.sv:29: u_freq_interleaver.u_decode.syndrome[3] inverted in 'syndrome == POSITION[i]', in the logic of u_freq_interleaver.u_decode.flip (Yosys's $eq, pin A, bit 3 of 5)``

       9, all: ``build/ofdm_ilv_e/rtl/status_sync.sv:87: bit 1 of the value after 'pending <= pending - 4'd1;' stuck at 0 in 'pending <= pending + 4'd1;', in the logic of u_status_sync.kind[0].pending (Yosys's $mux, pin A, bit 1 of 4)``

       17, all: ``build/ofdm_ilv_e/rtl/ofdm_ilv.sv:164: '~rst_core_n' stuck at 0, in the logic of core_gates_open``

       19, all: ``build/ofdm_ilv_e/rtl/write_scheduler.sv:512: u_status_sync.u_sync_queue_hold.data_out inverted in '!queue_hold', in the logic of u_time_interleaver.u_write_scheduler.hold_write``

       21, all: ``build/ofdm_ilv_e/rtl/write_scheduler.sv:448: u_time_interleaver.u_write_scheduler.g_queue[2].kept[4] stuck at 0 in 'kept[s] | push_here[s]', in the logic of u_time_interleaver.u_write_scheduler.occupancy``

       22, all: ``build/ofdm_ilv_e/rtl/config_regs.sv:118: u_config_regs.apb_penable stuck at 0 in 'apb_penable && apb_pready', in the logic of u_config_regs.capture``

       26, all: ``build/ofdm_ilv_e/rtl/config_apply.sv:177: u_config_apply.cfg_plc_start[9] stuck at 0 (Yosys's $aldff, pin Q, bit 9 of 13)``

       29, all: ``build/ofdm_ilv_e/rtl/write_scheduler.sv:478: u_time_interleaver.u_write_scheduler.g_queue[4].kept_merge[3] inverted as the condition of 'end else if (kept_merge[s]) begin', in the logic of u_time_interleaver.u_write_scheduler.g_queue[4].g_slot[3].slot_pair``

       92, control: ``build/ofdm_ilv_e/rtl/write_scheduler.sv:475: the value after 'if (push_here[s]) begin' inverted, in the logic of u_time_interleaver.u_write_scheduler.g_queue[6].g_slot[2].slot_pair``

       100, control: ``build/ofdm_ilv_e/rtl/write_scheduler.sv:474: u_time_interleaver.u_write_scheduler.g_queue[6].g_slot[4].slot_pair inverted``

       104, control: ``build/ofdm_ilv_e/rtl/config_apply.sv:422: u_config_apply.fits inverted as the condition of 'fits ? 4'(trial - cfg_depth) : trial[3:0]', in the logic of u_config_apply.remainder``

       105, control: ``build/ofdm_ilv_e/rtl/write_scheduler.sv:200: 'cell_store && cell_bank == 3'(b)' inverted in 'cell_store && cell_bank == 3'(b) && occupancy[b][s]', in the logic of u_time_interleaver.u_write_scheduler.hit``
   * - ``--seed 4``
     - 22 of 30 (under the bar)
     - 17 of 20
     - 0, all: ``build/ofdm_ilv_e/rtl/write_scheduler.sv:254: u_time_interleaver.u_write_scheduler.macro_read[4] stuck at 1``

       3, all: ``build/ofdm_ilv_e/rtl/freq_interleaver.sv:294: 'issue & (read_buffer == b[0])' stuck at 1, in the logic of u_freq_interleaver.u_buffer_1.select``

       6, all: ``build/ofdm_ilv_e/rtl/status_sync.sv:147: '!inject_valid' stuck at 1 in 'inject_request_synced && !inject_valid', in the logic of u_status_sync.inject_start``

       7, all: ``build/ofdm_ilv_e/rtl/input_stage.sv:112: '!ti_in_valid' stuck at 0, in the logic of u_input_stage.advance``

       10, all: ``build/ofdm_ilv_e/rtl/secded_decode.sv:37: u_time_interleaver.u_write_scheduler.u_decode.parity stuck at 0 in 'parity & beyond_word', in the logic of u_time_interleaver.u_write_scheduler.u_decode.uncorrectable``

       13, all: ``build/ofdm_ilv_e/rtl/eco_tap.sv:8: u_time_interleaver.u_write_scheduler.g_threshold[2].u_forced_tap.data_in stuck at 0 at pin A of u_time_interleaver.u_write_scheduler.g_threshold[2].u_forced_tap.u_cell``

       15, all: ``build/ofdm_ilv_e/rtl/clock_gate.sv:10: u_time_interleaver.u_write_scheduler.g_queue[6].g_slot[4].u_gate_word.enable stuck at 0 at pin GATE of u_time_interleaver.u_write_scheduler.g_queue[6].g_slot[4].u_gate_word.u_cell``

       19, all: ``build/ofdm_ilv_e/rtl/write_scheduler.sv:474: u_time_interleaver.u_write_scheduler.g_queue[4].g_slot[5].slot_pair stuck at 0``

       95, control: ``build/ofdm_ilv_e/rtl/write_scheduler.sv:652: 'clearing | read_full | merge_full | (|queue_waiting) | ti_out_valid | inject_taken' stuck at 1 in 'clearing | read_full | merge_full | (|queue_waiting) | ti_out_valid | inject_taken | inject_done', in the logic of u_time_interleaver.u_write_scheduler.busy``

       106, control: ``build/ofdm_ilv_e/rtl/config_apply.sv:441: u_config_apply.write_valid inverted in 'busy && write_valid', in the logic of u_config_apply.pending_entry[52].u_gate.enable``

       108, control: ``build/ofdm_ilv_e/rtl/write_scheduler.sv:475: the value after 'end else if (kept_merge[s]) begin' stuck at 1 in 'if (push_here[s]) begin', in the logic of u_time_interleaver.u_write_scheduler.g_queue[6].g_slot[3].slot_pair``
   * - ``--seed 5``
     - 23 of 30 (under the bar)
     - 13 of 20 (under the bar)
     - 2, all: ``build/ofdm_ilv_e/rtl/write_scheduler.sv:577: u_time_interleaver.u_write_scheduler.inject_flip[5] stuck at 0``

       8, all: ``build/ofdm_ilv_e/rtl/config_regs.sv:118: u_config_regs.apb_pready stuck at 0 in 'apb_penable && apb_pready', in the logic of u_config_regs.capture``

       14, all: ``build/ofdm_ilv_e/rtl/ofdm_ilv.sv:172: u_input_stage.ti_in_valid stuck at 1 in 'ti_in_valid | time_busy', in the logic of u_unit_gate_time.enable``

       19, all: ``build/ofdm_ilv_e/rtl/config_apply.sv:449: u_config_apply.pending_entry[22].last_index is never reset``

       21, all: ``build/ofdm_ilv_e/rtl/write_scheduler.sv:559: u_time_interleaver.u_write_scheduler.clear_address[2] inverted (Yosys's $aldff, pin Q, bit 2 of 9)``

       23, all: ``build/ofdm_ilv_e/rtl/config_apply.sv:78: u_config_apply.pend_valid is never reset``

       27, all: ``build/ofdm_ilv_e/rtl/write_scheduler.sv:425: u_time_interleaver.u_write_scheduler.g_queue[3].shift[1] stuck at 1 in '!shift[s]', in the logic of u_time_interleaver.u_write_scheduler.g_queue[3].kept_merge``

       93, control: ``build/ofdm_ilv_e/rtl/write_scheduler.sv:441: u_time_interleaver.u_write_scheduler.g_queue[2].kept[5] inverted in '!kept[s]', in the logic of u_time_interleaver.u_write_scheduler.g_queue[2].push_here``

       95, control: ``build/ofdm_ilv_e/rtl/config_regs.sv:319: u_config_regs.apply_request inverted in 'if (!apply_ack_synced) begin', in the logic of u_config_regs.apply_request``

       102, control: ``build/ofdm_ilv_e/rtl/write_scheduler.sv:453: 'shift[s] & kept[s]' inverted, in the logic of u_time_interleaver.u_write_scheduler.g_queue[5].address_load``

       103, control: ``build/ofdm_ilv_e/rtl/write_scheduler.sv:387: u_time_interleaver.u_write_scheduler.write_second[2] stuck at 0 as the condition of 'write_second[b] ? entry_pair[b][1] : entry_pair[b][0]', in the logic of u_time_interleaver.u_write_scheduler.written_pair``

       104, control: ``build/ofdm_ilv_e/rtl/config_regs.sv:325: u_config_regs.apply_ack_synced inverted as the condition of 'if (apply_ack_synced) begin', in the logic of u_config_regs.apply_error_taken``

       106, control: ``build/ofdm_ilv_e/rtl/delay_address.sv:189: 'engine_class == 4'(d)' stuck at 1 in 'engine_active && engine_class == 4'(d)', in the logic of u_time_interleaver.u_delay_address.g_base[15].u_gate_base.enable``

       108, control: ``build/ofdm_ilv_e/rtl/write_scheduler.sv:384: '!clearing' stuck at 1, in the logic of u_time_interleaver.u_write_scheduler.write_enable``

Configuration ``ofdm_ilv_f``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught, all
     - Caught, control
     - Survivors (number, draw: change)
   * - default
     - 28 of 30
     - 18 of 20
     - 15, all: ``build/ofdm_ilv_f/rtl/eco_tap.sv:8: u_time_interleaver.u_write_scheduler.g_threshold[3].u_forced_tap.data_in stuck at 0 at pin A of u_time_interleaver.u_write_scheduler.g_threshold[3].u_forced_tap.u_cell``

       24, all: ``build/ofdm_ilv_f/rtl/config_apply.sv:449: u_config_apply.pending_entry[41].first_index is never reset``

       95, control: ``build/ofdm_ilv_f/rtl/delay_address.sv:264: u_time_interleaver.u_delay_address.cell_pair stuck at 0``

       97, control: ``build/ofdm_ilv_f/rtl/write_scheduler.sv:430: u_time_interleaver.u_write_scheduler.occupancy[3] stuck at 0 in 'shift[s] ? occupancy[b][s + 1] : occupancy[b][s]', in the logic of u_time_interleaver.u_write_scheduler.g_queue[7].kept``
   * - ``--seed 2``
     - 28 of 30 (27 by the design's bench alone)
     - 16 of 20
     - 1, all: ``build/ofdm_ilv_f/rtl/write_scheduler.sv:391: '!(join_merge & advance)' inverted, in the logic of u_time_interleaver.u_write_scheduler.push_pair``

       25, all: ``build/ofdm_ilv_f/rtl/write_scheduler.sv:454: u_time_interleaver.u_write_scheduler.g_queue[2].kept_merge[3] stuck at 0 in 'address_load[s] | kept_merge[s]', in the logic of u_time_interleaver.u_write_scheduler.g_queue[2].word_load``

       91, control: ``build/ofdm_ilv_f/rtl/write_scheduler.sv:453: u_time_interleaver.u_write_scheduler.g_queue[5].shift[1] stuck at 0 in 'shift[s] & kept[s]', in the logic of u_time_interleaver.u_write_scheduler.g_queue[5].address_load``

       94, control: ``build/ofdm_ilv_f/rtl/freq_interleaver.sv:399: u_freq_interleaver.event_buffer_corrected is never reset``

       107, control: ``build/ofdm_ilv_f/rtl/subcarrier_map.sv:72: u_subcarrier_map.next_valid stuck at 1``

       108, control: ``build/ofdm_ilv_f/rtl/write_scheduler.sv:478: the value after 'end else if (kept_merge[s]) begin' inverted, in the logic of u_time_interleaver.u_write_scheduler.g_queue[4].g_slot[3].slot_pair``
   * - ``--seed 3``
     - 23 of 30 (22 by the design's bench alone) (under the bar)
     - 16 of 20
     - 3, all: ``build/ofdm_ilv_f/rtl/write_scheduler.sv:200: u_time_interleaver.u_delay_address.cell_address[5] stuck at 0 in 'entry_address[b][s] == cell_address', in the logic of u_time_interleaver.u_write_scheduler.hit (Yosys's $eq, pin B, bit 5 of 9)``

       4, all: ``build/ofdm_ilv_f/rtl/secded_decode.sv:29: u_freq_interleaver.u_decode.syndrome[3] inverted in 'syndrome == POSITION[i]', in the logic of u_freq_interleaver.u_decode.flip (Yosys's $eq, pin A, bit 3 of 5)``

       10, all: ``build/ofdm_ilv_f/rtl/status_sync.sv:87: bit 1 of the value after 'pending <= pending - 4'd1;' stuck at 0 in 'pending <= pending + 4'd1;', in the logic of u_status_sync.kind[0].pending (Yosys's $mux, pin A, bit 1 of 4)``

       19, all: ``build/ofdm_ilv_f/rtl/ofdm_ilv.sv:172: '~rst_core_n' stuck at 0, in the logic of core_gates_open``

       22, all: ``build/ofdm_ilv_f/rtl/write_scheduler.sv:512: u_status_sync.u_sync_queue_hold.data_out inverted in '!queue_hold', in the logic of u_time_interleaver.u_write_scheduler.hold_write``

       24, all: ``build/ofdm_ilv_f/rtl/write_scheduler.sv:448: u_time_interleaver.u_write_scheduler.g_queue[2].kept[4] stuck at 0 in 'kept[s] | push_here[s]', in the logic of u_time_interleaver.u_write_scheduler.occupancy``

       29, all: ``build/ofdm_ilv_f/rtl/config_apply.sv:177: u_config_apply.cfg_plc_start[9] stuck at 0 (Yosys's $aldff, pin Q, bit 9 of 13)``

       92, control: ``build/ofdm_ilv_f/rtl/write_scheduler.sv:475: the value after 'if (push_here[s]) begin' inverted, in the logic of u_time_interleaver.u_write_scheduler.g_queue[6].g_slot[2].slot_pair``

       100, control: ``build/ofdm_ilv_f/rtl/write_scheduler.sv:474: u_time_interleaver.u_write_scheduler.g_queue[6].g_slot[4].slot_pair inverted``

       104, control: ``build/ofdm_ilv_f/rtl/config_apply.sv:422: u_config_apply.fits inverted as the condition of 'fits ? 4'(trial - cfg_depth) : trial[3:0]', in the logic of u_config_apply.remainder``

       106, control: ``build/ofdm_ilv_f/rtl/write_scheduler.sv:200: 'cell_store && cell_bank == 3'(b)' inverted in 'cell_store && cell_bank == 3'(b) && occupancy[b][s]', in the logic of u_time_interleaver.u_write_scheduler.hit``
   * - ``--seed 4``
     - 23 of 30 (22 by the design's bench alone) (under the bar)
     - 17 of 20
     - 0, all: ``build/ofdm_ilv_f/rtl/write_scheduler.sv:254: u_time_interleaver.u_write_scheduler.macro_read[4] stuck at 1``

       6, all: ``build/ofdm_ilv_f/rtl/status_sync.sv:147: '!inject_valid' stuck at 1 in 'inject_request_synced && !inject_valid', in the logic of u_status_sync.inject_start``

       7, all: ``build/ofdm_ilv_f/rtl/input_stage.sv:115: '!ti_in_valid' stuck at 0, in the logic of u_input_stage.advance``

       11, all: ``build/ofdm_ilv_f/rtl/secded_decode.sv:37: u_time_interleaver.u_write_scheduler.u_decode.parity stuck at 0 in 'parity & beyond_word', in the logic of u_time_interleaver.u_write_scheduler.u_decode.uncorrectable``

       15, all: ``build/ofdm_ilv_f/rtl/eco_tap.sv:8: u_time_interleaver.u_write_scheduler.g_threshold[2].u_forced_tap.data_in stuck at 0 at pin A of u_time_interleaver.u_write_scheduler.g_threshold[2].u_forced_tap.u_cell``

       18, all: ``build/ofdm_ilv_f/rtl/clock_gate.sv:10: u_time_interleaver.u_write_scheduler.g_queue[6].g_slot[4].u_gate_word.enable stuck at 0 at pin GATE of u_time_interleaver.u_write_scheduler.g_queue[6].g_slot[4].u_gate_word.u_cell``

       22, all: ``build/ofdm_ilv_f/rtl/write_scheduler.sv:474: u_time_interleaver.u_write_scheduler.g_queue[4].g_slot[5].slot_pair stuck at 0``

       95, control: ``build/ofdm_ilv_f/rtl/write_scheduler.sv:652: 'clearing | read_full | merge_full | (|queue_waiting) | ti_out_valid | inject_taken' stuck at 1 in 'clearing | read_full | merge_full | (|queue_waiting) | ti_out_valid | inject_taken | inject_done', in the logic of u_time_interleaver.u_write_scheduler.busy``

       105, control: ``build/ofdm_ilv_f/rtl/config_apply.sv:441: u_config_apply.write_valid inverted in 'busy && write_valid', in the logic of u_config_apply.pending_entry[52].u_gate.enable``

       107, control: ``build/ofdm_ilv_f/rtl/write_scheduler.sv:475: the value after 'end else if (kept_merge[s]) begin' stuck at 1 in 'if (push_here[s]) begin', in the logic of u_time_interleaver.u_write_scheduler.g_queue[6].g_slot[3].slot_pair``
   * - ``--seed 5``
     - 24 of 30 (23 by the design's bench alone) (under the bar)
     - 13 of 20 (under the bar)
     - 2, all: ``build/ofdm_ilv_f/rtl/write_scheduler.sv:577: u_time_interleaver.u_write_scheduler.inject_flip[5] stuck at 0``

       15, all: ``build/ofdm_ilv_f/rtl/ofdm_ilv.sv:180: u_input_stage.ti_in_valid stuck at 1 in 'ti_in_valid | time_busy', in the logic of u_unit_gate_time.enable``

       16, all: ``build/ofdm_ilv_f/rtl/framing_counter.sv:68: u_config_regs.u_framing_registers.u_short_symbols.count_low is never reset``

       22, all: ``build/ofdm_ilv_f/rtl/config_apply.sv:449: u_config_apply.pending_entry[22].last_index is never reset``

       24, all: ``build/ofdm_ilv_f/rtl/write_scheduler.sv:559: u_time_interleaver.u_write_scheduler.clear_address[2] inverted (Yosys's $aldff, pin Q, bit 2 of 9)``

       26, all: ``build/ofdm_ilv_f/rtl/config_apply.sv:78: u_config_apply.pend_valid is never reset``

       93, control: ``build/ofdm_ilv_f/rtl/write_scheduler.sv:441: u_time_interleaver.u_write_scheduler.g_queue[2].kept[5] inverted in '!kept[s]', in the logic of u_time_interleaver.u_write_scheduler.g_queue[2].push_here``

       95, control: ``build/ofdm_ilv_f/rtl/config_regs.sv:328: u_config_regs.apply_request inverted in 'if (!apply_ack_synced) begin', in the logic of u_config_regs.apply_request``

       102, control: ``build/ofdm_ilv_f/rtl/write_scheduler.sv:453: 'shift[s] & kept[s]' inverted, in the logic of u_time_interleaver.u_write_scheduler.g_queue[5].address_load``

       103, control: ``build/ofdm_ilv_f/rtl/write_scheduler.sv:387: u_time_interleaver.u_write_scheduler.write_second[2] stuck at 0 as the condition of 'write_second[b] ? entry_pair[b][1] : entry_pair[b][0]', in the logic of u_time_interleaver.u_write_scheduler.written_pair``

       104, control: ``build/ofdm_ilv_f/rtl/config_regs.sv:334: u_config_regs.apply_ack_synced inverted as the condition of 'if (apply_ack_synced) begin', in the logic of u_config_regs.apply_error_taken``

       106, control: ``build/ofdm_ilv_f/rtl/delay_address.sv:189: 'engine_class == 4'(d)' stuck at 1 in 'engine_active && engine_class == 4'(d)', in the logic of u_time_interleaver.u_delay_address.g_base[15].u_gate_base.enable``

       109, control: ``build/ofdm_ilv_f/rtl/write_scheduler.sv:384: '!clearing' stuck at 1, in the logic of u_time_interleaver.u_write_scheduler.write_enable``

