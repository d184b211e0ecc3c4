Top laid out again: front-end resets and the SRAM check derate
==============================================================

Commit bef6526 changed the AXI front end (a request held while the ``clk`` side is in
reset is answered SLVERR when its turn comes; the ``aresetn`` pin clears ``BVALID`` and
``RVALID`` at the first ``aclk`` edge) and gave the top's 2048x39 SRAMs the 10% check
derate of a typical-only view in both constraint modes. The slice is unchanged: its
routed database was rebuilt bit for bit (SHA-256 ``45112920...``, as in the release 1.0
run). The top was laid out again by the flow from synthesis, at eight threads, on this
machine on 2026-12-25 and 2026-12-26, and only its ECO stage (``flow/harrier_acl/eco.tcl``)
changed between the runs below.

What the new netlist left
-------------------------

Synthesis gave 35,062 cells (34,946 at release 1.0). With the ECO of release 1.0 the
routed top missed setup at SS on two groups of input paths and hold at FF on two ends,
read with the open extraction that sign-off uses (the flow's ``signoff_rc.tcl``) on the
final database:

.. code-block:: text

   u_ready.pending[1]/D       -10.1 ps  from hdr_valid, behind load_slew16161,
                                         rebuffer1841 and rebuffer1842 (105 ps)
   u_bus_south.q[994]/D        -9.0 ps  from pkt_wr_in[994], 64 ps of hold buffer
   u_key.header_0[225]/D (FF)  -6.3 ps  hold
   u_bus_north.q[2]/SI (FF)    -5.1 ps  hold, from scan_in[6]

The header input paths had met by 13.1 ps at release 1.0. The wire between
``rebuffer1841`` and ``rebuffer1842``, whose pins lie 45 um apart, was routed over
158 um of M6 and M7, and the ECO's rounds never laid it again because they take up only
the nets they change. The setup repair stopped on these paths with cells to spare: at
the router's own price of area it rated each further step not worth its area, and at a
price of 20% of area for 1% of the period it still found none. Each of the ECO's last
rounds reads the routed wires, trims the input paths and routes what it changed, which
moves neighbouring bus wires that only the next round reads; the last round's changes
were read by nobody.

The runs
--------

Each run rebuilt the ECO and the final stages from the same routed database. The
figures are the worst setup at SS and hold at FF read on the final database with the
open extraction, and for eco6 also by ``signoff run signoff/harrier_acl.toml --only
slack,crossings,electrical`` (run top_check1).

.. code-block:: text

   run   ECO                                                 setup SS    hold FF
   eco0  as at release 1.0 (two last rounds)                 -10.1       -6.3
   eco1  repairs priced at 20% of area for 1% of period      -17.5       -6.8
   eco2  three last rounds                                   -15.6       -6.8
   eco3  five last rounds                                    -10.9       -6.8
         (bus inputs met; the header paths left)
   eco4  + detoured nets on short paths laid again and       -14.2       -4.6
         hold repaired in every round
   eco5  six rounds, detours and hold in the first four      -2.4        -4.6
   eco6  + a round of hold repair alone                      -3.9        +8.8
         sign-off (top_check1): setup -4.7 ps on 36 ends, hold +8.8 ps,
         slew 0.331 ns at hold23251/A against 0.32 (the hold round's 41 buffers)
   eco7  that round repairs only the ends that miss, then    -2.4        +8.8
         slew
   eco8  eco7 with the trim judging paths under 12 ps        -7.6        +8.8
         in place of 5 (not kept)

The detoured net of the header input was found and laid again in the first round of
eco4 (``net1841 laid round, 158.3 um for 45.0``), and the header paths left the list of
misses from then on. The hold repair put 41 hold buffers in for one end 0.8 ps short in
eco6, and the 87 nets laid again for them moved bus inputs to -4.7 ps; repairing only
the ends that miss changed one cell. Eco7 is the committed flow.

Sign-off
--------

Both levels were signed off in full on this build, one run at a time:

.. code-block:: text

   run       commit   command                                       result                time
   slice_so  9c47fb7  signoff run signoff/acl_slice.toml -j 6       SIGNOFF PASS, 29      2,464 s
   top_so    99d53d5  signoff run signoff/harrier_acl.toml -j 12    SIGNOFF OPEN, 26      6,003 s
                      --record                                      passed
   slice_ir  8a1581d  signoff run signoff/acl_slice.toml --only ir  ir pass; record      2,078 s
                      --record                                      error (no figure)

The slice's figures equal release 1.0's: setup +14.7 ps, hold +13.0 ps, 49,370 timed
endpoints, 248.8 mW, drop 0.73%, mutants 93.3%, lines and branches 100%, now with the
planned limit of 60,000 cells (38,953 synthesized). Its size check passed with the
specification's lock, and ``signoff lock`` passes.

The top run's open checks, as printed:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 524 s
           fail slew/func/SS: 2 pins over; worst hold23251/A 0.3314 ns (at most 0.32),
                load_slew16281/Y 0.326 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed, 527 s
           fail setup/func/SS: -0.003215 ns (at least 0), pkt_wr_in[777] to
                u_bus_south.q[777]$_DFF_P_/D; 17 of 26054 endpoints miss, by 0.02658 ns in all
   OPEN  ir           0 of 2 items passed, 2824 s
           fail drop/VDD: 5.4723 % (at most 1.5), 38.3 mV at u_slice1 (602.154, 183.417)
           fail drop/VSS: 5.0849 % (at most 1.5), 35.6 mV at u_slice2 (197.37, 712.827)
   PASS  drc          3 of 3 items passed, 6002 s
           note: the deck ran on 1440 of the die's 7200 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN harrier_acl (not signed off): 26 passed; open: ir, slack, electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

Its other figures: hold +4.9 ps at SS, FF setup +93.0 ps and hold +8.8 ps, 54,606
timed endpoints, clock skew 49.5 ps, port-register skew 16.3 ps, latency 551.2 ps, clock
slew 40.8 ps, 1,083.8 mW, 2.404 m of wire, 0 router violations, 35,052 synthesized and
61,400 placed cells. The crossing check lists the new path from ``aresetn`` to the
response valids as "listed with a reason, and not verified". Of the five worst setup
paths that sign-off prints, all are bus inputs of the south rank; the open extraction's
reading of the same layout has 14 misses, all on bus ports (12 south-rank inputs and
``pkt_wr_out[65]`` and ``[404]``).

The slew misses sit on the ``scan_in[6]`` path behind ``load_slew16281``. The ECO's last
round resized one cell for hold and laid its two nets again, and no step read them
after that. The setup misses sit on bus inputs that the trim judged met in the ECO's own
reading (+0.5 ps worst on the same layout), so the ECO's reading of these inputs is
about 3 ps more hopeful than sign-off's; widening the trim's margin to 12 ps (eco8)
made the end worse.

The project's target scripts (``make targets`` on this build): utilization 56.08% and
78.70%, SLVT 15.00% over both levels, flat timing SS setup -4.8 ps on 12 endpoints with
hold +1.5 ps and FF met, skew 79.2 ps and insertion 585.6 ps, summed drop 4.342% on VDD
and 3.299% on VSS, clock spacing 4 pairs in the slice and 7 in the top (21 at release
1.0). The relaid top moved where its vias land on the slices' M6 pins, so
``make slice-feed-points`` wrote the slice's feed points again (commit 8a1581d), and the
slice's drop with them reads 0.675% on VDD and 0.717% on VSS (run slice_ir). Its
``--record`` found no recorded figure among the drop check's and ended in an error,
which the full runs do not.

What was not run
----------------

- The slice's full sign-off was not repeated with the regenerated feed points; only its
  drop check ran with them.
- ``make ci`` ran on a clean clone of commit 1b24ca2 with an empty build folder and
  HOME: 38 of 39 steps passed in 1,560 s, and the routed top's database equals this
  build's (SHA-256 ``631d1876...``). ``mutants-top`` failed at once because its folder
  held files from an earlier dry run of this session that had been stopped; run again
  alone in that clone with the folder removed it passed (799 s). ``make signoff`` was not
  run as one script; its sign-off runs are the ones above. The slice's feed point fault
  test failed on the new feed points before the clone and was mended (commit 3f8ffad).
- ``make handoff`` was not run on the relaid top.
