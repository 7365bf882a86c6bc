Runs
====

Each run that decided something, with the commit that it ran on. Timing is at the slow corner for setup and at the
fast corner for hold, from estimated wires until the route and from the flow's extraction after it. Router
violations are those that detailed routing left. Sign-off DRC markers are those that the kit's deck finds in the GDS
in the sign-off command's drc check, for each routed run that had one. Area is cells, taps and macros over the core.
The first placement is listed under the commit that recorded it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - Router violations
     - Sign-off DRC markers
     - Area
   * - *First placement*
     - ade5f61
     - placement
     - 0.583 ns
     - 0.000 ns
     - 0.100 ns
     - not routed
     - not routed
     - not routed
     - 47.2%
   * - *First route*, ports unbuffered
     - 73fd33e
     - GDS
     - 0.711 ns
     - 0.000 ns
     - 0.030 ns
     - 0
     - 0
     - not run
     - 47%, 3.281 mm2
   * - *First route*, ports buffered
     - f01c0fe
     - GDS
     - 0.616 ns
     - 0.000 ns
     - 0.067 ns
     - 0
     - 0
     - 1 (npc.2)
     - 47%, 3.280 mm2
   * - *Spare cells*
     - e35a20b
     - GDS
     - 0.916 ns
     - 0.000 ns
     - 0.087 ns
     - 0
     - 0
     - not run
     - not measured
   * - *Antenna and npc.2 closure*, platform LEFs
     - b20d4f0
     - GDS
     - 1.074 ns
     - 0.000 ns
     - 0.092 ns
     - not kept
     - 0
     - 2 (npc.2)
     - 48%, 3.293 mm2
   * - *Antenna and npc.2 closure*, and2_0 padded
     - 47f4ade
     - GDS
     - 0.808 ns
     - 0.000 ns
     - 0.068 ns
     - 3 tracks
     - 0
     - 0
     - 48%, 3.290 mm2
   * - *Release build*, stepping A
     - c1c38e8
     - GDS, whole sign-off
     - 0.808 ns
     - 0.000 ns
     - 0.068 ns
     - 3 tracks
     - 0
     - 0
     - 48%, 3.290 mm2
   * - *Release build*, stepping B
     - c1c38e8
     - GDS, whole sign-off
     - 0.909 ns (sign-off)
     - 0.000 ns
     - 0.079 ns (sign-off)
     - not rerouted globally
     - 0
     - 0
     - as stepping A
   * - *Idle power*, attempt 2, unit gates behind a trunk of each clock
     - f1b7626
     - route
     - 0.799 ns
     - 0.000 ns
     - 0.074 ns
     - 1 track
     - 0
     - no sign-off
     - not measured
   * - *Unit clock gates*, one SRAM a leaf, stepping A
     - 2a12942
     - GDS, whole sign-off
     - 0.598 ns (0.700 ns at sign-off)
     - 0.000 ns
     - 0.072 ns (0.054 ns at sign-off)
     - not read
     - 0
     - 0
     - not read
   * - *Unit clock gates*, stepping B, antennas cured in metal
     - f50a7d7
     - GDS, whole sign-off
     - 0.700 ns (sign-off)
     - 0.000 ns
     - 0.054 ns (sign-off)
     - not rerouted globally
     - 0
     - 0
     - as stepping A
   * - *Clean build*, stepping A, the specification's new goals
     - f6f3d5c
     - GDS, make signoff
     - 0.598 ns (0.700 ns at sign-off)
     - 0.000 ns
     - 0.072 ns (0.054 ns at sign-off)
     - 1 track
     - 0
     - 0
     - 47.5% placed, 3.262 mm2
   * - *Release build*, stepping A, release 1.0
     - 2beed5c
     - GDS, make signoff and release runs
     - 0.598 ns (0.700 ns at sign-off)
     - 0.000 ns
     - 0.072 ns (0.054 ns at sign-off)
     - 1 track
     - 0
     - 0
     - 47.5% placed, 3.262 mm2
   * - *Release build*, stepping B, release 1.0
     - 2beed5c
     - GDS, make signoff and release runs
     - 0.700 ns (sign-off)
     - 0.000 ns
     - 0.054 ns (sign-off)
     - not rerouted globally
     - 0
     - 0
     - as stepping A
   * - *First layout*, stepping C, compact outline
     - 63f4430
     - GDS, whole sign-off, then ``--record`` on aeb42f1
     - 1.141 ns (1.204 ns at sign-off)
     - 0.000 ns
     - 0.049 ns (0.054 ns at sign-off)
     - 0 (44 tracks before the extra iterations)
     - 0
     - 0
     - 58.7% placed, 3.238 mm2
   * - *Release build*, stepping C, release 1.1
     - 148949c
     - GDS, make signoff and release run
     - 1.141 ns (1.204 ns at sign-off)
     - 0.000 ns
     - 0.049 ns (0.054 ns at sign-off)
     - 0
     - 0
     - 0
     - 58.7% placed, 3.238 mm2

   * - *First layout*, stepping D, stepping C's channels
     - 90ec2cc's flow with stepping D's configuration, before the region shares and tree trials (not committed as built)
     - GDS, whole sign-off
     - 0.521 ns (sign-off, all checks but the record passed)
     - 0.000 ns
     - 0.043 ns
     - 0
     - 0
     - 0
     - 56.5% at the floorplan
   * - *Layout 2*, stepping D, own shares, root at the sinks' centre
     - 366695c, D_CLOCK_ROOT=sinks D_TAP_AT_SINKS=0
     - global route
     - 0.146 ns
     - 0.000 ns
     - 0.088 ns
     - not measured
     - not routed
     - not routed
     - 56.5% at the floorplan
   * - *Layout 4*, stepping D, own shares, unit gates at their sinks
     - 4bfe4d5
     - GDS, whole sign-off with ``--record``
     - 0.544 ns (0.627 ns at sign-off)
     - 0.000 ns
     - 0.072 ns (0.064 ns at sign-off)
     - 0
     - 0
     - 0
     - 56.5% at the floorplan, 60.1% at sign-off
   * - *Release build*, stepping D, release 1.2
     - 3dce292
     - GDS, make signoff and release run
     - 0.544 ns (0.627 ns at sign-off)
     - 0.000 ns
     - 0.072 ns (0.064 ns at sign-off)
     - 0
     - 0
     - 0
     - 56.5% at the floorplan, 60.1% at sign-off
   * - *Stepping E*, final layout (clock tree trial 6)
     - 15fd92c
     - GDS and whole sign-off with ``--record``
     - 0.979 ns (1.058 ns at sign-off)
     - 0.000 ns
     - 0.053 ns (0.044 ns at sign-off)
     - 0
     - 0
     - 0
     - 56.8% at the floorplan, 59.4% at sign-off
   * - *Release build*, stepping E, release 1.3
     - 00769ee
     - GDS, make signoff and release run
     - 0.979 ns
     - 0.000 ns
     - 0.053 ns
     - 0
     - 0
     - 0
     - 56.8% at the floorplan, 59.4% at sign-off
   * - *Stepping F*, first ECO route
     - f752688
     - ECO to GDS and whole sign-off
     - 0.979 ns (1.058 ns at sign-off)
     - 0.000 ns
     - 0.048 ns (0.049 ns at sign-off)
     - 0
     - 0
     - 0
     - stepping E's outline, 307 cells added
   * - *Stepping F*, final ECO
     - 8ef6499
     - ECO to GDS and whole sign-off with ``--record``
     - 0.980 ns (1.059 ns at sign-off)
     - 0.000 ns
     - 0.048 ns (0.049 ns at sign-off)
     - 0
     - 0
     - 0
     - stepping E's outline, 329 cells added

