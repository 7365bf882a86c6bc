First placement
===============

The first full RTL was taken through synthesis, floorplan, power grid and placement with ``make ci-flow``, which
took 36 s from an empty build folder on four threads. Synthesis gave 20,511 cells, 6,799 of them flops, and
0.252 mm2 of cell area. The floorplan derived a core of 3213.10 x 2143.36 um at 45.0%, with 200 um pin channels and
a 77.2 um tie channel. After scan, repair and legalization the core holds 75,393 instances at 47.2%, taps included.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, ideal clocks
     - Value
   * - Setup WNS
     - 0.583 ns
   * - Setup TNS
     - 0.000 ns
   * - Hold WNS (fast corner)
     - 0.100 ns
   * - Read word to queue entry, worst
     - 1.75 ns of slack
   * - Into a queue entry, worst
     - 0.85 ns of slack
   * - Scan chains on clk
     - 942 or 943 flops, six chains
   * - Scan chains on pclk
     - 572 flops, two chains

The worst setup path is the half-cycle read of a bank: the SRAM gives its word 0.44 ns after the falling edge, and
the bank's parity tree must reach ``read_parity`` within the 4.88 ns low phase::

   7.32   clock clk (fall edge)
   7.76 ^ u_time_interleaver.u_bank_7.u_sram.u_macro/dout0[29]
   8.37 ^ max_cap4854/X (sky130_fd_sc_hd__buf_1)
  10.77 v u_time_interleaver.u_bank_7.read_parity$_DFF_P_/D
  11.36   data required time
   0.58   slack (MET)

The first buffer after the SRAM output is there for the SRAM view's 27.6 fF output limit and costs 0.6 ns at a slew
of 0.71 ns. The read-merge cycle into the scheduler's queues has over 1.7 ns of slack from the read words.

Checks
------

Both modes passed the flow checks (constraint gaps, macros, legality and supplies), and the floorplan check passed
all 53 of its checks. To see the floorplan check fail, bank 5 was turned from MX to R0 in a copy of the placed DEF::

   FAIL u_time_interleaver.u_bank_5.u_sram.u_macro is FS
   floorplan check: 53 checks, 1 failed

The flow check was also run once on a copy of the functional constraints that named ``in_redy`` for ``in_ready``.
It failed on the unmatched name and on the output and endpoint left without a constraint::

   [WARNING STA-0366] port 'in_redy' not found. Near it: in_ready.
   check FAIL bad: 1 output port missing set_output_delay, 1 unexpected in_ready
   check FAIL bad: 1 unconstrained endpoint, 1 unexpected in_ready

Not checked
-----------

No clock tree was built, so all slacks are with ideal clocks and estimated wires, and the SRAM delays rest on its
typical view with a 10% derate, so they are estimates. check_setup still lists each SRAM's ``clk1``, which the
wrapper ties low, as an unclocked register pin. The flow check allows that and the two asynchronous resets, which a
maximum delay bounds. Nothing was routed.
