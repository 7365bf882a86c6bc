First sign-off of the routed block
==================================

The sign-off command was run in two parts on the first routed database (commit f01c0fe, ``build/ofdm_ilv/final.def`` and ``final.gds``). The layout groups ran with the configuration of commit bf2e56b, which had no crossing list yet and fed the supplies at every met5 pin shape::

   signoff run signoff/ofdm_ilv.toml --only logic,timing,layout,decks --out build/so_phys -j 8

The function groups ran on commit 3afe70b, after the bench and the clock-gate fix below::

   signoff run signoff/ofdm_ilv.toml --only lock,design,bench,coverage,mutants --out build/so_func -j 6

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first failing item
   * - slack
     - pass, 45 items
     - setup +0.720 ns (ss), hold +0.066 ns (ff)
   * - electrical, clocks, sdc, constrained, exceptions, corners, parasitics
     - pass
     - 220 SRAM address and mask pins held to the constraints' 1.5 ns slew
   * - equiv, rtl
     - pass
     - 7 of 23,016 points of rtl rest on random cycles (the banks' read parity)
   * - placement, macros, grid, routing
     - pass
     - 0 router markers, 2,039,200 um of signal wire
   * - power, ir
     - pass
     - 97.65 mW, 0.04% drop fed at every strap
   * - lvs
     - pass
     - the SRAMs are the kit's black boxes
   * - drc
     - fail
     - one npc.2 marker at (1345.12, 1752.78) um
   * - antenna
     - fail
     - 20 nets, met4 side-area ratio up to 3070 against 2952
   * - structure
     - fail
     - 6 unread inputs (APB byte address bits and unused write data bits)
   * - crossings
     - fail
     - 1,023 crossings with no entry in the configuration
   * - bench, coverage, mutants
     - pass
     - 11 runs, 99.2% of lines, 98.3% of branches, 27 of 30 mutants and 19 of 20 in control logic

What followed
-------------

The unread inputs are the byte address bits, which the interface ignores, and four write data bits that no register stores. They were listed under ``[[allow]]`` with those reasons. The crossings were listed as the synchronizers, the two reset synchronizers and three groups of data held under a handshake, as the plan's table of crossings gives them. Both checks are to be run again on the next layout.

The supplies were fed at every met5 pin shape, which is not how the chip joins the block. The configuration now feeds both ends of every met5 strap (``signoff/feed_points.py``), as the floorplan guide plans, and the drop is to be measured again on the next layout.

The antenna failures are long met4 wires, one of them into an SRAM address pin, that the router made after the flow's own repair, which ran on the global route. The DRC marker is an npc.2 spacing beside a tie cell. Both are open in signoff/pending and go back to the flow.

Before the function run, the bench from random and all-ones starts failed 22 of 44 runs: registers behind a stopped clock gate missed the reset, because the simulator applies an asynchronous reset only on its edge and the gated clock never ticked. Every clock gate is now held open while its domain is in reset (commit aa68401), and all 44 runs pass, as do the eleven in the four-state simulator.

Not run: gatesim, rebuilt, levels, goals, faults and record, and the decks' density rules.
