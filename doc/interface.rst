Interface of the OFDM interleaver
=================================

The block interleaves the data cells of one DOCSIS 3.1 downstream OFDM channel, first in time and then in frequency. You feed it 12-bit constellation labels in subcarrier order, one symbol after another, and it returns the same labels delayed and permuted, each with the 13-bit index of the subcarrier that carries it. Software configures it over APB. This document gives every rule that is visible at the ports and registers, so that the block can be verified from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Duty cycle
     - Reset
     - Minimum reset length
   * - ``clk`` (core)
     - 12.207 ns (81.92 MHz)
     - 40% to 60%
     - ``rst_n``, active low
     - 4 ``clk`` cycles
   * - ``pclk`` (APB)
     - 20 ns (50 MHz)
     - 40% to 60%
     - ``preset_n``, active low
     - 4 ``pclk`` cycles

``clk`` is 2/5 of the 204.8 MHz sample clock. A divider by 2.5 gives phases of 4.88 ns and 7.32 ns, so the duty cycle can be as low as 40%. The two clocks are asynchronous to each other. Both clocks must run while their reset is asserted.

Stepping D, the 102.4 MHz speed grade, runs ``clk`` at 9.765 ns, the 204.8 MHz sample clock divided by two, with a duty cycle of 45% to 55%. Its ``pclk`` stays at 50 MHz and its scan shift at 25 MHz, and the port budgets keep their values in ns.

Each reset is asserted asynchronously and released inside the block after two rising edges of its own clock. A reset of one domain alone has these effects:

- ``rst_n`` clears the data path, every cell in flight and the error events not yet counted. It then clears the delay-line store, which takes 512 ``clk`` cycles. The core is left unconfigured until an apply completes, and ``in_ready`` stays low until then. A configuration that was merged and not yet installed is discarded. This includes a merge that completed in the few cycles before ``rst_n`` was asserted, whose ``IRQ_STATUS.APPLY_DONE`` software may already see. After a core reset, software reads ``STATUS.CONFIGURED`` and applies again while it reads 0. The APB registers keep their values. An apply that is pending when ``rst_n`` is asserted completes after the core reset ends, from the staging registers as they are. The exception is a core reset that meets the apply's outcome as it crosses to ``pclk``. The apply ends at a rising edge of ``pclk``, at which ``CTRL.APPLY`` falls and ``IRQ_STATUS.APPLY_DONE`` is set. If ``rst_n`` falls in the second or third ``pclk`` cycle before that edge, the apply ends there without ``IRQ_STATUS.CONFIG_ERROR``, whatever its outcome, and nothing from it is installed. If it falls in the last ``pclk`` cycle before that edge, ``CONFIG_ERROR`` gives the outcome as usual.
- ``preset_n`` returns every APB register to its default, clears the error counters and takes ``irq`` low. The core keeps its running configuration and its traffic. An armed injection is abandoned, except that a word that the core writes within four ``clk`` cycles after ``preset_n`` falls may still take it. An apply in progress is abandoned by the core, and no configuration from it is installed. A configuration that an earlier apply merged (``STATUS.MERGED``) is kept, unless the core had already begun the abandoned apply's merge, which discards it. A ``preset_n`` that falls before the first rising edge of ``pclk`` after the write of ``CTRL.APPLY`` keeps it, and a later one may discard it.

