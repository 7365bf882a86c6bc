Worst paths by class
====================

The sign-off command's timing check writes the worst slack of every endpoint, with its startpoint, for each mode and
corner. ``make worst-paths`` (``signoff/path_classes.py``) sorts those endpoints into classes and gives the worst
setup or recovery slack at ss_100C_1v60 and the worst hold or removal slack at ff_n40C_1v95 of each class. The table
below is its output on stepping A's whole sign-off in the clean ``make signoff`` of commit 2beed5c. The classes are
taken in this order, so an endpoint counts in the first that fits:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
   * - reset
     - recovery and removal checks, and paths from ``rst_n`` or ``preset_n``
   * - scan
     - scan data pins, ``scan_in`` and ``scan_out``
   * - half-cycle SRAM read
     - paths from an SRAM's read data, launched on the falling edge of ``clk``
   * - into an SRAM
     - an SRAM's address, data, mask and select pins
   * - port
     - the other ports
   * - crossing bound
     - registers of one clock read by registers of the other, under the 10 ns bound of the constraints
   * - clock gate enable
     - the enable pins of the clock gates
   * - register to register
     - every other endpoint

Paths counts the endpoints of each class. In shift mode both clocks run at 40 ns, so only the hold side and the
fixed bounds (crossings and resets) still bind there.

.. list-table::
   :header-rows: 1

   * - Mode
     - Class
     - Check
     - Corner
     - Slack, ns
     - Endpoint
     - Startpoint
     - Paths
   * - func
     - half-cycle SRAM read
     - setup
     - ss_100C_1v60
     - 0.700
     - ``u_time_interleaver.u_bank_4.read_parity$_DFF_P_/D``
     - ``u_time_interleaver.u_bank_4.u_sram.u_macro/dout0[7]``
     - 270
   * - func
     - into an SRAM
     - setup
     - ss_100C_1v60
     - 1.715
     - ``u_time_interleaver.u_bank_7.u_sram.u_macro/din0[28]``
     - ``u_time_interleaver.u_delay_address.cell_address[2]$_DFF_P_/Q``
     - 410
   * - func
     - port
     - setup
     - ss_100C_1v60
     - 2.094
     - ``u_input_stage.in_ready$_DFF_PP0_/D``
     - ``in_valid``
     - 1287
   * - func
     - crossing bound
     - setup
     - ss_100C_1v60
     - 5.095
     - ``u_config_apply.pilot_index[4]$_DFF_PP0_/D``
     - ``u_config_regs.pilot_entry[14].index[4]$_DFF_PP0_/Q``
     - 122
   * - func
     - scan
     - output setup
     - ss_100C_1v60
     - 4.244
     - ``scan_out[5]``
     - ``u_config_apply.rd_run_first[386]$_DFF_PP0_/Q``
     - 7565
   * - func
     - reset
     - recovery
     - ss_100C_1v60
     - 5.167
     - ``u_config_apply.pending_entry[10].first_index[0]$_DFF_PP0_/RESET_B``
     - ``u_reset_sync_core.held_n$_DFF_PN0_/Q``
     - 4899
   * - func
     - clock gate enable
     - setup
     - ss_100C_1v60
     - 1.618
     - ``u_time_interleaver.u_write_scheduler.g_queue[7].g_slot[3].u_gate_word.u_cell/GATE``
     - ``u_time_interleaver.u_delay_address.cell_address[3]$_DFF_P_/Q``
     - 197
   * - func
     - register to register
     - setup
     - ss_100C_1v60
     - 1.318
     - ``u_config_apply.cell_count[12]$_DFFE_PP0P_/D``
     - ``u_config_apply.element_last[1]$_DFFE_PP0P_/Q``
     - 6209
   * - func
     - half-cycle SRAM read
     - hold
     - ff_n40C_1v95
     - 7.662
     - ``u_time_interleaver.u_bank_5.read_word[2]$_DFF_P_/D``
     - ``u_time_interleaver.u_bank_5.u_sram.u_macro/dout0[2]``
     - 240
   * - func
     - into an SRAM
     - hold
     - ff_n40C_1v95
     - 0.241
     - ``u_time_interleaver.u_bank_1.u_sram.u_macro/addr0[4]``
     - ``u_time_interleaver.u_write_scheduler.g_queue[1].g_slot[0].slot_address[4]$_DFF_P_/Q``
     - 410
   * - func
     - port
     - hold
     - ff_n40C_1v95
     - 0.054
     - ``u_config_regs.band[12].last_index[11]$_DFF_PP0_/D``
     - ``apb_pwdata[27]``
     - 1148
   * - func
     - scan
     - hold
     - ff_n40C_1v95
     - 0.080
     - ``u_config_regs.band[18].last_index[10]$_DFF_PP0_/SCD``
     - ``spare_x1260_y2059_flop_0/Q``
     - 7565
   * - func
     - reset
     - removal
     - ff_n40C_1v95
     - 0.332
     - ``u_config_regs.pilot_entry[4].index[6]$_DFF_PP0_/RESET_B``
     - ``u_reset_sync_apb.held_n$_DFF_PN0_/Q``
     - 4893
   * - func
     - clock gate enable
     - hold
     - ff_n40C_1v95
     - 0.460
     - ``u_freq_interleaver.u_word_gate.u_cell/GATE``
     - ``u_freq_interleaver.stage_1_valid$_DFF_PP0_/Q``
     - 206
   * - func
     - register to register
     - hold
     - ff_n40C_1v95
     - 0.106
     - ``u_time_interleaver.u_delay_address.cell_data[0]$_DFF_P_/D``
     - ``u_input_stage.ti_in_data[0]$_DFF_PP0_/Q``
     - 6369
   * - shift
     - half-cycle SRAM read
     - setup
     - ss_100C_1v60
     - 15.817
     - ``u_time_interleaver.u_bank_4.read_parity$_DFF_P_/D``
     - ``u_time_interleaver.u_bank_4.u_sram.u_macro/dout0[7]``
     - 270
   * - shift
     - into an SRAM
     - setup
     - ss_100C_1v60
     - 29.508
     - ``u_time_interleaver.u_bank_7.u_sram.u_macro/din0[28]``
     - ``u_time_interleaver.u_delay_address.cell_address[2]$_DFF_P_/Q``
     - 410
   * - shift
     - port
     - setup
     - ss_100C_1v60
     - 23.791
     - ``u_config_regs.apb_prdata[2]$_DFFE_PP0P_/D``
     - ``apb_paddr[3]``
     - 1287
   * - shift
     - crossing bound
     - setup
     - ss_100C_1v60
     - 5.095
     - ``u_config_apply.pilot_index[4]$_DFF_PP0_/D``
     - ``u_config_regs.pilot_entry[14].index[4]$_DFF_PP0_/Q``
     - 122
   * - shift
     - scan
     - output setup
     - ss_100C_1v60
     - 25.037
     - ``scan_out[5]``
     - ``u_config_apply.rd_run_first[386]$_DFF_PP0_/Q``
     - 7565
   * - shift
     - reset
     - recovery
     - ss_100C_1v60
     - 3.229
     - ``u_config_apply.rd_run_first[175]$_DFF_PP0_/RESET_B``
     - ``rst_n``
     - 4899
   * - shift
     - clock gate enable
     - setup
     - ss_100C_1v60
     - 29.411
     - ``u_time_interleaver.u_write_scheduler.g_queue[7].g_slot[3].u_gate_word.u_cell/GATE``
     - ``u_time_interleaver.u_delay_address.cell_address[3]$_DFF_P_/Q``
     - 197
   * - shift
     - register to register
     - setup
     - ss_100C_1v60
     - 29.111
     - ``u_config_apply.cell_count[12]$_DFFE_PP0P_/D``
     - ``u_config_apply.element_last[1]$_DFFE_PP0P_/Q``
     - 5945
   * - shift
     - half-cycle SRAM read
     - hold
     - ff_n40C_1v95
     - 20.338
     - ``u_time_interleaver.u_bank_5.read_word[2]$_DFF_P_/D``
     - ``u_time_interleaver.u_bank_5.u_sram.u_macro/dout0[2]``
     - 240
   * - shift
     - into an SRAM
     - hold
     - ff_n40C_1v95
     - 0.241
     - ``u_time_interleaver.u_bank_1.u_sram.u_macro/addr0[4]``
     - ``u_time_interleaver.u_write_scheduler.g_queue[1].g_slot[0].slot_address[4]$_DFF_P_/Q``
     - 410
   * - shift
     - port
     - hold
     - ff_n40C_1v95
     - 0.054
     - ``u_config_regs.band[12].last_index[11]$_DFF_PP0_/D``
     - ``apb_pwdata[27]``
     - 1148
   * - shift
     - scan
     - hold
     - ff_n40C_1v95
     - 0.080
     - ``u_config_regs.band[18].last_index[10]$_DFF_PP0_/SCD``
     - ``spare_x1260_y2059_flop_0/Q``
     - 7565
   * - shift
     - clock gate enable
     - hold
     - ff_n40C_1v95
     - 0.460
     - ``u_freq_interleaver.u_word_gate.u_cell/GATE``
     - ``u_freq_interleaver.stage_1_valid$_DFF_PP0_/Q``
     - 206
   * - shift
     - register to register
     - hold
     - ff_n40C_1v95
     - 0.106
     - ``u_time_interleaver.u_delay_address.cell_data[0]$_DFF_P_/D``
     - ``u_input_stage.ti_in_data[0]$_DFF_PP0_/Q``
     - 6105

