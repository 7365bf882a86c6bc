Design plan of the OFDM interleaver
===================================

The block sits between the QAM mapper and pilot insertion of a remote-PHY modulator, one copy for each OFDM channel. It runs on ``clk`` at 81.92 MHz in sky130 (sky130_fd_sc_hd cells) and holds ten sky130_sram_2kbyte_1rw1r_32x512_8 macros: eight banks of the delay-line store and two frequency-interleaver buffers. It is delivered as a hard macro with its own views. The behaviour at the ports and registers is given in the interface document (*Interface of the OFDM interleaver*). This plan gives the structure that implements it, with its sizes, timing budgets, floorplan and clocking.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Clock
   * - ``input_stage``
     - input link register and two-entry skid buffer, cell ordinal, framing check and padding, install request
     - clk
   * - ``delay_address``
     - delay class, line, row pointers, word address, bank and half of each cell, symbols since install
     - clk
   * - ``write_scheduler``
     - bank reads in input order, correction, merge, re-encode, write queues, store clear, ``in_ready`` terms
     - clk
   * - ``delay_bank`` (8)
     - SRAM wrapper, registered read word and syndrome, port 1 tie-offs
     - clk
   * - ``freq_interleaver``
     - pairs cells into words, ping-pong buffers, permuted read, correction
     - clk
   * - ``subcarrier_map``
     - walks the excluded-run list to give each output position its subcarrier index
     - clk
   * - ``output_stage``
     - output skid buffer and link, symbol markers
     - clk
   * - ``config_regs``
     - APB slave, staging registers and tables, error counters, injection, interrupt
     - pclk
   * - ``config_apply``
     - apply handshake, merge into the run list, checks, pending and read-side copies, write-side N and M
     - clk
   * - ``status_sync``
     - error and framing events into ``pclk``, injection request into ``clk``, status levels
     - both

Every SRAM is used through the wrapper ``sram_512x32``, every clock gate through ``clock_gate`` (sky130_fd_sc_hd__sdlclkp with its test enable on ``scan_en``), every level crossing through ``sync_bit`` (two flops) and every reset through ``reset_sync``. The code is in ``secded_encode`` and ``secded_decode``.

Clock gates stand at two levels. A leaf gate stops each register group that is idle, such as a queue slot, a stage's data or a table entry. A unit gate stops a whole unit while it holds no work and is offered none: one each for the time interleaver and for the frequency interleaver with the subcarrier map, whose SRAM clocks stop with them, one for the merge gates of ``config_apply`` and one for the APB staging gates. Each unit gate's enable is the unit's work in flight, and every gate is held open while its domain is in reset or ``scan_en`` is high. With clocks running and no cells, only the state machines, the synchronizers, the input and output stages and the APB registers are clocked, on small trees of their own.

Error-correcting code
---------------------

A word holds two cells in bits 11:0 (half 0) and 23:12 (half 1), six check bits in 29:24 and zeros in 31:30. The code is an extended Hamming code over the 24 data bits. Number the 29 code positions 1 to 29. Check bits c0 to c4 sit at positions 1, 2, 4, 8 and 16, and the data bits d0 to d23 fill the remaining positions in ascending order. Check bit ck is the XOR of the data bits whose position has bit k set. Check bit c5 is the XOR of all 24 data bits and c0 to c4. On a read, the syndrome is the XOR of the stored and recomputed c0 to c4, and the parity is the XOR of all 30 stored bits. A zero syndrome with even parity is no error. Odd parity is a single error, which is at the position that the syndrome gives (c5 itself when the syndrome is zero). A nonzero syndrome with even parity is a double error. The all-zero word is a codeword, so the cleared store decodes without error.

Delay-line store
----------------

The store holds the lines of delay classes d = 1 to M - 1. Class 0 bypasses it. Cell n is in class d = n mod M and is line j = floor(n / M) of its class. Class d has K(d) = ceil((N - d) / M) lines and d rows, one row for each symbol slot. A word holds one slot of two lines of one class, lines 2p and 2p + 1, as halves 0 and 1, so a row of class d has ceil(K(d) / 2) words. The row is padded to W(d) words, the next multiple of 8.

Two lines in one word is the horizontal packing of two logical memories into one physical word that *Logical-to-Physical Memory Mapping for FPGAs with Dual-Port Embedded Arrays* (Ho and Wilton) describes in section 3.2, where each half has its own port. Here both halves are reached through port 0 by a read-modify-write, so two macros can face each other across one pin channel, and port 1 is tied off.

Word p of a row of class d is in bank (d + p) mod 8. Each row puts W(d) / 8 words in every bank, so every bank has the same layout, and the in-bank address of word p in row r is

   base(d) + r W(d) / 8 + floor(p / 8),   where base(d) = sum over c = 1 to d - 1 of c W(c) / 8.

The row pointer r(d) is 0 in the first input symbol after an installation and advances by one at each later input symbol, modulo d. The slot that a cell reads was therefore written exactly d symbols earlier.

Consecutive cells of a symbol fall in consecutive classes and have the same p, so they go to consecutive banks. The two cells of one word are M cycles apart in a symbol. The layout needs at most 480 words in any bank (N = 784 or 900 at M = 16), within the 512 of a macro. The reference model checks capacity and the bank sequence for every N from 1 to 900 and M from 1 to 16.

Reset clears every word to the zero codeword, all eight banks in parallel for 512 cycles, with ``in_ready`` low. An installation does not clear the store. The input stage counts q, the input symbols completed since the installation (saturating at 16), and the scheduler replaces a line's delayed cell with the zero label while q < d.

Write scheduler
---------------

Each bank serves one access a cycle through port 0. A cell that needs the store passes four stages:

1. In cycle t its word is looked up in its bank's write queue and in the stages in flight, and its read is issued.
2. In t + 1 the macro reads. The word appears after the falling edge, and the bank computes its syndrome in the low phase. Both are registered at the bank on the rising edge.
3. In t + 2 the scheduler selects that bank's word, corrects it, takes out the old cell, merges the new cell and recomputes the check bits.
4. At the next edge the word enters the bank's write queue.

