Floorplan
=========

The block is a 3:2 rectangle whose area is set by its ten SRAMs. Eight delay banks stand in two columns of four with
the write scheduler between them, and the two frequency-interleaver buffers stand east of the right column. The cell
data enters on the west edge, crosses the block at mid-height and leaves on the east edge. This page derives the
outline, the channels and the power grid, and tells you how the flow builds them.

Outline
-------

Each sky130_sram_2kbyte_1rw1r_32x512_8 is 683.1 um wide and 416.54 um tall (284,539 um2), so the ten macros take
2.845 mm2. The plan estimates 0.32 mm2 of standard cells. At 45% utilization, counted as cell area plus macro area
over core area, the core is

.. math::

   A = (0.32 + 2.845) / 0.45 = 7.03\ \text{mm}^2, \qquad W = \sqrt{1.5 A} = 3248\ \mu\text{m}, \qquad H = W / 1.5 = 2165\ \mu\text{m}.

The floorplan script measures the cell area of the synthesized netlist, derives the core in the same way, rounds
the width up to whole sites (0.46 um) and the height up to whole rows (2.72 um), and prints the result. The first
synthesis of the full RTL has 0.252 mm2 of cells, less than the plan's estimate::

   floorplan: derived core 3213.10 x 2143.36 um
   floorplan: utilization 45.0%
   floorplan: channels: input 200.0, scheduler 480.0, interleaver 241.9, output 241.9, pin 200.0, tie 77.2 um

Once the outline is frozen, you set
it with ``FLOORPLAN_CORE="WIDTH HEIGHT"`` on the make command line, and the script uses that size instead. The die
adds a margin of 20.24 um (44 sites) at the sides and 19.04 um (7 rows) at the top and bottom. The macros at the top
and bottom of each column stand flush with the core, and their port 1 tie-offs are routed in that margin.

.. figure:: floorplan.png
   :width: 100%

   The placed block with its supply straps left out. ``make flow-picture`` draws it from the placed DEF with
   ``flow/picture.tcl``.

Bank columns
------------

Port 0 of each SRAM has its data and address pins on the bottom edge and its control pins on the left edge. Port 1,
which the wrapper ties off, is on the top and right edges. Two macros that face each other can therefore share one
pin channel, and every control edge can face the scheduler between the columns. From the top, the right column holds
R0, MX, R0 and MX, and the left column is its mirror image: MY, R180, MY and R180.

A column is four macros, two pin channels and one tie channel tall:

.. math::

   H = 4 \times 416.54 + 2 p + t.

With pin channels p of 200 um, a core of 2165 um leaves a tie channel t of 99 um, above the 60 um that the port 1
tie-offs and the data spine need. If the core is shorter, the tie channel keeps 60 um and the pin channels share the
rest. The script stops if a pin channel would fall under 120 um. The two inner macros of a column are then moved
away from the tie channel until their top edges lie 0.8 um above a multiple of 6.9 um, which is where SRAM columns
in this kit have routed without overflow. The outer macros stay flush with the core, because rows under 14 um next
to a macro get no taps.

Across the block
----------------

.. list-table::
   :header-rows: 1

   * - Region, west to east
     - Width
     - Contents
   * - Input strip
     - 200 um
     - input stage, next to the ``in_*`` pins
   * - Left bank column
     - 683.1 um
     - banks 0 to 3
   * - Scheduler channel
     - 480 um
     - write scheduler, APB registers at the top, clock and scan pins at the bottom
   * - Right bank column
     - 683.1 um
     - banks 4 to 7
   * - Interleaver channel
     - half the rest
     - frequency-interleaver logic, facing the buffers' control pins
   * - Interleaver buffers
     - 683.1 um
     - the two buffers, R0 above MX across their own pin channel, at mid-height
   * - Output strip
     - half the rest
     - subcarrier map and output stage, next to the ``out_*`` pins

With a core of 3248 um, the fixed regions take 2729 um and the last two gaps get 259 um each.

Keep-outs
---------

.. list-table::
   :header-rows: 1

   * - Keep-out
     - Kind
     - Reason
   * - 10 um round every macro
     - hard, and no rows
     - leaves the router room to reach the pins on the macro's edges
   * - each tie channel
     - soft
     - keeps the data spine and the port 1 tie-offs free of logic
   * - 30 um at the scheduler end of each pin channel
     - soft
     - the channel's wires turn into the scheduler channel there

Soft blockages keep global placement out, and let legalization place a cell there if it must.

Pins
----

Each group of pins is spread over the stretch of its edge that faces the logic it serves. Pins on the north and south
edges are on met2, and pins on the west and east edges are on met3.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Stretch
   * - West
     - ``in_*``
     - 120 um round mid-height
   * - East
     - ``out_*``
     - 240 um round mid-height
   * - North
     - ``apb_*``, ``irq``, ``pclk``, ``preset_n``
     - over the scheduler channel
   * - South
     - ``scan_*``, ``clk``, ``rst_n``
     - the middle 200 um of the scheduler channel

Power grid
----------

