HARRIER-ACL integration notes
=============================

HARRIER-ACL is delivered as one hardened block, ``harrier_acl``, of about
820 x 910 um. It contains four copies of the hardened slice ``acl_slice``
around a horizontal spine, and the chip places sixteen copies of the block,
one per port group. The block takes two clocks and two resets from the chip,
one packet header a cycle on the header port, register traffic on an AXI4-Lite
slave, and the packet buffer's write bus, which it passes from its south edge
to its north edge with two register stages. What the ports do is specified in
HARRIER-ACL interface. The floorplan and the budgets behind these notes are
derived in HARRIER-ACL plan.

Clocks
------

=========  ==========  ===================================================  ===========================================
Clock      Period      Source                                               Drives
=========  ==========  ===================================================  ===========================================
``clk``    714 ps      chip clock unit                                      lookups, slices, registers, table access,
                                                                            bus ranks
``aclk``   1,428 ps    chip clock unit, ``clk`` divided by two, rising      AXI4-Lite front end only
                       edges aligned with every other ``clk`` rising edge
=========  ==========  ===================================================  ===========================================

The two clocks are timed as synchronous. Inside the block the ``aclk`` root
gets a delay that matches the ``clk`` arrival at the bridge registers, so the
two trees agree where the front end meets the ``clk`` side. What is left is the
offset between the two clock ports, which only the chip's clock unit and its
wiring set.

We allow the rising edges of ``clk`` and ``aclk`` to differ by at most 30 ps at
the block's ports, either way. The SDC carries it as inter-clock uncertainty
on top of the specification's own.

=====================  =========  ===========  ==========
From                   To         Setup (ps)   Hold (ps)
=====================  =========  ===========  ==========
``aclk``               ``clk``    21 + 30      8 + 30
``clk``                ``aclk``   43 + 30      8 + 30
=====================  =========  ===========  ==========

The figure is a small share of the margins of the crossing paths. The tightest
setup window between the two clocks is one ``clk`` period, and 30 ps is about
4% of its 714 ps. The crossing paths are short flop-to-flop paths at the west
end, so setup keeps most of the window. On hold, the 38 ps is close to what a
DFFHQNx1 gives by its own clock-to-output at FF (about 34 ps), so a crossing
path needs at most one or two hold buffers of about 13 ps each. That is a few
hundred cells on the roughly 90 bits of the request and the response. A larger
offset would cost more buffers on every crossing bit and a share of the setup
window of the AXI paths as well, so the chip should keep the divider's output
matched to the undivided clock within this figure.

In shift mode both clocks run at 200 MHz (5,000 ps), and both clocks must run
during either reset.

Resets
------

=============  ======  ========  =============================================
Reset          Clock   Active    Minimum length, with both clocks running
=============  ======  ========  =============================================
``rst_n``      clk     low       8 ``clk`` cycles (4 ``aclk`` cycles)
``aresetn``    aclk    low       4 ``aclk`` cycles (8 ``clk`` cycles)
=============  ======  ========  =============================================

The chip may assert and release either reset at any time with respect to
either clock. Each reset pin reaches only two-flop synchronizers, one in each
domain, which synchronize its assertion as well as its release. Every ready
output is a flop on its port's clock and falls at the third edge after the
reset pin falls, before the logic behind it is reset. The minimum lengths
cover the synchronizers and the reset pipelines of both domains, and both
clocks must run during the reset for the logic to clear. At power-up the
chip holds both resets for at least these lengths with both clocks running.

``rst_n`` alone does not reset the AXI4-Lite front end, whose readies are low
only while the ``clk`` domain is in reset, and ``aresetn`` alone leaves lookups
going. No table is cleared by a reset, and after ``rst_n``
``hdr_ready`` stays low until software sets ``CTRL.ENABLE``. The bus ranks have
no reset, so the bus keeps flowing through either reset. The outcome of each
case is given in HARRIER-ACL interface, section Clocks and resets.

Pins
----

The die's south edge is y = 0 and its west edge x = 0. The spine lies between
y = 360 um and y = 550 um.

=========================  ==========================================  ======  ==================================
Side                       Ports                                       Pins    Layer
=========================  ==========================================  ======  ==================================
West end of the spine      ``hdr_valid``, ``hdr_key[511:0]``,          514     M4 and M6
                           ``hdr_ready``
West end of the spine      ``s_axi_*``                                 114     M4 and M6
West end of the spine      ``clk``, ``aclk``, ``rst_n``, ``aresetn``   4       M4 and M6
West end of the spine      ``scan_en``, ``scan_in[71:0]``,             145     M4 and M6
                           ``scan_out[71:0]``
