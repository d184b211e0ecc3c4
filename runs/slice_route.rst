Slice detailed route, GDS and views
===================================

The clean rebuild (``make grt-slice gds-slice views-slice``, from the floorplan)
took 12 minutes on 8 threads. The detailed router reached zero violations at
its tenth pass and held it to the end:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 59947.
   [INFO DRT-0199]   Number of violations = 2319.
   [INFO DRT-0199]   Number of violations = 38.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

ASAP7 has no antenna rules, so the stock antenna repair after global and
detailed routing has nothing to find, and sign-off's antenna check is N/A. The
platform has no metal fill rules either, so fill is the platform's filler and
decap cells in every gap of the rows. The GDS is merged by KLayout in the stock
flow, with the SRAMs left as empty cells (their GDS is not shipped).

==========================  =========  =========  =========
Figure                      Tree       Global     Routed,
                                       route      extracted
==========================  =========  =========  =========
Setup WNS, SS (ps)          -75.0      -72.9      -50.3
Setup TNS, SS (ps)          -99.1      -224.9     -682.8
Setup WNS, FF (ps)          +53.0      +60.3      +73.7
Hold WNS, SS (ps)           +15.4      +25.6      +26.5
Hold WNS, FF (ps)           +10.0      +1.2       +4.9
Overflow (tracks)           -          13         -
Router violations           -          -          0
Cells (no taps or fill)     55,789     59,750     59,750
Cell area (um2)             7,234      7,578      7,578
Utilization                 54.2%      54.4%      54.4%
Clock at flops, SS late     358-449    388-511    353-444
(ps, derated)
Mean clock arrival (ps)     380.6      424.4      382.1
==========================  =========  =========  =========

These are the flow's own figures, with both corners in one session and the
constraints as written after the tree. A session of its own at SS, with the
committed constraints read afresh on the routed database, shows more: the
mean-arrival reference moved to a register at 437 ps, and the input registers
behind the two input clock gates, clocked about 110 ps before it, miss by up to
73 ps on their port paths (``lk_key[79]`` to ``in_key[79]``, -72.8 ps). The
first sign-off run gives the binding figures.

The LEF abstract has the supply pins on M6 and all 533 signal pins on the north
edge. Each timing view is written in a session with one corner loaded, from the
functional constraints without a driving cell, on the extracted parasitics.

Not checked here: the views against the routed database at the top, the
congestion picture against the detailed routes, and KLayout's DRC, which runs
in sign-off.

Second round
------------

The rebuild of this round (``make grt-slice route-slice gds-slice views-slice``
from synthesis, then the views again with a typical corner added) routed to
zero router violations. The flow's figures:

==========================  =========  =========  =========
Figure                      Tree       Global     Routed,
                                       route      extracted
==========================  =========  =========  =========
Setup WNS, SS (ps)          +13.4      +15.8      +10.4
Setup TNS, SS (ps)          0.0        0.0        0.0
Setup WNS, FF (ps)          +123.7     +116.4     +105.1
Hold WNS, SS (ps)           +20.9      +15.6      +20.2
Hold WNS, FF (ps)           +10.0      +0.6       +9.7
Overflow (tracks)           -          0          -
Router violations           -          -          0
Cells (no taps or fill)     54,151     57,066     57,066
Cell area (um2)             7,173      7,423      7,423
Utilization                 52.2%      52.4%      52.4%
Clock at flops, SS late     329-397    351-485    311-399
(ps, derated)
Mean clock arrival (ps)     362.7      390.8      345.8
==========================  =========  =========  =========

The views are now written for SS, TT and FF, each in a session of its own,
since the top's sign-off also reads a typical view of the slice.
