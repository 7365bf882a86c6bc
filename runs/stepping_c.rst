Stepping C, first layout
========================

Stepping C is stepping B's function in a 3:2 outline 20% smaller than release 1.0's. Its first layout was built by
``make c-gds`` with the flow files of commit 63f4430 and met every target at its first detailed route, so no
second outline and no closing ECO were needed. A rebuild of every stage on commit aeb42f1 gave a byte-identical
routed DEF. The channel widths and how they are derived are in doc/floorplan.rst (section Stepping C).

Outline
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Stepping C
   * - Core
     - 3222.30 x 2148.80 um
     - 2886.04 x 1912.16 um
   * - Die
     - 3262.78 x 2186.88 um, 7,135,308 um2
     - 2926.52 x 1950.24 um, 5,707,416 um2
   * - Utilization at the floorplan (cells and macros)
     - 45.0%
     - 56.4%
   * - Channels across (input, scheduler, interleaver, output)
     - 200.0, 480.0, 246.5, 246.5 um
     - 58.4, 612.7, 95.7, 69.9 um
   * - Channels in height (pin, tie)
     - about 198, 82.6 um
     - 100.9 and 106.3, 38.9 um

The floorplan printed its least widths and checked the placed macros against them::

    floorplan: derived pin channel 88.3 um: 128 routes over 2.21 tracks per um, 10.3 um of cells, halos
    floorplan: derived scheduler channel 419.1 um: 292 routes per cut over 1.60 tracks per um, 216.5 um of cells, halos
    floorplan: check scheduler   channel   612.7 um, least   419.1 um
    floorplan: check pin         channel   100.9 um, least    88.3 um
    floorplan: check tie         channel    38.9 um, least    27.3 um

Floorplan check
---------------

CI holds each placed design to its own configuration's targets (``make ci-flow`` and ``make c-ci-flow``), and then
to the other's, which must fail. In CI on commit 148949c, stepping C's placed design passed its own 57 checks and
failed 7 of stepping A's, and stepping A's failed 2 of stepping C's::

    FAIL utilization at the floorplan 57.3% is near 45%
    FAIL left pin channels 106.3 and 100.9 um are about 200 um
    FAIL left tie channel 38.9 um is 60 um or more
    FAIL die area 7135308 um2 is within the goal of 5708000 um2
    FAIL the floorplan report build/ofdm_ilv/2_floorplan.rpt gives six least channel widths

Placement
---------

Placed timing at the slow corner was +0.587 ns of setup and +0.099 ns of hold, with no negative slack. The placer
put about 90% of the placed cell area (314,000 of 350,000 um2) into the scheduler channel, between y 600 and 1900 um,
where each 100 um band of the channel's rows is 35 to 49% full. The lower 500 um of the channel holds almost no
cell. The free
rows of the buffer column, which the derivation had offered to a third of the logic, stayed almost empty. The
channel's width came from its through-routes and a cell share of 59%, and it proved wide enough for 90%.

Global route and the scheduler channel
--------------------------------------

The first global route ended with no overflow. Its first routes overflowed 6,823 tracks on 4,774 gcell edges, its
normal iterations left 44 tracks on 43 edges, and four extra iterations removed those. Use was 8.6% of met1, 14.9% of met2 and met3 and 10.1% of met4. The congestion map below is
drawn from the route guides by ``make c-congestion-map`` (``flow/congestion_map.py``), at 6.9 um a gcell, black for
no use through blue, green and yellow to red at full use, with the macros grey.

.. image:: stepping_c_congestion.png

