Design review
=============

The plan was reviewed twice before its RTL was written, by reviewers who had only the requirements and the plan. The first review (R1 to R10) worked cases by hand and with small cycle models of the plan's rules. The second (S1 to S5) read the plan against the requirements. The plan's section on stepping C was reviewed later in the same way (C1 to C3, section Stepping C). Rows D1 to D5 were raised against its section on stepping D (section Stepping D), rows E1 to E4 against its section on stepping E (section Stepping E), and rows F1 to F5 against its section on stepping F (section Stepping F). Each row gives the failing case, its severity, the fix that the plan and the interface document now carry, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the bank taken as the word address mod 8, a row of 4 or 8 words puts a symbol's cells on one or two banks. N = 768 or 512 at M = 16 gives 0.53 cells a cycle, N = 896 at M = 14 gives 0.56.
     - high
     - Rows are padded to a multiple of 8 words, and word p of class d is in bank (d + p) mod 8, so consecutive cells go to consecutive banks.
     - Reference model capacity and rate sweep over every N and M. Bench runs ``workload`` (N = 900, M = 16) and ``worst``.
   * - R2
     - With ``in_ready`` taken from queue occupancy alone, 10 cycles of ``out_ready`` low stall the time interleaver, the queues drain, ready stays high and cells beyond the skid buffer are lost.
     - high
     - ``in_ready`` also falls while the input skid buffer holds a cell, which covers every stall.
     - Bench run ``backpressure``, with random and longer-than-a-symbol ``out_ready`` low.
   * - R3
     - At M = 3 a cell merges into a queue entry in the cycle in which the idle bank writes that entry, so the stored word lacks the new half.
     - high
     - An entry that takes a merge is not written to its bank in that cycle.
     - Pipeline model of the scheduler. Bench runs ``depths`` (M = 2, 3, 8) and ``queue_hold``.
   * - R4
     - At M = 2 a read-stage stall on every shared word gives 0.8 cells a cycle.
     - medium
     - A cell whose word is in the merge stage joins that merge. The model shows that a cell never finds its word in the read stage.
     - Pipeline model of the scheduler. Bench rate in ``depths`` at M = 2.
   * - R5
     - The read-merge cycle priced near the typical corner is about 9.5 ns at ss, leaving about 1 ns after skew.
     - high
     - Each bank computes the syndrome in the low phase after its read and registers it with the word. The budget at ss is about 8.3 ns with uncertainty, derate and skew.
     - Placed timing at the slow corner, with the merge path's report in the run records.
   * - R6
     - With ``clk`` rooted at the west edge and spare flops in the empty east corners, the tree spans 4.3 mm and insertion reaches 3.6 to 4.05 ns at ss.
     - medium
     - ``clk`` enters at the bottom of the central channel with its root at the centre. Spare clusters cover only regions that hold logic.
     - Skew and insertion script after clock tree synthesis, at the slow corner.
   * - R7
     - ``WQ_DEPTH`` = 2 puts stepping B's ready threshold at zero entries, so ``in_ready`` never rises. Depth 3 gives 0.52 cells a cycle in stepping B.
     - high
     - ``WQ_DEPTH`` is 6, within the accepted range of 4 to 6, chosen at the first synthesis as the depth nearest the planned cell count.
     - Synthesis report of the chosen depth. Reference model sweep for both steppings. Bench rate in both steppings.
   * - R8
     - Toggle handshakes misfire after a reset of one domain: after one apply, ``preset_n`` alone makes the core apply default tables, and ``rst_n`` alone makes it take tables in mid-write. Event transfers fail the same way.
     - high
     - Four-phase handshakes that return to zero. After a core reset alone the core stays unconfigured until the next apply.
     - Bench runs ``core_reset``, ``apb_reset`` and ``both_resets``.
   * - R9
     - An apply in traffic sends stale cells and reads the wrong symbol size. M from 16 to 8 at N = 900 lays new class 1 over old classes 1 and 2. N from 600 to 900 reads 900 positions of a buffer that holds 300 words.
     - high
     - The zero label replaces a line's cell until q reaches its delay. The read side keeps its own N and run list and switches one symbol after the write side. N of 0 is refused.
     - Bench run ``apply``, with changes of M and N in both directions and no error counted.
   * - R10
     - Stepping B's sticky bit needs more than two flops. In stepping A the buffer uncorrectable pulse has no load, so synthesis removes its crossing, and the spare flops' tied resets would power up the new bits at random.
     - high
     - The pulse drives a counter in stepping A. Reserved groups of at least four spare flops sit in the APB and scheduler regions, with resets on their domain's reset.
     - ECO script of change (b) on the first routed database. Stepping B bench run with a double error in a buffer.
   * - S1
     - No port tells the mapper which input symbol first uses a new configuration, so a change from N = 900 to 880 takes 20 cells from the wrong symbol and puts cells on wrong lines and subcarriers.
     - high
     - Input ``in_cfg_start``, sampled with ``in_sym_start``, marks the first symbol of the pending configuration. An unconfigured core installs at once. This adds one port to the plan's port table.
     - Bench run ``apply``.
   * - S2
     - The syndrome path gets only the low phase of ``clk``, which a divider by 2.5 from the sample clock can shorten to 4.88 ns. The plan sets no duty-cycle limit, so timing could pass on 6.10 ns.
     - high
     - The interface allows a duty cycle of 40% to 60%, and the constraints model the short low phase (a waveform of 0 to 7.324 ns in a 12.207 ns period). The syndrome path fits in 4.88 ns and stays at the bank.
     - Placed and sign-off timing of the bank's syndrome path.
   * - S3
     - Consecutive cells go to consecutive banks, so no write queue holds more than one entry. The ready and priority thresholds are never reached, and change (a) cannot be seen at the ports.
     - medium
     - ``TEST.QUEUE_HOLD`` keeps queued writes out of the banks while every queue is below the ready threshold, so tests reach the ready threshold of either stepping and see it at the ports.
     - Reference model occupancy check. Bench run ``queue_hold``, in steppings A and B.
   * - S4
     - ``preset_n`` during an apply resets the staging tables while the core reads them. The merge completes with the bands and no pilots, passes every check and installs a wrong list.
     - high
     - The core makes a merged configuration installable only when the APB side commits it at the edge at which ``CTRL.APPLY`` falls, and discards a merge whose request falls without that commit.
     - Bench run ``apb_reset``, with ``preset_n`` during the merge and stepped across the end of the apply.
   * - S5
     - A second apply can overwrite the pending list after the write side has installed it and before the read side has taken it, so cells of that symbol leave with wrong indices.
     - high
     - The pending list is locked from the edge that takes the installing cell until the read side copies it, and a merge waits while it is locked. A configuration installed at once is copied to the read side at once and does not lock the list.
     - Bench run ``apply``, with a second apply before the read side has switched and with the installing cell held in the input buffer. Bench run ``core_reset``, with a second apply before any cell.

