Stepping D, 102.4 MHz
=====================

Stepping D is stepping B's function in stepping C's outline, closed at 9.765 ns. Its constraints take ``clk``'s low
phase at the 45% duty bound and every crossing and reset bound at 8 ns (``constraints/stepping_d``). Its RTL is
stepping C's, unchanged, and was synthesized against the new clock. Four layouts were built, and the fourth was
signed off. It met timing at its first detailed route, so no closing ECO was needed.

Where the time goes
-------------------

``make d-c-endpoints`` times stepping C's placed design, synthesized for 12.207 ns, under stepping D's constraints at
the slow corner, and sorts every endpoint short of the period by class and unit. It found 207::

    half-cycle SRAM read                0        none
    into an SRAM                        2      -0.324
    register to register              205      -1.293

    - u_config_apply to u_config_apply: 5 endpoints, worst -1.293 ns, from u_config_apply.element_last[1] to u_config_apply.cell_count[13]
    - u_time_interleaver to u_time_interleaver: 196 endpoints, worst -0.906 ns, from u_delay_address.split_class[1] to u_delay_address.engine_base[7]
    - u_freq_interleaver to u_subcarrier_map: 4 endpoints, worst -0.126 ns, from u_freq_interleaver.stage_1_start to u_subcarrier_map.next_first[11]

Within the time interleaver, 153 endpoints ran from ``cell_address`` through the slot compare into the write-queue
words (worst -0.782 ns), 17 from ``merge_bank`` into them (-0.557 ns), and 4 from ``next_class`` into
``cell_address`` (-0.592 ns). Every one of the worst paths was an adder or a compare that synthesis had built as a
ripple of full-adder cells, ten in a row for the cell count and six for the base engine, at 0.75 to 0.94 ns each at
the slow corner. A 12.207 ns clock had left time for that.

Synthesized against 9.765 ns, with no change to the RTL, the netlist grew from 21,298 to 21,630 cells (sign-off
size), and its first placement had no endpoint short of the period. The 16 endpoints under +0.5 ns were the
half-cycle read (+0.016 ns), the cell ports (+0.399 ns), the time interleaver into the frequency interleaver
(+0.074 ns), the cell count (+0.386 ns) and ``cell_address`` (+0.402 ns). That list justified no RTL change, so none
was made: no cycle was added to the three loops of the pipeline, no slot compare was registered, and
``config_apply``'s merge kept its cycles.

Layouts
-------

Each layout was judged at placement and at global route before any detailed route. The worst slacks are the flow's
own, at the slow corner, and skew and insertion are from ``make d-cts-check`` at the tree stage (placement
parasitics) and ``make d-route-check`` on the routed block.