Both resets may be asserted together, in either order and at any time. No port accepts a transfer while the logic behind it is in reset: ``in_ready``, ``out_valid``, ``apb_pready`` and ``irq`` are low.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Bits
     - Clock
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     -
     - core clock and reset
   * - ``in_valid``
     - in
     - 1
     - clk
     - a cell is offered
   * - ``in_data``
     - in
     - 12
     - clk
     - constellation label
   * - ``in_sym_start``
     - in
     - 1
     - clk
     - the cell is the first data cell of a symbol
   * - ``in_cfg_start``
     - in
     - 1
     - clk
     - with ``in_sym_start``: the symbol is the first of the pending configuration
   * - ``in_ready``
     - out
     - 1
     - clk
     - the block takes the offered cell
   * - ``out_valid``
     - out
     - 1
     - clk
     - a cell is offered
   * - ``out_data``
     - out
     - 12
     - clk
     - constellation label
   * - ``out_index``
     - out
     - 13
     - clk
     - subcarrier index of the cell
   * - ``out_sym_start``, ``out_sym_end``
     - out
     - 1, 1
     - clk
     - first and last cell of an output symbol
   * - ``out_ready``
     - in
     - 1
     - clk
     - the sink takes the offered cell
   * - ``pclk``, ``preset_n``
     - in
     - 1, 1
     -
     - APB clock and reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1, 1, 1
     - pclk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - pclk
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - pclk
     - APB response
   * - ``irq``
     - out
     - 1
     - pclk
     - interrupt, active high, level
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     -
     - scan shift enable and test mode, low in operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - scan chains

Cell links
----------

Both cell links transfer one cell at each rising edge of ``clk`` at which valid and ready are both high. The source must hold the cell and its flags stable while valid is high and ready is low. Valid must not wait for ready. ``in_ready`` is a register output and never depends on ``in_valid`` in the same cycle. ``out_valid`` and the output fields stay stable until the cell is taken. ``out_ready`` may change in any cycle.

Operation
---------

Symbols and data cells
~~~~~~~~~~~~~~~~~~~~~~

The running configuration defines N, the number of data subcarriers in a symbol (1 to 900), and M, the interleaving depth (1 to 16). An input symbol is N cells. The first has ``in_sym_start`` high and the others low. The n-th cell of a symbol (n counting from 0) is the data cell of data subcarrier n, the n-th subcarrier of the active range in ascending order that is not excluded.

Time interleaving
~~~~~~~~~~~~~~~~~

Cell n of input symbol s is put on delay line n, whose length is d = n mod M symbols. The time interleaver emits one cell for every cell it takes, in input order. For input cell n of symbol s it emits the cell of line n from symbol s - d. A line of length 0 emits its own input.

After each installation of a configuration, q counts the input symbols completed under it (0 during the first symbol, saturating at 16). While q < d, line n emits the zero label (0x000) in place of its delayed cell. No cell written under an earlier configuration, or before a reset, ever leaves the block.

Frequency interleaving
~~~~~~~~~~~~~~~~~~~~~~

The N cells that the time interleaver emits for one input symbol (positions i = 0 to N-1) form one output symbol, permuted. Output position k carries the time-interleaver cell at position i = P(k), where P is defined as follows.

Let C = min(32, N) be the number of columns, R = ceil(N / C) the number of rows, and L = N - (R - 1) C the number of cells in the last row. Position i lies in row floor(i / C) and column i mod C. Column c holds R cells if c < L and R - 1 cells otherwise. The output reads the columns in the order j = 0, 1, ... C - 1, and column j of the order is physical column c = (j + rho) mod C, where rho is the symbol's rotation. Inside a column the rows are read from 0 upwards. Output position k counts these reads, so P(k) = r C + c for the k-th read.

The rotation rho is 0 for the first output symbol after the read side takes a configuration (see `Configuration and apply`_). For each later output symbol it advances by 7 modulo C when C is 8 or more, and by 1 modulo C when C is 7 or less. P is a bijection on 0 to N-1 for every N from 1 to 900 and every rotation.

Output
~~~~~~

Each output symbol is N cells, where N is the value under which its input symbol was written. ``out_sym_start`` is high on output position 0 and ``out_sym_end`` on position N - 1 (both on one cell when N = 1). ``out_index`` of output position k is the index of the k-th subcarrier of the active range, in ascending order, that is not excluded, under the configuration of that output symbol. ``out_data`` is the cell at position P(k).

