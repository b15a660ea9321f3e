# Arrowwood-RKM rekey mover

Arrowwood-RKM (`rkm_mover`) is the garbage-collection rekey mover of a Key Per I/O SSD controller. It takes XTS-AES-256 ciphertext in 4 KiB data units from the channel read path on a 128-bit AXI4-Stream, decrypts each unit with the keys of its source slot, encrypts it again with the keys of its destination slot, and passes it to the program path on a second AXI4-Stream. A 256-entry tag table maps each key tag to its slots and generation and counts the erase blocks in flight, two 64x256 macros hold the data and tweak keys of 64 slots, and ping-pong buffers of 256x64 macro pairs hold two units on each side. The block runs at 1.1 GHz on ASAP7 with eleven SRAM macros, and AHB-Lite on a 400 MHz fabric clock reaches its configuration and counters.

![Routed rkm_mover, clock nets](runs/routed_clocks.png)

The picture shows the macros and the routed clock nets of flow run 13, with signal and supply nets hidden: input slots in the south-west, the tag table and both key macros on the north edge, the output slots on the east edge above the south-east keep-out (dark). The placed design of run 8 is in runs/placed.png.

## Status

The design is **signed off**. Flow run 13 rebuilt it from an empty build folder to GDS, ECO included, and its full `signoff run signoff/rkm_mover.toml` ended with SIGNOFF PASS: 29 checks passed, and antenna, rebuilt, levels, faults and record had nothing to judge. The functional and shift modes meet setup and hold at SS, TT and FF, the testbench passes on the RTL and both netlists (gatesim 24 of 24), and coverage, mutants, equivalence, the comparison with the RTL (`rtl`, 6 of 6), crossings, structure, clocks, constraints, the electrical limits, routing, the grid, IR drop, power, DRC and LVS pass. The project's own checks in `make signoff` pass too (scan shift through every chain, four-state simulation, floorplan and layers on the placed and routed design, clock report, SLVT share, hand-off views), and each fails as it must on its bad input. signoff/pending is empty. Run 13 was built in one clone by the stage targets in turn (`make place`, `make cts`, `make finish`, `make eco`, then `make signoff`), not by a single `make signoff` from an empty folder. The SRAM timing and power views are the kit's typical-only models, so every figure that involves a macro is an estimate.

The design was rebuilt twice from an empty build folder. Run 12 repeated run 10 exactly and took it through the ECO stage on the routed database (specification section 11.8), which repairs the 27 slew and 3 capacitance pins that the global route's estimate had hidden. Its sign-off failed `routing` on two corners between nets that the ECO had routed and nets that it held, which the router does not check against held wiring; the ECO now checks every routed net with the router's own checker and routes such pairs again. Run 13 adds synthesis settings that keep every RTL register, so that the `rtl` check pairs each register with the RTL. runs/run12_rebuild_eco.rst and runs/run13_register_keeping.rst have the figures, and runs/signoff.csv holds the main figures of run 13's sign-off.

RTL freeze is declared at commit `1e96be7`, the last commit that changed `rtl/`. The floorplan at 53% that goes with it and with the register-keeping synthesis has a die of 209.25 x 167.40 um and a core of 206.55 x 165.24 um.

The targets of the specification are listed below against the measured figures, each with the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 909 ps | sign-off WNS +2.8 ps (`key_valid` to `u_keys.staging`), met at SS, TT and FF | flow run 13, sign-off |
| Fabric clock | 2.5 ns | met at every corner | flow run 13, sign-off |
| Scan shift clock | 10 ns | setup +4.65 ns at SS, hold +5.4 ps at FF | flow run 13, sign-off |
| Hold at FF, functional | 0 | sign-off +5.4 ps (`scan_in[4]` to `u_tx.pg_axis_tdata`) | flow run 13, sign-off |
| Slew and capacitance | Liberty's | every pin within its limits after the ECO (4 cells, 12 nets routed again) | flow run 13, sign-off |
| Port budgets, drivers, loads, derates | specification's | sdc, constrained and exceptions pass in both modes | flow run 13, sign-off |
| Steady-state cycles per data unit | at most 4,200 | 4,128 (`FIGURE unit_cycles`) | flow run 13, sign-off |
| Header to both slots' keys registered | at most 6 cycles | 5 cycles (RTL assertion, model) | bench |
| Scan chains | 8, within 5% | 8 chains of 894 flip-flops; shift simulation of the final netlist passes through every chain | flow run 13 |
| Outline and utilization | 1.25:1, 53% of the core less the keep-out | die 209.25 x 167.40 um, core 206.55 x 165.24 um, 52.5% at placement | flow run 13 |
| South-east keep-out | no cells, macros or M1 to M3 | clean, placed and routed (floorplan check) | flow run 13 |
| Pin edges, macro orientation | specification's | clean (floorplan check) | flow run 13 |
| SLVT share | at most 28% of instances | 0.16% of the final design | flow run 13 |
| Clock tree | macro clocks joined after the tree | routed: register skew 34.0 ps at SS, macros 27 to 93 ps ahead of their input registers, macro clock slew at most 34.7 ps, 4,418 hold buffers (runs/run13_clock_SS.rpt) | flow run 13 |
| Global route | no overflow | 0 on every layer, WNS +3.18 ps after repair | flow run 13 |
| Static IR drop | at most 3% per rail | VDD 1.58%, VSS 1.77% at the workload's 75.8 mW (TT) | flow run 13, sign-off |
| DRC and LVS | no class of error beyond a stock block's | both pass (DRC on the windows that sign-off samples) | flow run 13, sign-off |
| Signal layers | M1 to M7 | routed on M2 to M7 (no wire on M8 or M9) | flow run 13, sign-off |
| Detailed route | no violation | 0 router violations, 420,112 um of wire; sign-off routing passes | flow run 13 |
| 256x128 instances | none | none in any netlist or database | flow run 13 |
| Synthesized cells | at most 80,000 | 65,853 | flow run 13, sign-off |
| Placed instances | about 50,000 (plan) | 64,168 cells and taps, 11 macros | flow run 13 |
| Coverage | 90% of lines and branches | lines 100%, branches 99.81%, in the landing test too | flow run 13, sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 100% of 30, 95% of 20 in control (one survivor, proved unobservable by `make prove-response`) | flow run 13, sign-off |

