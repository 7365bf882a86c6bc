Write scheduler models
======================

The write scheduler keeps every word of the delay-line store current while cells read, merge and write back around bank conflicts. Its ordering rules were model-checked before its RTL was written, with two Murphi models in ``model/murphi/``. You run both with ``make model``, which installs the Debian package ``rumur`` when it is missing, generates each verifier into ``build/model/``, compiles it with ``cc -O2 -mcx16`` and runs it with four threads and a limit of 300 s. The target fails when a model finds an error, runs out of time or cannot be built.

Both models run at the smallest size at which requests collide: two banks, queues of ``WQ_DEPTH`` entries, words of two halves and three word addresses. Words 0 and 2 share bank 0, so one queue can hold two different words. A cell carries the label that its slot held last plus one, modulo 3, and a ghost store keeps the newest label of every slot. A cell therefore leaves correct only if it carries exactly the label written into its slot by the previous cell of that slot, and a lost or stale write of depth one or two is always visible.

Models
------

``scheduler_messages.m`` models the messages between the address unit, the scheduler, the queues and the banks: a cell, a stall with replay of the cell, a read request, read data, a merge into a queued entry or into the merge stage, a queue write and a bank write. Every unit acts in any order, and each bank serves its requests in order through a port of two requests. Each word has one state (clean, reading, merging, queued, writing), and a message that the word's state does not expect is an error. The cell stream is generated from the layout rules for three layouts (M = 2 with N = 4, M = 3 with N = 5 and N = 6), with the row pointer of class 2 advancing every symbol. Class 1 is word 0 in bank 1 and the two rows of class 2 are words 1 and 2 in bank 0. The only timing that this model keeps is the one the pipeline gives: the read of a cell returns before the cell two places behind it is checked. The model checks that consecutive cells of the stream never share a word, that every word has one owner, that every cell leaves with its old label, that no write is lost once the store drains, and two liveness properties. From every state the stream can drain once the hold is released, and from every state the address unit can reach a state in which it sends another cell. Each layout is checked twice, once with ``TEST.QUEUE_HOLD`` toggling freely and once with it set for the whole run, so the second property also holds while the hold stays set.

``scheduler_pipeline.m`` models the four stages cycle by cycle. One rule is one cycle, in which the environment chooses the input cell, the back-pressure level and ``TEST.QUEUE_HOLD``. The input cell is a bypass cell (class 0) or a cell of any word and half, with the single restriction that it does not share a word with the cell accepted before it. The model then shows, from that cell-level rule and through every stall and bubble, that a cell never finds its word in the read stage. The cell-level rule itself follows from the layout: two cells of one word are in one class, so inside a symbol they are M cells apart, and across a symbol boundary cell 0 is a bypass cell that stands between the last cell of one symbol and cell 1 of the next. This holds for every N and M and across an apply, and the messages model checks it on its three layouts. The model holds the registered ``in_ready``, a two-entry skid buffer whose head is the check stage, the read and merge stages, the queue tables and the bank contents. It checks that the read stage is never hit, that every word has at most one copy in flight, that every cell leaves in input order with its old label, that no queue passes the forced-write threshold, that no write is lost once the pipeline empties, and that the stream never goes four cycles without a cell leaving the check stage or ``in_ready`` being high, counting only cycles with back-pressure low. The hold may change in every cycle and does not excuse a stall. A bank write takes its entry as it stood at the start of the cycle, as the queue registers give it, so a merge into that entry in the same cycle does not reach the bank.

Thresholds
----------

Each model runs at the thresholds of both steppings. Stepping A forces the oldest write at ``WQ_DEPTH`` entries and takes ``in_ready`` low at ``WQ_DEPTH`` - 1. Stepping B forces at ``WQ_DEPTH`` - 1 and takes ``in_ready`` low at ``WQ_DEPTH`` - 2. The constants ``WQ_DEPTH`` and ``STEPPING`` at the top of each model select them, and ``make model`` sets them with sed.

Stepping A runs at ``WQ_DEPTH`` = 2 (forced at 2, ready low at 1) and stepping B at ``WQ_DEPTH`` = 3 (forced at 2, ready low at 1). Stepping B at depth 2 would take ``in_ready`` low at zero entries, so it never rises. The models reproduce that case (see `Seeded faults`_). Without the hold the rules only compare the occupancy with the two thresholds, so a queue of the block's planned depth of 4 behaves as the model's queue once the occupancies below the ready threshold are taken as one class. These runs keep every relation of the real thresholds: ready low one entry below the forced write in both steppings, the forced write at the full queue in stepping A and one entry below it in stepping B.