An output symbol starts once its input symbol is complete and the previous output symbol has been sent. It does not wait for later input. With no bank conflict, the first cell of output symbol s + 1 (the one made from input symbol s) is offered at most 14 ``clk`` cycles after the later of the edge that took the last cell of input symbol s and the edge at which the sink took the last cell of output symbol s, with ``out_ready`` high from then on. A cell of input symbol s on a line of length d therefore leaves in output symbol s + d + 1.

Rate and back-pressure
~~~~~~~~~~~~~~~~~~~~~~

With ``in_valid`` and ``out_ready`` always high, the block takes and delivers one cell in every ``clk`` cycle once the pipeline has filled, for every N and M. ``in_ready`` falls when the block cannot take a cell: while it is reset, unconfigured or clearing its store, while it pads a short symbol (see `Framing`_), while the sink holds ``out_ready`` low long enough to fill the internal buffers, and while a delay bank's write queue is near full. No cell is ever dropped or repeated because of back-pressure.

The internal buffers hold a fixed amount, whatever the gaps in ``in_valid``. Let s be the input symbol of the first output symbol that the sink has not taken in full when it stops taking cells. The block goes on taking every cell of input symbols s and s + 1 and the first 8 cells of input symbol s + 2, and no further cell while the sink stays stopped. If 4 cells or fewer of that output symbol are left, they have all been read from their buffer already, so the block also takes input symbol s + 2 in full and stops after the first 8 cells of s + 3. This holds for N of 8 or more while the source sends whole symbols under one configuration.

Framing
~~~~~~~

The block counts the cells of each input symbol against N. Two errors are detected, and each sets ``IRQ_STATUS.FRAMING``:

- A cell with ``in_sym_start`` high arrives after n cells of the symbol, with 0 < n < N (a short symbol). The block completes the symbol with N - n zero labels, holding ``in_ready`` low for those cycles, and then takes the cell as cell 0 of the next symbol.
- A cell with ``in_sym_start`` low arrives when a symbol is due to start (a long symbol, or traffic that starts in mid-symbol). The cell is taken and discarded. Cells are discarded until one arrives with ``in_sym_start`` high.

The zero labels of a short symbol go in one in each cycle in which the data path moves, from the first cycle after the cell with ``in_sym_start`` is taken in which no earlier cell waits in the input buffer. ``in_ready`` is a register, so the block can still take one more cell up to the cycle in which the first zero label goes in. From the next cycle ``in_ready`` is low for N - n - 1 cycles when nothing stalls and no cell was taken in the cycle after the cell with ``in_sym_start``, for N - n cycles when one was, and longer while back-pressure stalls the data path.

After a reset or at the first configuration, the first cell taken must carry ``in_sym_start``, and cells before it are discarded under the second rule.

Configuration and apply
-----------------------

Staging
~~~~~~~

Software writes the configuration into staging registers: depth M, subcarrier spacing, active range, PLC, up to 20 excluded bands and up to 32 continuous pilots. It then writes 1 to ``CTRL.APPLY``. The apply is pending until ``CTRL.APPLY`` reads 0 again. While it is pending, a write to any staging register is refused with ``apb_pslverr`` and has no effect, and reads return the staged values.

Merge and checks
~~~~~~~~~~~~~~~~

The core merges the staging tables into one ascending list of excluded runs and computes N. Each band (first, last) is a run, each pilot is a run of one subcarrier, and the PLC, when enabled, is a run of 8 subcarriers at 50 kHz spacing or 16 at 25 kHz, from its start index. Runs that touch (one ends at k and the next starts at k + 1) are joined. N is the size of the active range less the subcarriers of all runs.

The apply fails with a configuration error if any of these holds:

- M is 0 or above 16, the band count is above 20, or the pilot count is above 32.
- The active range is empty (first above last), or its last index is above 4095 at 50 kHz spacing.
- A band's first index is above its last, or a band does not start above the last index of the band before it.
- A pilot is not above the pilot before it.
- A run (band, pilot or PLC) lies partly or wholly outside the active range, or two runs of different kinds overlap.
- N is 0 or above 900.

