Top, sixth round: the slices' supply and the top's first DRC verdict
====================================================================

This round starts from the committed layout of the fifth round (run so_end7, commit
e9cf384) and changes the top's sign-off configuration and the end of its ECO stage.
The slices are unchanged. All runs on this machine on 2026-12-24; each sign-off run
wrote into a folder of its own under ``build/signoff_runs``.

The top's DRC verdict on the fifth round's layout
-------------------------------------------------

``signoff run signoff/harrier_acl.toml --only drc -j 12`` (run drc_top1) ended after
9,323 s, the first verdict of the top's DRC deck. It ran on 1,440 of the die's 7,200
windows and failed one rule:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 9323 s
         fail rule/V7.M7.EN.1: 170 of 'Min. enclosure of V7 by M7 on at least two
              opposite sides : 11nm' at (395.23, 350.42) in harrier_acl, (216.34,
              879.62) in harrier_acl, (218.38, 879.62) in harrier_acl and 167 more;
              stock blocks have none
         note: the deck ran on 1440 of the die's 7200 windows; --seed draws others
         note: 541636 markers lie in 14 rules that stock blocks break too, and are
               not judged

All 170 markers lie at the ends of the grid's M7 straps: 107 at y 879.6 um and 53 at
y 895.6 um in the north strip, 10 at strap ends beside the slices. The grid generator
ends such a strap at the edge of the M8 strap it meets (for example the VSS strap at x
216.336 um runs from 879.600 to 895.600 um), and the V7 array of that crossing
(``via7_8_32_1600_21_1_78_78``, cuts to 796 nm from its centre, no M7 enclosure of its
own) then has 4 nm of M7 past its last cut, where the deck asks 11 nm.

The slices' current in the top's drop analysis
----------------------------------------------

The power check counts each slice with the power of its own run (1,083.7 mW for the
top in all, run so_end7), but the drop analysis gave the four slice instances no
current: run top_r13's analysis put 88.8 mW on the grid. The configuration now gives
each slice its recorded power (``macro_mw.acl_slice``, 249.1 mW, acl_slice power_mw in
runs/signoff.csv). With it, the fifth round's layout reads (run ir_slicepower, with
248.8 mW a slice, the figure of the slice's last full run):

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 2732 s
         fail drop/VDD: 17.56 % (at most 1.5), 123 mV at u_slice1 (602.154, 183.417)
         fail drop/VSS: 16.29 % (at most 1.5), 114 mV at u_slice0 (197.37, 183.033)

So the 1.72% of the fourth and fifth rounds was not the block's drop: it left out 92%
of the current.

The cause lay in the top's grid over the slices. The M7 straps are the only path from
the M8 and M9 mesh down to the slices' M6 supply pins, and from x 115 to 685 um (the
bus and the groups around it) they stopped at every slice edge: over the middle of
each slice there were 24 vias from M7 to the slices' M6 pins in each 50 um of width,
against 1,550 near the die's sides. The slices therefore took their current sideways
along their M6 pins from the die's sides, and the outer feed points carried up to 47
mA each where the middle ones carried under 1 mA. The grid generator leaves out a
strap wherever an obstruction stands on the next track, and the closures that keep
each bus wire on its own column over the slices (then made in the pin stage, before
the grid) stand beside every strap. Left free, the strap tracks over the slices were
taken by the router: in the fifth round's layout 496 bus wire pieces (167.5 mm) ran
on them.

Attempts
--------

1. The closures made after the grid (floorplan of a separate work tree). The straps
   then crossed the slices, with 1,488 to 1,550 vias to the M6 pins in every 50 um,
   but detailed routing left 1,103 violations (440 M7 shorts, two thirds of all
   markers on the bus wires that run down the channel between the slices, x 390 to
   410 um). With the channel kept without straps (its closures made before the
   grid, the rest after it), 1,644 were left, 524 of them M2 end-of-line markers in
   the spine's west end. Dropped at detailed routing; the bus would have to keep to
   its columns over the channel as well before the straps can be laid with the grid.
2. Straps laid after the last routing (kept). The ECO now ends with
   ``flow/harrier_acl/slice_straps.tcl``: on each strap track over each slice it
   lays the strap wherever no wire or via comes within 0.3 um along the track (the
   tracks beside it are closed over the slices), in pieces that cross at least one
   M8 strap and one M6 pin of their own net, with the grid's own vias at each
   crossing and the pieces' ends past the cuts by the enclosure. It also lengthens
   each grid strap end that stops within 11 nm of its last V7 cut. On the fifth
   round's routed database it laid 603 pieces (200.4 mm) with 37,654 vias to the
   slices' M6 pins and 14,040 to the M8 straps, and lengthened 449 strap ends (3
   left, with a wire too near). The routed signal wires are untouched.

Results
-------

