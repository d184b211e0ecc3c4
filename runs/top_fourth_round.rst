Top, fourth round: sign-off's parasitics in the ECO, the routed clock tree evened out
====================================================================================

This round works on the routed top of the third round (run top_r9, commit 34d3ec3,
reproduced at 67a0d6a). The slices are unchanged. Each run below is named after its
sign-off folder under ``build/signoff_runs/``; flow figures are from the flow's own
stage reports (``eco_figures.txt``), sign-off figures from ``signoff run
signoff/harrier_acl.toml --only slack,electrical,clocks`` (and ``ir`` where named).
All were run on this machine on 2026-12-24.

The key builder's late clock branch
-----------------------------------

In r9 the key builder's registers were clocked up to 648.5 ps, about 75 ps behind
most other registers, which gave 61.6 ps of port-register skew at sign-off and 139.5
ps of skew in flat timing. The clock path to ``u_key.lookup_0`` at the tree stage
(estimated wires) and once routed:

.. code-block:: text

   buffer                 tree stage   routed
   clkbuf_6_5__f_clk/Y       418.5      397.6
   clkbuf_7_9__f_clk/Y       450.1      457.4   (+28 ps on one net)
   clkbuf_11_4__f_clk/Y      560.2      574.0
   clkbuf_leaf_251_clk/Y     608.1      647.5   (+26 ps on one net)

