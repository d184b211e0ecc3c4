Release run, first attempt (commit 4eb5083)
===========================================

A release run as the release procedure asks: a clean clone of commit 4eb5083 with the
specification's folder beside it, an empty build folder and an empty HOME, at the
default thread count (eight), on this machine on 2026-12-24, ``make ci`` and then
``make signoff`` as one script. It was not allowed to end: it was stopped by hand ten
minutes into the top's sign-off, and release 1.0 was not made.

What ran
--------

.. code-block:: text

   step                    started   result                                   time
   make ci                 13:57     37 passed, 0 failed                      2,230 s
   make signoff
     build-slice, -top     14:34     pass (up to date after make ci)          19 s
     signoff-slice         14:35     SIGNOFF PASS acl_slice: 29 passed;       5,835 s
                                     not applicable: frozen, antenna,
                                     rebuilt, levels, faults
     signoff-top           16:12     stopped at 16:22, during slack,          (600 s)
                                     coverage and bench
     targets, scan shifts,           not run
     four-state

The slice's figures in that run: setup +14.7 ps and hold +13.0 ps, 49,370 timed
endpoints, cell area 7,498.4 um2 in a die of 133,330 um2, 1.785 m of wire, 248.8 mW,
lookup rate 100% and 20 cycles from key to result in the workload; its DRC took 93
minutes (windows from 14:39 to 16:12) and passed, as did lvs, gatesim (24 of 24),
mutants, ir and record. These equal the figures of run slice_full_r4, so the slice
builds from a clean clone to the layout that was signed off. This is the first run
that printed SIGNOFF PASS for the slice.

Why the top was stopped
-----------------------

The slice's DRC alone took 93 minutes; the top holds four slices' layout plus the
spine on 5.4 times the slice's area, and its DRC had never finished in a session
before. Started at 16:12, the top's full run could not have ended within this
session, and its checks other than DRC were known to fail on this layout (setup
-21.9 ps, 14 slew misses, drop 1.72%; run top_rH). Its memory (about 33 GB at four
jobs in an earlier session) would also have left no room for the integration run that
the fifth round's ECO (runs/top_fifth_round.rst) needed before it could land. The run
was therefore ended by hand, and the top's DRC still has no verdict.

For the next attempt: start ``make signoff`` at the very beginning of a session, on
the layouts of the last landed commit, with nothing else heavy beside it.
