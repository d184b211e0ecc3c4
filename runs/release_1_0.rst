Release 1.0 run (commit 852f776)
================================

The release run as the release procedure asks: a clean clone of commit 852f776 with the
specification's folder beside it, an empty build folder and an empty HOME, on this
machine on 2026-12-25, ``make ci`` and then ``make signoff`` as one script, with the
default thread count (eight) for the flow and ``SIGNOFF_JOBS=12`` for the sign-off
command. Beside it ran, on the working tree's own build: a partial sign-off of the top
at three jobs during ``make ci`` and the slice's sign-off (stopped at 09:30, when memory
ran short), the flat check (57 s), its fault test (93 s) and ``make handoff`` (194 s).

What ran
--------

.. code-block:: text

   step                    started   result                                   time
   make ci                 07:41     39 passed, 0 failed                      2,396 s
   make signoff            08:21
     build-slice, -top               pass (up to date after make ci)          17 s
     signoff-slice         08:21     SIGNOFF PASS acl_slice: 29 passed;       3,402 s
                                     not applicable: frozen, antenna,
                                     rebuilt, levels, faults
     signoff-top           09:18     SIGNOFF FAIL harrier_acl: 28 passed;     11,153 s
                                     failed: record; open: ir; not
                                     applicable: frozen, antenna, rebuilt,
                                     faults
     targets               12:24     fail: 22 PASS and 7 FAIL lines           148 s
     scan-shift-slice                16 of 16 chains                          3 s
     scan-shift-top                  72 of 72 chains, 3,458 cycles            21 s
     fourstate                       BENCH PASS                               4 s
   make signoff                      6 passed, 2 failed (exit 2)              14,748 s
   total, ended 12:27                                                         17,144 s

The clean clone rebuilt both routed databases bit for bit: the SHA-256 of each
``6_final.odb`` equals that of the databases the hand-off below was written from
(slice ``45112920...``, top ``783ba7fa...``). The GDS files' checksums differ; they
were not compared further.

The slice
---------

SIGNOFF PASS with every check that applies: lock, design, bench (15 of 15), coverage
(lines and branches 100%), mutants (93.3%), gatesim (24 of 24), size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, ir (fed where the top's
vias land on its M6 pins), drc (2,530 s), lvs, corners, parasitics, slack (36 of 36),
clocks, electrical, sdc, constrained, exceptions, goals and record (21 of 21 items).
Its figures: setup +14.7 ps and hold +13.0 ps over 49,370 timed endpoints, cell area
7,498.4 um2 in a die of 133,331 um2, 1.785 m of wire, 248.8 mW, drop 0.73%, clock skew
39.4 ps and latency 278.2 ps, lookup rate 100% and 20 cycles from key to result in the
workload. Slack, endpoints, area, wire, power, rate and latency equal those of the first
release attempt (commit 4eb5083, runs/release_attempt_1.rst).

The top
-------

SIGNOFF FAIL, with 28 checks passed: lock, size, design, structure, bench (16 of 16),
crossings, equiv, placement, coverage (lines and branches 100%), grid, gatesim (24 of
24), parasitics, electrical (13 of 13), slack (36 of 36), corners, power, mutants
(93.3%), rtl, lvs, macros, routing, drc, clocks (16 of 16), constrained, sdc,
exceptions, levels (the slice's PASS of this run) and goals.

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 4265 s
           fail drop/VDD: 6.3721 % (at most 1.5), 44.6 mV at u_slice1 (602.154, 183.417)
           fail drop/VSS: 5.3033 % (at most 1.5), 37.1 mV at u_slice0 (197.37, 183.033)
   PASS  drc          3 of 3 items passed, 11118 s
           note: the deck ran on 1440 of the die's 7200 windows; --seed draws others
           note: 581064 markers lie in 14 rules that stock blocks break too, and are not judged
   FAIL  record       20 of 21 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints
   SIGNOFF FAIL harrier_acl (not signed off): 28 passed; failed: record; open: ir;
   not applicable: frozen, antenna, rebuilt, faults

Its figures: setup +0.8 ps and hold +0.03 ps at SS (FF setup +87.5 ps, hold +3.8 ps),
54,598 timed endpoints, clock skew 48.4 ps and port-register skew 31.7 ps, latency
537.1 ps, clock slew 31.9 ps, 1,085.0 mW, 0 router violations, 0 judged DRC markers,
2.405 m of wire; the same slack and drop figures as runs viafix and straps2, and the
same DRC verdict as viafix.

The drop is the open item that signoff/pending lists. The record failure is the
project's own: the figure ``timed_endpoints`` comes from the constrained check, which
no earlier run of the top with ``--record`` had included, so runs/signoff.csv had no
row for it, and the record check fails on a figure it cannot compare. It is not a miss
of the design; the other 20 figures agree with the committed ones. After this run the
figure was written with ``signoff run signoff/harrier_acl.toml --only constrained
--record`` on the same databases (run rec_constrained, 3,659 s: constrained passes,
``timed_endpoints`` 54,598 as in this run); the full top run was not
repeated, so no run has yet shown the top's verdict as OPEN on the corrected file.

The project's own checks
------------------------

``make targets`` failed, as the misses in signoff/pending predict:

.. code-block:: text

   PASS: utilization 56.08% (design point 56%, 55.5% to 56.5%)
   PASS: outline 394.740 x 337.770 um, 1.169:1 (at most 1.2)
   PASS: both levels SLVT 45187 of 301016 cells, 15.01% (at most 32.0%)
   FAIL: flat SS setup WNS -61.3 ps TNS -36117.0 ps, hold WNS -40.0 ps TNS -8674.8 ps
   FAIL: flat FF setup WNS 51.4 ps TNS 0.0 ps, hold WNS -25.7 ps TNS -98.4 ps
   PASS: skew of clk over 38140 register clock pins, SS, 86.6 ps (at most 120 ps)
   PASS: insertion delay of clk, SS, 594.9 ps (at most 650 ps)
   FAIL: VDD drop 4.232% = partition 1.600% + top 2.633% (at most 3.0%)
   FAIL: VSS drop 3.795% = partition 1.224% + top 2.571% (at most 3.0%)
   FAIL: clock_spacing, 144 checked, 4 violations (slice)
   FAIL: clock_rule, 373 checked, 4 violations (top)
   FAIL: clock_spacing, 373 checked, 21 violations (top)

Every other product rule passed at both levels (clock layers, padding, the M7 reserve
of one track in four, and the kit rules). The flat figures here use the port budgets'
reference among the slices' registers; the check was corrected after this commit
(runs/flat_timing.rst: -4.2 ps setup and -1.1 ps hold at SS, FF met). The scan shifts
ran through all 16 chains of the slice and all 72 of the top on the routed netlists,
and the four-state run passed.

Not run
-------

- ``signoff run --release`` (the release bars, under which an open item fails); the top
  has open items, so it was not asked.
- The flat timing check with the port budgets against the top's own registers
  (runs/flat_timing.rst) came after this commit; this run's ``make targets`` used the
  earlier reference.
- ``make handoff`` is not part of ``make signoff``; it was run on the same databases
  (equal SHA-256) in the working tree at commit 3d13a4f, whose changes to the
  release commit are the flat check with its record and the manifest's text: 20 files, both levels
  PASS in its own view check (build/handoff/MANIFEST.rst, not committed).
- The top's DRC deck ran on its sample of 1,440 of 7,200 windows, as configured; the
  other windows were not run.
