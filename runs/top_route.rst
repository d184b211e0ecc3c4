Top global and detailed route
=============================

``make grt-top`` routes the clock-tree database globally and repairs timing on the global
routes, ``make route-top`` routes it in detail, fills it and writes the final database,
DEF, netlist and parasitics, and ``make gds-top`` merges the GDS with the slice's. The
figures below are the build's (the run that sign-off read). From floorplan to GDS it took
about 5 minutes on 8 threads: floorplan and placement 1.5, tree 0.5, global route 0.7,
detailed route and finish 1.8, GDS 0.7.

Slice pins
----------

The first global route stopped at pin access::

  [WARNING DRT-0074] No access point for u_slice3/sr_valid (acl_slice).
  Error: global_route.tcl, 121 DRT-0073

The slice's routed abstract covers each of its layers with one obstruction over the
whole block (0, -0.023 to 401.706, 340.763 on M5), and its 533 signal pins lie inside it,
at the north edge on M5. The top now routes with a copy of the abstract
(``flow/harrier_acl/slice_lef.tcl``) whose M5 obstruction stops at the pins' lower edge,
340.656 um. In the slice's routed DEF nothing but the pin wires reaches that band. The
copy is the ``[[macro]]`` LEF of the top's sign-off. The slice's abstract script should
leave its pins out of the obstruction, and the copy can then go.

Key builder and the index SRAM
------------------------------

The next global route failed on congestion, with 117,742 tracks of overflow::

  [WARNING GRT-1285] 5457 nets must cross the edge of the area from (0.0, 0.0) to
  (110.0, 901.8) um, but at these settings the router counts 3623 tracks across it
  [INFO GRT-9011] Tightest area (127.7, 399.0) (130.0, 401.3) um: 441% of what detailed
  routing can fill

The index SRAM stands across the spine at x 110 to 130 um, with 12 um bands above and
below it. Of the 5,369 nets across x = 110 um, 846 came from ``u_key.byte_choice_1`` and
most of the rest were gates of the key builder's byte selection. The region rule (a gate
joins when more than half of its neighbours are in the region) never reached the inner
levels of that tree, whose neighbours are all gates outside any region, so the placer
put it east of the SRAM. ``regions.tcl`` now also puts into the west region every gate of
``TOP_ENCLOSED_MODULES`` (``u_key``) whose registers on both sides belong to those modules,
8,096 gates. Two broader tries were worse. Counting only neighbours already in a region
drew 18,205 cells into the west region and the placed top missed by 477 ps after global
route, and taking in every module's inner gates left control registers in ``u_ctrl`` 540
ps short at placement. With the build's rule 1,834 nets cross x = 110 um, and placement
met timing with ideal clocks (+18.4 ps, TNS 0).

=====================================  ============  ===========  ===========
Global route                           First         Neighbours   Build
                                                     in regions
=====================================  ============  ===========  ===========
Nets across x = 110 um                 5,369         not counted  1,834
Overflow, final (tracks)               117,742       522          3,407
Setup WNS at SS after repair (ps)      stopped       -477.2       -149.3
=====================================  ============  ===========  ===========

Global route is not clean. 3,407 tracks overflow, 2,596 of them on M6, around the
south-west corner of the index SRAM (the tightest gcell at 110.6, 375.1 um, 116%). The
open router's congestion picture did not finish in an hour on this layout and was
stopped. A plain picture of the layout stands in ``build/top_backend/grt_rudy.png``, and
the GUI left its estimated heat map empty, so no congestion picture was read.

Detailed route
--------------

The router ends with 247 markers after 8 rounds::

  [WARNING DRT-9910] 247 violations are left after 8 rounds; this layout does not close.
  violation type: Lef58EolKeepOut
    srcs: net:hdr_key[508] net:VDD
    bbox = (0.4000, 377.1780) - (0.4400, 377.1840) on Layer M4

All 247 are M4 end-of-line keep-outs between the inner ends of the west edge pins (0.4 um
long, so they end at x = 0.4 um) and VDD shapes just inside them, at y 340 to 500 um.
The pins must be shortened or the supply shape moved, in ``pins.tcl`` or ``pdn.tcl``. The
router also reports that 80 bus wires did not keep to M7 (``DRT-9860``, first
``bus_in_wire_0``), which breaks the bus's track plan and has to be looked at with
``report_net_routing``.

=====================================  ===========  ===========  ===========
Figure                                 Placement    Tree         Routed
=====================================  ===========  ===========  ===========
Setup WNS / TNS at SS (ps)             +18.4 / 0    -63.5 /      -159.7 /
                                       (ideal)      -61,224      -64,805
Hold WNS / TNS at SS (ps)              -0.1         +5.7         -17.0 / -190
Setup WNS at FF (ps)                   -            +48.2        +11.1
Hold WNS / TNS at FF (ps)              -            +0.8         -5.6 / -10.3
Register clock, mean / spread (ps)     -            741 / 81     713 / 58
Slice clock pins (ps)                  -            333          293
Cells (without taps and fill)          52,070       57,043       63,579
Cell area (um2)                        8,712        9,192        9,786
Router DRC markers                     -            -            247
=====================================  ===========  ===========  ===========

The routed figures are the final report's, on extracted wires with each corner's
parasitics. SLVT is 22.4% of the routed cells. The worst setup paths are the bus and
header port paths that ``top_clock_tree.rst`` describes.