The supply nets are ``VPWR`` and ``VGND``. Rails on met1 follow the rows. Straps on met4, 1.6 um wide, run upright
through the cell areas every 27.14 um (59 sites), so that no rail runs more than 14 um to a strap. Straps on met5,
1.6 um wide, cross the whole core every 27.2 um (10 rows), over the macros too, and they are the block's supply pins.
Each SRAM's supply ring has met4 sides on its left and right edges, and a macro grid puts vias where the met5 straps
cross them. Signals use met1 to met4 only, so met5 carries nothing but supply.

The met5 pitch is set by the rows, not by the drop. The block draws about 50 mA (6 mW in each SRAM and some 30 mW in
the cells at 1.8 V), which the 79 straps of each net share. A strap of 3.25 mm at 0.024 ohm/um is 79 ohm, and fed
from both ends with its current spread evenly it drops

.. math::

   \Delta V = \frac{I R}{8} = \frac{0.63\ \text{mA} \times 79\ \Omega}{8} = 6\ \text{mV},

which is 0.35% of 1.8 V against the specification's 2.5% per rail. An SRAM in the middle of the block adds about
4 mV on the straps over it.

Taps are placed every 14 um in every row, because the kit needs a tap within 15 um along each well.

Clock trees
-----------

``clk`` enters at the bottom of the scheduler channel and ``pclk`` at the top, over the APB registers. Each clock
has a trunk of its own, which ``flow/cts.tcl`` builds on the placed block. The root of ``clk``, a ``clkbuf_16``,
stands at mid-height in the scheduler channel, between the inner edges of the two bank columns, where the data
spine crosses it. The die's own centre lies 490 um further east, in the tie channel of the right column, and a root
there would add about 1 mm of trunk to every sink of the time interleaver, the largest and deepest tree. The root
of ``pclk`` stands at the centre of its registers, under its pin.

The taps of each trunk stand in a row beside the root. Each unit gate is a tap, and so is every gate on the free
clock with more than 100 registers behind it. Two buffers take the rest, one for the free clock's other gates and
one for its registers:

.. list-table::
   :header-rows: 1

   * - Tap
     - Clock
     - Sinks of its tree
   * - time interleaver unit gate
     - ``clk``
     - 2,855 (leaf gates, registers and the eight bank SRAMs)
   * - frequency interleaver unit gate
     - ``clk``
     - 203, the subcarrier map's gate and both buffer SRAMs included
   * - merge gate of the configuration apply
     - ``clk``
     - 1,491
   * - merge registers' gate and read-side copy gate
     - ``clk``
     - 142 and 1,414
   * - free gates and free registers
     - ``clk``
     - 201 and 85
   * - APB staging gate
     - ``pclk``
     - 1,005
   * - free gates and free registers
     - ``pclk``
     - 64 and 97

The leaf gates' trees are built first, then the tree of each tap alone, so that the builder sees the delay behind
the gates and pads no tree to match another. The builder is offered only the large inverters and buffers
(``clkinv_8``, ``clkinv_16``, ``inv_12``, ``inv_16``, ``clkbuf_16`` and ``buf_16``), with a slew aim of 0.15 ns and
a skew bound of 0.3 ns, because the small cells would stretch the core trees to 14 levels. The leaf gates of ``clk``
take clusters of up to 400 um (``FLOW_WIDE_LEAVES=clk``, in steppings A, C and E). With 120 um clusters the trees
below the 53 pending entries' gates of ``config_apply`` took up to 1.0 ns, and that unit's tree held ``clk``'s routed
insertion at 3.601 ns, over its limit. The free trees, which
toggle at every edge with no cell moving, take wider clusters, and each of their leaves is then sized down to a
``clkbuf_4``, or a ``clkbuf_8`` where the smaller cell would pass a slew of 0.14 ns at its registers. The free trees
are then kept from repair, which would size them up again.

The builder gives the SRAM clock pins a tree of their own, which clocked the banks up to 0.8 ns before the registers
of their unit. Each ``clk0`` pin is therefore taken off its unit's net while the tree is built and hung on the
nearest leaf of that tree that drives registers, not behind a gate. A leaf takes one SRAM at most, because two
banks on one leaf took the slew at its registers over 0.15 ns. Where repair leaves a small driver on such a leaf, it
is sized up to a ``clkbuf_16``, as the builder sizes the others.

A tap whose tree ends within 0.4 ns, the root buffer's delay, of the longest one takes the trunk ahead of the root,
so the root's delay falls only on taps that are delayed anyway. The builder then only repeats the port wires up to
the roots. Last, delay cells (``clkdlybuf4s50_1``, ``clkdlybuf4s25_1``, ``clkdlybuf4s15_1`` and ``clkbuf_2``, the
slowest that fits first) stand beside each early tap until its latest register is within 0.08 ns of the clock's
latest, never past it. A few small cells on the trunk cost far less than padding every branch of a free tree to
the depth of the gated ones. Once the trees are built, the flow reads the constraints again, so that the port
budgets count from the tree's mean arrival, and repairs setup and hold at both corners.

``checks/clock_tree.tcl`` holds every sink of each clock, the SRAM ``clk0`` pins included, to 0.6 ns of skew and
3.5 ns of insertion at the slow corner, with the late derate. The routed block measures:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Skew
     - Insertion
   * - ``clk``
     - 6,409
     - 0.562 ns
     - 3.238 ns
   * - ``pclk``
     - 1,165
     - 0.233 ns
     - 2.677 ns

