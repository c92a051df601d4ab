=====================================================
Run 011: the top's ECO with delay cells at macro pins
=====================================================

The top's ECO stage of commit ``f22ea4f`` ran on the final stage of ``runs/009`` (the same
build folder as ``runs/010``), 10 threads, 48 minutes. It differs from ``runs/010`` in one
step: a delay cell that drives a macro pin moves onto that pin before legalizing.

.. code-block:: text

   26 endpoints under the hold target
   25 delay cells moved onto the macro pins that they drive
   47 cells new, resized or moved
   20 nets lose their non-default rule before the route
   [INFO DRT-0199]   Number of violations = 707.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   setup wns 12.4 ps, tns 0.0 ps at slow
   hold wns 0.2 ps, tns 0.0 ps at fast

The route needed no DRT-1231 restart this time. The stage's own report of slew and load
misses (``report_check_types -max_slew -max_capacitance -violators``) printed none. Hold at
FF fell from +5.2 ps to +0.2 ps: the delay cells now sit at the SRAM pins, so the wire
that they used to drive is now driven by the original driver, and the hold target of 5 ps
was judged before the move.

Sign-off, electrical and timing only
====================================

Only ``electrical``, ``clocks`` and ``slack`` were run on this stage (``signoff run
signoff/pia_top.toml -D top_stage=7_eco --only electrical,clocks,slack -j 12``, 56
minutes); the whole run of ``runs/010`` belongs to the earlier ECO.

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 1917 s
           fail pending/*: nothing fails under the pending row pia_top:electrical: remove the row
   PASS  slack        36 of 36 items passed, 1918 s
   OPEN  clocks       8 of 10 items passed, 3028 s
           fail slew/func/TT: 79.281 ps (at most 60), g_bank[3].u_forces/request_q$_SDFF_PN0_/CLK; 8 of 6181 pins over
           fail slew/shift/TT: the same 8 pins
   figures: period_ns=0.8888 setup_slack_ns=0.012431 hold_slack_ns=0.000177
   SIGNOFF FAIL pia_top (not signed off): 1 passed; failed: electrical; open: clocks; not run: ...

Every slew and load limit is met, so the ``pia_top:electrical`` row is removed. Setup
(+12.4 ps) and hold (+0.18 ps) pass at every corner in both modes, the hold with almost no
margin. The clock leaf of ``runs/010`` is unchanged. Not run on this stage: the other
checks of the whole run, flat timing and the scan shift check.
