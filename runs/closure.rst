Antenna and npc.2 closure
=========================

The first sign-off of the routed block failed two layout items that the flow's own checks had passed: 20 nets over
the met4 antenna ratio and one npc.2 marker. Stepping A was rebuilt from synthesis on the frozen RTL and outline
with the fixes below (commits b20d4f0 and 47f4ade), and the whole sign-off command then ran on commit 47f4ade::

   signoff run signoff/ofdm_ilv.toml -j 8 --record

Antennas
--------

The first run reported::

   fail nets: 20 nets break an antenna rule: _01124_ on met4 at u_freq_interleaver.u_buffer_0.u_macro/addr0[3]
   (ratio 3047.73, at most 2945.48), _02042_ on met4 at rebuffer4758/A (ratio 3070.05, at most 2952.08) ...

Sign-off reads the flow platform's technology and cell LEFs, and the flow read the kit's. The antenna rules of the two
technology LEFs are the same, but the kit's cell LEF gives ``diode_2`` a gate area of 0.4347 um2 beside its diffusion
area, and the platform's gives it diffusion alone. Every diode that the repair placed therefore lowered the ratio that
the flow computed, and not the one that sign-off computed. OpenROAD's ``check_antennas`` on the first routed DEF
finds 0 nets with the kit's LEFs and 20 with the platform's.

The layout now reads the platform's two LEFs (``FLOW_TECH_LEF`` and ``FLOW_CELL_LEF`` in ``flow/flow.mk``), so the
repair after global routing sees sign-off's rules. Detailed routing is followed by up to three rounds of repair and
routing while the check finds a violation, and the final stage stops on any antenna or router violation. On this
build the repair after global routing found 381 nets and placed 36 diodes, with jumpers and repeaters for the rest,
the router's own repair placed 164 more, and the check after routing found none, so the loop did not run. The final stage failed, as it should, on a copy of the routed database with its diodes cut off (61 antenna
violations).

npc.2
-----

The marker of the first run, at (1345.12, 1752.78) um, was put down to a tie cell, but the tie cells already kept a
free site on either side. The rebuild with the platform LEFs gave two markers, at (1336.84, 1633.10) and
(1333.16, 1758.22) um. At all three places an ``o21ai_0`` abuts the left edge of an ``and2_0``. The NPC shape of
``o21ai_0`` reaches its right edge from 0.975 to 1.705 um, and that of ``and2_0`` leaves its left edge only up to
1.345 um, so the two merge into one shape with a notch 0.16 um wide, under the rule's 0.27 um.

Every two cells that the block uses were abutted by their NPC shapes from the kit's GDS. Thirteen pairs break the
rule: eight cells against the left edge of ``and2_0``, and the tie cell beside five others. ``flow/cells.tcl`` now
lists ``and2_0`` with a free site on its left beside the tie cell, and ``pad_cells`` sets that padding before every
legalization. The final stage counts padded cells that touch logic on a padded side and stops on any. It found 27 on
the build before the change and 0 of 323 after.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off, f01c0fe
     - Platform LEFs, b20d4f0
     - And2_0 padded, 47f4ade
   * - Antenna, nets over the ratio
     - 20
     - 0
     - 0
   * - DRC markers
     - 1 (npc.2)
     - 2 (npc.2)
     - 0
   * - Setup slack, ss, sign-off
     - 0.720 ns
     - 1.114 ns
     - 0.909 ns
   * - Hold slack, ff, sign-off
     - 0.066 ns
     - 0.078 ns
     - 0.079 ns
   * - Setup and hold WNS, flow's extraction
     - 0.616 and 0.067 ns
     - 1.074 and 0.092 ns
     - 0.808 and 0.068 ns
   * - ``clk`` skew and insertion, routed
     - 0.279 and 3.251 ns
     - 0.521 and 3.308 ns
     - 0.315 and 3.303 ns
   * - Signal wire, sign-off
     - 2.039 m
     - 2.046 m
     - 2.060 m
   * - Static IR drop
     - 0.04%, fed at every pin shape
     - passed, figure not kept
     - 0.30% (5.4 mV), fed at the strap ends
   * - Power, typical corner
     - 97.65 mW
     - 99.06 mW
     - 99.39 mW

The first column ran on the RTL before the threshold taps and the clock gates held open in reset, without spare
cells, so it differs in more than these fixes. The middle column's whole run failed only drc and record.

The whole run on 47f4ade passed 28 checks, and its last lines were::

   FAIL  drc          3 of 4 items passed, 1441 s
           fail pending/rule/npc.2: nothing fails under the pending row ofdm_ilv:drc:rule/npc.2: remove the row
   N/A   record       47 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ofdm_ilv (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

The drc check found no marker, and its only failure was the stale pending row, which was then removed. The figures
of this run stand in ``runs/signoff.csv``.

Before the whole run, ``signoff run --only antenna,routing,placement,slack,electrical,clocks`` passed all six
checks, and the flow's checks passed: the floorplan and scan targets (53 items), both modes' flow checks, the spare
check (2.48% of the routed cell area), skew and insertion after the trees and after routing, and the proof of the
placed netlist against the RTL. The scan shift through all eight chains and the four-state reset check passed on
the routed netlist.

Stepping A took 2 minutes 26 seconds from a clean checkout to the GDS and the hand-off views (``make gds views``),
beside a running sign-off. Its DEF equals the main build's byte for byte.

Not run: stepping B on this base and its sign-off, the whole ``make signoff``, and the idle power check on this
build.