A failed apply sets ``IRQ_STATUS.CONFIG_ERROR`` and ``IRQ_STATUS.APPLY_DONE``, and installs nothing. The running configuration stays in force. Any pending configuration that was merged before and not yet installed is discarded.

A successful apply makes its configuration pending (``STATUS.MERGED`` is 1) and sets ``IRQ_STATUS.APPLY_DONE``. A cell taken at the fifth rising edge of ``clk`` after the edge of ``pclk`` at which ``CTRL.APPLY`` falls, or later, can install it, and a cell taken before that ``pclk`` edge never does. A later successful apply before the pending configuration is installed replaces it.

Installation
~~~~~~~~~~~~

The write side (input, time interleaver and the write into the frequency-interleaver buffers) installs a pending configuration as follows.

- If the core is unconfigured, it installs at once, and the next input symbol is the first under it.
- Otherwise it installs at the next input cell taken with both ``in_sym_start`` and ``in_cfg_start`` high. That cell is cell 0 of the first symbol under the new N and M. The source must start using the new N at that symbol.

The cell installs the configuration that is pending at the edge that takes it, however long it then waits in the block behind back-pressure or the zero labels of a short symbol, and ``STATUS.MERGED`` falls at that edge. ``in_cfg_start`` is ignored on a cell without ``in_sym_start`` and on a cell taken while no configuration is pending, even if an apply ends while the cell waits. Software learns from ``STATUS.MERGED`` and ``IRQ_STATUS.APPLY_DONE`` that the configuration is pending, and the source then chooses the symbol.

The read side (the permuted read and the subcarrier index) takes the new N and run list when it starts the output symbol made from the first input symbol written under them, so each output symbol uses the configuration that its input symbol was written under. From the edge that takes the installing cell until the read side has taken the list, a further apply waits: ``CTRL.APPLY`` stays pending and its merge starts afterwards. A configuration installed at once is taken by the read side at once, so an apply that follows it does not wait for traffic. That apply's configuration is pending and installs at the next cell taken with ``in_sym_start`` and ``in_cfg_start``, which may be the first cell of the first symbol. The delay-line store is not cleared by an apply. The rule on q above keeps cells of the old layout from leaving.

APB reset during an apply
~~~~~~~~~~~~~~~~~~~~~~~~~

If ``preset_n`` is asserted while the core merges, the staging registers return to their defaults under it, and software cannot see the apply's outcome. The core therefore keeps a merged configuration only when the APB side commits it at the edge of ``pclk`` at which ``CTRL.APPLY`` falls, and discards a merge whose request falls without that commit. A ``preset_n`` that falls before that edge leaves nothing installed from the apply, and ``STATUS.MERGED`` (``STATUS.CONFIGURED`` for the first configuration after a reset) reads 0 once the APB reset ends. The commit needs two ``clk`` cycles to reach the core, so a ``preset_n`` that falls within two ``clk`` cycles after the edge may still discard the configuration, and ``STATUS`` then shows it in the same way. No configuration error is reported for a discarded merge.

Registers
---------

Every register is 32 bits wide, at a word address. Bits that are not listed read 0 and ignore writes, and a write to a staging register changes no other register. An access to an address that is not listed reads 0, has no effect and returns ``apb_pslverr``. Every transfer has no wait state, except while the APB side leaves reset, when ``apb_pready`` stays low until the third rising edge of ``pclk`` after ``preset_n`` rises. ``apb_prdata`` holds the register's value at the setup phase of the read.

