# OFDM time and frequency interleaver

`ofdm_ilv` interleaves the data cells of one DOCSIS 3.1 downstream OFDM channel, in time and then in frequency, between the QAM mapper and pilot insertion of a remote-PHY modulator. It takes 12-bit constellation labels over valid/ready, delays each of up to 900 data subcarriers by its own number of symbols (depth up to 16), permutes every symbol, and delivers each cell with its 13-bit subcarrier index and symbol markers. Software configures it over a 32-bit APB port. It is a hard macro in sky130 (sky130_fd_sc_hd cells) at 81.92 MHz, with ten sky130_sram_2kbyte_1rw1r_32x512_8 macros: eight banks of the delay-line store behind a write scheduler, and two ping-pong buffers of the frequency interleaver.

Six steppings share the ports. Stepping A is the block as first released, and stepping B is a metal-only respin of it that adds two changes on spare cells. Stepping C has stepping B's function in a compact outline 20% smaller than stepping A's, for the chip's next all-layer revision. Stepping D is stepping C's RTL synthesized and laid out again for the 102.4 MHz speed grade (9.765 ns). Stepping E is stepping C with 43% less design power (19.750 mW against 34.41 mW, the workload less 60 mW), cycle-exact with it at every port. Stepping F adds two framing error counters to stepping E's routed block by a functional ECO, with no cell of stepping E moved, resized or removed.

![Routed block, stepping A](runs/layout.png)

## Targets and results