What limits each class
----------------------

The lines below come from the sign-off command's own path reports (``setup.rpt`` and ``hold.rpt`` of each mode and
corner), which give the five worst paths of each path group, and, for the worst port and register paths, from a
report of the same routed block with the sign-off parasitics of ss_100C_1v60 in the flow's own timer. Its slack
agreed with sign-off's within 1 ps on both.

.. list-table::
   :header-rows: 1

   * - Class
     - Worst, ns
     - What limits it
     - To gain 0.5 ns
   * - half-cycle SRAM read, setup
     - 0.700
     - The bank is clocked on the falling edge, so the read has the low phase of 4.883 ns (the 40% duty cycle that
       the interface allows). The SRAM's clock pin arrives 0.19 ns after the capture register's, its clock to
       output is 0.44 ns, and the syndrome's parity tree is six levels of ``xor2_1`` (2.87 ns with one buffer),
       ahead of 0.47 ns of setup and 0.37 ns of uncertainty.
     - Hang the ten SRAM clock pins 0.5 ns earlier on the tree than the registers' leaves. The SRAM inputs'
       worst setup (1.715 ns) pays for it and their hold (0.241 ns) gains. Sizing the parity tree up, or a three-input
       XOR for each pair of levels, gives about 0.3 ns more. Moving the parity into the next stage would add a cycle
       of read latency, which the scheduler's pipeline does not allow without a change of its bypasses.
   * - port, setup
     - 2.094
     - ``in_valid`` arrives 5.5 ns after the mean ``clk`` arrival and passes the input buffer, the queue occupancy
       count (one full adder, 1.04 ns) and an ``a211oi`` to ``in_ready``'s register.
     - Register ``in_valid`` before the count, since the ready it feeds is already a register, or take the count
       from the registered occupancy only. Either moves the full adder off the port path.
   * - register to register, setup
     - 1.318
     - ``cell_count`` in configuration apply is a 13-bit ripple of ``fa_2`` cells, about 0.8 ns a bit, in one cycle.
     - Split the count into two registered halves with a carry register, or let synthesis map it with a faster
       adder.
   * - clock gate enable, setup
     - 1.618
     - The write scheduler's decision on the incoming cell. Its cell address is compared with the queued slots'
       addresses, and the result chooses the slot that takes the write and opens that slot's clock gate, about 25
       levels of logic from the address register (8.8 ns) ahead of the gate's 0.42 ns setup.
     - Start the compare a stage earlier from the address stage's own register, which changes the scheduler's
       pipeline and is for a new review of the plan. Sizing alone gives little, since repair has already sized
       most of the cone to ``_4`` and ``_8`` cells.
   * - into an SRAM, setup
     - 1.715
     - The same decision cone, which also selects the word that is written to the bank's data pins.
     - The earlier compare above. An earlier SRAM clock, as proposed for the read, costs this class the same
       0.5 ns.
   * - crossing bound
     - 5.095
     - A ``pclk`` table entry read by configuration apply through a 32-entry mux (``a22o``, ``a221oi``, ``nand3``,
       and an ``or4_1`` of 1.39 ns), against the 10 ns bound.
     - Size the ``or4_1`` up, which alone gives about 0.8 ns.
   * - reset, recovery
     - 5.167 (func), 3.229 (shift)
     - The core reset synchronizer's output drives 4,899 reset pins through a buffer tree. In shift mode the reset
       bypass takes ``rst_n`` straight from the port under the 10 ns bound, through the same tree.
     - Build the reset tree with the clock tree's tools (balanced, larger buffers), or synchronize the reset of each
       unit separately.
   * - port, hold
     - 0.054
     - ``apb_pwdata`` reaches an APB register through its input buffer alone (0.13 ns), timed from a ``pclk`` pin
       near the mean arrival that sits 0.10 ns ahead of this register's clock. The flow's hold repair met it
       with its margin and no more.
     - Raise the hold margin of the flow's repair, which adds delay cells on the APB inputs, or put one delay cell
       behind each APB data input buffer.
   * - scan, hold
     - 0.080
     - Neighbouring flops on a chain, with a spare flop's output straight into the next scan data pin.
     - The same hold margin, on the scan paths that the flow repairs with the scan controls free.
   * - register to register, hold
     - 0.106
     - The input stage's data register into the time interleaver's cell register, where the capture clock is the
       deeper of two gated trees.
     - Raise the repair's hold margin, or balance the two trees closer.
   * - into an SRAM, hold
     - 0.241
     - A queue slot's address register into the SRAM's address pin.
     - An earlier SRAM clock gains it. The hold margin of repair also would.
   * - reset, removal
     - 0.332
     - The APB reset synchronizer's output to the APB registers' reset pins.
     - Not needed.

