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

The fault was one line of the key store, which wrote each key beat into the
staging register with a computed base (``staging[beat_index*64 +: 64]``).
Yosys turns such a write into a shift whose offset is the negated base and
writes it as a part-select with a negative base, which is legal Verilog, but
the simulator reads the whole select as zero when the base is negative. Key
beats 1 to 3 were therefore stored as zeros in that view, and the top 192
bits of every key were zero. The RTL itself was correct, and the same
netlist under Icarus gave the RTL's result.

The key store now shifts each beat into the staging register (a change made
for the key port's timing, run 4), and the baseline of all twelve runs
passes. The isolation is summarized below.

=====================================  ==========================
RTL                                    Bench run test=workload
=====================================  ==========================
Before the key store change            fail, same wrong block
After the key store change             pass
Before, with only that line a shift    pass
=====================================  ==========================

The unit smoke bench of the top gained a netlist mode that builds the same
flattened view and runs every test on it (``NETLIST=1 tb/unit/top/run.sh``).
The S-box tables are read in the same part-select form, but their base never
goes below zero. Any new write with a computed base can bring the fault back
in the mutant and gate-level views.
