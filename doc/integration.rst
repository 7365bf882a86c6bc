Integration notes
=================

The block is delivered as a hard macro, ``ofdm_ilv``, one for each OFDM channel of the chip. This guide tells you how to place it, feed it and time it at the chip level. The behaviour at its ports is given in *Interface of the OFDM interleaver*.

Views
-----

``make views`` writes the hand-off views of stepping A's routed block into ``build/ofdm_ilv/views/``,
``make eco-views`` writes the same files of stepping B into ``build/ofdm_ilv_b/views/``, ``make c-views`` writes
them for stepping C into ``build/ofdm_ilv_c/views/``, ``make d-views`` for stepping D into
``build/ofdm_ilv_d/views/``, and ``make e-views`` for stepping E into ``build/ofdm_ilv_e/views/``. The file names are the same in each folder. ``make signoff`` builds every set. Every
file has a rule of its own, so a rerun writes only what changed:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
   * - Layout
     - ``ofdm_ilv.gds``
     - the GDS merge, copied
   * - Routed layout
     - ``ofdm_ilv.def``
     - the final stage of the layout, copied
   * - Abstract
     - ``ofdm_ilv.lef``
     - ``flow/views.tcl``
   * - Timing models, one for each corner
     - ``ofdm_ilv_ss_100C_1v60.lib``, ``ofdm_ilv_tt_025C_1v80.lib``, ``ofdm_ilv_ff_n40C_1v95.lib``
     - ``flow/views.tcl``, one session for each corner
   * - Netlist without supply pins
     - ``ofdm_ilv.v``
     - the final stage of the layout, without taps and fill, copied
   * - Netlist with supply pins
     - ``ofdm_ilv_power.v``
     - ``flow/views.tcl``, every cell kept
   * - Parasitics, one for each corner
     - ``ofdm_ilv_ss_100C_1v60.spef``, ``ofdm_ilv_tt_025C_1v80.spef``, ``ofdm_ilv_ff_n40C_1v95.spef``
     - the final stage of the layout, copied
   * - Constraints, one for each mode
     - ``ofdm_ilv_func.sdc``, ``ofdm_ilv_shift.sdc``
     - ``flow/views.tcl``
   * - Scan chains
     - ``ofdm_ilv_scan.def``
     - ``flow/views.tcl``, traced in the routed block

Each timing model is written in a session that has only its own corner loaded, from the functional constraints without their ``set_driving_cell`` line, so your own driver at each input is not counted twice. The SRAM has a typical view only, so every arc through a macro is an estimate at the slow and fast corners. The parasitics are extracted from the routed block with the kit's rules for each corner. The two constraint files are the committed modes, read on the routed block with its clock trees built and written out flat, so each port budget is given against a register clock pin near the mean clock arrival.

Stepping B's abstract and pins are identical to stepping A's, so the chip can take either stepping without a change of its own layout. Stepping C's abstract is smaller and its pins stand elsewhere on the same edges (section Stepping C).

Placement and pins
------------------

The block is a rectangle of 3262.78 x 2186.88 um around a core of 3222.30 x 2148.80 um, both frozen with the RTL. Its cell input pins are on the west edge, its cell output pins on the east edge, the APB port, ``pclk``, ``preset_n`` and ``irq`` on the north edge, and ``clk``, ``rst_n`` and the scan ports on the south edge. The pins on the north and south edges are on met2, those on the west and east edges on met3. Place the block so that the QAM mapper lies to its west and pilot insertion to its east.

Signals inside the block use met1 to met4, and met5 carries its supply straps. The abstract covers the whole block on every layer up to met5, so the chip routes nothing over it.

Power
-----

The supply pins ``VPWR`` and ``VGND`` are the block's horizontal met5 straps, 1.6 um wide at a pitch of 27.2 um for each net, which run across the whole core. Join them to the chip's grid at both ends of every strap, on the west and east edges. The block's own static drop is computed with that feed and with 6 mW for each SRAM. The chip's grid adds its own drop on top, so the chip's share of the 2.5% budget is what the block's figure in the README leaves.