``apb_prdata`` and ``apb_pslverr`` are registers. They load at the rising edge of ``pclk`` that ends the setup phase of a transfer, and again at the end of each wait state, and keep their values at every other edge. The response of a transfer therefore stays on both ports until the setup phase of the next transfer ends. A write loads ``apb_pslverr`` alone and leaves ``apb_prdata`` as it was. ``preset_n`` clears both to 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Default
   * - 0x000
     - ``CTRL``
     - RW
     - 0 ``APPLY``: write 1 to start an apply, reads 1 while it is pending. Writing 0 has no effect.
     - 0
   * - 0x004
     - ``STATUS``
     - RO
     - 0 ``PENDING`` (as ``CTRL.APPLY``), 1 ``CONFIGURED`` (the core has a running configuration), 2 ``MERGED`` (a configuration waits for installation). ``MERGED`` and ``CONFIGURED`` show an apply's outcome by the time ``CTRL.APPLY`` reads 0. A write to ``STATUS`` has no effect and no ``apb_pslverr``.
     - 0
   * - 0x008
     - ``DEPTH``
     - RW, staging
     - 4:0 M
     - 1
   * - 0x00C
     - ``SPACING``
     - RW, staging
     - 0: 0 for 50 kHz (indices up to 4095), 1 for 25 kHz (indices up to 8191)
     - 0
   * - 0x010
     - ``ACTIVE``
     - RW, staging
     - 12:0 first index, 28:16 last index
     - 0
   * - 0x014
     - ``PLC``
     - RW, staging
     - 12:0 start index, 31 enable
     - 0
   * - 0x018
     - ``COUNTS``
     - RW, staging
     - 4:0 band count, 13:8 pilot count
     - 0
   * - 0x01C
     - ``TEST``
     - RW
     - 0 ``QUEUE_HOLD``: hold queued writes to the delay banks while every write queue is below the ready threshold
     - 0
   * - 0x020
     - ``IRQ_STATUS``
     - RW1C
     - 0 ``STORE_CORRECTED``, 1 ``STORE_UNCORRECTABLE``, 2 ``BUFFER_CORRECTED``, 3 reserved, 4 ``APPLY_DONE``, 5 ``CONFIG_ERROR``, 6 ``FRAMING``
     - 0
   * - 0x024
     - ``IRQ_MASK``
     - RW
     - the same bits, 1 enables the interrupt; bit 3 reserved
     - 0
   * - 0x028
     - ``INJECT``
     - RW
     - 5:0 check bits to flip, 8 target (0 delay-line store, 1 frequency-interleaver buffer), 9 buffer (0 or 1), 31 ``ARM``
     - 0
   * - 0x030
     - ``STORE_CORRECTED``
     - RO, write clears
     - 15:0 count
     - 0
   * - 0x034
     - ``STORE_UNCORRECTABLE``
     - RO, write clears
     - 15:0 count
     - 0
   * - 0x038
     - ``BUFFER_CORRECTED``
     - RO, write clears
     - 15:0 count
     - 0
   * - 0x03C
     - ``BUFFER_UNCORRECTABLE``
     - RO, write clears
     - 15:0 count
     - 0
   * - 0x100 + 4 b
     - ``BAND[b]``, b = 0 to 19
     - RW, staging
     - 12:0 first index, 28:16 last index
     - 0
   * - 0x200 + 4 p
     - ``PILOT[p]``, p = 0 to 31
     - RW, staging
     - 12:0 index
     - 0

Only the first entries of ``BAND`` and ``PILOT``, up to the counts in ``COUNTS``, take part in an apply. ``irq`` is high while any bit of ``IRQ_STATUS`` is set whose ``IRQ_MASK`` bit is set. Bit 3 of ``IRQ_STATUS`` and ``IRQ_MASK`` is reserved for a later stepping and reads 0.

Error correction and injection
------------------------------

Every word of the delay-line store and of the two frequency-interleaver buffers holds two cells under a SEC-DED code with 6 check bits. Every read is decoded. A word with one bit in error is corrected and counts one corrected event, and a word with two bits in error counts one uncorrectable event and is used as read. A word of the store is written back corrected at its next write. Each read of a buffer word counts on its own, so a buffer word with an error counts once for each of its cells that is read.

