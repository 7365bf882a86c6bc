Stepping B
==========

Stepping B is a metal-only respin of stepping A. It uses the same cells in the same places and changes only the
wiring, so that the base layers of both steppings are equal. Two changes are made. The write queues of the delay
banks write ahead of reads one entry earlier, and ``in_ready`` falls one entry earlier. The interrupt register gains a
sticky bit for uncorrectable errors in the frequency-interleaver buffers. Everything else in *Interface of the OFDM
interleaver* holds for stepping B.

Write queue thresholds
----------------------

Queue occupancy is a thermometer code, so each threshold is one tap of it (``occupancy[b][k]`` is set while bank b's
queue holds more than k entries). With ``WQ_DEPTH`` = 6:

.. list-table::
   :header-rows: 1

   * - Threshold
     - Stepping A
     - Stepping B
   * - A queued write takes its bank ahead of a read (``queue_forced``)
     - 6 entries, ``occupancy[b][5]``
     - 5 entries, ``occupancy[b][4]``
   * - ``in_ready`` falls, and ``TEST.QUEUE_HOLD`` lets go (``queue_near_full``)
     - 5 entries, ``occupancy[b][4]``
     - 4 entries, ``occupancy[b][3]``

The reference model gives one cell a cycle at every depth from 4 to 6 in stepping B too. With ``TEST.QUEUE_HOLD``
set, the queues fill to 4 entries instead of 5 before ``in_ready`` falls.

Registers
---------

Bit 3 of ``IRQ_STATUS`` and ``IRQ_MASK``, reserved in stepping A, is used as follows. The other bits are unchanged.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bit
     - Access
     - Function
     - Default
   * - 0x020
     - ``IRQ_STATUS``
     - 3 ``BUFFER_UNCORRECTABLE``
     - RW1C
     - set by each uncorrectable event of a frequency-interleaver buffer, cleared by writing 1
     - 0
   * - 0x024
     - ``IRQ_MASK``
     - 3
     - RW
     - 1 lets ``IRQ_STATUS.BUFFER_UNCORRECTABLE`` drive ``irq``
     - 0

The bit is set in the ``pclk`` cycle in which the event reaches ``BUFFER_UNCORRECTABLE``'s counter. If software
writes 1 to the bit in that cycle, the bit stays set. ``preset_n`` clears both bits. An uncorrectable buffer error
can be made with ``INJECT`` (target 1, two check bits), which sets the bit once the word is read.

Building it
-----------

The RTL of stepping B is stepping A's with the patches in ``eco/`` applied to a copy, and its layout is a script on
stepping A's routed database. You build it with these targets.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco-rtl``
     - ``build/ofdm_ilv_b/rtl``, the patched copy of ``rtl/``
   * - ``make eco-synth``
     - ``build/ofdm_ilv_b/synth/ofdm_ilv.v``, the synthesized patched RTL
   * - ``make eco``
     - ``build/ofdm_ilv_b/final.odb``, ``.def`` and ``.v``, and ``eco.rpt`` with the spares and nets used
   * - ``make eco-report``
     - ``final.rpt`` and the extracted corners of stepping B
   * - ``make eco-gds``
     - ``final.gds`` of stepping B
   * - ``make eco-equiv``
     - the proof of stepping B's routed netlist against the patched RTL
   * - ``make eco-xor``
     - the comparison of the layers up to li1 of both GDS files, which must be equal

``ECO_BASE`` names stepping A's build folder (``build/ofdm_ilv`` unless set), and ``ECO_CHANGES`` the changes to
make (``a b`` unless set), so that each change can be built and proved alone. The sign-off configuration is
``signoff/ofdm_ilv_b.toml``. Its ``[frozen]`` table holds placement, base layers, pins and outline to stepping A's
routed DEF.

The script finds each net that it taps by its name in stepping A's netlist. Those names come from synthesis, so the
script fits only the stepping A database that the frozen RTL and flow build, and it stops at the first net or spare
that it does not find.
