# OFDM time and frequency interleaver

`ofdm_ilv` interleaves the data cells of one DOCSIS 3.1 downstream OFDM channel, in time and then in frequency, between the QAM mapper and pilot insertion of a remote-PHY modulator. It takes 12-bit constellation labels over valid/ready, delays each of up to 900 data subcarriers by its own number of symbols (depth up to 16), permutes every symbol, and delivers each cell with its 13-bit subcarrier index and symbol markers. Software configures it over a 32-bit APB port. It is a hard macro in sky130 (sky130_fd_sc_hd cells) at 81.92 MHz, with ten sky130_sram_2kbyte_1rw1r_32x512_8 macros: eight banks of the delay-line store behind a write scheduler, and two ping-pong buffers of the frequency interleaver.

![Routed block, steppings A and B](runs/layout.png)

Six steppings share the ports. Stepping A is the block as first released. Stepping B is a metal-only respin of stepping A that adds two changes on spare cells. Stepping C has stepping B's function, synthesized and laid out afresh in a compact outline 20% smaller than stepping A's, for the chip's next all-layer revision. Stepping D is stepping C at the 102.4 MHz speed grade: the same RTL and outline, synthesized and laid out afresh for a 9.765 ns clock. Stepping E is stepping C with lower power: each SRAM clocked through its own gate and store words held between their two cells, cycle-exact with stepping C at every port, at 43.7% under stepping C's design power. Stepping F is stepping E's routed block with two framing error counters added by a functional ECO, with no cell of stepping E moved, resized or removed.

![Routed block, stepping C](runs/layout_c.png)

![Routed block, stepping D](runs/layout_d.png)

![Routed block, stepping E](runs/layout_e.png)

![Routed block, stepping F](runs/layout_f.png)

## Sign-off state

| Stepping | Configuration | State | Run |
|---|---|---|---|
| A | `ofdm_ilv` | signed off, releases 1.0 to 1.4: SIGNOFF PASS | `make signoff` of 5f4433f |
| B | `ofdm_ilv_b` | signed off, releases 1.0 to 1.4: SIGNOFF PASS | `make signoff` of 5f4433f |
| C | `ofdm_ilv_c` | signed off, releases 1.1 to 1.4: SIGNOFF PASS | `make signoff` of 5f4433f |
| D | `ofdm_ilv_d` | signed off, releases 1.2 to 1.4: SIGNOFF PASS | `make signoff` of 5f4433f |
| E | `ofdm_ilv_e` | signed off, releases 1.3 and 1.4: SIGNOFF PASS, power goal met (19.990 mW against 21.3 mW) | `make signoff` of 5f4433f; release run of 00769ee |
| F | `ofdm_ilv_f` | signed off, release 1.4: SIGNOFF PASS, power goal met (20.121 mW against 21.3 mW), no cell of stepping E moved, resized or removed | `make signoff` of 5f4433f, and `signoff run signoff/ofdm_ilv_f.toml --release` on its build |

Release 1.4 is commit 5f4433f. One `make signoff` from a fresh clone of that commit, with an empty build folder, built all six steppings to GDS and their hand-off views side by side, stepping F's ECO on stepping E's routed block, gave the six verdicts above, and passed every check of the project's own, in 1 hour 24 minutes (5,050 s). `signoff run --release` then passed on stepping F (`SIGNOFF PASS ofdm_ilv_f: 32 passed; not applicable: rebuilt, levels`, 1,164 s, with its own output folder on the release build). Every record check passed, so the figures of steppings A to E are those of release 1.3, and stepping F's routed DEF and netlist are byte-identical to its recorded layout's. Record in runs/release.rst, sign-off figures in runs/signoff.csv.

Release 1.3 is commit 00769ee. One `make signoff` from a fresh clone of that commit, with an empty build folder, built all five steppings to GDS and their hand-off views side by side, gave the five verdicts above, and passed every check of the project's own, in 1 hour 14 minutes (4,439 s). `signoff run --release` then passed on stepping E (`SIGNOFF PASS ofdm_ilv_e: 31 passed; not applicable: frozen, rebuilt, levels`, 1,089 s, with its own output folder on the release build). The sign-off figures of steppings A to D equal their recorded rows, except the power of steppings A and B, 95.85 mW against 95.79 mW recorded, as in every release since 1.0, so their figures are those of the earlier releases. Record in runs/release.rst, sign-off figures in runs/signoff.csv.