Reads issue in input order, at most one a cycle, and have priority over queued writes. A queued write goes to its bank in any cycle in which that bank has no read. The bypasses and stalls are exactly these:

- A cell whose word is already queued is merged into that entry, and no read is issued. An entry that takes a merge is not written to its bank in that cycle.
- A cell whose word is in the merge stage joins that merge, so both halves are replaced before the word is queued.
- Cells that share a word are at least two cycles apart, so a cell never finds its word in the read stage.
- When a queue holds ``WQ_DEPTH`` entries, its oldest write takes the bank ahead of a read, and the whole read stream stalls for that cycle, whichever bank its next read is for. No stimulus at the ports reaches this threshold. The reference model's sweep finds none, with or without ``TEST.QUEUE_HOLD``, and a proof on the RTL shows that no queue ever holds more entries than the count at which ``in_ready`` falls (*Write scheduler models*, section Queue bound of the RTL). The forced write is therefore covered by the scheduler's Murphi models alone.
- The read stream also stalls for the reset clear and when the frequency interleaver cannot take a cell.
- While ``TEST.QUEUE_HOLD`` is set, queued writes wait as long as every queue is below the ready threshold. The hold and ``in_ready`` use the same threshold net, so stepping B moves both. A hold that waited for the forced-write threshold would stop the stream, because ``in_ready`` falls one entry earlier and no queue then fills further, so the reference model's sweep showed the stream stopping in nearly every case.

``in_ready`` is a register. It falls while the input skid buffer holds a cell (which covers every stall), while any queue holds ``WQ_DEPTH`` - 1 entries or more, while the store is cleared and while the core is unconfigured. Queue occupancy is a thermometer code, so each threshold is an existing net. Each bank's forced-write and ready thresholds pass one kept buffer (``eco_tap``), so every use of a threshold hangs on one net and stepping B can move it to the next tap by moving that buffer's input. Cells of class 0 take a bypass of the same depth, so the time interleaver emits cells in input order. The Murphi models of these rules are described in *Model check of the write scheduler*.

``WQ_DEPTH`` is 6. The first synthesis of the full RTL gave 18,552 cells at a depth of 4, 19,926 at 5 and 21,037 at 6, and the depth was set within the accepted range of 4 to 6 to come nearest the planned 33,000 cells. The reference model gives one cell a cycle at every depth of that range in both steppings. Stepping B moves the forced-write threshold to ``WQ_DEPTH`` - 1 and the ready threshold to ``WQ_DEPTH`` - 2. Without ``TEST.QUEUE_HOLD`` a queue never holds more than one entry, because consecutive cells go to consecutive banks, so the hold control is what lets a test at the ports reach the ready threshold.

Frequency interleaver
---------------------

Two macros are written and read in turn, one input symbol each. Consecutive cells from the time interleaver are paired into one word, so the buffer being written takes one write every two cells. A buffer is read as soon as its symbol is complete and the other buffer's read has finished, one read for every output cell, at word P(k) / 2, half P(k) mod 2. The read address comes from a column and row counter with no multiplier, because C is 32 whenever R is above 1, so P(k) is the row number above the five column bits.

With a full rate on both links the read of a symbol ends two cycles before the first write of the symbol after next, so the buffers never stall the stream. If the sink holds ``out_ready`` low, the next write into the buffer that is still being read waits, and the time interleaver stalls behind it.

Each buffer records the N under which it was written and whether its symbol is the first of a new configuration. The read side takes the run list when it starts such a buffer.

Configuration
-------------

``config_regs`` holds the staging registers in the ``pclk`` domain. An apply raises a request that crosses to ``config_apply`` through ``sync_bit``. The four-phase handshake (request and acknowledge both return to zero) keeps both sides consistent after a reset of either one. From the write of ``CTRL.APPLY`` until the apply ends the staging registers cannot change, and ``config_apply`` reads them only before it acknowledges, so it reads them directly as qualified data.

``config_apply`` merges the bands, the pilots and the PLC into one ascending list, one element a cycle, checking order and overlap as it goes and joining runs that touch. The list has at most 53 runs. It is written into the pending list. At the end the core acknowledges, with the error flag held beside the acknowledge. ``config_regs`` ends the apply one ``pclk`` cycle after it sees the acknowledge and raises a commit at that edge. The result becomes installable only when the commit reaches the core. A request that falls without a commit was dropped by an APB reset, and the core discards the merge, so no configuration is installed from an apply that software saw abandoned. Request and commit stay high until the acknowledge falls, and the request falls a ``pclk`` cycle before the commit, so the core never starts a merge on a request that has already been committed.

The input stage decides at the edge that takes a start cell whether the cell installs, and stores that decision in the cell's skid-buffer entry, so a cell that waits behind back-pressure or padding installs the configuration that was pending when it came. The pending list is locked from that edge until the read side has copied it into its own list. A new merge waits while it is locked. A configuration installed at once by an unconfigured core is copied to the read side at once and leaves the list unlocked, so a further apply need not wait for traffic. The read take of its first symbol then copies nothing, unless the first start cell installed a later configuration.

Clocks, resets and crossings
----------------------------

``clk`` and ``pclk`` are asynchronous. The crossings are:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Scheme
   * - apply request, commit and acknowledge
     - both
     - four-phase handshake, ``sync_bit`` on each side
   * - staging registers
     - pclk to clk
     - held stable from the write of ``CTRL.APPLY`` until the apply ends
   * - apply error flag
     - clk to pclk
     - held stable while the acknowledge is high
   * - error and framing events
     - clk to pclk
     - pending count in ``clk``, one four-phase transfer for each event
   * - injection request and its fields
     - pclk to clk
     - four-phase handshake, fields held while the request is high
   * - ``TEST.QUEUE_HOLD``
     - pclk to clk
     - ``sync_bit``, a static control
   * - ``STATUS.CONFIGURED`` and ``STATUS.MERGED``
     - clk to pclk
     - ``sync_bit``, status levels