Routing
-------

Signals route on met1 to met4, and the tree on met3 and met4. The layout reads the flow platform's technology and
cell LEFs, which are the ones that sign-off reads. The kit's own cell LEF gives the antenna diode a gate area as well
as its diffusion, which lowers the ratio of every net with a diode, so a flow on that LEF passes nets that sign-off
fails. The kit's SRAM LEF has no antenna values, so the flow reads a copy made by ``flow/sram_lef.tcl`` in which
every input pin has a gate area of 0.06 um2. Antennas are repaired after global routing with a margin of 30%, and
again after detailed routing, up to three rounds, until the check finds nothing. The final stage stops on any antenna
or router violation.

Two cells keep a free site beside them at every legalization, because their NPC shapes and those of some neighbours
leave a notch under the 0.27 um of the kit's npc.2 rule when they abut:

.. list-table::
   :header-rows: 1

   * - Cell
     - Free site
     - Neighbours that break npc.2
   * - ``conb_1``
     - both sides
     - ``o21ai_0``, ``and3_1``, ``a21boi_0``, ``a21boi_2``, ``a2111oi_0``
   * - ``and2_0``
     - left side
     - ``o21ai_0``, ``o21ai_1``, ``buf_1``, ``clkbuf_1``, ``a32oi_1``, ``a21boi_0``, ``a2111oi_0``, ``a311oi_1``

The pairs were found by abutting the NPC shapes of every two cells that the block uses, from the kit's GDS. The final
stage stops if a padded cell touches logic on a padded side. The GDS is merged in KLayout from the final DEF, through
a copy of the kit's technology that names the flow's LEF files by absolute path, and the block's pin shapes are
copied from datatype 16 to 20.

Building it
-----------

.. list-table::
   :header-rows: 1

   * - Target
     - Result in the build folder
   * - ``make synth``
     - ``synth/ofdm_ilv.v`` and its reports
   * - ``make floorplan``
     - ``2_floorplan.odb``, ``.def`` and ``.rpt``
   * - ``make pdn``
     - ``3_pdn.odb`` and ``.def``
   * - ``make place``
     - ``4_place.odb``, ``.def``, ``.rpt``, the timing and read-merge reports, and ``scan_chains.rpt``
   * - ``make ci-flow``
     - the flow checks in both modes, then ``checks/floorplan.tcl``
   * - ``make equiv``
     - the proof that the placed netlist equals the RTL, in ``equiv/equiv.rpt``
   * - ``make cts``
     - ``5_cts.odb``, ``.def`` and ``.rpt``, the clock trees with setup and hold repaired at both corners
   * - ``make cts-check``
     - skew and insertion over every sink at the slow corner, against 0.6 and 3.5 ns
   * - ``make groute``
     - ``6_groute.odb``, ``.def``, ``.rpt`` and the antenna report
   * - ``make route``
     - ``7_route.odb``, then ``final.odb``, ``final.def`` and ``final.v`` with fill, and ``final.rpt`` from the
       extracted corners
   * - ``make route-check``
     - skew and insertion of the routed trees on the extracted slow corner
   * - ``make gds``
     - ``final.gds``, merged from ``final.def`` with the cells' and the SRAM's layouts
   * - ``make views``
     - ``views/``, the hand-off views that *Integration notes* lists

The build folder is ``build/ofdm_ilv`` unless you set ``FLOW_BUILD``. Each stage reads the previous stage's database
and reruns only when the content of one of its scripts, inputs or settings has changed.

Stepping C
----------

Stepping C keeps the floorplan above, with the same macro columns, orientations, keep-outs, pin edges, power grid
construction and clock structure, in an outline 20% smaller. Every channel is narrower, so its width is derived from
what it must carry instead of being set by hand. ``flow/stepping_c.mk`` runs the flow with
``FLOORPLAN_CHANNELS=derived``, and ``flow/floorplan.tcl`` then takes each width from ``flow/channels.tcl``.

Outline
~~~~~~~

The specification's die limit for stepping C is 5,708,000 um2 at 3:2:

.. math::

   W = \sqrt{1.5 \times 5\,708\,000} = 2926.1\ \mu\text{m}, \qquad H = W / 1.5 = 1950.7\ \mu\text{m}.

Less release 1.0's margins of 20.24 um at the sides and 19.04 um at the top and bottom, the core may be 2885.6 x
1912.6 um. ``flow/stepping_c.mk`` sets it with ``FLOORPLAN_CORE`` to 2886.04 x 1912.16 um, the width rounded up to
6,274 sites and the height down to 703 rows. The die is then 2926.52 x 1950.24 um, or 5,707,416 um2, at a ratio of
1.5006. Release 1.0's core is 3222.30 x 2148.80 um in a die of 3262.78 x 2186.88 um (7,135,308 um2).

Utilization has no target in stepping C. With 269,810 um2 of synthesized cells and ten macros of 284,539 um2 it is

.. math::

   U = \frac{269\,810 + 2\,845\,385}{2886.04 \times 1912.16} = 56.4\%.

Four macro rows take 1666.16 um of the core's height and leave 246.0 um for two pin channels and the tie channel
(482.6 um in release 1.0). Three macro columns take 2049.3 um of its width and leave 836.74 um for the input strip,
the scheduler channel, the interleaver channel and the output strip (1173.0 um in release 1.0).

