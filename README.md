# OFDM time and frequency interleaver

`ofdm_ilv` interleaves the data cells of one DOCSIS 3.1 downstream OFDM channel, in time and then in frequency, between the QAM mapper and pilot insertion of a remote-PHY modulator. It takes 12-bit constellation labels over valid/ready, delays each of up to 900 data subcarriers by its own number of symbols (depth up to 16), permutes every symbol, and delivers each cell with its 13-bit subcarrier index and symbol markers. Software configures it over a 32-bit APB port. It is a hard macro in sky130 (sky130_fd_sc_hd cells) at 81.92 MHz, with ten sky130_sram_2kbyte_1rw1r_32x512_8 macros: eight banks of the delay-line store behind a write scheduler, and two ping-pong buffers of the frequency interleaver.

![Routed block](runs/layout.png)

Stepping A passes every check of the sign-off command and every check of the project's own. The table gives each target of the specification against the latest measured figure, from the build of commit 2a12942 (record in runs/release.rst, sign-off figures in runs/signoff.csv). The whole `make signoff` has not been run on this build, only each of its steps, so the design is **not yet signed off**.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C, 5% OCV, 0.37 ns uncertainty | 12.207 ns, slack at least 0 | +0.700 ns (shift mode +5.095 ns) | sign-off slack, 2a12942 |
| Hold at ff, 0.05 ns uncertainty | slack at least 0 | +0.054 ns | sign-off slack, 2a12942 |
| APB clock | 20 ns | met (within the setup figure above) | sign-off slack, 2a12942 |
| Port budgets | in 5.5 ns, out 4.9 ns, APB and irq 10 ns | constraints pass | sign-off sdc, 2a12942 |
| Cells | about 33,000 (ceiling 66,000) | 21,347, buffers and ties aside | sign-off size, 2a12942 |
| Outline | 3:2, 45% at the floorplan | 3222.30 x 2148.80 um core, frozen, 45.0% | floorplan stage, 2a12942 |
| Clock skew and insertion, `clk` | 0.6 ns and 3.5 ns | 0.462 ns and 3.147 ns | make route-check, 2a12942 |
| Static IR drop | 2.5% per rail at 6 mW per SRAM | 0.29% (5.23 mV) fed at both ends of every strap | sign-off ir, 2a12942 |
| Sustained rate | at least 1000 cells per kcycle | 1000 | sign-off bench workload, 2a12942 |
| Latency beyond the delay | one symbol plus 14 cycles | one symbol plus 9 cycles | sign-off bench workload, 2a12942 |
| Idle power | under 15% of full-load cell power | after reset 12.0%, configured before the first cell 12.0%, after the workload 12.0%, during register traffic 14.3% (of 15.88 mW) | make idle-power of 5be7950 on the 2a12942 build |
| Spare cells | at least 2% of cell area | 2.72% of the routed cell area | make spare-check, 2a12942 |
| DRC | no marker | no marker | sign-off drc, 2a12942 |
| LVS | clean | clean | sign-off lvs, 2a12942 |
| Antennas | none | none | sign-off antenna, 2a12942 |
| Stepping B | metal-only, both steppings signed off | metal-only (placement, base layers, pins and outline frozen), every sign-off check passed, setup +0.700 ns, hold +0.054 ns | sign-off of ofdm_ilv_b, f50a7d7 |

## What is closed and what is open

Closed: the specification and plan (doc/), the Murphi models of the write scheduler, the reference model and its sweep, the full RTL and its self-checking testbench, constraints for both modes, synthesis, floorplan, power grid, scan, spare cells, clock gates and clock trees, routing and GDS, equivalence, LVS, DRC, antennas, timing and electrical checks, idle power, the hand-off views, and stepping B's two metal-only changes. `make signoff` took 47 minutes from an empty build folder on commit c1c38e8.

Open:

- `make signoff` is to be run whole on this build.
- The `clk` trunk is rooted at mid-height in the scheduler channel, 490 um west of the block's centre, because a root at the centre would lengthen every branch of the time interleaver (doc/floorplan.rst, section Clock trees).
- Mutants 12 and 21 survive in both steppings, and 96 in stepping B. Each is answered in runs/mutants.rst.

## Using the repository

    make test        the checks of every landing (CI): sign-off of the lock, design and bench,
                     the flow through placement with its checks, equivalence, and the netlist checks
    make bench       every testbench run in Verilator (bench-random, bench-sim: from random starts, four-state)
    make synth floorplan place cts route gds
                     the layout flow by stage, into build/ofdm_ilv/
    make views       the hand-off views of stepping A, into build/ofdm_ilv/views/ (make eco-views for stepping B)
    make signoff     both steppings built from the sources and judged by the sign-off command and the project's checks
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
| runs/runs.rst | the table of layout runs, with a record of each run that decided something |