Every figure through an SRAM pin rests on the SRAM's typical-only timing view, derated for the slow and fast
corners, so it is an estimate.

Stepping C
----------

The table below is ``make c-worst-paths`` on stepping C's whole sign-off with ``--record`` (commit aeb42f1), with the
same classes. It is equal, line for line, to the table of the first whole sign-off of that layout.

.. list-table::
   :header-rows: 1

   * - Mode
     - Class
     - Check
     - Corner
     - Slack, ns
     - Endpoint
     - Startpoint
     - Paths
   * - func
     - half-cycle SRAM read
     - setup
     - ss_100C_1v60
     - 1.204
     - ``u_time_interleaver.u_bank_1.read_parity$_DFF_P_/D``
     - ``u_time_interleaver.u_bank_1.u_sram.u_macro/dout0[9]``
     - 270
   * - func
     - into an SRAM
     - setup
     - ss_100C_1v60
     - 2.494
     - ``u_time_interleaver.u_bank_4.u_sram.u_macro/din0[25]``
     - ``u_time_interleaver.u_delay_address.cell_address[3]$_DFF_P_/Q``
     - 410
   * - func
     - port
     - setup
     - ss_100C_1v60
     - 2.469
     - ``u_config_regs.apb_prdata[9]$_DFFE_PP0P_/D``
     - ``apb_paddr[4]``
     - 1289
   * - func
     - crossing bound
     - setup
     - ss_100C_1v60
     - 5.203
     - ``u_config_apply.pilot_index[12]$_DFF_PP0_/D``
     - ``u_config_regs.pilot_entry[14].index[12]$_DFF_PP0_/Q``
     - 122
   * - func
     - scan
     - output setup
     - ss_100C_1v60
     - 5.195
     - ``scan_out[0]``
     - ``u_config_apply.pilot_fetch[4]$_DFFE_PP0P_/Q``
     - 7556
   * - func
     - reset
     - recovery
     - ss_100C_1v60
     - 5.210
     - ``u_config_apply.pending_entry[18].first_index[1]$_DFF_PP0_/RESET_B``
     - ``u_reset_sync_core.held_n$_DFF_PN0_/Q``
     - 4890
   * - func
     - clock gate enable
     - setup
     - ss_100C_1v60
     - 2.038
     - ``u_time_interleaver.u_write_scheduler.g_queue[6].g_slot[0].u_gate_word.u_cell/GATE``
     - ``u_time_interleaver.u_delay_address.cell_address[7]$_DFF_P_/Q``
     - 197
   * - func
     - register to register
     - setup
     - ss_100C_1v60
     - 1.408
     - ``u_config_apply.cell_count[13]$_DFFE_PP0P_/D``
     - ``u_config_apply.element_last[1]$_DFFE_PP0P_/Q``
     - 6209
   * - func
     - half-cycle SRAM read
     - hold
     - ff_n40C_1v95
     - 7.500
     - ``u_time_interleaver.u_bank_2.read_word[1]$_DFF_P_/D``
     - ``u_time_interleaver.u_bank_2.u_sram.u_macro/dout0[1]``
     - 240
   * - func
     - into an SRAM
     - hold
     - ff_n40C_1v95
     - 0.264
     - ``u_time_interleaver.u_bank_6.u_sram.u_macro/din0[0]``
     - ``u_time_interleaver.u_write_scheduler.g_queue[6].g_slot[0].slot_word[0]$_DFF_P_/Q``
     - 410
   * - func
     - port
     - hold
     - ff_n40C_1v95
     - 0.054
     - ``u_config_regs.band[11].last_index[2]$_DFF_PP0_/D``
     - ``apb_pwdata[18]``
     - 1170
   * - func
     - scan
     - hold
     - ff_n40C_1v95
     - 0.094
     - ``u_output_stage.credits_used[1]$_DFF_PP0_/SCD``
     - ``u_freq_interleaver.row[3]$_DFF_PP0_/Q``
     - 7556
   * - func
     - reset
     - removal
     - ff_n40C_1v95
     - 0.294
     - ``u_config_apply.rd_run_first[571]$_DFF_PP0_/RESET_B``
     - ``u_reset_sync_core.held_n$_DFF_PN0_/Q``
     - 4884
   * - func
     - clock gate enable
     - hold
     - ff_n40C_1v95
     - 0.416
     - ``u_time_interleaver.u_bank_3.u_gate_word.u_cell/GATE``
     - ``u_time_interleaver.u_bank_3.read_pending$_DFF_PP0_/Q``
     - 204
   * - func
     - register to register
     - hold
     - ff_n40C_1v95
     - 0.063
     - ``u_config_apply.rd_run_first[3]$_DFF_PP0_/D``
     - ``u_config_apply.pending_entry[0].first_index[3]$_DFF_PP0_/Q``
     - 6351
   * - shift
     - half-cycle SRAM read
     - setup
     - ss_100C_1v60
     - 16.321
     - ``u_time_interleaver.u_bank_1.read_parity$_DFF_P_/D``
     - ``u_time_interleaver.u_bank_1.u_sram.u_macro/dout0[9]``
     - 270
   * - shift
     - into an SRAM
     - setup
     - ss_100C_1v60
     - 30.287
     - ``u_time_interleaver.u_bank_4.u_sram.u_macro/din0[25]``
     - ``u_time_interleaver.u_delay_address.cell_address[3]$_DFF_P_/Q``
     - 410
   * - shift
     - port
     - setup
     - ss_100C_1v60
     - 22.469
     - ``u_config_regs.apb_prdata[9]$_DFFE_PP0P_/D``
     - ``apb_paddr[4]``
     - 1289
   * - shift
     - crossing bound
     - setup
     - ss_100C_1v60
     - 5.203
     - ``u_config_apply.pilot_index[12]$_DFF_PP0_/D``
     - ``u_config_regs.pilot_entry[14].index[12]$_DFF_PP0_/Q``
     - 122
   * - shift
     - scan
     - output setup
     - ss_100C_1v60
     - 25.645
     - ``scan_out[6]``
     - ``u_config_regs.apb_pready$_DFF_PP0_/Q``
     - 7556
   * - shift
     - reset
     - recovery
     - ss_100C_1v60
     - 3.385
     - ``spare_x0572_y0486_flop_0/RESET_B``
     - ``rst_n``
     - 4890
   * - shift
     - clock gate enable
     - setup
     - ss_100C_1v60
     - 29.831
     - ``u_time_interleaver.u_write_scheduler.g_queue[6].g_slot[0].u_gate_word.u_cell/GATE``
     - ``u_time_interleaver.u_delay_address.cell_address[7]$_DFF_P_/Q``
     - 197
   * - shift
     - register to register
     - setup
     - ss_100C_1v60
     - 29.201
     - ``u_config_apply.cell_count[13]$_DFFE_PP0P_/D``
     - ``u_config_apply.element_last[1]$_DFFE_PP0P_/Q``
     - 5945
   * - shift
     - half-cycle SRAM read
     - hold
     - ff_n40C_1v95
     - 20.176
     - ``u_time_interleaver.u_bank_2.read_word[1]$_DFF_P_/D``
     - ``u_time_interleaver.u_bank_2.u_sram.u_macro/dout0[1]``
     - 240
   * - shift
     - into an SRAM
     - hold
     - ff_n40C_1v95
     - 0.264
     - ``u_time_interleaver.u_bank_6.u_sram.u_macro/din0[0]``
     - ``u_time_interleaver.u_write_scheduler.g_queue[6].g_slot[0].slot_word[0]$_DFF_P_/Q``
     - 410
   * - shift
     - port
     - hold
     - ff_n40C_1v95
     - 0.054
     - ``u_config_regs.band[11].last_index[2]$_DFF_PP0_/D``
     - ``apb_pwdata[18]``
     - 1170
   * - shift
     - scan
     - hold
     - ff_n40C_1v95
     - 0.094
     - ``u_output_stage.credits_used[1]$_DFF_PP0_/SCD``
     - ``u_freq_interleaver.row[3]$_DFF_PP0_/Q``
     - 7556
   * - shift
     - clock gate enable
     - hold
     - ff_n40C_1v95
     - 0.416
     - ``u_time_interleaver.u_bank_3.u_gate_word.u_cell/GATE``
     - ``u_time_interleaver.u_bank_3.read_pending$_DFF_PP0_/Q``
     - 204
   * - shift
     - register to register
     - hold
     - ff_n40C_1v95
     - 0.063
     - ``u_config_apply.rd_run_first[3]$_DFF_PP0_/D``
     - ``u_config_apply.pending_entry[0].first_index[3]$_DFF_PP0_/Q``
     - 6087