Channel widths
~~~~~~~~~~~~~~

The least width of a channel is the sum of its keep-outs, the routes that run along it and the rows that its cells
need:

.. math::

   w = k + \frac{n}{t} + \frac{s A}{0.5\, L}.

The keep-out k is 10 um on each side that faces a macro. Routes may take half the tracks of the two layers that run
along the channel. Along a vertical channel these are met2 (0.46 um pitch) and met4 (0.92 um, less 1.6 um of strap
every 27.14 um), and along a horizontal channel met1 (0.34 um) and met3 (0.68 um):

.. math::

   t_v = \tfrac{1}{2}\left(\frac{1}{0.46} + \frac{1 - 1.6 / 27.14}{0.92}\right) = 1.60\ \text{per}\ \mu\text{m}, \qquad
   t_h = \tfrac{1}{2}\left(\frac{1}{0.34} + \frac{1}{0.68}\right) = 2.21\ \text{per}\ \mu\text{m}.

The placed cell area A is the synthesized area times the growth that scan, repair, the clock trees and spares gave
release 1.0 (351,860 um2 placed of 269,755 um2 synthesized, 1.30), so 350,753 um2. Each region takes the share s that
release 1.0's placement gave it: 59% in the scheduler channel, 1% in each bank pin channel, and 37% east of the right
bank column. Cells may fill half the rows of a channel of length L.

The routes are counted on the netlist's macro pins and ports. A macro's data edge is the one that holds ``din0``,
``dout0`` and ``wmask0``. Tie-offs and the macro clock, which the clock tree brings, are left out.

.. list-table::
   :header-rows: 1

   * - Channel
     - Routes n
     - Routes, um
     - Cells, um
     - Keep-outs, um
     - Least, um
   * - Input strip
     - 16 ``in_*`` ports
     - 10.0
     - 20.0
     - 10
     - 40.0
   * - Scheduler channel
     - 292 per cut, every port 0 net of the four banks on one side of mid-height
     - 182.7
     - 216.5
     - 20
     - 419.1
   * - Interleaver channel
     - 73, the port 0 nets of one buffer
     - 45.7
     - 0
     - 20
     - 65.7
   * - Output strip
     - 29 ``out_*`` ports
     - 18.1
     - 20.0
     - 10
     - 48.1
   * - Bank pin channel
     - 128, the data edges of the facing pair
     - 58.0
     - 10.3
     - 20
     - 88.3
   * - Tie channel
     - 16, the data spine from the ``in_*`` ports
     - 7.3
     - 0
     - 20
     - 27.3

Three entries need a word. The edge strips keep 20 um of rows beside their keep-out instead of a share of cells,
because rows under 14 um get no taps and the port buffers and the port 1 tie cells stand there. The interleaver
channel needs no rows, because the east share (129,779 um2) fits at half density into the 663,142 um2 of rows that the
buffer column has above and below the pair. The tie channel carries no cells, because it is a soft blockage.

The 836.74 um across are shared among the four channels in proportion to their least widths, each rounded down to
whole sites, and the scheduler channel takes what the rounding leaves. The 42.1 um of height above the least widths
are shared evenly among the two pin channels and the tie channel. The inner macro rows are then moved onto the 6.9 um
grid, as in release 1.0, and of the four ways to round them the one that leaves the most room over the least widths is
taken. The floorplan stops with an error if the core cannot hold every least width, and again if a placed macro leaves
a channel under it. It writes the least and measured widths into ``2_floorplan.rpt``, and ``checks/floorplan.tcl``
holds the placed design to them in CI.

.. list-table::
   :header-rows: 1

   * - Channel
     - Least, um
     - Stepping C, um
     - Release 1.0, um
   * - Input strip
     - 40.0
     - 58.4
     - 200.0
   * - Scheduler channel
     - 419.1
     - 612.7
     - 480.0
   * - Interleaver channel
     - 65.7
     - 95.7
     - 246.5
   * - Output strip
     - 48.1
     - 69.9
     - 246.5
   * - Upper and lower pin channels
     - 88.3
     - 106.3 and 100.9
     - 198.0 and 197.5
   * - Tie channel
     - 27.3
     - 38.9
     - 87.2

Both columns are measured between the placed macros. Release 1.0's tie channel was set at 82.6 um and grew on the
6.9 um grid. The narrowest margin over a least width is the tie channel's 11.6 um.

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left, um
   * - bank 0
     - MY
     - 78.66, 1514.66
   * - bank 1
     - R180
     - 78.66, 991.86
   * - bank 2
     - MY
     - 78.66, 536.46
   * - bank 3
     - R180
     - 78.66, 19.04
   * - bank 4
     - R0
     - 1374.48, 1514.66
   * - bank 5
     - MX
     - 1374.48, 991.86
   * - bank 6
     - R0
     - 1374.48, 536.46
   * - bank 7
     - MX
     - 1374.48, 19.04
   * - buffer 0
     - R0
     - 2153.26, 1026.36
   * - buffer 1
     - MX
     - 2153.26, 501.96

