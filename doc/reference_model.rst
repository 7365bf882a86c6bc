Reference model
===============

The reference model gives the expected behaviour of the interleaver at two levels. The transaction model in ``model/ilv_model.py`` is exact to the cell for any configuration: it merges the configuration tables, frames the input, installs pending configurations, runs the time interleaver with its zero label, permutes each symbol and attaches the subcarrier index and markers. The cycle model in ``model/ilv_sweep.c`` runs the write scheduler, the input skid buffer and the ping-pong buffers cycle by cycle and measures the sustained rate. Two scripts check the store layout and the frequency permutation for every N and M. The rules are those of *Interface of the OFDM interleaver* and the store and scheduler sections of *Design plan of the OFDM interleaver*.

Running the model
-----------------

You run the checks and the worked cases from the repository root:

.. code-block:: sh

   make -f model/model.mk reference    # about 12 s
   make -f model/model.mk sweep        # about 40 s on 4 processes

``reference`` checks the store layout and the permutation, then runs every ``tests/cases/ilv_*.txt``. ``sweep`` compiles the cycle model into ``build/model/reference/`` and rewrites ``model/sweep_summary.txt``. Each target fails when any check fails, and a result line that cannot be parsed fails the sweep.

To see the expected output of one case, run the model on its file. It prints every output symbol as label and index pairs, then PASS or FAIL against the file's expected lines:

.. code-block:: sh

   python3 model/ilv_model.py tests/cases/ilv_n5_m2.txt

To get expected outputs for a testbench, let the model write a case of random labels. The output is itself a case file, so you can run it again as a check:

.. code-block:: sh

   python3 model/ilv_model.py --config "depth=16 active=100:999 pilots=300 bands=500:519" --symbols 40 --seed 3

Case files
----------

A case file holds one command a line, and ``#`` starts a comment. Numbers are decimal or ``0x`` hexadecimal.

.. list-table::
   :header-rows: 1

   * - Command
     - Meaning
   * - ``config depth=M spacing=0|1 active=FIRST:LAST plc=START bands=F:L,F:L pilots=P,P``
     - stages a configuration (fields left out take their register defaults, and ``plc`` enables the PLC)
   * - ``apply N=n`` or ``apply error``
     - applies the staged configuration and compares the result
   * - ``symbol L0 L1 ...``
     - offers one symbol, ``in_sym_start`` on the first cell
   * - ``cell L [start] [cfg]``
     - offers one cell with ``in_sym_start`` and ``in_cfg_start`` as given
   * - ``output L:INDEX ...``
     - the next expected output symbol, label in hexadecimal and subcarrier index in decimal
   * - ``framing COUNT``
     - the framing errors so far
   * - ``counts SHORT DISCARDED``
     - stepping F's ``SHORT_SYMBOLS`` and ``DISCARDED_CELLS`` as software reads them
   * - ``reset``
     - a core reset, after which the core is unconfigured until the next ``apply``

``out_sym_start`` and ``out_sym_end`` are checked on the first and last cell of every output symbol. The framing count is the model's own: one error for each short symbol and one for each run of discarded cells. Only ``IRQ_STATUS.FRAMING`` is visible at the ports in steppings A to E.

Stepping F's counters follow *Interface of the OFDM interleaver*, section Stepping F: one short symbol for each symbol that the model pads, and one discarded cell for each cell that it drops at a symbol boundary, so a run of k discarded cells counts k. They saturate at 0xFFFF as read and keep their counts through ``reset``, as the registers do through a core reset. The model has no timing, so the counts are those of every cell taken so far, which the registers reach 400 ns after the block judges the last cell.

The worked cases were computed by hand from the interface rules:

.. list-table::
   :header-rows: 1

   * - Case
     - What it covers
   * - ``ilv_n5_m2.txt``
     - N = 5, M = 2 over three symbols, the zero label while q < d, rotation by 1, a pilot and a band in the index
   * - ``ilv_n35_m1.txt``
     - N = 35, two rows with columns 0 to 2 of height 2, rotation 0 then 7
   * - ``ilv_framing_n3.txt``
     - traffic starting in mid-symbol, a short symbol padded with zero labels and a long symbol
   * - ``ilv_install.txt``
     - a pending configuration discarded by a failed apply, ``in_cfg_start`` ignored without one, installation in traffic with q and the rotation restarting
   * - ``ilv_merge.txt``
     - PLC sizes at both spacings, touching runs joined, every configuration error
   * - ``ilv_framing_counts.txt``
     - stepping F's counts at N = 3, 2 and 1: cells before the first symbol after a configuration and after a core reset, short symbols after one cell, a long symbol, a cell with ``in_cfg_start`` that ends a short symbol and installs N = 1, and the counts kept through the core reset

The transaction model does not model timing, back-pressure, resets, APB access, error correction or injection. ``Interleaver.reset()`` stands for a core reset and leaves the model unconfigured, and ``store_location()`` gives the bank, in-bank address and half of any cell.

Cycle model
-----------

The cycle model starts from a cleared store with one configuration installed, the source always valid and the sink always ready. Each cell carries a unique label, and every cell that leaves the time interleaver is checked for its label and its place in input order. The model follows the plan's four stages and its bypasses and stalls exactly:

- The check stage is the head of the two-entry skid buffer. It issues one cell a cycle, in input order.
- A cell whose word is queued merges into that entry, and the entry is not written in that cycle. A cell whose word is in the merge stage joins it. A cell that finds its word in the read stage stops the model with an error.
- A queue at the forced-write threshold writes its oldest entry, and the whole read stream stalls in that cycle. Other queued writes go to a bank in any cycle without a read to that bank.
- The data of a bank write are taken at the start of the cycle, so a merge into an entry that is written in the same cycle would be lost.
- ``in_ready`` is a register, low while the skid buffer holds its second cell or any queue is at the ready threshold.
- While ``TEST.QUEUE_HOLD`` is set, queued writes wait as long as every queue is below the ready threshold.