The half-cycle SRAM read is still the worst setup class, at +1.204 ns against +0.700 ns in release 1.0. In its worst
path (bank 1 to ``read_parity``) the macro's clock pin sees the falling edge 2.805 ns after the source and the
register the rising edge 2.677 ns after it, and the read data takes 0.440 ns out of the macro and 2.418 ns through a
buffer and six XOR stages of the syndrome. Those cells stand in the bank's pin channel along its data edge
(runs/stepping_c.rst), so the narrower pin channel of the compact outline did not lengthen the path. Register to
register follows at +1.408 ns and the clock gate enables at +2.038 ns. At the fast corner the port hold of
``apb_pwdata`` into the band registers (+0.054 ns) and the register hold of ``u_config_apply`` (+0.063 ns) are the
closest, both a few picoseconds over the 0.05 ns margin that the flow's hold repair keeps, as in release 1.0.

Stepping D
----------

The table below is ``make d-worst-paths`` on stepping D's whole sign-off with ``--record`` (commit 67c2b7a), with
the same classes, at the 9.765 ns period with the low phase at 45%.

.. list-table::
   :header-rows: 1

   * - Mode
     - Class
     - Check
     - Corner
     - Slack, ns
     - Endpoint
     - Startpoint
     - Paths
   * - func
     - half-cycle SRAM read
     - setup
     - ss_100C_1v60
     - 0.661
     - ``u_time_interleaver.u_bank_6.read_parity$_DFF_P_/D``
     - ``u_time_interleaver.u_bank_6.u_sram.u_macro/dout0[8]``
     - 270
   * - func
     - into an SRAM
     - setup
     - ss_100C_1v60
     - 0.720
     - ``u_time_interleaver.u_bank_5.u_sram.u_macro/din0[27]``
     - ``u_time_interleaver.u_write_scheduler.occupancy[7][4]$_DFF_PP0_/Q``
     - 410
   * - func
     - port
     - setup
     - ss_100C_1v60
     - 0.627
     - ``u_output_stage.g_entry[2].u_gate.u_cell/GATE``
     - ``out_ready``
     - 1289
   * - func
     - crossing bound
     - setup
     - ss_100C_1v60
     - 2.998
     - ``u_config_apply.pilot_index[3]$_DFF_PP0_/D``
     - ``u_config_regs.pilot_entry[14].index[3]$_DFF_PP0_/Q``
     - 122
   * - func
     - scan
     - output setup
     - ss_100C_1v60
     - 3.458
     - ``scan_out[0]``
     - ``u_config_apply.pilot_fetch[3]$_DFFE_PP0P_/Q``
     - 7557
   * - func
     - reset
     - recovery
     - ss_100C_1v60
     - 3.253
     - ``spare_x0572_y0486_flop_0/RESET_B``
     - ``u_reset_sync_core.held_n$_DFF_PN0_/Q``
     - 4891
   * - func
     - clock gate enable
     - setup
     - ss_100C_1v60
     - 1.098
     - ``u_time_interleaver.u_write_scheduler.g_queue[7].g_slot[2].u_gate_word.u_cell/GATE``
     - ``u_time_interleaver.u_delay_address.cell_address[5]$_DFF_P_/Q``
     - 197
   * - func
     - register to register
     - setup
     - ss_100C_1v60
     - 0.658
     - ``u_time_interleaver.u_write_scheduler.g_queue[2].g_slot[3].slot_word[28]$_DFF_P_/D``
     - ``u_time_interleaver.u_delay_address.cell_address[1]$_DFF_P_/Q``
     - 6209
   * - func
     - half-cycle SRAM read
     - hold
     - ff_n40C_1v95
     - 5.672
     - ``u_time_interleaver.u_bank_6.read_word[1]$_DFF_P_/D``
     - ``u_time_interleaver.u_bank_6.u_sram.u_macro/dout0[1]``
     - 240
   * - func
     - into an SRAM
     - hold
     - ff_n40C_1v95
     - 0.282
     - ``u_freq_interleaver.u_buffer_1.u_macro/din0[7]``
     - ``u_freq_interleaver.pair_data[7]$_DFF_P_/Q``
     - 410
   * - func
     - port
     - hold
     - ff_n40C_1v95
     - 0.068
     - ``u_config_regs.band[14].last_index[10]$_DFF_PP0_/D``
     - ``apb_pwdata[26]``
     - 1156
   * - func
     - scan
     - hold
     - ff_n40C_1v95
     - 0.074
     - ``u_output_stage.entry_2[16]$_DFF_P_/SCD``
     - ``u_output_stage.out_index[9]$_DFF_PP0_/Q``
     - 7557
   * - func
     - reset
     - removal
     - ff_n40C_1v95
     - 0.189
     - ``u_config_regs.pilot_entry[21].index[10]$_DFF_PP0_/RESET_B``
     - ``u_reset_sync_apb.held_n$_DFF_PN0_/Q``
     - 4885
   * - func
     - clock gate enable
     - hold
     - ff_n40C_1v95
     - 0.435
     - ``u_time_interleaver.u_bank_2.u_gate_word.u_cell/GATE``
     - ``u_time_interleaver.u_bank_2.read_pending$_DFF_PP0_/Q``
     - 203
   * - func
     - register to register
     - hold
     - ff_n40C_1v95
     - 0.064
     - ``u_config_apply.rd_run_first[170]$_DFF_PP0_/D``
     - ``u_config_apply.pending_entry[13].first_index[1]$_DFF_PP0_/Q``
     - 6366
   * - shift
     - half-cycle SRAM read
     - setup
     - ss_100C_1v60
     - 16.267
     - ``u_time_interleaver.u_bank_6.read_parity$_DFF_P_/D``
     - ``u_time_interleaver.u_bank_6.u_sram.u_macro/dout0[8]``
     - 270
   * - shift
     - into an SRAM
     - setup
     - ss_100C_1v60
     - 30.955
     - ``u_time_interleaver.u_bank_5.u_sram.u_macro/din0[27]``
     - ``u_time_interleaver.u_write_scheduler.occupancy[7][4]$_DFF_PP0_/Q``
     - 410
   * - shift
     - port
     - setup
     - ss_100C_1v60
     - 23.318
     - ``u_config_regs.apb_prdata[8]$_DFFE_PP0P_/D``
     - ``apb_paddr[4]``
     - 1289
   * - shift
     - crossing bound
     - setup
     - ss_100C_1v60
     - 2.998
     - ``u_config_apply.pilot_index[3]$_DFF_PP0_/D``
     - ``u_config_regs.pilot_entry[14].index[3]$_DFF_PP0_/Q``
     - 122
   * - shift
     - scan
     - output setup
     - ss_100C_1v60
     - 26.093
     - ``scan_out[0]``
     - ``u_config_apply.pilot_fetch[3]$_DFFE_PP0P_/Q``
     - 7557
   * - shift
     - reset
     - recovery
     - ss_100C_1v60
     - 1.873
     - ``spare_x0572_y0486_flop_0/RESET_B``
     - ``rst_n``
     - 4891
   * - shift
     - clock gate enable
     - setup
     - ss_100C_1v60
     - 31.333
     - ``u_time_interleaver.u_write_scheduler.g_queue[7].g_slot[2].u_gate_word.u_cell/GATE``
     - ``u_time_interleaver.u_delay_address.cell_address[5]$_DFF_P_/Q``
     - 197
   * - shift
     - register to register
     - setup
     - ss_100C_1v60
     - 30.893
     - ``u_time_interleaver.u_write_scheduler.g_queue[2].g_slot[3].slot_word[28]$_DFF_P_/D``
     - ``u_time_interleaver.u_delay_address.cell_address[1]$_DFF_P_/Q``
     - 5945
   * - shift
     - half-cycle SRAM read
     - hold
     - ff_n40C_1v95
     - 20.301
     - ``u_time_interleaver.u_bank_6.read_word[1]$_DFF_P_/D``
     - ``u_time_interleaver.u_bank_6.u_sram.u_macro/dout0[1]``
     - 240
   * - shift
     - into an SRAM
     - hold
     - ff_n40C_1v95
     - 0.282
     - ``u_freq_interleaver.u_buffer_1.u_macro/din0[7]``
     - ``u_freq_interleaver.pair_data[7]$_DFF_P_/Q``
     - 410
   * - shift
     - port
     - hold
     - ff_n40C_1v95
     - 0.068
     - ``u_config_regs.band[14].last_index[10]$_DFF_PP0_/D``
     - ``apb_pwdata[26]``
     - 1156
   * - shift
     - scan
     - hold
     - ff_n40C_1v95
     - 0.074
     - ``u_output_stage.entry_2[16]$_DFF_P_/SCD``
     - ``u_output_stage.out_index[9]$_DFF_PP0_/Q``
     - 7557
   * - shift
     - clock gate enable
     - hold
     - ff_n40C_1v95
     - 0.435
     - ``u_time_interleaver.u_bank_2.u_gate_word.u_cell/GATE``
     - ``u_time_interleaver.u_bank_2.read_pending$_DFF_PP0_/Q``
     - 203
   * - shift
     - register to register
     - hold
     - ff_n40C_1v95
     - 0.064
     - ``u_config_apply.rd_run_first[170]$_DFF_PP0_/D``
     - ``u_config_apply.pending_entry[13].first_index[1]$_DFF_PP0_/Q``
     - 6102

