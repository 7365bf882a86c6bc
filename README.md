# OFDM time and frequency interleaver

`ofdm_ilv` interleaves the data cells of one DOCSIS 3.1 downstream OFDM channel, in time and then in frequency, between the QAM mapper and pilot insertion of a remote-PHY modulator. It takes 12-bit constellation labels over valid/ready, delays each of up to 900 data subcarriers by its own number of symbols (depth up to 16), permutes every symbol, and delivers each cell with its 13-bit subcarrier index and symbol markers. Software configures it over a 32-bit APB port. It is a hard macro in sky130 (sky130_fd_sc_hd cells) at 81.92 MHz, with ten sky130_sram_2kbyte_1rw1r_32x512_8 macros: eight banks of the delay-line store behind a write scheduler, and two ping-pong buffers of the frequency interleaver.

![Routed block](runs/layout.png)

The design is **not signed off**. The table gives each target of the specification against the latest measured figure. The layout figures come from the routed database of commit f01c0fe, judged by the sign-off run `build/so_phys` (configuration of commit bf2e56b), unless the row says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C, 5% OCV, 0.37 ns uncertainty | 12.207 ns, slack at least 0 | +0.720 ns | sign-off slack, f01c0fe |
| Hold at ff, 0.05 ns uncertainty | slack at least 0 | +0.066 ns | sign-off slack, f01c0fe |
| APB clock | 20 ns | met (within the setup figure above) | sign-off slack, f01c0fe |
| Port budgets | in 5.5 ns, out 4.9 ns, APB and irq 10 ns | constraints pass | sign-off sdc, f01c0fe |
| Cells | about 33,000 (ceiling 66,000) | 21,027 synthesized | sign-off size, f01c0fe |
| Outline | 3:2, 45% at the floorplan | 3213.10 x 2143.36 um core, 44.97% | floorplan stage, runs/first_placement.rst |
| Clock skew and insertion, `clk` | 0.6 ns and 3.5 ns | 0.500 ns and 3.132 ns | checks/clock_tree.tcl, runs/idle_power.rst |
| Static IR drop | 2.5% per rail at 6 mW per SRAM | 0.04% fed at every strap; not yet run fed at the strap ends | sign-off ir, f01c0fe |
| Sustained rate | at least 1000 cells per kcycle | 1000 | bench workload, eefbd17 |
| Latency beyond the delay | one symbol plus 14 cycles | one symbol plus 9 cycles | bench workload, eefbd17 |
| Idle power | under 15% of full-load cell power | 12.1% | make idle-power, runs/idle_power.rst |
| Spare cells | at least 2% of cell area | not inserted yet | |
| DRC | no marker | 1 marker (npc.2) | sign-off drc, f01c0fe |
| LVS | clean | clean | sign-off lvs, f01c0fe |
| Antennas | none | 20 nets over the ratio | sign-off antenna, f01c0fe |
| Stepping B | metal-only, both steppings signed off | not built yet | |

## What is closed and what is open

Closed: the specification and plan (doc/), the Murphi models of the write scheduler, the reference model and its sweep, the full RTL and its self-checking testbench, constraints for both modes, synthesis, floorplan, power grid, scan, clock trees, routing and GDS, equivalence of the placed netlist, LVS, timing and electrical checks.

Open items stand in signoff/pending and tb/pending with their figures. They are the antenna and DRC misses above, the spare cells and stepping B.

## Using the repository

    make test        the checks of every landing (CI): sign-off of the lock, design and bench,
                     the flow through placement with its checks, equivalence, and the netlist checks
    make bench       every testbench run in Verilator (bench-random, bench-sim: from random starts, four-state)
    make synth floorplan place cts route gds
                     the layout flow by stage, into build/ofdm_ilv/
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
