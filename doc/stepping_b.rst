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

Identifying the stepping
------------------------

Software writes 1 to bit 3 of ``IRQ_MASK`` and reads it back. The bit reads 1 in stepping B and 0 in stepping A,
where it is reserved. The mask is then written back as it was read. *Integration notes* (section Telling the
steppings apart) gives the procedure in full, with its one hazard: while the mask bit is set, a set
``BUFFER_UNCORRECTABLE`` drives ``irq``. The queue thresholds cannot be read from any register, so they do not
serve to tell the steppings apart.

Building it
-----------

The RTL of stepping B is stepping A's with the patches in ``eco/`` applied to a copy, and its layout is a script on
stepping A's routed database. You build it with these targets.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco``
     - everything below up to the GDS, from stepping A's routed database, which the flow builds first if needed
   * - ``make eco-rtl``
     - ``build/ofdm_ilv_b/rtl``, the patched copy of ``rtl/``
   * - ``make eco-tb``
     - ``build/ofdm_ilv_b/tb/ofdm_ilv_tb.sv``, stepping A's bench patched with ``eco/bench_b.patch``
   * - ``make eco-synth``
     - ``build/ofdm_ilv_b/synth/ofdm_ilv.v``, the synthesized patched RTL
   * - ``make eco-layout``
     - ``build/ofdm_ilv_b/final.odb``, ``.def`` and ``.v``, and ``eco.rpt`` with the cells and nets of each change
   * - ``make eco-gds``
     - ``final.gds`` of stepping B
   * - ``make eco-report``
     - ``final.rpt`` and the extracted corners of stepping B, and ``eco_paths.rpt`` with the worst setup and hold
       path through each changed cell
   * - ``make eco-equiv``
     - the proof of stepping B's routed netlist against the patched RTL
   * - ``make eco-xor``
     - the comparison of the layers up to li1 of both GDS files, which must be equal
   * - ``make eco-bench``
     - the twelve runs of the patched bench and the three of stepping B's own bench, on the patched RTL

``ECO_BASE`` names stepping A's build folder (``build/ofdm_ilv`` unless set), and ``ECO_CHANGES`` the changes to
make (``a b`` unless set), so that each change can be built and proved alone in a build folder of its own
(``ECO_BUILD``). The sign-off configuration is ``signoff/ofdm_ilv_b.toml``. Its ``[frozen]`` table holds placement,
base layers, pins and outline to stepping A's routed DEF.

How the changes are made
------------------------

Both changes rewire existing cells and spares on metal alone. No cell is added, removed, moved or resized, and only
the nets whose pins change lose their wires and are routed again.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Pins moved
   * - (a) thresholds
     - the 16 threshold taps (``g_threshold[b].u_forced_tap`` and ``u_near_full_tap``, ``buf_2``)
     - 16
   * - (b) status bit
     - 10 spares of the reserved APB group: two flops, an ``inv``, a ``nor2``, a ``nand2``, a ``mux2``, three
       ``a21o`` and an ``a22o``
     - 33

Change (a) moves the input of bank b's forced tap from register ``occupancy[b][5]`` to ``occupancy[b][4]``, and that
of its near-full tap from ``occupancy[b][4]`` to ``occupancy[b][3]``. The depth is counted from the occupancy
registers of bank 0, and the script stops if a tap is not fed by the register that stepping A gives it.

Change (b) names the spare flops' outputs ``u_config_regs.irq_status[3]`` and ``u_config_regs.irq_mask[3]``, as the
patched RTL does. Synthesis names its internal nets by number, and the numbers move with any change of the RTL, so
the script finds every net that it taps by its relation to named registers and ports.

.. list-table::
   :header-rows: 1

   * - Net
     - Found as
   * - Event pulse
     - the outputs of ``u_status_sync.kind[3].u_sync_request.data_out`` and ``kind[3].ack``
   * - IRQ_STATUS write strobe
     - the AND partner of ``apb_pwdata[k]`` in the next-state logic of ``irq_status[k]``
   * - IRQ_MASK write enable
     - the AND partner of ``apb_pwdata[k]`` in the next-state logic of ``irq_mask[k]``
   * - Read selects
     - the AND partners of ``irq_status[k]`` and of ``irq_mask[k]`` outside their own next-state logic and the
       interrupt terms
   * - Read data load
     - the complement of the AND partner of ``apb_prdata[k]`` in its own next-state logic
   * - Interrupt
     - the net behind the buffers of ``irq``, which must depend on every ``irq_status[k]``

Buffers and inverters are walked through, so that repair buffers and inverter pairs do not hide a net. Each net
must be named by at least three bits and by more bits than any other net, and the script stops otherwise.

Verification
------------

Stepping B runs all twelve runs of stepping A's bench on the patched RTL, from the copy that ``make eco-tb`` patches.
The patch reads bit 3 of ``IRQ_STATUS`` and ``IRQ_MASK`` as this document defines it instead of as reserved. Every
run checks that ``irq`` follows all seven bits under their mask, and at its end that ``BUFFER_UNCORRECTABLE`` is set
only while its counter is not zero. Two runs check more.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks added for stepping B
   * - ``errors``
     - the mask bit alone keeps ``irq`` low while another status bit is set, a double error in buffer 1 sets
       ``BUFFER_UNCORRECTABLE`` and ``irq``, writing 0 keeps the bit, writing 1 clears it, a single buffer error
       leaves it clear, and a double error in buffer 0 sets it again
   * - ``apb_reset``
     - ``IRQ_MASK`` written with ones reads ``0x7F``, the bit and its mask, both set by a double error in buffer 1
       before the reset, read 0 after it, and the identification finds stepping B, after the resets and in traffic
       with interrupts enabled

Its own bench (``tb/ofdm_ilv_b_tb.sv``) has three runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``buffer_error``
     - a double error in each frequency-interleaver buffer sets ``BUFFER_UNCORRECTABLE``, a single buffer error and a
       store double error do not, ``irq`` follows the bit under its mask alone, writing 0 keeps it, writing 1 clears
       it, ``preset_n`` clears both bits, and ``IRQ_MASK`` written with ones reads ``0x7F``
   * - ``thresholds``
     - the rate at N = 900, M = 16 under ``TEST.QUEUE_HOLD``, over 20 symbols after the delay lines have filled, is
       within one of the reference model's 927 cells per 1000 cycles (932 in stepping A)
   * - ``held_queue``
     - at N = 899, M = 8 under ``TEST.QUEUE_HOLD``, the queues of banks 1 and 2 stay at four entries for a cycle
       while their bank is read

Every output cell of every run is checked against the reference model. Stepping A's RTL fails ``errors``,
``apb_reset``, ``buffer_error`` and ``thresholds``. ``ECO_BENCH_RUNS`` and ``ECO_BENCH_OWN_RUNS`` choose the runs of
each bench, and ``ECO_BENCH_RTL=rtl`` runs them on stepping A's RTL, for example::

   make eco-bench ECO_BENCH_RUNS="errors apb_reset" ECO_BENCH_OWN_RUNS= ECO_BENCH_RTL=rtl

Under the hold, a queue of four entries writes in the cycle after it fills unless its bank is read in that cycle,
because the hold lets go at four and a write goes ahead of reads only at five. Reads of one bank come within three
cycles of each other only where a symbol ends and the next begins, and the first cells of a symbol go to banks 1
and 2. The queues of banks 0 and 3 to 7 are never held at four entries in stepping B, so their fourth slot is not
tested while it is held.