Release 1.2 is commit 3dce292. One `make signoff` from a fresh clone of that commit, with an empty build folder, built all four steppings to GDS and their hand-off views side by side, gave the four verdicts above, and passed every check of the project's own, in 2 hours 33 minutes (9,194 s). `signoff run --release` then passed on stepping D. The routed blocks of steppings A, B and C are byte-identical to release 1.1's, so their figures are release 1.1's. Record in runs/release.rst, sign-off figures in runs/signoff.csv.

Release 1.1 is commit 148949c. One `make signoff` from a fresh clone of that commit, with an empty build folder, built all three steppings to GDS and their hand-off views, gave the three verdicts for steppings A to C, and passed every check of the project's own, in 2 hours 59 minutes on a shared machine. `signoff run --release` then passed on stepping C. Steppings A and B are unchanged from release 1.0, and their figures equal it. Record in runs/release.rst, sign-off figures in runs/signoff.csv.

## Steppings A and B

Release 1.0 is commit 2beed5c. One `make signoff` from a fresh clone of that commit, with an empty build folder, built both steppings to GDS and their hand-off views, gave SIGNOFF PASS for stepping A and stepping B, and passed every check of the project's own, in 63 minutes. `signoff run --release` then passed on both steppings. The table gives each target of the specification against that run (record in runs/release.rst, sign-off figures in runs/signoff.csv).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C, 5% OCV, 0.37 ns uncertainty | 12.207 ns, slack at least 0 | +0.700 ns (shift mode +3.229 ns) | sign-off slack |
| Hold at ff, 0.05 ns uncertainty | slack at least 0 | +0.054 ns | sign-off slack |
| APB clock | 20 ns | met (within the setup figure above) | sign-off slack |
| Port budgets | in 5.5 ns, out 4.9 ns, APB and irq 10 ns | constraints pass | sign-off sdc |
| Cells | about 33,000 (ceiling 66,000) | 21,347, buffers and ties aside | sign-off size |
| Outline | 3:2, 45% at the floorplan, die at most 7,135,400 um2 | 3222.30 x 2148.80 um core at 45.0%, die 3262.78 x 2186.88 um (7,135,308 um2) | sign-off goals |
| Clock skew and insertion, `clk` | 0.6 ns and 3.5 ns | 0.462 ns and 3.147 ns | make route-check |
| Static IR drop | 2.5% per rail at 6 mW per SRAM | 0.29% (5.23 mV) fed at both ends of every strap, an estimate | sign-off ir |
| Sustained rate | at least 1000 cells per kcycle | 1000 | sign-off bench workload |
| Latency beyond the delay | one symbol plus 14 cycles | one symbol plus 9 cycles | sign-off bench workload |
| Idle power | under 15% of full-load cell power | after reset 12.0%, configured before the first cell 12.0%, after the workload 12.0%, during register traffic 14.3% (of 15.88 mW) | make idle-power |
| Spare cells | at least 2% of cell area | 2.72% of the routed cell area, 101 clusters | make spare-check |
| DRC | no marker | no marker | sign-off drc |
| LVS | clean | clean | sign-off lvs |
| Antennas | none | none | sign-off antenna |
| Stepping B | metal-only, both steppings signed off | metal-only (placement, base layers, pins and outline frozen, no cell added, removed, moved or resized), SIGNOFF PASS, setup +0.700 ns, hold +0.054 ns | sign-off of ofdm_ilv_b |

Every figure is from the run of commit 2beed5c. Figures of paths through the SRAMs, and power and IR drop, rest on the SRAM's typical-only views and are estimates.

## Stepping C

