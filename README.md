# Arrowwood-RKM rekey mover

Arrowwood-RKM (`rkm_mover`) is the garbage-collection rekey mover of a Key Per I/O SSD controller. It takes XTS-AES-256 ciphertext in 4 KiB data units from the channel read path on a 128-bit AXI4-Stream, decrypts each unit with the keys of its source slot, encrypts it again with the keys of its destination slot, and passes it to the program path on a second AXI4-Stream. A 256-entry tag table maps each key tag to its slots and generation and counts the erase blocks in flight, two 64x256 macros hold the data and tweak keys of 64 slots, and ping-pong buffers of 256x64 macro pairs hold two units on each side. The block runs at 1.1 GHz on ASAP7 with eleven SRAM macros, and AHB-Lite on a 400 MHz fabric clock reaches its configuration and counters.

![Routed rkm_mover, clock nets](runs/routed_clocks.png)

The picture shows the macros and the routed clock nets of flow run 10, with signal and supply nets hidden: input slots in the south-west, the tag table and both key macros on the north edge, the output slots on the east edge above the south-east keep-out (dark). The placed design of run 8 is in runs/placed.png.

## Status

The design is **not signed off**. The RTL, the testbench and the flow are complete at full size. The clean rebuild (flow run 10, `make signoff`) reached GDS with its own clock hooks and a detailed route without violations. Its full sign-off run ended with SIGNOFF FAIL, 25 checks passed and 4 failed. It passes the functional mode's setup and hold at every corner, the testbench on the RTL and both netlists (gatesim 24 of 24), coverage, mutants, equivalence, crossings, structure, clocks, constraints, routing, the grid, IR drop, power, DRC and LVS. It fails on 27 slew and 3 capacitance pins, which need an ECO on the routed database, on hold in the shift mode between the two clocks, which passes since the constraint was corrected and the slack check run again, on the `rtl` check, and on `record`, which has no recorded run yet. The `rtl` check ran out of memory in the full run. Run alone, it finds 1,406 registers whose next state differs from the RTL and 412 RTL registers without a partner in the netlist, while equivalence with the synthesized netlist and the gate simulations pass. Its cause has not been analysed yet. The list of open items is in signoff/pending, and runs/run10_clean_rebuild.rst has the figures. RTL freeze is declared at commit `1e96be7`, the last commit that changed `rtl/`. The floorplan at 53% that goes with it has a die of 207.90 x 166.32 um and a core of 205.20 x 164.16 um.

