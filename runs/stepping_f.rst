Stepping F, framing counters
============================

Stepping F adds two read-only counters, ``SHORT_SYMBOLS`` at 0x040 and ``DISCARDED_CELLS`` at 0x044, to stepping E's routed block by a functional ECO (*Design plan of the OFDM interleaver*, section Stepping F). They are exact at one event per ``clk`` cycle, saturate at 0xFFFF and are cleared by a write (*Interface of the OFDM interleaver*, section Stepping F). Every other port behaves as in stepping E, and an access to 0x040 returns a slave error in steppings A to E only. The core keeps a pending count of each kind and passes it whole in each four-phase transfer, so a 5-bit count covers the worst round trip of about 21 ``clk`` cycles. The start database is stepping E's routed block as make builds it from stepping E's sources in ``build/ofdm_ilv_e``, and the RTL is stepping E's with ``eco/change_f.patch`` applied by ``make f-rtl``. Each run below names the commit that it ran on.

The new units are synthesized alone, placed in free sites beside their logic with every start cell locked, clocked from the nets that feed the units' existing gates and from leaf nets, checked at the slow corner against the sink window before routing, stitched into their own clock's scan chains, and routed with every other net held as fixed wiring. ``make f-lockstep`` runs stepping F beside stepping E on all fifteen runs of the design's bench (0 disallowed mismatches in 375,890 ``clk`` cycles), and stepping F's own bench covers full-rate discards, saturation, clears that meet a transfer and each reset in each cycle of one.

Size of the change
------------------

``make f-synth`` on commit 5b68c27 synthesized the patched RTL at the slow corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping E
     - Stepping F
   * - Cells
     - 22,908
     - 23,244
   * - Registers
     - 8,049
     - 8,115
   * - Area, macros included
     - 3,135,160 um2
     - 3,138,446 um2

The 336 more cells are the estimate of the change. The ECO maps the new logic itself, so its own count is given in section The ECO.

The ECO
-------

``make f-route`` makes the change on stepping E's routed block (``build/ofdm_ilv_e/final.odb``) in three scripted stages, each saved before the next: ``flow/eco_f_place.tcl`` adds, places, clocks, stitches and checks the new cells and writes ``4_place.odb``; ``flow/eco_f_route.tcl`` routes the changed nets in a session of their own; ``flow/def_splice.py`` and ``flow/eco_f_final.tcl`` splice their wiring into the placed DEF, fill the freed sites and write ``final.odb``. The figures below are those of the final layout, made at commit 8ef6499 and recorded by sign-off at commit d19b233.

The new logic comes from the patched RTL's three new units, each synthesized alone under ``constraints/eco/framing_units.sdc`` (``make f-eco-units``), and from 24 gates that the script places itself on stepping E's nets: a multiplexer and two gates that split the input stage's framing term by the head cell's symbol start, and on the APB registers' data pins one gate each that adds the counters' read data, clears the slave error or allows the write at their addresses. The held counts' crossing first missed its 10 ns bound by 2.2 ns with the units synthesized for area; with a 5 ns bound in their own constraints, and setup repair on the new cells alone, it met it.

Cells added by unit
~~~~~~~~~~~~~~~~~~~

Counted in ``final.def`` against stepping E's, fill aside:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Clock gates
     - Logic
     - Buffers and inverters
   * - ``u_input_stage``: event flops, the split of the framing term, the core gates' clock buffer and the branches
     - 2
     - 0
     - 3
     - 4
   * - ``u_short_symbols_pending``
     - 13
     - 2
     - 17
     - 2
   * - ``u_discarded_cells_pending``
     - 13
     - 2
     - 18
     - 3
   * - ``u_config_regs.u_framing_registers``
     - 38
     - 4
     - 131
     - 18
   * - ``u_config_regs``: the data pin gates and the branches of the ports, reset and enables
     - 0
     - 0
     - 22
     - 16
   * - Repair on the new nets
     - 0
     - 0
     - 1
     - 20

329 cells in all, as sign-off's frozen check counts them (``cells_added``), against the synthesis estimate of 336. Each counter's two bytes sit behind a gate each (section Clock).