Beside stepping C's release figures, the worst slack of each class in functional mode (ns):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at ss, C
     - Setup at ss, D
     - Hold at ff, C
     - Hold at ff, D
   * - half-cycle SRAM read
     - 1.204
     - 0.661
     - 7.500
     - 5.672
   * - into an SRAM
     - 2.494
     - 0.720
     - 0.264
     - 0.282
   * - port
     - 2.469
     - 0.627
     - 0.054
     - 0.068
   * - crossing bound
     - 5.203
     - 2.998
     - not checked
     - not checked
   * - reset (recovery, removal)
     - 5.210
     - 3.253
     - 0.294
     - 0.189
   * - clock gate enable
     - 2.038
     - 1.098
     - 0.416
     - 0.435
   * - register to register
     - 1.408
     - 0.658
     - 0.063
     - 0.064
   * - scan
     - none
     - none
     - 0.094
     - 0.074

Every full-cycle class lost between 0.75 and 1.85 ns against stepping C, close to the 2.44 ns that the shorter
period takes, because the netlist built for 9.765 ns is faster. The half-cycle read lost 0.54 ns, where the shorter
low phase takes 0.49 ns. The crossing bound lost 2.2 ns, the 2 ns by which its bound fell to 8 ns. Port setup is now
the worst class: ``out_ready``, which arrives 4.9 ns after the clock, reaches the gates of the output stage's
entries with 0.627 ns to spare. The write queues' merge, from ``cell_address`` through the slot compare and the
SECDED encode into the queue words, follows at +0.658 ns. At the fast corner the register hold of ``u_config_apply``
(+0.064 ns) and the port hold of ``apb_pwdata`` (+0.068 ns) are the closest, as in stepping C.

