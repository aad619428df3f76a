Sign-off timing of the routed slice
===================================

Between layouts the routed slice was checked with sign-off's timing and
electrical checks alone (``signoff run signoff/svb_slice.toml --only
slack,electrical``, about 3 to 4 minutes). Three runs led to a pass.

First run
---------

Setup passed with +91 ps, and hold failed in the shift mode at all three
corners on one path::

   fail hold/shift/SS: -0.020559 ns (at least 0), mbist_en to mbist_en_q$_SDFF_PP0_/D
   fail port_buffers: 11 ports meet logic with no buffer or pad between: col_end, col_start, gq_valid, ...

The layout is timed with the functional constraints, which hold
``mbist_en`` and ``scan_en`` by case analysis, so the flow never saw the
path from the ``mbist_en`` pin. Hold repair now frees ``scan_en``,
``test_mode`` and ``mbist_en`` from their case analysis while it runs, and
reads the constraints again after it. Every port gets a buffer of its own
after placement.

Second run
----------

Slack passed, and ``mbist_en`` alone still met logic without a buffer. The
buffering of ports leaves out ports under case analysis, and the buffer
that the flow put on ``mbist_en`` by hand was removed again by the repair.
It is now kept from the repairs.

Third run
---------

Both checks passed::

   PASS  electrical   19 of 19 items passed, 164 s
   PASS  slack        54 of 54 items passed, 166 s
   figures: period_ns=0.943 setup_slack_ns=0.083349 hold_slack_ns=0.006053

The flow's own final report of the same layout read +83.9 ps setup at the
slow corner and +6.6 ps hold at the fast corner, within 1 ps of sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup slack
     - Hold slack
     - Port buffers
   * - 1
     - +91.0 ps
     - -20.6 ps (shift)
     - 11 ports without
   * - 2
     - +76.6 ps
     - +6.2 ps
     - ``mbist_en`` without
   * - 3
     - +83.3 ps
     - +6.1 ps
     - all buffered

After the last RTL update the rebuilt slice passed both checks again with
+111.4 ps setup and +6.5 ps hold.

Not checked
-----------

- The top was not run through sign-off here.
