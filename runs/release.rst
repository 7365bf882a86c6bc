Release build
=============

Each release is one commit, cloned afresh and built whole by ``make signoff`` from an empty build folder. The newest
release comes first.

Release 1.7
-----------

Release 1.7 is commit f228742. It builds stepping E's free clock trees as one level of leaf buffers on their taps
(commit 4165617), lays steppings E and F out again and records their figures (runs/idle_leaves.rst), and gives the
integration notes the figures of the delivered layouts. It was cloned afresh next to the project's other clones,
with an empty build folder, and ``make signoff`` was run whole, beside a CI run of the same commit. It built all six
steppings in 477 s and judged them in 4,038 s::

   SIGNOFF PASS ofdm_ilv: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS ofdm_ilv_b: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS ofdm_ilv_c: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS ofdm_ilv_d: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS ofdm_ilv_e: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS ofdm_ilv_f: 32 passed; not applicable: rebuilt, levels

The project's checks of each stepping and the proofs, then E against C and F against E, 71 checks in all, passed,
and the pending list is empty, so the run ended in 5,224 s with::

   signoff PASS: all six steppings and every check

Every record check passed. The routed DEF of each stepping is byte-identical to the one that the recorded runs
judged: those of steppings A to D to release 1.6's (the table below), and those of steppings E and F to the layouts
of 4165617 (``7116ccd178d6037fd729a8fd440f8ddc75cd0df1`` and ``4f69e9049150fb2917caa18493e9f2ea72532069``), as are
their routed netlists.

``signoff run signoff/NAME.toml --release -j 7 --out build/signoff/NAME_release`` then ran on that build for
steppings E and F side by side, each with its own output folder::

   SIGNOFF PASS ofdm_ilv_e: 31 passed; not applicable: frozen, rebuilt, levels          (1,006 s)
   SIGNOFF PASS ofdm_ilv_f: 32 passed; not applicable: rebuilt, levels                  (1,093 s)

Steppings A to D were not run with ``--release`` on this build; their layouts are release 1.6's, on whose build
steppings A and B passed it.

A CI run of the same commit (``.ci/run`` on a clean clone, empty home folder) passed in 742 s, beside the release
build.

Release 1.6
-----------

Release 1.6 is commit 089a05b. It mends three defects of the configuration apply in the RTL of every stepping, lays
every stepping out again and records its figures (runs/apply_mend.rst). It was cloned afresh next to the project's
other clones, with an empty build folder, and ``make signoff`` was run whole. It built all six steppings in 421 s and
judged them in 4,313 s::

   SIGNOFF PASS ofdm_ilv: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS ofdm_ilv_b: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS ofdm_ilv_c: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS ofdm_ilv_d: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS ofdm_ilv_e: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS ofdm_ilv_f: 32 passed; not applicable: rebuilt, levels

The project's checks of each stepping and the proofs, then E against C and F against E, took 1,557 s more. All
passed but the three on the pending list, so the run ended in 5,870 s with::

   signoff OPEN: every miss is pending: e-idle-power f-idle-power e-idle-against-c

Those three are the idle power of steppings E and F during register traffic (15.04% and 15.8% of full-load cell power
against under 15%) and stepping E's idle states above stepping C's (runs/apply_mend.rst, section Idle power of
steppings E and F).

Every record check passed. The routed DEF of each stepping is byte-identical to the one that the recorded runs
judged:

.. list-table::
   :header-rows: 1

   * - Stepping
     - ``final.def``, SHA-1
   * - ``ofdm_ilv``
     - ``ba9f948252785bc231bb73f316405a8849e1b66f``
   * - ``ofdm_ilv_b``
     - ``034c7eb53ff234cdc0d63320a7da8b7b01cd5084``
   * - ``ofdm_ilv_c``
     - ``6c46b13cf577a5f6e0176c8c903f63ce466e80b3``
   * - ``ofdm_ilv_d``
     - ``1c6315b4b363a45a9908af9a2140d1a130896ffb``
   * - ``ofdm_ilv_e``
     - ``5c49c6b2c789a55ecabf94952cc57b686351e4a8``
   * - ``ofdm_ilv_f``
     - ``f0e08e3e8b2e5da34164e94d1febf2dff5882cdb``

``signoff run signoff/NAME.toml --release -j 4 --out build/signoff/NAME_release`` then ran on that build for
steppings A and B, each with its own output folder, the second started ten minutes after the first::

   SIGNOFF PASS ofdm_ilv: 31 passed; not applicable: frozen, rebuilt, levels          (1,625 s)
   SIGNOFF PASS ofdm_ilv_b: 32 passed; not applicable: rebuilt, levels                (1,624 s)

It was not run on steppings E and F, whose idle power checks are on the pending list. A CI run of commit 5099748 (``.ci/run`` on a clean clone, empty home folder), which differs from
089a05b only in documents, passed in 846 s beside the release build.

Release 1.5
-----------

Release 1.5 is commit 2a6b11e. It deepens the design's bench, which answers the mutant check's survivors of twenty
draws (runs/mutants.rst, section Twenty draws for release 1.5), adds the proofs that answer the survivors that no port
shows, and has the ECO's placement script report the 393 nets that it routes. No RTL, constraint or layout input
changed. It was cloned afresh into an empty folder with an empty build folder, and ``make signoff`` was run whole. The twenty mutant draws of runs/mutants.rst ran
beside it at low priority. It passed, in 1 hour 35 minutes (5,710 s)::

   signoff: verdict ofdm_ilv: SIGNOFF PASS ofdm_ilv: 31 passed; not applicable: frozen, rebuilt, levels
   signoff: verdict ofdm_ilv_b: SIGNOFF PASS ofdm_ilv_b: 32 passed; not applicable: rebuilt, levels
   signoff: verdict ofdm_ilv_c: SIGNOFF PASS ofdm_ilv_c: 31 passed; not applicable: frozen, rebuilt, levels
   signoff: verdict ofdm_ilv_d: SIGNOFF PASS ofdm_ilv_d: 31 passed; not applicable: frozen, rebuilt, levels
   signoff: verdict ofdm_ilv_e: SIGNOFF PASS ofdm_ilv_e: 31 passed; not applicable: frozen, rebuilt, levels
   signoff: verdict ofdm_ilv_f: SIGNOFF PASS ofdm_ilv_f: 32 passed; not applicable: rebuilt, levels
   signoff PASS: all six steppings and every check

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - The six steppings, synthesis to GDS and views, side by side
     - 421 s
   * - Sign-off of steppings A, C and E, then of B, D and F (the third of each wave started 720 s after the others)
     - 3,802 s
   * - The project checks of each stepping and the proofs, then E against C and F against E
     - 1,487 s, the longest list being the proofs