Stepping E
----------

The table below is ``make e-worst-paths`` on stepping E's whole sign-off with ``--record`` on the layout of commit
15fd92c, with the same classes, at stepping C's 12.207 ns period. runs/stepping_e.rst, section Final layout and
sign-off, sets its functional rows beside stepping C's.

.. list-table::
   :header-rows: 1

   * - Mode
     - Class
     - Check
     - Corner
     - Slack, ns
     - Endpoint
     - Startpoint
     - Paths
   * - func
     - half-cycle SRAM read
     - setup
     - ss_100C_1v60
     - 1.057
     - ``u_time_interleaver.u_bank_2.read_parity$_DFF_P_/D``
     - ``u_time_interleaver.u_bank_2.u_sram.u_macro/dout0[3]``
     - 270
   * - func
     - into an SRAM
     - setup
     - ss_100C_1v60
     - 1.742
     - ``u_time_interleaver.u_bank_6.u_sram.u_macro/din0[29]``
     - ``u_time_interleaver.u_delay_address.cell_address[0]$_DFF_P_/Q``
     - 410
   * - func
     - port
     - setup
     - ss_100C_1v60
     - 2.231
     - ``u_input_stage.in_ready$_DFF_PP0_/D``
     - ``in_valid``
     - 1289
   * - func
     - crossing bound
     - setup
     - ss_100C_1v60
     - 4.954
     - ``u_config_apply.pilot_index[2]$_DFF_PP0_/D``
     - ``u_config_regs.pilot_entry[15].index[2]$_DFF_PP0_/Q``
     - 122
   * - func
     - scan
     - output setup
     - ss_100C_1v60
     - 5.318
     - ``scan_out[0]``
     - ``u_config_apply.pilot_fetch[1]$_DFFE_PP0P_/Q``
     - 8166
   * - func
     - reset
     - recovery
     - ss_100C_1v60
     - 4.672
     - ``u_time_interleaver.u_write_scheduler.occupancy[7][1]$_DFF_PP0_/RESET_B``
     - ``u_reset_sync_core.held_n$_DFF_PN0_/Q``
     - 4917
   * - func
     - clock gate enable
     - setup
     - ss_100C_1v60
     - 1.635
     - ``u_time_interleaver.u_write_scheduler.g_queue[7].g_slot[2].u_gate_word.u_cell/GATE``
     - ``u_time_interleaver.u_delay_address.cell_address[3]$_DFF_P_/Q``
     - 223
   * - func
     - register to register
     - setup
     - ss_100C_1v60
     - 1.163
     - ``u_config_apply.cell_count[12]$_DFFE_PP0P_/D``
     - ``u_config_apply.element_last[1]$_DFFE_PP0P_/Q``
     - 6834
   * - func
     - half-cycle SRAM read
     - hold
     - ff_n40C_1v95
     - 7.615
     - ``u_time_interleaver.u_bank_5.read_word[12]$_DFF_P_/D``
     - ``u_time_interleaver.u_bank_5.u_sram.u_macro/dout0[12]``
     - 240
   * - func
     - into an SRAM
     - hold
     - ff_n40C_1v95
     - 0.323
     - ``u_freq_interleaver.u_buffer_1.u_macro/din0[7]``
     - ``u_freq_interleaver.pair_data[7]$_DFF_P_/Q``
     - 410
   * - func
     - port
     - hold
     - ff_n40C_1v95
     - 0.044
     - ``u_config_regs.band[9].last_index[0]$_DFF_PP0_/D``
     - ``apb_pwdata[16]``
     - 1206
   * - func
     - scan
     - hold
     - ff_n40C_1v95
     - 0.077
     - ``u_time_interleaver.u_write_scheduler.g_queue[2].g_slot[2].slot_word[29]$_DFF_P_/SCD``
     - ``spare_x0940_y0779_flop_0/Q``
     - 8166
   * - func
     - reset
     - removal
     - ff_n40C_1v95
     - 0.396
     - ``spare_x1100_y0619_flop_0/RESET_B``
     - ``u_reset_sync_core.held_n$_DFF_PN0_/Q``
     - 4911
   * - func
     - clock gate enable
     - hold
     - ff_n40C_1v95
     - 0.378
     - ``u_time_interleaver.u_bank_0.u_gate_word.u_cell/GATE``
     - ``u_time_interleaver.u_bank_0.read_pending$_DFF_PP0_/Q``
     - 230
   * - func
     - register to register
     - hold
     - ff_n40C_1v95
     - 0.077
     - ``u_time_interleaver.u_write_scheduler.read_new_config$_DFF_P_/D``
     - ``u_time_interleaver.u_delay_address.cell_new_config$_DFF_P_/Q``
     - 6940
   * - shift
     - half-cycle SRAM read
     - setup
     - ss_100C_1v60
     - 16.174
     - ``u_time_interleaver.u_bank_2.read_parity$_DFF_P_/D``
     - ``u_time_interleaver.u_bank_2.u_sram.u_macro/dout0[3]``
     - 270
   * - shift
     - into an SRAM
     - setup
     - ss_100C_1v60
     - 29.535
     - ``u_time_interleaver.u_bank_6.u_sram.u_macro/din0[29]``
     - ``u_time_interleaver.u_delay_address.cell_address[0]$_DFF_P_/Q``
     - 410
   * - shift
     - port
     - setup
     - ss_100C_1v60
     - 23.340
     - ``u_config_regs.apb_prdata[12]$_DFFE_PP0P_/D``
     - ``apb_paddr[3]``
     - 1289
   * - shift
     - crossing bound
     - setup
     - ss_100C_1v60
     - 4.954
     - ``u_config_apply.pilot_index[2]$_DFF_PP0_/D``
     - ``u_config_regs.pilot_entry[15].index[2]$_DFF_PP0_/Q``
     - 122
   * - shift
     - scan
     - output setup
     - ss_100C_1v60
     - 26.111
     - ``scan_out[0]``
     - ``u_config_apply.pilot_fetch[1]$_DFFE_PP0P_/Q``
     - 8166
   * - shift
     - reset
     - recovery
     - ss_100C_1v60
     - 3.144
     - ``u_time_interleaver.u_write_scheduler.occupancy[7][1]$_DFF_PP0_/RESET_B``
     - ``rst_n``
     - 4917
   * - shift
     - clock gate enable
     - setup
     - ss_100C_1v60
     - 29.428
     - ``u_time_interleaver.u_write_scheduler.g_queue[7].g_slot[2].u_gate_word.u_cell/GATE``
     - ``u_time_interleaver.u_delay_address.cell_address[3]$_DFF_P_/Q``
     - 223
   * - shift
     - register to register
     - setup
     - ss_100C_1v60
     - 28.956
     - ``u_config_apply.cell_count[12]$_DFFE_PP0P_/D``
     - ``u_config_apply.element_last[1]$_DFFE_PP0P_/Q``
     - 6544
   * - shift
     - half-cycle SRAM read
     - hold
     - ff_n40C_1v95
     - 20.291
     - ``u_time_interleaver.u_bank_5.read_word[12]$_DFF_P_/D``
     - ``u_time_interleaver.u_bank_5.u_sram.u_macro/dout0[12]``
     - 240
   * - shift
     - into an SRAM
     - hold
     - ff_n40C_1v95
     - 0.323
     - ``u_freq_interleaver.u_buffer_1.u_macro/din0[7]``
     - ``u_freq_interleaver.pair_data[7]$_DFF_P_/Q``
     - 410
   * - shift
     - port
     - hold
     - ff_n40C_1v95
     - 0.044
     - ``u_config_regs.band[9].last_index[0]$_DFF_PP0_/D``
     - ``apb_pwdata[16]``
     - 1206
   * - shift
     - scan
     - hold
     - ff_n40C_1v95
     - 0.077
     - ``u_time_interleaver.u_write_scheduler.g_queue[2].g_slot[2].slot_word[29]$_DFF_P_/SCD``
     - ``spare_x0940_y0779_flop_0/Q``
     - 8166
   * - shift
     - clock gate enable
     - hold
     - ff_n40C_1v95
     - 0.378
     - ``u_time_interleaver.u_bank_0.u_gate_word.u_cell/GATE``
     - ``u_time_interleaver.u_bank_0.read_pending$_DFF_PP0_/Q``
     - 230
   * - shift
     - register to register
     - hold
     - ff_n40C_1v95
     - 0.077
     - ``u_time_interleaver.u_write_scheduler.read_new_config$_DFF_P_/D``
     - ``u_time_interleaver.u_delay_address.cell_new_config$_DFF_P_/Q``
     - 6650

