.. ----------------------------------------------------------------------
.. run03_header_path.rst    Placement with scan chains, header path
.. ----------------------------------------------------------------------

######################################################
Run 3: placement with scan chains, the read-stream path
######################################################

The first placement with stitched scan chains (eight chains of 861 or 862
flip-flops, the 89 fabric flip-flops behind the lockup latch) missed the
909 ps period at the slow corner. The timer's worst path is quoted below.

::

   365.0 input external delay    rd_axis_tvalid
    27.3 BUFx2   25.4 INVx1   31.8 OR4x1   66.9 AND3x1   63.3 AND3x1
    57.6 OR3x1   79.8 NOR2x1 (fanout 5, 119 ps slew)   101.6 OR3x1   42.2 AND3x1
   870.6 arrival, 856.0 required, slack -14.6

All 22 failing endpoints were operation registers of the tag unit. The
valid of the read stream decided in the same cycle whether a header took
the table, and every other table request's grant waited on that answer.
The tag unit now decides every grant from flip-flops. A granted update reads
at the first edge that no lookup uses, so a header still waits at most one
cycle and the valid reaches only the receiver and the first lookup register.
Synthesis-level timing of the paths from the port moved as follows.

=================================  ==============  ==============
Paths from rd_axis_tvalid          Before          After
=================================  ==============  ==============
Worst endpoint                     u_tag.op_tag    u_rx.ready
Arrival                            804.3 ps        680.8 ps
Endpoints in the tag unit          32              0
=================================  ==============  ==============

The placed figures are in the table of runs. Register-to-register paths had
+101.5 ps in this run, so the engines were not the limit.