Sign-off's slack check, run on the routed DEF of the two first routes, gave 0.770 and 0.720 ns of setup slack and
0.046 and 0.066 ns of hold slack. On the last two it gave 1.114 and 0.909 ns of setup slack and 0.078 and 0.079 ns
of hold slack. DRC of the GDS found two npc.2 markers on b20d4f0 and none on 47f4ade. The overflow of 47f4ade is that
of the second global route, after the antenna repair, and detailed routing left no violation.

The release build of c1c38e8 gives the same route figures as 47f4ade. Its whole sign-off passed every check of stepping
A and, once recorded, of stepping B. The clean builds of f6f3d5c and 2beed5c gave the same route figures as each
other and as 2a12942, and both passed ``make signoff`` whole (runs/release.rst).

Stepping C's first layout met every target at its first detailed route, and its record is runs/stepping_c.rst. Its
area is over the compact core of 5.519 mm2, against release 1.0's 6.924 mm2. The release 1.1 build of 148949c gave
the same figures, and steppings A and B the same as release 1.0.

Stepping D's layouts are recorded in runs/stepping_d.rst. The release 1.2 build of 3dce292 gave a routed DEF
byte-identical to layout 4's, and the routed DEFs of steppings A, B and C were byte-identical to release 1.1's. Layout 3 (stepping D's shares with stepping C's tree) was
judged at the tree stage only, and its folder was later rebuilt, so it has no row.

Stepping E's layouts are recorded in runs/stepping_e.rst. Its clock tree trials all started from one placed database
and are in that record's section Clock trees, not in this table. The release 1.3 build of 00769ee gave a routed DEF
and netlist byte-identical to those of the final layout built from 15fd92c.

Stepping F's ECO runs are recorded in runs/stepping_f.rst. The first ECO route met timing but failed sign-off on
clock slew behind the new counters' gates, on the slew of their scan enables and on two APB port buffers' load; the
final one branches the new loads of stepping E's nets, gives each counter byte a gate of its own, and passed every
check. Its global route had no overflow, since only the changed nets are routed, with every other net held.

Release 1.5 changed no layout input. Its build of 2a6b11e gave routed DEFs of all six steppings byte-identical to
those of release 1.4's commit 5f4433f built again on the same machine, and stepping F's placement script, which now
drops the changed net that setup repair takes out, gave the same placed and routed DEF (runs/stepping_f.rst).

The layouts of the mended apply path, with the clock tree trials of steppings A and C and the idle power of steppings
E and F, are recorded in runs/apply_mend.rst.

The layouts of steppings E and F with leaf buffers on stepping E's free clock trees are recorded in
runs/idle_leaves.rst.
