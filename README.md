# OFDM time and frequency interleaver

`ofdm_ilv` interleaves the data cells of one DOCSIS 3.1 downstream OFDM channel, in time and then in frequency, between the QAM mapper and pilot insertion of a remote-PHY modulator. It takes 12-bit constellation labels over valid/ready, delays each of up to 900 data subcarriers by its own number of symbols (depth up to 16), permutes every symbol, and delivers each cell with its 13-bit subcarrier index and symbol markers. Software configures it over a 32-bit APB port. It is a hard macro in sky130 (sky130_fd_sc_hd cells) at 81.92 MHz, with ten sky130_sram_2kbyte_1rw1r_32x512_8 macros: eight banks of the delay-line store behind a write scheduler, and two ping-pong buffers of the frequency interleaver.

Six steppings share the ports. Stepping A is the block as first released, and stepping B is a metal-only respin of it that adds two changes on spare cells. Stepping C has stepping B's function in a compact outline 20% smaller than stepping A's, for the chip's next all-layer revision. Stepping D is stepping C's RTL synthesized and laid out again for the 102.4 MHz speed grade (9.765 ns). Stepping E is stepping C with 43.7% less design power, cycle-exact with it at every port. Stepping F adds two framing error counters to stepping E's routed block by a functional ECO, with no cell of stepping E moved, resized or removed.

![Routed block, stepping A](runs/layout.png)

## Targets and results

