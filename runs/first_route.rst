First route
===========

The placed block was taken through clock trees, global routing, detailed routing, fill and the GDS merge with
``make route gds``, and the placed netlist was proved against the RTL with ``make equiv``. The netlist is the one
with ``WQ_DEPTH`` = 6, and the placement buffers every switching port, which gives 78,709 instances before fill. From a built placement the stages took 15 s (clock
trees and repair), 8 s (global routing), 7 s (detailed routing on eight threads), 3 s (fill and final database),
9 s (extraction and timing) and 42 s (GDS). The results below repeat exactly from run to run.

.. figure:: layout.png
   :width: 100%

   The routed block without its supply straps, drawn by ``make route-picture``.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the trees
     - After global routing
     - Routed and extracted
   * - Setup WNS, slow corner
     - 0.727 ns
     - 0.531 ns
     - 0.616 ns
   * - Setup TNS, slow corner
     - 0.000 ns
     - 0.000 ns
     - 0.000 ns
   * - Hold WNS, fast corner
     - 0.074 ns
     - 0.097 ns
     - 0.067 ns
   * - Hold WNS, slow corner
     - 0.471 ns
     - 0.508 ns
     - 0.395 ns
   * - ``clk`` skew and insertion, slow corner
     - 0.138 and 3.150 ns
     -
     - 0.279 and 3.251 ns
   * - ``pclk`` skew and insertion, slow corner
     - 0.192 and 1.872 ns
     -
     - 0.213 and 1.924 ns

Hold TNS is zero at both corners in every column. The routed block has no router violation, no antenna violation,
2,039,981 um of signal wire and 47% utilization with taps (3.28 mm2 of cells and macros).

Clock trees
-----------

The first tree from the stock cell choice missed the insertion target. With every buffer and inverter offered, the
builder made 12 to 14 levels for the 5,674 sinks of that netlist, many of them small cells with a fanout of one or
two, and reported::

   [INFO CTS-0901]  Latency 3426.5 - 3596.9 ps, skew 170.4 ps, largest slew at a register 163.8 ps

Offering only the large inverters and buffers (``clkinv_8``, ``clkinv_16``, ``inv_12``, ``inv_16``, ``clkbuf_16``
and ``buf_16``) cut the tree to 8 to 11 levels and 2.94 ns. Buffers alone were slower, at 4.05 ns, because each
buffer is two stages. The netlist with ``WQ_DEPTH`` = 6 then brought 6,314 sinks and 3.46 ns on the routed block,
too close to the limit. The trunk from the south pin to the first branch runs about 1.4 mm with slews of 0.3 ns at
each stage, so the builder was given a slew aim of 0.15 ns, which gave 2.97 ns at the builder and 3.14 ns routed with
the 5% late derate. The port buffers then moved the placement a little, and the routed insertion came out at
3.25 ns, 0.25 ns under the limit. The builder's result moves by about 0.1 ns with small changes of the placement.

The plan roots ``clk`` at the centre of the block. Two trees were tried behind a ``clkbuf_16`` placed by hand, one at
the centre of the die and one at the centre of the sinks, each held by ``set_dont_touch``. Both came out worse than
the builder's own tree on the same netlist (3.19 and 3.11 ns, skew 0.47 and 0.32 ns, against 2.94 and 0.33 ns),
because the builder balanced the rest of the tree against the fixed root. The flow therefore leaves the root to the
builder. Its first branch stands in the scheduler channel at about (1367, 1458) um, north of the block's centre and
near the centre of the sinks at (1382, 1362) um, because the configuration tables at the top of the channel hold
many of them.

``checks/clock_tree.tcl`` measures every sink, the ten SRAM ``clk0`` pins included, at the slow corner with the late
derate. On the routed and extracted block it gives::

   clock tree: clk has 6314 sinks, 10 of them SRAM clock pins
   clock tree: clk earliest 2.972 ns at u_config_apply.pending_entry[34].last_index[4]$_DFF_PP0_/CLK
   clock tree: clk latest 3.251 ns at u_time_interleaver.u_write_scheduler.read_old[5]$_DFF_P_/CLK
   pass clk skew 0.279 ns, limit 0.600 ns
   pass clk insertion 3.251 ns, limit 3.500 ns

To see it fail, it was run on the tree of the earlier netlist with limits of 0.3 and 3.0 ns::

   FAIL clk skew 0.380 ns, limit 0.300 ns
   FAIL clk insertion 3.084 ns, limit 3.000 ns
   clock tree: 2 failed

It also failed at first on the real limits, because each SRAM's tied ``clk1`` pin has no arrival and gave an infinite
skew. The check now leaves out port 1 clocks and stops on any other pin without an arrival.

Routing
-------

Global routing on met1 to met4 ended with no overflow. The first routes overflowed 6,998 tracks, and three extra
rounds cleared them. The tightest gcells lie in the scheduler channel, beside the right column at mid-height, and
overall 7.65% of the tracks are used::

   Total          3816370        292070            7.65%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (1311.0, 1186.8) (1338.6, 1214.4) um: 117% of what detailed routing can fill; 0.8% of the die is above 100%.

On the global routes the slow corner first read -0.062 ns of setup slack, which repair turned into 0.531 ns. The SRAM
abstract used by the flow gives each macro input a gate area of 0.06 um2, so the nets into the macros are judged
too. Antenna repair after global routing found 402 violations and added 51 diodes and 36 repeaters, leaving two
nets. The router found 398 on its own wires and 2 in a second round, added 329 jumpers and 107 diodes, and ended
with none. Detailed routing converged from 2,515 violations to none in six rounds.

Sign-off's slack and electrical checks were run on the routed DEF. Slack passed all 45 items with 0.720 ns of setup
and 0.066 ns of hold slack, a little above the flow's own figures. Electrical failed on the SRAM address pins, whose
view allows 0.04 ns of slew, which no cell drives::

   fail slew/func/ss_100C_1v60: 98 pins over; worst u_time_interleaver.u_bank_1.u_sram.u_macro/addr0[8] 0.9578 ns (at most 0.04)

The run before the port buffers also failed ``port_buffers`` on 68 ports that met logic directly. Placement now
buffers every switching port after stitching, and that item passed on the next run.

Equivalence
-----------

``make equiv`` proved the placed netlist, with the scan chains stitched and the repair buffers in, equal to the RTL
in 5 s. The scan outputs are left out of both sides and ``scan_en`` and ``scan_mode`` are held low. A copy of the
netlist with one ``nand2_1`` changed to ``nor2_1`` by hand failed after 120 s, naming the changed gate as the suspect.
The settings and the output of the check are given in *Tools*, section *Equivalence settings*.

Not checked
-----------

Of the sign-off command only slack and electrical were run. The SRAM pin limits still need their entries in the
sign-off configuration. DRC and LVS of the GDS were not run, and the GDS was only inspected for
its cells, vias and pins. No metal fill is added, and the GDS merge stops if the DEF holds any, because the kit's
layer map has no fill layers. Every figure that passes through an SRAM rests on its typical view with a 10% derate,
so it is an estimate. The tree is not rooted at the block's centre as the plan has it. The shift mode was not timed
after routing.
