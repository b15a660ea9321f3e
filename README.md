# Arrowwood-RKM rekey mover

Arrowwood-RKM (`rkm_mover`) is the garbage-collection rekey mover of a Key Per I/O SSD controller. It takes XTS-AES-256 ciphertext in 4 KiB data units from the channel read path on a 128-bit AXI4-Stream, decrypts each unit with the keys of its source slot, encrypts it again with the keys of its destination slot, and passes it to the program path on a second AXI4-Stream. A 256-entry tag table maps each key tag to its slots and generation and counts the erase blocks in flight, two 64x256 macros hold the data and tweak keys of 64 slots, and ping-pong buffers of 256x64 macro pairs hold two units on each side. The block runs at 1.1 GHz on ASAP7 with eleven SRAM macros, and AHB-Lite on a 400 MHz fabric clock reaches its configuration and counters.

![Routed rkm_mover, clock nets](runs/routed_clocks.png)

The picture shows the macros and the routed clock nets of flow run 23, the layout of the RTL of commit `2d82f0b`, with signal and supply nets hidden: input slots in the south-west, the tag table and both key macros on the north edge, the output slots on the east edge above the south-east keep-out (dark). The placed design of run 8 is in runs/placed.png.

## Releases

Each release is built by a clean checkout of its commit, with `build/` empty or a link to an empty folder, and one `make signoff NUM_CORES=12 SIGNOFF_ARGS=--release`.

| Release | Commit | Run | Status |
|---|---|---|---|
| 1.0 | `cae234b` | flow run 15, release run, 3 h 2 min (runs/run15_release.rst) | signed off, SIGNOFF PASS with the release bars |
| 1.1 | `d705772` | flow run 19, release run, 3 h 36 min (runs/run19_release.rst), after the closure run 18 at `590adfe` (runs/run18_closure.rst) | signed off, SIGNOFF PASS with the release bars |

Release 1.0's commit holds the design, its flow and its sign-off, but not the integration notes (doc/integration.rst), the proof of the surviving response-load mutant (`formal/`, `make prove-response`) with its argument in the specification, or the records of runs 14 and 15. Those came in later commits and were run on their own. Release 1.0 still builds from `cae234b`, and nothing since has removed or rewritten it. Release 1.0's release run took 3 h 2 min, of which 15.7 minutes were a detailed route held while another run's sign-off finished. A later `make signoff SIGNOFF_ARGS=--release` of commit `e78af04` from a clean checkout, which also runs the response proof, its bad inputs and the hand-off read-back, took 3 h 30 min.

## Targets and results

The targets of the specification are listed below against release 1.0 (run 15), release 1.1 (closure run 18, whose databases and figures the release run 19 repeated byte for byte) and main at the mended RTL of commit `2d82f0b` (flow run 23 and its sign-off).

