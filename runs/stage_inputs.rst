.. ----------------------------------------------------------------------
.. stage_inputs.rst    Flow settings and hooks as inputs of each step
.. ----------------------------------------------------------------------

##################################################
Stage inputs: the settings and hooks of each step
##################################################

ORFS's stage rules and the extra lines at the end of ``flow/config.mk``
did not list the configuration as an input of the clock tree or any later
step. An edit of ``HOLD_SLACK_MARGIN`` therefore left ``4_1_cts.odb`` and
everything after it as they were. Making every step depend on the whole of
``config.mk`` would start the flow again from synthesis on any edit, so each
step now depends on a record of the values of exactly the variables that
its ORFS script and the project's hooks read.

No flow step was run for this record. Every result below comes from dry
runs (``make -n`` and ``make -q``) on a copy of a complete build of the
released design, with ``NUM_CORES=4``.

1 Records of the settings
=========================

``flow/stage_settings.mk``, included at the end of ``config.mk``, lists the
variables that each step reads and keeps one record of their values per
step in ``build/flow/settings/``. Make compares the values with the record
when it first looks at the record, after the platform and the ORFS defaults
have been read. A record whose values differ is written again and so
becomes newer than its step's result, while a record that matches is left
alone. A dry run compares and writes nothing, so an edit undone after
``make -n`` starts nothing, and neither does a checkout, since the records
hold values and not dates.

Each step also depends on the hook scripts that its settings name (every
``*_TCL`` variable in its list), and the final report now depends on
``flow/final_rc.tcl`` that way. Files that a hook sources are listed by hand
on the step's line at the end of ``config.mk``, one line per file if need
be. The ECO's rule in the Makefile depends on its scripts (``ECO_SCRIPTS``,
now with ``final_rc.tcl`` and ``route_layers.tcl``, which they source) and
on the records of the ECO, the final report and the GDS merge, which
``make eco`` brings up to date through ORFS before it checks the ECO.

A missing record is written dated 1970, so that results made before the
records existed count as made with the present values.
``make orfs-stage-settings`` writes the missing records without running a
step.

2 Settings by step
==================

The lists were taken from the ORFS scripts of the installed flow, the
scripts they source and the helpers they call, and from the project's
hooks. Variables that ORFS unsets at the start of a stage, because its
``variables.yaml`` gives them to other stages only, are left out, as are
the work folders, the tools and the thread count. The settings of
``config.mk`` and the steps that read them are listed below.

=======================================================  ========================  =========================================================
Setting                                                  Steps                     Read in
=======================================================  ========================  =========================================================
``HOLD_SLACK_MARGIN``                                    4_1_cts, 5_1_grt          ``repair_timing_helper`` (util.tcl:24), called by
                                                                                   flow/cts_repair.tcl:22 and global_route.tcl:74
``SETUP_SLACK_MARGIN``, ``TNS_END_PERCENT``              2_1_floorplan, 4_1_cts,   util.tcl:23 and 26, also called by floorplan.tcl:148
                                                         5_1_grt
``CTS_ARGS``, ``SKIP_CTS_REPAIR_TIMING``                 4_1_cts                   cts.tcl:30 and 61
``PRE_CTS_TCL``, ``POST_CTS_TCL``, ``FLOW_SDC``          4_1_cts                   cts.tcl:6 and 90, flow/clock_join.tcl:23
``PRE_GLOBAL_ROUTE_TCL``                                 5_1_grt                   global_route.tcl:9
``PRE_FINAL_REPORT_TCL``                                 6_report                  final_report.tcl:5
``PLACE_DENSITY``                                        2_2, 3_1, 3_3             util.tcl:189, through macro_place_util.tcl:61,
                                                                                   global_place_skip_io.tcl:11 and global_place.tcl:53