The trunks there run round the crowded M6 beside the index SRAM, whose M1 to M4
obstruction leaves M6 the only horizontal clock layer across it:
``clknet_6_5__f_clk`` has 150.5 um of wire for a half perimeter of 48.2 um, and
``clknet_11_4__f_clk`` 186.7 um for 86.1 um. Global routing already led them round
(the registers' arrivals spread over 209 ps at the global-route stage), and the
hold repair there put in 5,984 buffers on those arrivals.

Three attempts:

1. A longest-wire bound on each trunk (1.4 times its half perimeter plus 10 um, as
   the router's net routing setting, which also has such nets routed first). Run r10
   came out identical to r9 in every figure: neither router took the bound. Dropped.
2. No hold repair at global route, so that hold is repaired only on the tree's
   estimates and after routing (runs r11 and r12, with other changes below). Global
   routing then read a spread of 166.8 and 63.2 ps, but detailed routing left 1,204
   and 217 violations, almost all shorts between bus wires sharing M7 columns over
   the slices, and the ECO's extraction refused the layout (108 faults). Dropped.
3. The routed tree evened out in the ECO by the router's own command for that, with
   skew as the judge (40 ps), before the timing repairs (run top_r13 on r9's routed
   database). The flow's register spread fell from 103.8 to 72.6 ps and the latest
   register from 648.5 to 635.6 ps; sign-off's port-register skew now passes (its
   only failure in the clocks group was the pending row, which asked to be removed).
   Kept.

Flow against sign-off
---------------------

On the same routed top the flow read setup at SS -17.6 ps and sign-off -35.1 ps. On
the bus wire ``bus_in_wire_2`` the two extractions agree on resistance and
capacitance (4,448.5 against 4,454.5 ohm, 36.3 against 34.6 fF), but sign-off's
extraction keeps the straight M7 run as one resistor of 4,290.9 ohm with its
capacitance at the two ends, where the router's splits it into pieces of about 50
ohm:

.. code-block:: text

   parasitics                      timer     wire delay   far-end slew   slack
   router's extraction              router      67.1 ps      201.8 ps     +1.4 ps
   sign-off's extraction (SS.spef)  router      88.4 ps      268.2 ps    -26.5 ps
   sign-off's extraction            sign-off    88.4 ps      268.2 ps    -27.5 ps

So the difference lies in the parasitics, not in the timer. The router's extraction
with a resistance limit of 100,000 ohm still split the wire (64.6 ps). The ECO now
times the design on the parasitics that sign-off extracts: the open timer's
extraction of a DEF of the database, with the kit's via resistances on the cut
layers (``flow/common/signoff_rc.tcl``), read at both corners. On the twenty worst
setup endpoints of the routed top (run top_rE), the flow's timer on those
parasitics reads within 0.35 ps of sign-off (0.28 ps on average); the router's own
extraction was up to 28.6 ps off (13.8 ps on average, all but four optimistic):

.. code-block:: text

   endpoint                          sign-off   flow, ECO's parasitics   router's extraction
   u_key.header_0[272]/D               -21.3           -20.9                  -15.3
   u_key.header_0[266]/D               -20.2           -19.8                   -6.1
   u_bus_south.q[931]/D                -13.8           -13.5                   -3.8
   u_bus_south.q[936]/D                -13.6           -13.3                   -3.9
   u_bus_south.q[889]/D                -12.2           -11.9                   -2.2
   u_bus_south.q[937]/D                -12.0           -11.6                   -1.9
   u_bus_south.q[965]/D                -11.6           -11.3                   -1.1
   u_bus_south.q[259]/D                -10.7           -10.5                  +17.9
   u_dispatch.g_slice[3].u_key_gate    -7.9            -8.0                   -5.5
   u_bus_south.q[696]/D                 -7.2            -6.9                   +9.8
   u_bus_south.q[887]/D                 -6.0            -5.7                  +19.0
   u_bus_south.q[918]/D                 -5.6            -5.3                  +19.7
   u_bus_south.q[966]/D                 -5.0            -4.6                  +20.0
   u_bus_south.q[951]/D                 -4.7            -4.3                  +20.6
   u_key.header_0[74]/D                 -4.6            -4.4                   -8.1
   u_bus_south.q[738]/D                 -3.4            -3.1                  +22.1
   u_bus_south.q[599]/D                 -3.0            -2.7                  +10.4
   u_key.header_0[442]/D                -2.8            -2.6                   -7.0
   u_bus_south.q[184]/D                 -2.7            -2.5                  +13.3
   u_bus_south.q[609]/D                 -2.6            -2.4                   +7.4

The middle column is the router's timer on a fresh run of ``signoff_rc.tcl`` on the
final DEF; the endpoints are sign-off's twenty worst (``sta.tsv``, SS, func). The
ECO's own last setup repair ended at -20.9 ps, where sign-off read -21.3 ps. The
flow's final stage report still uses the router's extraction (-14.8 ps). The slice
was not compared this way; its ECO uses the router's extraction with a 20 ps margin
and passes sign-off's slack check.

Bus input hold buffers
----------------------

The hold repair at global route left up to four buffers (about 100 ps at SS)
between each ``pkt_wr_in`` port and its strip buffer. Routed, the south rank kept
25 to 43 ps of hold slack at both corners (r9, r13) while setup missed. The ECO
now takes out, on each such chain, the buffers whose slow-corner delays together
stay within the path's worst hold slack less 5 ps, before its hold repair: 229
buffers (7.1 ns at SS in all) in run top_rE. A similar step in the second round,
then on the router's own parasitics, had left hold at -26.8 ps and was dropped.

The register tree against the slices
-----------------------------------

At the tree stage the spine's registers were delayed to the slices' mean register
arrival (the slice pins plus 300 ps) on estimated wires. Routed, the slice pins came
36 ps earlier than estimated (250.2 against 286.5 ps) while the registers stayed, so
flat timing found the spine's registers about 40 ps behind the slices' (run top_rE:
spine 591 ps, all registers 555.4 ps). The ECO now gives the last delay cell at each
clock port the master that brings its registers nearest their target on the extracted
wires: ``clk_delay_0`` went from HB4xp67 to HB2xp67 (registers 590.7 to 561.9 ps, for
557.6) and ``aclk_delay_3`` from HB4xp67 to BUFx2 (aclk's registers 629.9 to 579.4 ps,
for clk's 561.9 at the bridge registers; the fastest master of the list still leaves
17 ps). Flat skew fell from 115.0 to 86.9 ps and insertion from 623.8 to 595.2 ps.

After hold repair sign-off read 0.571 ns of slew at
``u_ctrl.u_front.request_wdata[10]/D`` (run top_rF); slew repair now runs again after
hold repair. Port buffers are held against repair so that each switching port keeps
one, and a held BUFx2 took 110 ps into 12 fF on ``hdr_key[272]``; the ECO now sizes
the port buffers of paths that miss its setup margin (15 in run top_rH).

Static drop at the south strip
------------------------------

In r9 the worst node (12.1 mV, 1.73%, ``bus_in_buffer_309``) sits on a VDD rail
that two neighbouring rows of strip buffers share. The via stacks from that rail to
the M5 straps carried 135 uA each and gave about half of the drop. With the south
strip's buffers in its first and third rows (no shared rail) the top was built again
from its floorplan in a separate work tree (runs B, C, D and I, the committed scripts
but for that change). It routed with no violations and the drop fell to 1.40% on VDD
and 1.53% on VSS (run top_rD_ir, against 1.72% and 1.55%), but the routed clock tree
and the port paths came out differently, and with the same ECO sign-off read -33.9
ps on 213 endpoints and 33 slew misses (run top_rI) against -21.9 ps on 29 endpoints
and 14 (top_rH). The committed layout keeps r9's rows, and the drop stays at 1.72%
(run top_r13). The same change in the north strip (run r11) left 994 shorts between
bus output wires.

Results
-------

=============================  ===================  ===================  ===================  ===================
Figure                         r9                   top_r13              top_rE               top_rH (committed)
=============================  ===================  ===================  ===================  ===================
ECO                            router's parasitics  + tree evened out    + sign-off's         + register tree
                                                                         parasitics, hold     balanced, port
                                                                         trim, slew margin    buffers sized
Setup SS (sign-off)            -35.1 ps, 831 ends   -27.5 ps, 426 ends   -21.3 ps, 30 ends    -21.9 ps, 29 ends
Setup TNS SS (sign-off)        -7.87 ns             -2.96 ns             -0.19 ns             -0.21 ns
Hold, all corners (sign-off)   met                  met                  met                  met
Slew misses (sign-off)         13 at SS             12 at SS             11 at SS             14 at SS
Port-register skew             61.6 ps (miss)       met                  met                  met
Static drop VDD / VSS          1.73% / 1.55%        1.72% / not read     not run              not run
Flow's SS setup / hold         -17.6 / +22.9 ps     -8.6 / +21.3 ps      -14.8 / +2.0 ps      -7.6 / +1.8 ps
Flow's register spread         103.2 ps             72.8 ps              72.6 ps              61.4 ps
Flat skew / insertion          139.5 / 648.5 ps     not run              115.0 / 623.8 ps     86.9 / 595.2 ps
Flat SS setup / hold           -59.8 / -17.1 ps     not run              -95.9 / -46.3 ps     -61.3 / -28.1 ps
Flat FF hold                   -13.3 ps             not run              -16.4 ps             -25.8 ps
=============================  ===================  ===================  ===================  ===================

The flow's figures are from its final report, which still uses the router's
extraction. Flat timing (``make targets-flat``) passes skew and insertion. Its
setup and hold misses are all port paths (``res_rule[4]`` and ``pkt_wr_out``
outputs; hold on the ``u_bus_south`` inputs at SS and on ``scan_out`` at FF), which it
times against the mean of all registers, the slices' included (546.1 ps), where the
top's own sign-off sees only the spine's (about 562 ps); the bus inputs also lost the
hold buffers that the ECO took off on the top's own figures.

The slices were not rebuilt. Their full sign-off run on the 56% layout (slice_full_r4,
``signoff run signoff/acl_slice.toml -j 4``, 2 hours beside other runs) passed 28
checks, among them drc (3 of 3), lvs, slack (setup +14.7 ps, hold +13.0 ps), clocks
(port skew 15.4 ps), ir (0.71%), gatesim (24 of 24) and mutants, and failed only
``record``: runs/signoff.csv held the 54% layout's area and wire length. Those figures
were renewed with ``--only size,routing,bench --record`` and ``--only placement
--record`` and committed.

What is left
------------

Setup at SS misses by 21.9 ps on 29 endpoints: the bus inputs (``pkt_wr_in`` to
``u_bus_south``), whose strip buffer drives 35 fF of M7 over the slice, and the key
builder's header inputs. 14 slew misses at SS. The drop misses 1.5% by 0.22 points at
the south strip. Clock spacing in the product rules and the four nets into the slices'
clock pins, which the tree stage does not give the rule. Flat port timing as above. No
full sign-off run, and so no DRC verdict, has been made on the top this round.

The summing drop script (``make targets-ir``) was rerun on top_rH and the slice:
it reads 107.8% on VDD (43.3% in the slice, 64.5% at the slice pins), which is no
measurement. The router's drop analysis warns that 43 SRAM supply pins of the slice
have metal that no wire or via joins to a source (PSM-9101), and it puts 0.44 W on the
top's macros. Sign-off's own figures are 0.71% (slice) and 1.72% (top).