| Target | Limit | 1.0, run 15 | 1.1, runs 18 and 19 | Main, run 23 |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 909 ps | met, worst setup slack +2.8 ps | met, worst setup slack +13.4 ps (`key_valid` to `u_keys.staging`), also at TT and FF | met, worst setup slack +6.5 ps (`u_forward.slot_cycle` to `u_forward.next_key`), also at TT and FF |
| Fabric clock | 2.5 ns | met at every corner | met at every corner | met at every corner |
| Scan shift clock | 10 ns | setup +4.65 ns at SS, hold met at FF | setup +4.66 ns at SS, hold +6.6 ps at FF | setup +4.64 ns at SS, hold +6.9 ps at FF |
| Hold at FF | 0 | +5.4 ps | +6.6 ps in both modes (`u_keys` to `u_forward`) | +6.9 ps in both modes |
| Slew, capacitance, fanout | Liberty's | met after the ECO (4 cells, 12 nets routed again) | met; the ECO had no slew or load to repair and buffered 2 hold endpoints (4 nets routed again) | met; the ECO added 4 buffers for slew and load and swapped one cell to SLVT for setup |
| Port budgets, drivers, loads, derates | specification's | met in both modes | met in both modes | met in both modes |
| Cycles per data unit, steady state | at most 4,200 | 4,128 (`FIGURE unit_cycles`) | 4,128 | 4,128 |
| Header to both slots' keys registered | at most 6 cycles | 5 cycles (RTL assertion, model) | 5 cycles | 5 cycles |
| Scan chains | 8, within 5% | 8 chains of 894 flip-flops, shifted in simulation of the final netlist | 8 chains of 894 flip-flops, ordered by clock leaf, shifted in simulation of the final netlist | 8 chains of 894 or 895 flip-flops, ordered by clock leaf, shifted in simulation of the final netlist |
| Outline | 1.25:1, 53% of the core less the keep-out, die at most 35,030 um2 | die 209.25 x 167.40 um (35,028 um2), 52.5% at placement | same outline and placement | same outline and floorplan, 84 spare groups added after global placement |
| South-east keep-out | no cells, macros or M1 to M3 | clean on the placed and routed design | clean on the placed and routed design | clean on the placed and routed design |
| Pin edges, macro orientation, signal layers | specification's | clean, signals on M2 to M7 | clean, signals on M2 to M7 | clean, signals on M2 to M7 |
| SLVT share | at most 28% of instances | 0.16% | 0.17% | 0.15% |
| Static IR drop | at most 3% per rail | VDD 1.58%, VSS 1.77% of 0.70 V | VDD 1.57%, VSS 1.77% of 0.70 V | VDD 1.58%, VSS 1.27% of 0.70 V |
| DRC and LVS | no class of error beyond a stock block's | both pass | both pass | both pass |
| 256x128 instances | none | none in any netlist or database | none in any netlist or database | none in any netlist or database |
| Synthesized cells | at most 80,000 | 65,853 | 65,853 | 64,901 |
| Coverage | 90% of lines and branches | lines 100%, branches 99.81% | lines 100%, branches 99.81% | lines 100%, branches 99.81% |
| Mutants caught | 85% of 30, 70% of 20 in control | 100% of 30, 95% of 20 in control | 100% of 30, 95% of 20 in control | 100% of 30, 95% of 20 in control |

Release 1.1 set its own goals against release 1.0. They are listed below with the figures of the closure run and the release run, which are equal.

| Goal | Target | 1.0, run 15 | 1.1, runs 18 and 19 | |
|---|---|---|---|---|
| Hold buffers (`make hold-report`) | at most 2,209 | 4,418 (322 um2) | 1,525 (111 um2) | met |
| Worst hold at FF, both modes | at least +5 ps and at most 1 ps below M = 6 ps | +5.4 ps func | +6.6 ps func and shift | met |
| Worst setup at SS, both modes | at least 0 | +2.8 ps func | +13.4 ps func, +4.66 ns shift | met |
| Cell area | below 8,416.5 um2 | 8,416.5 um2 | 8,209.0 um2 | met |
| Workload power at TT | at most 75.84 mW | 75.84 mW | 75.74 mW | met |

The hold buffers fell by two thirds because the scan chains are now ordered by clock leaf once the tree is built, so that a scan link's own clock-to-output covers its hold check, and because scan links are repaired to 10 ps on the estimate while every other endpoint keeps 15 ps. The last hold repair runs after routing on the extracted design at FF, with the port budgets resolved as sign-off resolves them. The specification derives the margins from the measured error of the estimate by class (section 11.10), and the records of runs 16 to 18 show the steps.

## Since release 1.1

Release 1.1's RTL has five defects at the ports. Commit `c372e5c` mends the first three (runs/run21_mended_rtl.rst) and commit `2d82f0b` the last two (runs/run22_purge_ctrl.rst).

- A purge check that was granted or armed while its purge ended, by a cancel or by a taken acknowledgement, raised `purge_done_valid` after the end. A requester could take it as the completion of the next purge, whose tag's count was never checked. A check now completes only the purge outstanding at its grant (specification, section 6).
- A fabric reset that fell after a core write's address phase landed the write with data that the reset AHB master no longer drove, because the write data was loaded at every edge of the first data-phase state. It is now taken once, at the first data-phase edge.
- A fabric reset that fell in the cycle before the address phase let the request to the core rise at the two edges before the internal reset. The request now stays low once `rst_fabric_n` has fallen (specification, sections 8.1 and 8.2).
- A check granted in the cycle in which its purge ended, and held off by a lookup until the next purge was accepted, disarmed the next purge's check at its read, so that purge was never acknowledged. Such a check now disarms nothing (specification, section 6).
- A `CTRL` write whose data phase came after the fall of `rst_fabric_n` loaded `CTRL.enable` from data that the reset master no longer drove, one edge before the internal reset cleared it, and the core could take a waiting header. `CTRL` and `STATUS` now take no write data once `rst_fabric_n` has fallen (specification, section 8.1).

