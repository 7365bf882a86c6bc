Stepping E, lower power
=======================

Stepping E is stepping C with lower power: the same ports, outline, constraints and targets, with the workload's
power less the 60 mW that the limits add for the ten SRAMs held to 21.3 mW (stepping C 35.52 mW). Its changed units
are in ``rtl/stepping_e/``. Each SRAM is clocked through its own gate, enabled by its select, because the SRAM's view
charges every clock edge, selected or not. A word whose second cell is still to come waits in one of two held
registers beside its bank instead of being written, and that cell takes it in place of a read. The hold is decided in
the cycle in which stepping C writes the word, so the queues, thresholds and store injections are stepping C's.
``make e-lockstep`` runs stepping E's RTL beside stepping C's on all fifteen runs of the design's bench and compares
every output port at every edge of both clocks (0 mismatches in 375,890 ``clk`` cycles). Section Pricing the levers
prices each change from stepping C's sign-off power.

The scheduler's Murphi model runs stepping E beside stepping C with the held registers (``make e-model``, nine runs,
and ``make e-model-mutants``, fifteen seeded faults caught; *Write scheduler models*, section Stepping E: held
words). Its clock trees take wide clusters on both clocks' unit trees and on ``clk``'s leaf gates, delay cells at the
SRAM clock pins, and the spare flops on the unit gates hung on their trees through delay cells (*Floorplan*, section
Stepping E, and section Clock trees below).

Where the power goes in stepping C
----------------------------------

Stepping E's figure is sign-off's power on the workload run of the design's bench at the typical corner
(``tt_025C_1v80``), from the start of the run to ``idle_end_ns``. This section takes that figure apart for stepping
C, from the sign-off power run of the release 1.2 build of commit 3dce292. Stepping C's routed block in that build is
byte-identical to release 1.1's, so its figures are release 1.1's: 95.519 mW over 438,725 ns (35,940 cycles of
``clk``).

Sign-off takes each instance's power from the timer, with the activity of a simulation of the routed netlist over
that window and the parasitics that it extracts. The SRAM's timing arcs are made combinational for this run, so that
the toggles of its read data count. It then adds the 6 mW of ``power.macro_mw`` in the locked limits to each of the
ten SRAM instances, on top of their own Liberty power, and sums the groups: its registers are sequential, every cell
that drives a clock is clock, the macros are macro, and the rest is combinational. Leakage is inside each group. The
60 mW is therefore a fixed addition, and the design's own power is 35.519 mW.

.. list-table:: Groups, stepping C, sign-off power run (release 1.2 build of 3dce292)
   :header-rows: 1

   * - Group
     - Instances
     - Internal, mW
     - Switching, mW
     - Leakage, mW
     - Total, mW
   * - Clock network
     - 1,845
     - 2.594
     - 3.315
     - 0.000
     - 5.909
   * - Sequential
     - 7,548
     - 2.931
     - 0.297
     - 0.000
     - 3.228
   * - Combinational
     - 21,145
     - 1.169
     - 4.200
     - 0.000
     - 5.369
   * - SRAMs, own
     - 10
     - 20.776
     - 0.060
     - 0.177
     - 21.013
   * - SRAMs, IR budget
     -
     -
     -
     -
     - 60.000
   * - All
     -
     - 27.470
     - 7.872
     - 0.177
     - 95.519

Cells draw 14.506 mW and the SRAMs 21.013 mW of their own, so the SRAMs are 59% of the design's power. The table
also holds 295,412 fill and tap cells, which draw nothing and are left out here. The timer
charges a net's switching power to the cell that drives it, so the clock group holds the clock nets and the cells on
them. The registers' clock pins are in the sequential group and the SRAM clock pins in the SRAMs' own power.

By unit
~~~~~~~

Named cells go by their instance name. A cell that the tools named (``_12345_``, ``rebuffer``, ``hold``, ``remap``,
repair buffers) goes to the unit whose name its output net carries, or else is shared out among the units of the
cells that it drives, so that it goes with the logic it feeds. Port buffers, the reset synchronizers and the top's own
logic are top glue. The clock tree is every cell of the clock networks, the clock gates included.

.. list-table:: Units, stepping C, sign-off power run (release 1.2 build of 3dce292), in mW
   :header-rows: 1

   * - Unit
     - Cells
     - Sequential
     - Combinational
     - SRAMs, own
     - Total
   * - ``u_input_stage``
     - 313
     - 0.226
     - 0.117
     -
     - 0.343
   * - ``u_time_interleaver/u_delay_address``
     - 1,586
     - 0.263
     - 0.095
     -
     - 0.358
   * - ``u_time_interleaver/u_write_scheduler``
     - 9,253
     - 1.040
     - 3.481
     -
     - 4.520
   * - ``u_time_interleaver/u_bank_0`` to ``u_bank_7``
     - 2,501
     - 0.174
     - 0.905
     - 16.751
     - 17.830
   * - ``u_freq_interleaver``
     - 798
     - 0.447
     - 0.454
     - 4.262
     - 5.163
   * - ``u_subcarrier_map``
     - 1,505
     - 0.265
     - 0.018
     -
     - 0.284
   * - ``u_output_stage``
     - 384
     - 0.179
     - 0.135
     -
     - 0.314
   * - ``u_config_regs``
     - 2,636
     - 0.169
     - 0.000
     -
     - 0.169
   * - ``u_config_apply``
     - 7,746
     - 0.039
     - 0.002
     -
     - 0.041
   * - ``u_status_sync``
     - 251
     - 0.239
     - 0.000
     -
     - 0.239
   * - Clock tree
     - 1,845
     -
     -
     -
     - 5.909
   * - Spares
     - 1,321
     - 0.174
     -
     -
     - 0.174
   * - Top glue
     - 411
     - 0.013
     - 0.163
     -
     - 0.176
   * - All
     - 30,548
     - 3.228
     - 5.369
     - 21.013
     - 35.519