``TEST.QUEUE_HOLD`` keeps queued writes waiting while every queue is below the ready threshold. At a ready threshold of one entry that means every queue is empty, so the hold has nothing to keep and the runs above cannot see it. Each model therefore has a hold run at ``WQ_DEPTH`` = 3 in stepping A (forced at 3, ready low at 2), in which a queue of one entry waits under the hold until another queue reaches two. With two words in a bank, no queue reaches three entries, so the forced threshold and the full queue are out of reach in these runs. Stepping B at depth 4 has the same ready threshold and differs only in thresholds that cannot be reached, so it gives the same model and is not run separately. To stay well inside 300 s, the pipeline's hold run carries two labels instead of three (see `What the models leave out`_).

Results
-------

The figures below were measured with ``make model`` on the project machine, four threads per verifier. The messages model's hold run includes its single-threaded liveness pass.

.. list-table::
   :header-rows: 1

   * - Model
     - Depth
     - Forced / ready
     - States
     - Rules fired
     - Time
   * - messages, stepping A
     - 2
     - 2 / 1
     - 79,551
     - 280,131
     - 1 s
   * - messages, stepping B
     - 3
     - 2 / 1
     - 79,551
     - 280,131
     - under 1 s
   * - messages, hold
     - 3
     - 3 / 2
     - 5,848,383
     - 24,738,628
     - 64 s
   * - pipeline, stepping A
     - 2
     - 2 / 1
     - 3,253,527
     - 20,546,136
     - 44 s
   * - pipeline, stepping B
     - 3
     - 2 / 1
     - 3,253,527
     - 20,546,136
     - 47 s
   * - pipeline, hold (two labels)
     - 3
     - 3 / 2
     - 5,263,296
     - 54,958,592
     - 125 s

Every run reports no error, and every cover property that its size can reach is hit: a queue at the forced-write threshold, a forced write while the hold is set, a merge into a queued entry, a join of the merge stage and a stall with replay in every run, and in the hold runs a queued write kept waiting by the hold and the hold letting go at the ready threshold. ``make model`` removes from each run the covers that it cannot reach, those of the waiting write at depth 2 and those of the forced threshold in the hold runs.

The messages model's runs without the hold grew from 53,034 to 79,551 states, because each layout now also runs with the hold set throughout. The pipeline's runs fell from 6,119,226 to 3,253,527 states, because at a ready threshold of one entry the hold no longer keeps a queued entry waiting. A first version of the pipeline model that also proved Rumur's liveness property took 242 s, most of it in the single-threaded liveness pass, so the pipeline model uses the bounded progress counter instead.

Findings
--------

No queue ever holds more entries than its forced-write threshold. At the threshold the forced write removes one entry in the cycle that the merge stage adds at most one, and with two or more entries one of them is always free to write. The stall for a full queue therefore never fires in either stepping, and in stepping B the last entry of every queue is never used. Stepping B at depth D behaves exactly as stepping A at depth D - 1, which is why both steppings give the same state count. At the planned depth of 4, stepping B runs with three usable entries.

``TEST.QUEUE_HOLD`` must let go at the ready threshold. A hold that kept writes waiting until the forced-write threshold would stop the stream, because ``in_ready`` falls one entry earlier and no queue then fills further. The earlier versions of both models could not see this. The pipeline model did not count a stall while the hold was set, and the messages model could always reach a drained state by releasing the hold first. With the hold set throughout (messages) and counted like any other cycle (pipeline), the old rule is caught at depth 2 (see `Seeded faults`_). Under the new rule the stream keeps moving in every run, whatever the hold does.

A write to a bank carries the entry as it stood at the start of the cycle. A merge into that entry in the same cycle would be lost, which is why the entry that takes a merge must not be written in that cycle. The model takes the write data before that cycle's merge is applied. If it took the entry after the merge, the merged label would reach the bank and an entry could take a merge and be written at once without any error. A variant of the model built that way, with that rule dropped, ran through with no invariant failing. As the model stands, dropping the rule is caught (see `Seeded faults`_).

