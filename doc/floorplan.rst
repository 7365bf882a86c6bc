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
a skew bound of 0.3 ns, because the small cells would stretch the core trees to 14 levels. The free trees, which
toggle at every edge with no cell moving, take wider clusters, and each of their leaves is then sized down to a
``clkbuf_4``, or a ``clkbuf_8`` where the smaller cell would pass a slew of 0.14 ns at its registers. The free trees
are then kept from repair, which would size them up again.

The builder gives the SRAM clock pins a tree of their own, which clocked the banks up to 0.8 ns before the registers
of their unit. Each ``clk0`` pin is therefore taken off its unit's net while the tree is built and hung on the
nearest leaf of that tree that drives registers, not behind a gate. A leaf takes one SRAM at most, because two
banks on one leaf took the slew at its registers over 0.15 ns.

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
     - 6,401
     - 0.462 ns
     - 3.147 ns
   * - ``pclk``
     - 1,166
     - 0.436 ns
     - 2.529 ns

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
