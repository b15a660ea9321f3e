.. ----------------------------------------------------------------------
.. mutants_baseline.rst    Mutant baseline failure on the synthesized view
.. ----------------------------------------------------------------------

#################################################
Mutant baseline: the S-box read by synthesis
#################################################

The first ``signoff run --only mutants`` ran the top-level bench on the RTL
as Yosys reads it, with no mutant on, and every run failed on data alone.
Every output block of every unit was wrong, while timing, counters, drops
and purges matched and the same bench passed all runs on the RTL.

==========================  =================================  =================================
Run and cycle               Expected (record 0, block 0)       Seen
==========================  =================================  =================================
test=workload, cycle 5068   deaf0c779a804dc797e0316945332cd8   e0082a74dbd3c96054f846ba6542c378
==========================  =================================  =================================

The S-boxes were then written as case statements, which the synthesis
front end read differently from the simulator. Written as one flat constant
table indexed by the input byte, they read the same in Verilator, Icarus and
Yosys, and the baseline of all twelve runs passed. The same fault would have
made the synthesized netlist encrypt wrongly, so every netlist before that
change is void.
