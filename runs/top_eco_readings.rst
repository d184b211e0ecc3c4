Top ECO: every change read again before the end
================================================

The relaid top of commit 99d53d5 (runs/top_relayout.rst) missed setup by 3.2 ps on
bus inputs of the south rank and the slew limit on two pins at sign-off, where the
ECO's own last reading of the same layout had been +0.5 ps and clean. Two steps of the
ECO came after that reading. The M7 straps over the slices were laid last, and the
last hold round resized a cell and laid its two nets again. Only the top's ECO stage
and the straps changed in this round; the slice was not laid out again. All runs on
this machine on 2026-12-26, at eight threads.

Cause
-----

Extracted as sign-off does, before and after the straps, the same routed wires differ
on the bus: 1,048 nets gain more than 0.1 fF, the bus wires over the slices about
1.5 fF each (``bus_in_wire_843`` from 33.94 to 35.51 fF), and the net of the last hold
round's cell 5 fF (``net16281`` from 8.56 to 13.55 fF, the 0.331 ns at ``hold23251/A``).
The ECO's reading of the final database, on those parasitics, read the worst bus input
at -2.4 ps, and sign-off at -3.2 ps. The last 0.8 ps is the port budgets' reference
register: a session with both corners loaded takes the register nearest the mean
arrival at both, sign-off the nearest at SS alone (557.7 against 558.5 ps of reference
latency).

Mend
----

The ECO (commit 56f8a11) lays the straps before its last rounds, and then reads the
design after every round on parasitics extracted as sign-off does: setup at SS, hold at
every corner and the pins within 2% of the slew limit. A reading with setup and hold
both at least +2 ps and no such pin ends the ECO; only fill follows it. Otherwise the
round trims the input paths, repairs setup and hold, repairs slew, and routes what it
changed. The trim may now give a hold buffer a faster master where the hold slack
cannot spare all of it. The slew repair lays a detoured net again before anything
else, never resizes a hold buffer, and splits a net whose driver finds no larger
master. The straps also join across the short gaps between the pieces over the slices
and the grid's straps in the spine (commit dd7d819).

The runs
--------

Each run rebuilt the ECO and the final stages from the same routed database.

.. code-block:: text

   run    ECO                                                      result
   eco10  readings after every round, straps first, faster hold    not clean after 10 rounds:
          buffers in the trim                                      hold -0.8 ps and slew at
                                                                   hold23251/A in turn
   eco11  + joined straps                                          stopped: TOP_STRAP_JOIN_GAP
                                                                   missing from the session
   eco12  + nets split for slew, the slew repair's hold margin     each round split the last
          at 15 ps                                                 split's net again; setup
                                                                   -24.9 ps at the 6th reading
   eco13  no split of a split; hold buffers not resized; splits    splits judged on the old
          off the macros                                           net's whole wire: the two
                                                                   w_data nets found no buffer
   eco14  split nets estimated again                               load_slew31614/A at 393 ps
                                                                   behind a BUFx12f, on a net
                                                                   that the router laid round
   eco15  detoured nets laid again before the slew repair          clean at the 6th reading

Eco12, eco13 and eco14 were stopped once their readings showed the fault. The readings
of eco15, the committed ECO:

.. code-block:: text

   reading  setup SS   hold     slew pins   changed in the round after
   1        -55.1      +8.8     81          354 input paths trimmed; 2 drivers sized,
                                            2 nets split, 4 detoured nets laid again
   2        -39.7      +8.8     1           76 input paths trimmed
   3        -21.7      +8.8     0           26 input paths trimmed
   4        -10.4      +8.8     0           7 input paths trimmed
   5        -11.3      +8.8     0           13 input paths trimmed
   6        +3.0       +6.7     0           clean: fill only

The four detoured nets of the first round ran 247 to 341 um for pin spans of 26.6 to
34.2 um (``_30161_``, into ``load_slew31614``, 341.1 um for 34.2 across the index
SRAM), and no detailed route of the ECO left a violation.

Sign-off
--------

``signoff run signoff/harrier_acl.toml --only slack,electrical -j 8`` on the new layout
(run eco15_check, 265 s), before the full run:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 264 s
   PASS  slack        36 of 36 items passed, 265 s
   figures: period_ns=0.714 setup_slack_ns=0.003023 hold_slack_ns=0.006435

The project's target scripts on the same build (``make -k targets``):

.. code-block:: text

   PASS: flat SS setup WNS 3.0 ps TNS 0.0 ps, hold WNS 6.7 ps TNS 0.0 ps
   PASS: flat FF setup WNS 81.1 ps TNS 0.0 ps, hold WNS 8.8 ps TNS 0.0 ps
   PASS: skew of clk over 38140 register clock pins, SS, 75.3 ps (at most 120 ps)
   PASS: insertion delay of clk, SS, 586.1 ps (at most 650 ps)
   FAIL: VDD drop 4.062% = partition 1.376% + top 2.686% (at most 3.0%)
   FAIL: VSS drop 3.385% = partition 0.973% + top 2.412% (at most 3.0%)

