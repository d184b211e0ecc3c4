Slice early sign-off
====================

The early sign-off run holds the slice's constraints and taps to the limits on
the placed DEF, with ideal clocks. The first run, on a trial configuration that
included the locked limits, failed its constraint check in both modes:

.. code-block:: text

   FAIL  sdc          10 of 20 items passed, 461 s
     fail derate/func: fakeram7_64x256 -early -cell_check: the derate helps, by 10%
     fail input_delay/func: lk_bucket[0], lk_bucket[1], lk_bucket[2] and 421 more: no [[timing.port]] gives input_ns
     fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 104 more: no [[timing.port]] gives output_ns
     fail driver/func: clk, lk_bucket[0], lk_bucket[1] and 422 more: no set_driving_cell for both edges, min and max
     fail load/func: scan_out[0], scan_out[10], scan_out[11] and 104 more: no [[timing.port]] gives load_ff

The SRAM's early check derate of 0.90 shortened its hold checks, so both check
derates are now 1.10. The inputs get a BUFx2 driving cell, which the abstract
views leave out (``NO_DRIVING_CELL``), because a view would otherwise count that
cell into every arc. The slice's port budgets are not locked, so the trial
configuration states them in ``[[timing.port]]`` entries: 428.4 ps outside in
functional mode (60% of 714 ps) and 3000 ps in shift mode, a BUFx2 driver and a
10 fF load. The integrator's ``signoff/acl_slice.toml`` needs the same entries.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 10 s
           note: only taps were judged, by the rows and by the 52000 of 52000 cells that lie on one
   PASS  exceptions   3 of 3 items passed, 843 s
   PASS  constrained  19 of 19 items passed, 843 s
   PASS  sdc          20 of 20 items passed, 843 s
   SIGNOFF PARTIAL acl_slice (not signed off): 5 passed

==========================  ===========  ==========
Check                       Before       After
==========================  ===========  ==========
sdc items passed            10 of 20     20 of 20
exceptions, constrained     pass         pass
taps (placement)            pass         pass
==========================  ===========  ==========

The run took 8 minutes the first time and 14 the second, on a loaded machine.
Slack, clocks, electrical checks and the chains are not judged by an early run.