Each event transfer is a one-cycle pulse in ``pclk`` that increments its counter and sets its interrupt bit. The frequency-interleaver uncorrectable pulse drives only its counter in stepping A, and stepping B taps the same pulse.

Budgets
-------

The slowest designed path is the merge stage, priced at the slow corner (ss, 1.60 V, 100 C):

.. list-table::
   :header-rows: 1

   * - Step
     - ns
   * - clock to output of the bank's word register
     - 0.70
   * - wire from the bank to the centre
     - 1.15
   * - 8:1 bank select
     - 1.20
   * - decode and correct
     - 1.30
   * - merge
     - 0.75
   * - new check bits
     - 1.20
   * - queue write select
     - 0.65
   * - setup
     - 0.30
   * - total
     - 7.25

With 0.37 ns of uncertainty, 5% derate and 0.3 ns of skew the path needs about 8.3 ns of the 12.207 ns period. The syndrome path at the bank runs in the low phase, at least 4.88 ns with a 40% duty cycle: the macro's read takes about 0.5 ns after the falling edge at the typical corner, and the syndrome's XOR tree about 1.5 ns at the slow corner.

The SRAMs have a typical Liberty view only. Every timing figure through a macro is therefore an estimate, and the macros are derated by 10%.

Floorplan and clocking
----------------------

The floorplan, the power grid and the clock trees are derived in *Floorplan of the OFDM interleaver*.

Stepping C
----------

Release 1.0 leaves most of its core empty between the macros, and the chip carries two copies of the block. Stepping C lays the block out again in a smaller outline for the chip's next all-layer revision. It is a derivative beyond the statement of work, whose hand-over is steppings A and B at their 45% outline, and it has its own sign-off configuration, ``ofdm_ilv_c``, with its own locked limits in ``signoff/ofdm_ilv_c.limits.toml``. Stepping C changes nothing in steppings A and B.

Stepping C has stepping B's function. Its RTL is the RTL that stepping B is proved against, which is stepping A's RTL with ``eco/change_a.patch`` and ``eco/change_b.patch`` applied. It is synthesized and laid out afresh, so changes (a) and (b) are ordinary logic and no spare cell is wired for them. Spare cells are inserted as in stepping A, for stepping C's own metal-only changes. The top module, ports, clocks and modes are stepping A's.

The bench is stepping B's. Stepping A's testbench, patched by ``eco/bench_b.patch``, runs all twelve of its runs, and stepping B's own testbench, ``ofdm_ilv_b_tb``, runs its three (``buffer_error``, ``thresholds`` and ``held_queue``).

You build stepping C in ``build/ofdm_ilv_c`` with the same flow as stepping A. Every flow target runs for it under the prefix ``c-``, for example ``make c-place`` or ``make c-views``, and ``make c-rtl`` and ``make c-tb`` write the patched copies of the RTL and the testbench into that folder. A check that holds a layout to a utilization or an outline reads the target of its own configuration: 45% for steppings A and B, and the die-area goal for stepping C. ``make signoff`` builds and judges every stepping and prints a verdict for each.

.. list-table::
   :header-rows: 1

   * - Target
     - Steppings A and B
     - Stepping C
   * - Die area
     - at most 7,135,400 um2, the outline frozen with release 1.0
     - at most 5,708,000 um2, 20% under release 1.0's 7,135,308 um2
   * - Outline
     - 3:2
     - 3:2
   * - Utilization at the floorplan
     - 45%
     - none, 56.4% follows from the outline
   * - Function
     - stepping A's, and stepping B's through two metal-only changes
     - stepping B's, with both changes synthesized
   * - Clocks, corners, OCV and uncertainty, modes, port budgets, pin edges and order, signal and power layers, IR drop, skew and insertion delay, idle power, spare cells and scan chains
     - as the specification gives them
     - as steppings A and B

The floorplan keeps stepping A's data flow, and only the channels shrink. Four macro rows and three macro columns leave 246.0 um of the core's height and 836.74 um of its width for channels, against 482.6 um and 1173.0 um in release 1.0. Each channel's width is therefore derived from the routes and cells that it must hold, and the floorplan script stops if a channel falls under it (*Floorplan of the OFDM interleaver*, section Stepping C).

The half-cycle read path ends at the register beside its bank, so the smaller outline does not shorten it. Its syndrome cells stand in a pin channel of about 100 um, next to the data-edge routes of the facing pair, and must keep their place along the macro's data edge. The read-merge cycle gains only 0.1 to 0.2 ns from the shorter run across the scheduler channel. The scheduler channel's risk is routing instead, because the port 0 nets of four banks cross every cut between a pin channel and mid-height. The outline is therefore judged at placement and at the first global route, congestion map first, before any detailed route.

Stepping D
----------

The chip's next revision runs its modulator core at half the 204.8 MHz sample clock. Stepping D closes the block for that speed grade, at 102.4 MHz (a period of 9.765 ns, 20% shorter than stepping A's), with stepping B's function in stepping C's compact outline. Like stepping C it is a derivative beyond the statement of work, with its own sign-off configuration, ``ofdm_ilv_d``, and its own locked limits in ``signoff/ofdm_ilv_d.limits.toml``. The top module, ports, clock names and mode names are stepping A's, and the pins keep stepping C's edges, order and layers. Nothing that stepping D changes alters the sources or builds of steppings A, B and C.