Fill taken out and nets rerouted
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of stepping E's 260,924 fill cells, 57,208 lie under an li1 or met1 signal wire, which routing over fill allowed, and stay: a new cell there would have its pins shut in by the held wire. The first route of the change failed on 132 such pins (DRT-0073). The other 203,716 are taken out for placement, and 558 of them are left out where new cells stand. The rows are filled again after routing with 347 new fill cells, named ``FILLER_ECO_*``. The frozen check does not count fill among the moved or removed cells.

393 nets changed pins: 335 new nets and 58 of stepping E's. The routing session makes each of the other 31,030 routed nets special, with its wires and vias as fixed shapes, routes the 393 alone (0 violations, 0 antenna violations, with antennas cured by metal alone), and writes their wiring, which ``flow/def_splice.py`` puts into the placed DEF in place of theirs. Every other net keeps stepping E's wiring line for line. Sign-off's frozen check counts the same 393 rerouted nets.

Up to release 1.4 the placement script reported 394 changed nets, one more than it routed and than sign-off counts. The extra name was ``u_short_symbols_pending._010_``, the output of the inverter ``_031_`` of ``request`` in the short symbols' pending unit as synthesized, which fed the a21oi ``_044_``. Setup repair after placement rebuilt that cone of logic: it replaced both cells by ``remap9793`` (an inverter) and ``remap9794`` (an o21ba), joined by the new net ``net9287``, and removed the old net with them. The script had noted ``_010_`` as changed when it added the unit, and counted it after the repair without a net behind it, while the list of nets to route, which skips a name with no net, held 393. The discarded cells' pending unit keeps both cells, since repair rebuilt no logic there. A probe copy of the script that printed each such name found ``_010_`` as the only one. The script now drops every changed name that repair has taken out and prints it (``eco: changed net u_short_symbols_pending._010_ taken out by setup repair``), and reports 393. With that change, ``make f-route f-gds`` gave a placed DEF, routed DEF and netlist byte-identical to release 1.4's.

Placement
~~~~~~~~~

Every start cell is locked through placement and repair. Each half of the new logic is placed by incremental placement in an 80 um box of free sites, the pending counts at (830, 1140) um beside the input stage and the counters at (790, 1600) um under the APB registers, each box the nearest to the centre of its start places whose free sites hold twice its cells. Unbounded, incremental placement had spread one counter's registers over 400 um, which put their clock 0.3 ns past the window. The resizer shifted eleven start cells by one site while they were only marked untouchable, and none once they were locked. Loads that the new logic adds to stepping E's resets, scan and test enables and APB port buffers go on branches behind new buffers, since the first sign-off found the ``apb_penable`` and ``apb_psel`` port buffers at 100 fF against 81 fF and the counters' scan enables at 2.4 ns of slew.

Clock
~~~~~

.. list-table::
   :header-rows: 1

   * - New sinks
     - Clock
     - Hung on
   * - 20 pending count and held count flops
     - ``clk``
     - four new gates on one new ``clkbuf_8`` on the input stage's gate trunk (``clk_free_gates5420``)
   * - 32 counter flops
     - ``pclk``
     - four new gates, one for each byte, on the error counters' gate net (``pclk_free_gates5423``)
   * - 8 event, request and synchronizer flops
     - ``clk``
     - six leaf nets of the ungated registers' tree, one group to a leaf, beside the leaf's buffer
   * - 6 acknowledge and synchronizer flops
     - ``pclk``
     - four leaf nets of the ungated registers' tree, one group to a leaf, beside the leaf's buffer

The trials that decided these, each judged by the sink check and the routed tree:

.. list-table::
   :header-rows: 1

   * - Hook-up
     - Result
   * - core gates on the trunk directly
     - their registers at 2.73 ns, 0.02 ns before the window at the slow corner's estimate
   * - core gates on one of the input stage's leaf gate nets
     - the input stage's entry registers delayed from 3.22 to 3.42 ns
   * - APB gates on the error counters' gate net, placed in the counters' box
     - the error counters delayed by 0.08 ns
   * - APB gates behind a clock buffer of their own on the net before
     - the error counters delayed by 0.07 ns
   * - one APB gate for 16 registers
     - 0.20 to 0.22 ns of clock slew at tt against 0.15 ns (sign-off clocks)
   * - a copy of the APB gate for half the registers
     - slew met, but the equivalence checker found no partner for the copy
   * - a clock buffer for half the registers
     - those registers at 3.06 ns, past the window's 2.88 ns
   * - ungated core flops on the leaf nearest their logic, up to six on a leaf
     - the register behind a leaf's delay cell delayed by 0.06 ns
   * - ungated core flops beside their logic, one group to a leaf
     - routed, a synchronizer at 3.452 ns, 0.576 ns of ``clk`` skew
   * - ungated core flops on two new leaf buffers of their own
     - routed, 3.583 ns of insertion and 0.707 ns of skew
   * - kept: a gate for each byte, and the ungated flops beside their leaf's buffer
     - routed, ``clk`` 0.494 and 3.375 ns, ``pclk`` 0.520 and 2.857 ns

