Spare cells
===========

Spare cells were added to stepping A's flow and the block was rebuilt from the same netlist through routing and GDS
in a build folder of its own (``FLOW_BUILD=build/spares/ofdm_ilv``), on commit e35a20b, whose RTL holds every clock
gate open in reset (aa68401). The spares are created after
the first global placement and before the scan chains are stitched, so that their flops join the chains. They are
legalized once and then held in place while the rest of placement, the trees and repair run.

Each cluster holds two ``nand2_1``, two ``nor2_1``, two ``inv_1``, a ``mux2_1``, an ``xor2_1``, two ``a21o_1``,
an ``a22o_1``, an ``o21a_1`` and one ``sdfrtp_1``, 105.1 um2 in all, with a ``conb_1`` that ties every input and the
flop's D low. The flop's reset is on its domain's synchronized reset, its scan enable on ``scan_en``, and its clock on
the clock of the flops within 60 um, which the tree builder then puts on the nearest leaf. Two reserved groups, each
with four flops and 16 gates (226.5 um2), stand at the centres of the write scheduler (``clk``, ``rst_core_n``) and of
the APB registers (``pclk``, ``rst_apb_n``). Gates and ties are ``dont_touch``, and the flops are not, because the
tree builder does not connect a ``dont_touch`` flop.

The logic regions are the 40 um bins in which placed cells cover a fifth of the area. The script asks for 3% of the
cell area at insertion, because the trees and repair add about a sixth later, and takes the widest regular pitch
whose points in logic bins give enough clusters::

   spares: 314604 um2 of cells, 86 clusters of 105.1 um2 needed, grid pitch 85 um, 86 points
   spares: 86 clusters and 2 reserved groups

Of the 86 clusters, 70 are on ``clk`` and 16 on ``pclk``. ``checks/spares.tcl`` counts the share against the placed
standard-cell area without taps and fill, tie cells in the total but not in the spares::

   pass spare area 9492 um2 is 2.46% of 386497 um2 of cells, at least 2.0%
   pass 86 clusters, 1 kinds of content
   pass reserved_core holds 4 spare flops
   pass reserved_apb holds 4 spare flops
   pass 94 spare flops clocked, reset, stitched and tied, gates tied, 0 loose

It failed, as it should, with the limit raised to 3% on the placed DEF (``FAIL spare area 9492 um2 is 2.71% of
349613 um2 of cells, at least 3.0%``), on a copy with one spare flop's reset removed, and on the first routed block,
which has no spares. The placed DEF gives 2.71%, because the trees and hold repair come later.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - With spares
   * - Setup WNS, slow corner, extracted
     - 0.616 ns
     - 0.916 ns
   * - Hold WNS, fast corner, extracted
     - 0.067 ns
     - 0.087 ns
   * - ``clk`` skew and insertion, slow corner
     - 0.279 and 3.251 ns
     - 0.273 and 2.907 ns
   * - ``pclk`` skew and insertion, slow corner
     - 0.213 and 1.924 ns
     - 0.110 and 1.965 ns
   * - Router and antenna violations
     - 0 and 0
     - 0 and 0
   * - Signal wire
     - 2,039,981 um
     - 2,047,369 um
   * - Scan chains on ``clk`` and ``pclk``
     - 1,049 to 1,052 and 572
     - 1,062 to 1,064 and 582

The first route ran on the RTL before the clock gate change, so the columns differ in more than the spares. TNS is
zero at both corners. The floorplan and scan check passed all 53 items, and ``make equiv`` proved the placed
netlist with its spares equal to the RTL in 5 s. The spare flops feed only the scan chains, so the checker leaves
them without a partner.

Not run: the sign-off command on this build, the scan shift and reset checks on its netlist, and DRC of its GDS.
The spare flops join the chains, so the chain lengths in the scan report grow by their count.