.. list-table::
   :header-rows: 1

   * - Target
     - Stepping C
     - Stepping D
   * - Core clock
     - 12.207 ns (81.92 MHz)
     - 9.765 ns (102.4 MHz)
   * - Duty cycle of ``clk``
     - 40% to 60%
     - 45% to 55%
   * - Crossing and reset bounds
     - 10 ns
     - 8 ns, in both modes
   * - SRAM power for the IR drop
     - 6 mW
     - 7.5 mW
   * - Die area
     - at most 5,708,000 um2, 3:2
     - as stepping C
   * - Function
     - stepping B's, with both changes synthesized
     - stepping B's, from stepping C's RTL, bench locked, one cell a cycle, latency at most 14 cycles beyond the delay and one symbol
   * - APB and shift clocks, corners, OCV and uncertainty, modes, port budgets in ns, pins, signal and power layers, IR drop limit, skew and insertion delay, idle power, spare cells and scan chains
     - as steppings A and B
     - as stepping C

Clocking
~~~~~~~~

The 102.4 MHz clock is the sample clock divided by two, so its phases are nominally 4.883 ns each. The divider and the chip's clock tree can distort that, so stepping D's interface allows a duty cycle of 45% to 55% on ``clk``, where stepping A's allows 40% to 60%. The SRAMs give their read data after the falling edge, so the half-cycle read from an SRAM into its bank's syndrome registers runs in the low phase. The constraints in ``constraints/stepping_d/`` therefore take the low phase at its short bound, 4.394 ns, with a waveform of {0 5.371}. Uncertainty, derates and the SRAM's 10% either way are stepping A's. ``pclk`` stays at 20 ns, and shift mode runs both clocks at 40 ns.

The port budgets keep their values in ns (5.5 ns on the cell input link, 4.9 ns on the output link, 10 ns on APB and ``irq``), because the neighbours' timing does not shrink with this block's clock. In functional mode the core scan pins get a quarter of the new period, 2.4 ns, and the APB scan pins keep 5 ns.

The crossing and reset bounds were 10 ns in steppings A to C, under their 12.207 ns period. At 9.765 ns that bound would pass a 9.9 ns path from ``pclk`` into a ``clk`` synchronizer, longer than one core cycle. Stepping D bounds every crossing between ``clk`` and ``pclk`` and the paths from ``rst_n`` and ``preset_n`` at 8 ns in both modes, and its locked limits hold every ``set_max_delay`` to that.

The IR drop is judged at 7.5 mW for each SRAM, the 6 mW of the specification scaled by the clock. Skew and insertion delay keep their limits in ns, 0.6 ns and 3.5 ns.

RTL and timing
~~~~~~~~~~~~~~

Stepping D's RTL is stepping C's, unchanged: stepping A's RTL with ``eco/change_a.patch`` and ``eco/change_b.patch`` applied, copied into ``build/ofdm_ilv_d/rtl`` by ``make d-rtl`` and synthesized against stepping D's clock. The choice was made on a timing report. ``make d-c-endpoints`` times stepping C's placed design, synthesized for 12.207 ns, under stepping D's constraints at the slow corner and sorts every endpoint short of the period by class and unit. It listed 207 endpoints, 205 of them register to register and 2 into an SRAM. The worst paths were:

.. list-table::
   :header-rows: 1

   * - Path
     - Class
     - Slack, ns
   * - cell count adder of ``config_apply``
     - register to register
     - -1.293
   * - base engine of ``delay_address``
     - register to register
     - -0.906
   * - ``delay_address`` through the slot compare into the write-queue words
     - register to register
     - -0.782
   * - ``freq_interleaver`` into ``subcarrier_map``
     - register to register
     - -0.126
   * - into an SRAM
     - into an SRAM
     - -0.324

Each of the worst paths ran through an adder or a compare that synthesis had built as a ripple of full-adder cells, about 0.77 ns each at the slow corner, because a 12.207 ns clock left time for that. Synthesized against 9.765 ns, the same RTL placed with no endpoint short of the period in stepping C's channels. In the channels derived again for stepping D, placement left the cell count adder 0.324 ns short, and the tree stage's repair cleared it. The table gives the worst setup slack at the slow corner from the flow's own reports (runs/stepping_d.rst):

.. list-table::
   :header-rows: 1

   * - Stage
     - First layout, ns
     - Signed-off layout, ns
   * - Placement
     - +0.016, the half-cycle read
     - -0.324, the cell count adder
   * - Global route
     - +0.269
     - +0.419
   * - Routed, final extraction
     - +0.521
     - +0.544

The half-cycle read is timed on the SRAM's typical view, so its figure is an estimate.

No RTL change was therefore made. Three loops are sized to the present pipeline, and a cycle added inside one of them would cost the rate or the data unless the loop grew with it:

- The output stage's four credits cover exactly the loop from a buffer read's issue to the cell leaving. One more register after the buffer's decode would issue four reads in five cycles (800 cells per 1000 cycles) unless a credit and an output entry were added.
- Two cells that share a store word can be two cycles apart (N = 2, M = 2 across a symbol boundary). A stage between a bank read's issue and the queue push would leave a word in flight that no bypass covers, and a write would be lost.
- The ping-pong buffers of the frequency interleaver have two cycles of margin between the last read of a symbol and the first write of the symbol after next.

Stepping D adds no cycle to any of them, registers no slot compare and keeps the cycles of ``config_apply``'s merge. A later timing change must keep to these rules. A cycle added inside a loop comes with a matching credit and output entry, a bypass that the scheduler's Murphi model proves, or a recomputed buffer margin. A slot compare registered a cycle ahead of its data goes stale while the stream is stalled, so its match must be refreshed in every held cycle, or the matched slot's write must wait for its cell. In ``config_apply`` only the merge, from CHECK to DIVIDE between ``CTRL.APPLY`` and ``APPLY_DONE``, may take more cycles. The installation at the cell that carries ``in_cfg_start``, the base engine of ``delay_address`` and the read side's take of the new configuration stay cycle-exact.

The scheduler's Murphi models are unchanged, because the scheduler is unchanged. ``make d-equiv`` proves stepping D's placed netlist equal to that RTL, and sign-off's equivalence and RTL checks run on ``ofdm_ilv_d`` as on the other steppings.