Clocks and resets
-----------------

``clk`` must be 81.92 MHz with a duty cycle between 40% and 60%, and ``pclk`` 50 MHz. The two are asynchronous. The block's timing models include its clock trees, so the chip balances its own tree to the ``clk`` and ``pclk`` pins only. Each reset is asserted asynchronously and released inside the block. Hold each reset low for at least four cycles of its own clock with the clock running.

Port budgets
------------

The block is timed with its inputs arriving and its outputs required at these delays after the mean clock arrival at its registers, with a sky130_fd_sc_hd__buf_4 driving each input and 20 fF on each output:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - ``in_*``
     - ``clk``
     - 5.5 ns
   * - ``out_*``
     - ``clk``
     - 4.9 ns
   * - ``apb_*``, ``irq``
     - ``pclk``
     - 10 ns
   * - ``scan_in[5:0]``, ``scan_out[5:0]`` (chains 0 to 5)
     - ``clk``
     - 3.0 ns, 10 ns in shift mode
   * - ``scan_in[7:6]``, ``scan_out[7:6]`` (chains 6 and 7)
     - ``pclk``
     - 5.0 ns, 10 ns in shift mode

Telling the steppings apart
---------------------------

Stepping A and stepping B have the same pins, abstract, port budgets and register map. Software sees two differences:

- Bit 3 of ``IRQ_STATUS`` and ``IRQ_MASK`` is ``BUFFER_UNCORRECTABLE`` and its mask in stepping B (*Stepping B*, section Registers). In stepping A the bit is reserved, has no register behind it, and reads 0 whatever is written.
- The write queues of stepping B stop ``in_ready`` and take their banks ahead of reads one entry earlier. In operation this does not show at the ports. Under ``TEST.QUEUE_HOLD`` it lowers the rate slightly, at N = 900 and M = 16 from 932 to 927 cells per 1000 cycles in the reference model.

The block has no identification register, so you tell the steppings apart by the response at 0x040 and by the mask bit:

1. Read 0x040. Stepping F returns ``SHORT_SYMBOLS`` without ``apb_pslverr``, and steppings A to E return 0 with ``apb_pslverr``, since the address is not listed there. If ``apb_pslverr`` is low, the block is stepping F and you can stop here.
2. Read ``IRQ_MASK``.
3. Write it back with bit 3 set.
4. Read ``IRQ_MASK`` again.
5. Write back the value read in step 2.

.. list-table::
   :header-rows: 1

   * - ``apb_pslverr`` in step 1
     - Bit 3 in step 4
     - Stepping
   * - 1
     - 0
     - A
   * - 1
     - 1
     - B, C, D or E
   * - 0
     - not read
     - F

A read of 0x040 changes nothing in any stepping, but your bus must take the error response of steppings A to E as an answer and not as a fault. Do not write 0x040 to probe, because in stepping F a write clears the counter. The other bits of ``IRQ_MASK`` keep their values throughout. ``IRQ_STATUS`` bit 3 cannot serve instead, because it reads 0 in both steppings until a buffer holds an uncorrectable error. While bit 3 of the mask is set in stepping B, a set ``IRQ_STATUS.BUFFER_UNCORRECTABLE`` drives ``irq``. To avoid a spurious interrupt, run the procedure after ``preset_n`` and before cells flow, when the status bit is 0, or with the block's interrupt held off at the interrupt controller. The testbench runs the procedure in its ``apb_reset`` run, once after the resets and once in traffic with interrupts enabled, and expects A from stepping A's RTL and B from stepping B's.

Test
----

In functional mode ``scan_en`` and ``scan_mode`` must be low. In shift mode both are high and both clocks run at 25 MHz. Chains 0 to 5 are clocked by ``clk`` and chains 6 and 7 by ``pclk``. The chain order is in the scan view, ``ofdm_ilv_scan.def``, in the SCANCHAINS form of DEF. Each chain there is traced in the routed block from its ``scan_in`` port, through the buffers and inverter pairs that timing repair put on the scan paths, to its ``scan_out`` port, and lists every flop from scan input to scan output with its ``SCD`` and ``Q`` pins. The view is not written if a chain inverts, ends on another port, or has another length than the stitching gave it. Stepping B's chains are traced against the lengths that stepping A's stitching gave, and its view lists the same flops in the same order.