``GPL_TIMING_DRIVEN``, ``GPL_ROUTABILITY_DRIVEN``        3_3_place_gp              global_place.tcl:9 and 27
``POST_GLOBAL_PLACE_SKIP_IO_TCL``                        3_1_place_gp_skip_io      global_place_skip_io.tcl:17
``POST_DETAIL_PLACE_TCL``                                3_5_place_dp              detail_place.tcl:42
``PRE_FLOORPLAN_TCL``, ``POST_FLOORPLAN_TCL``            2_1_floorplan             floorplan.tcl:5 and 157
``FOOTPRINT_TCL``                                        2_1_floorplan             floorplan.tcl:117
``TARGET_UTILIZATION``                                   2_1_floorplan             flow/core_size.tcl:47
``MACRO_PLACEMENT_TCL``                                  2_2_floorplan_macro       macro_place_util.tcl:37
``TAPCELL_TCL``                                          2_3_floorplan_tapcell     tapcell.tcl:7
``MACRO_ROWS_HALO_X``, ``MACRO_ROWS_HALO_Y``             2_3_floorplan_tapcell     flow/tapcell.tcl:12 and 13
``PDN_TCL``                                              2_4_floorplan_pdn         pdn.tcl:6
``MIN_ROUTING_LAYER``, ``MAX_ROUTING_LAYER``             2_1_floorplan, ECO        the kit's fastroute.tcl, sourced by floorplan.tcl:109 and
                                                                                   flow/eco_route.tcl:76
``CORNERS``, ``SLOW_LIB_FILES``, ``FAST_LIB_FILES``      1_synth to 6_report, ECO  read_liberty.tcl:2 to 7
``ADDITIONAL_LEFS``, ``PLATFORM_DIR``                    1_synth to 6_report, ECO  load.tcl:21 and 44
``VERILOG_FILES``, ``SYNTH_HDL_FRONTEND``                1_1 and 1_2 (synthesis)   synth_preamble.tcl:46 to 115
``SDC_FILE``, ``SYNTH_BLACKBOXES``, ``ADDITIONAL_LIBS``  1_1 and 1_2 (synthesis)   synth_preamble.tcl
``SYNTH_ARGS``, ``ADDER_MAP_FILE``                       1_2_yosys                 synth.tcl:57 and 157
``SYNTH_CANONICALIZE_TCL``                               1_1_yosys_canonicalize    synth_canonicalize.tcl:6
``ABC_CLOCK_PERIOD_IN_PS``                               clock_period.txt          the ORFS Makefile's rule for clock_period.txt
=======================================================  ========================  =========================================================

``ASAP7_USE_VT``, ``CORNER`` and ``MACROS`` are read by the kit's
``config.mk`` only, and reach the records through the library and LEF lists
that they build. ``DONT_USE_CELLS``, which the Makefile passes on the
command line, is recorded for the steps that read it (3_3, 3_4, 4_1, 5_1
and the ECO) but not for synthesis, which the Makefile calls with a list of
its own while later calls check the synthesis steps with the other list.

Two exceptions to the scripts' text were made. The floorplan's
``repair_timing`` runs with ``-setup`` only, and OpenROAD's ``repair_timing``
parses ``-hold_margin`` but passes it to the hold repair alone, so
``HOLD_SLACK_MARGIN`` is not in the floorplan's record. ``SIGNOFF_MODE`` is
in the records of 1_synth and 4_1_cts, since ``func.sdc`` reads it when those
steps read the constraints.

3 Dry runs on the released build
================================

The commands below were run in order in this worktree with bash. ``orfs``
calls ORFS as the Makefile does, ``restamp`` dates the flow's inputs by
content as the Makefile does before each call, and the ``sed`` keeps the
names of the steps and records from ORFS's long command lines.