Stepping C's targets are stepping A's, with a die of at most 5,708,000 um2 in place of the 45% utilization. The figures are from the release 1.1 run of commit 148949c.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Die | at most 5,708,000 um2, 3:2 | 2926.52 x 1950.24 um (5,707,416 um2), core 2886.04 x 1912.16 um | sign-off goals |
| Utilization | from the outline, about 57% | 56.4% at the floorplan, 58.7% placed, 59.7% at sign-off | floorplan, sign-off |
| Function | stepping B's, both changes synthesized | the patched RTL, proved equal to the placed and routed netlists | sign-off equiv, make c-equiv |
| Bench | stepping B's twelve runs and the three of stepping B's own bench | all 15 pass, coverage 100%, mutants as stepping B (12, 21 and 96 survive) | sign-off bench, coverage, mutants |
| Core clock, setup at ss, 5% OCV, 0.37 ns | slack at least 0 | +1.204 ns (shift mode +3.385 ns) | sign-off slack |
| Hold at ff | slack at least 0 | +0.054 ns | sign-off slack |
| Clock skew and insertion, `clk` | 0.6 ns and 3.5 ns | 0.564 ns and 3.277 ns | make c-route-check |
| Static IR drop | 2.5% at 6 mW per SRAM | 0.255% (4.60 mV), an estimate | sign-off ir |
| Sustained rate | at least 1000 cells per kcycle | 1000 | sign-off bench workload |
| Latency beyond the delay | at most 14 cycles | 9 cycles | sign-off goals |
| Idle power | under 15% of full-load cell power | after reset 11.8%, configured 11.8%, after the workload 11.8%, during register traffic 13.6% (of 15.50 mW) | make c-idle-power |
| Spare cells | at least 2% of cell area, none wired | 2.43% of the routed cell area, in 90 clusters and two reserved groups | make c-spare-check |
| Scan | eight chains | eight, each shifted through | make c-scan-check |
| DRC, LVS, antennas | clean | clean | sign-off drc, lvs, antenna |

The outline's channels are derived in doc/floorplan.rst (section Stepping C), and the first layout is recorded in runs/stepping_c.rst. It met every target at its first detailed route.

## Stepping D

Stepping D's targets are stepping C's at a 9.765 ns core clock, with `clk`'s duty cycle at 45% to 55%, crossing and reset bounds of 8 ns and 7.5 mW per SRAM for the IR drop. The figures are from the release 1.2 run of commit 3dce292.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at ss, 5% OCV, 0.37 ns, low phase at 45% | 9.765 ns, slack at least 0 | +0.627 ns (shift mode +1.873 ns) | sign-off slack |
| Hold at ff | slack at least 0 | +0.064 ns | sign-off slack |
| Crossing and reset bounds | every `set_max_delay` at most 8 ns | 8 ns in both modes, met | sign-off sdc, slack |
| Die | at most 5,708,000 um2, 3:2 | stepping C's, 2926.52 x 1950.24 um (5,707,416 um2) | sign-off goals |
| Utilization | from the outline | 56.5% at the floorplan, 60.1% at sign-off | floorplan, sign-off |
| Function | stepping B's | stepping C's RTL, unchanged, proved equal to the placed and routed netlists | sign-off equiv, rtl, make d-equiv |
| Bench | the locked bench's fifteen runs | all 15 pass, lines 100%, branches 99.8%, mutants as stepping C (12, 21 and 96 survive), the three enable-term faults caught | sign-off bench, coverage, mutants, faults |
| Clock skew and insertion, `clk` | 0.6 ns and 3.5 ns | 0.475 ns and 3.313 ns (`pclk` 0.270 and 2.705 ns) | make d-route-check |
| Static IR drop | 2.5% at 7.5 mW per SRAM | 0.313% (5.63 mV), an estimate | sign-off ir |
| Sustained rate | at least 1000 cells per kcycle | 1000 | sign-off bench workload |
| Latency beyond the delay | at most 14 cycles | 9 cycles | sign-off goals |
| Idle power | under 15% of full-load cell power | after reset 10.4%, configured 10.4%, after the workload 10.4%, during register traffic 12.0% (of 20.66 mW) | make d-idle-power |
| Spare cells | at least 2% of cell area, on both clocks and the scan chains | 2.33% of the routed cell area, in 91 clusters and two reserved groups | make d-spare-check |
| Scan | eight chains | eight, each shifted through | make d-scan-check |
| DRC, LVS, antennas | clean | clean | sign-off drc, lvs, antenna |