The targets of the specification are listed below against the measured figures, each with the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 909 ps | sign-off WNS +2.4 ps (`pg_axis_tready` to `u_tx`), met at SS, TT and FF | flow run 10, sign-off |
| Fabric clock | 2.5 ns | met at every corner | flow run 10, sign-off |
| Scan shift clock | 10 ns | setup +4.65 ns at SS, hold +9.6 ps at FF, after the fabric-to-core hold check was taken out of the shift constraints (it missed by 124 ps before) | flow run 10, sign-off `--only slack` |
| Hold at FF, functional | 0 | sign-off +9.6 ps (`key_data[51]` to `u_keys.staging`) | flow run 10, sign-off |
| Slew and capacitance | Liberty's | 27 pins over the 320 ps slew limit (worst 353.9 ps), 3 over the capacitance limit at FF (worst 25.44 fF against 23.04 fF), to be repaired by ECO | flow run 10, sign-off |
| Port budgets, drivers, loads, derates | specification's | early sign-off passes lock, placement, sdc, constrained and exceptions in both modes | flow run 8, `--early` |
| Steady-state cycles per data unit | at most 4,200 | 4,128 (`FIGURE unit_cycles`) | `signoff --only bench` |
| Header to both slots' keys registered | at most 6 cycles | 5 cycles (RTL assertion, model) | bench |
| Scan chains | 8, within 5% | 8 chains of 863 or 864 flip-flops; shift simulation of the final netlist passes through every chain | flow run 10 |
| Outline and utilization | 1.25:1, 53% of the core less the keep-out | die 207.90 x 166.32 um, core 205.20 x 164.16 um, 52.7% | flow run 8 |
| South-east keep-out | no cells, macros or M1 to M3 | clean (floorplan check) | flow run 8 |
| Pin edges, macro orientation | specification's | clean (floorplan check) | flow run 8 |
| SLVT share | at most 28% of instances | 0.15% of the final design | flow run 10 |
| Clock tree | macro clocks joined after the tree | routed: register skew 30.4 ps at SS, macros 30 to 106 ps ahead of their input registers, macro clock slew at most 33.9 ps, 4,718 hold buffers | flow run 10 |
| Global route | no overflow | 0 on every layer, WNS +8.29 ps after repair | flow runs 9 and 10 |
| Static IR drop | at most 3% per rail | VDD 1.14%, VSS 1.09% at the workload's 75.5 mW (TT) | flow run 10, sign-off |
| DRC and LVS | no class of error beyond a stock block's | both pass (DRC on 72 of 357 windows, as sign-off samples them) | flow run 10, sign-off |
| Signal layers | M1 to M7 | routed on M2 to M7 (no wire on M8 or M9), clocks on M5 to M7 | flow run 10 |
| Detailed route | no violation | 0 router violations, 0 antenna violations, 419,518 um of wire | flow run 10 |
| 256x128 instances | none | none in any netlist or database | flow run 8 |
| Synthesized cells | at most 80,000 | 64,727 | flow run 8 |
| Placed instances | about 50,000 (plan) | 63,201 cells and taps, 11 macros | flow run 8 |
| Coverage | 90% of lines and branches | check passes, in the landing test | `signoff --only coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | check passes, one control survivor | `signoff --only mutants` |

The plan's 50,000 instances assumed smaller S-boxes. At `SBOX_COLUMNS = 16` the two engines alone synthesize to about 40,000 cells. The accepted minimum of 8 columns would save about 5,000 cells but doubles the unit interval to 8,256 cycles, which misses the 4,200-cycle target, so the setting stays at 16 (runs/run01_first_synthesis.rst).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `rkm_mover` |
| `tb/` | top-level testbench `rkm_mover_tb.sv`, macro model `tb/models/fakeram7_64x256.sv`, unit benches under `tb/unit/` |
| `model/` | Python reference model (AES-256, XTS-AES-256, unit rules, engine schedule) and its tests |
| `tests/cases/` | generated unit vectors and the bad inputs of the project's own checks |
| `flow/` | kit set-up, constraints by mode, ORFS configuration and hooks (floorplan, macros, pins, power grid, scan, clock tree, routing layers, final report), hand-off views, clock report |
| `scripts/` | floorplan and placement target checks, SLVT check, pin-edge congestion report, scan shift simulation, four-state simulation, content dating of the flow's inputs |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface specification, design review |
| `runs/` | table of runs, records of the runs that decided something, layout pictures |

## Tools

The build needs the chip tools installed on the machine: Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), the ASAP7 kit and platform, Verilator, Icarus Verilog, KLayout, Python 3, Tcl, and the `signoff` command, which is the project's sign-off and is required.

## Building and testing

The landing test is `make ci`, which `.ci/run` calls. It runs `signoff run signoff/rkm_mover.toml --only lock,design,bench,mutants,coverage`, the flow through placement with its placement check (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), `signoff run --early` on the placed database, and the floorplan target check.

`make signoff` rebuilds the design from the checkout to GDS, runs the whole `signoff run signoff/rkm_mover.toml` in both modes at both corners, writes the hand-off views and runs the project's own checks. It takes about three hours and runs outside CI.

| Command | Does |
|---|---|
| `make kit` | run-time copy of the ASAP7 platform under `build/kit/` without the withdrawn 256x128 views |
| `make synth`, `make place`, `make cts`, `make route`, `make finish` | the flow stages, databases under `build/flow/` |
| `make handoff` | GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and SDC under `build/handoff/` |
| `make signoff` | everything above, the full sign-off and the own checks |
| `make place-report`, `make picture` | placed timing report and layout picture |
| `make floorplan-check`, `make final-floorplan-check`, `make place-check`, `make check-faults` | floorplan, layer and placement targets, and each check failing on its bad inputs |
| `make clock-report` | insertion, skew at the port registers, macro clock pins and hold buffers, at SS and at FF |
| `make vt-check` | SLVT share of the final database against 28% |
| `make congestion-report` | global-route demand along every macro pin edge |
| `make final-scan-sim`, `make four-state` | shift through every chain of the final netlist (and failing with two links swapped), four-state simulation (and failing with a control register unreset) |
| `python3 -m unittest discover -s model` | reference model tests |

`build/` may be a link to a folder outside the checkout. Every stage is rebuilt from committed files. The flow's inputs are dated by their content before every stage (`scripts/restamp.sh`), so a fresh checkout or an undone edit does not restart the flow from synthesis.