Bank n is ``u_time_interleaver.u_bank_n.u_sram.u_macro`` and buffer n is ``u_freq_interleaver.u_buffer_n.u_macro``.
The outer banks stand flush with the core, and the inner banks' top edges (1408.40 and 953.00 um) lie 0.8 um above a
multiple of 6.9 um. The buffers face each other across 107.9 um, centred at 972.4 um, 2.7 um under mid-height.

Keep-outs and pins
~~~~~~~~~~~~~~~~~~

The keep-outs are release 1.0's: 10 um hard round every macro, a soft blockage over each tie channel, and 30 um soft
at the scheduler end of each pin channel. A pin channel of about 100 um keeps about 80 um of rows between its
keep-outs.

The pins keep their edges, layers and order, and their stretches follow the new outline. The ``in_*`` and ``out_*``
pins are centred on mid-height as before. The north pins spread over the scheduler channel less 20 um at each side,
572.7 um instead of 440 um, and the south pins over its middle, 140 um in from each side, 332.7 um instead of 200 um.
The pin coordinates are in *Integration notes*, section Stepping C.

Power grid
~~~~~~~~~~

``flow/pdn.tcl`` builds the same grid over the new core. The met5 straps at 27.2 um give 70 straps per net over
1912.16 um of height, against 79 in release 1.0, and each is 2886.04 um long. With the same 50 mA as release 1.0 and
the feed at both ends:

.. math::

   \Delta V = \frac{I R}{8} = \frac{(50 / 70)\ \text{mA} \times 2886\ \mu\text{m} \times 0.024\ \Omega/\mu\text{m}}{8} = 6.2\ \text{mV},

which is 0.34% of 1.8 V. Shorter straps make up for fewer of them. Sign-off measures the drop in the README's table of targets at 6 mW for each
SRAM, an estimate on the SRAM's typical view, with the supplies at both ends of all 70 straps, 140 points for each net
in ``signoff/ofdm_ilv_c.feeds.toml``. ``make c-feeds`` writes that file from stepping C's routed DEF with
``signoff/feed_points.py``. Release 1.0 measures 0.29%.

Clock trees
~~~~~~~~~~~

``flow/cts.tcl`` places the roots by the rules of release 1.0, on the new placement. The ``clk`` root stands at
1068.1, 975.1 um, in the middle of the scheduler channel at mid-height. The die's centre, at x = 1463.3 um, again lies
in the tie channel of the right column, now 395 um east of the root (490 um in release 1.0). The ``pclk`` root stands
at 1035.7, 1684.4 um, at the centre of its registers. ``make c-route-check`` measures the routed trees on the
extracted slow corner:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Skew
     - Insertion
     - Stepping A
   * - ``clk``
     - 6,400, the ten SRAM clock pins included
     - 0.546 ns
     - 3.059 ns
     - 0.562 ns and 3.238 ns
   * - ``pclk``
     - 1,167
     - 0.315 ns
     - 2.743 ns
     - 0.233 ns and 2.677 ns

After clock tree synthesis, on placement parasitics, ``clk`` measured 0.479 ns of skew and 2.974 ns of insertion.

Spare cells
~~~~~~~~~~~

``flow/spares.tcl`` derives the grid from the placed logic, not from release 1.0's grid. Bins of 40 um with a fifth of
their area in cells mark the logic, and the grid is the widest pitch, in steps of 5 um down from 400 um, whose points
in such bins give enough clusters. The flow asks for 3% of the cell area at placement, because the trees and repair
raise the area later. Stepping C had 316,422 um2 of cells at that point, so 87 clusters of 105.1 um2 were needed. A
pitch of 85 um gives 90, of which 77 are on ``clk`` and 13 on ``pclk``. The two reserved groups stand at the centres
of their units, on ``clk`` at 1089.8, 850.3 um and on ``pclk`` at 1010.1, 1791.1 um. Release 1.0 has 101 clusters at a
pitch of 80 um.

Placement and global route
~~~~~~~~~~~~~~~~~~~~~~~~~~