=============================  ===================  ===================  ===================
Figure                         so_end7              straps1              straps2 (committed)
=============================  ===================  ===================  ===================
Slice current in the analysis  none                 249.1 mW a slice     249.1 mW a slice
Static drop VDD (sign-off)     1.72% (top_r13),     6.37%                6.37%
                               17.56% with it
Static drop VSS (sign-off)     16.29% with it       not run              5.30%
Setup SS (sign-off)            +3.0 ps              +0.8 ps              +0.8 ps
Hold SS (sign-off)             +0.03 ps             +0.03 ps             +0.03 ps
Electrical (slew, load)        13 of 13 pass        13 of 13 pass        13 of 13 pass
DRC                            V7.M7.EN.1, 170      not run              V7.M7.EN.1, 3
Flow's SS setup / hold         -1.0 / -10.0 ps      -2.5 / -10.0 ps      -2.5 / -10.0 ps
=============================  ===================  ===================  ===================

Run straps1 was built before the strap ends were lengthened; straps2 is the committed
layout (commit 7db4232, ``signoff run ... --only ir,slack,electrical,routing,lvs,drc,grid
--record -j 12``). In straps2 lvs (7 of 7, 3,478 s), routing (5 of 5, 4,380 s: no short
or open from the straps) and grid (7 of 7) passed as well, slack passed 36 of 36 items
at every corner and mode, and the drop's worst nodes are the slices' own supply
terminals:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 4380 s
   PASS  lvs          7 of 7 items passed, 3478 s
   OPEN  ir           0 of 2 items passed, 3658 s
         fail drop/VDD: 6.3721 % (at most 1.5), 44.6 mV at u_slice1 (602.154, 183.417)
         fail drop/VSS: 5.3033 % (at most 1.5), 37.1 mV at u_slice0 (197.37, 183.033)

Its DRC ran to the end (9,659 s) and failed the same rule at 3 places, against 170 on
the fifth round's layout; the three lie in the channel between slices 2 and 3 at the
north strip, where the ECO left 3 strap ends unlengthened for a wire nearby:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 9659 s
         fail rule/V7.M7.EN.1: 3 of 'Min. enclosure of V7 by M7 on at least two
              opposite sides : 11nm' at (396.56, 879.62) in harrier_acl, (398.61,
              879.62) in harrier_acl, (402.70, 879.62) in harrier_acl
         note: the deck ran on 1440 of the die's 7200 windows; --seed draws others
         note: 581067 markers lie in 14 rules that stock blocks break too, and are
               not judged

Its record was written: runs/signoff.csv now holds setup +0.8 ps (0.000837 ns).

The compliance report (``make compliance``) is unchanged by the straps: top 21
clock-spacing pairs on 10 nets and the 4 nets into the slices' clock pins without the
rule, slice 4 pairs.

Clock nets into the slices (product rule), an attempt not kept
--------------------------------------------------------------

The tree stage counts a net into a slice's clock pin as a leaf, so the four such nets
carry no double-spacing rule. In a separate work tree the ECO gave them the rule after
the routed tree was evened out, and laid them again with the ECO's own routing (a loop
over the clock nets whose inputs include an ``acl_slice`` pin, setting
``clock_double_space`` and adding them to the nets the ECO re-lays). The compliance
report then passed the rule on all 373 non-leaf clock nets and found 12 close pairs in
place of 21, and the router's final report read hold -6.2 ps in place of -10.0 ps; but
sign-off (run clockrule, ``--only slack,electrical``) read setup -6.9 ps on one bus input,
``pkt_wr_in[1035]`` into ``u_bus_south``, with hold +5.9 ps and electrical 13 of 13.
Not kept: the layout would need a setup fix on that input and its own full sign-off.

What is left
------------

- The drop: 6.37% on VDD and 5.30% on VSS against 1.5%. With the slices' current in
  the analysis the cells of the south strip read 10 to 29 mV and the spine's 1 to 19
  mV (run straps1), so the M8 and M9 mesh (1.6 um straps at 14.4 um for each rail,
  fed at points 50 um apart) is short as well as the straps over the slices: 176 of
  the 273 strap tracks over slice 0 within the bus's span still hold bus wires. Next:
  the bus held to its columns over the channel, so that the grid lays every strap,
  and wider M8 and M9 straps, which carry no signal.
- The summed drop script (``make targets-ir``, the router's analysis with its own power
  of 110 mW a slice) now reads a measurement: VDD 4.232% = slice 1.600% + top 2.633%,
  VSS 3.795% = slice 1.224% + top 2.571%, against 3% (it read 107.8% before the
  straps reached the slices; the slice's share there came from feeding it only at the
  few straps that then crossed it).
- DRC: 3 V7.M7.EN.1 markers at strap ends in the channel at the north strip, which
  the ECO left for a wire within its clearance; those ends need a via of fewer cuts or
  the wire moved.
- Clock spacing: 21 pairs at the top and the 4 nets into the slices' clock pins without
  the rule; the attempt above, the third on this rule, fixed the 4 nets and 9 pairs but
  cost 6.9 ps of setup on one bus input.
