Top floorplan
=============

The floorplan of ``harrier_acl`` is built from the slice's placement-stage
abstract (401.706 x 340.74 um) and the synthesized top (35,015 cells, 11,226 registers in
the fourth RTL drop). ``make floorplan-top`` takes about 10 s. The outline script reports::

  [INFO FLW-0940] top: slices 401.706 x 340.740 um, 10.422 um apart; spine 190.08 um
  (SRAM 166.60 um and two bands of 11.74 um); bus strips 15.12 um; die 813.834 x 901.800 um
  [INFO FLW-0944] bus: 1088 bits on M7 from x 127.504 to 684.048 um
  [INFO FLW-0949] grid: M7 straps of 0.032 um, VDD every 2.048 um from x 0.272, VSS 1.024 um
  to the east of each

Outline
-------

The die follows the slice abstract. With the plan's 405 x 345 um slice the sum is
15 + 345 + 190 + 345 + 15 = 910 um (the design review found 920 for a 350 um slice). The
real slice gives 15.12 + 340.74 + 190.08 + 340.74 + 15.12 = 901.80 um. The strips and
the spine are rounded up to whole rows, and the right slices stand on the 0.432 um grid
that the sites and the slices' M5 pin tracks share, so the gap is 10.422 um.

=================== ============ =============
Figure              Plan         This build
=================== ============ =============
Slice               405 x 345    401.7 x 340.7
Die width           820          813.8
Die height          910          901.8
Spine               190          190.08
=================== ============ =============

Bus and straps
--------------

The product rule reserves M7 tracks 2, 6, 10 and so on (3,179 of them). Bus bits and
straps take the middle track of each group of three free tracks, so every one of them is
two tracks from the reserved wires and four tracks from its neighbours. A first plan
packed the bits into 280 um, which leaves the inner part of each slice without M7 straps.
The build uses units of 8 groups (2.048 um): VDD, bit, free, bit, VSS, bit, free, bit. The
1,088 bits spread over 557 um, and both supplies have a strap every 2.048 um over the
whole die, 401 VDD and 400 VSS straps, which land on every M6 supply pin of the slices.

Supply pins
-----------

The grid generator put the ends of the M1, M2, M6 and M8 stripes at the die edge into
the supply pins as well (3,560 shapes). ``supply_pins.tcl`` keeps only the M9 straps,
and ``make check-top`` then passes all its targets.

Not checked yet: the grid's DRC (V6 and V7 cut spacing on the 32 nm straps), the drop
analysis, and the M8 and M9 widths against a drop figure.