``INJECT`` makes such errors. Writing it with ``ARM`` set arms it, and ``ARM`` then reads 1 until the core has applied it, after which it reads 0. The check bits set in bits 5:0 are inverted in the next word that the core writes to the target after it sees the request (store writes from the reset clear aside). That word may hold a cell that the block took before ``INJECT`` was written and has not yet written to the target, or any later cell. Where several banks write in one cycle, the word of the lowest-numbered bank takes it. One inverted bit gives a corrected event when that word is read, and two give an uncorrectable one. The cells of the word are unchanged. Three or more inverted bits give what the code of the plan (*Design plan of the OFDM interleaver*, section Error-correcting code) makes of that pattern: where the syndrome with odd parity names a data bit, that bit of the cell is inverted and one corrected event is counted. A write to ``INJECT`` while it is armed is refused with ``apb_pslverr``.

Every pattern has one outcome, because the read of the word finds bits 4:0 of the pattern as its syndrome, and odd parity when the pattern has an odd number of bits set. Positions are those of the plan's code, where position 3 holds data bit 0 and position 29 data bit 23. Data bits 0 to 11 are the cell in bits 11:0 of the word, and data bits 12 to 23 the cell in bits 23:12 (the plan's sections Delay-line store and Frequency interleaver give which cells share a word).

.. list-table::
   :header-rows: 1

   * - Inverted check bits (``INJECT`` bits 5:0)
     - Event at each read of the word
     - Cells
   * - an odd number, with bits 4:0 at 0 or at the position of a check bit (1, 2, 4, 8 or 16)
     - corrected
     - unchanged
   * - an odd number, with bits 4:0 at the position of a data bit (3 to 29, other than 4, 8 and 16)
     - corrected
     - that data bit inverted
   * - an odd number, with bits 4:0 at 30 or 31, which name no position of the word
     - uncorrectable
     - unchanged
   * - an even number, not zero
     - uncorrectable
     - unchanged

The first input symbol after a core reset is written into buffer 0, and the buffers alternate with every input symbol.

Counters and interrupt
~~~~~~~~~~~~~~~~~~~~~~

Each error event is counted in its counter, which saturates at 0xFFFF, and sets its ``IRQ_STATUS`` bit. An event reaches its counter and its ``IRQ_STATUS`` bit within 200 ns when the previous event of its kind came at least 400 ns earlier, so a read whose setup phase starts 200 ns or more after the event finds it. Each kind's crossing passes one event every 129 to 258 ns (119 to 238 ns in stepping D). Events that come faster wait in a queue that holds 15 of each kind, and further ones of that kind are lost until the queue has room. A framing error sets ``IRQ_STATUS.FRAMING`` in the same way.