The placer did not follow the shares of the derivation. Of 350,895 um2 of placed cells, taps left out, 314,853 um2
(90%) stand in the scheduler channel, against 59% in release 1.0 and in the derivation. They fill 27% of the channel
on average, mostly in its upper two thirds (13,288 um2 in the lower third of the core's height). East of the right
bank column stand only 13,370 um2 (4%) instead of 37%, and the rows of the buffer column above and below the pair stay
almost empty. The scheduler channel is wide enough for this. At the derivation's half density its placed cells need
329 um of width, and with its 182.7 um of routes and its keep-outs the channel would need 532 um of its 612.7 um.

The first global route left 44 tracks of overflow on 43 gcell edges after its normal iterations, and the extra
iterations removed them. The global router rated its most crowded spot, a 28 um square at (1145, 690) um in the
scheduler channel's logic, at 117% of its detailed capacity, and 1.3% of the die above full. The busiest cut of the scheduler channel, 814 um
above the die's lower edge, crosses 1,544 vertical routes on 1,998 met2 and met4 tracks (77%), a count that includes
the channel's own logic as well as the bank buses. Every cell of every bank's half-cycle read paths stands in that
bank's pin channel, and the worst of those paths had 1.006 ns of slack at the slow corner in the flow's timing of the
global route (bank 1). The detailed route ended with no router or antenna violation. ``runs/stepping_c.rst`` records
the run with the congestion map.

Building stepping C
~~~~~~~~~~~~~~~~~~~

Every target of section Building it runs for stepping C under the prefix ``c-``, into ``build/ofdm_ilv_c``, and reads
or writes nothing in the folders of steppings A and B. These are its own:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make c-rtl``, ``make c-tb``
     - the copies of the RTL and testbench with the patches of ``eco/`` applied
   * - ``make c-ci-flow``
     - the flow checks, then ``checks/floorplan.tcl`` on stepping C's own targets
   * - ``make c-floorplan-check-bad``
     - the floorplan check on stepping A's targets, which must fail
   * - ``make c-half-cycle``
     - the half-cycle read paths of each bank, with where their cells stand
   * - ``make c-congestion-map``
     - ``6_groute.congestion.png`` and the routes across the scheduler channel's cuts
   * - ``make c-feeds``
     - ``signoff/ofdm_ilv_c.feeds.toml`` from the routed DEF

Stepping D
----------

Stepping D is laid out in stepping C's floorplan, with the same outline, macro columns, orientations, keep-outs, pin
edges, pin layers, pin order and power grid. ``flow/stepping_d.mk`` runs the flow with stepping C's core and
``FLOORPLAN_CHANNELS=derived``, so the channel widths are derived again, now from stepping D's netlist.

Outline
~~~~~~~

The die is stepping C's, 2926.52 x 1950.24 um (5,707,416 um2) around a core of 2886.04 x 1912.16 um, at 3:2. The
utilization that follows from stepping D's synthesized cells is 56.5% at the floorplan, cells and macros over the core.

Channel widths
~~~~~~~~~~~~~~

``flow/channels.tcl`` derives each least width by the rules of section Stepping C, with one change. The region shares
are taken from stepping D's own placement instead of release 1.0's, because stepping C's placer put 90% of the cells
in the scheduler channel where the derivation had assumed 59%. ``make d-region-shares`` measured them on stepping D's
first placement, whose floorplan had been derived with release 1.0's shares, and ``flow/stepping_d.mk`` passes them
to the floorplan as ``FLOORPLAN_SHARES``. The layout derived with them placed its cells in nearly the same shares, so
the shares agree with the placement that they produce:

.. list-table::
   :header-rows: 1

   * - Region
     - Release 1.0
     - Stepping D, first placement
     - Stepping D, derived again
   * - Scheduler channel
     - 59%
     - 86.2%
     - 86.1%
   * - Largest bank pin channel
     - 1%
     - 2.7%
     - 3.1%
   * - East of the right bank column
     - 37%
     - 6.9%
     - 7.0%

The channels come out as follows, with the least widths in brackets:

.. list-table::
   :header-rows: 1

   * - Channel
     - Stepping D, um
     - Stepping C, um
   * - Input strip
     - 49.2 (40.0)
     - 58.4 (40.0)
   * - Scheduler channel
     - 647.2 (523.3)
     - 612.7 (419.1)
   * - Interleaver channel
     - 81.0 (65.7)
     - 95.7 (65.7)
   * - Output strip
     - 59.3 (48.1)
     - 69.9 (48.1)
   * - Upper and lower pin channels
     - 106.3 and 107.8 (106.1)
     - 106.3 and 100.9 (88.3)
   * - Tie channel
     - 32.0 (27.3)
     - 38.9 (27.3)

As in stepping C, the floorplan stops if a channel falls under its least width, and ``checks/floorplan.tcl`` holds
the placed design to the widths in ``2_floorplan.rpt``.

Power grid
~~~~~~~~~~

The grid is stepping C's, with 70 met5 straps for each net at the same positions. The IR drop is judged at 7.5 mW
for each SRAM, 6 mW scaled by the clock, and sign-off measures the drop in the README's table of targets with the supplies at both ends of every strap.
The figure is an estimate, because the SRAM has a typical view only. ``make d-feeds`` writes the feed points into
``signoff/ofdm_ilv_d.feeds.toml`` from stepping D's routed DEF.

Clock trees
~~~~~~~~~~~

The root of ``clk`` stands at mid-height in the scheduler channel, on the line of the ``clk`` pin (x = 1076.6 um on
the south edge). The centre of the 6,400 sinks of ``clk`` lies within 170 um of it, at 1143, 1125 um. In the same
floorplan the tree script's estimate of the latest sink was 3.45 ns with the root at that centre, against 3.41 ns
with the root on the pin's line, so the root stays on the pin's line.

The insertion is set by the longest unit tree, the frequency interleaver's, whose sinks lie in the scheduler channel
and east of the right bank column. With its gate beside the root, as in stepping C, that tree alone took 2.60 ns. In
stepping D each unit gate whose sinks centre more than 300 um from the root stands at that centre instead
(``FLOW_TAP_AT_SINKS=1``), and the trunk carries the clock to it. That moves the frequency interleaver's gate to
1807, 1095 um and the three gates of ``config_apply`` 420 to 580 um north of the root. At the tree stage this took
the tree script's estimate of the latest sink from 3.41 ns to 3.27 ns, the tree stage's check read 0.439 ns of skew
and 3.249 ns of insertion, and the first global route's worst setup slack was +0.42 ns, against +0.15 ns in the
trial with the root at the sinks' centre. Repair and routing then raised skew
and insertion to the routed figures below (runs/stepping_d.rst).

``make d-route-check`` measures the routed trees on the extracted slow corner, against 0.6 ns of skew and 3.5 ns of
insertion:

.. list-table::
   :header-rows: 1

   * - Clock
     - Skew
     - Insertion
     - Stepping C
   * - ``clk``
     - 0.535 ns
     - 3.331 ns
     - 0.546 ns and 3.059 ns
   * - ``pclk``
     - 0.246 ns
     - 2.555 ns
     - 0.315 ns and 2.743 ns

Building stepping D
~~~~~~~~~~~~~~~~~~~

Every target of section Building stepping C runs for stepping D under the prefix ``d-``, into ``build/ofdm_ilv_d``.
Only ``make d-c-endpoints`` reads another stepping's folder, stepping C's placed design, and no target writes there.
You can set ``D_BUILD`` to build a trial layout in another folder. These targets are stepping D's own:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make d-rtl``, ``make d-tb``
     - stepping C's copies of the RTL and testbench, with the patches of ``eco/`` applied, in stepping D's folder
   * - ``make d-c-endpoints``
     - stepping C's placed design timed under stepping D's constraints at the slow corner, every endpoint short of
       the period by class and unit
   * - ``make d-endpoints``, ``make d-endpoint-classes``
     - the same list for stepping D's own layout, at the stage that ``ENDPOINT_STAGE`` names (``4_place``,
       ``6_groute`` or ``final``) and under the slack that ``ENDPOINT_SLACK_NS`` gives
   * - ``make d-region-shares``
     - the shares of the placed cell area by region, as ``FLOORPLAN_SHARES`` takes them
   * - ``make d-floorplan-check-bad``
     - the floorplan check on stepping A's targets, which must fail
   * - ``make d-feeds``
     - ``signoff/ofdm_ilv_d.feeds.toml`` from the routed DEF