Each bank draws 2.209 to 2.250 mW, of which 2.093 to 2.095 mW is its SRAM. The write scheduler is the largest cell
consumer after the clock tree. ``u_config_apply`` holds a quarter of the cells and draws almost nothing, because its
gates stop it outside an apply.

The clock networks
~~~~~~~~~~~~~~~~~~

The networks are traced in the routed netlist from the ``clk`` and ``pclk`` ports, through buffers and inverters and
through the clock gates (``sdlclkp``) from their clock pin, to the register and SRAM clock pins. The traced cells are
exactly sign-off's clock group. The trunk runs from the port to the gate inputs, the free branches from the port to
registers behind no gate, and the leaves from a gate's output to registers, SRAMs and further gates. The unit gates
(the time and frequency interleavers' and the configuration merge gate on ``clk``, the APB staging gate on ``pclk``)
feed leaf gates, and the leaves between them are listed apart.

The tree builder's names follow this split. A cell below a gate is named after the gate's output net
(``clkbuf_leaf_3__00903_``, ``clkbuf_1_0__f__00903_`` and ``clkbuf_0__00903_`` are all on the tree of the net
``_00903_`` of ``u_config_regs.u_unit_gate``). The trunk is ``clk_root``, ``clk_free_gates``, ``clk_trunk_delay`` and
the cells on the port net (``clkbuf_0_clk``, ``clkbuf_leaf_0_clk``), and the free branches are ``clk_free_registers``
and the cells named after it, with the same names on ``pclk``. The DEF places the non-default rule on 547 of the
1,847 clock nets.

.. list-table:: Clock networks, stepping C, sign-off power run (release 1.2 build of 3dce292), in mW
   :header-rows: 1

   * - Part
     - ``clk`` cells
     - ``clk`` mW
     - ``pclk`` cells
     - ``pclk`` mW
   * - Trunk, port to gate inputs
     - 16
     - 0.295
     - 6
     - 0.066
   * - Free branches, port to ungated registers
     - 40
     - 0.521
     - 32
     - 0.255
   * - Unit gates
     - 3
     - 0.036
     - 1
     - 0.001
   * - Leaf gates
     - 200
     - 0.445
     - 60
     - 0.006
   * - Leaves between the unit and leaf gates
     - 45
     - 0.921
     - 9
     - 0.000
   * - Leaves to registers and SRAMs
     - 1,194
     - 3.361
     - 239
     - 0.002
   * - All
     - 1,498
     - 5.578
     - 347
     - 0.331
   * - Sinks
     - 6,300 gated and 85 free registers, 10 SRAM clock pins behind the unit gates
     -
     - 1,064 gated and 99 free registers
     -

On ``clk`` the leaves draw 4.28 mW of the 5.58 mW and the gates 0.48 mW. The time interleaver's unit gate and the
tree directly below it, which clocks the eight banks' SRAM clock pins, the leaf gates and the unit's registers
without a gate of their own, draw 1.92 mW.

The idle check's windows of the same build split the same way. Its full-load window (symbols 16 to 35) gives 15.502
mW of cells and its quiet idle states 1.828 to 1.829 mW. In those states the leaves and the SRAMs' clocks stand
still, and 1.11 mW of the 1.83 mW is the trunks and free branches, which run in every state.

.. list-table:: Cell power by window, idle check of the release 1.2 build of 3dce292, in mW
   :header-rows: 1

   * - Window
     - Cells
     - ``clk`` trunk and free branches
     - ``clk`` gates and leaves
     - ``pclk`` trunk and free branches
     - ``pclk`` gates and leaves
     - Registers and logic
   * - Full load
     - 15.502
     - 0.788
     - 4.994
     - 0.320
     - 0.007
     - 9.393
   * - After the workload
     - 1.828
     - 0.788
     - 0.029
     - 0.320
     - 0.007
     - 0.683
   * - APB traffic
     - 2.108
     - 0.788
     - 0.029
     - 0.320
     - 0.104
     - 0.866

The reset and configured states are within 0.002 mW of the state after the workload. The APB state's 0.280 mW above
it is in the buffer trees of ``apb_pwdata`` (0.098 mW, port buffers included), the staging gates and their leaves on
``pclk`` (0.097 mW), and the registers and decode logic of ``u_config_regs`` (0.085 mW).

The SRAMs by their clock edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM's typical Liberty, which sign-off read, gives ``clk0`` an internal energy of 13.808 pJ on the rising and
on the falling edge under each of the four states of ``csb0`` and ``web0``. A clock cycle therefore costs 27.617 pJ
whether the macro is selected or not, which is 2.262 mW at 81.92 MHz. Port 1's clock is tied low and costs nothing.

The counts come from stepping C's RTL, as ``make c-rtl`` builds it (identical to the release build's), on the
workload run of the design's bench at 12.207 ns. The RTL run ends ``idle_end_ns`` at 438,725 ns, as the sign-off run
did. Its edge counts equal those that sign-off's activity gives for each ``clk0`` (32,928 and 33,314), and the
ten macros' 20.776 mW of ``clk0`` power is sign-off's internal SRAM power to the microwatt. In the window 32,400
cells pass through the block, in and out.