| Target | Specification | A | B | C | D | E | F |
|---|---|---|---|---|---|---|---|
| Setup at ss 1.60 V 100 C, 5% OCV, 0.37 ns uncertainty | slack at least 0, `clk` 12.207 ns (D 9.765 ns), `pclk` 20 ns | +0.700 ns | +0.700 ns | +1.204 ns | +0.627 ns | +1.058 ns | +1.059 ns |
| Setup in scan shift, 25 MHz | slack at least 0 | +3.229 ns | +3.229 ns | +3.385 ns | +1.873 ns | +3.144 ns | +2.023 ns |
| Hold at ff, 0.05 ns uncertainty | slack at least 0 | +0.054 ns | +0.054 ns | +0.054 ns | +0.064 ns | +0.044 ns | +0.049 ns |
| Port budgets | in 5.5 ns, out 4.9 ns, APB and `irq` 10 ns | pass | pass | pass | pass | pass | pass |
| Crossing and reset bounds | D only: at most 8 ns | not a target | not a target | not a target | 8 ns, met | not a target | not a target |
| Cells, synthesized | about 33,000, at most 66,000 | 21,373 | 21,324 | 21,324 | 21,656 | 22,898 | 23,114 |
| Die, 3:2 | at most 7,135,400 um2 | 7,135,308 um2 | A's, frozen | 5,707,416 um2 (own limit 5,708,000) | 5,707,416 um2 (own limit 5,708,000) | 5,707,416 um2 (own limit 5,708,000) | E's, frozen |
| Utilization at the floorplan | 45% | 45.0% | A's, frozen | 56.4%, not a target | 56.5%, not a target | 56.8%, not a target | E's, frozen |
| `clk` skew and insertion, routed | 0.6 ns and 3.5 ns | 0.462 and 3.147 ns | on A only | 0.564 and 3.277 ns | 0.475 and 3.313 ns | 0.497 and 3.373 ns | 0.494 and 3.375 ns |
| Static IR drop, an estimate | 2.5% per rail at 6 mW per SRAM | 0.29% (5.23 mV) | 0.29% | 0.255% (4.60 mV) | 0.313% (5.63 mV) at its own 7.5 mW per SRAM | 0.206% (3.70 mV) | 0.206% (3.70 mV) |
| Sustained rate | at least 1000 cells per kcycle | 1000 per kcycle | 1000 per kcycle | 1000 per kcycle | 1000 per kcycle | 1000 per kcycle | 1000 per kcycle |
| Latency beyond the delay and one symbol | at most 14 cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles |
| Idle power, worst state (register traffic) | under 15% of full-load cell power | 14.3% | on A only | 13.6% | 12.0% | 13.5%, 2.106 mW (C's 2.107) | 14.3% |
| Design power, workload less 60 mW | E and F only: at most 21.3 mW | not a target | not a target | not a target | not a target | 19.990 mW | 20.121 mW |
| Spare cells | at least 2% of cell area | 2.72% | on A only | 2.43% | 2.33% | 2.57% | 2.55%, none used |
| Scan chains | eight, each shifted through | 8, pass | on A only | 8, pass | 8, pass | 8, pass | 8, pass |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | clean | clean |
| Frozen layout | B: metal-only; F: no cell of E moved, resized or removed | not a target | 0 cells added, removed, moved or resized | not a target | not a target | not a target | 329 added, 0 moved, resized or removed |
| Run | | release 1.0, 2beed5c | release 1.0, 2beed5c | release 1.1, 148949c | release 1.2, 3dce292 | release 1.3, 00769ee | record run, d19b233 |

The runs behind each column:

- Steppings A and B: `make signoff` of 2beed5c (release 1.0), with `signoff run --release` on both.
- Stepping C: `make signoff` of 148949c (release 1.1), with `signoff run --release` on stepping C.
- Stepping D: `make signoff` of 3dce292 (release 1.2), with `signoff run --release` on stepping D.
- Stepping E: `make signoff` of 00769ee (release 1.3), with `signoff run --release` on stepping E. Its rows in runs/signoff.csv were recorded on the layout of commit 15fd92c, which that build reproduced byte for byte.
- Stepping F: `signoff run signoff/ofdm_ilv_f.toml --record` at d19b233 on the layout of commit 8ef6499, and the project's checks on that layout. The `make signoff` of 5f4433f (release 1.4) gave a byte-identical routed DEF and netlist.

Release 1.5's `make signoff` of 2a6b11e reproduced every figure: its record checks passed on all six steppings. Cell counts, rate and latency are the rows of runs/signoff.csv, which each release's record check matched. "Pass" for port budgets and scan means that sign-off's constraint check and the project's scan shift check passed. Stepping B keeps stepping A's placement, and the skew, idle power, spare and scan checks run on stepping A's block only. Paths through the SRAMs, power and IR drop rest on the SRAM's typical-only views and are estimates. Each stepping's own table, with every idle state and the sources of each figure, is in its run record: runs/release.rst (section Release 1.0) for steppings A and B, and runs/stepping_c.rst, stepping_d.rst, stepping_e.rst and stepping_f.rst.

## Sign-off state

| Stepping | Configuration | State | Run |
|---|---|---|---|
| A | `ofdm_ilv` | signed off, releases 1.0 to 1.5: SIGNOFF PASS | `make signoff` of 2a6b11e, and `signoff run signoff/ofdm_ilv.toml --release` on its build |
| B | `ofdm_ilv_b` | signed off, releases 1.0 to 1.5: SIGNOFF PASS | `make signoff` of 2a6b11e, and `signoff run signoff/ofdm_ilv_b.toml --release` on its build |
| C | `ofdm_ilv_c` | signed off, releases 1.1 to 1.5: SIGNOFF PASS | `make signoff` of 2a6b11e |
| D | `ofdm_ilv_d` | signed off, releases 1.2 to 1.5: SIGNOFF PASS | `make signoff` of 2a6b11e |
| E | `ofdm_ilv_e` | signed off, releases 1.3 to 1.5: SIGNOFF PASS, power goal met (19.990 mW against 21.3 mW) | `make signoff` of 2a6b11e; release run of 00769ee |
| F | `ofdm_ilv_f` | signed off, releases 1.4 and 1.5: SIGNOFF PASS, power goal met (20.121 mW against 21.3 mW), no cell of stepping E moved, resized or removed | `make signoff` of 2a6b11e, and `signoff run signoff/ofdm_ilv_f.toml --release` on its build |

## Release

Release 1.5 is commit 2a6b11e. It deepens the design's bench against twenty draws of the mutant check and adds the proofs that answer the survivors that no port shows (runs/mutants.rst), with no change to the RTL, constraints or layout. One `make signoff` from a fresh clone of that commit, with an empty build folder, built all six steppings side by side, gave the six verdicts above, and passed every check of the project's own, the proofs included, in 1 hour 35 minutes (5,710 s). Every record check passed, so every figure is release 1.4's, and each stepping's routed DEF is byte-identical to release 1.4's. `signoff run --release` then passed on steppings A, B and F, each with its own output folder on the release build (A 1,750 s, B 1,733 s, F 1,251 s). The record is in runs/release.rst, and the sign-off figures are in runs/signoff.csv.

## What is closed and what is open

Closed: the specification and plan (doc/), the Murphi models of the write scheduler, the reference model and its sweep, the RTL and its self-checking testbench, constraints for both modes, synthesis, floorplan, power grid, scan, spare cells, clock gates and clock trees, routing and GDS, equivalence, LVS, DRC, antennas, timing and electrical checks, idle power in every idle state, and the hand-off views of all six steppings (doc/integration.rst). So are stepping B's two metal-only changes, stepping C's compact outline, stepping D's 102.4 MHz closure, stepping E's power closure, stepping F's functional ECO, and the release runs. Release 1.5 deepened the design's bench against twenty mutant draws, reached stepping D's last uncovered branch, and found the one changed net of stepping F's ECO that setup repair had taken out (runs/stepping_f.rst).

Open, none of which fails a check:

- The `clk` trunk is rooted at mid-height in the scheduler channel, 490 um west of the block's centre in steppings A and B and 395 um in stepping C, because a root at the centre would lengthen every branch of the time interleaver (doc/floorplan.rst, section Clock trees).
- Seven of twenty draws of the mutant check stay under its bar of 26 of 30 by the design's bench alone (seed 5 of steppings A and B, seeds 3 to 5 of stepping E, seeds 4 and 5 of stepping F), against thirteen with release 1.4's bench. Every draw reaches 14 of 20 in the control logic, and the default draws pass as before. Most survivors change no port and are answered by proofs that `make signoff` runs. Left without a proof: stepping E's held-word terms, the write scheduler's clear, busy and hold terms, three unit clock gate enables, the injection start, the apply request raised while its acknowledge is high, and queue 5's load term (runs/mutants.rst, section Twenty draws for release 1.5).
- The two injection-done terms of the unit clock gates cannot be shown by any run, since neither is ever the only term that keeps a clock. The proof is in runs/idle_power.rst, and both terms stay.
- Idle power during register traffic is 0.7 points under the limit in steppings A and F (14.3%), for back-to-back APB transfers (runs/idle_power.rst, runs/stepping_f.rst).
- Stepping C's routed `clk` skew is 0.564 ns, 36 ps under the 0.6 ns limit (runs/stepping_c.rst). Stepping D's insertion is 3.313 ns, 187 ps under its limit.
- Stepping C's placement put about 90% of the logic into the scheduler channel, where the channel derivation, with release 1.0's region shares, had assumed 59%. The channel's width held it. Stepping D's derivation takes the shares of its own placement (86.2%).
- Stepping D's half-cycle read has less margin than stepping C's, +0.661 ns at sign-off against +1.204 ns, on the SRAM's typical-only view.
- The bench has the twelve runs that the sign-off command allows, so a new test must join an existing run.
- Stepping E's idle state during register traffic is 2.1056 mW against stepping C's 2.1075 mW, 1.9 uW under the bound that no idle state exceed stepping C's, and its `pclk` skew is 0.504 ns against the 0.6 ns limit (runs/stepping_e.rst, section Clock trees).
- Stepping F's `pclk` skew is 0.520 ns, because the new gates on the error counters' gate net delay those counters by 0.04 ns (runs/stepping_f.rst).
- The design's bench cannot see a mutant that only stops words from being held (`cell_pair` stuck at 0, stepping E's mutant 95), because the function does not change, only the power (runs/mutants.rst, section Stepping E).
- A core reset that falls in the second or third `pclk` cycle before an apply ends drops a failed apply's `CONFIG_ERROR`. The interface said that such an apply always completes after the reset; it now gives the window, and the design's bench checks it. The RTL is unchanged.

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
    make e-lockstep  stepping E's RTL beside stepping C's on all fifteen runs of the design's bench
    make e-clock-corners
                     skew and insertion of stepping E's routed trees at the slow, typical and fast corners
    make e-idle-power e-idle-against-c
                     stepping E's four idle states, and each against stepping C's in mW
    make f-place f-route f-gds f-views
                     stepping F's ECO on stepping E's routed block, into build/ofdm_ilv_f/
    make f-bench f-lockstep
                     stepping F's benches, and its RTL beside stepping E's on all fifteen runs of the design's bench
    make f-idle-power f-idle-against-e
                     stepping F's four idle states, and each one's rise over stepping E's by instance
    make signoff     all six steppings built from the sources and judged by the sign-off command and the project's
                     checks, with each stepping's verdict
    make worst-paths the worst sign-off paths of each class, after a whole sign-off of stepping A (make c-worst-paths
                     and make d-worst-paths for steppings C and D)
    make model       the Murphi models of the write scheduler (outside CI)
    make lost-reset-proofs model-queues forced-threshold-proofs buffer-select-proofs apply-proofs
                     the proofs that answer the mutant check's survivors that no port shows, each with a case that
                     must fail or a cover that must be reached (outside CI, in make signoff; runs/mutants.rst)
    python3 tb/mutant_draws.py build/draws/NAME --run
                     the mutant check alone in twenty draws, steppings A, B, E and F with five seeds each, and their
                     table
    make reference sweep
                     the reference model's checks and its rate sweep

The project needs the sign-off command `signoff` (the machine's own), the sky130A PDK in `$PDK_ROOT`, Verilator, OpenROAD, KLayout, Yosys with sby and Yices for the proofs, and the team's synthesis, layout, simulation and equivalence tools. tools/README.rst names those tools, their versions and the step each one runs. The build folder `build/` is never committed.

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
| runs/release.rst | every release's record: its build, sign-off, release runs and views, with the targets of steppings A and B at release 1.0 |
| runs/stepping_c.rst | stepping C: outline, congestion, half-cycle read, sign-off and its targets at release 1.1 |
| runs/stepping_d.rst | stepping D: where the time went, its four layouts, clock tree, congestion, half-cycle read, sign-off and its targets at release 1.2 |
| runs/stepping_e.rst | stepping E: where stepping C's power goes, the levers priced, its layouts, clock trees, idle power, sign-off and its targets at release 1.3 |
| runs/stepping_f.rst | stepping F: the ECO on stepping E's routed block, its clock hook-up trials, sign-off, idle power and its targets |
| runs/runs.rst | the table of layout runs, with a record of each run that decided something |
| runs/worst_paths.rst | the worst setup and hold paths of each class, and what limits them |