The read-stage claim holds only because a bypass cell of class 0 takes its own cycle in the check stage. Without that cycle, the last cell of a symbol and cell 1 of the next could be one cycle apart when N = M + 2.

Decisions
---------

The plan left the following open. The models fix them as stated, and the specification takes them over.

- A merge into a queued entry happens in the check cycle (t). The cell takes its old label from the entry, the entry takes the new label at the edge, and the cell goes on through the read and merge stages without a bank access, so that it leaves in input order.
- A joining cell takes its old label from the merge stage's word after the earlier cell's label is merged, so two cells of one slot in a row leave in order.
- A bypass cell (class 0) passes the three stages in its own cycles without a bank access.
- While any queue is at its forced-write threshold, the whole read stream stalls for that cycle, not only a read of that bank. A merge into a queue entry can then never meet a forced write of the same entry.
- In a cycle without a forced write, a bank with no read writes the oldest entry that does not take a merge in that cycle.
- The stall for a full queue applies only to a cell that issues a read. A merge or a join needs no new entry.
- Back-pressure stops only the check stage. The read and merge stages always advance, so the frequency interleaver must take the two cells already past the check stage after it signals that it cannot take more.
- ``in_ready`` is loaded from the state after the edge: the skid buffer empty and every queue below the ready threshold.
- While ``TEST.QUEUE_HOLD`` is set, queued writes wait as long as every queue is below the ready threshold, compared at the start of the cycle. Once one queue reaches it, every queue writes as usual, and a forced write goes to its bank in any case.

Seeded faults
-------------

Each model was seen to fail on a seeded fault. ``make model-mutants`` applies each change to a copy under ``build/model/``, runs it, and fails unless the run stops with the expected error.

.. list-table::
   :header-rows: 1

   * - Fault
     - Error raised
     - Counterexample
   * - An entry that takes a merge may also be written in that cycle (pipeline)
     - no write lost when the pipeline is empty
     - Cell of word 1, a bubble, a cell of word 0, a cell of the other half of word 1. The last cell finds word 1 queued, merges into it, and bank 1 writes the entry in the same cycle, so the bank keeps the old half.
   * - No join of the merge stage (pipeline)
     - one copy of a word in flight
     - Word 1, word 0, word 1 in consecutive cycles. The third cell reads bank 1 while the first cell's word is in the merge stage, so two copies of the word are in flight and one write overwrites the other.
   * - A merge into a queued entry takes its old label from the bank (pipeline)
     - cell leaves with the wrong old label
     - Word 0 half 0, a bubble, word 1, word 0 half 0 again. The last cell merges into the queued entry but takes the label the bank held before the first cell.
   * - Stepping B at ``WQ_DEPTH`` = 2, ready low at zero entries (pipeline)
     - stream makes no progress
     - From reset, with back-pressure low and no cell offered, ``in_ready`` falls after the first cycle and the stream makes no progress for four cycles.
   * - No timing between a read and the cell two places behind (messages)
     - cell for a word whose read is in flight
     - Layout M = 2, N = 4. Cell 3 (word 0, half 1) reaches the scheduler while the read for cell 1 (word 0, half 0) is still in the bank's port.
   * - The hold keeps writes waiting until the forced-write threshold (pipeline)
     - stream makes no progress
     - Cells of words 1, 0 and 2 fill both queues, and no cell follows. While the queues drain, the hold is set for one cycle and keeps their writes waiting at the ready threshold, so ``in_ready`` stays low and no cell is checked for four cycles.
   * - The hold keeps writes waiting until the forced-write threshold (messages)
     - deadlock
     - With the hold set throughout, one queue holds one entry. The address unit may not send and the queue may not write, so no rule can fire.

What the models leave out
-------------------------

The models hold no check bits, so the error correction and the error-injection register are not modelled. A correctable error is a local change of the word's data that these rules do not see. The reset clear of the store, the zero labels forced after an apply and the frequency interleaver are outside both models, and the messages model does not change the layout inside a run. The pipeline model's queues hold at most two different words per bank, so at depth 3 the model cannot fill the queue, and the statement that it never passes the threshold rests on the argument under `Findings`_ as well as on the run. Liveness in the pipeline model is the bounded progress counter, which is stronger than reachability but allows at most three cycles in a row without progress. The hold runs do not reach the forced threshold or a full queue. The pipeline's hold run carries labels modulo 2, so a stale write of two labels is not visible in it. The run with three labels passed 23 million states without finishing in 300 s. The runs at depth 2, where the hold has no effect, keep three labels.

