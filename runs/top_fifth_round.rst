Top, fifth round: a last ECO round on the routed wires
======================================================

This round starts from the committed layout of the fourth round (run top_rH, commit
da0aaf0, reproduced by the clean-clone build of commit 4eb5083) and changes only the
top's ECO stage (``flow/harrier_acl/eco.tcl``). The slices are unchanged. Each run
below rebuilt the ECO and the final stages at eight threads from the same routed
database, and was judged by ``signoff run signoff/harrier_acl.toml --only
slack,electrical`` into a folder of its own (``so_end1`` to ``so_end5``); all on this
machine on 2026-12-24.

What the routed top of run top_rH missed, and why
-------------------------------------------------

Sign-off read setup at SS -21.9 ps on 29 endpoints and 14 slew misses. The worst
input path, ``pkt_wr_in[969]`` into the south bus rank, carried two hold buffers
(27.6 and 65.3 ps at SS) ahead of the strip buffer, and sign-off gave it 76.5 ps of
hold slack at SS and 60.9 ps at FF: the path was 21.9 ps short of setup with about 70
ps of needless delay in it. The header input ``hdr_key[266]`` was worse: the hold
repair had sized its held port buffer ``input186`` to a hold cell (HB1xp67, 132 ps
into 11 fF, 263 ps of slew) on a path with 114 ps of hold slack.

The ECO's own hold repair had put these in. It starts at -20.5 ps on
``u_bus_south.q[685]`` and stops at +5 ps in its own reading, but it reads the nets
it changes on estimated wires; once routed and extracted, sign-off read 34.7 ps of
hold slack there. The input paths' hold is set at SS, not FF: the reference
register's clock arrives early-derated and the capturing register's late-derated
(482.9 against 557.6 ps on ``pkt_wr_in[329]``).