The sink check after the tree edit, at the slow corner by the placement's estimate, found every one of the 66 new sinks inside the window: ``clk`` from 3.126 to 3.290 ns against start sinks from 2.845 to 3.300 ns, ``pclk`` from 2.553 to 2.630 ns against start sinks from 2.277 to 2.812 ns. The check also holds each new sink below the earliest start sink plus 0.6 ns, since a sink later than that widens the skew as much as an early one.

Scan chains
~~~~~~~~~~~

Stepping E's chains hold 1,164 to 1,166 flops on ``clk`` and 583 or 584 on ``pclk``. The 28 new ``clk`` flops form one string, which goes into chain 1 (1,193 flops, 2.5% over the shortest), and the counters' 19 flops each form a string of their own, one in each ``pclk`` chain (602 and 603). Each string is walked from flop to nearest flop, with each synchronizer's first stage followed by its second, and goes where it lengthens its chain's wire least. ``make f-scan-check`` shifts through all eight chains.

Sign-off
--------

``signoff run signoff/ofdm_ilv_f.toml --record`` at commit d19b233 on the final layout passed 31 checks, with rebuilt and levels not applicable, and wrote stepping F's rows into runs/signoff.csv; its record check then failed only on the pending row that the recording made void, which the same commit removes. The earlier whole run on the first routed block (commit f752688) had failed on clock slew (0.202 ns at tt on the counters' registers), electrical slew and capacitance (the scan enables and two port buffers, as above), and equivalence, the last because the netlist that it was proved against was synthesized before the held count's gate was fixed. The frozen check's figures: 329 cells added, 393 nets rerouted, 0 cells moved, resized or removed.

.. image:: layout_f.png

Timing, clocks and power beside stepping E
------------------------------------------

Stepping E's figures are those of the release 1.3 run (runs/release.rst), stepping F's those of the recorded run and of ``make f-clock-corners``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping E
     - Stepping F
   * - Setup at ss, func, 5% OCV, 0.37 ns uncertainty
     - +1.058 ns
     - +1.059 ns
   * - Setup at tt and ff, func
     - +2.422 and +2.977 ns
     - +2.423 and +2.978 ns
   * - Setup at ss, shift
     - +3.144 ns
     - +2.023 ns (the held count into a counter, under the 10 ns crossing bound)
   * - Hold at ss, tt and ff
     - +0.298, +0.123 and +0.044 ns
     - +0.312, +0.128 and +0.049 ns
   * - ``clk`` skew and insertion at ss
     - 0.497 and 3.373 ns
     - 0.494 and 3.375 ns
   * - ``clk`` at tt and ff
     - 0.270 and 1.830 ns, 0.177 and 1.217 ns
     - 0.268 and 1.831 ns, 0.177 and 1.218 ns
   * - ``pclk`` skew and insertion at ss
     - 0.504 and 2.817 ns
     - 0.520 and 2.857 ns
   * - ``pclk`` at tt and ff
     - 0.304 and 1.553 ns, 0.214 and 1.039 ns
     - 0.339 and 1.601 ns, 0.238 and 1.070 ns
   * - Workload power less 60 mW
     - 19.990 mW
     - 20.121 mW (goal 21.3 mW)
   * - Static IR drop
     - 0.206%
     - 0.206% (3.70 mV)
   * - Cell area at sign-off
     - 430,350 um2
     - 434,219 um2
   * - Spare cells
     - 2.57%
     - 2.55%, all 109 spare flops still unused

``pclk``'s latest sink at every corner is an error counter register, which the new gates on its gate net delay by 0.04 ns at ss. The worst paths of each class are in runs/worst_paths.rst, section Stepping F.

Idle states
~~~~~~~~~~~