Tests from the models
---------------------

Each counterexample becomes a testbench test at the block's ports, checked cell by cell against the reference model.

- Merge and idle write in one cycle: M = 3 with N = 900 and N = 6, sink always ready, ``TEST.QUEUE_HOLD`` low. Cells n and n + 3 of class 1 or 2 share a word, and the second arrives while the first's word waits in its queue with the bank idle.
- Join of the merge stage: M = 2 with N = 4 (N = M + 2) and N = 2, and M = 16 with N = 18, sink always ready. Cells of one word arrive two cycles apart, across the symbol boundary as well, and at N = 2 cell 1 of every symbol hits the same slot.
- Merge into a queued entry of the same slot: M = 2 with N = 3 and ``TEST.QUEUE_HOLD`` high, so cell 1 of consecutive symbols finds its own slot queued three cycles later.
- Ready at zero entries: the depth range of 4 to 6 excludes it. A test in each stepping checks that ``in_ready`` rises within ``WQ_DEPTH`` + 1 cycles after the queues stop filling with ``TEST.QUEUE_HOLD`` low.
- Read spacing: N = M + 2 for M = 2, 3 and 16, and N = 2 for M = 2, with random back-pressure bubbles on ``out_ready`` and gaps on ``in_valid``.
- Thresholds under hold: N = 900, M = 16, ``TEST.QUEUE_HOLD`` high for more than one symbol and then released, in both steppings, with long ``out_ready`` back-pressure. ``in_ready`` must fall at the ready threshold and rise again while the hold is set, the stream must keep moving for as long as the hold is set, and every cell must be correct after the release.

Queue bound of the RTL
----------------------

The Murphi models check the rules at two banks and small queues. The proofs in ``model/queues/`` check the RTL itself, at six entries and eight banks: no write queue ever holds more entries than the count at which ``in_ready`` falls, five in stepping A and four from stepping B on. The forced write is therefore never reached, and the last queue entry (the last two from stepping B on) is never used. You run them with ``make model-queues``, which writes every proof under ``build/model/queues/``, runs it with SymbiYosys (k-induction, solver yices) and fails when a proof ends with another verdict than the one expected. The target takes about a minute.

The bound follows from two proofs.

- Bank order (``bank_order.sv``). The address unit never hands the check stage two cells for the store in consecutive cycles in the same bank. Every input of the unit is free, the scheduler's ``check_ready`` and ``clearing`` included. After a cell of class c and line l comes one of class c + 1 and line l, which is in the next bank, or one of class 0, which bypasses the store.
- Queue invariants (``queue_proof.sv``). With every input of the scheduler free apart from that bank order, each queue's occupancy stays a thermometer code of at most ``READY`` entries, a queue at ``READY`` gets no push, the read and merge stages never hold reads of one bank, and the clear runs with every queue and stage empty. A queue at ``READY`` writes in every cycle in which its bank has no read, and a push comes exactly two cycles after its read. A queue that has just reached ``READY`` by a push gets no push in the next cycle, because the two reads would be in consecutive cycles, and a queue that stays at ``READY`` without writing had its bank read in that cycle, so it gets no push in the next cycle for the same reason.

The same harness answers the mutants of the queues that the mutant check drew and the design's bench cannot see. Each of them changes one net. The proof shows that the changed net has the value of the real one in every state that the scheduler reaches, so the mutated scheduler passes through the same states and drives the same outputs in every cycle. Every mutant is proved on the RTL of each stepping in which it is invisible. Steppings C and D run stepping B's RTL, and stepping F's scheduler and address unit are stepping E's files.

.. list-table::
   :header-rows: 1

   * - Mutant (define in ``queue_proof.sv``)
     - Changed net
     - Steppings
   * - ``HIT_CELL_INVERTED``
     - ``hit[1][5]`` with ``cell_store && cell_bank == 1`` inverted
     - A, B, E, F
   * - ``HIT_ADDRESS_BIT5``, ``HIT_ADDRESS_BIT1``
     - ``hit[7][5]`` and ``hit[4][5]`` with bit 5 or bit 1 of ``cell_address`` at 0 in the compare
     - A, B, E, F
   * - ``KEPT_MERGE_LAST``
     - ``kept_merge[5]`` of queue 3 at 0
     - A, B, E, F
   * - ``PUSH_HERE_LAST``
     - ``push_here[5]`` of queue 2 with ``kept[5]`` inverted
     - A, B, E, F
   * - ``OCCUPANCY_KEPT``
     - the next ``occupancy[2][4]`` without ``kept[4]``
     - B, E, F
   * - ``ADDRESS_LOAD_SHIFT``
     - ``address_load[3]`` of queue 5 without its shift term
     - B, E, F
   * - ``WORD_LOAD_MERGE``
     - ``word_load[3]`` of queue 2 without ``kept_merge[3]``
     - B, E, F