The routed DEF of each stepping is byte-identical to release 1.4's, as commit 5f4433f gave when it was checked out and
built again on the same machine with the same layout targets. Their SHA-1 sums:

.. list-table::
   :header-rows: 1

   * - Stepping
     - ``final.def``, SHA-1
   * - ``ofdm_ilv``
     - ``9599c23ecc7f316ee4e6abd2f600d004bd5a6e65``
   * - ``ofdm_ilv_b``
     - ``3460a824564a2548abf782d1f3accb9cfa690b5b``
   * - ``ofdm_ilv_c``
     - ``b74f37e76e5e9a5470bbede968838648c080d916``
   * - ``ofdm_ilv_d``
     - ``7ff3e00adf6584fc307442a45374c7ae44a0ab72``
   * - ``ofdm_ilv_e``
     - ``0d52afc40228becda13bbb165485f9e92aeb55f9``
   * - ``ofdm_ilv_f``
     - ``50bce172580d33f0d4b82a5304656c0c5f0d5b60``

Every record check passed, so the sign-off figures of all six steppings are those of release 1.4, and steppings A and
B again read 95.85 mW of power against 95.79 mW recorded. The bench's figures equal their recorded rows. The first
``make signoff`` of this release, on commit 687743c, failed the record check of steppings C and E on one figure: the
buffer event burst counted 18 events where 17 are recorded, because new check-bit tests in the ``errors`` run ahead of
the burst had moved its phase against ``pclk``. The tests now run after the burst (commit 2a6b11e), the burst counts
17 again on steppings B to F and 18 on stepping A, as recorded, and that run was stopped.

``signoff run signoff/NAME.toml --release -j 4 --out build/signoff/NAME_release`` then ran on that build for
steppings A, B and F, each with its own output folder, with nothing pending. Steppings A and B started while the second wave ran,
and stepping F once its own sign-off had ended::

   SIGNOFF PASS ofdm_ilv: 31 passed; not applicable: frozen, rebuilt, levels          (1,750 s)
   SIGNOFF PASS ofdm_ilv_b: 32 passed; not applicable: rebuilt, levels                (1,733 s)
   SIGNOFF PASS ofdm_ilv_f: 32 passed; not applicable: rebuilt, levels                (1,251 s)

The mutant check of ``make signoff`` caught 28 of 30 in every stepping, and 20, 19, 19, 19, 18 and 18 of 20 in
steppings A to F, with 100% of lines and branches in each, stepping D's included. Its survivors are the default
draws' of runs/mutants.rst.

Release 1.4
-----------

Release 1.4 is commit 5f4433f. It adds stepping F and leaves steppings A to E as released. It was cloned afresh into
an empty folder with an empty build folder, and ``make signoff`` was run whole. It built the six steppings side by
side (stepping B after stepping A, stepping F's ECO after stepping E's routed block), ran the sign-off command on
steppings A, C and E and then on B, D and F, and then the project checks of each stepping side by side on the routed
databases, with stepping E's idle states against stepping C's and stepping F's against stepping E's last. It passed,
in 1 hour 24 minutes (5,050 s)::

   signoff: verdict ofdm_ilv: SIGNOFF PASS ofdm_ilv: 31 passed; not applicable: frozen, rebuilt, levels
   signoff: verdict ofdm_ilv_b: SIGNOFF PASS ofdm_ilv_b: 32 passed; not applicable: rebuilt, levels
   signoff: verdict ofdm_ilv_c: SIGNOFF PASS ofdm_ilv_c: 31 passed; not applicable: frozen, rebuilt, levels
   signoff: verdict ofdm_ilv_d: SIGNOFF PASS ofdm_ilv_d: 31 passed; not applicable: frozen, rebuilt, levels
   signoff: verdict ofdm_ilv_e: SIGNOFF PASS ofdm_ilv_e: 31 passed; not applicable: frozen, rebuilt, levels
   signoff: verdict ofdm_ilv_f: SIGNOFF PASS ofdm_ilv_f: 32 passed; not applicable: rebuilt, levels
   signoff PASS: all six steppings and every check

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - The six steppings, synthesis to GDS and views, side by side
     - 377 s
   * - Sign-off of steppings A, C and E (E started 720 s after the others)
     - A 1,342 s, C 1,035 s, E 954 s, by the longest check of each run
   * - Sign-off of steppings B, D and F (F started 720 s after the others)
     - B 1,626 s, D 1,113 s, F 1,168 s, by the longest check of each run
   * - The project checks of each stepping, then E against C and F against E
     - 880 s

Every record check passed: each sign-off figure of steppings A to E lies within 2% of its row in runs/signoff.csv,
so their figures are those of release 1.3, and steppings A and B again read 95.85 mW of power against 95.79 mW
recorded. Stepping F's record check compared its 56 figures with the rows recorded at commit d19b233 and passed; the
release build's routed DEF and netlist of stepping F are byte-identical to the recorded layout's, and stepping E's
routed DEF, which stepping F starts from, is byte-identical to that of the build the ECO was made on. The commits
after 5f4433f change only the README, runs/ and doc/.