.. list-table::
   :header-rows: 1

   * - Layout
     - Region shares
     - ``clk`` tree
     - Placed
     - Tree stage, skew and insertion
     - Global route
     - Routed
   * - 1
     - release 1.0's (59%, 1%, 37%)
     - stepping C's
     - +0.016 ns
     - 0.566 ns, 3.175 ns
     - +0.269 ns
     - +0.521 ns, 0.569 ns, 3.216 ns
   * - 2
     - stepping D's (86.2%, 2.7%, 6.9%)
     - root at the sinks' centre
     - -0.324 ns
     - 0.388 ns, 3.440 ns
     - +0.146 ns
     - not routed
   * - 3
     - stepping D's
     - stepping C's
     - -0.324 ns
     - 3.413 ns (the tree script's estimate)
     - not kept
     - not routed
   * - 4
     - stepping D's
     - far unit gates at their sinks
     - -0.324 ns
     - 0.439 ns, 3.249 ns
     - +0.419 ns
     - +0.544 ns, 0.475 ns, 3.313 ns

Layout 1 took its channels from the derivation with release 1.0's region shares, and ``make d-region-shares``
measured 86.2% of its placed cell area in the scheduler channel, 2.7% in the largest pin channel and 6.9% east of
the right bank column. It passed every check of a whole sign-off but the record, with the half-cycle read at
+0.801 ns, and its ``clk`` skew was 0.569 ns, 31 ps under the limit. The earliest sinks were 17 spare flops on the
free register tree beside the root (2.61 to 2.67 ns at the tree stage, against 2.71 ns for the first functional
flop).

Layouts 2 to 4 derive their channels with stepping D's own shares. The scheduler channel widened from 613.6 to
647.2 um and the pin channels from 102.4 to 108.3 um, while the input strip, the interleaver channel, the output
strip and the tie channel narrowed. Their placement measured 86.1%, 3.1% and 7.0%, so the shares agree with the
placement they produce. Placement left 7 endpoints short, the cell count adder of ``config_apply`` (-0.324 ns) and
the time interleaver's output pointer into the first frequency buffer (-0.110 ns), and the tree stage's repair
cleared both.

With the new channels the tree grew. The tree script's own estimate of the latest sink, which it balances the taps
to, gives the four layouts on one scale: 3.171 ns in layout 1, 3.451 ns in layout 2, 3.413 ns in layout 3 and
3.273 ns in layout 4. The frequency interleaver's unit tree, from a gate beside the root to sinks as far as the east
edge, took 2.60 ns against 2.37 ns in layout 1. Moving the root to the centre of ``clk``'s sinks did not help
(layout 2), because the trunk from the pin on the south edge grew by as much as the trees shrank. Layout 4 keeps the
root and puts each unit gate whose sinks centre more than 300 um from the root at that centre, the frequency
interleaver's at 1807, 1095 um and ``config_apply``'s three north of the root, and its tree stage read 0.439 ns of
skew and 3.249 ns of insertion. The delay cells for the free trees' early leaves, written after layout 1, found no
leaf to delay in layouts 2 to 4 and were taken out again.

One further tree was built by mistake, when a check of layout 4's folder ran with the root at the sinks' centre as
the default setting and rebuilt the tree with both the root and the far gates at their sinks. Its tree stage read
0.365 ns of skew and 3.117 ns of insertion, better than layout 4's, but it was not taken to global route, and it is
not the signed-off layout.

Floorplan and spare checks
--------------------------

``make d-ci-flow`` holds layout 4's placed design to stepping D's own targets, the die goal, 3:2 and the least widths
of its ``2_floorplan.rpt``, and it passed all 57 checks. ``make d-floorplan-check-bad``, which CI runs, holds it to
stepping A's targets and failed 7 of 55, as it should::

    FAIL utilization at the floorplan 57.4% is near 45%
    FAIL left pin channels 106.3 and 107.8 um are about 200 um
    FAIL scheduler channel 647.2 um is about 480 um

Stepping A's placed design held once by hand to stepping D's targets failed 2 of 49 (its die, 7,135,308 um2, and its
floorplan report, which has no least widths). The pin channel is the closest to its least width, 106.3 um against
106.1 um. ``make d-spare-check`` found 2.33% of the routed cell area in spares, 91 clusters and two reserved groups,
every spare flop clocked, reset, stitched and tied. Its limit of 2% is the same for every stepping.

Global route and congestion
---------------------------

Layout 4's global route ended with no overflow (its first routes overflowed 7,856 tracks on 5,167 gcell edges). Use
was 8.9% of met1, 15.2% of met2, 15.8% of met3 and 10.5% of met4. ``make d-congestion-map`` draws the map below from
the route guides, counting as the router counts: a guide takes tracks only on the gcell edges that it crosses along
its layer, and a net under a non-default rule (the clock trees, 567 nets) takes its rule's width and spacing over
the pitch, two tracks. Power straps and the router's layer adjustments take no track off the capacity, so the map
reads somewhat cooler than the router. The busiest gcell edge is at 84%, and the busiest horizontal cut of the
scheduler channel (at y 773 um) is crossed by 1,102 routes on 2,110 met2 and met4 tracks (52%). With the old count,
which took every guide as a full track in every gcell it covered, layout 1's map read 120% at its worst gcell.

.. image:: stepping_d_congestion.png

Half-cycle read
---------------

``make d-half-cycle`` at layout 4's global route, at the 45% low phase:

.. list-table::
   :header-rows: 1

   * - Bank
     - Slack at global route
     - Path cells, x (um)
     - Path cells, y (um)
   * - 0
     - +0.531 ns
     - 322.0 to 610.4
     - 1438.9 to 1501.4
   * - 1
     - +0.535 ns
     - 322.0 to 610.4
     - 1419.8 to 1444.3
   * - 2
     - +0.509 ns
     - 330.3 to 710.7
     - 514.1 to 530.4
   * - 3
     - +0.533 ns
     - 329.4 to 698.3
     - 446.1 to 527.7
   * - 4
     - +0.531 ns
     - 1497.8 to 1829.0
     - 1428.0 to 1501.4
   * - 5
     - +0.495 ns
     - 1524.9 to 1829.0
     - 1419.8 to 1449.8
   * - 6
     - +0.514 ns
     - 1511.1 to 1829.0
     - 508.6 to 530.4
   * - 7
     - +0.495 ns
     - 1528.1 to 1829.0
     - 446.1 to 519.5

Every path cell stands in its bank's pin channel. Layout 1 had +0.632 ns here, so the later layouts gave up 0.14 ns
of this class. Sign-off gave +0.661 ns (bank 6, ``read_parity``) for it.

Route and sign-off
------------------

Detailed routing of layout 4 left 0 router violations and 0 antenna violations. The flow's report gave +0.544 ns of
setup and +0.072 ns of hold. The routed ``clk`` tree has 0.475 ns of skew and 3.313 ns of insertion, and ``pclk``
0.270 ns and 2.705 ns. Repair and routing moved ``clk``'s latest sink to the input stage on the west edge. A whole
sign-off with ``--record`` on commit 67c2b7a wrote stepping D's rows of runs/signoff.csv::

    SIGNOFF PASS ofdm_ilv_d: 30 passed; not applicable: frozen, rebuilt, levels, record

The worst slack of each mode and corner in that run (ns), with stepping C's release figures:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, D
     - Hold, D
     - Setup, C
     - Hold, C
   * - func
     - ss_100C_1v60
     - 0.627
     - 0.344
     - 1.204
     - 0.329
   * - func
     - tt_025C_1v80
     - 2.025
     - 0.134
     - 2.522
     - 0.139
   * - func
     - ff_n40C_1v95
     - 2.537
     - 0.064
     - 3.049
     - 0.054
   * - shift
     - ss_100C_1v60
     - 1.873
     - 0.344
     - 3.385
     - 0.329
   * - shift
     - tt_025C_1v80
     - 4.670
     - 0.134
     - 6.408
     - 0.139
   * - shift
     - ff_n40C_1v95
     - 5.805
     - 0.064
     - 7.660
     - 0.054

Setup includes recovery. The shift figure at ss_100C_1v60 is the reset bypass's recovery from ``rst_n``, now under
an 8 ns bound. The worst setup path is ``out_ready`` into the output stage's entry gates (+0.627 ns), with the write
queues' merge (+0.658 ns) and the half-cycle read (+0.661 ns) close behind (runs/worst_paths.rst, section Stepping D).
Sign-off measured 0.313% (5.63 mV) of IR drop at 7.5 mW per SRAM, 120.5 mW of power with 101.2 mW of it in the
SRAMs, 60.1% utilization and 21,630 logic cells. Its clock skew figure is 0.512 ns, against 0.475 ns from
``make d-route-check``, which measures the register and SRAM clock pins at the slow corner.

.. image:: layout_d.png

Targets at release 1.2
----------------------

Stepping D's targets are stepping C's at a 9.765 ns core clock, with ``clk``'s duty cycle at 45% to 55%, crossing and
reset bounds of 8 ns and 7.5 mW per SRAM for the IR drop. The figures are from the release 1.2 run of commit 3dce292
(runs/release.rst, section Release 1.2), whose routed DEF is byte-identical to layout 4's.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Source
   * - Core clock, setup at ss, 5% OCV, 0.37 ns, low phase at 45%
     - 9.765 ns, slack at least 0
     - +0.627 ns (shift mode +1.873 ns)
     - sign-off slack
   * - Hold at ff
     - slack at least 0
     - +0.064 ns
     - sign-off slack
   * - Crossing and reset bounds
     - every ``set_max_delay`` at most 8 ns
     - 8 ns in both modes, met
     - sign-off sdc, slack
   * - Die
     - at most 5,708,000 um2, 3:2
     - stepping C's, 2926.52 x 1950.24 um (5,707,416 um2)
     - sign-off goals
   * - Utilization
     - from the outline
     - 56.5% at the floorplan, 60.1% at sign-off
     - floorplan, sign-off
   * - Function
     - stepping B's
     - stepping C's RTL, unchanged, proved equal to the placed and routed netlists
     - sign-off equiv, rtl, make d-equiv
   * - Bench
     - the fifteen runs of the design's bench
     - all 15 pass, lines 100%, branches 99.8%, mutants as stepping C (12, 21 and 96 survive), the three enable-term faults caught
     - sign-off bench, coverage, mutants, faults
   * - Clock skew and insertion, ``clk``
     - 0.6 ns and 3.5 ns
     - 0.475 ns and 3.313 ns (``pclk`` 0.270 and 2.705 ns)
     - make d-route-check
   * - Static IR drop
     - 2.5% at 7.5 mW per SRAM
     - 0.313% (5.63 mV), an estimate
     - sign-off ir
   * - Sustained rate
     - at least 1000 cells per kcycle
     - 1000
     - sign-off bench workload
   * - Latency beyond the delay
     - at most 14 cycles
     - 9 cycles
     - sign-off goals
   * - Idle power
     - under 15% of full-load cell power
     - after reset 10.4%, configured 10.4%, after the workload 10.4%, during register traffic 12.0% (of 20.66 mW)
     - make d-idle-power
   * - Spare cells
     - at least 2% of cell area, on both clocks and the scan chains
     - 2.33% of the routed cell area, in 91 clusters and two reserved groups
     - make d-spare-check
   * - Scan
     - eight chains
     - eight, each shifted through
     - make d-scan-check
   * - DRC, LVS, antennas
     - clean
     - clean
     - sign-off drc, lvs, antenna

Not done
--------

No RTL change was made, so the scheduler's Murphi models were not run again, and no bench run with ``out_ready``
back-pressure at M = 3 was added for a registered slot compare. The ``backpressure`` and ``depths`` runs of the
design's bench pass on stepping D. At 102.4 MHz the bench never arms an apply while the previous acknowledge is still
high (``config_regs.sv``, ``APPLY_ARMED`` with ``apply_ack_synced`` high), because the faster core drops the
acknowledge sooner. Branch coverage is therefore 99.8%, against 100% in stepping C. The bench was locked when
stepping D was signed off. Release 1.5's bench writes ``CTRL.APPLY`` a second time at each of 24 ``pclk`` cycles across the
end of a refused apply (run ``apply``), which reaches the branch at 9.765 ns, and release 1.5's ``make signoff``
gave stepping D 100% of lines (842 of 842) and of branches (401 of 401).