A merge into the fourth entry of a queue from stepping B on always meets a write of that queue, because the queue is at the ready count and the merging cell issues no read, so ``kept_merge[3]`` only ever takes the merge of a fifth entry, which never exists.

The scheduler alone, with every input free, is not equal to the mutants of the sixth entry in stepping A, because a cell stream that reads one bank in consecutive cycles fills a queue to six entries there. An equivalence check of the unit therefore cannot pass, and the proofs use k-induction with the bank order as an assumption, which the address unit's own proof discharges.

Three runs must fail, so that a proof that passes everything is seen. In stepping A a queue holds five entries and keeps the fifth while its bank is read, which changes the net of ``OCCUPANCY_KEPT``. From stepping B on a bound of three entries fails. The bank order alone lets queue 7 hold four entries while bank 7 is read (``KEPT_FOURTH``). Each failure is a trace from the scheduler empty after its store clear, since the clear takes 512 cycles from reset.

The proofs change ``rst_n`` only with the other inputs, just after a rising edge of ``clk``, hold ``test_enable`` low, and leave out the scheduler's own concurrent assertions. The one on a push into a full queue follows from the invariants. The bank order is all that the proofs know of the layout, so they do not decide whether a queue holds four entries in a cycle in which its bank is read. That condition decides two mutants that the proofs therefore leave open: queue 7 losing its fourth entry (``occupancy[3]`` at 0 in ``kept[3]``) and slot 3 of queue 5 reloading while it is kept (``shift[s] & kept[s]`` inverted in ``address_load[3]``). Within a symbol, two reads of one bank two or three cells apart always include a cell on the second line of its word, which reads only once its word has left the queue, so that queue then holds only the words pushed since the word's first cell, one or two. Across a symbol boundary such reads come only at banks 1 and 2. This argument is not part of the proofs.

Stepping E: held words
----------------------

Stepping E keeps a word at its bank between its two cells, so that the word is read and written once a symbol instead of twice. ``delay_address`` flags a cell on line 2p of its class when line 2p + 1 exists, that is when 2p + 1 is below K(d). A queue entry takes that flag at its push, unless a joining cell merged into the word in the same cycle, and loses it when any cell merges into the entry. In the cycle in which stepping C writes an entry to its bank, stepping E puts a flagged entry into one of the bank's two held registers instead. It does so only while ``TEST.QUEUE_HOLD`` is clear, no store injection is armed and one register is free. Otherwise the word is written as in stepping C, which is always the case on the last line of a class with K(d) odd. A cell that finds its word in a held register takes its bank's read slot without selecting the macro. At the merge stage it merges into the held data in place of the word read, pushes the word into the queue and frees the register.

``model/murphi/scheduler_held.m`` checks these rules cycle by cycle, with stepping C's scheduler beside stepping E's. One rule is one clock cycle of both. They take the same cell and the same environment, and each is modelled as its RTL: the check, read and merge stages, the queue write rules with the forced write, the hold and the entry that takes a merge, the output buffer of four cells and the stall that it gives, and the injection into the lowest bank written. Stepping E adds the held registers and the flags. You run it with ``make e-model`` (nine runs) and its seeded faults with ``make e-model-mutants``. Both are defined in ``model/held.mk`` and build into ``build/model/held/`` as ``make model`` does, with ``cc -O2 -mcx16``, four threads and 300 s a run. The verifiers are generated without rumur's trace printer, which takes most of the compile time. A run that fails is built and run again with it, and its trace goes to ``NAME.trace.log``.

Abstraction
~~~~~~~~~~~