Stepping C's placed design, synthesized for 12.207 ns, had 207 endpoints short of 9.765 ns, every worst one an adder or compare built as a ripple of full-adder cells. Synthesized against the new clock, the same RTL met it, so stepping D has no RTL change of its own. Its channels are derived again with the region shares of its own placement, and its far unit gates stand among their sinks, which brought the tree script's estimate of the latest sink from 3.41 to 3.27 ns (runs/stepping_d.rst).

## Stepping E

Stepping E is stepping C with lower power: the same ports, outline, constraints and targets, with the workload's power less the 60 mW that the limits add for the ten SRAMs held to 21.3 mW (stepping C 35.52 mW). Its changed units are in rtl/stepping_e/. Each SRAM is clocked through its own gate, enabled by its select, because the SRAM's view charges every clock edge, selected or not. A word whose second cell is still to come waits in one of two held registers beside its bank instead of being written, and that cell takes it in place of a read. The hold is decided in the cycle in which stepping C writes the word, so the queues, thresholds and store injections are stepping C's. `make e-lockstep` runs stepping E's RTL beside stepping C's on all fifteen runs of the locked bench and compares every output port at every edge of both clocks (0 mismatches in 375,890 `clk` cycles). runs/stepping_e.rst prices each change from stepping C's sign-off power.

The scheduler's Murphi model runs stepping E beside stepping C with the held registers (`make e-model`, nine runs, and `make e-model-mutants`, fifteen seeded faults caught; doc/scheduler_model.rst). Its clock trees take wide clusters on both clocks' unit trees and on `clk`'s leaf gates, delay cells at the SRAM clock pins, and the spare flops on the unit gates hung on their trees through delay cells (doc/floorplan.rst, section Stepping E; runs/stepping_e.rst, section Clock trees).