The thresholds are set by stepping:

.. list-table::
   :header-rows: 1

   * - Stepping
     - Forced write at
     - ``in_ready`` low at
   * - A
     - ``WQ_DEPTH``
     - ``WQ_DEPTH`` - 1
   * - B
     - ``WQ_DEPTH`` - 1
     - ``WQ_DEPTH`` - 2

A cell leaves the merge stage into the frequency interleaver, and its word is written in the next cycle when it is an odd cell or the last one. A buffer's read starts in the cycle after its last word is written, once the other buffer's read is done, and takes one cycle for each output cell. A word write into a buffer that is still being read waits, and the check stage stalls while a cell waits. The model counts the cycles in which a write waits.

The rate is taken over 20 symbols after the first M symbols, and over enough symbols to hold at least 2,000 cells when N is small. It is 1000 times the smaller of cells accepted and cells delivered a cycle, rounded down, which is the figure ``sustained_cells_per_kcycle``. A case in which nothing moves for 4,000 cycles is reported as stopped, with a figure of 0.

Results
-------

The store layout holds for every N from 1 to 900 and M from 1 to 16. No two words of any class and row share a bank address, every address is below 512 and no two store cells next to each other in a symbol share a bank.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Largest bank span, padding included
     - 480 words, for every N from 784 to 900 at M = 16
   * - Largest count of words holding cells in one bank
     - 439, at N = 900 and M = 16
   * - Permutation
     - a bijection for every N and each of its C rotations (28,304 permutations)
   * - Rows above 1
     - only with C = 32

The rotation reaches fewer than C values when C is 14, 21 or 28, because its step of 7 divides C. At N = 14 it takes only the values 0 and 7.

The sweep gives these results (``model/sweep_summary.txt``):

.. list-table::
   :header-rows: 1

   * - Stepping
     - ``WQ_DEPTH``
     - Hold
     - Worst figure
     - Worst case (N, M)
     - Largest queue
   * - A
     - 4, 5, 6
     - off
     - 1000
     - every case
     - 1
   * - B
     - 4, 5, 6
     - off
     - 1000
     - every case
     - 1
   * - A
     - 4
     - on
     - 785
     - (11, 11) and 5 more
     - 3
   * - B
     - 4
     - on
     - 727
     - (8, 3)
     - 2

Without the hold, no queue ever holds more than one entry, in any case of either stepping. This confirms the claim that consecutive cells go to consecutive banks: two store cells next to each other in a symbol are in classes d and d + 1 with the same word, and a bypass cell stands at every class wrap and symbol boundary. An entry that waits one cycle behind a read of its bank is written in the next cycle. No write is ever forced, and the buffers never make a write wait.

With the hold, the queues fill to the ready threshold over and over and no queue reaches the forced-write threshold in any case. At N = 900 and M = 16 the hold gives 914 in stepping A and 844 in stepping B, so change (a) is visible at the ports as a rate. Under the earlier rule, in which the hold lasted until a queue reached the forced-write threshold, the stream stopped in 13,389 cases in stepping A and 13,439 in stepping B, the smallest at N = 4, M = 4 (A) and N = 3, M = 3 (B). At N = 4 and M = 4, class 3 has three rows of one word in bank 3, so that queue holds three entries, ``in_ready`` falls and no cell comes to release it.

Below ``WQ_DEPTH`` 4 the cycle model gives 0.509 cells a cycle at worst (N = 52, M = 11) in stepping B at depth 3, and the stream never starts in stepping B at depth 2.

Checks seen to fail
-------------------

Each check was run once on a bad input and failed as expected:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Store capacity
     - ``check_store.py --layout unpadded`` (rows not padded to 8 words)
     - 11,512 cases with two words on one bank address
   * - Bank sequence
     - ``check_store.py --layout bank_p`` (bank p mod 8)
     - 12,554 cases with neighbouring cells in one bank
   * - Rate
     - ``sweep.py --layout bank_p --n 768 --m 16``
     - 533 in stepping A and 516 in stepping B at ``WQ_DEPTH`` 4, below the floor of 600
   * - Rate
     - ``sweep.py --layout flat`` (bank = word address mod 8, as first planned)
     - 533 at N = 768 or 512 and M = 16, 549 at N = 896 and M = 14, 909 (A) and 779 (B) at N = 900 and M = 16
   * - Cell labels
     - cycle model with a merged entry written in the same cycle
     - 6,750 wrong cells at N = 900 and M = 3 (300 a symbol)
   * - Buffer stall
     - cycle model reading a buffer every other cycle
     - 32,328 waiting cycles and a figure of 500 at N = 900 and M = 16
   * - Permutation
     - every column of height R
     - not a bijection
   * - Worked cases
     - one label changed in ``ilv_n5_m2.txt``
     - output symbol differs
   * - Framing counts
     - ``ilv_framing_counts.txt`` with ``counts 2 3`` in place of ``counts 2 4``
     - ``SHORT_SYMBOLS and DISCARDED_CELLS 2 4, expected 2 3``, exit status 1
   * - Framing counts
     - the model counting a run of discarded cells once, as its framing count does
     - all four ``counts`` lines of ``ilv_framing_counts.txt`` differ
   * - Sweep parsing
     - a binary that prints an unparsed line
     - the sweep stops with an error