The slew misses sat behind three ``BUFx2`` drivers on long wires
(``rebuffer2314``, 0.376 ns at ``_42256_/A2``; ``rebuffer1715``, whose loads include
``load_slew24653`` and the scan enable pins of ``u_key.key_2``) and one ``AO222x2``.
The same timer, on the parasitics the open extraction gives for that layout (the
flow's ``signoff_rc.tcl``), read all 14 of them to the picosecond, so the ECO's
parasitics were not the cause. Its repair of slew judged the nets it changed on
estimates, and in the ECO's session the scan enable's loads dropped out of the slew
report while the functional constraints hold ``scan_en`` at 0.

The last round
--------------

After the detailed route of the ECO, the layout is extracted again as sign-off does,
and:

1. each input of ``TOP_ECO_TRIM_PORTS`` (the packet-bus and header inputs) whose path
   misses the 5 ps setup margin has the buffers in a row behind its port tried one
   change at a time, timed at the path's end and kept only if setup gains and hold
   keeps ``TOP_ECO_TRIM_HOLD_MARGIN``: the held port buffers sized among
   ``TOP_ECO_PORT_BUFFER_CELLS``, the other buffers bypassed, the slowest first, then
   the port buffers sized again;
2. the router's setup repair runs on what is left;
3. each driver of a pin over the slew limit less 10% takes the weakest stronger
   buffer, inverter or own size and Vt flavour that brings its loads under it, with
   the hold margin kept, with ``scan_en`` released for that step;
4. the cells are legalized with the others fixed, and the nets that changed are routed
   again.

Five runs led there; each added what the one before showed:

.. code-block:: text

   run     last round                                 setup SS (ps, endpoints, total)   hold      slew misses
   top_rH  (none; committed layout)                   -21.9   29   0.209 ns             met       14
   end1    hold buffers off by delay budget, then     -12.8    9   0.042 ns             +8.8      11
           the router's slew repair
   end2    each change timed; hold margin 5 ps;       -12.8    8   0.037 ns             -6.2 FF   1
           scan_en released for the slew repair                                          (3 ends)
   end3    slew by driver sizing, scan_en held        -12.8    8   0.047 ns             -6.3 SS   10
   end4    hold margin 15 ps; setup repair added      -6.4    11   0.030 ns             +3.9      10
   end5    scan_en released for the driver sizing     -6.8     4   0.013 ns             +2.8      0
   end6    the round run twice (four threads)         +3.0     0   0                    +0.03     0
   end7    as end6, built at eight threads from       +3.0     0   0                    +0.03     0
           commit e9cf384 (the flow's layout)

In end1 the delay budget removed a fast buffer behind a slow held one
(``hdr_key[241]``: the HB1xp67 port buffer then drove the next stage at 192 ps of
slew, and the path lost 7 ps). End2's hold misses show how far the ECO's reading of a
changed port net is from the routed one: the ECO kept 5 ps of hold on
``hdr_key[379]`` where sign-off read -6.2 ps at FF, hence 15 ps in end4. The three
internal setup misses (the reset into the third slice behind a row of nine buffers,
-12.8 ps; a slice's key clock gate enable; one write-data bit into slice 1) were
already in top_rH and went with the setup repair of end4. End3 and end4 show that
with ``scan_en`` held the ECO's session leaves the scan enable's ten loads out of its
slew report; end2 and end5 release it.

The flow's own final report (router's extraction) on end5: setup -1.0 ps at SS, hold
-6.3 ps at SS and -3.0 ps at FF; 0 router violations after the last route. Sign-off's
figures above are the ones that count.

What is left after one round
----------------------------

Run so_end5 (commit 9524631's flow on the routed database of top_rH) at sign-off:
electrical passes (no slew miss at any corner or mode, so its pending row goes), hold
is met at every corner (+2.8 ps), and setup at SS misses on four packet-bus inputs:

.. code-block:: text

   endpoint                      setup SS   hold SS   hold FF
   u_bus_south.q[5]/D             -6.8 ps    +64.0     +41.8
   u_bus_south.q[1035]/D          -5.2 ps    +70.5     +48.9
   u_bus_south.q[225]/D           -0.7 ps
   u_bus_south.q[963]/D           -0.6 ps

``pkt_wr_in[5]`` still runs through three hold buffers (103 ps at SS) that sign-off
reads with 42 ps of hold slack at FF. The ECO left them because, once one is bypassed,
it reads the port net on estimated wires until that net is routed again, and it keeps
15 ps of hold for that. These paths were not short of setup in top_rH; they lost a
few picoseconds when the last round routed their neighbourhood again, and a second
pass of the round would read them anew. That was not run.

The layout of so_end5 is what the flow now builds. It has not had a full sign-off:
its DRC, drop and product-rule figures are those of the fourth round's layout, which
differs from it only in the cells and nets of the last round (183 buffers taken off,
118 port buffers sized, 18 cells resized by the setup repair, 4 drivers sized for slew,
307 nets routed again).

The project's target scripts on this layout (commit 9524631, with the slice's routed
views), against the fourth round's:

.. code-block:: text

   make targets-flat                    fourth round (top_rH)   fifth round (so_end5)
   skew over 38,140 clock pins, SS      86.9 ps                 86.6 ps     (at most 120)
   insertion delay, SS                  595.2 ps                594.9 ps    (at most 650)
   flat setup, SS                       -61.3 ps                -61.3 ps
   flat hold, SS                        -28.1 ps                -36.2 ps
   flat hold, FF                        -25.8 ps                -25.7 ps

   make compliance                      fourth round            fifth round
   top clock-spacing pairs              21 on 11 nets           20 on 10 nets
   top clock nets without the rule      4                       4
   slice clock-spacing pairs            4 on 3 nets             4 on 3 nets

Flat hold at SS lost 8.1 ps on the south rank's inputs: flat timing holds the ports
against the mean of all registers (546.1 ps, the slices' included), 16 ps ahead of the
spine's registers that the top's own constraints and sign-off use, and the last round
took hold buffers off those inputs against the latter. That gap between the two
references is the flat timing row of signoff/pending.

Two rounds
----------

The four inputs that end5 left had not been short of setup in top_rH; routing the last
round's changes moved them by a few picoseconds. A second round
(``TOP_ECO_END_ROUNDS = 2``) reads them anew: it found 11 inputs short of the 5 ps
margin on its extraction (-6.4 ps at worst), took 13 more buffers off and sized 8 port
buffers. Built at four threads (run so_end6) and again at eight from commit e9cf384
(run so_end7, the flow's layout and the one committed), sign-off read the same
figures:

.. code-block:: text

   mode   corner   setup (ps)                     hold (ps)
   func   SS       +3.0  u_bus_south.q[921]/D     +0.03  u_bus_south.q[5]/D
   func   TT       +60.1 u_bus_south.q[373]/D     +10.6  u_bus_south.q[5]/D
   func   FF       +87.5 u_bus_south.q[373]/D     +3.8   u_key.header_0[379]/D
   shift  SS, TT, FF  the same hold; setup +313 ps and more

   slew: no pin over the limit (worst rebuffer1759/A, 0.314 against 0.32 ns)

So the top's setup, hold and slew are met at sign-off on the routed top, with no margin
to spare on hold at SS (0.03 ps on ``pkt_wr_in[5]``: the round keeps 15 ps of hold in
its own reading, and sign-off reads that path 15 ps lower once its port net is routed).
The slack check of so_end7 failed only on the pending row for setup, which it asked to
remove; the row is gone.

On so_end7's layout, ``make targets-flat`` read skew 86.6 ps and insertion 594.9 ps
(met), flat setup -61.3 ps and flat hold -40.0 ps at SS and -25.7 ps at FF, and ``make
compliance`` 21 clock-spacing pairs on 10 top nets (slice unchanged: 4 pairs on 3
nets), the 4 nets into the slices' clock pins still without the rule.

Run so_end7 (``signoff run --only
size,design,placement,routing,bench,slack,electrical,exceptions,power --record -j 3``,
91 minutes): size, design, placement, bench (16 of 16), electrical (13 of 13),
exceptions, power and routing passed, slack failed only on the stale pending row, and
its figures were recorded in runs/signoff.csv (setup +0.002969 ns, hold +0.000029 ns,
cell area 9,972.18 um2, 2.4054 m of wire, 1,083.74 mW).