- The cells come from a real layout. Cell n of a symbol is on class d = n mod M and line j = n div M. Class 0 bypasses the store. Every other cell is word p = j div 2 of its class in bank (d + p) mod 8, half j mod 2, flagged as ``delay_address`` flags it. The eight banks are the block's.
- Class 1 has one row. Every other class alternates between two rows, which is exact for M = 2 and 3. A class of three or more rows therefore reuses a word after two symbols instead of d.
- Each slot carries a label modulo 3, as in the other models. Check bits, error correction and the error counters are not modelled. An injection is checked by where it lands, which is the cycle, the bank and the word of the write that takes it.
- The queues have four entries, with stepping C's thresholds (forced write at 3, ``in_ready`` low at 2). That is the smallest depth at which the hold keeps a write waiting. The block has six (5 and 4).
- In every cycle the environment chooses whether the address unit presents a new cell, the output link's ready, ``TEST.QUEUE_HOLD`` and the injection request. A presented cell waits until the check stage takes it, as the address unit's output register does. ``in_ready`` and the input skid buffer are not modelled, so the source can present cells in cycles in which the block would not take them. A choice that cannot change the next state is left out: ready with the output buffer empty, and the hold or a new request with every queue empty.
- Pauses (``PAUSES`` = 1) present a cell only when stepping C's stages and queues are empty, which is the input stopped after every cell.
- At M = 16 and N = 26, the hold and the injection are checked in separate runs, and the injection run allows one injection. With any number of injections that run took 2,222,544 states and 284 s. With the hold and one injection together it passed 2,450,000 states and did not finish in 600 s.

The layouts are M = 2 with N = 4 (two cells of a word two cycles apart across the symbol boundary) and N = 6 (K(1) = 3), and M = 3 with N = 6 and N = 16 (K(d) = 5, the layout of the ``pauses`` run of the design's bench). At M = 16, N = 18 has one pair (class 1) and K(d) = 1 on classes 2 to 15. N = 26 pairs classes 1 to 9, so bank 1 holds the words of classes 1 and 9, and K(d) = 1 on classes 10 to 15. A further run at M = 16 and N = 26 has one held register a bank, because with two no flagged word ever finds both taken, and the path that writes it must be reached.

Checks
~~~~~~

Every property of the other models is checked on both schedulers, and the new ones on stepping E.

.. list-table::
   :header-rows: 1

   * - Property
     - Error raised
   * - With the read and merge stages empty, every queued word, held word and otherwise the bank carries the newest labels
     - no write lost when the pipeline is empty
   * - Every cell leaves with the label that the previous cell of its slot wrote
     - cell leaves with the wrong old label
   * - Cells leave in input order
     - cell leaves out of input order
   * - A presented cell never waits four cycles in a row while the output link takes cells or has none to take
     - stream makes no progress
   * - Every word has one copy in flight (a queue entry, a stage, or a held register that no stage has taken)
     - one copy of a word in flight
   * - After a symbol's last cell leaves the merge stage, no word is held and no queue entry is flagged
     - word held or waiting for its second cell after the symbol's last cell
   * - Only the cell on line 2p + 1 of the same symbol takes a held word, and the word is still held when that cell merges
     - held word taken by a cell other than its second, held word lost before its cell
   * - A word is held only in a free register, never while ``TEST.QUEUE_HOLD`` is set or a store injection is armed
     - word held without a free held register, word held while TEST.QUEUE_HOLD is set, word held while a store injection is armed
   * - An injection is taken in the same cycle, bank and word as in stepping C, and reaches the macro
     - store injection lands on another word than in stepping C
   * - Every queue holds as many entries as stepping C's after every cycle
     - queue occupancy differs from stepping C's
   * - The check stage takes the same cells and the output buffer the same cells as in stepping C, in the same cycles
     - ports differ from stepping C's

The model also asserts that a cell never finds its word in the read stage, that no queue passes the forced-write threshold and that no queue overflows. These guard the abstraction and have no seeded fault.

The RTL's assertion checks only the held registers in the cycle after the merge stage holds a symbol's last cell. When that cell is itself wrongly flagged, its word enters the queue at that edge and is held only a cycle later, so the assertion passes. The model's check also requires that no queue entry is flagged, and the fault ``lone_line_held`` fails it in exactly that way (M = 2, N = 6, where the symbol's last cell is the lone line 2 of class 1).

Runs
~~~~

The figures below were measured with ``make e-model`` on the project machine, four threads per verifier. The whole target took 6 min 51 s, compiles included.

