.. ----------------------------------------------------------------------
.. runs.rst    Table of flow and sign-off runs
.. ----------------------------------------------------------------------

################
Runs of the flow
################

Every run is at full size, SBOX_COLUMNS = 16, at the slow corner (SS,
0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty on clk_core.
Placement timing uses ideal clocks, so hold is not judged before a clock
tree exists. Area is the standard-cell area with taps at placement, unless
a note says otherwise.

The runs and their figures are listed below.

===  ================================  ===========  =========  =========  ========  ============  =====  ==========
Run  Stage reached                     WNS (ps)     TNS (ps)   Hold       Overflow  DRC markers   Area   Record
===  ================================  ===========  =========  =========  ========  ============  =====  ==========
1    synthesis                         +78.8 (1)    0          not run    not run   not run       7,394  run01_first_synthesis.rst
2    placement, no chains              +19.9        0          not run    not run   not run       7,902  (2)
3    placement, scan chains            -14.6        -155.0     not run    not run   not run       7,902  run03_header_path.rst
4    placement, project flow           -2.3         -32.4      not run    not run   not run       7,784  run04_key_port.rst
5    placement, project flow           +33.2        0          not run    0 (3)     not run       7,784  run05_placement.rst
6    placement, landing test           +50.8        0          not run    not run   not run       7,769  run06_landing_test.rst
7    placement, LVT mapping            +93.0        0          not run    not run   not run       7,776  run07_lvt_mapping.rst
8    placement, core from LVT netlist  +89.7        0          not run    not run   not run       7,779  run07_lvt_mapping.rst
9    global route, clock join trials   +8.6 (4)     0          +14.9 (4)  0         not run       8,416  run09_clock_tree.rst
10   GDS, clean checkout               +2.0 (4)     0          +8.1 (4)   0         0             8,410  run10_clean_rebuild.rst
11   ECO on run 10's routed design     +2.0 (4)     0          +9.3 (4)   not run   0 (5)         8,410  run11_eco.rst
12   GDS, ECO, sign-off                +2.0 (4)     0          +8.1 (4)   0         0             8,410  run12_rebuild_eco.rst
13   GDS, ECO, sign-off, regs kept     +4.3 (4)     0          +2.8 (4)   0         0             8,557  run13_register_keeping.rst
14   make signoff, clean checkout      +4.3 (4)     0          +2.8 (4)   0         0             8,557  run14_clean_signoff.rst
15   release run, --release            +4.3 (4)     0          +2.8 (4)   0         0             8,557  run15_release.rst
16   GDS, scan chains by clock leaf    +1.7 (4)     0          +4.5 (6)   0         0             8,332  run16_scan_order.rst
17   GDS, scan links at 10 ps          +15.3 (4)    0          +3.2 (6)   0         0             8,346  run17_scan_margin.rst
18   make signoff, 1.1 closure         +13.8 (4)    0          +3.0 (6)   0         0             8,350  run18_closure.rst
19   release run of 1.1, --release     +13.8 (4)    0          +3.0 (6)   0         0             8,350  run19_release.rst
20   GDS, spare cells, ECO stopped     +7.2 (4)     0          +9.4 (6)   0         0             8,533  run20_spares.rst
20b  ECO and sign-off on run 20        +9.1 (7)     0          +6.9 (7)   not run   0             8,392  run20_spares.rst
21   make eco, sign-off, mended RTL    +19.9 (4)    0          +6.4 (6)   0         0             8,554  run21_mended_rtl.rst
21b  sign-off of run 21, own checks    +22.5 (7)    0          +6.2 (7)   not run   0             8,414  run21_mended_rtl.rst
22   make eco, purge and CTRL mended   -5.29 (8)    -67.23     +6.0 (8)   0         0             8,481  run22_purge_ctrl.rst
23   make eco, ECO setup round         +6.47 (8)    0          +6.9 (8)   0         0             8,482  run22_purge_ctrl.rst
23b  sign-off of run 23, own checks    +6.5 (7)     0          +6.9 (7)   not run   0             8,342  run22_purge_ctrl.rst
===  ================================  ===========  =========  =========  ========  ============  =====  ==========

(1) Synthesis timing without wires.
(2) Run 2 failed the placement check on open scan inputs, loose supply pins
and rails reaching into the keep-out. The scan stitch, a supply connection
after placement and a cut of the row above the keep-out followed.
(3) Global-route probe on the placed database, outside the flow's stages.
(4) The flow's own figures, with both corners loaded: run 9 after repair at
global route, runs 10 and 12 to 15 from the final report with extracted
parasitics (runs 13 to 15 before their ECO). Area from run 9 on is the
standard-cell area at global route. The DRC column of runs 10 and 12 to 15
is the router's marker count.

(5) Router violations of the changed nets only. Area before the ECO's 16
cells.
(6) Without the scan links, which the flow's SDC keeps out of hold repair
after the tree step from run 16 on, and before the ECO. Runs 16 and 17 were
stopped in the ECO's held-net routing. Run 18's ECO repaired hold to 6 ps
at FF on the extracted design, and sign-off read +6.6 ps. Run 19's
databases equal run 18's byte for byte.

(7) Sign-off's figures at SS and FF on the final database. Area from sign-off,
the 178 um2 of spare cells included. Run 20's area at global route includes
them too. Run 21's area at global route includes its 172 um2 of spare
cells, and its figures come from the final report before the ECO. Run
21b is run 21's layout signed off again after the own checks were mended,
with sign-off's figures and its area, the 172 um2 of spare cells included.
Run 23b is run 23's layout signed off, with its 174 um2 of spare cells.

(8) The final report after the ECO, both corners loaded, and the ECO's hold
at FF on the extracted design (run 22: no endpoint below 6 ps). Area is
the standard-cell area at global route for run 22 and after the ECO for
run 23, the spare cells included. Run 22's build was lost before its
sign-off ended.

The sign-off run that decided something is recorded in mutants_baseline.rst.
