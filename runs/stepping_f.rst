Stepping F, framing counters
============================

Stepping F adds ``SHORT_SYMBOLS`` and ``DISCARDED_CELLS`` to stepping E's routed block by a functional ECO (*Design plan of the OFDM interleaver*, section Stepping F). The start database is stepping E's routed block as make builds it from stepping E's sources in ``build/ofdm_ilv_e``, and the RTL is stepping E's with ``eco/change_f.patch`` applied by ``make f-rtl``. Each run below names the commit that it ran on.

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

Cells added by unit
~~~~~~~~~~~~~~~~~~~

The flops and clock gates follow from the RTL. The cells column is the ECO's own count.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops in the RTL
     - Clock gates in the RTL
     - Cells added
   * - ``u_input_stage``, event flops
     - 2
     - 0
     -
   * - ``u_short_symbols_pending``
     - 13
     - 2
     -
   * - ``u_discarded_cells_pending``
     - 13
     - 2
     -
   * - ``u_config_regs.u_framing_registers``
     - 38
     - 2
     -
   * - ``u_config_regs``, read data, slave error and write enable
     - 0
     - 0
     -

Fill taken out and nets rerouted
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stepping E's block holds fill and tap cells and no decap cells. Only fill cells may be taken out to make room, and the tap cells stay.

Sink check
~~~~~~~~~~

Every new sink must land between the latest sink of its clock less 0.6 ns and 3.5 ns at ss, checked by ``make f-place`` after the tree edit and before routing.

Scan chains
~~~~~~~~~~~

Stepping E's chains hold 1,164 to 1,166 flops on ``clk`` and 583 or 584 on ``pclk``. The 28 new ``clk`` flops and 38 new ``pclk`` flops join the chains of their own clock.

Timing, clocks and power beside stepping E
------------------------------------------

Stepping E's figures are those of the release 1.3 run (runs/release.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping E
     - Stepping F
   * - Setup at ss, 5% OCV, 0.37 ns uncertainty
     - +1.058 ns
     -
   * - Hold at ff
     - +0.044 ns
     -
   * - ``clk`` skew and insertion at ss
     - 0.497 and 3.373 ns
     -
   * - ``pclk`` skew and insertion at ss
     - 0.504 and 2.817 ns
     -
   * - ``clk`` skew and insertion at tt and ff
     - 0.270 and 1.830 ns, 0.177 and 1.217 ns
     -
   * - Workload power less 60 mW
     - 19.990 mW
     -
   * - Cell area at sign-off
     - 430,350 um2
     -

Idle states
~~~~~~~~~~~

In mW of cell power at the typical corner, with each state's share of its own stepping's full-load cell power:

.. list-table::
   :header-rows: 1

   * - State
     - Stepping E
     - Stepping F
   * - Full load, the idle check's reference
     - 15.556
     -
   * - After reset
     - 1.809 (11.6%)
     -
   * - Configured, before the first cell
     - 1.809 (11.6%)
     -
   * - After the workload
     - 1.808 (11.6%)
     -
   * - Back-to-back register traffic
     - 2.106 (13.5%)
     -

The new gates' clock pins and the 14 ungated new flops run in every idle state.

What has not run
----------------

No ECO layout of stepping F has been placed, routed or signed off yet, so none of its own figures exists.