The plan's 50,000 instances assumed smaller S-boxes. At `SBOX_COLUMNS = 16` the two engines alone synthesize to about 40,000 cells. The accepted minimum of 8 columns would save about 5,000 cells but doubles the unit interval to 8,256 cycles, which misses the 4,200-cycle target, so the setting stays at 16 (runs/run01_first_synthesis.rst).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `rkm_mover` |
| `tb/` | top-level testbench `rkm_mover_tb.sv`, macro model `tb/models/fakeram7_64x256.sv`, unit benches under `tb/unit/` |
| `model/` | Python reference model (AES-256, XTS-AES-256, unit rules, engine schedule) and its tests |
| `tests/cases/` | generated unit vectors and the bad inputs of the project's own checks |
| `flow/` | kit set-up, constraints by mode, ORFS configuration and hooks (floorplan, macros, pins, power grid, scan, clock tree, routing layers, final report), the electrical ECO on the routed design, hand-off views, clock report |
| `formal/` | proof that the surviving response-load mutant matches the design at the AHB outputs, its clock model and the script that makes the mutated copy |
| `scripts/` | floorplan and placement target checks, SLVT check, pin-edge congestion report, scan shift simulation, four-state simulation, content dating of the flow's inputs |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface specification, design review |
| `runs/` | table of runs, records of the runs that decided something, layout pictures |

## Tools

The build needs the chip tools installed on the machine: Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), the ASAP7 kit and platform, Verilator, Icarus Verilog, SymbiYosys with ABC, KLayout, Python 3, Tcl, and the `signoff` command, which is the project's sign-off and is required.

## Building and testing

The landing test is `make ci`, which `.ci/run` calls. It runs `signoff run signoff/rkm_mover.toml --only lock,design,bench,mutants,coverage`, the flow through placement with its placement check (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), `signoff run --early` on the placed database, and the floorplan target check.

`make signoff` rebuilds the design from the checkout to GDS, ECO included, runs the whole `signoff run signoff/rkm_mover.toml` in both modes at both corners, writes the hand-off views and runs the project's own checks. It takes about two and a half hours at `NUM_CORES=12` and runs outside CI. Sign-off runs four checks at once (`SIGNOFF_JOBS`), since the `rtl` check alone needs about 19 GB, and `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv` after a change that moves the main figures.

| Command | Does |
|---|---|
| `make kit` | run-time copy of the ASAP7 platform under `build/kit/` without the withdrawn 256x128 views |
| `make synth`, `make place`, `make cts`, `make route`, `make finish` | the flow stages, databases under `build/flow/` |
| `make eco` | slew and capacitance repair on the routed database, written as the flow's `eco` variant with its own GDS |
| `make handoff` | GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and the resolved SDC of each mode under `build/handoff/` |
| `make handoff-check` | the views read back, the Liberty arcs against the netlist's timing at SS and FF, and the check failing on bad copies of the views |
| `make signoff` | everything above, the full sign-off and the own checks |
| `make place-report`, `make picture` | placed timing report and layout picture |
| `make floorplan-check`, `make final-floorplan-check`, `make place-check`, `make check-faults` | floorplan, layer and placement targets, and each check failing on its bad inputs |
| `make clock-report` | insertion, skew at the port registers, macro clock pins and hold buffers, at SS and at FF |
| `make hold-report` | hold buffers of the final database by the path they fix (ports, macros, scan, functional), with chains, buffers and area |
| `make crossing-count` | flip-flops of the final database whose D input has a path from the other clock, by register and direction |
| `make vt-check` | SLVT share of the final database against 28% |
| `make congestion-report` | global-route demand along every macro pin edge |
| `make prove-response` | proof that the surviving response-load mutant shows at no AHB output, and its failure on a late load and on over-long core accesses |
| `make final-scan-sim`, `make four-state` | shift through every chain of the final netlist (and failing with two links swapped), four-state simulation (and failing with a control register unreset) |
| `python3 -m unittest discover -s model` | reference model tests |

`build/` may be a link to a folder outside the checkout. Every stage is rebuilt from committed files. The flow's inputs are dated by their content before every stage (`scripts/restamp.sh`), so a fresh checkout or an undone edit does not restart the flow from synthesis.