Stepping F
----------

The table below is ``make f-worst-paths`` on stepping F's whole sign-off with ``--record`` on the layout of commit
8ef6499, with the same classes. Its functional rows beside stepping E's, in ns, setup at ss and hold at ff:

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Stepping E
     - Stepping F
   * - half-cycle SRAM read
     - setup
     - 1.057
     - 1.059
   * - into an SRAM
     - setup
     - 1.742
     - 1.740
   * - port
     - setup
     - 2.231
     - 1.441
   * - crossing bound
     - setup
     - 4.954
     - 2.022
   * - scan
     - output setup
     - 5.318
     - 5.222
   * - reset
     - recovery
     - 4.672
     - 4.674
   * - clock gate enable
     - setup
     - 1.635
     - 1.633
   * - register to register
     - setup
     - 1.163
     - 1.161
   * - half-cycle SRAM read
     - hold
     - 7.615
     - 7.615
   * - into an SRAM
     - hold
     - 0.323
     - 0.323
   * - port
     - hold
     - 0.044
     - 0.049
   * - scan
     - hold
     - 0.077
     - 0.077
   * - reset
     - removal
     - 0.396
     - 0.395
   * - clock gate enable
     - hold
     - 0.378
     - 0.382
   * - register to register
     - hold
     - 0.077
     - 0.078

