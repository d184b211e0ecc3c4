Top, seventh round: where the top's drop arises, and the last strap ends
=========================================================================

This round starts from the committed layout of the sixth round (run straps2, commit
7db4232). It changes the end of the top's ECO stage for the three strap ends that DRC
still marked, studies where the top's static drop arises and what the grid could
gain, and makes a third attempt at laying every M7 strap over the slices. The slices
are unchanged. All runs on this machine on 2026-12-25.

The last short strap ends (DRC)
-------------------------------

Run straps2 left V7.M7.EN.1 at three places, (396.56, 879.62), (398.61, 879.62) and
(402.70, 879.62): three VSS straps in the channel at the north strip, 16 um long
(y 879.600 to 895.600 um), with a ``via7_8_32_1600_21_1_78_78`` array at each end
whose last cut stands 4 nm inside the strap's end, where the deck asks 11 nm. A signal
wire lies within the ECO's clearance of each end, so ``straps_mend_ends`` had not
lengthened them. It now gives the via at such an end one cut row fewer (a copy of the
grid's via with 20 rows, ``via7_8_32_1600_21_1_78_78_short``) and moves it half a cut
pitch (39 nm) away from the end: the last cut then stands 82 nm inside the strap, and
on the M8 side the array keeps the grid's own 4 nm. The ECO reran on the sixth
round's routed database (commit 79f4089):

.. code-block:: text

   [INFO FLW-0971] slice straps: 449 M7 strap ends lengthened past their V7 cuts, 6 vias given one cut row fewer for wires nearby, 0 left
   [INFO FLW-0969] slice straps: 603 M7 pieces, 200367.6 um, 37654 vias to the slices' M6 pins and 14040 to the M8 straps

Sign-off on the new layout (run viafix, ``signoff run signoff/harrier_acl.toml --only
ir,slack,electrical,routing,lvs,drc,grid --record -j 12``, 10,815 s for its DRC) found no
V7.M7.EN.1 marker and no other judged rule broken; the check's one failure was the
pending row of the three markers, which has nothing left under it and is removed:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 899 s
   PASS  electrical   13 of 13 items passed, 1760 s
   PASS  slack        36 of 36 items passed, 1763 s
   OPEN  ir           0 of 2 items passed, 3242 s
   PASS  lvs          7 of 7 items passed, 4150 s
   PASS  routing      5 of 5 items passed, 4713 s
   FAIL  drc          3 of 4 items passed, 10815 s
         fail pending/*: nothing fails under the pending row harrier_acl:drc: remove the row
         note: the deck ran on 1440 of the die's 7200 windows; --seed draws others
         note: 581064 markers lie in 14 rules that stock blocks break too, and are not judged

Slack, drop and the recorded figures are those of run straps2 (setup +0.8 ps and hold
+0.03 ps at SS, 6.37% on VDD and 5.30% on VSS): the ECO's timing work and its straps
are unchanged. The deck ran on 1,440 of the die's 7,200 windows, drawn by sign-off;
the other 5,760 have not been run.

==========================  =====================  ===================  ===================
Run (layout)                V7.M7.EN.1 markers     Other judged rules   Stock-rule markers
==========================  =====================  ===================  ===================
drc_top1 (so_end7)          170 (grid strap ends)  none                 541,636
straps2 (commit 7db4232)    3 (ends kept short)    none                 581,067
viafix (commit 79f4089)     0                      none                 581,064
==========================  =====================  ===================  ===================

Where the drop arises
---------------------

``make drop-study`` (``scripts/drop_study.tcl``, commit 2297353) sets the open
timer's drop analysis up as sign-off's ir check describes its reading of a layout:
the kit's resistances a square, each slice at its recorded power
(``macro_mw.acl_slice``, 249.1 mW), the block's M9 supply pins taken as plain wires
and the configuration's 288 feed points of each rail as the only sources. On the DEF
that sign-off wrote of the committed layout in run straps2 it reads 44.36 mV on VDD at
``u_slice1``, where sign-off read 44.6 mV. Each variant below changes one thing in
the analysis's copy of the layout (VDD; a factor of 0.01 on a layer's resistance
takes that layer almost out of the drop):

==============  ==============================================  =========  ======================
Variant         Change in the analysis's copy                   u_slice1   Worst (where)
==============  ==============================================  =========  ======================
base            none                                            44.36 mV   6.34% (u_slice1)
pins56          M5 and M6 resistance x 0.01                     13.12 mV   1.87% (u_slice1)
mesh            M8 and M9 resistance x 0.01                     20.33 mV   2.90% (u_slice1)
fill            every strap track over the slices filled        33.52 mV   4.79% (u_slice1)
                (496 pieces, 166.4 mm, 31,245 vias to M6)
w9max           a 2.0 um shape on each M9 strap (the widest)    42.21 mV   6.03% (u_slice1)
w89             a 5.6 um shape on each M8 and M9 strap          29.17 mV   4.17% (u_slice1)
w89fill         w89 and fill                                    18.23 mV   2.60% (u_slice1)
split           the slice's 378 M6 supply pin shapes cut into   15.44 mV   2.34% (hold30051)
                8 pieces each, the same metal
split_fill      split and fill                                  13.01 mV   2.31% (clkbuf_leaf_324_clk)
split_w89fill   split, w89 and fill                              5.89 mV   1.26% (clkbuf_leaf_324_clk)
==============  ==============================================  =========  ======================

Each variant is one run of ``make drop-study STUDY=NAME`` with its settings on that DEF
(``TARGETS_TOP_DEF=build/signoff_runs/straps2/layout/final.def``), VDD only, about 13
minutes and 7 GB each. The study's figures are no sign-off figures.

How the analysis loads a slice
------------------------------

In sign-off's own current file of run straps2 (``ir/VDD.current.csv``), the current
along each of the slice's M6 supply pins grows towards the slice's centre line from
both sides. On the pin at y 183.417 um in ``u_slice1`` it carries 0.29 mA at x 573.7
um, 0.62 mA at 579.9 um and 1.09 mA at 602.154 um from the west, and 1.17 mA there
from the east: each strap crossing adds current, and the whole pin's share of the
slice's power leaves at one node, at x 602.154 um, the middle of the pin and of the
slice. The analysis thus puts each slice's 356 mA on a line of 62 points down the
slice's middle per rail. In the slice the current is drawn by cells and SRAMs all over
its area, and the slice's own grid (rails on M1 and M2, straps on M5 and M6) carries
it there; the slice's own sign-off judges that grid.

The variant ``split`` shows how much the reading depends on this: the same metal,
with each M6 supply pin shape of the slice abstract cut into eight pieces in the
analysis's copy of the LEF, reads 15.44 mV at ``u_slice1`` in place of 44.36 mV, and
16.35 mV (2.34%) at worst, at a top cell. The abstract is left as it is: it is true,
and cutting its pins to move the analysis's current would change no metal.

Attempts on the drop
--------------------

1. The bus closures made after the grid, so that the grid generator lays the straps
   over the slices (sixth round, runs/top_supply.rst): detailed routing left 1,103
   violations, and 1,644 with the channel kept free of straps. Dropped.
2. The straps laid after the last routing on every strap track that the routed wires
   leave free (sixth round, kept): 17.56% to 6.37% on VDD and 5.30% on VSS.
3. The strap tracks over the slices closed for routing (this round, a separate work
   tree). Before global route, every stretch of strap track over a slice that the
   grid left empty took a track-wide closure like the bus closures (1,098 stretches,
   370.6 mm), to come off in the ECO before the straps are laid. Global route ended
   with 891 tracks of overflow on 881 gcell edges, 16 of them short of tracks (the
   kept flow: 3,793 on 3,711, none short), and setup at global route read -106.5 ps
   where the kept flow reads -51.5 ps. The first pass of detailed routing left
   109,885 violations, 84,741 of them M7 shorts, where the kept flow's first pass
   leaves 8,369 (616 on M7). Stopped there: over the slices the bus needs the strap
   tracks, since the closures leave each bus bit only its column and the track west
   of it.

The M8 and M9 mesh carries a third to a half of the drop (variant ``mesh``), but it
cannot grow over the bus. The deck allows M8 and M9 up to 2 um wide (M8.W.5, M9.W.5),
so more copper means more straps, and M8 lies right above the bus wires on M7. With
the kit's extraction rules (``STUDY_EXTRACT=1``) the 2,176 bus wire nets carry:

============================  ==================  ===================
Grid                          Bus wire, mean      Bus wire, largest
============================  ==================  ===================
as built (1.6 um straps)      34.14 fF            37.40 fF
M8 at 2.0 um                  34.87 fF (+2.1%)    38.18 fF
M8 at 5.6 um                  39.58 fF (+15.9%)   43.15 fF
M9 at 2.0 um                  34.23 fF (+0.26%)   37.39 fF
M9 at 5.6 um                  34.90 fF (+2.2%)    39.23 fF
============================  ==================  ===================

Run straps2 met setup by 0.8 ps on those bus paths, so no strap can be added over the
bus. M9 at its widest (2.0 um in place of 1.6 at the same pitch) loads the bus by
0.26% and gains 2.15 mV (variant ``w9max``), a change of the grid for a later round.

What limits the drop
--------------------

With the analysis as it loads a slice, the top reads 44.4 mV, and with the slices'
current spread (``split``) 16.4 mV, both against 10.5 mV (1.5% of 0.7 V). In both
readings the mesh is the largest part, and the only variant that comes under the
limit spreads the current, fills every strap track and gives M8 and M9 3.5 times the
copper (``split_w89fill``, 8.83 mV). The bus takes what that would need: the strap
tracks over the slices (attempt 3) and the M8 area over its wires (15.9% more
capacitance at 5.6 um, where its setup margin is 0.8 ps). The drop stays open in
``signoff/pending`` with these figures. Three attempts on the strap tracks have been
made; the mesh needs more setup margin on the bus paths first, in a
later round.