Stepping C
----------

Stepping C is the block laid out again in a smaller outline, with stepping B's function. Its module, ports, clocks, modes, port budgets, register map, pin edges, pin layers and pin order are those of steppings A and B, so the chip's netlist and constraints take it unchanged. What changes for the chip is the block's size, its pin coordinates and its supply straps.

The block is a rectangle of 2926.52 x 1950.24 um (5,707,416 um2) around a core of 2886.04 x 1912.16 um, against 3262.78 x 2186.88 um for steppings A and B. The margins round the core are the same, 20.24 um at the sides and 19.04 um at the top and bottom.

Pins
~~~~

The tables give the centre of each pin along its edge, read from the PINS section of ``build/ofdm_ilv_c/final.def`` and of stepping A's ``build/ofdm_ilv/final.def``. Stepping B's pins are stepping A's. The pin shapes are those of stepping A, 0.14 x 0.49 um on met2 on the north and south edges and 0.8 x 0.3 um on met3 on the west and east edges. The pitch is the step from one pin to the next. Pins stand on the routing tracks of their layer (0.46 um on met2, 0.68 um on met3), so the step alternates between two values where the spread is not a whole number of tracks, and the table then gives both with their mean, the span from first to last pin over the number of steps.

West edge, at x = 0:

.. list-table::
   :header-rows: 1

   * - Pins
     - Stepping C, y in um
     - Steppings A and B, y in um
   * - ``in_valid``, ``in_sym_start``, ``in_cfg_start``
     - 919.02 to 933.98
     - 1037.34 to 1052.30
   * - ``in_data[0]`` to ``in_data[11]``
     - 941.46 to 1023.74
     - 1059.78 to 1142.06
   * - ``in_ready``
     - 1031.22
     - 1149.54
   * - Pitch
     - 7.48
     - 7.48

East edge, at the die's right edge (x = 2926.52 um in stepping C, 3262.78 um in steppings A and B):

.. list-table::
   :header-rows: 1

   * - Pins
     - Stepping C, y in um
     - Steppings A and B, y in um
   * - ``out_valid``, ``out_sym_end``, ``out_sym_start``
     - 859.18 to 875.50
     - 977.50 to 993.82
   * - ``out_data[0]`` to ``out_data[11]``
     - 884.34 to 974.78
     - 1002.66 to 1093.78
   * - ``out_index[0]`` to ``out_index[12]``
     - 983.62 to 1082.90
     - 1101.94 to 1201.22
   * - ``out_ready``
     - 1091.06
     - 1209.38
   * - Pitch
     - 8.16 or 8.84, mean 8.28
     - 8.16 or 8.84, mean 8.28

North edge, at the die's top edge (y = 1950.24 um in stepping C, 2186.88 um in steppings A and B):

.. list-table::
   :header-rows: 1

   * - Pins
     - Stepping C, x in um
     - Steppings A and B, x in um
   * - ``apb_paddr[0]`` to ``apb_paddr[11]``
     - 784.99 to 859.97
     - 925.75 to 983.71
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``preset_n``
     - 866.87 to 887.57
     - 988.77 to 1004.41
   * - ``pclk``
     - 894.47
     - 1009.93
   * - ``apb_pready``, ``apb_pslverr``, ``irq``
     - 900.91 to 914.71
     - 1014.99 to 1025.57
   * - ``apb_pwdata[0]`` to ``apb_pwdata[31]``
     - 921.61 to 1132.75
     - 1030.63 to 1193.01
   * - ``apb_prdata[0]`` to ``apb_prdata[31]``
     - 1139.65 to 1351.25
     - 1198.53 to 1360.91
   * - Pitch
     - 6.44 or 6.90, mean 6.82
     - 5.06 or 5.52, mean 5.24