Stepping E
----------

Stepping E is laid out in stepping C's floorplan, with the same outline, macro columns, orientations, keep-outs, pin
edges, pin layers, pin order and power grid. ``flow/stepping_e.mk`` runs the flow with stepping C's core and
``FLOORPLAN_CHANNELS=derived``, so the channel widths are derived again, now from stepping E's netlist with its macro
gates and held registers. The die is stepping C's, 2926.52 x 1950.24 um around a core of 2886.04 x 1912.16 um. The
spare grid is derived from stepping E's own placed logic by the rules of section Stepping C.

Channel widths
~~~~~~~~~~~~~~

``flow/channels.tcl`` derives each least width by the rules of section Stepping C, with region shares taken from a
placement of stepping E's own netlist, as in stepping D. ``make e-region-shares`` measured them on stepping E's first
placement, whose floorplan had been derived with release 1.0's shares, and ``flow/stepping_e.mk`` passes them to the
floorplan as ``FLOORPLAN_SHARES`` (0.857, 0.025 and 0.067):

.. list-table::
   :header-rows: 1

   * - Region
     - Release 1.0
     - Stepping E, first placement
     - Stepping E, passed to the floorplan
   * - Scheduler channel
     - 59%
     - 85.7%
     - 85.7%
   * - Largest bank pin channel
     - 1%
     - 3.5%
     - 2.5%
   * - East of the right bank column
     - 37%
     - 6.7%
     - 6.7%

The pin share is held under what the placement measured. A pin channel's least width grows with its share of the
cells, and four macro rows leave 246.0 um of the core's height for the two pin channels and the tie channel. With the
inner macros on the 6.9 um grid, the derived channels fit into that height only up to a pin share of 2.5%, and at 3.5%
the floorplan would stop. The placer is not bound by the shares, so a pin channel can still take more cells than its
derived rows were sized for. As in steppings C and D, the floorplan stops if a channel falls under its least width,
and ``checks/floorplan.tcl`` holds the placed design to the widths in ``2_floorplan.rpt``.

Power grid
~~~~~~~~~~

The grid is stepping C's, with 70 met5 straps for each net at the same positions. The IR drop is judged at 6 mW for
each SRAM, as in stepping C. ``make e-feeds`` writes the feed points into ``signoff/ofdm_ilv_e.feeds.toml`` from
stepping E's routed DEF.

Clock trees
~~~~~~~~~~~

``flow/cts.tcl`` places the roots by the rules of release 1.0. The root of ``clk`` stands at mid-height in the
scheduler channel, between the inner edges of the two bank columns, and the root of ``pclk`` at the centre of its
registers. Stepping E does not set ``FLOW_TAP_AT_SINKS``, so every unit gate on ``clk`` stands beside its root, as in
stepping C. The trunk runs at every edge of the clock, and keeping the gates beside the root keeps it short.

Each macro gate is a leaf gate behind its unit gate (the time interleaver's for the banks, the frequency interleaver's
for the buffers) and drives one ``clk0`` pin. The address and data of each held register are clocked through a leaf
gate of their own, also behind the time interleaver's unit gate. Their trees are built with those of the other leaf
gates, before the unit trees, so each unit tree sees the delay behind them. The step that hangs each SRAM clock pin on
a register leaf of its unit takes only pins on the net of a trunk tap, such as a unit gate. In stepping E every
``clk0`` pin is on its macro gate's net, so that step moves none of them.