``signoff run signoff/ofdm_ilv_f.toml --release --out build/signoff/ofdm_ilv_f_release`` then ran on that build, with
nothing pending, and passed in 1,164 s (19 minutes 24 seconds)::

   SIGNOFF PASS ofdm_ilv_f: 32 passed; not applicable: rebuilt, levels

Stepping F's worst slack in the release run, setup with recovery and hold with removal, in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - ss_100C_1v60
     - +1.059
     - +0.312
   * - func
     - tt_025C_1v80
     - +2.423
     - +0.128
   * - func
     - ff_n40C_1v95
     - +2.978
     - +0.049
   * - shift
     - ss_100C_1v60
     - +2.023
     - +0.312

Its frozen check counted 329 cells added and 393 nets rerouted against stepping E's routed block, and no cell moved,
resized or removed. Its design power was 20.121 mW against the 21.3 mW goal, and its IR drop 0.206%.

Release 1.3
-----------

Release 1.3 is commit 00769ee. It adds stepping E and leaves steppings A to D as released. It was cloned afresh into
an empty folder with an empty build folder, and ``make signoff`` was run whole. It built the five steppings side by
side (stepping B after stepping A), ran the sign-off command on steppings A, C and E and then on B and D, and then the
project checks of each stepping side by side on the routed databases, with stepping E's idle states against stepping
C's last. It passed, in 1 hour 14 minutes (4,439 s)::

   signoff: verdict ofdm_ilv: SIGNOFF PASS ofdm_ilv: 31 passed; not applicable: frozen, rebuilt, levels
   signoff: verdict ofdm_ilv_b: SIGNOFF PASS ofdm_ilv_b: 32 passed; not applicable: rebuilt, levels
   signoff: verdict ofdm_ilv_c: SIGNOFF PASS ofdm_ilv_c: 31 passed; not applicable: frozen, rebuilt, levels
   signoff: verdict ofdm_ilv_d: SIGNOFF PASS ofdm_ilv_d: 31 passed; not applicable: frozen, rebuilt, levels
   signoff: verdict ofdm_ilv_e: SIGNOFF PASS ofdm_ilv_e: 31 passed; not applicable: frozen, rebuilt, levels
   signoff PASS: all five steppings and every check

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - The five steppings, synthesis to GDS and views, side by side
     - 472 s
   * - Sign-off of steppings A, C and E (E started 720 s after the others)
     - A 1,506 s, C 1,125 s, E 1,114 s, by the longest check of each run
   * - Sign-off of steppings B and D, side by side
     - B 1,233 s, D 865 s, by the longest check of each run
   * - The project checks of A and B, of C, of D and of E, then E against C
     - 744 s

Every sign-off figure of steppings A to D equals its row in runs/signoff.csv, and so the release 1.2 figures, except
the power of steppings A and B, 95.85 mW against the 95.79 mW recorded, which every release since 1.0 has given
(section Release 1.0). Stepping E's record check compared its 56 figures with the rows recorded from the layout of commit
15fd92c and passed; the release build's routed DEF and netlist are byte-identical to that layout's. The commits
after 00769ee change only the README, runs/ and doc/.

Stepping E's worst slack in the release build's sign-off run, setup with recovery and hold with removal, in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - ss_100C_1v60
     - +1.058
     - +0.298
   * - func
     - tt_025C_1v80
     - +2.422
     - +0.123
   * - func
     - ff_n40C_1v95
     - +2.977
     - +0.044
   * - shift
     - ss_100C_1v60
     - +3.144
     - +0.298
   * - shift
     - tt_025C_1v80
     - +6.255
     - +0.123
   * - shift
     - ff_n40C_1v95
     - +7.548
     - +0.044

Its design power is 19.990 mW against the goal of 21.3 mW, its IR drop 0.206% (3.70 mV), both estimates on the
SRAM's typical-only view. ``make e-views`` wrote the fourteen hand-off views into ``build/ofdm_ilv_e/views/``. The
project checks of stepping E all passed: clock trees (``clk`` 0.497 and 3.373 ns, ``pclk`` 0.504 and 2.817 ns), idle
power (11.6%, 11.6%, 11.6% and 13.5% of 15.556 mW) and each state under stepping C's, spares 2.57% of the cell
area, eight scan chains shifted through, the reset check, the equivalence of the placed netlist, the floorplan check
on stepping A's targets failing as it must, the lockstep on all fifteen runs and on its wrong copy, the unit
equivalence, the power breakdown and the SRAM access count.

``signoff run signoff/ofdm_ilv_e.toml --release --out build/signoff/ofdm_ilv_e_release`` on the release build,
after ``make signoff`` had ended, gave ``SIGNOFF PASS ofdm_ilv_e: 31 passed; not applicable: frozen, rebuilt,
levels`` in 1,089 s, with its record check passed.

A CI run of the same commit (``.ci/run`` on a clean clone, empty home folder) passed in 701 s, beside the release run of
stepping E above. An earlier CI run of commit 15fd92c, whose flow differs from 00769ee only in
comments, passed in 841 s beside that commit's interrupted build.

Release 1.2
-----------

