Stepping B trial
================

The change scripts were tried on stepping A's routed databases with ``make eco``, on commit 538c1c2. Only change (b)
has a script so far. Change (a) is analysed below but not written.

First routed database
---------------------

The first routed block (``build/ofdm_ilv``, before the spares) has no spare cells, and the script stops at the first
one it needs::

   eco: base build/ofdm_ilv/final.odb, changes b
   Error: eco.tcl, 112 eco: no spare spare_reserved_apb_flop_0 in the base

Change (b) on the block with spares
-----------------------------------

On the block with spares (``ECO_BASE=build/spares/ofdm_ilv``, ``ECO_CHANGES=b``) the change took 6 s and routed with
metal alone::

   eco: 9 spares, 20 nets, 0 cells added, 0 removed, 0 moved or resized, 0 router and 0 antenna violations

It uses nine cells of the reserved APB group: two flops for the status and mask bits, a ``nor2`` for the event pulse,
a ``nand2`` and an ``a21o`` for the sticky status, a ``mux2`` for the mask, an ``a21o`` into ``irq``, and an
``a22o`` and an ``a21o`` for the read-back on bit 3. The 20 nets that it rewires are its 11 new nets, the
reserved group's tie net and eight existing nets (the acknowledge and request of the event crossing, the IRQ_STATUS
write strobe, the IRQ_MASK write enable, both read selects, the read data load, ``apb_pwdata[3]`` behind its buffer,
and the ``irq`` term).

Sign-off's frozen check (``--only frozen`` with ``-D base=build/spares/ofdm_ilv``) held placement, base layers,
pins, pin order, outline and met5 to stepping A, with 0 cells added, removed, resized or moved and 33 nets rerouted.
A first try that also froze li1 failed on 13 new ``L1M1_PR`` vias, which a new pin connection needs, so the
configuration holds met5 only and leaves li1 to the GDS comparison.

``make eco-xor`` compared 15 layers up to li1 of both GDS files in 4 minutes. Every layer that the layouts hold was
equal::

   pass poly 66/20: 0 shapes differ
   pass licon1 66/44: 0 shapes differ
   pass li1 67/20: 0 shapes differ
   base layers: 15 layers, 0 failed

``make eco-xor-bad`` adds a 1 um box on poly to the changed layout, and the check failed on it, as it should::

   FAIL poly 66/20: 1 shapes differ

Equivalence failed
------------------

``make eco-equiv`` against the RTL patched with change (b) alone ended ``NOT-EQUIVALENT`` after 36 s, at ``irq``
in frame 6, with the new mask bit left without a partner. The cause is in the script. It finds the nets it taps by
their names in the synthesis netlist, and the block with spares was rebuilt from a later RTL (aa68401) after the
names were read, so the names now point at other nets. In the rebuilt netlist the write strobe's old name is an
XOR of two frequency-interleaver word bits. The script must find these nets by their relation to named registers
and ports instead: the write enable and hold of the mask from the D logic of ``irq_mask[k]``, the clear strobe from
that of ``irq_status[k]``, the read selects from the AND terms that pair ``irq_status[k]`` and ``irq_mask[k]`` with
a decode, and the read data load from the D logic of ``apb_prdata``.

Change (a)
----------

In the netlist the forced threshold of each bank, ``occupancy[b][5]``, also feeds that bank's own queue logic
(the slot hit, kept and push terms), and so does ``occupancy[b][4]``, so a load of these nets cannot be moved to the
next tap blindly. The loads that take the forced and near-full roles were found in the first routed netlist. The
OR trees of ``any_forced`` and ``near_full`` take the taps directly (a ``nor3`` of banks 0, 2 and 3, a ``nor3`` of
banks 5, 6 and 7, ``or4`` gates of the near-full taps), and their inputs can be moved to the next tap with no gate.
Banks 2, 4 and 7 share an inverted tap between the tree and the queue logic, and each needs a spare inverter on the
next tap. The forced term of each bank's write enable is merged into a different gate in each bank (an ``a21o``,
an ``o21ai``, an ``o211a``), and the queue's kept terms are simplified against it. Unless the equivalence checker
finds the thermometer invariant, those terms must be rebuilt on spares too. The scheduler's reserved group and the
clusters in the channel hold the inverters and gates for that.

Open
----

- Change (a) has no script.
- Change (b) must find its nets by relation, and then be proved with ``make eco-equiv``.
- ``make eco-report`` (timing of stepping B) was not run, and neither were the sign-off command beyond ``frozen``,
  DRC and LVS.
- The equivalence job uses stepping A's synthesis stages as hints, which may not suit stepping B.

The scripts of both changes, their proofs and the timing of stepping B are recorded in *Stepping B run*.