Main also holds what was built towards release 1.2. None of it has been released.

- Spare cells: groups of 16 cells (84 groups and 173.9 um2 in run 23), placed after global placement where the logic lies and outside the keep-out, the macro halos and the pin-edge channels, with every input tied low and every output open (specification, section 11.11). `make spare-check` measures them on the final database, and `make handoff` lists them.
- Early Liberty models: `rkm_mover_ss_early.lib` and `rkm_mover_ff_early.lib` beside the late ones, read with `read_liberty -min` for hold, and the chip's hold margin at each input derived from the block's own timing (integration notes, section 2).
- The inputs' hold margins for timing with the Liberty views include the extra delay that the views give a chip driver by lumping the pin's capacitance on it, each output has a hold margin of its launch clock for the same delay on the clock pin (integration notes, section 2), and each output's model tables are timed at their own points.
- The hold stage after routing times setup at SS on what it buffers and stops the build where a buffered path would fall below 5 ps of setup (specification, section 11.8).
- The ECO repairs setup at both corners on the extracted wires after its slew rounds, while the worst slack is below 5 ps, by resizing and buffering only, and routes the changed nets again as the other rounds do (specification, section 11.8).
- The ECO's held-net routing blocks the corner that a routed net broke against a held one instead of taking the held net up, unless the corner lies at the held net's pin access, and a pass that leaves a violation with no net to take up is followed by one whose router runs into its stubborn tiles (specification, section 11.8).

Not built are the metal-only ECO stage with its trial of at least 40 spares and 40 nets and its sign-off configuration, and the closure and release runs of release 1.2.

## Status

Main at the RTL of commit `2d82f0b` is **signed off** and not released. Flow run 22 laid it out and missed setup at SS by 5.3 ps after routing, and flow run 23 laid it out again with a setup round in the ECO (runs/run22_purge_ctrl.rst). `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record` on run 23's build at commit `e10a2aa` gave SIGNOFF PASS with 28 checks passed (antenna, rebuilt, levels, faults, record and lock not applicable) and renewed runs/signoff.csv, but two own checks failed on scripts that had not followed the layout: the hold stage's refusal case found nothing to buffer, and the hand-off check had no hold margin for the outputs. Both were mended at commit `671f811`, without a change to the design or the flow. At that commit `signoff run signoff/rkm_mover.toml -j 3 --record` on the same build gave SIGNOFF PASS again with the same 28 checks and the same runs/signoff.csv, in 159 minutes, and the own checks of `make signoff`, run one by one on the same build, all passed but one damaged copy of the hand-off views, whose edit a second hold edge hid. That case was mended at commit `d3f75e0` and passed when run again alone. The design is therefore signed off on run 23, with every own check passed at `671f811` or, for that case, at `d3f75e0`. No ECO script or metal change of an earlier layout exists outside the flow's own ECO stage, which runs in every layout.

Release 1.1 (`d705772`, release run 19, runs/run19_release.rst) stays the latest release, and it and release 1.0 (`cae234b`) stay buildable from their commits. Both hold the RTL defects above. No release run has been made of main.

The items below are known and open.

