Netlist checks
==============

Two short simulations of the layout's own netlist cover what the sign-off command does not: a scan shift through
every chain, and a four-state run from an unknown state in which no control output may be unknown after reset. Both
run in the project's simulator with the kit's functional cell models, without timing, and with the SRAM and clock
gate models of the testbench. The netlist is written from a layout database by ``checks/netlist.tcl``, without taps
and fill.

.. list-table::
   :header-rows: 1

   * - Target
     - Testbench
     - What passes
   * - ``make scan-check``
     - ``checks/scan_shift_tb.sv``
     - every chain returns its pattern after exactly its length in the scan report, with no unknown bit
   * - ``make reset-x-check``
     - ``checks/reset_x_tb.sv``
     - every control output is 0 or 1 from the release of its domain's reset to the end of the run
   * - ``make netlist-checks-bad``
     - both
     - each check fails on its broken copy of the netlist

The checks read the placed database, ``4_place.odb``. To run them on the routed one, you set
``CHECKS_DATABASE=build/ofdm_ilv/final.odb``. Each database gets its own folder under ``build/checks``. A run passes
only when the simulator exits 0 and the testbench's last verdict is ``SCAN PASS`` or ``RESET_X PASS``, so a missing
file, a crash, a time-out (600 s) or a missing verdict fails.

Scan shift
----------

The block is held in shift mode (``scan_mode`` and ``scan_en`` high) with both resets high, which reach every flop
directly while the synchronizers are bypassed. Both clocks run at 40 ns. The testbench reads the chain lengths from
the layout's scan report, failing on any line that it cannot parse and on a missing or repeated chain. Each
``scan_in`` gets its own pseudo-random pattern, 100 bits longer than the longest chain, and ``scan_out`` is sampled
before every rising edge. A chain passes when every bit sampled from its length on equals the bit shifted in that
many cycles before. On a failure the testbench searches for the delay at which the pattern does come out.

Reset from an unknown state
---------------------------

Every flop and latch starts unknown. Both clocks run from the start, ``clk`` at 12.207 ns and ``pclk`` at 20 ns,
offset by 3.1 ns. Both resets start high and fall together at 25 ns, because a flop behind a stopped clock gate is
cleared only by the reset's edge. ``rst_n`` is released after 4 ``clk`` periods and ``preset_n`` after 4 ``pclk``
periods, the minimum lengths in *Interface of the OFDM interleaver* (Clocks and resets). The run then goes on for
1,000 ``clk`` cycles with ``in_valid`` low, the APB bus idle, ``out_ready`` high and both scan controls low. That
covers the 512-cycle store clear. ``in_ready``, ``out_valid``, ``out_sym_start`` and ``out_sym_end`` are checked
from the release of ``rst_n``, and ``apb_pready``, ``apb_pslverr`` and ``irq`` from the release of ``preset_n``, at
every change and at every rising edge of either clock.

Results
-------

Both databases were built from an empty build folder at commit 080491c, with 7,448 flops in eight chains::

   scan: chain 2 pass, 1152 bits out after 1049 cycles
   scan: chain 3 pass, 1152 bits out after 1052 cycles
   scan: chain 6 pass, 1152 bits out after 572 cycles
   scan check: 8 chains, 0 failures
   reset_x: rst_n released at 73.828 ns, in_ready 0 out_valid 0
   reset_x: preset_n released at 105.000 ns, apb_pready 0 irq 0
   reset_x check: 7 control outputs, 0 failures

.. list-table::
   :header-rows: 1

   * - Database
     - Instances
     - Scan shift
     - Reset from unknown
   * - ``4_place.odb``
     - 77,000
     - pass in 5 s, 8 chains (1,049 to 1,052 flops on ``clk``, 572 on ``pclk``)
     - pass in 1 s, 7 outputs
   * - ``final.odb`` (routed, with clock trees)
     - 514,037
     - pass in 6 s
     - pass in 1 s

The instance counts include taps and fill, which the netlist leaves out. Writing the netlist takes under a second.
From an empty build folder, ``make scan-check reset-x-check netlist-checks-bad`` took 26 s on four threads, synthesis
and placement included. The routed netlist passes the shift with its clock trees and zero-delay models, so no chain
loses a bit to the order in which its flops see the clock edge.

Bad inputs
----------

``make netlist-checks-bad`` makes two copies of the netlist with ``checks/tie_pin.tcl`` and runs each check on one.
In the first, the last flop of chain 3 has its scan input tied low::

   tie_pin: u_config_apply.rd_run_first[328]$_DFF_PP0_ pin SCD tied to 0 in build/checks/flow_4_place/bad/cut_chain.v
   FAIL chain 3: 0 unknown and 562 wrong bits of 1152, the first at cycle 1052
   FAIL chain 3: its pattern never comes out
   scan check: 8 chains, 1 failures
   SCAN FAIL

In the second, the flop behind ``apb_pslverr`` has its reset tied off. It loads only at the setup phase of a
transfer, so it keeps its unknown start value while the bus is idle::

   tie_pin: u_config_regs.apb_pslverr$_DFFE_PP0P_ pin RESET_B tied to 1 in build/checks/flow_4_place/bad/no_reset.v
   FAIL apb_pslverr is x at 105.000 ns
   FAIL apb_pslverr unknown at 1612 samples, first at 105.000 ns
   reset_x check: 7 control outputs, 1 failures
   RESET_X FAIL

Two altered copies of the scan report were also run by hand. Chain 2 listed as 1,050 flops long gave
``FAIL chain 2: its pattern comes out after 1049 cycles, not 1050``, and a line starting ``chain five`` gave
``FAIL unparsed line in the scan report`` and ``FAIL chain 5 is missing from the scan report``. With the simulator
command replaced by one that does not exist, ``reset-x-check`` failed with exit 127.

Not checked
-----------

Neither run has timing, so shift-mode setup and hold are left to the timing checks in that mode. Capture cycles and
the functional data input of each flop are not exercised. The two clocks shift in phase, which suits the chains
because none of them crosses between ``clk`` and ``pclk``. The data outputs (``out_data``, ``out_index`` and
``apb_prdata``) are not checked for unknown bits, and only the idle state after reset is covered.
