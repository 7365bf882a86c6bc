Integration notes
=================

The block is delivered as a hard macro, ``ofdm_ilv``, one for each OFDM channel of the chip. This guide tells you how to place it, feed it and time it at the chip level. The behaviour at its ports is given in *Interface of the OFDM interleaver*.

Views
-----

``make views`` writes the hand-off views of stepping A's routed block into ``build/ofdm_ilv/views/``, and
``make eco-views`` writes the same files of stepping B into ``build/ofdm_ilv_b/views/``. ``make signoff`` builds both
sets. Every file has a rule of its own, so a rerun writes only what changed:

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

Stepping B's abstract and pins are identical to stepping A's, so the chip can take either stepping without a change of its own layout.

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
   * - ``scan_in``, ``scan_out``
     - the clock of the chain, 40 ns in shift mode
     - 3.0 ns

Telling the steppings apart
---------------------------

Stepping A and stepping B have the same pins, abstract, port budgets and register map. Software sees two differences:

- Bit 3 of ``IRQ_STATUS`` and ``IRQ_MASK`` is ``BUFFER_UNCORRECTABLE`` and its mask in stepping B (*Stepping B*, section Registers). In stepping A the bit is reserved, has no register behind it, and reads 0 whatever is written.
- The write queues of stepping B stop ``in_ready`` and take their banks ahead of reads one entry earlier. In operation this does not show at the ports. Under ``TEST.QUEUE_HOLD`` it lowers the rate slightly, at N = 900 and M = 16 from 932 to 927 cells per 1000 cycles in the reference model.

The block has no identification register, so you tell the steppings apart by the mask bit:

1. Read ``IRQ_MASK``.
2. Write it back with bit 3 set.
3. Read ``IRQ_MASK`` again.
4. Write back the value read in step 1.

.. list-table::
   :header-rows: 1

   * - Bit 3 in step 3
     - Stepping
   * - 0
     - A
   * - 1
     - B

The other bits of ``IRQ_MASK`` keep their values throughout. ``IRQ_STATUS`` bit 3 cannot serve instead, because it reads 0 in both steppings until a buffer holds an uncorrectable error. While bit 3 of the mask is set in stepping B, a set ``IRQ_STATUS.BUFFER_UNCORRECTABLE`` drives ``irq``. To avoid a spurious interrupt, run the procedure after ``preset_n`` and before cells flow, when the status bit is 0, or with the block's interrupt held off at the interrupt controller. The testbench runs the procedure in its ``apb_reset`` run, once after the resets and once in traffic with interrupts enabled, and expects A from stepping A's RTL and B from stepping B's.

Test
----

In functional mode ``scan_en`` and ``scan_mode`` must be low. In shift mode both are high and both clocks run at 25 MHz. Chains 0 to 5 are clocked by ``clk`` and chains 6 and 7 by ``pclk``. The chain order is in the scan view, ``ofdm_ilv_scan.def``, in the SCANCHAINS form of DEF. Each chain there is traced in the routed block from its ``scan_in`` port, through the buffers and inverter pairs that timing repair put on the scan paths, to its ``scan_out`` port, and lists every flop from scan input to scan output with its ``SCD`` and ``Q`` pins. The view is not written if a chain inverts, ends on another port, or has another length than the stitching gave it. Stepping B's chains are traced against the lengths that stepping A's stitching gave, and its view lists the same flops in the same order.