One reviewer of the first round proposed words that hold two slots of one delay line, which never merge. The plan keeps two lines of one class in a word, because the requirements call for a scheduler that queues and merges read-modify-writes. With the bank rule of R1, the reviewers' cycle models of the chosen layout gave at least 0.999 cells a cycle for M from 3 to 16 in both steppings.

Stepping C
----------

One reviewer who had no part in the plan's section on stepping C read the requirements and the whole plan and worked the section's budgets again. The reviewer's outline (die 2926.1 x 1950.7 um, core 2885.6 x 1912.7 um, 246.5 um of height and 836.3 um of width for channels, 56.5% utilization) agreed with the section. The pin channel, the tie channel, the scheduler channel's cut width, IR drop, the clock span, spares, idle power and scan were found sound. Three faults were shown and fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The section gave stepping C a utilization of 56.5%, where the specification asks for 45%, so the CI script that holds a placed design to its utilization target fails on stepping C.
     - high
     - Stepping C is stated as a derivative beyond the statement of work, with its own outline and locked limits. Every check of a utilization or an outline reads the target of its own configuration: 45% for steppings A and B, and the die-area goal for stepping C.
     - The floorplan check (``checks/floorplan.tcl``) in CI on each configuration's own targets, ``make ci-flow`` for stepping A and ``make c-ci-flow`` for stepping C. ``make floorplan-check-bad`` holds stepping A's placed design to stepping C's targets, and ``make c-floorplan-check-bad`` holds stepping C's to stepping A's. CI runs both, and both must fail. Both did, stepping A's design on its die area and on the missing least channel widths, and stepping C's on utilization and on release 1.0's channel widths.
   * - C2
     - The risk named the half-cycle read path as crossing the scheduler channel. The path ends at the register beside its bank, so the outline does not shorten it, while its syndrome cells move into a pin channel of about 93 um beside the pair's 154 port 0 routes. The read-merge cycle gains only 0.1 to 0.2 ns.
     - medium
     - The risk is restated. The half-cycle path is priced at its bank, in the narrower pin channel, and the scheduler channel's risk is routing, because the buses of four banks cross each of its cuts.
     - ``runs/stepping_c.rst``, with the congestion map of the first global route, and for each bank the half-cycle read slack at ss and where its cells stand. The half-cycle class among stepping C's worst paths by class in ``runs/worst_paths.rst``.
   * - C3
     - With stepping C inside ``make signoff``, a first stepping C run that overflows in the scheduler channel would make the released steppings read as not signed off.
     - medium
     - ``make signoff`` prints each stepping's verdict. Stepping C's misses stand in the pending list under its own name, so steppings A and B keep their verdicts, and the README gives the state of each stepping.
     - ``make signoff``, which builds and judges all three steppings and prints each verdict, with stepping C's misses, if any, under its own name in ``signoff/pending``. The README gives the sign-off state of each stepping.

