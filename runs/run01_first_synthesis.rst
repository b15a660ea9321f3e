.. ----------------------------------------------------------------------
.. run01_first_synthesis.rst    First synthesis of the full RTL
.. ----------------------------------------------------------------------

######################################
Run 1: first synthesis of the full RTL
######################################

The whole RTL, all 24 modules at SBOX_COLUMNS = 16, was synthesized by the
flow's synthesis step at the slow corner (CORNER = WC, LVT and SLVT, empty
adder map, ``SYNTH_ARGS = -noabc``, ABC clock 909 ps, DFFHQx4 barred). No
placement was run.

The cell count decided the sizing parameter. The table below gives the
figures of the synthesized netlist.

=========================================  =================
Figure                                     Value
=========================================  =================
Synthesized cells, ABC buffers included    62,171
ABC fanout buffers                         6,694
Flip-flops                                 6,877 plus 4 reset synchronizer stages
Clock gates                                8 ICGx8DC, 2 ICGx4
Standard-cell area                         7,394 um2
Worst setup slack, no wires, ideal clocks  +78.8 ps
=========================================  =================

The plan expected about 40,000 synthesized cells and 50,000 placed
instances. The two engines alone synthesize to about 40,000 cells, most of
it the 44 table S-boxes of about 390 cells each. Engine-level synthesis at
SBOX_COLUMNS = 8 gave 15.2k cells for the inverse engine and 19.9k for the
forward engine, against 18.0k and 22.1k at 16, so the smaller setting saves
about 5,000 cells. It doubles the unit interval to 8,256 cycles, which
misses the 4,200-cycle target. SBOX_COLUMNS therefore stays at 16, and the
block is about 63,000 placed instances (run 5) against the plan's 50,000.
The locked ceiling of 80,000 synthesized cells holds.