South edge, at y = 0:

.. list-table::
   :header-rows: 1

   * - Pins
     - Stepping C, x in um
     - Steppings A and B, x in um
   * - ``scan_in[0]`` to ``scan_in[7]``
     - 910.11 to 1026.49
     - 1048.57 to 1118.49
   * - ``scan_en``, ``rst_n``
     - 1043.05 and 1059.61
     - 1128.15 and 1138.27
   * - ``clk``
     - 1076.63
     - 1148.39
   * - ``scan_mode``
     - 1093.19
     - 1158.51
   * - ``scan_out[0]`` to ``scan_out[7]``
     - 1109.75 to 1226.13
     - 1168.17 to 1238.55
   * - Pitch
     - 16.56 or 17.02, mean 16.63
     - 9.66 or 10.12, mean 10.00

The west and east groups keep their pitch and move down by 118.32 um with the block's mid-height. The north and south groups spread over the scheduler channel, which is wider in stepping C, so their pitch grows.

Power
~~~~~

The supply pins are 70 met5 straps for each net instead of 79, with the same width and pitch, running from x = 20.24 um to 2906.28 um. ``VGND`` straps stand from y = 32.64 um to 1909.44 um and ``VPWR`` straps from 46.24 um to 1923.04 um. Join them at both ends of every strap as for steppings A and B. With that feed and 6 mW for each SRAM the block's own static drop is the one in the README's table of targets, an estimate because the SRAM has a typical view only.

Differences from stepping B
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Stepping B
     - Stepping C
   * - Outline, pins and supply straps
     - stepping A's
     - smaller, as given above
   * - Function and registers
     - stepping A's with changes (a) and (b) made in metal
     - stepping B's, with both changes synthesized as ordinary logic
   * - Telling the steppings apart
     - reads B
     - reads B, because its registers are stepping B's
   * - Spare cells
     - stepping A's, some of them wired for changes (a) and (b)
     - its own 90 clusters and two reserved groups, none of them wired
   * - Scan chains
     - stepping A's flops in stepping A's order
     - eight chains of its own, stitched by location in its own layout
   * - Views
     - ``build/ofdm_ilv_b/views/``
     - ``build/ofdm_ilv_c/views/``, from ``make c-views``

Software cannot tell stepping C from stepping B, and has no need to, since their registers and behaviour are the same. The procedure of section Telling the steppings apart reads B on stepping C.

Stepping C's timing models, parasitics and constraints are written from its own routed block. Its clock trees differ from those of steppings A and B, with their own ``clk`` insertion delays at the slow corner (the README's table of targets), so balance the chip's tree with stepping C's own timing models. A metal-only change of stepping C uses its own spare cells and is a script on its own routed database.

Chains 0 to 5 are again clocked by ``clk`` and chains 6 and 7 by ``pclk``, with 1,063 to 1,065 flops on ``clk`` and 581 or 582 on ``pclk``. The order of the flops differs from that of steppings A and B, so take it from stepping C's scan view, ``build/ofdm_ilv_c/views/ofdm_ilv_scan.def``.

Stepping D
----------

Stepping D is stepping C at the 102.4 MHz speed grade. Its outline, supply straps and pin edges, order and layers are stepping C's. Its module, ports and port budgets are those of steppings A to C and its register map is stepping B's, so the chip's netlist takes it unchanged. What changes for the chip is the clock, the bound on the block's crossings and the views, which are written from stepping D's own routed block.

The block is a rectangle of 2926.52 x 1950.24 um around a core of 2886.04 x 1912.16 um, as in stepping C. Take the pin coordinates from stepping D's own abstract or from the PINS section of ``build/ofdm_ilv_d/final.def``.

Clock and duty cycle
~~~~~~~~~~~~~~~~~~~~

``clk`` must be 102.4 MHz (9.765 ns), the 204.8 MHz sample clock divided by two, with a duty cycle between 45% and 55%. The low phase must therefore last at least 4.394 ns, because the read from each SRAM into its bank's syndrome registers is timed in that phase. ``pclk`` stays at 50 MHz, asynchronous to ``clk``, and scan shift runs both clocks at 25 MHz. The resets keep their minimum length of four cycles of their own clock.