.. list-table:: SRAM clock edges and accesses, stepping C's RTL, workload run, 0 to 438,725 ns
   :header-rows: 1

   * - Macro
     - ``clk0`` edges
     - Reads
     - Writes
     - Of which reset clear
     - Edges without access
     - Reads per cell
     - Writes per cell, clear aside
     - mW
   * - ``u_bank_0`` to ``u_bank_3``, each
     - 32,928
     - 3,744
     - 4,267
     - 523
     - 24,917
     - 0.116
     - 0.116
     - 2.073
   * - ``u_bank_4``
     - 32,928
     - 3,816
     - 4,339
     - 523
     - 24,773
     - 0.118
     - 0.118
     - 2.073
   * - ``u_bank_5`` to ``u_bank_7``, each
     - 32,928
     - 3,852
     - 4,375
     - 523
     - 24,701
     - 0.119
     - 0.119
     - 2.073
   * - ``u_buffer_0``, ``u_buffer_1``, each
     - 33,314
     - 16,200
     - 8,100
     - 0
     - 9,014
     - 0.500
     - 0.250
     - 2.097

The eight banks together read and write 0.937 times per cell (843 of the 900 cells of a symbol use the store), and
76% of their clock edges carry no access. The two buffers together read once and write half a time per cell, and 27%
of their edges carry no access. The macros' edges stop only where the unit gates stop: before the first
configuration, in cycles in which the unit has no work, and in the idle cycles at the end. A bank therefore sees
32,928 edges in 35,940 cycles.

Pricing the levers
~~~~~~~~~~~~~~~~~~

Every figure below is an estimate on the SRAM's typical-only view. The SRAM figures are exact for the counted edges.
The cell figures are from the instance tables of the two runs above.

- Macro clock gates. With each ``clk0`` through its own gate enabled by the macro's select, the ten macros see
  only their 113,480 accesses in the window instead of 330,052 edges, and their clock power falls from 20.776 to
  7.143 mW: 12.501 mW in the banks and 1.133 mW in the buffers. The ten gates add about 0.04 mW of cells, at the
  4.0 µW that a bank's word gate (``u_bank_0.u_gate_word``, ``sdlclkp_4``) draws at full load.
- Held words. With the gates in place, the store's reads and writes fall from 30,348 to 15,228 each (423 of each per
  symbol instead of 843, with 420 pairs and three lines without a partner at N = 900, M = 16), and the 4,184 clear
  writes stay. That saves 1.903 mW more in the banks. The counter run on stepping E's RTL (commit ff2dfd7) gives
  exactly these counts and 5.242 mW for the ten macros, against 20.776 mW in stepping C. In the cells, the banks'
  read-word registers and syndrome trees (1.139 mW at full load) work on half as many reads, about -0.57 mW, while
  the held registers (16 words of 34 bits behind their own gates), their lookup and the merge mux add about 0.25 mW. The net is
  about -0.3 mW of cell power at full load, not measured.
- The non-default rule off the leaves. The rule in the DEF keeps every layer's default width (0.14 um on met1 and
  met2, 0.30 um on met3 and met4) and only widens the spacing, to 0.40, 0.64, 0.705 and 1.24 um. Fitted over the
  routed nets, a clock net under the rule has less capacitance per um than a signal net (met4 0.154 against
  0.183 fF/um, met3 0.181 against 0.186), because its neighbours stand farther away. Taking the rule off the 1,439
  ``clk`` nets below the gates (390 of them ruled) raises their wire capacitance by about 0.7 pF, and their drivers'
  power by 0.044 mW in the sign-off window and 0.065 mW at full load. The 308 such nets on ``pclk`` hardly toggle,
  and the idle states change by less than 0.001 mW. The lever costs power. The wire of these ``clk`` nets (28 pF of
  their 73 pF with the pins) accounts for about 1.0 mW of switching, so even a fifth less wire capacitance would
  save only 0.2 mW.
- Held macro pins. The nets into the address and data pins of the ten macros draw 0.311 mW in the sign-off window
  and 0.344 mW at full load, counting the whole power of a driver that feeds the pin alone and the switching power of
  a shared one. Held at their last access's values between accesses, the pins keep 72% to 74% of their toggles (RTL
  count of each cycle's values), which saves at most 0.09 mW at full load before the holding cells' own power. The
  nets draw nothing in any idle state.