The bench is stepping C's and is locked: the twelve runs of stepping A's testbench patched for stepping B, and the three of stepping B's own testbench. All fifteen run on stepping D's RTL and on its gate-level netlist. The ``workload`` run gives 1000 cells per 1000 cycles and a worst latency of 9 cycles against the 14 of the specification.

Building stepping D
~~~~~~~~~~~~~~~~~~~

You build stepping D in ``build/ofdm_ilv_d`` with the same flow. Every flow target of stepping C runs for it under the prefix ``d-``, for example ``make d-place`` or ``make d-views``, and ``make d-rtl`` and ``make d-tb`` write the patched copies of the RTL and the testbench into that folder. Its own targets, ``make d-c-endpoints`` among them, are listed in *Floorplan of the OFDM interleaver*, section Stepping D. ``make signoff`` builds and judges stepping D with the other steppings and prints its verdict. Its misses stand in the pending list under its own name.

Stepping E
----------

The chip's next revision has a tighter power budget at the same 81.92 MHz, and it carries two copies of the block. Stepping E lowers the block's power at full load, with stepping B's function in stepping C's outline. Like steppings C and D it is a derivative beyond the statement of work, with its own sign-off configuration, ``ofdm_ilv_e``, and its own locked limits in ``signoff/ofdm_ilv_e.limits.toml``. The top module, ports, clocks, modes and constraints are stepping C's (``constraints/func.sdc`` and ``constraints/shift.sdc``), and the pins keep stepping C's edges, order and layers. Nothing that stepping E changes alters the sources or builds of steppings A to D.

.. list-table::
   :header-rows: 1

   * - Target
     - Stepping C
     - Stepping E
   * - Design power on the workload, sign-off's power less 60 mW
     - 35.52 mW
     - at most 21.3 mW
   * - Idle power
     - under 15% of full-load cell power in every idle state
     - under 15% of stepping E's own full-load cell power in every idle state
   * - Function
     - stepping B's, with both changes synthesized
     - stepping B's, bench locked, ports cycle-exact with stepping C
   * - Clocks, corners, OCV and uncertainty, modes, port budgets, pins, signal and power layers, IR drop at 6 mW for each SRAM, skew and insertion delay, spare cells, scan chains, die area, rate and latency
     - as steppings A and B
     - as stepping C

Power
~~~~~

The power figure is sign-off's, on the ``workload`` run of the design's bench at the typical corner, from the start of the run to ``idle_end_ns``. That is the window in which stepping C was measured, and the locked limits fix both the run and the window. Sign-off adds 6 mW to each of the ten SRAMs for the IR drop, and no design change moves those 60 mW, so the goal is set on the rest, the design power. Stepping C's is 35.52 mW (95.519 mW in all), and stepping E's goal of 21.3 mW is 40% under it. Every power figure rests on the SRAM's typical-only view and is an estimate.

The run record of stepping E (runs/stepping_e.rst) takes stepping C's figure apart. The SRAMs draw 21.01 mW of their own and the cells 14.51 mW. The SRAM's typical view charges 13.8 pJ on each edge of ``clk0`` whether the macro is selected or not, so a macro whose clock runs draws 2.26 mW with or without an access. In stepping C a macro's clock stops only where its unit gate stops, and 76% of the banks' clock edges in the workload run carry no access. SRAM power therefore follows clock edges, not accesses, and stepping E removes edges in two ways. It clocks each macro only in the cycles that access it, and it reads and writes each store word once a symbol instead of twice.

RTL changes
~~~~~~~~~~~

Stepping E's RTL is stepping C's with five files replaced by those of ``rtl/stepping_e/``. No module is added, and the top and every other unit are stepping C's files.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``delay_bank``
     - the SRAM's ``clk0`` comes from its own ``clock_gate``, enabled by the bank's select
   * - ``freq_interleaver``
     - each buffer's ``clk0`` comes from its own ``clock_gate``, enabled by that buffer's select
   * - ``delay_address``
     - a new output, ``cell_pair``, registered with the cell's address
   * - ``write_scheduler``
     - a pair flag on every write-queue entry, two held registers for each bank with their lookup, and bank selects that leave out held words
   * - ``time_interleaver``
     - carries ``cell_pair`` from ``delay_address`` to ``write_scheduler``

A bank's select is asserted in every cycle in which the bank reads, writes or is cleared, so the reset clear opens all eight macro gates. A buffer's select is asserted for its writes and for the reads issued to it. The macro gates take the same test enable as the other gates of the core, so they are held open in reset and while ``scan_en`` is high.

The two cells of a store word (lines 2p and 2p + 1 of a class) arrive M cells apart in the same symbol, so stepping C reads and writes each word twice a symbol. Stepping E holds the word at its bank between the two cells:

1. ``delay_address`` asserts ``cell_pair`` for a cell on line 2p when line 2p + 1 exists, that is when 2p + 1 is below K(d).
2. The word of a flagged cell enters its bank's write queue with a pair flag, unless a joining cell merged into it in the same cycle. The flag is cleared when any later cell merges into the queued entry.
3. In the cycle in which stepping C writes a flagged entry to its bank, stepping E loads the word into one of the bank's two held registers instead (a valid bit, the 9-bit address and the 24 data bits), and the macro is not selected. It does so only while ``TEST.QUEUE_HOLD`` is clear, no store injection is armed and one of the two registers is free. Otherwise the word is written as in stepping C.
4. A cell that finds its word in a held register, and not in the queue or the merge stage, takes its bank's read slot, but the macro is not selected. At the merge stage the held data take the place of the word read, the cell merges as usual and the register is freed. The word then enters the queue and is written once.