The hot gcells lie inside the logic cluster of the scheduler channel, where local nets and pin access crowd met1
and met3 (the busiest gcell there is at 120% of this estimate, which counts every guide as a full track). The
busiest gcell of the pin channels is at 99% (the right column's upper channel, at its mouth) and 69 to 76% in the
other three, the tie channel at 26% and the interleaver channel at 80%. The router's own count, which the
estimate only approximates, left no overflow anywhere. Across the channel, from the left
bank column's edge at 761.8 um to the right column's at 1374.5 um, the busiest horizontal cut (at y 814 um, in the
lower half of the cluster) is crossed by 1,544 vertical guides on 1,998 met2 and met4 tracks (77%). That count
holds every net of the cluster, and the bank buses alone are the 292 routes per cut that the derivation used.

Half-cycle read
---------------

The half-cycle read from each bank's read data to the registers beside it set release 1.0's worst slack. At the
first global route its worst slack at the slow corner was +1.006 ns (bank 1), from ``make c-half-cycle``
(``flow/half_cycle.tcl``), and every cell of every bank's read paths stands in that bank's pin channel:

.. list-table::
   :header-rows: 1

   * - Bank
     - Orientation
     - Slack at global route
     - Slack routed
     - Path cells, x (um)
     - Path cells, y (um)
     - Pin channel, y (um)
   * - 0
     - MY
     - +1.075 ns
     - +1.231 ns
     - 330.7 to 600.3
     - 1452.5 to 1501.4
     - 1408.4 to 1514.7
   * - 1
     - R180
     - +1.006 ns
     - +1.141 ns
     - 329.4 to 620.5
     - 1419.8 to 1444.3
     - 1408.4 to 1514.7
   * - 2
     - MY
     - +1.356 ns
     - +1.521 ns
     - 330.7 to 603.1
     - 495.0 to 522.2
     - 435.6 to 536.5
   * - 3
     - R180
     - +1.220 ns
     - +1.403 ns
     - 313.7 to 598.0
     - 446.1 to 497.8
     - 435.6 to 536.5
   * - 4
     - R0
     - +1.048 ns
     - +1.155 ns
     - 1527.7 to 1803.2
     - 1436.2 to 1501.4
     - 1408.4 to 1514.7
   * - 5
     - MX
     - +1.062 ns
     - +1.225 ns
     - 1527.7 to 1805.0
     - 1419.8 to 1449.8
     - 1408.4 to 1514.7
   * - 6
     - R0
     - +1.360 ns
     - +1.536 ns
     - 1515.2 to 1802.3
     - 492.3 to 522.2
     - 435.6 to 536.5
   * - 7
     - MX
     - +1.302 ns
     - +1.439 ns
     - 1515.2 to 1800.9
     - 446.1 to 503.2
     - 435.6 to 536.5

The routed column is the flow's own report on its extraction. The sign-off command, with its derate and
extraction, gave +1.204 ns for this class (bank 1, ``read_parity``), against +0.700 ns in release 1.0. The cells
stand along each macro's data edge, within its width, and the narrower pin channel did not lengthen the path. The
faster read-merge class of release 1.0 is now register to register at +1.408 ns.

Route and sign-off
------------------

Detailed routing left 0 router violations and 0 antenna violations, and the flow's report gave +1.141 ns of setup
and +0.049 ns of hold. The first whole sign-off of ``ofdm_ilv_c`` passed 30 checks and failed ``record`` alone,
because runs/signoff.csv had no row for the new configuration::

    SIGNOFF FAIL ofdm_ilv_c (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

A second whole run with ``--record`` on commit aeb42f1 wrote the rows. The routed clock tree of ``clk`` has 0.564 ns
of skew against the 0.6 ns limit (``make c-route-check``), against 0.462 ns in release 1.0. That margin of 36 ps is
the thinnest of stepping C. Its earliest sink is in the frequency interleaver, east of the buffer pair, and its
latest is in the write queues at the top of the scheduler cluster.

.. image:: layout_c.png

Targets at release 1.1
----------------------

Stepping C's targets are stepping A's, with a die of at most 5,708,000 um2 in place of the 45% utilization. The
figures are from the release 1.1 run of commit 148949c (runs/release.rst, section Release 1.1), and every target
was met.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Source
   * - Die
     - at most 5,708,000 um2, 3:2
     - 2926.52 x 1950.24 um (5,707,416 um2), core 2886.04 x 1912.16 um
     - sign-off goals
   * - Utilization
     - from the outline, about 57%
     - 56.4% at the floorplan, 58.7% placed, 59.7% at sign-off
     - floorplan, sign-off
   * - Function
     - stepping B's, both changes synthesized
     - the patched RTL, proved equal to the placed and routed netlists
     - sign-off equiv, make c-equiv
   * - Bench
     - stepping B's twelve runs and the three of stepping B's own bench
     - all 15 pass, coverage 100%, mutants as stepping B (12, 21 and 96 survive)
     - sign-off bench, coverage, mutants
   * - Core clock, setup at ss, 5% OCV, 0.37 ns
     - slack at least 0
     - +1.204 ns (shift mode +3.385 ns)
     - sign-off slack
   * - Hold at ff
     - slack at least 0
     - +0.054 ns
     - sign-off slack
   * - Clock skew and insertion, ``clk``
     - 0.6 ns and 3.5 ns
     - 0.564 ns and 3.277 ns
     - make c-route-check
   * - Static IR drop
     - 2.5% at 6 mW per SRAM
     - 0.255% (4.60 mV), an estimate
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
     - after reset 11.8%, configured 11.8%, after the workload 11.8%, during register traffic 13.6% (of 15.50 mW)
     - make c-idle-power
   * - Spare cells
     - at least 2% of cell area, none wired
     - 2.43% of the routed cell area, in 90 clusters and two reserved groups
     - make c-spare-check
   * - Scan
     - eight chains
     - eight, each shifted through
     - make c-scan-check
   * - DRC, LVS, antennas
     - clean
     - clean
     - sign-off drc, lvs, antenna

Not done
--------

The outline was judged once, at placement and global route, and was not tried narrower, because the die goal was
met at the first attempt and the plan fixes the die. No closing ECO was written, because the routed database had no
violation to fix.