.. list-table::
   :header-rows: 1

   * - Run
     - M, N
     - Environment
     - States
     - Rules fired
     - Time
   * - ``m2_n4``
     - 2, 4
     - stalls, hold, injections
     - 11,076
     - 127,632
     - 3 s
   * - ``m2_n6``
     - 2, 6
     - stalls, hold, injections
     - 55,176
     - 688,536
     - 15 s
   * - ``m3_n6``
     - 3, 6
     - stalls, hold, injections
     - 53,610
     - 664,800
     - 14 s
   * - ``m3_n16``
     - 3, 16
     - stalls, hold, injections
     - 49,212
     - 572,400
     - 11 s
   * - ``m3_n16_pauses``
     - 3, 16
     - pauses, output stalls, hold, injections
     - 6,960
     - 29,376
     - 1 s
   * - ``m16_n18``
     - 16, 18
     - stalls, hold, injections
     - 111,312
     - 1,392,648
     - 35 s
   * - ``m16_n26_hold``
     - 16, 26
     - stalls, hold
     - 857,514
     - 5,322,936
     - 135 s
   * - ``m16_n26_injection``
     - 16, 26
     - stalls, one injection
     - 80,136
     - 399,168
     - 9 s
   * - ``m16_n26_one_register``
     - 16, 26
     - stalls, one held register a bank
     - 5,448
     - 18,132
     - under 1 s

Every run reports no error and hits every cover that its layout can reach: a word held, a held word taken, the output link stalled while a word is held, and, where the run has them, a queued write kept waiting by the hold, a flagged word written because the hold is set, a flagged word written because an injection is armed, a store injection taken, a lone line's cell, a merge into a queued flagged entry, a join of the merge stage, the symbol's last cell taking a held word, a bank holding two words and a flagged word written with no free register. ``make e-model`` removes from each run the covers that its layout cannot reach, and the reasons are these. Two words are held in one bank only at M = 16 with N = 26, and no register is ever full except in the one-register run. The symbol's last cell takes a held word only where it lies on line 2p + 1 (M = 2 with N = 4, M = 3 with N = 6, and M = 16 with two registers). A join needs two cells of a word two cycles apart, so it occurs at M = 2 and at M = 16 with N = 18. At M = 16 the second cell comes 16 cycles after the first, and a queue of four entries lets go of the hold at two, so no cell merges into a queued flagged entry there. A flagged word is written under the hold only where a second queue reaches the ready threshold, which the one word a bank at M = 2 and the pauses never give.

What the runs found
~~~~~~~~~~~~~~~~~~~

Deciding the hold in the cycle in which stepping C writes keeps the queues identical. In every run every queue holds as many entries as stepping C's in every state, the check stage and the output buffer move in the same cycles, and an injection lands on the same word in the same cycle. The read slot that a held word takes is what keeps the queues equal. Without it (``held_hit_skips_read_slot``), the queue of the held word's bank writes one cycle early. This happens only when another word of that bank is queued, which the layouts at M = 2 and 3 never give and M = 16 with N = 18 does.

The rule for armed injections is needed, and the model reproduces the review's failing case. With the input stopped after every cell, the request rises in the cycle in which stepping C writes the word of cell 1 and takes the injection, while a design without the rule holds that word.

The rule for ``TEST.QUEUE_HOLD`` is not needed for the queues or the ports. With the rule and its check removed, the runs at M = 3 with N = 6 and N = 16 and at M = 16 with N = 18 passed every other check, because the hold is decided in a cycle in which stepping C writes in any case. The rule keeps the bank accesses of the threshold runs the same as stepping C's.

Two held registers a bank are enough for every layout run. With two, no flagged word found both registers taken, and at M = 16 with N = 26 bank 1 holds two words at once. Only the run with one register a bank writes a flagged word for want of a register.

No queue reached the forced-write threshold, and no presented cell waited two cycles in a row while the output link took cells. The runs at M = 3 with N = 6 and at M = 16 with N = 18 also pass with the progress limit at two cycles.

