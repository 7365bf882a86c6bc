Idle power of steppings E and F: leaf buffers on the free trees
==============================================================

At commit 65ca8fa, on the layouts of the mended apply path (runs/apply_mend.rst), three of the project's idle power
checks failed: ``make e-idle-power`` (the bus-access state at 2.322 mW, 15.04% of stepping E's 15.438 mW full-load
cell power, against under 15%), ``make f-idle-power`` (2.455 mW, 15.8% of 15.565 mW) and ``make
e-idle-against-c`` (every state of stepping E 0.19 to 0.24 mW above stepping C's). Commit 4165617 builds the free
trees of stepping E as one level of leaf buffers on their taps, and all three pass on the new layouts.

Where the power went
--------------------

A probe outside the repository (a script run in the layout tool on the routed databases of steppings C and E, not
committed) read each instance's power in the reset state of the idle check, with the same dump and extraction, and
summed the clock power by the part of the tree that each cell drives. Stepping E's clock power was 1.301 mW against
stepping C's 1.061 mW. The largest part of the gap was ``clk``'s free register tree, the tap and the 45 cells that
the builder had made of it, at 0.643 mW against stepping C's 0.467 mW. The rest lay in the trunk, in ``clk``'s free
gate tree and in ``pclk``'s free register tree. Every cell of a free tree toggles at every edge in every idle state,
because no gate stops it.

The sinks of the free register tree lie in a few groups over the core: the event crossings, the output stage's
credit registers and the status and reset synchronizers. The builder spans them with a balanced tree of several
levels and pads the short branches with single buffers up to the longest.

The change
----------

``FLOW_FREE_LEAVES`` names the clocks whose free trees ``flow/cts.tcl`` builds itself. The clock pins of each free
tap's net are grouped by position: every pin starts as a group of its own, and the two groups whose union has the
smallest extent are joined while the union spans at most 120 um in x and y together and holds at most 16 pins. Each
group takes one ``clkbuf_8`` at the centre of its pins, and the tap drives the leaves. The trunk's delay cells then
bring the tap up to its clock's latest sink, as for every other tap, so the short free branches are not padded.
Stepping E sets ``FLOW_FREE_LEAVES="clk pclk"``. Steppings A to D leave it off. On stepping E's placement, ``clk``'s
free register tap takes 15 leaves for 91 pins and its free gate tap 3 leaves for 8 pins, and ``pclk``'s free
register tap 13 leaves for 102 pins and its free gate tap 1 leaf for 4 pins (``build/ofdm_ilv_e/logs/5_cts.log``).

Trials at the tree stage
------------------------

Each trial built the trees on a copy of stepping E's placed database in a folder of its own, and the same probe
summed the clock power of the parts that run in every idle state (the trunk and the free trees) in the reset state.
These sums rest on the tree stage's estimated wires, so they are a measure to compare the trials with, not the idle
check's figure.

.. list-table::
   :header-rows: 1

   * - Trees
     - Idle-active clock power, reset state
   * - Builder's trees (the layout of 65ca8fa)
     - 1.243 mW
   * - Leaves on ``clk``'s free registers
     - 0.984 mW
   * - Leaves on the free registers of ``clk`` and ``pclk``
     - 0.925 mW
   * - Leaves on the free registers and free gates of both clocks (taken)
     - 0.879 mW
   * - Stepping C's trees, same sum
     - 1.014 mW

The clock tree check of the tree stage passed on the trial that was taken, with the same figures as the layout
built from commit 4165617 (section Results).

Results
-------

The layouts were built from commit 4165617 with ``make e-route e-gds e-views`` and ``make f-rtl f-tb f-synth f-route
f-gds f-report f-views``, stepping F's ECO on stepping E's new block. Stepping E's routed DEF has SHA-1
``7116ccd178d6037fd729a8fd440f8ddc75cd0df1`` and stepping F's ``4f69e9049150fb2917caa18493e9f2ea72532069``. Stepping C's
routed DEF, built from the same commit, is release 1.6's (``6c46b13cf577a5f6e0176c8c903f63ce466e80b3``).

Idle states at the typical corner, in mW of cell power, from ``make c-idle-power``, ``make e-idle-power`` and ``make
f-idle-power``:

.. list-table::
   :header-rows: 1

   * - State
     - Stepping C
     - Stepping E
     - Stepping F
   * - Full load, the reference
     - 14.298
     - 15.349
     - 15.467
   * - After reset
     - 1.785 (12.5%)
     - 1.630 (10.6%)
     - 1.743 (11.3%)
   * - Configured, before the first cell
     - 1.786 (12.5%)
     - 1.630 (10.6%)
     - 1.744 (11.3%)
   * - After the workload
     - 1.784 (12.5%)
     - 1.629 (10.6%)
     - 1.742 (11.3%)
   * - Back-to-back register traffic
     - 2.127 (14.9%)
     - 1.928 (12.6%)
     - 2.060 (13.3%)

``make e-idle-against-c`` passes, with stepping E 0.155 mW under stepping C in the three quiet states and 0.199 mW
during register traffic. In the reset state stepping E's cells drew 2.024 mW on the layout of 65ca8fa and draw 1.630 mW now,
and their clock power fell from 1.30 to 0.909 mW. ``make f-idle-against-e`` passes: stepping F's rise over stepping E, in its own windows,
is 0.114 mW in the quiet states and 0.132 mW during register traffic, all but 0.005 to 0.007 mW of it in the new cells
and the drivers of the changed nets. Both bad runs fail as they must.

Sign-off of the new layouts
---------------------------

``signoff run signoff/ofdm_ilv_e.toml --record`` and ``signoff run signoff/ofdm_ilv_f.toml --record`` ran whole on
the two blocks, side by side with seven jobs each, and both gave SIGNOFF PASS (stepping E: 30 passed; not
applicable: frozen, rebuilt, levels, record; stepping F: 31 passed; not applicable: rebuilt, levels, record). The
project's checks of each stepping's sign-off list passed on the same blocks, and so did both bad runs of the idle
comparisons.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping E
     - Stepping F
   * - Setup, slow corner (flow's report)
     - +1.061 ns (+1.007 ns)
     - +1.061 ns (+1.006 ns)
   * - Setup in scan shift
     - +2.942 ns
     - +2.784 ns
   * - Hold, fast corner (flow's report)
     - +0.062 ns (+0.070 ns)
     - +0.061 ns (+0.071 ns)
   * - ``clk`` skew and insertion, every sink, slow corner (``make e-route-check``, ``make f-route-check``)
     - 0.485 and 3.471 ns
     - 0.489 and 3.475 ns
   * - ``pclk`` skew and insertion, the same
     - 0.342 and 2.625 ns
     - 0.400 and 2.696 ns
   * - Design power, workload less 60 mW
     - 19.750 mW
     - 19.866 mW
   * - Static IR drop
     - 0.204% (3.67 mV)
     - 0.204% (3.67 mV)
   * - Spare cells (``make e-spare-check``, ``make f-spare-check``)
     - 2.39%
     - 2.37%, none used
   * - Frozen layout
     - not a target
     - 335 cells added, 399 nets rerouted, none of stepping E's cells moved, resized or removed
   * - Router violations, sign-off DRC markers
     - 0, 0
     - 0, 0

Global routing of stepping E ended with 2 tracks of overflow on 2 gcell edges, and detailed routing left no
violation. Against the layouts of 65ca8fa, stepping E's design power fell by 0.127 mW and stepping F's by 0.136 mW,
and the routed ``clk`` insertion fell from 3.490 to 3.471 ns in stepping E and from 3.496 to 3.475 ns in stepping F.
Commit 4165617 leaves steppings A to D unchanged: their trees are built as before, and stepping C's routed DEF from
this commit is release 1.6's.

The release 1.7 build of f228742 from a fresh clone gave byte-identical routed DEFs of all six steppings, passed
whole, and ``signoff run --release`` passed on steppings E and F on it (runs/release.rst).

What was not run
----------------

The twenty draws of the mutant check were not run on these layouts, as on those of the apply mend; the mutants act
on the RTL, which this change leaves alone. The probe and the trial folders are not in the repository, and the trial
sums are not reproduced by any target.