East end of the spine      ``res_valid``, ``res_hit``, ``res_error``,  49      M4 and M6
                           ``res_rule[13:0]``, ``res_action[31:0]``
South edge, mid-die        ``pkt_wr_in[1087:0]``                       1,088   M7, x = 236 to 584 um
North edge, mid-die        ``pkt_wr_out[1087:0]``                      1,088   M7, x = 236 to 584 um
=========================  ==========================================  ======  ==================================

The 777 west pins share the spine's 190 um of edge, about one pin every
0.25 um over two layers. Each bus bit has its own group of four M7 tracks, and
after every four bus groups comes a group that carries a VDD or VSS strap.
``pkt_wr_out[k]`` leaves at the same x as ``pkt_wr_in[k]`` enters, so the chip's
bus runs straight across the block. Inside, every bus pin has its own port
buffer in a 15 um strip of rows along the die edge, and the wire between that
buffer and the register rank is unbuffered.

One M7 track in four, spread evenly across the block, is left free for
chip-level nets. The block's own signals route up to M7, and its supply mesh
is on M8 and M9, where the chip connects to it.

Port budgets
------------

The budgets are the specification's. Each is the outside share of the cycle
and counts from the mean clock arrival at the port registers, and the AXI4-Lite
port counts from ``aclk``. The inside share is what the block keeps after the
setup uncertainty.

=====================  ===========================  =======  ============  ============
Interface              Ports                        Clock    Outside (ps)  Inside (ps)
=====================  ===========================  =======  ============  ============
Header in              ``hdr_valid``, ``hdr_key``   clk      321           372
Ready out              ``hdr_ready``                clk      286           407
Results out            ``res_*``                    clk      357           336
Bus in                 ``pkt_wr_in``                clk      393           300
Bus out                ``pkt_wr_out``               clk      393           300
AXI4-Lite in and out   ``s_axi_*``                  aclk     571           814
=====================  ===========================  =======  ============  ============

The minimum delays outside are 0 ps, so the block meets hold at its ports with
data that changes right at the clock edge. The port registers are balanced to the
slices' mean register arrival, about 560 ps after the ``clk`` port, and the
block's Liberty views carry that insertion in their arcs.

Scan
----

``scan_en`` selects the scan inputs of every flop and enables every clock gate.
Both modes hold it constant, so its changes are not timed, and the tester
should change it while the clocks are stopped or allow a full shift cycle for
it to settle. Shift runs at 200 MHz on both clocks. Capture cycles run in
functional mode.

=================  ======  =========================================  =======  ===============
Group              Chains  Scan ports                                 Clock    Flops per chain
=================  ======  =========================================  =======  ===============
Top, ``clk``       7       ``scan_in[6:0]``, ``scan_out[6:0]``        clk      from the layout
Top, ``aclk``      1       ``scan_in[7]``, ``scan_out[7]``            aclk     from the layout
Slices             64      ``scan_in[71:8]``, ``scan_out[71:8]``      clk      from the layout
=================  ======  =========================================  =======  ===============

Slice k has the 16 chains ``scan_in[8+16k+15:8+16k]``. The chains are stitched
by location, so their lengths are known only from the placed layout. SDFHx1
has only a QN output, so each flop inverts what it passes on. A bit that
enters a chain of N flops leaves it inverted if N is odd, and the flop at
position n (counted from 1 at ``scan_in``) holds the value shifted in,
inverted n - 1 times. The reset synchronizers are not in the chains.

Abstracts
---------

Both levels are delivered with the same set of views, built from the routed
database.

==============  =================================================================
View            Notes
==============  =================================================================
LEF             outline, signal and supply pins, and obstructions
Liberty         one file per corner (SS, TT and FF)
Netlist         Verilog with scan, as routed
SPEF            parasitics of the routed database
SDC             ``func`` and ``shift``
GDS             the slice alone, and the top with the four slices merged
==============  =================================================================

Each Liberty view is written in a session with one corner, because with
several corners loaded every view gets the slow clock-to-output. It is written
from an SDC without a driving cell on the clock port, since that cell's delay
would be counted into every arc (about 25 ps on ASAP7).

Not provided yet
----------------

No level has been routed yet, so none of the views above exists. The chain
lengths, the exact pin positions and the power figures come with the first routed
database. The 30 ps clock offset is a proposal until the chip's clock unit
confirms it. The block is not signed off, and its RTL is not frozen.