In mW of cell power at the typical corner (``make f-idle-power`` and ``make e-idle-power``), with each state's share of its own stepping's full-load cell power:

.. list-table::
   :header-rows: 1

   * - State
     - Stepping E
     - Stepping F
   * - Full load, the idle check's reference
     - 15.556
     - 15.687
   * - After reset
     - 1.809 (11.6%)
     - 1.930 (12.3%)
   * - Configured, before the first cell
     - 1.809 (11.6%)
     - 1.930 (12.3%)
   * - After the workload
     - 1.808 (11.6%)
     - 1.929 (12.3%)
   * - Back-to-back register traffic
     - 2.106 (13.5%)
     - 2.247 (14.3%)

``make f-idle-against-e`` splits each state's rise by instance, with the SRAMs' 0.177 mW in both totals: after reset +0.121 mW, of which the new cells draw +0.087 mW (flops 0.045, clock buffers 0.027, gates 0.014), the start cells that drive a changed net +0.029 mW (mostly the clock buffers that now drive the new gates and flops) and every other start cell +0.005 mW; during register traffic +0.142 mW, of which +0.105, +0.030 and +0.007 mW, the new cells' part now including the counters' address decode, which follows every APB address. The check allows other start cells 1% of each state, and fails with the clock drivers left off the list (``make f-idle-against-e-bad``). The register traffic state is 0.7 points under the 15% limit.

Targets
-------

The figures are from ``signoff run signoff/ofdm_ilv_f.toml --record`` at commit d19b233, on the final layout made at commit 8ef6499, and from the project's checks on that layout. The release 1.4 build of commit 5f4433f gave a byte-identical routed DEF and netlist and the same figures (runs/release.rst, section Release 1.4).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Source
   * - Function
     - stepping E's, with the two counters exact at one event per cycle
     - lockstep beside stepping E on fifteen runs with mismatches only at 0x040 and 0x044; own bench's eight runs pass on RTL and gate level; unchanged units proved equal to stepping E's; routed netlist proved equal to the patched RTL
     - make f-lockstep, f-bench, f-unit-equiv, f-equiv, sign-off equiv
   * - ECO
     - no start cell moved, resized or removed; pins, order, outline frozen; spares unused
     - 329 cells added, 0 moved, resized or removed, 393 nets rerouted, every other net's wiring kept, 109 spare flops unused
     - sign-off frozen, make f-spare-check
   * - Workload power less 60 mW
     - at most 21.3 mW
     - 20.121 mW (stepping E 19.990 mW)
     - sign-off power
   * - Core clock, setup at ss, 5% OCV, 0.37 ns
     - slack at least 0
     - +1.059 ns (stepping E +1.058 ns)
     - sign-off slack
   * - Hold at ff
     - slack at least 0
     - +0.049 ns (stepping E +0.044 ns)
     - sign-off slack
   * - Clock skew and insertion at ss
     - 0.6 ns and 3.5 ns
     - ``clk`` 0.494 and 3.375 ns, ``pclk`` 0.520 and 2.857 ns (stepping E 0.497 and 3.373, 0.504 and 2.817 ns); tt and ff in section Timing, clocks and power beside stepping E
     - make f-route-check, f-clock-corners
   * - Static IR drop
     - 2.5% at 6 mW per SRAM
     - 0.206% (3.70 mV), an estimate
     - sign-off ir
   * - Idle power
     - under 15% of stepping F's full-load cell power, beside stepping E's in mW
     - after reset 1.930 mW (12.3%), configured 12.3%, after the workload 12.3%, register traffic 2.247 mW (14.3%) of 15.687 mW; stepping E 1.809 and 2.106 mW, the rise lying in the new cells and the drivers of changed nets
     - make f-idle-power, f-idle-against-e
   * - Scan
     - chains of a clock within 10%
     - ``clk`` 1,164 to 1,193 flops, ``pclk`` 602 and 603, each shifted through
     - make f-scan-check
   * - Die, outline, pins
     - stepping E's
     - unchanged
     - sign-off frozen, make f-ci-flow
   * - DRC, LVS, antennas
     - clean
     - clean
     - sign-off drc, lvs, antenna

What did not run
----------------

The ECO was not tried with antenna diodes, since the metal cure left none. The pending counts' width was not stressed beyond the bench's 60-cycle APB reset under full-rate discards.