| Target | Specification | A | B | C | D | E | F |
|---|---|---|---|---|---|---|---|
| Setup at ss 1.60 V 100 C, 5% OCV, 0.37 ns uncertainty | slack at least 0, `clk` 12.207 ns (D 9.765 ns), `pclk` 20 ns | +0.831 ns | +0.831 ns | +0.992 ns | +0.437 ns | +1.061 ns | +1.061 ns |
| Setup in scan shift, 25 MHz | slack at least 0 | +2.890 ns | +2.884 ns | +3.071 ns | +2.129 ns | +2.942 ns | +2.784 ns |
| Hold at ff, 0.05 ns uncertainty | slack at least 0 | +0.051 ns | +0.050 ns | +0.035 ns | +0.043 ns | +0.062 ns | +0.061 ns |
| Port budgets | in 5.5 ns, out 4.9 ns, APB and `irq` 10 ns | pass | pass | pass | pass | pass | pass |
| Crossing and reset bounds | D only: at most 8 ns | not a target | not a target | not a target | 8 ns, met | not a target | not a target |
| Cells, synthesized | about 33,000, at most 66,000 | 21,415 | 21,498 | 21,498 | 21,632 | 22,893 | 23,162 |
| Die, 3:2 | at most 7,135,400 um2 | 7,135,308 um2 | A's, frozen | 5,707,416 um2 (own limit 5,708,000) | 5,707,416 um2 (own limit 5,708,000) | 5,707,416 um2 (own limit 5,708,000) | E's, frozen |
| Utilization at the floorplan | 45% | 45.0% | A's, frozen | 56.5%, not a target | 56.5%, not a target | 56.8%, not a target | E's, frozen |
| `clk` skew and insertion, routed | 0.6 ns and 3.5 ns | 0.562 and 3.238 ns | on A only | 0.546 and 3.059 ns | 0.535 and 3.331 ns | 0.485 and 3.471 ns | 0.489 and 3.475 ns |
| Static IR drop, an estimate | 2.5% per rail at 6 mW per SRAM | 0.29% (5.19 mV) | 0.29% | 0.253% (4.56 mV) | 0.311% (5.60 mV) at its own 7.5 mW per SRAM | 0.204% (3.67 mV) | 0.204% (3.67 mV) |
| Sustained rate | at least 1000 cells per kcycle | 1000 per kcycle | 1000 per kcycle | 1000 per kcycle | 1000 per kcycle | 1000 per kcycle | 1000 per kcycle |
| Latency beyond the delay and one symbol | at most 14 cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles |
| Idle power, worst state (register traffic) | under 15% of full-load cell power | 14.2% | on A only | 14.9% | 12.7% | 12.6%, 1.928 mW (C's 2.127) | 13.3% |
| Design power, workload less 60 mW | E and F only: at most 21.3 mW | not a target | not a target | not a target | not a target | 19.750 mW | 19.866 mW |
| Spare cells | at least 2% of cell area | 2.68% | on A only | 2.47% | 2.49% | 2.39% | 2.37%, none used |
| Scan chains | eight, each shifted through | 8, pass | on A only | 8, pass | 8, pass | 8, pass | 8, pass |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | clean | clean |
| Frozen layout | B: metal-only; F: no cell of E moved, resized or removed | not a target | 0 cells added, removed, moved or resized | not a target | not a target | not a target | 335 added, 0 moved, resized or removed |
| Run | | release 1.6, 089a05b | release 1.6, 089a05b | release 1.6, 089a05b | release 1.6, 089a05b | 4165617, release 1.7 | 4165617, release 1.7 |

Every column is the layout of the mended apply path (runs/apply_mend.rst). Steppings A, B and C were laid out at commit 32f8b64, stepping D at f8216d7, and steppings E and F at 4165617, which builds stepping E's free clock trees as one level of leaf buffers (runs/idle_leaves.rst); the later commits leave these layouts unchanged. Each stepping's figures come from a whole run of `signoff run signoff/NAME.toml --record` on that layout, which passed, and from the project's checks on the same block. Commit 089a05b records the figures of steppings A to D in runs/signoff.csv and commit d1ba936 those of steppings E and F, and the `make signoff` of f228742 from a fresh clone (release 1.7) reproduced all six: every record check passed. Cell counts, rate and latency are the rows of runs/signoff.csv. "Pass" for port budgets and scan means that sign-off's constraint check and the project's scan shift check passed. Stepping B keeps stepping A's placement, and the skew, idle power, spare and scan checks run on stepping A's block only. Paths through the SRAMs, power and IR drop rest on the SRAM's typical-only views and are estimates. The earlier releases' tables are in runs/release.rst and each stepping's run record.

## Sign-off state

| Stepping | Configuration | State | Run |
|---|---|---|---|
| A | `ofdm_ilv` | signed off, releases 1.0 to 1.7: SIGNOFF PASS, and every project check passes | `make signoff` of f228742 (release 1.7); `signoff run signoff/ofdm_ilv.toml --release` on the build of 089a05b (release 1.6) |
| B | `ofdm_ilv_b` | signed off, releases 1.0 to 1.7: SIGNOFF PASS, metal-only on stepping A's block | `make signoff` of f228742 (release 1.7); `signoff run signoff/ofdm_ilv_b.toml --release` on the build of 089a05b (release 1.6) |
| C | `ofdm_ilv_c` | signed off, releases 1.1 to 1.7: SIGNOFF PASS, and every project check passes | `make signoff` of f228742 (release 1.7) |
| D | `ofdm_ilv_d` | signed off, releases 1.2 to 1.7: SIGNOFF PASS, and every project check passes | `make signoff` of f228742 (release 1.7) |
| E | `ofdm_ilv_e` | signed off, releases 1.3 to 1.5 and 1.7: SIGNOFF PASS, power goal met (19.750 mW against 21.3 mW), and every project check passes | `make signoff` of f228742 (release 1.7), and `signoff run signoff/ofdm_ilv_e.toml --release` on its build |
| F | `ofdm_ilv_f` | signed off, releases 1.4, 1.5 and 1.7: SIGNOFF PASS, power goal met (19.866 mW against 21.3 mW), no cell of stepping E moved, resized or removed, and every project check passes | `make signoff` of f228742 (release 1.7), and `signoff run signoff/ofdm_ilv_f.toml --release` on its build |

## Release

Release 1.7 is commit f228742. It builds stepping E's free clock trees as one level of leaf buffers on their taps, which brings the idle power of steppings E and F back under its bound and stepping E's idle states under stepping C's (runs/idle_leaves.rst), and lays steppings E and F out again. One `make signoff` from a fresh clone of that commit, with an empty build folder, gave SIGNOFF PASS on all six steppings with every record check passing, and every project check passed, in 1 hour 27 minutes (5,224 s). The routed DEFs of steppings A to D are byte-identical to release 1.6's. `signoff run --release` then passed on steppings E and F, each with its own output folder on the release build (1,006 s and 1,093 s). The record is in runs/release.rst.

Release 1.6, commit 089a05b, mended three defects of the configuration apply in every stepping (runs/apply_mend.rst) and laid every stepping out again; its build passed every check but the idle power of steppings E and F.

## What is closed and what is open

Closed: the specification and plan (doc/), the Murphi models of the write scheduler, the reference model and its sweep, the RTL and its self-checking testbench, constraints for both modes, synthesis, floorplan, power grid, scan, spare cells, clock gates and clock trees, routing and GDS, equivalence, LVS, DRC, antennas, timing and electrical checks, idle power in every idle state of every stepping, and the hand-off views of all six steppings (doc/integration.rst). So are stepping B's two metal-only changes, stepping C's compact outline, stepping D's 102.4 MHz closure, stepping E's design power, stepping F's functional ECO, and the mend of the apply path in every stepping.

Nothing open fails a check. Open:

- The `clk` trunk is rooted at mid-height in the scheduler channel, 490 um west of the block's centre in steppings A and B and 395 um in stepping C, because a root at the centre would lengthen every branch of the time interleaver (doc/floorplan.rst, section Clock trees).
- The twenty draws of the mutant check (runs/mutants.rst, section Twenty draws for release 1.5) were measured on release 1.5's RTL and were not run again on the mended RTL. There, seven of twenty stayed under the bar of 26 of 30 by the design's bench alone. The default draw of each stepping passes in its sign-off run. Left without a proof: stepping E's held-word terms, the write scheduler's clear, busy and hold terms, three unit clock gate enables, the injection start, the apply request raised while its acknowledge is high, and queue 5's load term.
- The two injection-done terms of the unit clock gates cannot be shown by any run, since neither is ever the only term that keeps a clock. The proof is in runs/idle_power.rst, and both terms stay.
- Idle power during register traffic is 0.1 point under the limit in stepping C (14.9%) and 0.8 points in stepping A (14.2%), for back-to-back APB transfers.
- Stepping E's routed `clk` insertion is 3.471 ns and stepping F's 3.475 ns, 29 and 25 ps under the 3.5 ns limit.
- Stepping C's placement put about 90% of the logic into the scheduler channel, where the channel derivation, with release 1.0's region shares, had assumed 59%. The channel's width held it. Stepping D's derivation takes the shares of its own placement (86.2%).
- Stepping D's half-cycle read had less margin than stepping C's at release 1.2, +0.661 ns at sign-off against +1.204 ns, on the SRAM's typical-only view.
- The bench has the twelve runs that the sign-off command allows, so a new test must join an existing run.
- The design's bench cannot see a mutant that only stops words from being held (`cell_pair` stuck at 0, stepping E's mutant 95), because the function does not change, only the power (runs/mutants.rst, section Stepping E).
- A core reset that falls in the second or third `pclk` cycle before an apply ends drops a failed apply's `CONFIG_ERROR`. The interface gives the window, and the design's bench checks it. A `preset_n` that falls within two `clk` cycles after an apply ends may discard its configuration, which the interface gives too.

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
| runs/apply_mend.rst | the mend of the apply path: its tests, every stepping's new layout, the clock tree trials, the idle power of steppings E and F, and the figures |
| runs/idle_leaves.rst | the leaf buffers on stepping E's free clock trees that bring the idle power of steppings E and F under its bound: where the power went, the trials and the results |
| runs/stepping_c.rst | stepping C: outline, congestion, half-cycle read, sign-off and its targets at release 1.1 |
| runs/stepping_d.rst | stepping D: where the time went, its four layouts, clock tree, congestion, half-cycle read, sign-off and its targets at release 1.2 |
| runs/stepping_e.rst | stepping E: where stepping C's power goes, the levers priced, its layouts, clock trees, idle power, sign-off and its targets at release 1.3 |
| runs/stepping_f.rst | stepping F: the ECO on stepping E's routed block, its clock hook-up trials, sign-off, idle power and its targets |
| runs/runs.rst | the table of layout runs, with a record of each run that decided something |
| runs/worst_paths.rst | the worst setup and hold paths of each class, and what limits them |