- The SRAM timing and power views are the kit's typical-only fakeram models, so every figure that involves a macro is an estimate.
- The port paths keep 866 hold buffers in release 1.1, 625 of them on the 130 read-stream inputs. Their capture registers have at least 266 ps of setup slack, so a tree that clocks them ahead of the registers' mean, as it already does for the macros, could recover most of them (run 18 record, section 2). It has not been built.
- The hold stage after routing times hold at FF and setup at SS in the functional mode. Setup in shift mode and the TT corner are left to sign-off.
- The ECO's held-net routing converged in the slew stage of runs 21, 22 and 23 only at its sixth and last pass, after the pass with the router's stubborn-tile iterations moved the wires of 11 nets in run 21. A larger change can run out of passes.
- The detailed route took 75 minutes in run 21, 87 in run 22 and 76 in run 23, all at 13 or 14 threads, against 43 in run 18. The cause was not looked into.
- The global route estimated run 22's worst setup path, from `key_valid` through a buffer with 102 loads to `u_keys.staging`, at +5.2 ps, and after detailed routing it read -5.3 ps. The flow repairs setup at global route to a 5 ps margin, which that error exceeds, and the ECO's setup round now repairs such misses on the extracted wires (specification, section 11.8).
- A timing session in shift mode with `scan_en` held at 1 disables one arc of each engine's clock gate, so 2,861 scan inputs have no hold check in the project's own shift sessions (`make hold-estimate`). Sign-off times them, and the hold stage times every scan input in the functional view with `scan_en` free.
- One control mutant survives the mutants check of run 23's sign-off, and the reset value of `framing_error_before` stuck at 1, which survived earlier sign-offs, was caught there by `test=ahb`. The response load condition in `rkm_ahb_regs` cannot be shown by the testbench, and `make prove-response` proves it equal to the design at the AHB outputs for every master, under the clock ratio, the reset minimum lengths and a core answer within 13 clk_fabric edges, a bound that comes from the specification's analysis (section 8.3) and is not itself proved. The argument of earlier releases that the `framing_error_before` mutant changes nothing at the ports was never proved by a tool, and the catch shows that it does not hold for the mended RTL.
- The Liberty views come in late and early pairs for setup and hold. Their arcs carry no derate and no clock-port driver, and they lump each pin's capacitance on the chip's driver, the clock pins' included, so hold from the views needs a margin at the chip at the inputs and at the outputs. `make handoff-check` derives both from the block's own timing and the drivers' delay into the lumped loads, and writes them beside the views. On run 23 the largest input margin at FF without derates is 4.06 ps on `clk_core`, 2.57 ps of it from the lumped load of `key_data[35]`, and `clk_core`'s output margin is 2.69 ps at FF, because its root buffers are placed 8.23 ps of wire from the clock pin (integration notes, section 2). The rule holds only for the specification's `BUFx4_ASAP7_75t_L` clock drivers.
- The landing test takes 26 to 69 minutes, over the 20-minute aim (see below). `.ci/run` with an empty home folder passed on commit `6642404` in 67 minutes, beside the own checks of run 21's second sign-off, and the landing before this change passed its CI in 68 minutes. It was not run on the final commit before it landed.

RTL freeze is declared at commit `2d82f0b`, the last commit that changed `rtl/`.

## Hand-off

`make handoff` writes the views of the finished block to `build/handoff/`: the GDS, the abstract LEF, a late and an early Liberty model at SS and at FF (`rkm_mover_ss.lib` for setup with `rkm_mover_ss_early.lib` for hold, and the same at FF), the final netlist, the SPEF, a resolved SDC of each mode and the list of spare cells (`rkm_mover_spares.txt`). `make handoff-check` reads them back, compares both Liberty models of each corner with the netlist's own timing, and times the block's ports in a chip context from the models and flat. The integration notes (doc/integration.rst) give the chip team the views, the kit set-up and the hooks, the outline, pins and supply pins, the keep-out, the clocks and resets at the boundary, the port budgets, the scan chains and the power and IR drop.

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
| `doc/` | specification, interface specification, integration notes, design review |
| `runs/` | table of runs, records of the runs that decided something, layout pictures |

## Tools

The build needs the chip tools installed on the machine: Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), the ASAP7 kit and platform, Verilator, Icarus Verilog, SymbiYosys with ABC, KLayout, Python 3, Tcl, and the `signoff` command, which is the project's sign-off and is required.

## Building and testing

The landing test is `make ci`, which `.ci/run` calls. It runs `signoff run signoff/rkm_mover.toml --only lock,design,bench,mutants,coverage`, the flow through placement with its placement check (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), `signoff run --early` on the placed database, and the floorplan target check.

The steps of the landing test were timed one by one on a clean checkout of commit `d2d7de5` at `NUM_CORES=8`, while flow run 14 ran beside them at 12 threads, so each time is longer than on an idle machine. The whole test took 1,790 s alone on the same machine when commit `c7b1f53` landed, and `.ci/run` with an empty home folder passed on commit `99fd55a` in 2,072 s beside the release run's own checks. All of these are over the specification's aim of 20 minutes.