Two classes move with the change. The worst port setup path is now a new one, from ``apb_paddr`` through the
counters' own address decode and saturating adder into a counter register (+1.441 ns against stepping E's +2.231
ns on ``in_valid``). The worst crossing is the held count into the counter's adder, +2.022 ns under the 10 ns bound,
which synthesis of the new unit under a 5 ns bound of its own and setup repair on the new cells brought from a
2.2 ns miss. Every path of stepping E's classes is within 5 ps of its figure, and the port hold path
(``apb_pwdata`` into a band table register) gained 5 ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Class
     - Check
     - Corner
     - Slack, ns
     - Endpoint
     - Startpoint
     - Paths
   * - func
     - half-cycle SRAM read
     - setup
     - ss_100C_1v60
     - 1.059
     - ``u_time_interleaver.u_bank_2.read_parity$_DFF_P_/D``
     - ``u_time_interleaver.u_bank_2.u_sram.u_macro/dout0[3]``
     - 270
   * - func
     - into an SRAM
     - setup
     - ss_100C_1v60
     - 1.740
     - ``u_time_interleaver.u_bank_6.u_sram.u_macro/din0[29]``
     - ``u_time_interleaver.u_delay_address.cell_address[0]$_DFF_P_/Q``
     - 410
   * - func
     - port
     - setup
     - ss_100C_1v60
     - 1.441
     - ``u_config_regs.u_framing_registers.u_discarded_cells.count_low[1]$_DFF_PN0_/D``
     - ``apb_paddr[8]``
     - 1325
   * - func
     - crossing bound
     - setup
     - ss_100C_1v60
     - 2.022
     - ``u_config_regs.u_framing_registers.u_discarded_cells.count_low[4]$_DFF_PN0_/D``
     - ``u_discarded_cells_pending.held[0]$_DFF_P_/Q``
     - 158
   * - func
     - scan
     - output setup
     - ss_100C_1v60
     - 5.222
     - ``scan_out[0]``
     - ``u_config_apply.pilot_fetch[1]$_DFFE_PP0P_/Q``
     - 8232
   * - func
     - reset
     - recovery
     - ss_100C_1v60
     - 4.674
     - ``u_time_interleaver.u_write_scheduler.occupancy[7][1]$_DFF_PP0_/RESET_B``
     - ``u_reset_sync_core.held_n$_DFF_PN0_/Q``
     - 4973
   * - func
     - clock gate enable
     - setup
     - ss_100C_1v60
     - 1.633
     - ``u_time_interleaver.u_write_scheduler.g_queue[7].g_slot[2].u_gate_word.u_cell/GATE``
     - ``u_time_interleaver.u_delay_address.cell_address[3]$_DFF_P_/Q``
     - 227
   * - func
     - register to register
     - setup
     - ss_100C_1v60
     - 1.161
     - ``u_config_apply.cell_count[12]$_DFFE_PP0P_/D``
     - ``u_config_apply.element_last[1]$_DFFE_PP0P_/Q``
     - 6870
   * - func
     - half-cycle SRAM read
     - hold
     - ff_n40C_1v95
     - 7.615
     - ``u_time_interleaver.u_bank_5.read_word[12]$_DFF_P_/D``
     - ``u_time_interleaver.u_bank_5.u_sram.u_macro/dout0[12]``
     - 240
   * - func
     - into an SRAM
     - hold
     - ff_n40C_1v95
     - 0.323
     - ``u_freq_interleaver.u_buffer_1.u_macro/din0[7]``
     - ``u_freq_interleaver.pair_data[7]$_DFF_P_/Q``
     - 410
   * - func
     - port
     - hold
     - ff_n40C_1v95
     - 0.049
     - ``u_config_regs.band[9].last_index[4]$_DFF_PP0_/D``
     - ``apb_pwdata[20]``
     - 1212
   * - func
     - scan
     - hold
     - ff_n40C_1v95
     - 0.077
     - ``u_time_interleaver.u_write_scheduler.g_queue[2].g_slot[2].slot_word[29]$_DFF_P_/SCD``
     - ``spare_x0940_y0779_flop_0/Q``
     - 8232
   * - func
     - reset
     - removal
     - ff_n40C_1v95
     - 0.395
     - ``spare_x1100_y0619_flop_0/RESET_B``
     - ``u_reset_sync_core.held_n$_DFF_PN0_/Q``
     - 4967
   * - func
     - clock gate enable
     - hold
     - ff_n40C_1v95
     - 0.382
     - ``u_time_interleaver.u_bank_0.u_gate_word.u_cell/GATE``
     - ``u_time_interleaver.u_bank_0.read_pending$_DFF_PP0_/Q``
     - 234
   * - func
     - register to register
     - hold
     - ff_n40C_1v95
     - 0.078
     - ``u_time_interleaver.u_write_scheduler.read_new_config$_DFF_P_/D``
     - ``u_time_interleaver.u_delay_address.cell_new_config$_DFF_P_/Q``
     - 7006
   * - shift
     - half-cycle SRAM read
     - setup
     - ss_100C_1v60
     - 16.176
     - ``u_time_interleaver.u_bank_2.read_parity$_DFF_P_/D``
     - ``u_time_interleaver.u_bank_2.u_sram.u_macro/dout0[3]``
     - 270
   * - shift
     - into an SRAM
     - setup
     - ss_100C_1v60
     - 29.533
     - ``u_time_interleaver.u_bank_6.u_sram.u_macro/din0[29]``
     - ``u_time_interleaver.u_delay_address.cell_address[0]$_DFF_P_/Q``
     - 410
   * - shift
     - port
     - setup
     - ss_100C_1v60
     - 21.441
     - ``u_config_regs.u_framing_registers.u_discarded_cells.count_low[1]$_DFF_PN0_/D``
     - ``apb_paddr[8]``
     - 1325
   * - shift
     - crossing bound
     - setup
     - ss_100C_1v60
     - 2.022
     - ``u_config_regs.u_framing_registers.u_discarded_cells.count_low[4]$_DFF_PN0_/D``
     - ``u_discarded_cells_pending.held[0]$_DFF_P_/Q``
     - 158
   * - shift
     - scan
     - output setup
     - ss_100C_1v60
     - 26.015
     - ``scan_out[0]``
     - ``u_config_apply.pilot_fetch[1]$_DFFE_PP0P_/Q``
     - 8232
   * - shift
     - reset
     - recovery
     - ss_100C_1v60
     - 3.144
     - ``u_time_interleaver.u_write_scheduler.occupancy[7][1]$_DFF_PP0_/RESET_B``
     - ``rst_n``
     - 4973
   * - shift
     - clock gate enable
     - setup
     - ss_100C_1v60
     - 29.426
     - ``u_time_interleaver.u_write_scheduler.g_queue[7].g_slot[2].u_gate_word.u_cell/GATE``
     - ``u_time_interleaver.u_delay_address.cell_address[3]$_DFF_P_/Q``
     - 227
   * - shift
     - register to register
     - setup
     - ss_100C_1v60
     - 28.954
     - ``u_config_apply.cell_count[12]$_DFFE_PP0P_/D``
     - ``u_config_apply.element_last[1]$_DFFE_PP0P_/Q``
     - 6574
   * - shift
     - half-cycle SRAM read
     - hold
     - ff_n40C_1v95
     - 20.291
     - ``u_time_interleaver.u_bank_5.read_word[12]$_DFF_P_/D``
     - ``u_time_interleaver.u_bank_5.u_sram.u_macro/dout0[12]``
     - 240
   * - shift
     - into an SRAM
     - hold
     - ff_n40C_1v95
     - 0.323
     - ``u_freq_interleaver.u_buffer_1.u_macro/din0[7]``
     - ``u_freq_interleaver.pair_data[7]$_DFF_P_/Q``
     - 410
   * - shift
     - port
     - hold
     - ff_n40C_1v95
     - 0.049
     - ``u_config_regs.band[9].last_index[4]$_DFF_PP0_/D``
     - ``apb_pwdata[20]``
     - 1212
   * - shift
     - scan
     - hold
     - ff_n40C_1v95
     - 0.077
     - ``u_time_interleaver.u_write_scheduler.g_queue[2].g_slot[2].slot_word[29]$_DFF_P_/SCD``
     - ``spare_x0940_y0779_flop_0/Q``
     - 8232
   * - shift
     - clock gate enable
     - hold
     - ff_n40C_1v95
     - 0.382
     - ``u_time_interleaver.u_bank_0.u_gate_word.u_cell/GATE``
     - ``u_time_interleaver.u_bank_0.read_pending$_DFF_PP0_/Q``
     - 234
   * - shift
     - register to register
     - hold
     - ff_n40C_1v95
     - 0.078
     - ``u_time_interleaver.u_write_scheduler.read_new_config$_DFF_P_/D``
     - ``u_time_interleaver.u_delay_address.cell_new_config$_DFF_P_/Q``
     - 6710