Because the hold is decided in a cycle in which stepping C writes, and a cell on a held word still takes the read slot, the queues, their occupancy, both thresholds and the cycles in which they write are stepping C's. Changes (a) and (b) keep their meaning. The rule on ``TEST.QUEUE_HOLD`` keeps the bank accesses of the threshold runs as in stepping C, and the rule on armed injections makes an injection land on the word that stepping C writes first after arming. A held word keeps no check bits. Its errors were corrected and counted at its first read, so the second cell counts no event, as in stepping C, where the first read scrubs the word.

Where K(d) is odd, the last line of the class has no partner, and its word is written at once. Every other held word meets its second cell in the same symbol, because padding makes every symbol exactly N cells and an installation falls between symbols, so no flush is needed. ``rst_n`` clears the held registers as it clears the queues, and an assertion checks that no word is held in the cycle after the merge stage holds a symbol's last cell. At M = 16 a bank holds at most two words at once, those of classes d and d + 8 with the same word index, and the block at most 15. The address and data of each held register are clocked through a gate of their own, opened only when a word is loaded.

The SRAM figures of stepping E's RTL come from counting every macro's clock edges and accesses in the ``workload`` run over the same window (``make c-sram-accesses`` and ``make e-sram-accesses``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping C
     - Stepping E
   * - Store reads a symbol at N = 900, M = 16 (writes the same)
     - 843
     - 423 (420 pairs and three lines without a partner)
   * - Store reads in the window (writes the same, reset clear aside)
     - 30,348
     - 15,228
   * - Clock power of the ten SRAMs
     - 20.78 mW
     - 5.24 mW

The other levers of the power plan were priced in runs/stepping_e.rst and not built. The clock tree's non-default rule only widens spacing, so taking it off the leaves raises their capacitance, and holding the macros' address and data pins between accesses saves at most 0.09 mW.

Idle power
~~~~~~~~~~

Each idle state is held under 15% of stepping E's own full-load cell power, and the SRAMs are outside that ratio. The macro gates sit below the unit gates, which are closed in every idle state, and the held registers stand still without cells, so as priced neither change moves an idle state by more than 0.001 mW. Stepping C's state with APB traffic already draws 13.6% of its full-load cell power. A lever that cuts full-load cell power must therefore come with a priced idle cut that keeps every state under 15%.

Verification
~~~~~~~~~~~~

Stepping E's ports are cycle-exact with stepping C's. The macro gates and the held words change only which bank accesses and clock edges happen, and without ``TEST.QUEUE_HOLD`` stepping C's queues never hold more than one entry, so no stall or threshold moves. These checks cover the changes:

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - What it covers
   * - Lockstep
     - ``make e-lockstep``
     - stepping E's RTL beside stepping C's on all fifteen runs of the design's bench, with assertions on, every output port compared at every edge of ``clk`` and ``pclk``. It compared 405,025 ``clk`` and 247,233 ``pclk`` cycles with no mismatch.
   * - Lockstep in four states
     - ``make e-lockstep-sim``
     - the same runs in the four-state simulator, where an unknown bit on one side only is a mismatch
   * - Lockstep on a wrong copy
     - ``make e-lockstep-bad``
     - a copy of stepping E that holds ``in_ready`` low for one extra cycle after each symbol start, which both benches accept as back-pressure. The ``apply`` and ``thresholds`` runs must show a mismatch.
   * - Unchanged units
     - ``make e-unit-equiv``
     - every unit that ``rtl/stepping_e/`` does not replace is proved equal to stepping C's, each on its own with the others as boxes
   * - Held words
     - ``make e-model``, ``make e-model-mutants``
     - the scheduler's Murphi model of stepping E beside stepping C, in nine runs at M = 2, 3 and 16 with K(d) odd, stalls on both links, the input stopped after every cell, ``TEST.QUEUE_HOLD`` and injections, with fifteen seeded faults (*Write scheduler models*, section Stepping E: held words)
   * - Bench
     - sign-off's bench check
     - the fifteen runs of the design's bench on stepping E's RTL and on its gate-level netlist
   * - Netlist
     - ``make e-equiv``
     - the placed netlist against stepping E's RTL

Every Murphi run passes with stepping E's queues, ports and injected words equal to stepping C's, and every seeded fault is caught. Note that the bench cannot see a fault that only stops words from being held (``cell_pair`` stuck at 0), because the function does not change. Only the access counts of ``make e-sram-accesses`` show it, since they return to stepping C's.

Building stepping E
~~~~~~~~~~~~~~~~~~~

You build stepping E in ``build/ofdm_ilv_e`` with the same flow. Every flow target of stepping C runs for it under the prefix ``e-``, for example ``make e-place`` or ``make e-views``. ``make e-rtl`` copies stepping C's patched RTL into that folder and puts the files of ``rtl/stepping_e/`` in their place, and ``make e-tb`` writes the patched testbench. Its own targets are listed in *Floorplan*, section Stepping E. CI runs stepping E's lock, design and bench checks, the lockstep, the unit equivalence, the flow through placement with its floorplan checks, the equivalence of the placed netlist and the early sign-off. ``make signoff`` builds and judges stepping E with the other steppings and prints its verdict. Its misses stand in the pending list under its own name.

Stepping F
----------

Bring-up of the chip asks for the framing errors to be counted while stepping E's all-layer revision is not yet on masks. Software sees only the sticky ``IRQ_STATUS.FRAMING``, so it cannot tell a mapper that ends symbols early from one that starts them late, nor how often either happens. Stepping F adds two read-only counters, ``SHORT_SYMBOLS`` at 0x040 and ``DISCARDED_CELLS`` at 0x044, whose behaviour at the ports is given in *Interface of the OFDM interleaver*, section Stepping F. Every other port behaves cycle for cycle as in stepping E. Nothing that stepping F changes alters the sources or builds of steppings A to E.

.. list-table::
   :header-rows: 1

   * - Item
     - Stepping F
   * - Sign-off configuration
     - ``ofdm_ilv_f``, including stepping E's locked limits
   * - Start database
     - stepping E's routed block, which make rebuilds from stepping E's sources
   * - RTL and bench
     - stepping E's, with ``eco/change_f.patch`` and the bench patches of ``eco/`` applied to copies
   * - Build folder, make targets
     - ``build/ofdm_ilv_f``, ``f-TARGET``
   * - Targets
     - stepping E's, with the power goal of 21.3 mW, and the ECO's own below

Why an ECO
~~~~~~~~~~

Stepping E closed with small margins: ``clk`` skew 0.497 ns and ``pclk`` skew 0.504 ns against 0.6 ns, and hold +0.044 ns at the fast corner, after six clock tree trials on one placement (runs/stepping_e.rst, section Clock trees). A new layout for about 1.5% more cells would open all of that again. Stepping F is therefore a functional ECO on stepping E's routed database: every cell, tree and wire of stepping E stays, and only the new logic has to be placed, routed and closed. It cannot be metal-only, because the counters and their synchronizers need 38 flops on ``pclk`` and stepping E has 16 spare flops on that clock. The spare cells are not used, and stay for a later metal-only change.

RTL
~~~

``make f-rtl`` copies stepping E's RTL into ``build/ofdm_ilv_f/rtl`` and applies ``eco/change_f.patch``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``input_stage``
     - two new event flops, ``event_short_symbol`` and ``event_discard``, which split the existing framing term by the head cell's ``in_sym_start``: a short symbol's cell carries it and a discarded cell does not
   * - ``framing_pending`` (new, ``clk``)
     - one for each kind (``u_short_symbols_pending``, ``u_discarded_cells_pending``): the pending count, the request, the acknowledge synchronizer and the held count
   * - ``framing_counter`` (new, ``pclk``)
     - one for each kind: the request synchronizer, the acknowledge and the 16-bit saturating counter
   * - ``framing_registers`` (new, ``pclk``)
     - in ``config_regs``: the decode of words 0x010 and 0x011, the clears and the read value of both counters
   * - ``config_regs``
     - new terms in ``apb_pslverr``, the write enable and ``apb_prdata``, so the existing read mux stays as it is

The existing event crossing of ``status_sync`` passes one event in each four-phase transfer and holds at most 15 of a kind, so a run of discarded cells at one a cycle would lose most of them. The new counters must be exact at the input link's full rate. The core therefore keeps a pending count of each kind and passes the whole count in one transfer:

1. The event flop adds one to the pending count in the cycle after the input stage judges the cell.
2. When no transfer is in flight (request low and the synchronized acknowledge low) and the pending count is not zero, the request rises, the pending count moves into the held count and restarts from the event of that cycle.
3. The ``pclk`` side synchronizes the request and, in the first cycle in which it sees it, adds the held count to its counter and raises the acknowledge.
4. The core drops the request when it sees the acknowledge, and the ``pclk`` side drops the acknowledge when it sees the request fall.

The held count is stable while the request is high, so the ``pclk`` side reads it as data qualified by the synchronized request. A clear that meets a transfer leaves the transferred count, because one transfer can stand for many events.

Size of the pending count
~~~~~~~~~~~~~~~~~~~~~~~~~

The pending count must hold every event of one round trip of the handshake, from one rise of the request to the next, at one event per ``clk`` cycle. A level that crosses into a clock domain acts on the flop behind a two-flop synchronizer (the acknowledge flop on ``pclk``, the request flop on ``clk``) two to three periods of the receiving clock after it changes. The first flop takes it within one period, which is the phase of the asynchronous edges, the second one period later and the acting flop one period after that. A first flop that samples the change inside its capture window can settle to the old value, and the level is then taken one period later, up to four periods. A round trip has four crossings, two into each clock: the rising request to the acknowledge, the acknowledge to the falling request, the falling request to the falling acknowledge and that to the next request. With Tc = 12.207 ns and Tp = 20 ns:

.. list-table::
   :header-rows: 1

   * - Round trip
     - Into ``pclk``, twice
     - Into ``clk``, twice
     - Total
     - ``clk`` cycles
   * - Shortest, every edge just after the change
     - 4 Tp = 80.0 ns
     - 4 Tc = 48.8 ns
     - 128.8 ns
     - 10.6
   * - Mean over the phases
     - 5 Tp = 100.0 ns
     - 5 Tc = 61.0 ns
     - 161.0 ns
     - 13.2
   * - Every edge at its latest phase
     - 6 Tp = 120.0 ns
     - 6 Tc = 73.2 ns
     - 193.2 ns
     - 15.8
   * - Worst, every first flop also settling to the old value
     - 8 Tp = 160.0 ns
     - 8 Tc = 97.7 ns
     - 257.7 ns
     - 21.1

The round trip is therefore about 16 ``clk`` cycles without a metastable sample and about 21 at worst. At one event per cycle a transfer carries up to 16 events, and up to 22 at worst, so 4 bits would overflow in normal operation. The pending and held counts have 5 bits and hold 31, which leaves 9 events (110 ns) of margin over the worst round trip. The pending count saturates at 31 rather than wrapping, so that an overflow loses only the surplus and not 32 events. Only an APB reset during a run of events can make it overflow, because the ``pclk`` side answers no request while it is in reset. The interface gives that case as a range of outcomes.

The same figures bound the latency. An event waits at most one cycle to enter the pending count, a full round trip if the request rose in that cycle, and up to 4 Tp for the next request to be added: 12.2 + 257.7 + 80.0 = 349.9 ns after the input stage judges the cell. The interface rounds this up to 400 ns (20 ``pclk`` cycles) for a read.

Resets
~~~~~~

Each reset clears its own side of the handshake: ``rst_n`` the pending counts, the requests and the acknowledge synchronizers, ``preset_n`` the counters, the acknowledges and the request synchronizers. A core reset alone drops the pending counts. A transfer whose request has reached the ``pclk`` synchronizer is counted in full, and any other is dropped, as the other events that the core has not passed on are. The held count has no reset and loads only when a request rises, so a core reset never changes it under the ``pclk`` edge that adds it. If it did, the counter could gain any subset of its bits, which neither RTL simulation nor sign-off would show. Its clock gate must therefore stay closed while the core is in reset, and take ``scan_en`` alone as its test enable, not the open-in-reset enable of the core's other gates. Otherwise the gate opens with the reset and loads the held count from the cleared pending count at the next ``clk`` edge. An APB reset alone clears the counters, and a transfer that it interrupts is handled as the existing event transfers are: a request that the core has not seen answered is counted after the reset.

The core raises no event after its own reset until it has been configured again and has cleared its store, more than 512 ``clk`` cycles, so every handshake has settled before the next event. The minimum reset lengths of the interface hold unchanged: a transfer in flight at a core reset is added within two ``pclk`` cycles (40 ns), inside the core reset's four ``clk`` cycles and its release.

The ECO
~~~~~~~

The change is made on stepping E's routed database by the ECO scripts of ``flow/``, through ``make f-place`` and ``make f-route``. Its own targets are these:

.. list-table::
   :header-rows: 1

   * - Target
     - Rule
   * - Start cells
     - No cell of stepping E is moved, resized or removed. Only fill cells are taken out where the new cells are placed, and each is listed with that reason. Stepping E's block holds fill and tap cells and no decap cells, and the tap cells stay. A fill cell under an li1 or met1 wire of stepping E stays, because the held wire would shut in a new cell's pins.
   * - Pins, pin order, outline and power straps
     - Frozen, held by sign-off's ``[frozen]`` table against stepping E's routed DEF.
   * - Spare cells
     - Unused.
   * - Placement
     - New cells take free sites beside their logic by incremental placement, with every start cell locked.
   * - Routing
     - Only the nets whose pins change are routed. The router also moves neighbouring wires and clock trunks when it routes a net in the database, so every untouched net is held as fixed wiring while the changed nets are routed, and only their wires are spliced in. The count of rerouted nets is recorded.
   * - Existing logic
     - The read data, slave error and write enable take new gates on existing nets, and the events come from the input stage's existing framing term, so no existing gate is rebuilt.
   * - Clock gates
     - A gate adds about 0.45 ns at ss, so each new gate hangs on the net that feeds its unit's existing leaf gates, never on a leaf net. The pending counts' four gates take one new clock buffer on the input stage's gate trunk, as stepping E's leaf gate buffers do, so that no existing leaf gate net gains their load. Each counter's two bytes sit behind a gate each, so that no new gate drives more than eight registers, which keeps their clock slew under 0.15 ns at tt. The four gates hang on the error counters' gate net and stand beside those gates.
   * - Synchronizers and other free flops
     - A synchronizer cannot be gated by its own transfer, so the synchronizer, request, acknowledge and event flops hang ungated on the nearest leaf net of their clock, one synchronizer or single flop to a leaf and none on the latest leaf. Each stands beside its leaf's buffer, so that the leaf gains little wire.
   * - Sink check
     - Every new sink lands between the latest sink less 0.6 ns and 3.5 ns at ss. ``make f-place`` checks this after the tree edit and before routing.
   * - Scan
     - The new flops join their own domain's chains, and the chains of a domain stay within 10% of each other.

The new sinks are 28 flops and 4 gates on ``clk`` and 38 flops and 4 gates on ``pclk``:

.. list-table::
   :header-rows: 1

   * - Flops
     - ``clk``
     - ``pclk``
   * - Behind the new gates
     - 20 (pending and held counts, 5 bits each, two kinds)
     - 32 (the two 16-bit counters)
   * - Ungated, on a leaf net
     - 8 (two event flops, two requests, four synchronizer flops)
     - 6 (two acknowledges, four synchronizer flops)

Stepping E's chains hold 1,164 to 1,166 flops on ``clk`` and 583 or 584 on ``pclk`` (``build/ofdm_ilv_e/scan_chains.rpt``). Even with all 38 new ``pclk`` flops on one chain, its 622 flops stay 6.7% above the other's 583.

The synthesis of the patched RTL (``make f-synth`` on commit 5b68c27) gives 23,244 cells against stepping E's 22,908. The 336 more cells are 1.5% of stepping E's, and 66 of them are flops and 6 clock gates. They add 3,286 um2, 1.1% of stepping E's 289,770 um2 of synthesized cells. This is the estimate of the change. The ECO maps the new logic itself, and its run record (runs/stepping_f.rst) gives the cells that it added by unit, the fill it took out, the rerouted nets and the sink check.

Clocks, timing and power
~~~~~~~~~~~~~~~~~~~~~~~~

Stepping F is judged against stepping E's limits and power goal. Skew and insertion stay within 0.6 ns and 3.5 ns on both clocks at ss, tt and ff (``make f-clock-corners``), and the hold margin of stepping E is judged again, because the new sinks and routes change both. In every idle state the new gates' clock pins and the 14 ungated flops run, so each idle state is held under 15% of stepping F's own full-load cell power and listed beside stepping E's in mW, with any rise explained by those sinks. The figures of the final layout are in runs/stepping_f.rst.

Verification
~~~~~~~~~~~~

The design's bench expects ``apb_pslverr`` at 0x040, so it cannot run on stepping F alone. In ``make f-lockstep`` stepping E drives the ports that the design's bench sees and stepping F runs beside it on the same inputs, compared at every port on all fifteen runs, with mismatches allowed only on accesses to 0x040 and 0x044. ``make f-lockstep-bad`` runs the same on a wrong copy, which must show a mismatch. ``make f-bench`` runs the design's bench patched to read stepping F's register map, stepping B's own bench and stepping F's own bench, whose runs cover discards at full rate, saturation, a clear in each ``pclk`` cycle around a transfer, each reset alone in mid-run and in each cycle of a transfer, both resets together, an access in the first cycle after each, N = 1 and N = 2. The units that the patch leaves as they are are proved equal to stepping E's, and sign-off proves the routed netlist equal to the patched RTL.
