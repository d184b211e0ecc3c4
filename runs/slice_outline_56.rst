Slice on the 56% outline
========================

The specification puts the partitions at 56% utilization, and the lock now bounds
the slice's die at 133,400 um2. The second round had sized the slice at 54% (409.2 x
347.0 um, 52.6% as routed), because global routing left 13 tracks of overflow at
the SRAM pins with 30 um channels. This round builds the slice at 56% and moves the
room that the channels need from the plain channels instead.

Outline
-------

The outline script now takes the cells' growth from the routed second round: 7,768
um2 of cells and taps against 5,420 um2 synthesized, a factor of 1.43 in place of
the planned 1.8. At 56% that gives 394.74 x 337.77 um (133,331 um2, 1.169:1). The
plain channels between back-to-back SRAM columns shrink from 5.4 um to 2.16 um,
since nothing is placed in them, so the four logic channels lose only 1.5 um each
(30.56 um against 32 um).

Pin-access band
---------------

The top reaches the slice's pins on M5 at its north edge. The slice now keeps a
band of 1.08 um under that edge free of its own M3, M4 and M6 wiring (routing
obstructions written before global routing), and has no rows within 4.32 um of the
edge, so only the port wires cross the band, straight on their M5 tracks. A first
try with a 2.16 um band and cells right under it left 275 router violations, 182 of
them at the band's lower edge, where the port wires of the middle 100 um had to
turn over the input registers:

.. code-block:: text

   Violations left: 59 Short on M6, 50 Lef58EolKeepOut on M4, 27 Metal Spacing on M4, ...
     31 at ( 232.41 335.46 ) - ( 232.88 336.22 ): an obstruction takes the tracks
     31 at ( 254.00 335.46 ) - ( 254.48 336.16 ): an obstruction takes the tracks

With the narrower band and the cell-free fan-out below it, the router reached zero
violations (591, 23, 0 over its passes).

The abstract is written from the routed slice's real shapes within 5 um of the north
edge, where the band is open but for the port wires, and with M1 to M6 closed
elsewhere. The same file serves the top's router, sign-off and the hand-off, and the
run-time copy with its obstruction cut back is gone. With the real shapes along
every edge, the top's global router used the gaps near the slices' other edges as
tracks and sent bus wires up to 23 um off their columns.

Timing aim
----------

The router can time every stage as it expects sign-off to, crosstalk included. We
tried it on the slice. From the floorplan on it read the routed slice's paths from
the SRAMs 400 ps worse than sign-off does, repair put in buffer chains on them, and
global routing ended at -270.6 ps with 92,705 cells and 57.6% utilization. On the
routed slice of this round, sign-off read -7.6 ps at SS where the aimed reading was
-408.8 ps and the plain one -0.7 ps, so the aim is not used.

ECO
---

A scripted ECO now follows detailed routing, as at the top: repair on extracted
wires at both corners, legalization of the new and resized cells only, and routing
of the nets they touch. Its margins are 20 ps for setup and 10 ps for hold. With
10 ps for setup, sign-off still read -1.1 ps on one input path (``lk_key[22]`` to
``in_key[22]``, through three hold buffers); with 20 ps its slack check passed
(36 of 36 items, build/signoff_runs/slice_r3_eco2).

Clock tree
----------

With LVT buffers the slice's latest register sat 392 ps behind its clock pin, and
the top's H reaches the pin at about 250 ps, so the latest slice register would
have been clocked at 640 to 675 ps against the insertion limit of 650 ps. The tree
now uses SLVT buffers: 270.1 to 325.0 ps behind the pin (mean 299.7 ps) on the
routed slice. Sign-off's slack, electrical and routing checks pass on that slice
(36, 13 and 5 items, build/signoff_runs/slice_r4).

Figures
-------

All at SS unless marked, from the flow's stage reports with the LVT tree; the last
column is sign-off (``signoff run signoff/acl_slice.toml --only slack``) on the slice
before the ECO. With the SLVT tree and the 20 ps ECO the flow reads +13.4 ps of
setup and +13.2 ps of hold at FF.

==========================  ==========  ==========  ==========  ==========  ==========
Figure                      Tree        Global      Routed      After ECO   Sign-off,
                                        route                   (10 ps)     routed
==========================  ==========  ==========  ==========  ==========  ==========
Setup WNS (ps)              +20.2       +1.9        -15.0       -5.3        -7.6
Hold WNS, FF (ps)           +10.0       -11.6       -3.0        +12.3       -6.4
Cells (no taps or fill)     55,256      58,480      58,480      59,013      58,480
Utilization                 55.6%       55.8%       55.8%       55.8%       -
Mean clock at flops (ps)    349.2       391.8       344.6       345.1       -
Router violations           -           -           0           0           -
==========================  ==========  ==========  ==========  ==========  ==========

The project's utilization check reads 56.04% on the routed slice (58,480 cells of
7,441 um2, 12,461 taps of 363 um2 and 66,912 um2 of SRAMs on 133,331 um2), within
half a point of the design point; it fails on a copy with a 5% wider die (53.37%).
