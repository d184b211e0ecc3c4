Top scan chains, constant outputs and scan port timing
=======================================================

These fixes come before the top's clock tree. They touch the stitcher that both levels
share (``flow/common/scan_stitch.tcl``), the top's constraints and its sign-off
configuration.

Constant outputs
----------------

Synthesis drives ``scan_out[7:0]``, ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` from one
tie cell, and the floorplan's buffer removal leaves all ten ports on the tie's net. The
stitcher took each scan output off that net and removed the tie as soon as it had no
other cell on it, without looking at the ports still there. The two AXI bits were then
undriven, which the equivalence check refused and the early run reported as::

  fail endpoints/func: 2 endpoints are unconstrained: s_axi_bresp[0], s_axi_rresp[0]

The stitcher now removes a tie only when neither a cell nor a port is left on its net.
The two bits are constant by the specification, since BRESP and RRESP only answer OKAY
(0) or SLVERR (2), so the sign-off configuration lists them under ``[[allow]]`` as
``constant_output``. Their output delay is the one of every other AXI4-Lite output.

Chains by clock
---------------

The shared stitcher cut all scan flops into stripes by x, so chain 7 of the top mixed
``aclk`` and ``clk`` flops, and the early run found an unbounded crossing inside it::

  fail crossings/func: aclk to clk: no bound on the paths to u_bus_north.q[738]$_DFF_P_/SI

The stitcher now traces each flop's clock pin back through clock gates and buffers to
its clock port and stitches each clock's flops on their own. ``SCAN_CLOCKS = clk 7 aclk 1``
gives chains 0 to 6 to ``clk`` and chain 7 to ``aclk``. ``SCAN_PORT_EDGE = west`` cuts the
stripes along y, and each chain runs east in its lower half and back west in its upper
half, so it starts and ends at the scan ports on the west edge. Without ``SCAN_CLOCKS``
every scan flop must share one clock, or the stitcher stops (FLW-926), and the default
edge is north, as the slice has it. On the slice's stitched placement the new script
gives the same 16 chains, flop for flop. The checks on bad settings were seen to stop
the run: a count that does not add up (FLW-927) and two clocks without ``SCAN_CLOCKS``.

=========================  =====================  ===========================
Chain                      Clock                  Flops (RTL drop of 10:30)
=========================  =====================  ===========================
0 to 6                     ``clk``                11,878 in seven, 1,697 at most
7                          ``aclk``               158
=========================  =====================  ===========================

Scan ports in functional mode
-----------------------------

The functional constraints kept ``set_false_path -setup`` on the scan ports. Timed as
ports with no outside delay instead, the slice chain inputs missed after the clock tree
by up to 370 ps, for example ``scan_in[39]`` to ``u_slice1/scan_in[15]``, 700 um from
the west pins through 18 buffers, against 360 ps left behind the slice's early clock.
The exception therefore stays, with its reason in the SDC. It holds only while
``scan_en`` is low, so the testbench has to check that ``scan_en`` stays low in every
functional run. Hold on the scan ports stays checked.

Typical view of the slice
-------------------------

``make slice-tt-view`` writes ``build/acl_slice/abstract/acl_slice_TT.lib`` from the
slice's routed database and parasitics, in a session of its own, as the slice build
writes its slow and fast views. ``[[macro]] acl_slice`` names it as the typical view, so
the 10% derate for a slow view standing in as typical no longer applies to the slices.
It took 5 s. Its clock insertion is 235 to 312 ps against 309 to 408 ps at SS.