With stepping C's tree settings the time interleaver's unit tree, which carries 42 more sinks than stepping C's,
took one more level, and the tree builder padded every branch to it: ``clk`` reached 0.629 ns of skew and 3.573 ns
of insertion. ``flow/stepping_e.mk`` therefore sets five options of ``flow/cts.tcl`` that steppings A to D leave off:

- ``FLOW_WIDE_LEAVES=clk``: ``clk``'s leaf gate trees take clusters of up to 400 um instead of 120 um, so a held
  word's or queue slot's registers along the scheduler channel are reached in fewer levels. ``pclk``'s leaves keep
  120 um, since wider ones made the register unit's tree larger, and it runs in every bus access.
- ``FLOW_WIDE_TAPS="clk pclk"``: the unit trees of both clocks take the same 400 um clusters, which removes the extra
  level.
- ``FLOW_SPARE_DELAY="clk pclk"``: the spare flops on the unit gates' nets (84 on ``clk``, 16 on ``pclk``) are taken
  off before the trees are built, hung on the nearest leaf net of their unit's tree and brought within 0.1 to 0.3 ns
  of the latest sink by delay cells at their pins. The builder had padded them with chains of large cells that run
  with their unit's clock.
- ``FLOW_SRAM_DELAY=1``: an SRAM clocked more than 0.3 ns ahead of ``clk``'s latest sink takes delay cells at its
  clock pin, behind its own gate.
- ``FLOW_FREE_LEAVES="clk pclk"``: the free trees of both clocks, which run in every idle state, are one level of
  ``clkbuf_8`` leaves on their taps, one for each group of clock pins within 120 um and 16 pins, at the group's
  centre, so no short branch is padded to a long one. ``clk``'s free registers take 15 leaves for 91 pins and its free
  gates 3 for 8, and ``pclk``'s 13 for 102 and 1 for 4 (runs/idle_leaves.rst).

``make e-cts-check`` and ``make e-route-check`` hold every sink of each clock, the gated SRAM clock pins included, to
0.6 ns of skew and 3.5 ns of insertion at the slow corner. The routed trees of the layout built from commit 4165617,
from ``make e-clock-corners`` (one corner loaded in each run, with its own extraction):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` skew
     - ``clk`` insertion
     - ``pclk`` skew
     - ``pclk`` insertion
   * - ss, 1.60 V, 100 C
     - 0.485 ns
     - 3.471 ns
     - 0.342 ns
     - 2.625 ns
   * - tt, 1.80 V, 25 C
     - 0.266 ns
     - 1.915 ns
     - 0.184 ns
     - 1.426 ns
   * - ff, 1.95 V, -40 C
     - 0.207 ns
     - 1.289 ns
     - 0.130 ns
     - 0.956 ns

The trials and the trace of the extra level are in runs/stepping_e.rst, section Clock trees.

Building stepping E
~~~~~~~~~~~~~~~~~~~

Every target of section Building stepping C runs for stepping E under the prefix ``e-``, into ``build/ofdm_ilv_e``.
You can set ``E_BUILD`` to build a trial layout in another folder. The lockstep builds its own copies of both
steppings' RTL under ``build/ofdm_ilv_e/lockstep``. ``make e-unit-equiv`` compares against stepping C's patched RTL in
``build/ofdm_ilv_c/rtl``, which the rule of ``make c-rtl`` writes first if it is missing or out of date. These targets
are stepping E's own:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make e-rtl``, ``make e-tb``
     - stepping C's copies of the RTL and testbench, with the patches of ``eco/`` applied and the files of
       ``rtl/stepping_e/`` in place of their own, in stepping E's folder
   * - ``make e-region-shares``
     - the shares of the placed cell area by region, as ``FLOORPLAN_SHARES`` takes them
   * - ``make e-endpoints``, ``make e-endpoint-classes``
     - every endpoint short of the period by class and unit, at the stage that ``ENDPOINT_STAGE`` names
   * - ``make e-floorplan-check-bad``
     - the floorplan check on stepping A's targets, which must fail
   * - ``make e-feeds``
     - ``signoff/ofdm_ilv_e.feeds.toml`` from the routed DEF
   * - ``make e-lockstep``, ``make e-lockstep-sim``
     - stepping E's RTL beside stepping C's on the fifteen runs of the design's bench, in two and in four states
   * - ``make e-lockstep-bad``
     - the lockstep on a wrong copy of stepping E, which must show a mismatch
   * - ``make e-unit-equiv``
     - every unit that ``rtl/stepping_e/`` does not replace, proved equal to stepping C's
   * - ``make e-model``, ``make e-model-mutants``
     - the Murphi model of the held words and its seeded faults, in ``build/model/held/``, outside CI
   * - ``make c-sram-accesses``, ``make e-sram-accesses``
     - the SRAM clock edges and accesses of each stepping's RTL on the workload run, in ``build/power_e/``
   * - ``make c-power-breakdown``, ``make e-power-breakdown``
     - power by group, unit and part of the clock network, from each stepping's last whole sign-off run
   * - ``make e-worst-paths``
     - the worst sign-off paths of stepping E by class