Release 1.2 is commit 3dce292. It adds stepping D and leaves steppings A, B and C as released. It was cloned afresh
into an empty folder with an empty build folder, and ``make signoff`` was run whole. It built the four steppings side
by side (stepping B after stepping A), ran the sign-off command on two steppings at a time, and then the project
checks of steppings A and B, of stepping C and of stepping D side by side on the routed databases. It passed, in
2 hours 33 minutes (9,194 s)::

   signoff: verdict ofdm_ilv: SIGNOFF PASS ofdm_ilv: 31 passed; not applicable: frozen, rebuilt, levels
   signoff: verdict ofdm_ilv_b: SIGNOFF PASS ofdm_ilv_b: 32 passed; not applicable: rebuilt, levels
   signoff: verdict ofdm_ilv_c: SIGNOFF PASS ofdm_ilv_c: 31 passed; not applicable: frozen, rebuilt, levels
   signoff: verdict ofdm_ilv_d: SIGNOFF PASS ofdm_ilv_d: 31 passed; not applicable: frozen, rebuilt, levels
   signoff PASS: all four steppings and every check

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - The four steppings, synthesis to GDS and views, side by side
     - 977 s (A 10.5 minutes, then B 5.7 minutes; C 11.1 minutes; D 10.5 minutes)
   * - Sign-off of steppings A and C, side by side
     - A 54 minutes 41 seconds (DRC ends the run at 3,147 s), C 37 minutes 15 seconds (2,087 s)
   * - Sign-off of steppings B and D, side by side
     - B 57 minutes 18 seconds (3,307 s), D 40 minutes 27 seconds (2,280 s)
   * - The project checks of A and B, of C and of D, side by side
     - 24 minutes 38 seconds, stepping A's list (with stepping B's change checks and the unit benches) the longest

A CI run of the same commit (``.ci/run`` on a clean clone, empty home folder, passed in 1,237 s) shared the machine
during the build, and ``signoff run --release`` on stepping D during the first pair. The sign-off of each pair waits
for its slower stepping, whose single-threaded DRC is most of its time. No whole sign-off was run with
``--record``, and the record check passed on all four. The routed DEFs of steppings A, B and C are byte-identical to
those of the release 1.1 build, and stepping D's to the layout whose ``--record`` run wrote its rows, so every figure
of steppings A, B and C equals release 1.1's.

Release run of stepping D
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ofdm_ilv_d.toml --release``, on the same build folder with its own output folder and two
jobs, passed in 4,535 s, with the record check among its 31::

   SIGNOFF PASS ofdm_ilv_d: 31 passed; not applicable: frozen, rebuilt, levels

Steppings A, B and C were not run with ``--release`` again, because their sources and routed databases are release
1.1's and their whole sign-offs above passed.

Stepping D, release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