Where two requests meet
-----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A counter is written (cleared) in the ``pclk`` cycle in which an event reaches it
     - the counter reads 1
   * - A bit of ``IRQ_STATUS`` is written with 1 in the cycle in which its event reaches it
     - the bit stays set
   * - A staging register is written while an apply is pending
     - refused with ``apb_pslverr``, no effect
   * - ``CTRL.APPLY`` is written with 1 while an apply is pending
     - no effect, no error
   * - ``INJECT`` is written while armed
     - refused with ``apb_pslverr``, no effect
   * - An apply completes while a configuration is pending and not installed
     - the new one replaces it (or discards it, if the apply fails)
   * - An apply is requested while the read side has not yet taken the last installed configuration
     - the merge waits until it has, unless that configuration was installed at once
   * - ``in_cfg_start`` arrives with no pending configuration
     - ignored, also when an apply ends while its cell waits in the block
   * - A cell's word of the store is in a write queue or in the merge stage when the cell arrives
     - the cell is merged into that word, and the order of cells is kept (see the plan's section on the write scheduler)
   * - ``rst_n`` is asserted while an apply is pending
     - the apply completes after the reset, from the staging registers, unless its outcome is crossing to ``pclk`` (see `Clocks and resets`_)
   * - ``preset_n`` is asserted while an apply is pending
     - the apply is abandoned and nothing is installed from it (see `APB reset during an apply`_)
   * - An error event of the store and of a buffer in the same cycle
     - both are counted, in their own counters

Test controls
-------------

``TEST.QUEUE_HOLD`` keeps queued writes out of the delay banks while every bank's write queue is below the count at which ``in_ready`` falls. Once one queue reaches that count, ``in_ready`` falls and every queue writes as usual until all are below it again. The queues therefore fill to the ready threshold over and over, which makes the threshold visible at the ports as a lower rate and a pattern of ``in_ready``. Data stay correct, and the stream never stops. When ``QUEUE_HOLD`` is cleared, the held writes go to their banks within a few ``clk`` cycles, whether or not more cells arrive, and an armed store injection is applied to the first of them.

``scan_en`` and ``scan_mode`` must be low in operation. In scan mode the reset synchronizers are bypassed and the clock gates are held open while ``scan_en`` is high. The chains are stitched in the layout, and their order is given by the scan chain view, ``ofdm_ilv_scan.def`` (see *Integration notes*, section Views).

Stepping F
----------

Stepping F is stepping E with two counters of framing errors, so that software can tell a source that ends symbols early from one that starts them late, and see how often each happens. Its ports are stepping E's. Every port and register behaves cycle for cycle as in stepping E, except for an access to the two addresses below. ``IRQ_STATUS.FRAMING`` is set by the same errors as before and is not affected by the counters.

Framing counters
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x040
     - ``SHORT_SYMBOLS``
     - RO, write clears
     - 15:0 short symbols, saturating at 0xFFFF
     - 0, by ``preset_n``
   * - 0x044
     - ``DISCARDED_CELLS``
     - RO, write clears
     - 15:0 discarded cells, saturating at 0xFFFF
     - 0, by ``preset_n``

Bits 31:16 read 0. A write sets the addressed counter to 0 whatever the write data, and leaves the other counter as it is. Neither address returns ``apb_pslverr``, also while an apply is pending or an injection is armed, and neither adds a wait state. ``rst_n`` does not clear the counters. In steppings A to E both addresses are not listed, so an access reads 0, has no effect and returns ``apb_pslverr``. *Integration notes* (section Telling the steppings apart) uses this to identify stepping F.

Events
~~~~~~

The counters judge each cell that the block takes at the input link against the rules of section Framing, with n the number of cells of the current symbol taken so far and N that of the running configuration:

- A cell taken with ``in_sym_start`` high while 0 < n < N ends a short symbol. ``SHORT_SYMBOLS`` counts one for it, however many zero labels complete the symbol.
- A cell taken with ``in_sym_start`` low while n = 0 is discarded. ``DISCARDED_CELLS`` counts one for each such cell, so a run of k discarded cells counts k, and a symbol of N + k cells counts k.

No other cell is an event. A cell that is offered and not taken is not judged, and neither are the zero labels that pad a short symbol. Note these cases:

- With N = 1, n is 0 at every cell. No symbol can be short, and every cell without ``in_sym_start`` is discarded.
- With N = 2, a cell with ``in_sym_start`` directly after the first cell of a symbol ends a short symbol, and one zero label is padded.
- The first configuration after a reset is installed at once, with n = 0. Every cell taken before the first cell with ``in_sym_start`` is discarded and counted. The block takes no cell while it is unconfigured or clears its store.
- A cell with ``in_sym_start`` and ``in_cfg_start`` that installs a pending configuration is judged under the configuration before it. If it arrives with 0 < n < N, the old symbol is padded and counted as short, and the cell then starts the first symbol under the new configuration.
- Back-pressure on either link and gaps in ``in_valid`` change neither count. Each event is counted once, however long its cell waits inside the block.

Both counters are exact at the full rate of the input link. A source that sends only cells without ``in_sym_start``, one in every ``clk`` cycle and for as long as it likes, has every cell counted until the counter saturates. Short symbols can come at most once in two ``clk`` cycles, a cell and its padding.

When a count is visible
~~~~~~~~~~~~~~~~~~~~~~~

The block judges a cell in the ``clk`` cycle after it takes it, as long as its data path moves, or N - n cycles later when the cell is taken while the block still pads a short symbol of n cells ahead of it (one cycle for back-to-back short symbols at N = 2). Back-pressure inside the block (``out_ready`` held low, or a frequency-interleaver buffer still being read after a change of N) can hold up to two taken cells in the input buffer, and their events wait with them. With ``out_ready`` high a taken cell waits at most for the read of one output symbol, and once the sink has taken the last cell of the output symbol made from the last complete input symbol, no taken cell waits.

A read whose setup phase starts 400 ns (20 ``pclk`` cycles) or more after the ``clk`` edge at which the block judges a cell returns a count that includes the cell's event. The bound holds at one event in every ``clk`` cycle and covers metastable samples in every synchronizer.

Counters and writes that meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core passes events to the counters in transfers, each of which adds up to 31 events in one ``pclk`` cycle. A counter that reaches 0xFFFF stays there until it is written or ``preset_n`` is asserted.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A counter is written in the ``pclk`` cycle in which a transfer adds to it (the access phase of the write is that cycle)
     - the counter holds the events of that transfer, not 0
   * - A counter is written in any other cycle
     - it reads 0 until the next transfer
   * - A counter is read in the cycle in which a transfer adds to it
     - the read returns the value before the transfer (the value at the setup phase)
   * - A counter at 0xFFFF is written in the cycle of a transfer
     - it holds the events of that transfer
   * - A transfer would take a counter above 0xFFFF
     - it reads 0xFFFF

Seen from the ports, a write therefore restarts the count at some instant between 400 ns before the access phase of the write and that access phase. Every event judged after that instant is counted, and none judged before it.

Resets
~~~~~~

The minimum reset lengths of section Clocks and resets clear every handshake of the counters. A transfer is never split: a reset either lets a transfer add all of its events or drops it whole.

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - The counters keep their values. Every event judged 400 ns or more before ``rst_n`` falls is counted. Of the events judged later, those of a transfer whose request the first flop of the ``pclk`` synchronizer has taken when ``rst_n`` falls are added whole, and the others that wait in the core are dropped. Where ``rst_n`` falls within that flop's capture window, the transfer is either added whole or dropped. The counter then holds the events judged up to some instant within the last 400 ns before ``rst_n`` fell, and it is settled before the core reset ends. Cells taken and not yet judged are dropped without an event.
   * - ``preset_n`` alone
     - Both counters are cleared as ``preset_n`` falls. The core keeps its events and its transfer in flight, and after the reset it passes every event that it has not yet seen acknowledged, including those judged while ``preset_n`` was low. Whether the core had seen the acknowledge of the last transfer is decided at its own synchronizer, so that transfer's events may or may not appear again after the reset. At most 31 events of a kind wait in the core beside one transfer, so a reset during a run of events can lose some of those judged from 400 ns before ``preset_n`` falls to 400 ns after it rises. Every event judged 400 ns or more after ``preset_n`` rises is counted, and no event judged more than 400 ns before ``preset_n`` falls.
   * - Both, overlapping in time, in either order
     - Both counters read 0 after both resets, and count only events judged after both have ended. No event arises until the core is configured again and has cleared its store.

An access to either counter that starts in the first ``pclk`` cycle after ``preset_n`` rises waits for ``apb_pready``, as for every register. A read returns 0, because no transfer can add to a counter before the fifth rising edge of ``pclk`` after ``preset_n`` rises, and a write completes without ``apb_pslverr``. An access in the first ``pclk`` cycle after ``rst_n`` rises completes with no wait state. A read returns the settled count that the row for ``rst_n`` alone gives, and a write clears it with no transfer to meet, since the core raises no event before it has been configured again and has cleared its store.