The flat check reads each level's wires as sign-off extracts them since commit 89c3bab.
On the router's own parasitics, which it read before, the same layout reads SS setup
-7.0 ps and hold -3.4 ps (run flat15flow), FF met. The router's extraction reads the
long bus wires about 20 ps faster than sign-off's (``u_bus_south.q[1085]``: 61.2 against
80.7 ps of wire at SS), and the flow's own final report reads setup -7.0 ps and hold
-2.5 ps at SS on it, which the flow gate's row now lists. Utilization, SLVT share (15.00%)
and the product rules read as before: clock spacing 4 pairs in the slice, 7 pairs and
4 nets without the rule in the top, every other rule clean.

The summed drop's top share fell from 2.973% to 2.686% with the joined straps (run
join2, the analysis of the earlier layout with only the joins added); its worst point
is still in the spine's first rows over slice 0.

The top's full sign-off, ``signoff run signoff/harrier_acl.toml -j 12 --record`` on
commit 4f00248, whose layout is that of commit 56f8a11 (top run, 97 minutes). A first
start of this run at 06:12 was stopped with another job of the same process group and
ran no check past the lock; it is not counted. The run printed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 494 s
   PASS  slack        36 of 36 items passed, 498 s
   PASS  corners      11 of 11 items passed, 502 s
   PASS  mutants      2 of 2 items passed, 1430 s
   PASS  lvs          7 of 7 items passed, 2204 s
   OPEN  ir           0 of 2 items passed, 2687 s
           fail drop/VDD: 5.6373 % (at most 1.5), 39.5 mV at u_slice1 (602.154, 183.417)
           fail drop/VSS: 5.0493 % (at most 1.5), 35.3 mV at u_slice2 (197.37, 712.827)
   PASS  routing      5 of 5 items passed, 3907 s
   PASS  drc          3 of 3 items passed, 5770 s
           note: the deck ran on 1440 of the die's 7200 windows; --seed draws others
   SIGNOFF OPEN harrier_acl (not signed off): 28 passed; open: ir; not applicable:
   frozen, antenna, rebuilt, faults, record

Its slack by mode and corner, from its reports (ps):

.. code-block:: text

   mode   corner   setup    hold
   func   SS       +3.0     +6.4
   func   TT       +64.0    +13.3
   func   FF       +93.1    +8.8
   shift  SS       +127.0   +6.4
   shift  TT       +181.5   +13.3
   shift  FF       +209.7   +8.8

The worst setup path at SS runs from the front end's ``request_addr[0]`` into
``u_ctrl.u_regs.select_index[7]``; the bus inputs of the south rank follow at +4.8 ps
(``pkt_wr_in[230]``, ``[592]``, ``[765]``, ``[960]``). Its other figures: 54,606
timed endpoints, clock skew 49.6 ps, port-register skew 16.4 ps, latency 551.2 ps,
clock slew 40.8 ps, 1,083.8 mW, 2.403 m of wire, 0 router violations, 35,052
synthesized and 61,444 placed cells; ``--record`` wrote the new setup, hold, power,
cell area and wire length into runs/signoff.csv. The mutant check caught 28 of 30
mutants; the two survivors are in tb/README.rst.

The drop is worse than on the layout of commit 99d53d5 on VDD (5.64% against 5.47%)
and better on VSS (5.05% against 5.08%). Laid before the last rounds, the straps over
the slices come to 615 pieces (204.4 mm), where 626 (208.1 mm) were laid after them;
the joins across the gaps between them and the grid's straps add 4.3 mm.

The new layout moved where the top's vias land on the slices' M6 pins, so the slice's
feed points were made again (``make slice-feed-points``: 7,119 on VDD and 6,300 on VSS,
those of ``u_slice0``, which now has the fewest) and its drop check run alone with them
(run slice_ir2, ``signoff run signoff/acl_slice.toml --only ir -j 6``, 1,722 s):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1722 s
           drop/VDD 0.67986 % (at most 1.5), 4.76 mV at macro_clock_buffer_6
           drop/VSS 0.71986 % (at most 1.5), 5.04 mV at macro_clock_buffer_6

The feed points' fault test assumed that ``u_slice1`` held the fewest vias, and a
clean-clone ``make ci`` of commit d1d2c11 failed on it alone (38 of 39 steps, 1,713 s,
the routed top equal to this build's, SHA-256 ``73f9607e...``). It now takes the copy
from the configuration (commit 338f77f), and ``make ci`` on a clean clone of commit
54e1344, with an empty build folder and HOME, passed 39 steps of 39 in 1,583 s.

``make handoff`` wrote both levels' views from this build (each level's file checks
passed, and the manifest lists both levels).

What was not run
----------------

- The slice's full sign-off was not repeated with the new feed points; only its drop
  check ran with them (run slice_ir2).
- Flat timing on the router's own parasitics is no longer a check; its figures above
  come from one run of the check script on them (run flat15flow).