| Step | Time (s) | Cause of the time |
|---|---|---|
| sign-off groups (`make signoff-ci`) | 859 | coverage (857 s) and mutants (780 s) run beside the bench (430 s). Coverage builds an instrumented simulator and runs the whole testbench, and the mutants check runs the testbench on each of 50 mutants and tries the survivors for equivalence |
| kit set-up | 9 | |
| synthesis | 336 | about 66,000 cells of the two AES engines at `SBOX_COLUMNS = 16`, in one Yosys thread |
| floorplan and placement | 722 | timing- and routability-driven global placement of 64,000 instances with repair, scan stitching and detailed placement |
| placement check | 63 | |
| early sign-off | 54 | |
| floorplan check | 12 | |
| total | 2,055 | |

`make signoff` rebuilds the design from the checkout to GDS, ECO included, runs the whole `signoff run signoff/rkm_mover.toml` in both modes at both corners, writes the hand-off views and runs the project's own checks. It takes about three and a half hours at `NUM_CORES=12` (3 h 36 min in release 1.1's release run 19, 3 h 25 min in the closure run 18, 3 h 2 min in release 1.0's release run) and runs outside CI. Sign-off runs four checks at once (`SIGNOFF_JOBS`), since the `rtl` check alone needs about 19 GB and the whole sign-off reached about 44 GB in run 14, so nothing heavy may run beside it, and `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv` after a change that moves the main figures.

| Command | Does |
|---|---|
| `make kit` | run-time copy of the ASAP7 platform under `build/kit/` without the withdrawn 256x128 views |
| `make synth`, `make place`, `make cts`, `make route`, `make finish` | the flow stages, databases under `build/flow/` |
| `make eco` | slew and capacitance repair at both corners, then hold repair at FF, refused where it leaves a buffered path below 5 ps of setup at SS, on the extracted routed database, written as the flow's `eco` variant with its own GDS |
| `make eco-hold-refusal` | the hold stage run again with a 10 ps hold margin and a 500 ps setup margin, whose repair it must refuse |
| `make handoff` | GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and the resolved SDC of each mode under `build/handoff/` |
| `make handoff-check` | the views read back, the Liberty arcs against the netlist's timing at SS and FF, the hold margins of the inputs and outputs written beside the views, and the check failing on bad copies of the views |
| `make signoff` | everything above, the full sign-off and the own checks |
| `make place-report`, `make picture` | placed timing report and layout picture |
| `make floorplan-check`, `make final-floorplan-check`, `make place-check`, `make check-faults` | floorplan, layer and placement targets, and each check failing on its bad inputs |
| `make clock-report` | insertion, skew at the port registers, macro clock pins and hold buffers, at SS and at FF |
| `make hold-report` | hold buffers of the final database by the path they fix (ports, macros, scan, functional), with chains, buffers and area |
| `make hold-estimate` | hold slack of the tree step's placement estimate against the extracted design at FF, for every endpoint behind the hold buffers and by class, with a forecast for other estimate margins (`runs/hold_estimate_run15.rst` on release 1.0, `runs/hold_estimate_run18.rst` on release 1.1) |
| `make crossing-count` | flip-flops of the final database whose D input has a path from the other clock, by register and direction |
| `make vt-check` | SLVT share of the final database against 28% |
| `make spare-check` | spare cells of the final database against the plan (count, area, share, distance by function, place, ties, open outputs, scan), and the check failing on 16 bad copies and 3 bad inputs |
| `make congestion-report` | global-route demand along every macro pin edge |
| `make prove-response` | proof that the surviving response-load mutant shows at no AHB output, and its failure on a late load and on over-long core accesses |
| `make final-scan-sim`, `make four-state` | shift through every chain of the final netlist (and failing with two links swapped), four-state simulation (and failing with a control register unreset) |
| `python3 -m unittest discover -s model` | reference model tests |

`build/` may be a link to a folder outside the checkout. Every stage is rebuilt from committed files. The flow's inputs are dated by their content before every stage (`scripts/restamp.sh`), so a fresh checkout or an undone edit does not restart the flow from synthesis. Each stage also depends on a record of the settings of `flow/config.mk` that it reads (`flow/stage_settings.mk`), so an edited margin restarts the flow at the first stage that reads it (runs/stage_inputs.rst).
