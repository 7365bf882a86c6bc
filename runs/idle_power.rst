Idle power
==========

The specification holds the block's standard-cell power with clocks running and no cells to under 15% of its
full-load standard-cell power. The sign-off command measures total power over the whole workload, not this ratio,
so ``make idle-power`` measures it. It reads a routed database and fails above the limit.

What is run
-----------

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - What it does
   * - Netlist
     - ``checks/netlist.tcl``
     - writes the routed database's netlist without taps and fill, as the netlist checks do
   * - Workload run
     - ``checks/idle_power_top.sv``
     - runs the bench's workload run (``+test=workload``) on that netlist in the project's simulator, with the kit's
       functional cell models and the bench's SRAM and clock gate models, at the constraints' ``clk`` period of
       12.207 ns, and dumps the block and the pins of every cell
   * - Windows
     - ``checks/vcd_window.py``
     - cuts the dump into the full-load window and the four idle windows that the run prints, and checks ``clk``'s
       period in each
   * - Power
     - ``checks/idle_power.tcl``
     - takes the cell power of each window and the ratio of each idle state to full load

The wrapper top writes the dump, so the bench itself writes no file. It also writes a checkpoint of every value each
10 us, so that a window late in the run opens without a replay of the whole dump. The run prints the start and end of
every window as a figure, and a missing or repeated one stops the check. The windows follow each other in the run
as the table lists them:

.. list-table::
   :header-rows: 1

   * - Window
     - From
     - To
     - What runs
   * - Full load
     - ``load_start_ns`` 182,207 ns
     - ``load_end_ns`` 413,036 ns
     - 18,908 cycles, symbols 16 to 35 at one cell a cycle
   * - ``after_workload``
     - ``idle_start_ns`` 414,309 ns
     - ``idle_end_ns`` 438,725 ns
     - 2,001 cycles after the last cell has left, configured, with the APB bus quiet
   * - ``apb``
     - ``idle_apb_start_ns`` 440,727 ns
     - ``idle_apb_end_ns`` 465,143 ns
     - 2,000 cycles of register traffic with no cells, as below
   * - ``reset``
     - ``idle_reset_start_ns`` 474,983 ns
     - ``idle_reset_end_ns`` 499,399 ns
     - 2,000 cycles after a reset of both domains and the store clear, unconfigured, with the APB bus quiet
   * - ``configured``
     - ``idle_configured_start_ns`` 501,987 ns
     - ``idle_configured_end_ns`` 526,403 ns
     - 2,000 cycles after the workload's configuration is applied again, before the first cell

The register traffic repeats one round back to back, the busiest that the bench's bus master drives (a transfer
every three ``pclk`` cycles). A round reads ``STATUS``, ``IRQ_STATUS`` and the four error counters, writes
``IRQ_MASK`` (all interrupt bits, then none in the next round), clears every ``IRQ_STATUS`` bit, and stages the
next configuration in ``DEPTH``, ``ACTIVE``, ``PLC``, ``COUNTS`` and the bands and pilots that differ from the
staged ones, without an apply. Rounds alternate between N = 900 (the running configuration) and N = 600 at M = 8
with three bands, four pilots and the PLC. About 21 rounds fall in the window, and every read is checked. Software
that polls less often draws less.

The reset and configured states are taken after the workload, with a reset of both domains, so that the full-load
window and the figures that sign-off records keep their times. After the reset every register that has a reset holds
its reset value and the store is cleared, as after power-up. Registers without a reset keep the workload's values
where power-up would leave them unknown.