Every crossing between ``clk`` and ``pclk`` and every path from ``rst_n`` and ``preset_n`` is bounded at 8 ns in both modes, under the 9.765 ns period, so no crossing path takes longer than one core cycle. If the chip times the block flat or writes constraints of its own for it, those constraints must keep the 8 ns bound. The 10 ns of steppings A to C would pass a path from ``pclk`` into a ``clk`` synchronizer that is longer than a core cycle.

The port budgets keep their values in ns (section Port budgets). In functional mode the scan pins of the core chains get 2.4 ns, a quarter of the new period, and those of the APB chains 5 ns.

Power
~~~~~

The supply pins are stepping C's 70 met5 straps for each net, at the same positions, so join them at both ends of every strap as for stepping C. The IR drop is judged at 7.5 mW for each SRAM, the specification's 6 mW scaled by the clock. At the workload's activity the standard cells draw 20.24 mW, and the idle states measure 11.0% after reset, 11.0% configured before the first cell, 11.0% after the workload and 12.7% during register traffic against the limit of 15% of that figure (``make d-idle-power`` on the release 1.6 block). The block's own static drop is the one in the README's table of targets, an estimate because the SRAM has a typical view only. The chip's share of the 2.5% budget is what this figure leaves.

Differences from stepping C
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Stepping C
     - Stepping D
   * - ``clk``
     - 81.92 MHz, duty cycle 40% to 60%
     - 102.4 MHz, duty cycle 45% to 55%
   * - Crossing and reset bounds
     - 10 ns
     - 8 ns in both modes, which the chip's constraints of the block must keep
   * - Scan pins of the core chains in functional mode
     - 3.0 ns
     - 2.4 ns
   * - SRAM power for the IR drop
     - 6 mW
     - 7.5 mW
   * - Function, registers and telling the steppings apart
     - stepping B's, reads B
     - the same
   * - Insertion delay of ``clk`` at the slow corner
     - its own, in the README's table of targets
     - its own, in the same table
   * - Spare cells
     - its own clusters and reserved groups
     - its own, placed in its own layout
   * - Scan chains
     - eight chains of its own
     - eight chains of its own, stitched in its own layout
   * - Views
     - ``build/ofdm_ilv_c/views/``, from ``make c-views``
     - ``build/ofdm_ilv_d/views/``, from ``make d-views``

For software nothing differs from stepping C or stepping B. The registers and their behaviour are the same, and the procedure of section Telling the steppings apart reads B.

