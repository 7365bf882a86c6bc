Apply path mend
===============

Commit 71ab2ca mends three defects of the configuration apply in the RTL that every stepping shares
(``config_regs``, ``config_apply``, ``input_stage`` and the top). A ``preset_n`` that fell in the last four ``pclk``
cycles of an apply let the abandoned configuration be installed, because the core made it installable at its
acknowledge and took any fall of the request as the end of the handshake. A start cell with ``in_cfg_start`` decided
whether it installed when it reached the head of the input buffer, so a cell held there by back-pressure or padding
installed whatever apply had ended meanwhile. A configuration installed at once by an unconfigured core locked the
pending list until its first output symbol, so a second apply before any traffic never ended.

The APB side now raises a commit at the edge at which ``CTRL.APPLY`` falls, and the core makes the merged
configuration installable only when the commit arrives, discarding a merge whose request falls without it. The
input stage decides at the edge that takes a start cell and stores the decision in the cell's buffer entry. A
configuration installed at once is copied to the read side at once and leaves the pending list free. The interface
document gives the rules (sections Configuration and apply, and Clocks and resets).

Tests
-----

Each test joins an existing run of the design's bench. On the RTL before the mend:

.. list-table::
   :header-rows: 1

   * - Run
     - Test
     - Error line before the mend
   * - ``apb_reset``
     - ``preset_n`` stepped by 6 ns from the write of ``CTRL.APPLY`` to three ``pclk`` cycles past the end of the
       apply (X: N = 16, M = 4, indices 100 to 115; Y: N = 16, M = 2, 1500 to 1515)
     - ``APB reset 9.67 pclk cycles after the CTRL.APPLY write, 4.34 before the apply's end: STATUS.MERGED reads 1,
       expected 0 because the apply was abandoned`` (15 of 57 steps)
   * - ``apply``
     - Y's first cell held in the input buffer by back-pressure while Z is applied, the same behind 899 zero labels,
       and a cell with ``in_cfg_start`` taken while nothing is pending
     - ``Y's first cell held in the input buffer while Z is applied: Y installed at its take, STATUS before Z:
       register 004 reads 00000006, expected 00000002``
   * - ``core_reset``
     - a second apply after a core reset, before any cell
     - ``CTRL.APPLY still reads 1 27 pclk cycles after the write, bound 24 (X's apply took 14)``

All twelve runs pass on the mended RTL of every stepping, and every recorded bench figure is unchanged. The unit
benches of ``config_apply`` and ``input_stage`` and the apply proofs follow the new ports and rules (runs/mutants.rst,
section Survivors answered by proof).

First layouts
-------------

Steppings A, C, D and E were synthesized and laid out again with the flow of release 1.5, stepping B's metal-only
changes were made on stepping A's new routed block, and stepping F's ECO on stepping E's. Stepping F's ECO stopped at
its scan chain trace, because stepping E's ``apb_pready`` register now sits inside chain 6 with its output on both the
port and the next scan input. The trace now ends a chain only at a ``scan_out`` port (commit f8216d7). Then:

.. list-table::
   :header-rows: 1

   * - Stepping
     - Sign-off command
     - Project checks
   * - A
     - PASS
     - ``route-check`` FAIL: ``clk`` insertion 3.601 ns against 3.5 ns, latest at a pending entry of ``config_apply``
   * - B
     - PASS
     - pass
   * - C
     - FAIL on ``clocks``: 159.12 ps of slew at the typical corner against 150 ps, at ``u_bank_5.read_pending``
     - not run on that layout
   * - D
     - PASS
     - pass
   * - E
     - PASS
     - ``e-idle-power`` and ``e-idle-against-c`` FAIL
   * - F
     - ERROR on ``routing``: the router of the rules check was stopped for want of memory while other runs shared the
       machine. Run again alone, it passed.
     - ``f-idle-power`` FAIL

Clock trees of steppings A and C
--------------------------------

In stepping C, repair had sized the driver of bank 5's SRAM leaf down to a ``clkbuf_2``, which also clocks the bank's
``read_pending`` register 70 um away. ``flow/cts.tcl`` now sizes such a driver, left by repair on a leaf that carries
an SRAM beside registers, up to a ``clkbuf_16``, as the builder sizes the other SRAM leaves. Steppings A, D and E have
no such leaf, and their tree stage rebuilt byte-identical. With a ``clkbuf_8`` there, stepping C's routed ``clk`` skew
was 0.727 ns against 0.6 ns (earliest a spare flop at 2.746 ns, latest bank 6's SRAM at 3.473 ns).

In stepping A the trees below the 53 pending entries' gates of ``config_apply`` took 0.8 to 1.0 ns with 120 um
clusters (0.65 to 0.7 ns in release 1.5), and that unit's tree set the clock's latest sink. Stepping E already built
``clk``'s leaf gate trees with 400 um clusters for the same reason. Each trial below started from the stepping's
placed database and was routed to the end. Skew and insertion are ``route-check``'s, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Trial
     - ``clk`` skew, insertion
     - Setup, hold (flow's final report)
   * - A, 120 um leaves (first layout)
     - 0.513, 3.601 ns
     - +0.734, +0.058 ns (sign-off)
   * - A, 400 um leaves
     - 0.562, 3.238 ns
     - +0.745, +0.045 ns
   * - C, spare flops delayed (``FLOW_SPARE_DELAY=clk``)
     - 0.634, 3.587 ns: bank 5's SRAM hung on a leaf 432 um away
     - +1.023, +0.064 ns
   * - C, 400 um leaves
     - 0.546, 3.059 ns
     - +0.945, +0.057 ns
   * - C, 400 um leaves and spare flops delayed
     - 0.573, 3.437 ns
     - +0.879, +0.058 ns

Steppings A and C take 400 um leaves (commit 32f8b64). Stepping D passes with 120 um leaves and keeps them. The
rebuilt layouts gave the trial figures.

Idle power of steppings E and F
-------------------------------

Stepping E's routed block passes every check of the sign-off command, but every idle state rose by 0.215 mW over
release 1.5's (reset 2.024 against 1.809 mW, bus access 2.322 against 2.106 mW), 0.188 mW of it clock power.
Instance power in the configured state puts the rise on the free trees of ``clk``. The free register tree has 91
sinks, six of them the mend's registers, and the builder made it 45 cells in five levels with padding chains of single
buffers, where release 1.5's 85 sinks took 28 cells in three levels (0.655 against 0.507 mW). Its free gate tree rose
by 0.054 mW. The sinks span the same box as before. The crossing registers of the buffer's corrected event now sit
300 um east of the other event crossings, and the output stage's credit registers 800 um east. Clusters of 400 and
600 um on the free trees, at the tree stage, gave 41 cells in four levels, which was not taken further.

.. list-table::
   :header-rows: 1

   * - State
     - Stepping E
     - Limit (15% of its full load)
     - Stepping C
     - Stepping F
     - Limit (15% of its full load)
   * - Reset, configured, after the workload
     - 2.024 mW, 13.1%
     - 2.316 mW
     - 1.785 mW
     - 2.139 mW, 13.7%
     - 2.335 mW
   * - Bus access
     - 2.322 mW, 15.04%
     - 2.316 mW
     - 2.127 mW
     - 2.455 mW, 15.8%
     - 2.335 mW

Stepping F's rise over stepping E lies in its new cells and the drivers of its changed nets (``make
f-idle-against-e`` passes). Steppings E and F therefore miss the 15% bound in the bus-access state, and stepping E
is above stepping C in every state. The three checks are on the pending list. Closing them needs the free register
tree of ``clk`` back to about release 1.5's size, by placing the event crossings together again or by a tree that does
not pad its short branches.

Commit 4165617 builds stepping E's free trees as one level of leaf buffers on their taps, and the three checks pass
on the new layouts of steppings E and F (runs/idle_leaves.rst).

Final figures
-------------

From the sign-off command's runs with ``--record`` (steppings A, B and C at commit 32f8b64, D, E and F on the layouts
of f8216d7, which the later commits leave unchanged), and the project's checks on the same blocks:

.. list-table::
   :header-rows: 1

   * - Stepping
     - Setup, shift setup, hold
     - ``clk`` skew, insertion
     - Idle, worst state
     - Spares
   * - A
     - +0.831, +2.890, +0.051 ns
     - 0.562, 3.238 ns
     - 14.2%
     - 2.68%
   * - B
     - +0.831, +2.884, +0.050 ns
     - A's
     - A's
     - A's
   * - C
     - +0.992, +3.071, +0.035 ns
     - 0.546, 3.059 ns
     - 14.9%
     - 2.47%
   * - D
     - +0.437, +2.129, +0.043 ns
     - 0.535, 3.331 ns
     - 12.7%
     - 2.49%
   * - E
     - +1.059, +3.251, +0.048 ns
     - 0.457, 3.490 ns
     - 15.04%, over
     - 2.43%
   * - F
     - +1.059, +2.759, +0.046 ns
     - 0.463, 3.496 ns
     - 15.8%, over
     - 2.41%, 332 cells added, 396 nets rerouted

The rows of steppings E and F are those of the layouts of f8216d7. Their layouts of 4165617 and their figures are in
runs/idle_leaves.rst.

The twenty draws of the mutant check (runs/mutants.rst) were not run again on the mended RTL. The default draw of
each stepping passed in its sign-off run.