The worst slack of each mode and corner, from the whole run (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - ss_100C_1v60
     - 0.627
     - 0.344
   * - func
     - tt_025C_1v80
     - 2.025
     - 0.134
   * - func
     - ff_n40C_1v95
     - 2.537
     - 0.064
   * - shift
     - ss_100C_1v60
     - 1.873
     - 0.344
   * - shift
     - tt_025C_1v80
     - 4.670
     - 0.134
   * - shift
     - ff_n40C_1v95
     - 5.805
     - 0.064

Setup includes recovery, and the shift figure at ss_100C_1v60 is the reset bypass's recovery from ``rst_n`` under
the 8 ns bound.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping D
     - Source
   * - Die
     - 2926.52 x 1950.24 um, 5,707,416 um2 (goal 5,708,000)
     - sign-off goals
   * - Core and utilization
     - 2886.04 x 1912.16 um, 60.1%
     - sign-off
   * - Logic cells
     - 21,630 (21,656 synthesized)
     - sign-off size
   * - IR drop at 7.5 mW per SRAM
     - 0.313% (5.63 mV)
     - sign-off ir
   * - Power
     - 120.54 mW, 101.22 mW of it in the SRAMs
     - sign-off power
   * - ``clk`` skew and insertion, routed
     - 0.475 and 3.313 ns
     - make d-route-check
   * - ``pclk`` skew and insertion, routed
     - 0.270 and 2.705 ns
     - make d-route-check
   * - Idle power (of 20.66 mW full-load cell power)
     - after reset 10.4%, configured 10.4%, after the workload 10.4%, register traffic 12.0%
     - make d-idle-power
   * - Spare cells
     - 2.33% of 429,643 um2, 91 clusters and two reserved groups of four flops
     - make d-spare-check
   * - Scan
     - eight chains shifted through
     - make d-scan-check
   * - Equivalence of the placed netlist
     - equivalent
     - make d-equiv
   * - DRC, LVS
     - no marker, clean
     - sign-off drc, lvs

Stepping D's views are written by ``make d-views`` into ``build/ofdm_ilv_d/views/`` with the same names as stepping
A's. Its abstract is stepping C's size, and its scan view holds its own eight chains.

Release 1.1
-----------

Release 1.1 is commit 148949c. It adds stepping C and leaves steppings A and B as released. It was cloned afresh
into an empty folder with an empty build folder, and ``make signoff`` was run whole. It built the three steppings to
GDS and their views, ran the sign-off command on each, and then every project check of steppings A and B and of
stepping C on the routed databases. It passed, in 2 hours 59 minutes (10,755 s)::

   signoff: verdict ofdm_ilv: SIGNOFF PASS ofdm_ilv: 31 passed; not applicable: frozen, rebuilt, levels
   signoff: verdict ofdm_ilv_b: SIGNOFF PASS ofdm_ilv_b: 32 passed; not applicable: rebuilt, levels
   signoff: verdict ofdm_ilv_c: SIGNOFF PASS ofdm_ilv_c: 31 passed; not applicable: frozen, rebuilt, levels
   signoff PASS: all three steppings and every check

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Stepping A, synthesis to GDS and views
     - 440 s
   * - Stepping B, changes, GDS and views
     - 244 s
   * - Stepping C, synthesis to GDS and views
     - 399 s
   * - Sign-off of stepping A, whole
     - 41 minutes 42 seconds (DRC ends the run at 2,403 s)
   * - Sign-off of stepping B, whole
     - 51 minutes 18 seconds (DRC ends the run at 2,919 s)
   * - Sign-off of stepping C, whole
     - 37 minutes 30 seconds (DRC ends the run at 2,106 s)
   * - Worst paths and the project checks of all three
     - 30 minutes 42 seconds

The machine was shared with a CI run of the same commit (``.ci/run`` on a clean clone, empty home folder, passed in
658 s) during the first 12 minutes, and with ``signoff run --release`` on stepping C during stepping A's sign-off, so
the times are longer than release 1.0's. No whole sign-off was run with ``--record``, and the record check passed on
all three. Every figure of steppings A and B equals release 1.0's.

Release run of stepping C
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ofdm_ilv_c.toml --release``, on the same build folder with its own output folder, passed in
about 30 minutes, with the record check among its 31::

   SIGNOFF PASS ofdm_ilv_c: 31 passed; not applicable: frozen, rebuilt, levels

Steppings A and B were not run with ``--release`` again, because their sources and builds are release 1.0's and
their whole sign-offs above passed.

Stepping C, release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

The worst slack of each mode and corner, from the whole run (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - ss_100C_1v60
     - 1.204
     - 0.329
   * - func
     - tt_025C_1v80
     - 2.522
     - 0.139
   * - func
     - ff_n40C_1v95
     - 3.049
     - 0.054
   * - shift
     - ss_100C_1v60
     - 3.385
     - 0.329
   * - shift
     - tt_025C_1v80
     - 6.408
     - 0.139
   * - shift
     - ff_n40C_1v95
     - 7.660
     - 0.054

Setup includes recovery, and the shift figure at ss_100C_1v60 is the reset bypass's recovery from ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping C
     - Source
   * - Die
     - 2926.52 x 1950.24 um, 5,707,416 um2 (goal 5,708,000)
     - sign-off goals
   * - Core and utilization
     - 2886.04 x 1912.16 um, 59.7%
     - sign-off
   * - Logic cells
     - 21,298 (21,324 synthesized)
     - sign-off size
   * - IR drop
     - 0.255% (4.60 mV)
     - sign-off ir
   * - Power
     - 95.52 mW, 81.01 mW of it in the SRAMs
     - sign-off power
   * - ``clk`` skew and insertion, routed
     - 0.564 and 3.277 ns
     - make c-route-check
   * - ``pclk`` skew and insertion, routed
     - 0.191 and 2.506 ns
     - make c-route-check
   * - Idle power (of 15.50 mW full-load cell power)
     - after reset 11.8%, configured 11.8%, after the workload 11.8%, register traffic 13.6%
     - make c-idle-power
   * - Spare cells
     - 2.43% of 408,009 um2, 90 clusters and two reserved groups of four flops
     - make c-spare-check
   * - Scan
     - eight chains shifted through
     - make c-scan-check
   * - Equivalence of the placed netlist
     - equivalent, 11 s
     - make c-equiv
   * - DRC, LVS
     - no marker, clean
     - sign-off drc, lvs

Stepping C's views are written by ``make c-views`` into ``build/ofdm_ilv_c/views/`` with the same names as stepping
A's. Its abstract is 2926.52 x 1950.24 um, and its scan view holds its own eight chains.

Release 1.0
-----------

Release 1.0 is commit 2beed5c. It was cloned afresh into an empty folder, its build folder was empty, and
``make signoff`` was run whole. It built both steppings to GDS and their views, ran the sign-off command on each, and
then every project check on the routed databases. It passed, in 63 minutes 28 seconds (3,808 s)::

   SIGNOFF PASS ofdm_ilv: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS ofdm_ilv_b: 32 passed; not applicable: rebuilt, levels
   signoff: finished in 3808 s
   signoff PASS: both steppings and every check

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Stepping A, synthesis to GDS and views
     - 228 s
   * - Stepping B, changes, GDS and views
     - 154 s
   * - Sign-off of stepping A, whole
     - 22 minutes 27 seconds (DRC ends the run at 1,312 s)
   * - Sign-off of stepping B, whole
     - 22 minutes 4 seconds (DRC ends the run at 1,287 s)
   * - Worst paths and the project checks
     - 12 minutes 36 seconds

Stepping B's sign-off shared the machine with stepping A's release run below. Neither whole sign-off was run with
``--record``. The record check passed on both, so ``runs/signoff.csv`` was not written again.

Targets, release 1.0
~~~~~~~~~~~~~~~~~~~~

Each target of the specification against the release 1.0 run of commit 2beed5c, stepping A unless the row says
otherwise:

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Source
   * - Core clock, setup at ss 1.60 V 100 C, 5% OCV, 0.37 ns uncertainty
     - 12.207 ns, slack at least 0
     - +0.700 ns (shift mode +3.229 ns)
     - sign-off slack
   * - Hold at ff, 0.05 ns uncertainty
     - slack at least 0
     - +0.054 ns
     - sign-off slack
   * - APB clock
     - 20 ns
     - met (within the setup figure above)
     - sign-off slack
   * - Port budgets
     - in 5.5 ns, out 4.9 ns, APB and irq 10 ns
     - constraints pass
     - sign-off sdc
   * - Cells
     - about 33,000 (ceiling 66,000)
     - 21,347, buffers and ties aside
     - sign-off size
   * - Outline
     - 3:2, 45% at the floorplan, die at most 7,135,400 um2
     - 3222.30 x 2148.80 um core at 45.0%, die 3262.78 x 2186.88 um (7,135,308 um2)
     - sign-off goals
   * - Clock skew and insertion, ``clk``
     - 0.6 ns and 3.5 ns
     - 0.462 ns and 3.147 ns
     - make route-check
   * - Static IR drop
     - 2.5% per rail at 6 mW per SRAM
     - 0.29% (5.23 mV) fed at both ends of every strap, an estimate
     - sign-off ir
   * - Sustained rate
     - at least 1000 cells per kcycle
     - 1000
     - sign-off bench workload
   * - Latency beyond the delay
     - one symbol plus 14 cycles
     - one symbol plus 9 cycles
     - sign-off bench workload
   * - Idle power
     - under 15% of full-load cell power
     - after reset 12.0%, configured before the first cell 12.0%, after the workload 12.0%, during register traffic 14.3% (of 15.88 mW)
     - make idle-power
   * - Spare cells
     - at least 2% of cell area
     - 2.72% of the routed cell area, 101 clusters
     - make spare-check
   * - DRC
     - no marker
     - no marker
     - sign-off drc
   * - LVS
     - clean
     - clean
     - sign-off lvs
   * - Antennas
     - none
     - none
     - sign-off antenna
   * - Stepping B
     - metal-only, both steppings signed off
     - metal-only (placement, base layers, pins and outline frozen, no cell added, removed, moved or resized), SIGNOFF PASS, setup +0.700 ns, hold +0.054 ns
     - sign-off of ofdm_ilv_b

Figures of paths through the SRAMs, and power and IR drop, rest on the SRAM's typical-only views and are estimates.

Slack, release 1.0
~~~~~~~~~~~~~~~~~~

The worst slack of each mode and corner, from the whole runs (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, A
     - Hold, A
     - Setup, B
     - Hold, B
   * - func
     - ss_100C_1v60
     - 0.700
     - 0.327
     - 0.700
     - 0.327
   * - func
     - tt_025C_1v80
     - 2.314
     - 0.146
     - 2.314
     - 0.146
   * - func
     - ff_n40C_1v95
     - 2.925
     - 0.054
     - 2.925
     - 0.054
   * - shift
     - ss_100C_1v60
     - 3.229
     - 0.327
     - 3.229
     - 0.327
   * - shift
     - tt_025C_1v80
     - 6.295
     - 0.146
     - 6.295
     - 0.146
   * - shift
     - ff_n40C_1v95
     - 7.581
     - 0.054
     - 7.581
     - 0.054

The setup figures include recovery. The shift mode's worst is the recovery of the reset bypass from ``rst_n``
under its 10 ns bound. runs/worst_paths.rst gives the worst path of each class and what limits it. Every path
through an SRAM pin rests on the SRAM's typical-only timing view and is an estimate.

Figures, release 1.0
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping A
     - Stepping B
   * - Cells, buffers and ties aside
     - 21,347
     - 21,298
   * - Die area (goal at most 7,135,400 um2)
     - 7,135,308 um2, 3262.78 x 2186.88 um
     - the same, frozen
   * - Cells added, removed, moved or resized against stepping A
     -
     - 0, 0, 0 and 0
   * - DRC markers
     - 0
     - 0
   * - LVS, instances, nets and ports compared, with no fault
     - 514,982, 30,871 and 151
     - 514,982, 30,871 and 151
   * - Antenna nets over the ratio
     - 0
     - 0
   * - Static IR drop, worst rail (an estimate)
     - 0.29% (5.23 mV)
     - 0.29%
   * - Total power, workload at tt_025C_1v80 (an estimate)
     - 95.85 mW
     - 95.85 mW
   * - Sustained rate and worst first-cell latency
     - 1000 cells per kcycle, 9 cycles
     - 1000 cells per kcycle, 9 cycles
   * - Lines and branches covered
     - 100% and 100%
     - 100% and 100%
   * - Mutants caught, all and control
     - 93.3% and 100%, survivors 12 and 21
     - 93.3% and 95%, survivors 12, 21 and 96
   * - Faults planted (the unit gates' enable terms)
     - 3 of 3 caught by the ``pauses`` run
     - 3 of 3 caught by the ``pauses`` run

Project checks, release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make worst-paths``
     - written, 20,959 setup and 20,831 hold endpoints in func mode
   * - ``make scan-check``
     - pass, 8 chains of 1,065 to 1,066 flops on ``clk`` and 583 on ``pclk``
   * - ``make reset-x-check``
     - pass, no control output unknown after reset
   * - ``make spare-check``
     - pass, 2.72% of 406,736 um2 of cells, 101 clusters, both reserved groups
   * - ``make cts-check``
     - pass, ``clk`` skew 0.445 ns and insertion 3.112 ns, ``pclk`` 0.426 ns and 2.481 ns
   * - ``make route-check``
     - pass, ``clk`` skew 0.462 ns and insertion 3.147 ns, ``pclk`` 0.436 ns and 2.529 ns
   * - ``make equiv``
     - equivalent, placed netlist against the RTL
   * - ``make idle-power``
     - pass, after reset 12.0%, configured before the first cell 12.0%, after the workload 12.0%, during
       register traffic 14.3%, of 15.875 mW of full-load cell power
   * - ``make unit``
     - pass, 6 unit benches
   * - ``make eco-equiv``
     - equivalent, stepping B against the twice-patched RTL
   * - ``make eco-xor``
     - pass, 15 layers up to li1 equal
   * - ``make eco-bench``
     - pass, stepping B's twelve runs on the patched bench and its own three

The idle power check gave::

   idle power: load 15.875 mW of cells (clock 6.542, sequential 3.461, combinational 5.872), SRAMs 21.996 mW left out, 117874 pins from the simulation
   pass idle power reset 12.0% of full-load cell power, limit 15.0%
   pass idle power configured 12.0% of full-load cell power, limit 15.0%
   pass idle power after_workload 12.0% of full-load cell power, limit 15.0%
   pass idle power apb 14.3% of full-load cell power, limit 15.0%

Release runs, release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` was run on each stepping in the same build folder, after its whole sign-off, with its own
output folder (``build/signoff/release_a`` and ``build/signoff/release_b``). Every check runs at a release, and
stepping B's own bench does not count for its coverage and mutants there::

   SIGNOFF PASS ofdm_ilv: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS ofdm_ilv_b: 32 passed; not applicable: rebuilt, levels

Views, release 1.0
~~~~~~~~~~~~~~~~~~

Both sets of views were written by ``make views`` and ``make eco-views`` in the run (sizes in bytes):

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Stepping A
     - Stepping B
   * - Layout
     - ``ofdm_ilv.gds``
     - 112,601,496
     - 112,673,646
   * - Routed layout
     - ``ofdm_ilv.def``
     - 105,044,601
     - 105,093,505
   * - Abstract
     - ``ofdm_ilv.lef``
     - 73,636
     - 73,636
   * - Netlist without supply pins
     - ``ofdm_ilv.v``
     - 5,647,120
     - 5,647,627
   * - Netlist with supply pins
     - ``ofdm_ilv_power.v``
     - 57,692,024
     - 57,692,531
   * - Timing model, ss_100C_1v60
     - ``ofdm_ilv_ss_100C_1v60.lib``
     - 338,088
     - 338,060
   * - Timing model, tt_025C_1v80
     - ``ofdm_ilv_tt_025C_1v80.lib``
     - 370,961
     - 371,020
   * - Timing model, ff_n40C_1v95
     - ``ofdm_ilv_ff_n40C_1v95.lib``
     - 372,869
     - 372,591
   * - Parasitics, ss_100C_1v60
     - ``ofdm_ilv_ss_100C_1v60.spef``
     - 62,141,589
     - 62,267,786
   * - Parasitics, tt_025C_1v80
     - ``ofdm_ilv_tt_025C_1v80.spef``
     - 60,597,760
     - 60,723,472
   * - Parasitics, ff_n40C_1v95
     - ``ofdm_ilv_ff_n40C_1v95.spef``
     - 58,494,230
     - 58,611,125
   * - Constraints, functional
     - ``ofdm_ilv_func.sdc``
     - 72,223
     - 72,051
   * - Constraints, scan shift
     - ``ofdm_ilv_shift.sdc``
     - 72,213
     - 72,041
   * - Scan chains
     - ``ofdm_ilv_scan.def``
     - 662,911
     - 662,911

The two abstracts and the two scan views are equal byte for byte, so the chip takes either stepping with the same
pins and chains. The scan view was also seen to stop on a bad input: with the stitching report's length of chain 4
lowered by one, the view step failed with ``views: chain 4 has 1066 flops, the stitching report gives 1065`` and
wrote no view.

Earlier clean build
-------------------

Commit f6f3d5c, which differs from the release in the bench, the idle power check, the scan and supply-pin views
and the documents but not in the RTL or the scripts of the layout stages, was also built by ``make signoff`` from a fresh clone
and an empty build folder. It passed in 63 minutes 30 seconds (3,810 s), with ``SIGNOFF PASS`` for both steppings
(30 and 31 checks), and ``signoff run --release`` passed on both steppings of that build. Its layout figures are
those of the release.

Earlier builds
--------------

``make signoff`` was run on commit c1c38e8 from an empty build folder. It built both steppings to GDS and their
views, ran the sign-off command on each, and then every project check on the routed databases. It took 47 minutes
25 seconds (2,844 s) on a machine that also ran the CI checks from a clean clone for the first four minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Stepping A, synthesis to GDS and views
     - 92 s
   * - Stepping B, changes, GDS and views
     - 117 s
   * - Sign-off of stepping A, whole
     - about 17 minutes (DRC ends the run at 1,020 s)
   * - Sign-off of stepping B, whole
     - about 17 minutes (DRC ends the run at 1,034 s)
   * - Project checks
     - about 10 minutes

Stepping A's build is the same as that of commit 47f4ade (runs/closure.rst). The route stage gave the same figures
(setup 0.808 ns, hold 0.068 ns, 515,941 instances with fill) and sign-off the same slack.

Sign-off of c1c38e8
~~~~~~~~~~~~~~~~~~~

Stepping A passed every check::

   SIGNOFF PASS ofdm_ilv: 30 passed; not applicable: frozen, rebuilt, levels, faults

Stepping B passed every check but one::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ofdm_ilv_b: run once with --record, and commit it
   SIGNOFF FAIL ofdm_ilv_b (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Stepping B had never been recorded. A second whole run of stepping B with ``--record`` on the same build wrote its
figures to ``runs/signoff.csv`` and passed, with the record check not applicable in that run::

   SIGNOFF PASS ofdm_ilv_b: 30 passed; not applicable: rebuilt, levels, faults, record

The worst slack of stepping A, from its whole run:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Recovery
     - Removal
   * - func
     - ss_100C_1v60
     - 0.909 ns
     - 0.377 ns
     - 4.780 ns
     - 0.780 ns
   * - func
     - tt_025C_1v80
     - 2.386 ns
     - 0.172 ns
     - 8.026 ns
     - 0.414 ns
   * - func
     - ff_n40C_1v95
     - 2.976 ns
     - 0.079 ns
     - 9.358 ns
     - 0.258 ns
   * - shift
     - ss_100C_1v60
     - 5.318 ns
     - 0.377 ns
     - 3.072 ns
     -
   * - shift
     - tt_025C_1v80
     - 7.618 ns
     - 0.172 ns
     - 6.253 ns
     -
   * - shift
     - ff_n40C_1v95
     - 8.437 ns
     - 0.079 ns
     - 7.557 ns
     -

Stepping B's worst setup and hold slack were 0.909 ns and 0.079 ns. The other figures of both runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping A
     - Stepping B
   * - Cells, buffers and ties aside
     - 21,345
     - 21,391
   * - DRC markers
     - 0
     - 0
   * - LVS, instances, nets and ports compared, with no fault
     - 515,941, 28,986 and 151
     - 515,941, 28,986 and 151
   * - Antenna nets over the ratio
     - 0
     - 0
   * - Static IR drop, worst rail
     - 0.297% (5.35 mV), over bank 5
     - 0.297% (5.35 mV), over bank 5
   * - Total power, workload at tt_025C_1v80
     - 99.39 mW
     - 99.39 mW
   * - Lines and branches covered
     - 100% and 100%
     - 98.9% and 98.3%
   * - Mutants, survivors
     - 12 and 20
     - 10, 11, 12, 20 and 92, 96 of the control draw

Stepping B's bench leaves out stepping A's ``errors`` and ``apb_reset`` runs, because they read bit 3 of
``IRQ_STATUS`` as reserved. The mutants that those runs kill in stepping A (10, 11, 92 and 96) survive in stepping
B. Coverage misses the abandoned apply (``config_apply.sv:99``), the counter clear (``config_regs.sv:394``) and the
read of an unmapped address (``config_regs.sv:451``), which only those runs reach. It also misses the four items
that stepping A's configuration excludes with a reason, because stepping B's configuration does not carry those
exclusions. Both checks still pass their bars, but each survivor and
uncovered item needs a test or an exclusion.

Project checks of c1c38e8
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-check``
     - pass, 8 chains of 1,062 to 1,064 flops on ``clk`` and 581 and 582 on ``pclk``
   * - ``make reset-x-check``
     - pass, 7 control outputs known throughout
   * - ``make spare-check``
     - pass, 2.50% of 379,496 um2 of cells, 86 clusters, both reserved groups
   * - ``make cts-check``
     - pass, ``clk`` skew 0.252 ns and insertion 3.290 ns, ``pclk`` 0.116 ns and 1.926 ns
   * - ``make route-check``
     - pass, ``clk`` skew 0.315 ns and insertion 3.303 ns, ``pclk`` 0.113 ns and 1.943 ns
   * - ``make equiv``
     - equivalent, placed netlist against the RTL
   * - ``make idle-power``
     - **fail**, 44.5% of full-load cell power against 15%
   * - ``make unit``
     - pass, 6 unit benches
   * - ``make eco-equiv``
     - equivalent, stepping B against the twice-patched RTL
   * - ``make eco-xor``
     - pass, 15 layers up to li1 equal
   * - ``make eco-bench``
     - pass, ``buffer_error`` and ``thresholds``

The idle power check gave::

   idle power: load 17.375 mW of cells (clock 8.020, sequential 3.674, combinational 5.680), SRAMs 22.856 mW left out, 114000 pins from the simulation
   idle power: idle 7.723 mW of cells (clock 6.193, sequential 1.403, combinational 0.127), SRAMs 22.801 mW left out, 114000 pins from the simulation
   FAIL idle power 44.5% of full-load cell power, limit 15.0%

It was 42.3% on the database of commit 64d6ab1. This database adds the padding of ``and2_0`` and the platform LEFs,
and its clock group is 0.5 mW higher in both windows. runs/idle_power.rst gives the cause.

``make signoff`` therefore ended with::

   signoff FAIL: signoff/ofdm_ilv_b.toml idle-power

Not run on c1c38e8
~~~~~~~~~~~~~~~~~~

The whole ``make signoff`` was not run again after the record of stepping B was committed.

After the c1c38e8 run
~~~~~~~~~~~~~~~~~~~~~

Stepping B's sign-off now runs all eleven of stepping A's runs on a patched copy of the bench, which reads bit 3
as the sticky buffer error, and its own ``held_queue`` run (runs/mutants.rst). Mutants 10, 11 and 92 are caught,
and 96 still survives. Both configurations now include the same three coverage exclusions, and
``signoff run --only coverage`` gives 100% of lines and branches for each stepping. Neither whole sign-off was run
again on these changes.

Build with unit clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit clock gates and the trunks of both clocks (runs/idle_power.rst) changed the RTL and the clock trees, so
both steppings were built again from an empty build folder. The first build, on the merge commit 848fe9e, failed
sign-off's clock check on two register clock pins at 153 ps of slew, and stepping B's change stopped because the
router's antenna cure added a diode cell. Commit 2a12942 hangs one SRAM at most on each clock leaf, and commit
f50a7d7 routes the changes with antennas cured in metal alone.

The steps of ``make signoff`` were then run one by one, on stepping A built at 2a12942 and stepping B at f50a7d7,
each whole sign-off with ``--record``, so its record check was not applicable:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Sign-off of stepping A, whole
     - ``SIGNOFF PASS ofdm_ilv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
   * - Sign-off of stepping B, whole
     - ``SIGNOFF PASS ofdm_ilv_b: 30 passed; not applicable: rebuilt, levels, faults, record``
   * - ``make route-check``
     - pass, ``clk`` skew 0.462 ns and insertion 3.147 ns, ``pclk`` 0.436 ns and 2.529 ns
   * - ``make idle-power``
     - pass, 12.0% of full-load cell power (1.899 of 15.875 mW)
   * - ``make spare-check``
     - pass, 2.72% of cell area, 101 clusters
   * - ``make scan-check``, ``make reset-x-check``, ``make equiv``, ``make unit``
     - pass
   * - ``make eco-equiv``, ``make eco-bench``, ``make eco-xor``
     - equivalent, all 14 runs pass, 15 layers up to li1 equal

Stepping A's worst slack from its whole run:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - ss_100C_1v60
     - 0.700 ns
     - 0.327 ns
   * - func
     - tt_025C_1v80
     - 2.314 ns
     - 0.146 ns
   * - func
     - ff_n40C_1v95
     - 2.925 ns
     - 0.054 ns
   * - shift
     - ss_100C_1v60
     - 5.095 ns
     - 0.327 ns
   * - shift
     - tt_025C_1v80
     - 7.731 ns
     - 0.146 ns
   * - shift
     - ff_n40C_1v95
     - 8.814 ns
     - 0.054 ns

The run also gave 21,347 cells, no DRC marker, LVS clean over 514,982 instances, 30,871 nets and 151 ports, no
antenna, 0.29% of static IR drop (5.23 mV over bank 5), 95.8 mW of total power in the workload, 100% of lines and
branches, and two surviving mutants (12 and 21, runs/mutants.rst). The whole ``make signoff`` was not run again on
this build.
