.. ----------------------------------------------------------------------
.. run13_register_keeping.rst    Run 13, synthesis that keeps RTL registers
.. ----------------------------------------------------------------------

##################################################
Run 13: synthesis that keeps the RTL's registers
##################################################

Sign-off's ``rtl`` check pairs each register of the final netlist with one
of the RTL and proves their next states equal. On run 10 it passed 3 of 6
items, because synthesis had changed which registers exist. It widened the
block FIFO from 4 x 128 to 2 x 256 bits and the output tickets likewise, so
their words paired with the wrong RTL names. It recoded the close state
machine, and it merged equal flip-flops (``tweak_a`` with ``tweak_b`` and
the lookup stage flags), whose fan-out then had no partner.

::

   OPEN  rtl          3 of 6 items passed
           1,406 of 6,761 registers, 2 outputs (key_ready, rd_axis_tready)
           and 54 macro inputs differ, 412 RTL and 164 netlist registers
           without a partner

Run 13 synthesized the same RTL with three changes, all in synthesis.

#. ``-nofsm`` in ``SYNTH_ARGS``, so that no state machine is recoded.
#. A ``SYNTH_CANONICALIZE_TCL`` hook that maps the register arrays to
   flip-flops (``memory_collect``, ``memory_map``) before the generic pass,
   which would otherwise widen them.
#. The same hook sets ``keep`` on every flip-flop, so that equal ones are
   not merged.

The run went through the project's floorplan and placement on three
threads beside run 12, and ``signoff run --only rtl`` read its placed
database as the final netlist, with scan held off.

::

   PASS  rtl          6 of 6 items passed, 624 s
           7168 of 7168 registers' next states proved equal to the RTL
           176 of 176 outputs proved equal to the RTL
           1173 of 1173 macro inputs proved equal to the RTL
           note: compared only with scan_en = 0

The figures of both netlists are listed below. Run 12 is the clean rebuild
of this session, whose synthesis and placement equal run 8's.

========================================  ===================  ===================
Figure                                    Run 12               Run 13
========================================  ===================  ===================
Synthesized cells                         64,727               65,864
Scan flip-flops                           6,913                7,156
Cell area, scan netlist                   8,049.3 um2          8,229.8 um2
Die from the sizing script                207.90 x 166.32 um   209.25 x 167.40 um
Standard-cell area at placement           7,778.9 um2          7,945.0 um2
WNS clk_core at placement                 +89.75 ps            +82.41 ps
``rtl`` check                             3 of 6 (run 10)      6 of 6
========================================  ===================  ===================

The kept registers cost 243 flip-flops and 2% of the cell area, and the
sizing script grew the die by 1.35 um in x and 1.08 um in y to hold the
53% utilization. That die differs from the one declared at RTL freeze, so
adopting these settings also means either a new outline or a utilization
just above 53% on the frozen one.

On the same database ``size`` (65,853 cells) and ``structure`` (7 of 7
items) passed too, so no kept flip-flop is left unread. Not run on this
netlist: the clock tree and routing, the testbench on its gates, and every
layout check. Run 12 was not changed, and the
settings are not in the flow yet, because they need a rebuild from
synthesis and a full sign-off, which take longer than was left.