``make d-views`` writes the same fourteen views as for stepping C, with the timing models, parasitics and constraints taken from stepping D's routed block. Its trees differ from stepping C's, with its own ``clk`` insertion delay at the slow corner (the README's table of targets), so balance the chip's tree with stepping D's own timing models. A metal-only change of stepping D uses its own spare cells and is a script on its own routed database. Chains 0 to 5 are again clocked by ``clk`` and chains 6 and 7 by ``pclk``, but the order of the flops is stepping D's own, so take it from ``build/ofdm_ilv_d/views/ofdm_ilv_scan.def``.

Stepping E
----------

Stepping E is stepping C with lower power at full load. Its module, ports, clocks, modes, constraints, port budgets and register map are stepping C's, and so are its outline and supply straps. Its pins keep stepping C's edges, layers and order. The chip's netlist and constraints therefore take it unchanged, and nothing that you see at its ports differs from stepping C.

Inside, each SRAM is clocked through its own gate, only in the cycles that access it, and a store word waits at its bank between the two cells that share it, so that it is read and written once a symbol instead of twice. Neither change moves a cell, a stall or ``in_ready`` by a cycle. ``make e-lockstep`` runs stepping E's RTL beside stepping C's on all fifteen runs of the design's bench and compares every output port at every edge of ``clk`` and ``pclk``. It compared 405,025 ``clk`` and 247,233 ``pclk`` cycles and found no mismatch.

Clocks, modes and pins
~~~~~~~~~~~~~~~~~~~~~~

``clk`` must be 81.92 MHz with a duty cycle between 40% and 60%, and ``pclk`` 50 MHz, asynchronous to it, as for stepping C. Scan shift runs both clocks at 25 MHz, the crossing and reset bounds are 10 ns, and each reset keeps its minimum length of four cycles of its own clock. The functional and shift constraints are those of steppings A to C.

The block is a rectangle of 2926.52 x 1950.24 um around a core of 2886.04 x 1912.16 um, as in stepping C. Take the pin coordinates from stepping E's own abstract or from the PINS section of ``build/ofdm_ilv_e/final.def``, because its channels are derived from its own netlist.

What software sees
~~~~~~~~~~~~~~~~~~

Nothing differs from stepping C. The registers, counters and interrupts behave as in stepping B, and the procedure of section Telling the steppings apart reads B. A store word's error is counted once, at its first read, as in stepping C. No word is held while a store injection is armed or ``TEST.QUEUE_HOLD`` is set, so an injection inverts the check bits of the same word in the same cycle as in stepping C, and the queue hold gives stepping C's pattern of ``in_ready`` and rate.

Power
~~~~~

The supply pins are stepping C's 70 met5 straps for each net, at the same positions, so join them at both ends of every strap as for stepping C. The IR drop is judged at 6 mW for each SRAM, as for stepping C, and the chip's share of the 2.5% budget is what the block's own drop leaves, as sign-off measures it on stepping E's routed block.

The macro gates make each SRAM draw its clock power only in the cycles that access it, so the SRAMs' share falls with the cell rate. Counted from the RTL on the workload run, the ten SRAMs' clock edges cost 5.24 mW in stepping E against 20.78 mW in stepping C (``make e-sram-accesses``). Stepping E's design power on the workload, measured by sign-off on its routed block, is in the README's table of targets and in runs/stepping_e.rst.

The idle states, measured by ``make e-idle-power`` on the routed block built from commit 4165617 beside stepping C's (``make c-idle-power``) at the typical corner, in mW of cell power:

.. list-table::
   :header-rows: 1

   * - State
     - Stepping C
     - Stepping E
   * - Full load, the idle check's reference
     - 14.298
     - 15.349
   * - After reset
     - 1.785 (12.5%)
     - 1.630 (10.6%)
   * - Configured, before the first cell
     - 1.786 (12.5%)
     - 1.630 (10.6%)
   * - After the workload
     - 1.784 (12.5%)
     - 1.629 (10.6%)
   * - Back-to-back register traffic
     - 2.127 (14.9%)
     - 1.928 (12.6%)

Every state is 0.155 to 0.199 mW under stepping C's, because stepping E's free clock trees are one level of leaf buffers on their taps (runs/idle_leaves.rst). Register traffic costs most in both, since the APB staging unit's clock tree on ``pclk`` runs in every bus access.

Differences from stepping C
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Stepping C
     - Stepping E
   * - Module, ports, pin edges, layers and order, clocks, modes, constraints, port budgets, outline and supply straps
     - as given in section Stepping C
     - the same
   * - Function, registers and telling the steppings apart
     - stepping B's, reads B
     - the same, cycle-exact with stepping C at every port
   * - SRAM clocks
     - each unit's clock, running while the unit has work
     - each SRAM through its own gate, enabled by its select
   * - Store accesses at N = 900, M = 16
     - 843 reads and 843 writes a symbol
     - 423 reads and 423 writes a symbol
   * - Design power on the workload, less 60 mW
     - 35.52 mW
     - at most 21.3 mW, figure in the README
   * - Clock trees and timing models
     - its own
     - its own, written from stepping E's routed block
   * - Spare cells and scan chains
     - its own
     - its own, placed and stitched in its own layout
   * - Views
     - ``build/ofdm_ilv_c/views/``, from ``make c-views``
     - ``build/ofdm_ilv_e/views/``, from ``make e-views``

``make e-views`` writes the same fourteen views as for stepping C, with the timing models, parasitics and constraints taken from stepping E's routed block. Its clock trees differ from stepping C's, because every SRAM clock pin now stands behind a gate of its own, so balance the chip's tree with stepping E's own timing models. Chains 0 to 5 are again clocked by ``clk`` and chains 6 and 7 by ``pclk``, but take the order of the flops from ``build/ofdm_ilv_e/views/ofdm_ilv_scan.def``. A metal-only change of stepping E uses its own spare cells and is a script on its own routed database. Its spare flops on the unit gates take their unit's gated clock through delay cells at their clock pins, which bring them within 0.1 to 0.3 ns of the clock's latest sink, so a flop taken into use by such a change is clocked as the unit's registers are.

Stepping F
----------

Stepping F is stepping E with two read-only counters of framing errors, added by a functional ECO on stepping E's routed block. Its module, ports, clocks, modes, constraints and port budgets are stepping E's. The ECO keeps stepping E's outline, pins, pin order and supply straps, and sign-off holds them to stepping E's routed block, so the chip's netlist, constraints and layout take stepping F in place of stepping E unchanged.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Counts
   * - 0x040
     - ``SHORT_SYMBOLS``
     - input symbols that the block completes with zero labels, because a cell with ``in_sym_start`` came early
   * - 0x044
     - ``DISCARDED_CELLS``
     - cells that the block takes and discards because a symbol was due to start, those before the first symbol after a reset or the first configuration included

Both are read-only, bits 15:0, saturate at 0xFFFF, are cleared by any write and by ``preset_n``, and keep their counts through ``rst_n``. They count every event at the input link's full rate, and a count can be read within 400 ns of the cycle in which the block judges the cell. *Interface of the OFDM interleaver* (section Stepping F) gives the events, the writes that meet a transfer and each reset in full. ``IRQ_STATUS.FRAMING`` and the interrupt behave as in stepping E, so a driver written for stepping E runs unchanged and can read the counters when it finds stepping F.

The procedure of section Telling the steppings apart reads F, because stepping F answers a read of 0x040 without ``apb_pslverr``. Steppings A to E answer it with ``apb_pslverr``.

Differences from stepping E
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Stepping E
     - Stepping F
   * - Module, ports, pin edges, layers, order and places, clocks, modes, constraints, port budgets, outline and supply straps
     - as given in section Stepping E
     - the same
   * - Accesses to 0x040 and 0x044
     - read 0, no effect, ``apb_pslverr``
     - ``SHORT_SYMBOLS`` and ``DISCARDED_CELLS``, no ``apb_pslverr``
   * - Every other port and register
     - stepping B's function
     - the same, cycle for cycle
   * - Telling the steppings apart
     - reads B
     - reads F
   * - Cells and clock trees
     - its own
     - stepping E's, unmoved, with 66 new flops, 8 new clock gates and one new clock buffer as sinks of its trees
   * - Scan chains
     - eight chains of its own
     - stepping E's eight chains, with the new flops stitched into the chains of their own clock

The clock trees and scan chains of stepping F differ from stepping E's by the new sinks and links, so take its timing models, parasitics and scan view from stepping F's own routed block, and balance the chip's tree with its own timing models. The skew and insertion of its routed ``clk`` tree at the slow corner are in the README's table of targets beside stepping E's, and its ``pclk`` tree gives 0.400 ns of skew and 2.696 ns of insertion against stepping E's 0.342 and 2.625 ns. Its idle states draw 0.114 mW (reset, configured, after the workload) to 0.132 mW (register traffic) more than stepping E's at the typical corner, from the new gates' clock pins and the flops that stay clocked (``make f-idle-against-e`` on the layouts built from commit 4165617, runs/idle_leaves.rst). Chains 0 to 5 are clocked by ``clk`` and chains 6 and 7 by ``pclk``, as before. The spare cells are stepping E's, none of them wired, so a later metal-only change of stepping F uses them as a change of stepping E would.
