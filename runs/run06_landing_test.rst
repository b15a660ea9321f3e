.. ----------------------------------------------------------------------
.. run06_landing_test.rst    Landing test on a clean checkout
.. ----------------------------------------------------------------------

####################################
Run 6: landing test on a clean checkout
####################################

``.ci/run`` ran on a clean clone of the repository with an empty home
folder and an empty build folder, on the RTL that includes the key store's
shifted staging and the tag unit's flip-flop arbitration. It passed in
61 minutes on 8 threads. Its sign-off lines follow.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        15 of 15 items passed, 673 s
   PASS  mutants      2 of 2 items passed, 1147 s
   PASS  placement    2 of 2 items passed, 18 s      (--early)
   PASS  constrained  19 of 19 items passed, 115 s   (--early)
   PASS  exceptions   3 of 3 items passed, 115 s     (--early)
   PASS  sdc          21 of 21 items passed, 115 s   (--early)
   PLACE CHECK PASS
   FLOORPLAN CHECK PASS

The placed design met the period with more margin than run 5. The figures
of both runs are compared below.

==========================================  ==========  ==========
Figure                                      Run 5       Run 6
==========================================  ==========  ==========
WNS clk_core                                +33.2 ps    +50.8 ps
Worst functional path from a port           +33.2 ps    +95.6 ps
Worst register-to-register path             +97.6 ps    +141.9 ps
Synthesized cells                           61,983      62,066
Placed cells and taps                       62,967      63,080
SLVT share of cells and taps                6.9%        25.9%
Utilization of the core less the keep-out   52.7%       52.7%
==========================================  ==========  ==========

The worst endpoints are now scan_en into the SE pins of the inverse
engine's state register (+50.8 ps), a path that only the shift mode uses at
its 10 ns period. The key port's worst path, key_valid into the key store's
write register, has +95.6 ps after the staging change (it was -2.3 ps in
run 4).

The SLVT share rose from 6.9% to 25.9% of the instances, within the cap of
28% but with little room for the repair after the clock tree. The rise was
not traced in this run. Keeping SLVT out of synthesis, so that only timing
repair brings it in where a path misses, is the next change to try.