.. list-table:: Stepping E's design power from the levers, sign-off window, in mW (estimate)
   :header-rows: 1

   * - Step
     - SRAMs, own
     - Cells
     - Design power (power less 60 mW)
   * - Stepping C, sign-off
     - 21.013
     - 14.506
     - 35.519
   * - Macro clock gates
     - 7.380
     - 14.546
     - 21.926
   * - And held words
     - 5.477
     - 14.296
     - 19.773
   * - And the rule off the leaves
     - 5.477
     - 14.340
     - 19.817
   * - And held macro pins
     - 5.477
     - 14.256
     - 19.733
   * - Goal
     -
     -
     - at most 21.3

The macro clock gates alone miss the goal by about 0.6 mW. With the held words the estimate is about 19.8 mW, 1.5
mW under it. The two remaining levers move it by less than 0.1 mW, against the plan's 1.5 to 3 mW.

The idle ratio
~~~~~~~~~~~~~~

Against the idle check's full load of 15.502 mW of cells, the four levers change stepping E's full-load cell power
by +0.04, about -0.3, +0.065 and at most -0.09 mW, to about 15.2 mW. None of them changes an idle state by more than
0.001 mW: the new gates sit below the unit gates, which are closed in every idle state, the held registers and the
macro pins stand still without cells, and the leaves below the gates do not toggle. The states then come to about
12.0% (after reset, configured, after the workload, 1.83 mW) and 13.9% (APB traffic, 2.11 mW), under 15% with no
idle cut.

The APB state reaches 15% only if stepping E's full-load cell power falls to 14.05 mW, 1.45 mW under stepping C's.
No priced lever comes near that. If a later one does, the cut for the APB state is on its write path: the buffer
trees of ``apb_pwdata`` and the staging gates with their leaves draw 0.195 mW in that state alone, and removing all
of it would hold the APB state under 15% down to 12.75 mW of full-load cell power. Below about 12.2 mW
the quiet states need a cut too, and there only the trunks and free branches (1.11 mW in every state, 0.76 mW of it
in the free branches of 184 ungated registers) are large enough.