Stepping D
----------

Stepping D's RTL is stepping C's, unchanged, so the cases of D2 to D4 do not arise in it. They are covered by the proof that stepping D's netlists equal that RTL and by the design's bench on stepping D.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The section priced the half-cycle read at a duty cycle of exactly 50%, while the interface allowed 40% to 60%. At 40% the low phase is 3.906 ns, and stepping C's +1.204 ns on the read falls to about +0.23 ns, on an SRAM view that is typical only. Neither fallback fits at 9.765 ns, because the syndrome does not fit into the merge cycle and an extra read cycle breaks the scheduler's bypass distance.
     - high
     - Stepping D's interface allows a duty cycle of 45% to 55%, and its constraints take the low phase at the 45% bound, 4.394 ns (a waveform of {0 5.371}). The half-cycle read is priced in that phase.
     - Stepping D's constraints, and the interface document's section Clocks and resets. The half-cycle class at the first placement, where it was the worst endpoint at +0.016 ns, at each bank at the global route of the signed-off layout (``runs/stepping_d.rst``), and among stepping D's worst paths by class (``runs/worst_paths.rst``, section Stepping D).
   * - D2
     - The section took the 14-cycle latency bound as the limit on an added pipeline cycle. One register after the buffer's decode lengthens the output stage's four-credit loop and gives 800 cells per 1000 cycles, while the latency only goes from 9 to 10 cycles. A stage between a bank read's issue and the queue push leaves a word in flight that no bypass covers when two cells of one word are two cycles apart (N = 2, M = 2), and a write is lost. The ping-pong buffers have two cycles of margin.
     - high
     - The plan names the three loops. A cycle added inside one comes with a matching credit and output entry, a bypass that the scheduler's model proves, or a recomputed buffer margin. Stepping D adds no cycle.
     - The ``workload`` rate and the ``depths`` run of the design's bench, which includes N = 2, M = 2, on stepping D's RTL and gate-level netlist. The equivalence of stepping D's netlists with stepping C's RTL (``make d-equiv`` and sign-off's ``equiv`` and ``rtl`` checks).
   * - D3
     - A slot compare registered a cycle ahead of its data goes stale in a stall. At M = 3, with the sink holding ``out_ready`` low, a cell matched to queued slot S waits while S drains to its idle bank and is freed or refilled. On release the cell merges into the stale S, so half a word is lost or another word is corrupted.
     - high
     - A registered match must be refreshed in every held cycle, or the matched slot's write must wait for its cell, and the scheduler's Murphi model must be extended to that rule and checked with stalls on both links. Stepping D registers no slot compare.
     - The write scheduler is stepping C's, proved by the equivalence check. The ``backpressure`` run of the design's bench on stepping D, which stalls the sink at M = 3 among its cases.
   * - D4
     - The section let ``config_apply``'s installation take more cycles, because it is not timed at the ports. The installation is exact at the cell that carries ``in_cfg_start``, and the base engine of ``delay_address`` writes one class's base a cycle ahead of that class's first cell. Spread over two cycles a class, at M = 16 the cell of class 3 uses a stale base and reads and writes the old layout's rows.
     - high
     - Only the merge of ``config_apply``, from CHECK to DIVIDE between ``CTRL.APPLY`` and ``APPLY_DONE``, may take more cycles. The installation, the base engine and the read side's take of the new configuration stay cycle-exact. Stepping D keeps every cycle of ``config_apply``.
     - ``config_apply`` is stepping C's, proved by the equivalence check. The ``apply`` run of the design's bench, with changes of M and N in traffic, on stepping D's RTL and gate-level netlist.
   * - D5
     - The crossing and reset bounds stayed at 10 ns, with the reason that they were under the 12.207 ns period. At 9.765 ns that no longer holds, and sign-off would pass a 9.9 ns path from ``pclk`` into a ``clk`` synchronizer, longer than one core cycle.
     - medium
     - Stepping D's constraints set every bound to 8 ns in both modes, with the reason rewritten, and its locked limits hold every ``set_max_delay`` to 8 ns.
     - Sign-off's ``sdc``, ``constrained`` and ``slack`` checks of ``ofdm_ilv_d``, in both modes.

Stepping E
----------

One reviewer who had no part in the plan's section on stepping E read the requirements and the whole plan, with the built design's scheduler, banks and idle power record, and the design's bench. The reviewer worked the section's cases in operation, at limits and mode changes and against its budgets, and showed four faults, which were fixed. The power window and the 60 mW of the IR budget, the count of held words (at most two a bank at M = 16, 15 in all), the queues and thresholds, M = 2 and 3, K(d) odd, single and double errors, applies, padding and stalls, the timing of the held lookup at 12.207 ns and the held registers' area in stepping C's die were found sound.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The section priced SRAM power by accesses. The SRAM's typical view charges 13.8 pJ on each ``clk0`` edge in every state of ``csb0`` and ``web0``, and stepping A's idle record shows 22.86 mW of SRAM power at full load and 22.80 mW with clocks running and no access. Halving the accesses would save nothing, and the other levers give 1.5 to 3 mW against the 5.3 mW that the section's first goal of 15% needed.
     - high
     - Each SRAM's ``clk0`` comes from its own clock gate, enabled by its select, the reset clear included. The first report prices the SRAMs from their clock edges. The held words then save about 2 mW more through the gates. The goal is set from that pricing at 40% under stepping C, 21.3 mW.
     - The first report in ``runs/stepping_e.rst``, from ``make c-power-breakdown`` and ``make c-sram-accesses``. ``make e-sram-accesses`` on stepping E's RTL, which prices the ten SRAMs' clock edges at 5.24 mW against stepping C's 20.78 mW. Sign-off's power goal on stepping E's routed block, with ``make e-power-breakdown`` for the SRAMs' share beside stepping C's, and its figure in the README. The clock tree check over every sink, the gated SRAM clock pins included (``make e-route-check``), on the release 1.3 build: ``clk`` 0.497 ns of skew and 3.373 ns of insertion.
   * - E2
     - A store injection lands on another word. In the locked ``pauses`` run (N = 16, M = 3, the input stopped after every cell, an injection armed), stepping C writes the word of cell 1 at once and takes the injection, while stepping E holds that word until cell 4. The ``ARM`` poll then reads 1 instead of 0 and the bench feeds three more cells, so ``apb_prdata``, the input handshake and the event time all differ from stepping C.
     - medium
     - No word becomes held while a store injection is armed, as while ``TEST.QUEUE_HOLD`` is set. The hold is decided in the cycle in which stepping C writes, so the injection lands on the word that stepping C writes first after arming.
     - ``make e-lockstep`` on the ``pauses`` run among all fifteen, with no mismatch. The Murphi model's run at M = 3, N = 16 with the input stopped after every cell, and the seeded faults ``held_while_armed`` and ``held_beside_injection`` of ``make e-model-mutants``, both caught.
   * - E3
     - The idle ratio counts cell power only. The clock-leaf and toggle levers cut 1.5 to 3 mW of full-load cell power and almost nothing in idle, which takes stepping C's state with APB traffic (2.11 mW, 13.6% of 15.50 mW) to 15.1% to 16.9%. The section's bound, no idle state above stepping C's in mW, accepts that.
     - medium
     - Each idle state is bounded at 15% of stepping E's own full-load cell power as priced. A lever that cuts full-load cell power is built only together with a priced idle cut that keeps every state under the bound. Only the macro gates and the held words were built, and as priced neither moves an idle state by more than 0.001 mW. The clock-leaf and pin-holding levers were priced at under 0.1 mW of change each and not built.
     - The idle check's four states on stepping E against its own full-load cell power (``make e-idle-power``), and each state against stepping C's in mW (``make e-idle-against-c``), on the release 1.3 build: 11.6% in the three quiet states and 13.5% in the bus-access state of 15.556 mW, each state under stepping C's (bus access 2.106 against 2.107 mW).
   * - E4
     - Three of the section's four flush triggers (symbol end, installation, core reset) can never fire, because padding makes every symbol N cells, an installation falls between symbols and ``rst_n`` is asynchronous and clears the registers itself. They would be dead logic.
     - low
     - Only K(d) odd writes a word at once, because ``delay_address`` flags a cell with ``cell_pair`` only when line 2p + 1 exists. ``rst_n`` clears the held registers, and an assertion checks that no word is held in the cycle after the merge stage holds a symbol's last cell. No flush logic is built.
     - The assertion in every lockstep run on stepping E's RTL. The Murphi model's runs with K(d) odd (M = 2 with N = 6, M = 3 with N = 16, M = 16 with N = 18 and 26), whose check also requires that no queue entry is flagged after a symbol's last cell, and its seeded fault ``lone_line_held``, which the RTL's assertion alone would miss.

Stepping F
----------

One reviewer who had no part in the plan's section on stepping F read the requirements and the whole plan, with the built design's event crossing, input stage, register map and bench, and stepping E's figures. The reviewer showed five faults, which were fixed. The event terms (one event for each discarded cell and each short symbol, under stalls, at N = 1 and N = 2), discards at full rate, the identification by ``apb_pslverr``, a 5-bit pending count against a worst round trip of about 21 ``clk`` cycles, the flop and cell counts, the scan balance, the spare cells and power were found sound.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A new clock gate on a leaf net adds about 0.45 ns at ss. A pending-count flop behind a gate on a 3.30 ns leaf of the input stage lands at 3.75 ns, over the 3.5 ns insertion limit, with 0.87 ns of ``clk`` skew, and a counter flop behind a gate on a 2.8 ns ``pclk`` leaf gives 0.94 ns of skew. A synchronizer gated by its own transfer never sees the request.
     - high
     - Each new gate hangs on the net that feeds its unit's existing leaf gates, and the synchronizers hang ungated on a leaf net. Every new sink must land between the latest sink less 0.6 ns and 3.5 ns at ss, checked after the tree edit and before routing.
     - The sink check in the ECO's placement (``make f-place``). Skew and insertion of both clocks at ss, tt and ff on stepping F's routed block (``make f-clock-corners``).
   * - F2
     - A core reset that clears the held count asynchronously within the setup window of the ``pclk`` edge that adds it makes the counter gain any subset of the count's bits (21 becomes 16, 5 or 4). RTL simulation cannot show this, and sign-off does not judge data stability.
     - medium
     - The held count has no reset and changes only when a request rises, so its gate stays closed in reset. A transfer whose request has reached the ``pclk`` synchronizer is counted in full, and any other is dropped.
     - The reset rules of *Interface of the OFDM interleaver*, section Stepping F. The core reset in each cycle of a transfer in ``make f-bench`` on the RTL, and sign-off's bench check on the routed netlist.
   * - F3
     - The ``apb_reset`` run of the design's bench writes and reads 0x040 and expects ``apb_pslverr``. With stepping F driving the ports the bench fails its own check, so allowing mismatches at 0x040 does not make a lockstep pass.
     - medium
     - Stepping E drives the ports that the design's bench sees, and stepping F runs beside it on the same inputs, compared at every port. The bench patched in ``eco/`` checks stepping F's register map.
     - ``make f-lockstep`` on all fifteen runs of the design's bench, and ``make f-lockstep-bad``, which must fail on a wrong copy. The patched bench's runs in ``make f-bench``.
   * - F4
     - "Only nets whose pins change are rerouted" cannot hold when the changed nets are routed in the database, because the router also moves neighbouring wires and clock trunks. Stepping E's margins are small (skew 0.096 and 0.103 ns under the limit, hold +0.044 ns).
     - medium
     - Every untouched net is held as fixed wiring, and only the changed nets are routed and spliced in. The count of rerouted nets is recorded, and stepping E's clock and hold figures are judged again on stepping F.
     - Sign-off's ``[frozen]`` figures on ``ofdm_ilv_f`` (``nets_rerouted``, and no cell moved, resized or removed). Stepping F's skew, insertion and hold beside stepping E's (``make f-clock-corners`` and sign-off's timing).
   * - F5
     - The error counters' rule, in which a clear that meets an event reads 1, loses k - 1 events when one transfer carries k of them, up to about 21 at full rate. A polling clear meets a transfer about once in ten during a run of discards.
     - low
     - A write that meets a transfer leaves the counter at the transferred count.
     - The clear in each ``pclk`` cycle around a transfer in ``make f-bench``.
