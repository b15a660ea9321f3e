.. ----------------------------------------------------------------------
.. run04_key_port.rst    First project flow run, key port and macros
.. ----------------------------------------------------------------------

#####################################################
Run 4: first project flow run, key port and macro rows
#####################################################

The first run of ``make place`` in ``build/flow`` failed two checks and
missed the period by a little. Synthesis took 15 minutes and 5.8 GB, against
5 minutes in run 1, because the coarse optimization passes spend most of
that time on the S-box constant tables.

The floorplan check and the placement check both reported the three north
macros 0.02 um past the core's top edge. ``place_macro`` snaps the M4 pins
onto their tracks and, for this core height, moved the row up by 0.024 um.
The macro script now places a macro one M4 pitch further in when the snap
pushes it outside.

The worst path ran from the key port into the key staging register.

::

   410.0 input external delay        key_valid
    59.4 BUFx2 (17.2 fF, 112 ps slew, long wire from the north pin)
   116.3 AND3x1   65.1 AND3x1   61.0 BUFx5 (fanout 23)   70.2 BUFx6f (fanout 52)
    38.2 AO21x1   24.4 OA211x2
   852.3 arrival, 850.0 required, slack -2.3

The valid reached the write enables of all 256 staging bits through the beat
decode. The key store now shifts each beat into the staging register, so the
enable no longer passes the decode. It also checks the pair order one edge
after the fourth beat, at the macro write, so the port's slot no longer
drives the 64-way flag multiplexer in the port's cycle. That change reached
the flow after run 5 and is not yet in a placed run.

==============================  =========  =========
Figure                          Run 3      Run 4
==============================  =========  =========
WNS clk_core                    -14.6 ps   -2.3 ps
TNS clk_core                    -155.0 ps  -32.4 ps
Failing endpoints               22         26
Floorplan and placement checks  pass       fail
==============================  =========  =========
