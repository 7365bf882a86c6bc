Stepping B run
==============

Both changes of stepping B were made with ``make eco`` on two stepping A databases that were built from the sources
in build folders of their own. The first (``build/base/ofdm_ilv``) was built on commit 9dfde7c, the second
(``build/base2/ofdm_ilv``) on commit 3484474, whose flow reads the platform's LEFs and repairs antennas after
detailed routing. The scripts of commit 2bd1746 ran on both.

Cause and fix
-------------

The trial of change (b) routed on metal alone but failed the equivalence check, because it found the nets that it
taps by their names from synthesis, which moved when the RTL changed. The script now finds each net by its relation
to named registers and ports, as *Stepping B* (section How the changes are made) describes. Repair left two
inverters of one load net on the read data register, so that a plain comparison of nets split the bits in half.
Nets are now compared by their source and the number of inversions on the way, and all 32 bits name the same load.

Change (a) became one pin move for each threshold once stepping A passed every threshold through a kept tap buffer.
Its patch was rewritten against the taps, and its script moves the 16 tap inputs with no gate.

The second base gave::

   eco: change a uses 0 spares and 16 kept cells, moves 16 pins on 30 nets
   eco: IRQ_STATUS write strobe is net _05787_, named by 6 of 6 bits
   eco: IRQ_MASK write enable is the inverse of net _05812_, named by 6 of 6 bits
   eco: IRQ_STATUS read select is net _04919_, named by 5 of 6 bits
   eco: IRQ_MASK read select is net _04910_, named by 6 of 6 bits
   eco: apb_prdata hold is the inverse of net _05034_, named by 32 of 32 bits
   eco: change b uses 10 spares and 0 kept cells, moves 33 pins on 21 nets
   eco: 10 spares, 51 nets, 0 cells added, 0 removed, 0 moved or resized, 0 router and 0 antenna violations

Change (a) rewires the occupancy registers 3, 4 and 5 of each bank and the buffered copies of register 4 that the
near-full taps had used. Change (b) uses the reserved APB group's ``flop_0`` (status), ``flop_1`` (mask), ``inv_0``
and ``nor2_0`` (event pulse), ``nand2_0`` and ``a21o_0`` (sticky status), ``mux2_0`` (mask load), ``a21o_1`` (into
``irq``), and ``a22o_0`` and ``a21o_2`` (read-back), which is eight gates and two flops. Its 21 nets are its 11 new
nets, the group's tie net and nine existing nets (the event's request and acknowledge, the write strobe, the mask
write enable, both read selects, the read data load and next value, and the ``irq`` term), with ``apb_pwdata[3]``
behind its buffer.

Results
-------

``make eco-equiv`` proved stepping B's routed netlist equivalent to the RTL with both patches on both bases
(``EQUIVALENT (exit 0)``, 17 s and 25 s), and each change alone against the RTL with its own patch on the second
base (47 s and 25 s) and, with the scripts before the inversion fix, on the first. The netlist with both changes
failed against the RTL with one patch, as it should: ``NOT-EQUIVALENT (exit 1)`` against change (a) alone and
``INCONCLUSIVE (exit 2)`` against change (b) alone.

``make eco-xor`` compared 15 layers up to li1 with stepping A's GDS on both bases, in 5.5 minutes::

   pass poly 66/20: 0 shapes differ
   pass li1 67/20: 0 shapes differ
   base layers: 15 layers, 0 failed

``make eco-xor-bad`` failed on a 1 um box added to poly (``FAIL poly 66/20: 1 shapes differ``). Run again on
stepping B's own database, change (a) stopped at its first tap (``is fed by
'u_time_interleaver.u_write_scheduler.occupancy[0][4]', not by ...occupancy[0][5]``) and change (b) at its first
spare (``spare spare_reserved_apb_flop_0/D is in use``).