How the figures were made
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Script
     - What it does
   * - ``checks/power_breakdown.py``
     - reads an instance power table (sign-off's ``power/instances.tsv`` or one of ``checks/window_power.tcl``), the
       routed netlist, the Liberty files and sign-off's group lines (``power/clocks.log``), with the locked limits'
       ``power.macro_mw``. It checks its groups against sign-off's ``report.json`` to 1 µW, traces the clock networks
       and checks them against sign-off's clock group, and prints the tables by group, unit and clock part, the
       nets into the macros, and with the DEF and SPEF the clock nets' rule.
   * - ``checks/window_power.tcl``
     - writes the same table for each window of the idle check's dumps, with the idle check's parasitics. Its totals
       equal the idle check's (15.502 mW of cells at full load, 1.829 mW after reset).
   * - ``checks/sram_access_top.sv``
     - runs the bench with a monitor on every macro's port 0 and writes each cycle's running counts. It takes any
       RTL file list, and the counts at the pins must agree with those of the SRAM model.
   * - ``checks/sram_accesses.py``
     - reads the counts and the run's figures, takes the edge energy from the Liberty (and fails if it depends on
       the macro's state), and prints each window's counts and power.

Each script was seen to fail on bad input. ``power_breakdown.py`` stopped on a table with one line short of a
column (``instances.tsv:5000: 5 columns, expected 6``), on a table without its switching column, and, without the
limits' 6 mW, on a total that no longer matched sign-off's (``power_mw: 35.5191 mW here, 95.5191 mW``).
``sram_accesses.py`` stopped on a log without ``idle_end_ns``, on a tally line short of a field, and on a Liberty
whose ``clk0`` energy depends on the state.

The held words' cell power and the cost of holding the macro pins were estimated, not built. The cell power of the
clock gates' enables, and what the gates do to the tree's balance, were not priced. The bench's SRAM model drives
unknown read data for a moment after every rising edge, which the two-state runs turn into toggles of the read-data
nets. Sign-off's figure includes them, and so do the syndrome trees' figures above.

Layouts
-------

Every layout keeps stepping C's outline and constraints. The region shares come from a placement of stepping E's
netlist made with release 1.0's shares (``make e-region-shares``): scheduler channel 85.7%, east 6.7% and 3.5% in
the fullest pin channel. At a pin share of 3.5% the derived channels need 260.5 um of height where the outline
leaves 246.0 um, and on the 6.9 um macro grid the channels fit only up to a pin share of 2.5%, so
``E_SHARES`` is 0.857, 0.025 and 0.067. Global routing of the first layout ended with no overflow, and its
setup slack at the slow corner was +0.734 ns.

.. list-table::
   :header-rows: 1

   * - Layout
     - Clock tree
     - Routed ``clk`` skew, insertion
     - Power less 60 mW
     - Idle, quiet and APB
   * - Trial 1, RTL of commit ff2dfd7
     - non-default rule taken off every net behind the unit gates (a working-tree option of the tree script)
     - 0.600 ns, 3.432 ns
     - 21.293 mW (sign-off power group)
     - 1.877 and 2.199 mW of 16.962 mW (11.1%, 13.0%)
   * - Final, RTL of commit c686a14
     - stepping C's rule
     - 0.670 ns, 3.640 ns (fail)
     - 20.955 mW (sign-off power group, sum of instance power)
     - 1.878 and 2.200 mW of 16.534 mW (11.4%, 13.3%)

Trial 1's clock network drew 6.58 mW in sign-off's power run against stepping C's 5.75 mW. The rule that the tree
builder gives its upper levels keeps the default width and only widens spacing, so it lowers capacitance per um, and
taking it off raised clock power. The flow therefore keeps stepping C's rule, and the option was not kept.

In the final layout the latest ``clk`` sinks are the held registers' flops (``g_held[6].g_slot[0]``), which sit
behind two gates, the time interleaver's unit gate and their own slot gate. At the tree stage they were at 3.552 ns
against 3.5 ns, and routing took them to 3.640 ns, while the earliest sinks are SRAM clock pins at 2.97 ns. In
trial 1, whose RTL held the same words in arrays, the latest sink was in the input stage (3.432 ns); why the held
registers were not the latest there was not examined. This layout is not signed off. The next step is to balance that branch in the tree script (the held registers' gates beside the unit gate, as
the trunk's delay cells do for early taps) and to take the held words' clock from the scheduler's merge gate, whose
branch is shorter.

The final layout's design power, 20.955 mW, is 41% under stepping C's 35.52 mW: SRAMs 5.47 mW (stepping C 21.01),
clock buffers 6.41 mW (5.75), write scheduler 1.49 mW (1.31). Its idle states are under 15% of its own full-load
cell power but 0.05 mW (quiet) and 0.09 mW (APB traffic) above stepping C's, which the target does not allow. The
held registers and the macro gates add clock power in every state that runs the time interleaver's clock, and the
idle states' extra is in the clock group (1.189 mW against 1.145 mW quiet); which nets carry it was not traced.
The next layout did not take the held words' clock from the merge gate. Section Clock trees below traces the miss to
the time interleaver's unit tree and the spare flops' padding, and closes both the clock tree check and the idle
bound with tree settings alone, on the same RTL.

Clock trees
-----------

The layouts above missed the project's clock tree check on ``clk``. This section traces why, on a layout built by
``make e-gds`` from commit 89e00b5, and records the trials that closed it. All trials start from the same placed
database of that build (the placement does not read the tree settings), each was routed to the final database, and
each was judged by ``make e-route-check`` (slow corner, extracted) and ``make e-idle-power``. The setup and hold
figures are the flow's own final report (``final.rpt``), not sign-off's.

Commit 89e00b5 already built ``clk``'s leaf gate trees with 400 um clusters and delayed the SRAM clock pins that
came more than 0.3 ns ahead of the latest register (``FLOW_WIDE_LEAVES=clk``, ``FLOW_SRAM_DELAY=1``). Earlier trials
on the placement of commit c686a14 had shown the need for both: with 120 um clusters the held words' leaf trees took
three levels, and the SRAMs behind their own gates were clocked at 2.97 ns against the registers' 3.55 ns. There,
wide clusters on every clock's leaf gates with the SRAM delays gave ``clk`` 0.498 ns of skew and 3.352 ns of
insertion, but the bus-access idle state rose to 2.121 mW against stepping C's 2.107 mW, because the register
unit's tree on ``pclk`` grew from 26 to 38 cells. A ``pclk`` tree without insertion delay left its skew at 1.099 ns,
and one of medium cells on the wide leaves left the bus-access state at 2.118 mW. Those databases are not on this
machine, and whether their placement equals that of 89e00b5 was not checked.

Why the 89e00b5 layout missed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

That layout gave ``clk`` 0.629 ns of skew and 3.573 ns of insertion, the latest sinks being the time interleaver's
bank and queue word registers and the earliest a spare flop behind the configuration unit gate (2.944 ns). Traced
gate by gate on the routed database at the slow corner:

- The time interleaver's unit gate output is at 1.118 ns, as in stepping C (1.148 ns). Its leaf gates' clock pins
  are at 2.23 to 2.77 ns, against 1.95 to 2.45 ns in stepping C, so the unit tree between them is about 0.3 ns longer.
  The leaf gates and their trees (about 0.45 ns for the gate and 0.3 to 0.5 ns below it) are as in stepping C.
- The unit tree's net has 168 register and 152 gate clock pins in stepping E, against 142, 128 and 8 SRAM pins in
  stepping C: 42 more sinks, in a box of 880 x 925 um. The tree builder made an H-tree of three levels below its
  root (cells ``clkbuf_3_*``) where stepping C's has two, so the shortest path from the gate to a leaf gate takes five
  large cells instead of three.
- The builder then balances every leaf gate's branch, with the delay of its tree, to within its 0.3 ns bound, and
  pads the others to the deepest. The delay-address row gate (182 registers, 1.18 ns from its clock pin to its
  latest register) on the shortest path ends at 3.40 ns, and the padded branches overshoot to 3.57 ns.

The unit trees were built with the leaves' old settings, clusters of 40 sinks within 120 um. With the 400 um
clusters of the leaves, the builder needs fewer clusters and one level fewer.

The spare flops
~~~~~~~~~~~~~~~

The spare grid puts a flop of each clock on the nearest unit gate's net, so that a metal-only change can clock it
without a new clock branch: 84 on ``clk``'s unit nets and 16 on the register unit's (stepping C's has 12). The
builder gives those flops, which have no gate below them, the depth of the gated branches by chains of large cells.
In the register unit's tree (net ``_00929_``, 27 cells and 0.098 mW in the bus-access state after the wide
clusters of trial 3 below), the branch to the spare flops holds 11 cells of 16x and 12x, which draw 0.047 mW in that
state, more than stepping E's excess of 0.020 mW over stepping C there. Stepping C's tree is 15 cells and 0.063 mW. With ``FLOW_SPARE_DELAY``, the tree script takes those flops off the unit nets
before the builder runs, hangs each on the nearest leaf net of its unit's built tree (a net that drives gate or
register clock pins, so the unit's gated clock in its own sense), and brings it within 0.1 to 0.3 ns of its clock's
latest sink by delay cells at its pin, as for the SRAMs. Each spare flop keeps its clock, its reset and its place in
its scan chain; ``make e-spare-check``, ``make e-scan-check``, ``make e-cts-check``, ``make e-equiv`` and
``make e-reset-x-check`` passed on the trial.

Trials
~~~~~~

.. list-table:: Clock tree trials on the placement of 89e00b5's build (route check at the slow corner, flow report, idle check)
   :header-rows: 1

   * - Trial
     - Settings beyond 89e00b5's
     - ``clk`` skew, insertion
     - ``pclk`` skew, insertion
     - Setup ss, hold ff (flow)
     - Full-load cells, quiet and bus-access idle, mW
   * - 89e00b5
     - none
     - 0.629, 3.573 ns (fail)
     - 0.319, 2.583 ns
     - +0.949, +0.070 ns
     - not measured
   * - 1
     - ``clk``'s unit trees with 400 um clusters
     - 0.502, 3.388 ns
     - 0.329, 2.592 ns
     - +1.015, +0.046 ns
     - 15.548; 1.808 and 2.139 (above C)
   * - 2
     - trial 1 with 80 sinks a cluster
     - the same routed DEF and netlist as trial 1
     -
     -
     -
   * - 3
     - both clocks' unit trees with 400 um clusters
     - 0.516, 3.409 ns
     - 0.319, 2.599 ns
     - +0.745, +0.065 ns
     - 15.803; 1.805 and 2.128 (above C)
   * - 4
     - trial 1, and ``pclk``'s unit trees of the free trees' medium cells
     - 0.491, 3.392 ns
     - 0.424, 2.959 ns
     - +0.862, +0.057 ns
     - 15.753; 1.835 and 2.166 (both above C)
   * - 5
     - trial 3, and the spare flops on ``pclk``'s unit net by delay cells
     - 0.506, 3.374 ns
     - 0.513, 2.815 ns
     - +0.885, +0.054 ns
     - 15.643; 1.815 and 2.113 (above C)
   * - 6, final
     - trial 3, and the spare flops on both clocks' unit nets by delay cells
     - 0.497, 3.373 ns
     - 0.504, 2.817 ns
     - +0.979, +0.053 ns
     - 15.556; 1.809 and 2.106
   * - Stepping C
     - release 1.1
     - 0.564, 3.277 ns
     - 0.191, 2.506 ns
     - sign-off +1.204, +0.054 ns
     - 15.502; 1.829 and 2.107

Trial 2 gave the same routed DEF and netlist as trial 1, byte for byte, so the cluster diameter, not the cluster size, set the
depth. Trial 4's medium cells made ``pclk``'s unit tree 0.32 ns later at the tree stage (2.854 ns against 2.539 ns in
trial 3), and the trunk then delayed ``pclk``'s free trees to match, which run in every idle state: its quiet states
rose above stepping C's. In trial 6 the register
unit's tree is 18 cells (0.056 mW in the bus-access state) with 26 delay cells on its 16 spare flops (0.017 mW),
against 27 cells and 0.098 mW in trial 3. Against trial 3, the spare flops' delay cells took 0.35 mW off the
full-load clock power (5.682 mW against 6.032 mW), 0.31 mW of it on ``clk``'s unit nets (trial 5, with
``pclk``'s alone, gave 5.993 mW). ``pclk``'s skew rose
from 0.32 to 0.50 ns, 0.1 ns under its limit, because the register unit's tree ends later without the spare flops
(2.776 ns at the tree stage, against 2.539 ns). The trunk's delay cells on ``pclk``'s free trees grew with it, and
the quiet states are 4 uW above trial 3's.

The bus-access idle state of the final trial is 2.1056 mW against stepping C's 2.1075 mW, 1.9 uW under it. Results
repeat exactly from the same inputs, and a rebuild of the final settings in the build folder gave the same routed DEF
and netlist as the trial. The margin is that small, so any later change to the register unit's tree has to be judged
against this state first.

Final layout and sign-off
-------------------------

The final layout is trial 6 above, built from commit 15fd92c and again, unchanged, by the release 1.3 run. Its whole
sign-off run with ``--record`` ended ``SIGNOFF PASS ofdm_ilv_e: 30 passed; not applicable: frozen, rebuilt, levels,
record`` in 1,205 s, and its rows are in runs/signoff.csv. The tables below are ``make e-power-breakdown`` on that
run beside the stepping C figures of section Where the power goes in stepping C.

.. image:: layout_e.png

.. list-table:: Groups, sign-off power run, in mW
   :header-rows: 1

   * - Group
     - Stepping C
     - Stepping E
   * - Clock network
     - 5.909
     - 5.519
   * - Sequential
     - 3.228
     - 3.349
   * - Combinational
     - 5.369
     - 5.649
   * - SRAMs, own
     - 21.013
     - 5.473
   * - Design power (all less 60 mW)
     - 35.519
     - 19.990

Stepping E's design power is 19.990 mW, 43.7% under stepping C's and 1.31 mW under the goal of 21.3 mW. The report's
estimate was about 19.8 mW (section Pricing the levers): the SRAMs came within 4 uW of it (5.477 mW priced), and the
cells 0.22 mW above it (14.517 mW against 14.296 mW priced).

.. list-table:: Clock networks, sign-off power run, in mW
   :header-rows: 1

   * - Part
     - Stepping C ``clk``
     - Stepping E ``clk``
     - Stepping C ``pclk``
     - Stepping E ``pclk``
   * - Trunk, port to gate inputs
     - 0.295
     - 0.259
     - 0.066
     - 0.070
   * - Free branches
     - 0.521
     - 0.543
     - 0.255
     - 0.249
   * - Unit gates
     - 0.036
     - 0.038
     - 0.001
     - 0.001
   * - Leaf gates
     - 0.445
     - 0.524
     - 0.006
     - 0.006
   * - Leaves between the unit and leaf gates
     - 0.921
     - 1.175
     - 0.000
     - 0.000
   * - Leaves to registers and SRAMs
     - 3.361
     - 2.652
     - 0.002
     - 0.002
   * - All
     - 5.578
     - 5.191
     - 0.331
     - 0.329

Stepping E has 226 leaf gates on ``clk`` against 200, the ten macro gates and the held registers' gates among them.
Its leaves to registers and SRAMs draw 0.71 mW less. Two changes act there, the SRAM clock nets that toggle only when
their macro is selected and the spare flops no longer hung on chains of large cells, and the split between them was
not measured. The trees between the unit and the leaf gates draw 0.25 mW more,
for the larger time interleaver tree.

.. list-table:: Units, sign-off power run, in mW (the SRAMs without the 6 mW each of the IR budget)
   :header-rows: 1

   * - Unit
     - Stepping C
     - Stepping E
   * - Delay address
     - 0.358
     - 0.390
   * - Write scheduler, with the held registers
     - 4.520
     - 5.011
   * - Banks 0 to 7, cells
     - 1.079
     - 0.841
   * - Banks 0 to 7, SRAMs' own
     - 16.751
     - 2.339
   * - Frequency interleaver, cells and its two buffers' own
     - 5.163
     - 4.101
   * - Input stage, subcarrier map, output stage
     - 0.941
     - 0.949
   * - Configuration registers, apply, status crossings
     - 0.449
     - 0.450
   * - Clock tree
     - 5.909
     - 5.519
   * - Spares and top glue
     - 0.350
     - 0.390

The write scheduler, with the held registers, their lookup and the merge, draws 0.49 mW more than stepping C's,
where 0.25 mW was priced, and the banks' cells, whose read-word registers and syndrome trees work on half as many
reads, draw 0.24 mW less, where 0.57 mW was priced. The report's cell estimate missed by about those two figures.
Whether the write scheduler's extra is in the held registers or in the rest of its logic was not split out.

Worst paths by class, from ``make e-worst-paths`` on the same run:

.. list-table:: Worst paths by class, functional mode, stepping E beside stepping C, slack in ns
   :header-rows: 1

   * - Class
     - Check
     - Corner
     - Stepping C
     - Stepping E
   * - half-cycle SRAM read
     - setup
     - ss_100C_1v60
     - 1.204
     - 1.057
   * - into an SRAM
     - setup
     - ss_100C_1v60
     - 2.494
     - 1.742
   * - port
     - setup
     - ss_100C_1v60
     - 2.469
     - 2.231
   * - crossing bound
     - setup
     - ss_100C_1v60
     - 5.203
     - 4.954
   * - scan
     - output setup
     - ss_100C_1v60
     - 5.195
     - 5.318
   * - reset
     - recovery
     - ss_100C_1v60
     - 5.210
     - 4.672
   * - clock gate enable
     - setup
     - ss_100C_1v60
     - 2.038
     - 1.635
   * - register to register
     - setup
     - ss_100C_1v60
     - 1.408
     - 1.163
   * - half-cycle SRAM read
     - hold
     - ff_n40C_1v95
     - 7.500
     - 7.615
   * - into an SRAM
     - hold
     - ff_n40C_1v95
     - 0.264
     - 0.323
   * - port
     - hold
     - ff_n40C_1v95
     - 0.054
     - 0.044
   * - scan
     - hold
     - ff_n40C_1v95
     - 0.094
     - 0.077
   * - reset
     - removal
     - ff_n40C_1v95
     - 0.294
     - 0.396
   * - clock gate enable
     - hold
     - ff_n40C_1v95
     - 0.416
     - 0.378
   * - register to register
     - hold
     - ff_n40C_1v95
     - 0.063
     - 0.077

Every class meets its check with margin. The path into an SRAM lost 0.75 ns against stepping C: the SRAMs' clock
pins stand behind their own gates and delay cells, 0.1 to 0.3 ns under the latest register, where stepping C hung
them on its register leaves. The path itself was not traced further. Hold at the ports is the thinnest, +0.044 ns
from ``apb_pwdata`` at the fast corner, against +0.054 ns in stepping C.

Idle states and SRAM accesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make e-idle-power`` on the final layout measured 15.556 mW of cells at full load and 1.809 mW (11.63%) after reset,
1.809 mW (11.63%) configured, 1.808 mW (11.62%) after the workload and 2.106 mW (13.54%) during back-to-back
register traffic. ``make e-idle-against-c`` holds each state to stepping C's (1.829, 1.829, 1.828 and 2.107 mW) and
passed.

The SRAMs' accesses per cell on the workload run (whole sign-off window, 32,400 cells), counted at the macro pins by
``make c-sram-accesses`` and ``make e-sram-accesses`` on each stepping's RTL:

.. list-table::
   :header-rows: 1

   * - Macros
     - Stepping C ``clk0`` edges
     - Stepping E ``clk0`` edges
     - Stepping C reads and writes a cell, each macro
     - Stepping E reads and writes a cell, each macro
   * - Banks 0 to 7
     - 32,928 each
     - 4,268 to 4,412
     - 0.116 to 0.119 each
     - 0.058 to 0.060 each
   * - Buffers 0 and 1
     - 33,314 each
     - 24,312 each
     - 0.500 and 0.250
     - 0.500 and 0.250
   * - Clock edge power, all ten
     - 20.776 mW
     - 5.242 mW
     -
     -

The banks' clear at reset (523 writes each) is in both. A bank takes one clock edge an access in stepping E, plus one
idle edge, and a buffer 12 idle edges, where stepping C clocked every bank 24,701 to 24,917 times without an access.

Targets at release 1.3
----------------------

The figures are from the release 1.3 run of commit 00769ee (runs/release.rst, section Release 1.3), whose routed
block is the one recorded in runs/signoff.csv by ``signoff run signoff/ofdm_ilv_e.toml --record`` on the layout of
commit 15fd92c.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Source
   * - Workload power less 60 mW
     - at most 21.3 mW (40% under stepping C's 35.52 mW)
     - 19.990 mW, 43.7% under stepping C: SRAMs 5.473 mW (stepping C 21.013), clock network 5.519 (5.909), sequential 3.349 (3.228), combinational 5.649 (5.369)
     - sign-off power, make e-power-breakdown
   * - Die
     - stepping C's, 2926.52 x 1950.24 um
     - the same (5,707,416 um2), core 2886.04 x 1912.16 um
     - sign-off goals
   * - Utilization
     - from the outline
     - 56.8% at the floorplan, 59.4% at sign-off (cells 430,350 um2 with the macros and their halos)
     - floorplan report, sign-off size
   * - Function
     - stepping B's, cycle-exact with stepping C at every port
     - 0 mismatches in the lockstep on all fifteen runs; unchanged units proved equal to stepping C's
     - make e-lockstep, make e-unit-equiv
   * - Bench
     - stepping C's fifteen runs
     - all pass on RTL and gate level, lines and branches 100%, mutants 28 of 30 caught (survivors in runs/mutants.rst, section Stepping E)
     - sign-off bench, gatesim, coverage, mutants
   * - Core clock, setup at ss, 5% OCV, 0.37 ns
     - slack at least 0
     - +1.058 ns (shift mode +3.144 ns, the reset bypass's recovery)
     - sign-off slack
   * - Hold at ff
     - slack at least 0
     - +0.044 ns
     - sign-off slack
   * - Clock skew and insertion, ``clk``
     - 0.6 ns and 3.5 ns
     - 0.497 ns and 3.373 ns (``pclk`` 0.504 and 2.817 ns); at tt 0.270 and 1.830 ns, at ff 0.177 and 1.217 ns
     - make e-route-check, make e-clock-corners
   * - Static IR drop
     - 2.5% at 6 mW per SRAM
     - 0.206% (3.70 mV), an estimate
     - sign-off ir
   * - Sustained rate
     - at least 1000 cells per kcycle
     - 1000
     - sign-off goals
   * - Latency beyond the delay
     - at most 14 cycles
     - 9 cycles
     - sign-off goals
   * - Idle power
     - under 15% of full-load cell power, no state above stepping C's in mW
     - after reset 11.6% (1.809 mW), configured 11.6%, after the workload 11.6%, register traffic 13.5% (2.106 mW) of 15.556 mW; stepping C 1.829 and 2.107 mW
     - make e-idle-power, make e-idle-against-c
   * - Spare cells
     - at least 2% of cell area, flops on both clocks and the scan chains
     - 2.57% of the routed cell area (11,068 of 430,350 um2), 109 spare flops clocked, reset and stitched into the scan chains, on both clocks, and two reserved groups of four flops (stepping C 2.43%)
     - make e-spare-check
   * - Scan
     - eight chains
     - eight, each shifted through
     - make e-scan-check
   * - DRC, LVS, antennas
     - clean
     - clean
     - sign-off drc, lvs, antenna

The register traffic state is 1.9 uW under stepping C's, the thinnest margin of stepping E. The earlier layouts that
missed are in section Layouts.