Each window opens with the value of every signal at its start. The power step reads the routed database, the
typical corner ``tt_025C_1v80`` (the sign-off command's default for power) with the SRAM's typical view, the
functional constraints with propagated clocks, and parasitics extracted from the database with the flow's rules for
that corner. It reads the full-load window, then each idle window. Every window must declare the same signals, and
every pin must take its activity from the simulation, or the check stops. The cell power is the sum of the clock,
sequential and combinational groups. The ten SRAM macros are left out of every window. Each state is printed with
its ratio, and the check fails if any one reaches the limit.

You run it on another routed database with ``POWER_DATABASE=PATH``, and with another limit with
``POWER_LIMIT_PCT``. It reads the database as it stands and never starts the layout flow, so you build the database
first with ``make route``. ``make idle-power-bad`` runs the check on the bad inputs below, each of which must fail.

Results
-------

The figures come from two routed databases in ``build/ofdm_ilv``, the one of commit f01c0fe and the one of commit
64d6ab1, which adds the spare clusters and the threshold tap buffers. The first ran with the bench of commit
f26c0bb and the second with that of 64d6ab1, and the workload run passes on both netlists. The check fails on
both. On the second it gives::

   vcd window: idle_power_top.bench.dut.clk 18908 rising edges, 12.2080 ns apart
   vcd window: idle_power_top.bench.dut.clk 2001 rising edges, 12.2019 ns apart
   idle power: build/ofdm_ilv/final.odb at typical tt_025C_1v80, functional constraints
   idle power: load 17.047 mW of cells (clock 7.579, sequential 3.664, combinational 5.805), SRAMs 22.858 mW left out, 114156 pins from the simulation
   idle power: idle 7.211 mW of cells (clock 5.681, sequential 1.403, combinational 0.128), SRAMs 22.801 mW left out, 114156 pins from the simulation
   FAIL idle power 42.3% of full-load cell power, limit 15.0%

.. list-table::
   :header-rows: 1

   * - mW
     - Full load, f01c0fe
     - Idle, f01c0fe
     - Full load, 64d6ab1
     - Idle, 64d6ab1
   * - Clock
     - 6.845
     - 5.128
     - 7.579
     - 5.681
   * - Sequential
     - 3.272
     - 1.067
     - 3.664
     - 1.403
   * - Combinational
     - 5.353
     - 0.121
     - 5.805
     - 0.128
   * - Cells
     - 15.470
     - 6.315
     - 17.047
     - 7.211
   * - SRAMs, left out
     - 22.859
     - 22.801
     - 22.858
     - 22.801
   * - Idle against full load
     -
     - 40.8%
     -
     - 42.3%

Cause
-----

The clock gates stop the registers they are meant to stop. In the idle window of the f01c0fe database, 7,138 of the 7,448 flops
see no clock edge and combinational power falls to 0.12 mW. The 310 flops that are still clocked (218 on ``clk``,
92 on ``pclk``) sit in the units' control logic, the APB registers and the synchronizers.

What stays is the part of the clock trees above the 260 clock gates. Its buffers and inverters, most of them
``clkbuf_16`` and ``buf_16``, drive every gate, the ten SRAM clock pins and the ungated flops at every edge. With the
gates they make the idle clock group 5.1 mW, which is 33% of full-load cell power on its own. Gating closer to the
leaves cannot bring the ratio under 15%. Stopping the large branches nearer the root when no cell moves, the SRAM
clocks included, is the change that could. It is made in the two attempts below.

The 64d6ab1 database draws more in both windows. Its idle sequential power rose by 0.34 mW, which the added spare
flops may account for. The two were not separated.

Coarse clock gates, not kept
----------------------------

A clock gate was tried near the root of each unit that is idle when no cell moves, so that the tree below it stops
as well. Its enable is the unit's own work in flight, ORed with the valid of the register that offers it a cell, and
it takes the same test enable as the leaf gates.

.. list-table::
   :header-rows: 1

   * - Unit
     - Enable of its gate
     - Below it
   * - Time interleaver
     - offered cell, check stage full, base engine, reset clear, read or merge stage full, a queue not empty, output
       buffer not empty, an injection or an event flag standing
     - 96 leaf gates, the eight bank clock pins and every other register of the unit
   * - Frequency interleaver
     - offered cell, read issue, either read stage full, rotation step, an injection or an event flag standing
     - 5 leaf gates, both buffer clock pins and every other register of the unit
   * - Configuration apply
     - a merge under way, or a read take
     - the 58 leaf gates, while the state machine and the request synchronizer stay on the free clock
   * - APB staging (runs C and D)
     - an APB write
     - the 56 gates of the staging registers and tables

In runs B to D the spare flops of each cluster also take the clock of the unit below which most of their
neighbours lie, rather than the root clock. All runs start from commit 5752fb8 and go through routing in
``build/idle``, and each is judged by ``make idle-power`` and ``make route-check`` on its own database.

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Full load, mW
     - Idle, mW (clock, sequential, combinational)
     - Idle against full load
     - ``clk`` skew, insertion
   * - Before, commit 64d6ab1
     - ``build/ofdm_ilv``
     - 17.047
     - 7.211 (5.681, 1.403, 0.128)
     - 42.3%
     -
   * - A, three unit gates
     - ``build/idle/ofdm_ilv``
     - 16.864
     - 4.345 (3.331, 0.879, 0.135)
     - 25.8%
     - 0.387 ns, 3.527 ns
   * - B, A and spare flops on unit clocks
     - ``build/idle/try2/ofdm_ilv``
     - 16.691
     - 3.340 (2.602, 0.610, 0.128)
     - 20.0%
     - 0.372 ns, 3.727 ns
   * - C, B and the APB write gate
     - ``build/idle/try4/ofdm_ilv``
     - 16.157
     - 2.719 (1.995, 0.586, 0.138)
     - 16.8%
     - 0.399 ns, 3.924 ns
   * - D, C with a tree skew aim of 0.5 ns
     - ``build/idle/try5/ofdm_ilv``
     - 16.412
     - 2.776 (2.052, 0.586, 0.137)
     - 16.9%
     - 0.572 ns, 3.977 ns

No run meets the specification's 15%, and every one misses its 3.5 ns insertion limit, so the change was not
kept. Setup and hold pass at both corners in every run (run A: slow setup WNS 0.834 ns, slow hold 0.369 ns, fast
hold 0.061 ns). The idle SRAM power, which the ratio leaves out, falls from 22.8 mW to 0.18 mW in every run.

In run C's idle window, the tree above the unit gates still draws most of the power. Its 61 buffers on ``clk`` take
1.55 mW and the 26 on ``pclk`` take 0.41 mW, ahead of the status synchronizers at 0.24 mW and the APB registers at
0.17 mW. The tree builder balances the free-running sinks (the input and output stages, the synchronizers, the apply
state machine and some spares) against the sinks behind two gates. It pads their branches to 11 to 14 levels of
large buffers, and these toggle at every edge. Balancing against the extra gate level also raises the insertion
delay, to 3.92 ns in run C against 3.5 ns. A tree skew aim of 0.5 ns (run D) pads less, but the ratio does not
improve.

The bench passed with the change (``make bench``, all 11 runs, and ``make bench-random`` and ``make bench-sim`` on
run A's RTL). ``make unit`` passed five of its six benches and failed in ``freq_map_tb``. That bench ties the test
enable low and starts in reset, so the registers behind the stopped unit gate never take their reset values. It
passes with the gate held open. The top holds every gate open in reset, so the whole-block runs do not show this.
Sign-off's bench, coverage and mutant runs were not made.

Attempt 2, unit gates behind a trunk of each clock
--------------------------------------------------

The unit gates were made again from the description above, through ``clock_gate`` with the leaf gates' test enable,
in commit 8d89587. The time interleaver's gate and the frequency interleaver's gate stand in the top, and the
subcarrier map takes the frequency interleaver's clock, since it steps only with that unit's reads. The merge gate
of ``config_apply`` covers the staging reads and the pending list. Its merge registers' own gate has the same
enable, and its read-side copy's gate drives 1,414 registers, the deepest tree of the block, so both stay on the
free clock. The APB staging gate opens on an APB write. The commits 2c1376b and f1b7626 change the spares and the
clock trees, and every run below starts from an empty ``build/ofdm_ilv`` of this branch.

The enables
~~~~~~~~~~~

Each enable is the unit's work in flight. Each term was taken out of a copy of the RTL in turn and the whole bench
was run on it:

.. list-table::
   :header-rows: 1

   * - Gate
     - Terms whose removal fails a bench run
     - Terms that no input can show
   * - time interleaver
     - offered cell, check stage, reset clear, read stage, merge stage, output buffer, a queue not empty, injection
       taken
     - injection done
   * - frequency interleaver
     - offered cell, read issue, both read stages, corrected event, injection taken, uncorrectable event
     - injection done
   * - configuration apply
     - merge under way
     -
   * - APB staging
     - APB write
     -

Five of these terms at first failed no run, because their removal shows only when the unit falls idle in the cycles
right after the term's event, and no run stopped the input there. The ``pauses`` run now does. Three of the five
are caught by it, and the two injection-done terms can never be the only term that keeps a clock, as shown below.

.. list-table::
   :header-rows: 1

   * - Gate and term
     - What the removal does
     - Caught by
   * - time interleaver, a queue not empty
     - Words that ``TEST.QUEUE_HOLD`` keeps in the queues stay there after the hold is cleared, until the next cell
       arrives, so a store injection armed meanwhile is not applied.
     - ``pauses``: a store injection armed under the hold with the input stopped must be applied once the hold is
       cleared
   * - time interleaver, injection taken
     - The taken flag stays set after the request falls, so the next store injection is never applied and a third
       is refused.
     - ``pauses``: three store injections, the input stopped after every single cell, each must be applied and
       counted
   * - frequency interleaver, uncorrectable event
     - The event pulse of the last read stands while the clock is stopped, and the counter counts on.
     - ``pauses``: a double error in each buffer at N = 2, whose second read is the last before the input stops,
       must count exactly two events
   * - time interleaver, injection done
     - nothing
     - no input can show it
   * - frequency interleaver, injection done
     - nothing
     - no input can show it

The three caught terms are planted as faults of the sign-off configurations of both steppings
(``tests/faults/time_gate_queue.patch``, ``time_gate_injection_taken.patch`` and
``frequency_gate_uncorrectable.patch``). Each must turn a passing bench run into a failing one. With
``signoff run signoff/ofdm_ilv.toml --only bench,faults`` every one of them failed ``pauses`` and no other run::

   PASS  bench        16 of 16 items passed, 17 s
   PASS  faults       3 of 3 items passed, 56 s
   time_gate_queue:              [31672.3 ns] ERROR pauses: injection into a held write: register 028 never reached 00000000 under mask 80000000 (last 80000008)
   time_gate_injection_taken:    [15832.3 ns] ERROR pauses: store injection 1 still armed after 16 single cells
   frequency_gate_uncorrectable: [16872.3 ns] ERROR pauses: buffer 0 double at the last read, counter 3: register 03c reads 00000011, expected 00000002 (mask ffffffff)

Stepping B's configuration gave the same, with the queue fault's error at 31692.3 ns. The error lines are the first
of each fault's ``pauses`` log in the check's folder.

The queue term was first thought to guard against a queue left at its ready threshold when the stream pauses, which
would hold ``in_ready`` low. That case was not reproduced. The edge after the last word is queued is always clocked
by the output buffer's term, and at that edge a queue at the ready threshold writes one word, because the hold lets
go there and no read competes.

Neither injection-done term is ever needed. In the write scheduler both flags are set by the same take, and the next
states are ``inject_done <= inject_take`` and ``inject_taken <= inject_take | (inject_taken & inject_valid)``. In
the frequency interleaver they are ``inject_done <= inject_hit`` and ``inject_taken <= inject_valid &
(inject_taken | inject_hit)``, where a hit needs ``inject_valid``. So after every edge of the unit's clock, done set
means taken set, and both are cleared by the same reset. Both registers are on the unit clock itself, so between
edges they hold their values and this stays true. The enable's ``inject_taken | inject_done`` therefore always equals
``inject_taken``, and taking out ``inject_done`` changes no signal. The two terms stay in the RTL. As a check, the
whole bench, ``pauses`` included, passed on a copy with each of them taken out.

With the ``pauses`` run added, ``signoff run --only lock,design,bench,coverage,mutants,faults`` passed every group
for stepping A (3 min 18 s: 100% of lines and branches, 28 of 30 mutants and 20 of 20 in control logic, survivors
12 and 21 as before) and for stepping B (4 min 29 s, with ``make unit`` running beside it: 28 of 30 and 19 of 20,
survivor 96 as before). ``make unit`` (six benches, 4 min 1 s), ``make bench-random`` (48 runs) and
``make bench-sim`` (12 runs) passed. The layout, gate-level runs and the rest of sign-off were not run, because
only the bench changed.

Three terms of the first version were dropped because others cover them. The base engine needs no term, since every
cell takes a clock edge, so the engine stays as far ahead of the cells as with a free clock. A store event pulse
always comes with a cell into the output buffer, whose term keeps the clock for one more edge, and the rotation step
follows a read, which the first stage's valid covers. With those taken out the bench still passes.

First routed result
~~~~~~~~~~~~~~~~~~~

The first trunk put a root buffer for ``clk`` at mid-height in the scheduler channel and the unit gates, the two deep
gates of the free clock and one buffer for the rest beside it. The leaf trees were built first and each tap's tree
alone, and delay cells beside the early taps brought them up to the latest. It missed both limits::

   FAIL clk skew 0.602 ns, limit 0.600 ns
   FAIL clk insertion 3.653 ns, limit 3.500 ns
   FAIL idle power 16.1% of full-load cell power, limit 15.0%

The power report's cells, summed by kind over the idle window, gave the cause of the power. The tree of the free
registers took 1.42 mW of the 2.82 mW with 63 large cells, because 26 spare clusters, most of them in the
configuration region, voted for the free clock (their neighbours sit behind the free clock's gates) and spread 111
registers over the whole channel. The skew came from the SRAM clock pins, which the builder put on a tree of their
own, 0.6 ns before the latest registers of their unit. The insertion came from the root buffer, 0.40 ns behind a
slow edge from the port wire, on the path of the latest taps.

The correction
~~~~~~~~~~~~~~

- A spare flop takes the unit clock of its neighbours or else the clock of their outermost gate. 100 of the 101
  clusters now stop with a unit.
- Each SRAM clock pin is taken off its unit's net while the tree is built and hung on the nearest register leaf of
  that tree.
- A tap whose tree ends within the root's 0.4 ns of the longest one takes the trunk ahead of the root.
- Delay cells never take a tap past the clock's latest register.
- The free trees take wider clusters, their leaves are sized down to ``clkbuf_4`` or ``clkbuf_8`` within a slew of
  0.14 ns, and they are kept from repair, which had sized them up again.

Several routed runs were made on the way to it, and three settings were tried on the trees alone and dropped. None
of these is a setting of the kept flow:

.. list-table::
   :header-rows: 1

   * - Run
     - Full load, mW
     - Idle, mW
     - Idle against full load
     - ``clk`` skew, insertion
   * - first trunk
     - 17.488
     - 2.821
     - 16.1%
     - 0.602 ns, 3.653 ns
   * - spares, SRAM pins, taps ahead of the root, medium cells for the free trees
     - 16.653
     - 2.521
     - 15.1%
     - 0.573 ns, 3.506 ns
   * - and ``clkbuf_4`` for the free trees' tap buffers, not kept
     - 16.807
     - 2.743
     - 16.3%
     - 0.551 ns, 3.807 ns
   * - and no delay cell past the latest
     - 16.580
     - 2.514
     - 15.2%
     - 0.483 ns, 3.372 ns
   * - and the free leaves sized down and kept
     - 16.029
     - 1.934
     - 12.1%
     - 0.499 ns, 3.383 ns

The builder itself sized the free trees up: given only medium cells, it still placed ``buf_16`` leaves with four to
eight registers each, and keeping the trees from repair alone changed nothing. A cluster diameter of 250 um
(3.77 ns), a slew aim of 0.22 ns (3.70 ns) and hand-placed repeaters on the port wire (3.96 ns, because the port's
driver then drives half the wire) all made the insertion at the tree stage worse, and were dropped.

Result
~~~~~~

With the three covered terms taken out, the RTL of commit 8d89587 was built again to the route from an empty build
folder (21,383 cells). ``make route route-check`` and ``make idle-power`` on it give::

   clock tree: clk has 6401 sinks, 10 of them SRAM clock pins
   pass clk skew 0.500 ns, limit 0.600 ns
   pass clk insertion 3.132 ns, limit 3.500 ns
   pass pclk skew 0.440 ns, limit 0.600 ns
   pass pclk insertion 2.519 ns, limit 3.500 ns
   idle power: load 15.618 mW of cells (clock 6.499, sequential 3.458, combinational 5.661), SRAMs 21.998 mW left out, 118898 pins from the simulation
   idle power: idle 1.896 mW of cells (clock 1.195, sequential 0.563, combinational 0.138), SRAMs 0.177 mW left out, 118898 pins from the simulation
   pass idle power 12.1% of full-load cell power, limit 15.0%

.. list-table::
   :header-rows: 1

   * - Run
     - Full load, mW
     - Idle, mW (clock, sequential, combinational)
     - Idle against full load
     - ``clk`` skew, insertion
     - Setup WNS, slow
     - Hold WNS, fast
   * - Before, commit 64d6ab1
     - 17.047
     - 7.211 (5.681, 1.403, 0.128)
     - 42.3%
     - 0.279 ns, 3.251 ns
     - 0.616 ns
     - 0.067 ns
   * - Attempt 1, run C (not kept)
     - 16.157
     - 2.719 (1.995, 0.586, 0.138)
     - 16.8%
     - 0.399 ns, 3.924 ns
     -
     -
   * - Attempt 2, commit f1b7626
     - 15.618
     - 1.896 (1.195, 0.563, 0.138)
     - 12.1%
     - 0.500 ns, 3.132 ns
     - 0.799 ns
     - 0.074 ns

Setup and hold are the route stage's report on the extracted block. Hold at the slow corner is 0.363 ns and both TNS
are zero. In the idle window the cells summed by kind give 0.57 mW for the free register trees of both clocks
(52 cells), 0.25 mW for the six trunk buffers, 0.16 mW for the port wires' repeaters, 0.14 mW for the free gates'
trees and 0.04 mW for the nine delay cells. The free registers' own clock pins take most of the 0.56 mW of
sequential power. The largest single cells are the two free tap buffers of ``clk`` (``clkbuf_16``, 0.09 mW each).
Full-load power also fell, by 1.9 mW against the first trunk, mostly in the free trees, which toggle in both windows.

What was run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the final RTL and database: ``make bench`` (11 runs), ``make bench-random`` (44), ``make bench-sim`` (11) and
``make unit`` (six benches) pass, and ``make equiv`` proves the placed netlist equal to the RTL.
``make scan-check`` and ``make reset-x-check`` pass on the routed netlist, and ``make ci-flow`` and
``make spare-check`` pass. ``make eco eco-equiv`` applies both changes of stepping B to the routed database, with
the nets found as before (change (a) 16 taps moved, change (b) 10 spares), and proves the result equal to the
twice-patched RTL.

Sign-off's slack check on the routed DEF (``--only slack``) passed all 45 items with 0.851 ns of setup and
0.059 ns of hold slack. Its electrical check passed. Its clock check failed on two pins::

   fail slew/func/tt_025C_1v80: 153.13 ps (at most 150), u_time_interleaver.u_bank_7.read_pending$_DFF_PP0_/CLK; 2 of 7557 pins over

That leaf also carries bank 7's SRAM clock pin, 269 um from its driver, so hanging the SRAM pins on register leaves
costs the clock slew there. A buffer of its own for each SRAM pin, beside the leaf's driver, was tried and not kept:
routed, it gave 0.606 ns of ``clk`` skew (over the limit by 6 ps), 3.228 ns of insertion and 12.0% idle power.
The clock slew of sign-off therefore stays open on this attempt, and ``build/ofdm_ilv`` now holds that trial's
database, not the one of commit f1b7626.

Not run: a whole sign-off, the GDS checks, ``make eco-xor`` and ``make eco-bench``, and the equivalence of the
routed netlist of stepping A by itself (the trunk moves clock pins after placement, and only stepping B's routed
netlist, which contains them, was proved). The bench's gaps above were not
closed on this attempt. The ``pauses`` run closed them later (section The enables). The idle window is still the one
state after the workload.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - each idle state in turn given the full-load window (``make idle-power-bad``)
     - ``FAIL idle power reset 100.0% of full-load cell power, limit 15.0%``, and likewise ``configured``,
       ``after_workload`` and ``apb``, each the only failing state of its run
   * - the run's log without one of the eight idle figures, each in turn (``make idle-power-bad``)
     - ``FAIL 0 figures idle_reset_start_ns in build/power/ofdm_ilv_final/bad/workload.log``, and likewise the
       other seven
   * - the run's log with ``idle_apb_start_ns`` twice (``make idle-power-bad``)
     - ``FAIL 2 figures idle_apb_start_ns in build/power/ofdm_ilv_final/bad/workload.log``
   * - windows swapped, so that idle reads as full load, before the idle states were added
     - ``FAIL idle power 245.0% of full-load cell power, limit 15.0%``
   * - a clock period of 10 ns given to the cut
     - ``FAIL idle_power_top.bench.dut.clk runs at 12.2019 ns in ..., not 10 ns``
   * - an idle window that ends after the dump
     - ``FAIL the dump ends at tick 439512310, before the window 414309000 to 500000000 ends``
   * - an idle window with one signal renamed in its header
     - the power step stops, the two windows declare different signals
   * - a database that does not exist
     - make stops, with no rule for it
   * - a limit of 50%
     - ``pass idle power 40.8% of full-load cell power, limit 50.0%``, on the f01c0fe database

Run time
--------

From an empty ``build/power`` the check took 52 s on an idle machine (netlist 1 s, workload run 12 s, windows 11 s,
power 27 s), and 105 s on the 64d6ab1 database with the machine shared. On that database the dump is 930 MB and the
full-load window 530 MB. With the four idle states, on the database of commit 2a12942, it took 50 s from an empty
``build/power`` with the machine shared (workload run 10 s, power 26 s), and the dump is 949 MB.
``make idle-power-bad`` takes 4 minutes, most of it in its four power runs. The check can join CI, but CI builds no
routed database, so for now it stands beside ``make signoff``.

Not checked
-----------

The simulation has no delays, so glitches are not counted. Only the typical corner is taken. The SRAMs' own power
rests on their typical view and is left out, but their clock pins load the tree, and that load is counted. The
register traffic is one mix at the bus master's busiest rate. An apply, an error injection and the ``TEST``
register are not part of it, and the idle states after a reset of one domain alone are not measured. Taps and fill
are in the database and add only their leakage. The window bounds are whole nanoseconds, as the bench prints them. ``make signoff`` runs the check,
and ``make test`` does not, because CI builds no routed database.

Unit gates on trunks of their own, kept
---------------------------------------

The second attempt keeps the unit gates of the first and changes the clock structure, which was the cause of its
miss. Each clock gets a trunk of its own (doc/floorplan.rst, section Clock trees). Each unit gate is a tap of the
trunk, and each tap's tree is built alone, so the builder no longer pads the free-running branches to the depth of
the gated ones. The free trees are built with wide clusters and small leaf buffers, the SRAM clock pins hang on
their unit's register leaves, and delay cells on the trunk bring the early taps up to the clock's latest arrival.
The spare flops take the unit clock of most of their neighbours (100 of 101 clusters). The unit gates are those of
the first attempt, with each enable the unit's work in flight. Of its 19 terms, removing any one of 14 failed a
bench run on this build, and removing any one of 17 fails one since the ``pauses`` run was added. The other two are
never needed (section The enables).

.. list-table::
   :header-rows: 1

   * - Database
     - Full load, mW
     - Idle, mW (clock, sequential, combinational)
     - Idle against full load
     - ``clk`` skew, insertion
     - ``pclk`` skew, insertion
   * - c1c38e8, before
     - 17.375
     - 7.723 (6.193, 1.403, 0.127)
     - 44.5%
     - 0.315 ns, 3.303 ns
     - 0.113 ns, 1.943 ns
   * - 2a12942, unit gates and trunks
     - 15.875
     - 1.899 (1.195, 0.563, 0.141)
     - 12.0%
     - 0.462 ns, 3.147 ns
     - 0.436 ns, 2.529 ns

Both figures come from ``make idle-power`` and ``make route-check`` on the routed database of ``build/ofdm_ilv``.
The route stage gives a slow setup slack of 0.598 ns and a fast hold slack of 0.072 ns. On the same database the
scan shift, the four-state reset check, the spare check (2.72% of cell area, 101 clusters), stepping B's changes,
their proof and both of stepping B's benches passed.

The first routed build of this change (merge commit 848fe9e) measured 12.1%, with ``clk`` at 0.500 ns of skew and
3.132 ns of insertion, but sign-off's clock check failed it: two register clock pins on the leaf that also drove
the clock pins of banks 6 and 7 reached 153 ps of slew at the typical corner, against 150 ps. Each leaf now takes one
SRAM at most, and sign-off's clock and slack checks pass on the rebuilt block.

Idle states
-----------

The specification's idle is clocks running and no cells, which the block meets in more than one state. The check
now measures four of them from the one workload run and judges each against the same full-load window: after reset
before any configuration, configured before the first cell, after the workload, and during register traffic. The
figures below come from ``make idle-power`` of commit 5be7950 (bench of commit 4fe3bd9) on the routed database of
commit 2a12942 in ``build/ofdm_ilv``, whose RTL, flow and constraints are those of this commit. The workload run
passed on the routed netlist::

   idle power: load 15.875 mW of cells (clock 6.542, sequential 3.461, combinational 5.872), SRAMs 21.996 mW left out, 117874 pins from the simulation
   idle power: reset 1.901 mW of cells (clock 1.195, sequential 0.563, combinational 0.143), SRAMs 0.177 mW left out, 117874 pins from the simulation
   idle power: configured 1.901 mW of cells (clock 1.195, sequential 0.563, combinational 0.143), SRAMs 0.177 mW left out, 117874 pins from the simulation
   idle power: after_workload 1.899 mW of cells (clock 1.195, sequential 0.563, combinational 0.141), SRAMs 0.177 mW left out, 117874 pins from the simulation
   idle power: apb 2.273 mW of cells (clock 1.349, sequential 0.614, combinational 0.311), SRAMs 0.177 mW left out, 117874 pins from the simulation
   pass idle power reset 12.0% of full-load cell power, limit 15.0%
   pass idle power configured 12.0% of full-load cell power, limit 15.0%
   pass idle power after_workload 12.0% of full-load cell power, limit 15.0%
   pass idle power apb 14.3% of full-load cell power, limit 15.0%

.. list-table::
   :header-rows: 1

   * - Window
     - Clock, mW
     - Sequential, mW
     - Combinational, mW
     - Cells, mW
     - Against full load
   * - Full load
     - 6.542
     - 3.461
     - 5.872
     - 15.875
     -
   * - After reset, unconfigured (``reset``)
     - 1.195
     - 0.563
     - 0.143
     - 1.901
     - 12.0%
   * - Configured, before the first cell (``configured``)
     - 1.195
     - 0.563
     - 0.143
     - 1.901
     - 12.0%
   * - After the workload (``after_workload``)
     - 1.195
     - 0.563
     - 0.141
     - 1.899
     - 12.0%
   * - Register traffic, no cells (``apb``)
     - 1.349
     - 0.614
     - 0.311
     - 2.273
     - 14.3%

Before this change only the state after the workload was measured, at the same 12.0% (1.899 of 15.875 mW). The
state after reset and the configured state draw the same to within 0.002 mW, so a configuration in force adds no
clocked register while no cell moves.

Register traffic is the highest at 14.3%, 0.7 points under the limit. Summed by kind and by unit from the power
report's instances, against the window after the workload, its 0.374 mW more is:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - After the workload, mW
     - Register traffic, mW
   * - clock tree below the APB staging gate
     - 43
     - 0.000
     - 0.122
   * - repair buffers, the largest on the ``apb_pwdata`` nets to the staging registers
     - 157 that rise
     - 0.118
     - 0.222
   * - ``config_regs`` flops and clock gates
     - 1,182
     - 0.169
     - 0.233
   * - port input buffers
     - 69
     - 0.023
     - 0.046
   * - other logic, spare flops and the rest of the clock trees
     -
     - 1.589
     - 1.650

Every write opens the APB staging gate for one ``pclk`` cycle, so the tree below it, the table entry's gate and the
write data's buffers toggle with each write. Because the bench drives random data on ``apb_pwdata`` during reads
as well, and writes make up most of a round, the window is a bound for register traffic rather than a typical case.
No change was made, because every state passes.

Sign-off reads power from the same workload run. The idle states follow its first idle window, so that
``load_start_ns``, ``load_end_ns``, ``idle_start_ns`` and ``idle_end_ns``, the sustained rate and the worst
latency keep their recorded values. The run is 527,232 ns long instead of 439,512 ns. Sign-off's power window now
ends at ``idle_end_ns``, so its power stays that of the workload and its first idle window (``--only power``
gave 95.85 mW, 95.79 mW recorded). The six new figures were recorded in runs/signoff.csv for both steppings from
their ``--only lock,design,bench --record`` runs, and ``--only lock,design,bench,record`` then passed on both.

Also run on this change: ``make bench`` (11 runs), ``make bench-random`` (44), ``make bench-sim`` (11),
``make eco-bench`` (both steppings' benches, with stepping B's bench patch applied unchanged) and
``make idle-power-bad``, which failed on every bad input as it should. Not run: sign-off's coverage, mutant and
gatesim checks, stepping B's power, and a whole sign-off. The workload run is longer in each of them, and its
extra phases were simulated only on stepping A's routed netlist and on the RTL of both steppings.

The release build of commit 2beed5c, rebuilt from an empty build folder in ``make signoff``, gave the same five
windows to the microwatt (15.875 mW at full load, 1.901, 1.901, 1.899 and 2.273 mW idle) and passed. Its whole
sign-offs ran the coverage, mutant and gatesim checks with the longer workload run, and passed on both steppings
(runs/release.rst).