The figures are from the release 1.3 run of commit 00769ee (runs/release.rst), whose routed block is the one recorded in runs/signoff.csv by `signoff run signoff/ofdm_ilv_e.toml --record` on the layout of commit 15fd92c.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Workload power less 60 mW | at most 21.3 mW (40% under stepping C's 35.52 mW) | 19.990 mW, 43.7% under stepping C: SRAMs 5.473 mW (stepping C 21.013), clock network 5.519 (5.909), sequential 3.349 (3.228), combinational 5.649 (5.369) | sign-off power, make e-power-breakdown |
| Die | stepping C's, 2926.52 x 1950.24 um | the same (5,707,416 um2), core 2886.04 x 1912.16 um | sign-off goals |
| Utilization | from the outline | 56.8% at the floorplan, 59.4% at sign-off (cells 430,350 um2 with the macros and their halos) | floorplan report, sign-off size |
| Function | stepping B's, cycle-exact with stepping C at every port | 0 mismatches in the lockstep on all fifteen runs; unchanged units proved equal to stepping C's | make e-lockstep, make e-unit-equiv |
| Bench | stepping C's fifteen runs | all pass on RTL and gate level, lines and branches 100%, mutants 28 of 30 caught (survivors in runs/mutants.rst, section Stepping E) | sign-off bench, gatesim, coverage, mutants |
| Core clock, setup at ss, 5% OCV, 0.37 ns | slack at least 0 | +1.058 ns (shift mode +3.144 ns, the reset bypass's recovery) | sign-off slack |
| Hold at ff | slack at least 0 | +0.044 ns | sign-off slack |
| Clock skew and insertion, `clk` | 0.6 ns and 3.5 ns | 0.497 ns and 3.373 ns (`pclk` 0.504 and 2.817 ns); at tt 0.270 and 1.830 ns, at ff 0.177 and 1.217 ns | make e-route-check, make e-clock-corners |
| Static IR drop | 2.5% at 6 mW per SRAM | 0.206% (3.70 mV), an estimate | sign-off ir |
| Sustained rate | at least 1000 cells per kcycle | 1000 | sign-off goals |
| Latency beyond the delay | at most 14 cycles | 9 cycles | sign-off goals |
| Idle power | under 15% of full-load cell power, no state above stepping C's in mW | after reset 11.6% (1.809 mW), configured 11.6%, after the workload 11.6%, register traffic 13.5% (2.106 mW) of 15.556 mW; stepping C 1.829 and 2.107 mW | make e-idle-power, make e-idle-against-c |
| Spare cells | at least 2% of cell area, flops on both clocks and the scan chains | 2.57% of the routed cell area (11,068 of 430,350 um2), 109 spare flops clocked, reset and stitched into the scan chains, on both clocks, and two reserved groups of four flops (stepping C 2.43%) | make e-spare-check |
| Scan | eight chains | eight, each shifted through | make e-scan-check |
| DRC, LVS, antennas | clean | clean | sign-off drc, lvs, antenna |

The register traffic state is 1.9 uW under stepping C's, the thinnest margin of stepping E. Earlier layouts are recorded in runs/stepping_e.rst, section Layouts: a trial that took the clock tree's non-default rule off the nets behind the unit gates raised clock power, and the layout of commit c686a14 missed the clock tree check (0.670 ns, 3.640 ns) and was above stepping C in every idle state.

## Stepping F

Stepping F adds two read-only counters to stepping E, `SHORT_SYMBOLS` at 0x040 and `DISCARDED_CELLS` at 0x044, exact at one event per `clk` cycle, saturating at 0xFFFF and cleared by a write (doc/interface.rst, section Stepping F). Every other port behaves as in stepping E, and an access to 0x040 returns a slave error in steppings A to E only. The core keeps a pending count of each kind and passes it whole in each four-phase transfer, so a 5-bit count covers the worst round trip of about 21 `clk` cycles (doc/plan.rst, section Stepping F). The RTL is stepping E's with `eco/change_f.patch` applied to a copy.

The change is a functional ECO on stepping E's routed block, rebuilt by make from stepping E's sources (`make f-route`, runs/stepping_f.rst). The new units are synthesized alone, placed in free sites beside their logic with every start cell locked, clocked from the nets that feed the units' existing gates and from leaf nets, checked at the slow corner against the sink window before routing, stitched into their own clock's scan chains, and routed with every other net held as fixed wiring. `make f-lockstep` runs stepping F beside stepping E on all fifteen runs of the locked bench (0 disallowed mismatches in 375,890 `clk` cycles), and stepping F's own bench covers full-rate discards, saturation, clears that meet a transfer and each reset in each cycle of one.

The figures are from `signoff run signoff/ofdm_ilv_f.toml --record` at commit d19b233, on the final layout made at commit 8ef6499, and from the project's checks on that layout. The release 1.4 build of commit 5f4433f gave a byte-identical routed DEF and netlist and the same figures (runs/release.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Function | stepping E's, with the two counters exact at one event per cycle | lockstep beside stepping E on fifteen runs with mismatches only at 0x040 and 0x044; own bench's eight runs pass on RTL and gate level; unchanged units proved equal to stepping E's; routed netlist proved equal to the patched RTL | make f-lockstep, f-bench, f-unit-equiv, f-equiv, sign-off equiv |
| ECO | no start cell moved, resized or removed; pins, order, outline frozen; spares unused | 329 cells added, 0 moved, resized or removed, 393 nets rerouted, every other net's wiring kept, 109 spare flops unused | sign-off frozen, make f-spare-check |
| Workload power less 60 mW | at most 21.3 mW | 20.121 mW (stepping E 19.990 mW) | sign-off power |
| Core clock, setup at ss, 5% OCV, 0.37 ns | slack at least 0 | +1.059 ns (stepping E +1.058 ns) | sign-off slack |
| Hold at ff | slack at least 0 | +0.049 ns (stepping E +0.044 ns) | sign-off slack |
| Clock skew and insertion at ss | 0.6 ns and 3.5 ns | `clk` 0.494 and 3.375 ns, `pclk` 0.520 and 2.857 ns (stepping E 0.497 and 3.373, 0.504 and 2.817 ns); tt and ff in runs/stepping_f.rst | make f-route-check, f-clock-corners |
| Static IR drop | 2.5% at 6 mW per SRAM | 0.206% (3.70 mV), an estimate | sign-off ir |
| Idle power | under 15% of stepping F's full-load cell power, beside stepping E's in mW | after reset 1.930 mW (12.3%), configured 12.3%, after the workload 12.3%, register traffic 2.247 mW (14.3%) of 15.687 mW; stepping E 1.809 and 2.106 mW, the rise lying in the new cells and the drivers of changed nets | make f-idle-power, f-idle-against-e |
| Scan | chains of a clock within 10% | `clk` 1,164 to 1,193 flops, `pclk` 602 and 603, each shifted through | make f-scan-check |
| Die, outline, pins | stepping E's | unchanged | sign-off frozen, make f-ci-flow |
| DRC, LVS, antennas | clean | clean | sign-off drc, lvs, antenna |

## What is closed and what is open

Closed: the specification and plan (doc/), the Murphi models of the write scheduler, the reference model and its sweep, the full RTL and its self-checking testbench, constraints for both modes, synthesis, floorplan, power grid, scan, spare cells, clock gates and clock trees, routing and GDS, equivalence, LVS, DRC, antennas, timing and electrical checks, idle power in every idle state, the hand-off views of all five steppings (doc/integration.rst), stepping B's two metal-only changes, stepping C's compact outline with its derived channels, stepping D's 102.4 MHz closure in that outline, stepping E's power closure at 43.7% under stepping C in that outline, and the release runs.

Open, none of which fails a check:

- The `clk` trunk is rooted at mid-height in the scheduler channel, 490 um west of the block's centre in steppings A and B and 395 um in stepping C, because a root at the centre would lengthen every branch of the time interleaver (doc/floorplan.rst, section Clock trees).
- Mutants 12 and 21 survive in all four steppings, and 96 in steppings B, C and D. Each is answered in runs/mutants.rst.
- The two injection-done terms of the unit clock gates cannot be shown by any run, since neither is ever the only term that keeps a clock. The proof is in runs/idle_power.rst, and both terms stay.
- Idle power during register traffic is 14.3% in stepping A (13.6% in stepping C), 0.7 points under the limit, for back-to-back APB transfers (runs/idle_power.rst).
- Stepping C's routed `clk` skew is 0.564 ns, 36 ps under the 0.6 ns limit, the thinnest margin of that stepping (runs/stepping_c.rst). Stepping D's is 0.475 ns, with 3.313 ns of insertion, 187 ps under its limit.
- Stepping C's placement put about 90% of the logic into the scheduler channel, where the channel derivation had assumed 59%. The channel's width held it, but stepping C's derivation used release 1.0's region shares. Stepping D's derivation takes the shares of its own placement (86.2%).
- At 102.4 MHz the locked bench never arms an apply while the previous acknowledge is still high, so stepping D's branch coverage is 99.8% (one branch of `config_regs`), against 100% in steppings A to C (runs/stepping_d.rst).
- Stepping D's half-cycle read has less margin than stepping C's, +0.661 ns at sign-off against +1.204 ns, on the SRAM's typical-only view.
- The bench has the twelve runs that the sign-off command allows, so a new test must join an existing run.
- Stepping E's idle state during register traffic is 2.1056 mW against stepping C's 2.1075 mW, 1.9 uW under the bound that no idle state exceed stepping C's, and its `pclk` skew is 0.504 ns against the 0.6 ns limit (runs/stepping_e.rst, section Clock trees).
- Stepping F's register traffic idle state is 14.3% of its full-load cell power, 0.7 points under the limit, and its `pclk` skew is 0.520 ns, since the new gates on the error counters' gate net delay those counters by 0.04 ns (runs/stepping_f.rst).
- Sign-off counts 393 rerouted nets where stepping F's ECO changed 394; the one it leaves out was not identified.
- The locked bench cannot see a mutant that only stops words from being held (`cell_pair` stuck at 0, stepping E's mutant 95), because the function does not change; only the power does (runs/mutants.rst, section Stepping E).

## Using the repository

    make test        the checks of every landing (CI), for steppings A, C, D, E and F: sign-off of the lock, design and
                     bench, the flow through placement with its checks, equivalence, the netlist checks, for
                     stepping E the lockstep beside stepping C and the equivalence of its unchanged units, and for
                     stepping F its benches, lockstep and unit equivalence and its ECO through placement
    make bench       every testbench run in Verilator (bench-random, bench-sim: from random starts, four-state)
    make synth floorplan place cts route gds
                     the layout flow by stage, into build/ofdm_ilv/
    make views       the hand-off views of stepping A, into build/ofdm_ilv/views/ (make eco-views for stepping B)
    make c-place c-route c-gds c-views
                     the flow of stepping C, into build/ofdm_ilv_c/ (every flow target as c-TARGET)
    make d-place d-route d-gds d-views
                     the flow of stepping D, into build/ofdm_ilv_d/ (every flow target as d-TARGET)
    make d-c-endpoints
                     stepping C's placed design under stepping D's constraints, its endpoints short of the period by class
    make e-place e-route e-gds e-views
                     the flow of stepping E, into build/ofdm_ilv_e/ (every flow target as e-TARGET)
    make e-lockstep  stepping E's RTL beside stepping C's on all fifteen runs of the locked bench
    make e-clock-corners
                     skew and insertion of stepping E's routed trees at the slow, typical and fast corners
    make e-idle-power e-idle-against-c
                     stepping E's four idle states, and each against stepping C's in mW
    make f-place f-route f-gds f-views
                     stepping F's ECO on stepping E's routed block, into build/ofdm_ilv_f/
    make f-bench f-lockstep
                     stepping F's benches, and its RTL beside stepping E's on all fifteen runs of the locked bench
    make f-idle-power f-idle-against-e
                     stepping F's four idle states, and each one's rise over stepping E's by instance
    make signoff     all six steppings built from the sources and judged by the sign-off command and the project's
                     checks, with each stepping's verdict
    make worst-paths the worst sign-off paths of each class, after a whole sign-off of stepping A (make c-worst-paths
                     and make d-worst-paths for steppings C and D)
    make model       the Murphi models of the write scheduler (outside CI)
    make reference sweep
                     the reference model's checks and its rate sweep

The project needs the sign-off command `signoff` (the machine's own), the sky130A PDK in `$PDK_ROOT`, Verilator, OpenROAD, KLayout and the team's synthesis, layout, simulation and equivalence tools. tools/README.rst names those tools, their versions and the step each one runs. The build folder `build/` is never committed.

## Documents

| Document | Contents |
|---|---|
| doc/interface.rst | ports, registers and behaviour, enough to verify from |
| doc/plan.rst | units, code, store layout, scheduler, crossings and budgets |
| doc/floorplan.rst | outline, macro placement, channels, power grid, clock trees and routing |
| doc/design_review.rst | the cases found by the reviews of the plan and what covers each |
| doc/scheduler_model.rst | the Murphi models of the write scheduler |
| doc/reference_model.rst | the reference model and its sweep |
| doc/integration.rst | hand-off views, placement, power, clocks, port budgets, test and telling the steppings apart |
| doc/stepping_b.rst | stepping B's two metal-only changes |
| runs/stepping_c.rst | stepping C's first layout: outline, congestion, half-cycle read and sign-off |
| runs/stepping_d.rst | stepping D: where the time went, its four layouts, clock tree, congestion, half-cycle read and sign-off |
| runs/stepping_e.rst | stepping E: where stepping C's power goes, the levers priced, its layouts, clock trees, idle power and sign-off |
| runs/stepping_f.rst | stepping F: the ECO on stepping E's routed block, its clock hook-up trials, sign-off and idle power |
| runs/runs.rst | the table of layout runs, with a record of each run that decided something |
| runs/release.rst | the release build: its sign-off, the release runs and the views |
| runs/worst_paths.rst | the worst setup and hold paths of each class, and what limits them |