::

   orfs() { make --no-print-directory -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow \
                 NUM_CORES=4 DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*' "$@"; }
   restamp() { scripts/restamp.sh build/stamps/flow_inputs.txt rtl/*.sv flow/*.tcl flow/*.mk flow/constraints/*.sdc; }
   names='s/^bash -c .* -- (.*)/\1/p; s/^printf .* > (\S+)\.new$/write \1/p'

The records were first written by ``make orfs-stage-settings``, 21 of them,
each dated 1970. With the inputs dated by content, nothing is due. ORFS
always runs its GDS merge and its elapsed-time summary in ``finish``,
because the merge depends on the phony ``check-klayout``, so those two lines
are all that ``-n finish`` prints when everything is up to date.

::

   $ make orfs-stage-settings NUM_CORES=4 | grep -c recorded
   21
   $ restamp; orfs -n finish | sed -nE "$names"
   do-gds-merged
   elapsed
   $ orfs -q build/flow/logs/asap7/rkm_mover/base/6_report.log; echo $?
   0
   $ make -q build/flow/results/asap7/rkm_mover/eco/6_final.gds; echo $?
   0

``HOLD_SLACK_MARGIN`` was then changed from 15 to 20 ps in ``config.mk``.
Only the records of the clock tree and the global route hold it, and the
dry run starts at the clock tree. Placement stays up to date.

::

   $ sed -i 's/^export HOLD_SLACK_MARGIN  = 15/export HOLD_SLACK_MARGIN  = 20/' flow/config.mk
   $ grep -l HOLD_SLACK_MARGIN build/flow/settings/*.txt
   build/flow/settings/4_1_cts.txt
   build/flow/settings/5_1_grt.txt
   $ orfs -n finish | sed -nE "$names"
   write build/flow/settings/4_1_cts.txt
   do-4_1_cts
   do-4_cts
   write build/flow/settings/5_1_grt.txt
   do-5_1_grt
   do-5_2_route
   do-5_3_fillcell
   do-5_route
   do-6_1_fill
   do-6_report
   do-gds-merged
   elapsed
   $ orfs -q build/flow/results/asap7/rkm_mover/base/3_place.odb; echo $?
   0
   $ orfs -q build/flow/results/asap7/rkm_mover/base/4_1_cts.odb; echo $?
   1

After ``git checkout flow/config.mk`` the dry run shows nothing due again,
and the clock tree's record still carries its 1970 date, since no dry run
wrote it.

::

   $ git checkout flow/config.mk
   $ orfs -n finish | sed -nE "$names"
   do-gds-merged
   elapsed

A comment line added to ``flow/cts_repair.tcl``, the tree step's hook,
starts the tree step and everything after it. Undone and dated again by
content, it starts nothing.

::

   $ echo '# trial' >> flow/cts_repair.tcl
   $ orfs -n finish | sed -nE "$names"
   do-4_1_cts
   do-4_cts
   do-5_1_grt
   ...
   do-6_report
   do-gds-merged
   elapsed
   $ git checkout flow/cts_repair.tcl; restamp; orfs -n finish | sed -nE "$names"
   do-gds-merged
   elapsed

The same edit of ``flow/route_layers.tcl`` starts the global route and the
steps after it, and on its own also makes the ECO due, since the ECO's
routing session sources it. Undone, the ECO is up to date again.

::

   $ echo '# trial' >> flow/route_layers.tcl
   $ orfs -n finish | sed -nE "$names" | head -1
   do-5_1_grt
   $ make -n build/flow/results/asap7/rkm_mover/eco/6_final.gds | grep -o 'FLOW_VARIANT=eco .*'
   FLOW_VARIANT=eco ECO_BASE=build/flow/results/asap7/rkm_mover/base run RUN_SCRIPT=flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco
   FLOW_VARIANT=eco do-6_report do-gds
   $ git checkout flow/route_layers.tcl; restamp
   $ make -q build/flow/results/asap7/rkm_mover/eco/6_final.gds; echo $?
   0

4 Clean checkout
================

``make -n ci`` on a clone of this branch with ``build`` linked to an empty
folder returned 0 and wrote nothing. It printed the same commands as on the
commit before this change, but for ``flow/stage_settings.mk`` among the
inputs that the restamp dates. With the kit set up in that folder
(``make kit``), ORFS's own ``-n synth`` listed the four synthesis records
and their steps. ORFS's ``-n place`` on a clean build stops at
``2_1_floorplan.sdc``, which no rule makes, and it does the same with the
``config.mk`` of before this change. The landing test itself (``make ci``)
and sign-off were not run.

5 Open
======

The lists follow the scripts of the installed ORFS and need checking again
when ORFS changes. Reads inside branches that the present settings skip are
kept, so that a later change of those settings is still seen. An edit of
``PLACE_DENSITY`` therefore starts again at macro placement, whose RTL macro
placer would read it, although ``MACRO_PLACEMENT_TCL`` places the macros.

The Makefile's ``SYNTH_DONT_USE`` is no input of synthesis, as before. A
build whose settings were edited before its first run with records is taken
as made with the edited values. Files
that a hook sources are listed by hand, so a new one needs its line, for
example ``flow/scan_order.tcl`` on the ``4_1_cts.odb`` line of ``config.mk``
or ``flow/eco_hold.tcl`` in the Makefile's ``ECO_SCRIPTS``.

``make -n`` of the Makefile's flow targets prints ORFS's command lines
without looking inside ORFS, so dry runs of the flow are made with ORFS
directly, as above. ``make -n eco`` does look inside for the ECO, since its
recipe calls make itself.