Faults seeded into the held words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make e-model-mutants`` applies each fault to a copy under ``build/model/held/`` and fails unless the run stops with the expected error. It took 4 min 3 s alone and 5 min 15 s beside ``make e-model``, mostly compiling, and all 15 faults were caught.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Error raised
     - Counterexample
   * - A word is held while ``TEST.QUEUE_HOLD`` is set (``held_under_queue_hold``)
     - 3, 6
     - word held while TEST.QUEUE_HOLD is set
     - A flagged word waits under the hold until a second queue reaches the ready threshold, and is then held.
   * - A word is held while an injection is armed (``held_while_armed``)
     - 3, 16, pauses
     - store injection lands on another word than in stepping C
     - Cell 0, then cell 1 alone. In the cycle in which cell 1's word is written, the request rises. Stepping C flips that word, and stepping E holds it and writes nothing.
   * - A word is held while armed if its bank does not take the injection (``held_beside_injection``)
     - 3, 16
     - word held while a store injection is armed
     - Banks 1 and 2 write in one cycle with the request raised. Bank 1 takes the injection and bank 2's flagged word is held.
   * - A word is held when both registers are taken (``held_without_room``)
     - 16, 26, one register
     - word held without a free held register
     - Class 9's word enters bank 1's register while class 1's word is still held there.
   * - The flag ignores K(d) (``lone_line_held``)
     - 2, 6
     - word held or waiting for its second cell after the symbol's last cell
     - Cell 5, the lone line 2 of class 1 and the symbol's last cell, is flagged. Its word is queued flagged as the cell leaves.
   * - The held lookup compares the bank only (``held_lookup_by_bank``)
     - 16, 18
     - held word taken by a cell other than its second
     - Cell 9 (class 9, bank 1) takes the held word of class 1.
   * - The held register is not freed (``held_never_freed``)
     - 3, 16
     - one copy of a word in flight
     - Cell 4 takes the held word of class 1 and pushes it, and the register still holds it. At M = 2 with N = 4 the same fault stops at the symbol's last cell instead.
   * - The held register is freed when its cell is checked (``held_freed_at_check``)
     - 2, 4
     - held word lost before its cell
     - Cell 3 takes the held word of cell 1, and when it reaches the merge stage the register is already free.
   * - A held word does not take its bank's read slot (``held_hit_skips_read_slot``)
     - 16, 18
     - queue occupancy differs from stepping C's
     - The hold is set for a few cycles while class 1's word is held, so bank 1 still queues class 9's word when cell 17 takes the held word. Stepping C's read keeps that write waiting, and the fault lets it go.
   * - The check stage stalls while a word is held (``held_hit_stalls_stream``)
     - 2, 4
     - ports differ from stepping C's
     - Cell 3 is presented while the word of cell 1 is held, and stepping E does not take it.
   * - A held word's cell merges into the word read from the bank (``held_data_ignored``)
     - 2, 4
     - no write lost when the pipeline is empty
     - Cell 3 merges into the bank's stale word, so the label that cell 1 wrote is lost.
   * - A flagged word refused a register is not written (``refused_pair_dropped``)
     - 3, 6
     - no write lost when the pipeline is empty
     - The request rises in the cycle in which cell 1's word is written, so the word is not held and is dropped.
   * - A merge into a queued entry takes its old label from the bank (``merge_reads_bank``, both steppings)
     - 3, 6
     - cell leaves with the wrong old label
     - Under the hold, the word of class 1 is still queued from the previous symbol when cell 1 merges into it, and the cell leaves with the bank's stale label.
   * - The cell that takes a held word hands out its old cell at once (``held_half_sent_early``)
     - 2, 4
     - cell leaves out of input order
     - Cell 3 takes the held word while cell 2 is still in the read stage.
   * - The hold also keeps the forced write waiting and ignores the ready threshold (``hold_stops_forced_write``, both steppings)
     - 3, 16
     - stream makes no progress
     - Under the hold, bank 2 reaches three entries, the check stage stalls for the forced write, and the hold keeps it waiting for four cycles while the output link takes cells.

Limits of the model
~~~~~~~~~~~~~~~~~~~

The model holds no check bits, so the error events of a held word, which stepping E does not count again, are not checked, nor is the injection's mask. Reset, the reset clear, applies and the frequency interleaver are outside it, and the layout does not change inside a run. Because no word is held or flagged after a symbol's last cell, an installation between symbols finds no held word, but no run changes the layout. The source is not held back by ``in_ready``. Classes of three or more rows reuse a word after two symbols, not d, and the queues have four entries, not six. At M = 16 only N = 18 and N = 26 are run. The hold and the injection meet only in the runs at M = 2 and 3 and at M = 16 with N = 18, and the run at M = 16 with N = 26 allows one injection.