.. list-table::
   :header-rows: 1

   * - Figure, second base
     - Stepping A
     - Stepping B
   * - Setup WNS, slow corner, extracted
     - 1.074 ns
     - 1.074 ns
   * - Hold WNS, fast corner, extracted
     - 0.092 ns
     - 0.092 ns
   * - Worst setup and hold through the threshold taps
     - 1.965 and 0.469 ns
     - 1.789 and 0.459 ns
   * - Worst setup and hold through change (b)'s cells
     - not connected
     - 2.408 and 0.300 ns
   * - Signal wire
     - 2,046,850 um
     - 2,048,967 um
   * - Router and antenna violations
     - 0 and 0
     - 0 and 0

TNS is zero at both corners. On the first base both steppings gave 1.245 ns of setup and 0.076 ns of hold.

The sign-off command, run with ``--only frozen,equiv,slack,routing,antenna`` and ``-D base`` on each base, passed
frozen, equiv, slack and routing on both.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - First base
     - Second base
   * - Cells added, removed, resized and moved
     - 0
     - 0
   * - Nets rerouted
     - 58
     - 54
   * - Setup and hold slack
     - 1.245 and 0.056 ns
     - 1.114 and 0.078 ns
   * - Antenna
     - 8 nets fail
     - pass

The 8 nets that failed the antenna check on the first base belong to stepping A's layout (``_02514_ on met4 at
rebuffer5707/A (ratio 3049.92, at most 2952.08)`` and 7 more), and their wires are the same in both steppings' DEFs.
The second base repairs them in stepping A's own flow.

With ``--only design,bench`` the command passed stepping A's other nine runs on the patched RTL. ``make eco-bench``
passed both of stepping B's own runs, and the thresholds run measured 927 cells per 1000 cycles, as the model gives.
On stepping A's RTL both runs failed, with ``IRQ_STATUS`` reading 0 after a buffer double error and a rate of 931.
The command's coverage check ran them too and passed, with 98.9% of lines.

Later, ``make eco-tb`` gave stepping B a copy of stepping A's bench that is patched to read bit 3 of ``IRQ_STATUS``
and ``IRQ_MASK`` as the sticky buffer error and its mask, so that the ``errors`` and ``apb_reset`` runs are no longer
left out. ``make eco-bench`` passed all eleven runs of the patched bench and the three runs of stepping B's own bench
on the patched RTL. On stepping A's RTL it failed ``errors``, ``apb_reset``, ``buffer_error`` and ``thresholds``::

   a errors           FAIL     186 ms  build/ofdm_ilv_b/bench/a-errors.log
       [39492.3 ns] ERROR errors: buffer 1 double: register 020 reads 00000000, expected 00000008 (mask ffffffff)
   a apb_reset        FAIL     265 ms  build/ofdm_ilv_b/bench/a-apb_reset.log
       [2492.3 ns] ERROR apb_reset: writable bits: register 024 reads 00000077, expected 0000007f (mask ffffffff)

Two copies of stepping B's RTL, each with a fault in the bit, showed that the new checks fail. With an APB reset
that keeps bit 3, ``apb_reset`` failed (``after the APB reset: register 020 reads 00000008``). With the bit also set
by corrected buffer errors, ``errors`` failed, and so did the check at the end of ``both_resets`` (``IRQ_STATUS 0c
does not match the error counts``).

With ``--only design,bench,coverage,mutants`` the command then caught 28 of 30 mutants and 19 of 20 in control
logic by the design's own bench, against 25 and 17 before, with 99.6% of lines. *Mutants of the function checks*
(section Stepping B) gives the survivors and their answers. With ``--only design,gatesim`` it passed all eleven runs
of the patched bench on stepping B's synthesized and routed netlists, from three random starts and from all ones,
in 63 s.

From empty build folders, ``make eco`` built stepping A's database and then stepping B's RTL, netlist, database and
GDS in 1 minute 43 s.

Not run
-------

- DRC and LVS of stepping B's GDS, and the sign-off command's other checks (gatesim, crossings, electrical and the
  rest).
- Stepping B on the main stepping A build (``build/ofdm_ilv``), which was being rebuilt.
- The case in which software writes 1 to ``BUFFER_UNCORRECTABLE`` in the cycle of an event is not reached by the
  bench.
- Stepping B's own bench on the netlists, which the gatesim check leaves to the design's bench.
