.. ----------------------------------------------------------------------
.. run11_eco.rst    Run 11, electrical ECO on run 10's routed design
.. ----------------------------------------------------------------------

################################################
Run 11: electrical ECO on the routed design
################################################

Run 11 repaired the slew and capacitance misses of flow run 10 by an ECO on
its routed database (``make eco``, specification section 11.8). It took
four attempts to route the changed nets without touching the rest, and the
last one cleared every miss in 10 minutes on 8 threads (5.6 GB).

1 The misses
============

The extracted wires of ten long nets load their ``AOI21x1`` drivers beyond
the Liberty limits (320 ps of slew, 23.04 fF). Each driver sits near
(95, 137) um and feeds one gate beside it and two ``AO21x1`` gates about
55 um to the east. The global route's estimate put these nets under the
limits, so the repair at global route left them alone.

::

   Net _042808_
    Pin capacitance: 0.936-1.604
    Wire capacitance: 23.514
    Total capacitance: 24.450-25.118
   Driver pins
    _097237_/Y output (AOI21x1_ASAP7_75t_L) (96, 135)
   Load pins
    _097238_/B input (AND2x2_ASAP7_75t_L) 0.282-0.508 (96, 135)
    _111466_/A2 input (AO21x1_ASAP7_75t_L) 0.327-0.548 (159, 138)
    _118759_/A2 input (AO21x1_ASAP7_75t_L) 0.327-0.548 (158, 138)

The flow's own extraction (the final report's SPEF) equals sign-off's but
for its date line, and OpenSTA on it gives sign-off's figures to the
picosecond (``_111364_/A2`` at 353.9 ps), so the ECO judges its own work.

2 Repair
========

The first attempts used ``repair_design`` on the extracted parasitics. It
found the ten nets and inserted 10 buffers in 11 nets, but left one net
(``_097205_`` to ``_111364_``) at 350.2 ps and changed nothing on it in a
second round. A probe that only swapped the ten drivers to SLVT, which
needs no new wiring, left four pins at 320.23 ps and the 25.12 fF load of
``_097237_``. The stage therefore puts a ``BUFx4f`` beside each driver over
a limit, driving the loads more than 20 um away.

With the buffers alone, sign-off's final extraction still put one more net
of the same kind (``_097262_/Y``) at 23.10 fF at FF, 0.06 fF over the
limit, although the ECO's own extraction had it under. ``repair_design``
now follows the buffers with margins of 3% on slew and capacitance, which
buffers such nets as well.

::

   ECO round 1: 27 slew and 3 capacitance violations
   ECO: 10 buffers beside drivers
   [INFO RSZ-0034] Found 8 slew violations.
   [INFO RSZ-0036] Found 8 capacitance violations.
   [INFO RSZ-0038] Inserted 6 buffers in 12 nets.
   ECO round 1: 16 cells added, 32 nets to route

3 Routing the changed nets
==========================

The detailed router takes up every routed net again, however few changed.
The attempts and their results are listed below, from the router's log.

=========================================  ===========================================================
Attempt                                    Result
=========================================  ===========================================================
All nets keep their guides and wires       track assignment of every net (303,992 vertical wires),
                                           838,497 violations at 30% of the first iteration, 27 GB;
                                           stopped, since it was a full route over the old wires
Nets that keep their wires lose their      the first iteration ripped up the other nets and could
guides                                     not route them again: 2,201,385 violations, then
                                           ``checkConnectivity break, net rd_axis_tdata[89]`` and a
                                           crash after 17 minutes (31.5 GB)
Other nets held as special wiring, in      the 20 nets routed in 3.7 minutes (7 GB), then a crash
the same database                          in ``dbITerm::setAccessPoint`` while access points were
                                           written back; with ``-no_pin_access`` the router grew
                                           to 17 GB and was stopped by the kernel
Other nets held as special wiring, in a    routed, see below
session read from the DEF
=========================================  ===========================================================

In the last form the changed nets are routed in a session of their own
that reads the repaired design's DEF and holds the other nets as special
wiring of the same shapes. The router left one short on M2, where a held
net's wire crosses the pin of a new buffer. That net was taken up too and
the session run again, which routed every changed net clean. The new
wires were copied into the database, and nothing else was touched. The
lines below are from the buffers-only trial, which had 20 nets to route.

::

   ECO route: 65441 nets held, 20 to route
   violation type: Short
        srcs: net:_004827_ net:eco_far_net_513981
   ECO round 1, pass 1: 1 routing violations, 1 held nets taken up
   ECO route: 65440 nets held, 21 to route
   ECO round 1, pass 2: 0 routing violations, 0 held nets taken up

Sign-off's LVS then found three short M2 pieces of the database missing
from the GDS (``gds/wires``, at 26.796 29.205 um and two more), where the
GDS merge had warned of joined paths. Extraction orders every wire of the
database it reads, and the ECO had extracted its own database, so the DEF
of its ordered wires lost those pieces. The ECO now extracts a copy in a
session of its own and never orders the wires that it writes.

4 Result
========

The figures before and after the ECO are listed below. They are the flow's
own, from extracted parasitics with both corners loaded, for the last
attempt (far buffers and ``repair_design`` with margins).

======================================  ====================  ==============================
Figure                                  Run 10                Run 11
======================================  ====================  ==============================
Slew over 320 ps                        27 pins (353.9 ps)    0
Capacitance over 23.04 fF               3 pins (25.44 fF)     0
Setup WNS / TNS                         +2.04 ps / 0          +2.04 ps / 0
Hold, worst                             +8.13 ps              +9.28 ps
Cells added                                                   10 ``BUFx4f``, 6 from repair
Nets routed again                                             33
======================================  ====================  ==============================

A sign-off run of its own (``--only``) on that database passed
every item of ``electrical``, ``slack`` (42 of 42), ``frozen``,
``equiv``, ``placement``, ``grid``, ``structure`` and ``parasitics``, and
failed ``lvs`` on the three missing M2 pieces of section 3, which led to
the separate extraction. The stage was then run again in the clean rebuild
of run 12, whose record has the sign-off of the repaired design.

The next rebuild should also keep these nets out of detailed routing, with
margins on slew and capacitance in the repair at global route, since the
estimate was short by about 10% of the wire capacitance here.
