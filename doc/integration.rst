HARRIER-ACL integration notes
=============================

HARRIER-ACL is delivered as one hardened block, ``harrier_acl``. It contains
four copies of the hardened slice ``acl_slice`` around a horizontal spine, and
the chip places sixteen copies of the block, one per port group. The block
takes two clocks and two resets from the chip, one packet header a cycle on
the header port at the spine's west end and register traffic on an AXI4-Lite
slave beside it. Results leave at the spine's east end. The packet buffer's
write bus enters on the south edge and leaves on the north edge two register
stages later. What the ports do is specified in HARRIER-ACL interface, and the
floorplan and budgets behind these notes are derived in HARRIER-ACL plan.

The planned outlines, as the floorplan scripts derive them at 56% slice
utilization, are 394.74 x 337.77 um for the slice and 799.52 x 895.86 um for
the block. Positions below are plan values for these outlines, and the run
records in runs/ hold the measured ones.

Clocks
------

===========  =========  ============================================  ===========================================
Clock        Period     Source                                        Drives
===========  =========  ============================================  ===========================================
``clk``      714 ps     chip clock unit                               lookups, slices, registers, table access,
                                                                      bus ranks
``aclk``     1,428 ps   chip clock unit, ``clk`` divided by two,      AXI4-Lite front end only
                        rising edges aligned with every other
                        ``clk`` rising edge
===========  =========  ============================================  ===========================================

Both clocks enter at the spine's west end, ``aclk`` 0.432 um north of
``clk``. The block takes ``aclk`` itself from the chip and needs no phase
signal, because the AXI request and response cross to ``clk`` by toggles with
held data. Inside the block a trunk on M5 to M7 runs along the spine, and the
four slice clock pins get an H of inverters of their own from the port. The
spine's registers, the port registers included, are balanced to the slices'
mean register arrival. The plan puts that about 560 ps after the ``clk`` port,
against the specification's limit of 650 ps. In the top's second round the
clock pins of the registers were reached between 553.4 and 645.5 ps at SS
(``make targets-flat``, runs/top_second_round.rst).

The two clocks are timed as synchronous. Inside the block the ``aclk`` root
gets a delay that matches the ``clk`` arrival at the bridge registers, so the
two trees agree where the front end meets the ``clk`` side. What is left is
the offset between the two clock ports, which only the chip's clock unit and
its wiring set.

We allow the rising edges of ``clk`` and ``aclk`` to differ by at most 30 ps
at the block's ports, either way. The SDC of each mode adds it to the
capturing clock's own uncertainty on every path between the two clocks.

=============  =============  ==================  ===============
From           To             Setup (ps)          Hold (ps)
=============  =============  ==================  ===============
``aclk``       ``clk``        21 + 30 = 51        8 + 30 = 38
``clk``        ``aclk``       43 + 30 = 73        8 + 30 = 38
either, shift  either, shift  150 + 30 = 180      8 + 30 = 38
=============  =============  ==================  ===============

The figure is a small share of the margins of the crossing paths. The
tightest setup window between the two clocks is one ``clk`` period, because
an ``aclk`` edge falls on every other ``clk`` edge, and 30 ps is about 4% of
its 714 ps. With the capturing clock's own uncertainty a path from ``aclk`` to
``clk`` keeps 663 ps and one from ``clk`` to ``aclk`` keeps 641 ps. The
crossing paths are short flop-to-flop paths at the west end, so setup keeps
most of the window. On hold, the 38 ps is close to what a DFFHQNx1 gives by
its own clock-to-output at FF (about 34 ps), so a crossing path needs at most
one or two hold buffers of about 13 ps each. The crossing has about 85 bits
(48 of request, 34 of response and the link status), so that is fewer than
200 cells. A larger offset would cost more buffers on every crossing bit and
a share of the setup window of the AXI paths as well, so the chip should keep
the divider's output matched to the undivided clock within this figure.

In shift mode both clocks run at 200 MHz (5,000 ps) with their edges aligned.

Resets
------

=============  ======  ======  ======================================  =====================
Reset          Clock   Active  Minimum length, both clocks running     Synchronized into
=============  ======  ======  ======================================  =====================
``rst_n``      clk     low     8 ``clk`` cycles (4 ``aclk`` cycles)    ``clk`` and ``aclk``
``aresetn``    aclk    low     4 ``aclk`` cycles (8 ``clk`` cycles)    ``aclk`` and ``clk``
=============  ======  ======  ======================================  =====================

The chip may assert and release either reset at any time with respect to
either clock. Each reset pin reaches two-flop synchronizers, one in each
domain, which synchronize its assertion as well as its release, and
``aresetn`` also reaches the ``BVALID`` and ``RVALID`` registers. Pipelined
synchronous resets then reach the spine and the slices, so both clocks must
run during a reset for the logic to clear. At power-up the chip holds both
resets for at least these lengths with both clocks running.

Every ready output is a flop on its port's clock. It falls at the third edge
of that clock after the reset pin falls, before the logic behind it is reset,
so a master and the block always agree on whether a transfer took place.

=====================  ================================  ================================
                       ``rst_n`` alone                   ``aresetn`` alone
=====================  ================================  ================================
``hdr_ready``          0 from the third ``clk`` edge,    unchanged, lookups go on
                       and after release 0 until
                       software sets ``CTRL.ENABLE``
Response valids        unchanged                         ``BVALID`` and ``RVALID`` 0 from
                                                         the first ``aclk`` edge while
                                                         ``aresetn`` is low
AXI readies            0 from the third ``aclk`` edge    0 from the third ``aclk`` edge
                       until the ``clk`` domain is out   until ``aresetn`` is seen
                       of reset                          released in both domains and
                                                         the table access engine is idle
Cleared                lookup pipeline, issue queue,     AXI front end, from the fourth
                       table access engine,              ``aclk`` edge
                       configuration and registers,
                       from the fifth ``clk`` edge, and
                       the slices one edge later
AXI request in flight  answered once with SLVERR, see    completes if the ``clk`` side
                       HARRIER-ACL interface, section    had taken it, with no response,
                       ``rst_n`` alone                   and is dropped otherwise
``STATUS.CLK_RESET``   set                               cleared
=====================  ================================  ================================

No table is cleared by a reset, and the bus ranks have no reset, so
``pkt_wr_out`` keeps following ``pkt_wr_in`` through either reset. The full
outcome of each case, both resets together and the first cycle after a reset
are given in HARRIER-ACL interface, section Clocks and resets.

The minimum lengths are derived in ``rtl/acl_reset.sv`` with both clocks
running and the pin changing just after an ``aclk`` edge, counted in ``clk``
edges. For ``aresetn`` the ``aclk`` half of the request toggle clears at edge 8,
and the ``clk`` side sees that at edge 10. The ``clk`` half must still be
held in reset then. For a length of L ``clk`` cycles it is held up to edge
L + 2, so ``aresetn`` needs at least 8 ``clk`` cycles. For ``rst_n`` the
toggles alone need 4 ``clk`` cycles, and the ``aclk`` copy must also capture
the pin within a full ``aclk`` period and stay asserted until the cleared
response toggle reaches the front end at edge 8. We keep 8 ``clk`` cycles,
which covers both with margin.

That derivation assumes both domains see a change of the pin within the same
``clk`` cycle or the next. The SDC of both modes therefore bounds the wire
from each reset port to the first stages of its two synchronizers, and from
``aresetn`` to the ``BVALID`` and ``RVALID`` registers, with ``set_max_delay
357`` (half a ``clk`` period, clock latency ignored) and does not check hold
on it. The valids therefore fall at the first ``aclk`` edge that comes at least
half a ``clk`` cycle after ``aresetn`` falls.

Pins
----

The die's south edge is y = 0 and its west edge x = 0. The spine lies between
y = 352.89 um and y = 542.97 um, and its middle is at y = 447.93 um.

==================  ==========================================  ======  ======  ==================================
Side                Ports                                       Pins    Layer   Position (plan)
==================  ==========================================  ======  ======  ==================================
West, spine         ``clk``                                     1       M4      y = 447.93 um
West, spine         ``hdr_valid``, ``hdr_ready``,               514     M4      y = 447.64 down to 373.77 um
                    ``hdr_key[511:0]``
West, spine         ``rst_n``, ``aclk``, ``aresetn``,           262     M4      y = 448.22 up to 485.80 um
                    ``s_axi_*``, ``scan_en``,
                    ``scan_in[71:0]``, ``scan_out[71:0]``
East, spine         ``res_valid``, ``res_hit``, ``res_error``,  49      M4      y = 444.47 to 451.39 um
                    ``res_rule[13:0]``, ``res_action[31:0]``
South, mid-die      ``pkt_wr_in[1087:0]``                       1,088   M7      x = 121.36 to 677.90 um
North, mid-die      ``pkt_wr_out[1087:0]``                      1,088   M7      x = 121.36 to 677.90 um
Over the die        ``VDD``, ``VSS``                            straps  M9      see Upper layers and supply
==================  ==========================================  ======  ======  ==================================

The edge pins are 0.4 um long and stand three M4 tracks (0.144 um) apart, in
the order listed, with ``hdr_key`` and the scan bits in ascending bit order
away from ``clk``. The 777 west pins take about 112 um of the spine's 190 um.
``pkt_wr_out[k]`` leaves at the same x as ``pkt_wr_in[k]`` enters, so the
chip's bus runs straight across the block. Inside, every bus pin has its own
port buffer in a strip of rows 15.12 um high along the die edge, and the wire
between that buffer and its register rank (about 353 um) is unbuffered.

The slice has every signal pin on its north edge, on M5, where it faces the
spine. Slices 0 and 1 sit at the bottom in R0 and slices 2 and 3 at the top in
MX, 10.04 um apart. A band 2.16 um deep runs under the slice's north edge with
no rows and no M3, M4 or M6 wiring of the slice, so that only the port wires
cross it, straight on their M5 tracks, and the top can reach every pin from
above. The middle 100 um of the edge (x = 147.37 to 247.37 um in the slice)
holds the lookup inputs and the table access controls beside ``clk``, so that
their input registers sit where the key fans out to all four channels. The
pin placer puts the other pins along the edge, at least 5 um from its
corners. The slice's supply pins are its M6 straps.

==================  ==================================================  ======  ======  =====================================
Group               Ports                                               Pins    Layer   Position
==================  ==================================================  ======  ======  =====================================
Clock               ``clk``                                             1       M5      middle of the north edge
Lookup in           ``lk_valid``, ``lk_bucket[5:0]``,                   135     M5      middle 100 um of the north edge
                    ``lk_key[127:0]``
Table access in     ``ta_valid``, ``ta_write``                          2       M5      middle 100 um of the north edge
Table access in     ``ta_sram[5:0]``, ``ta_addr[5:0]``,                 270     M5      north edge
                    ``ta_quarter[1:0]``, ``ta_wdata[255:0]``
Table access out    ``ta_rvalid``, ``ta_rdata[63:0]``                   65      M5      north edge
Result out          ``sr_valid``, ``sr_hit``, ``sr_prio[11:0]``,        26      M5      north edge
                    ``sr_entry[5:0]``, ``sr_bucket[5:0]``
Reset, test         ``rst_n``, ``scan_en``, ``scan_in[15:0]``,          34      M5      north edge
                    ``scan_out[15:0]``
Supply              ``VDD``, ``VSS``                                    straps  M6      5.4 um pitch over the whole slice
==================  ==================================================  ======  ======  =====================================

Upper layers and supply
-----------------------

M7 is vertical with a 64 nm pitch. The product rule leaves one M7 track in
four, spread evenly, to chip-level nets. The block reserves the tracks at
x = 0.144 + 0.256k um over the whole die height from the floorplan on, and
none of its own wires use them. Chip-level nets may cross the block on these
tracks and on no other M7 track.

The three tracks between two reserved ones form a group, and the block runs
its long M7 wires on the middle track of a group, two tracks from any other
wire. Groups come in units of eight (2.048 um), which hold in turn a VDD
strap, a bus bit, a free group, a bus bit, a VSS strap, a bus bit, a free
group and a bus bit.

================  ===========================================================
Use of M7         Tracks
================  ===========================================================
Reserved          every fourth track, x = 0.144 + 0.256k um, left to the chip
Power straps      32 nm wide, VDD in the first group of every unit and VSS
                  in the fifth, 1.024 um apart, over the whole die
Packet bus        one bit on the middle track of each bus group, 272 units
                  in mid-die (about 557 um). Over the slices the track west
                  of each bit stays open as well, and the other free tracks
                  of the bus span are blocked
Clock trunks      non-leaf ``clk`` and ``aclk`` nets on M5 to M7 at double
                  spacing, along the spine, on tracks the router picks among
                  those not reserved
Other signals     the spine's own routing, on tracks not reserved
================  ===========================================================

M8 (horizontal) and M9 (vertical) carry the block's supply mesh, straps
1.6 um wide with a VDD and VSS pair every 14.4 um. The M9 straps are the
block's supply pins, where the chip connects. The M7 straps join
the slices' M6 supply pins and the mesh above, and they are the only path
from the slices up to the mesh.

The drop analysis of the top feeds each rail at 288 points on the M9 straps,
one per 50 um bump pitch in 16 columns and 18 rows from y = 25 um to 875 um
(``signoff/harrier_acl.toml``, ``[power]``). The top's drop figures hold only
if the chip feeds the mesh at least at these points.

The specification allows a static drop of 3% per rail over both levels. The
project allocates 1.5% (9.45 mV at 0.63 V) to the slice and 1.5% to the top,
since their drops add, and each level's sign-off limits carry its share. This
is an allocation, not a measurement. The slice's own drop analysis is fed only
where the top's vias from its M7 straps land on the slice's M6 supply pins, at
the places of the copy that has the fewest of them (``u_slice0``: 7,119 on VDD,
6,300 on VSS; ``make slice-feed-points`` writes them into
``signoff/acl_slice.toml`` from the top's routed DEF). The measured figures and
what limits them stand in the README's targets table, in ``signoff/pending``
and in runs/top_drop.rst: the top misses its 1.5% (5.64% on VDD in sign-off's
reading of commit 4f00248, runs/top_eco_readings.rst), mostly in its M8 and M9 mesh and
in the strap tracks over the slices that the bus wires hold.

Port budgets
------------

The budgets are the specification's. Each is the outside share of the cycle,
counted from the mean clock arrival at the port registers, and the AXI4-Lite
port counts from ``aclk``. The inside share is what the block keeps after the
setup uncertainty.

=====================  ===========================  =======  ====================  ============
Interface              Ports                        Clock    Outside (ps, share)   Inside (ps)
=====================  ===========================  =======  ====================  ============
Header in              ``hdr_valid``, ``hdr_key``   clk      321 (45% of 714)      372
Ready out              ``hdr_ready``                clk      286 (40% of 714)      407
Results out            ``res_*``                    clk      357 (50% of 714)      336
Bus in                 ``pkt_wr_in``                clk      393 (55% of 714)      300
Bus out                ``pkt_wr_out``               clk      393 (55% of 714)      300
AXI4-Lite in and out   ``s_axi_*``                  aclk     571 (40% of 1,428)    814
=====================  ===========================  =======  ====================  ============

The budgets assume that a BUFx4f (``BUFx4f_ASAP7_75t_R``) drives every
input, clock ports included, and that every output sees 2 fF, which is about
one BUFx4f input and 10 um of wire to the neighbouring block. A weaker driver
or a larger load must be timed again with the block's views. The minimum
delays outside are 0 ps, so the block meets hold at its ports with data that
changes right at the clock edge. Cells and wires are derated by 5% both ways.

The scan ports are static in functional mode. There they are checked for hold
at 0 ps and not for setup, and the testbench checks that ``scan_en`` stays low
in every functional run. In shift mode every port has 2,000 ps outside (40% of
5,000 ps) on its own clock. The reset ports have no input delay and are
bounded inside as given under Resets.

Inside the block each slice port has 428 ps outside (60% of 714 ps) on the top
side, with a BUFx2 driver and a 10 fF load assumed at the slice's pins. These
budgets concern only the top's own layout.

Scan
----

``scan_en`` selects the scan inputs of every flop and enables every clock
gate. Both modes hold it constant (low in ``func``, high in ``shift``), so its
changes are not timed, and the tester should change it while the clocks are
stopped or allow a full shift cycle for it to settle. Shift runs at 200 MHz on
both clocks. Capture cycles run in functional mode.

The chains are stitched by location after the first global placement, each
clock's flops on their own. The top's chains start and end at the west edge
and the slice's at its north edge. A clock with N scan flops in c chains gives
chain i floor((i+1)N/c) - floor(iN/c) flops. Top chain i runs from
``scan_in[i]`` to ``scan_out[i]``, and chain j of slice k from
``scan_in[8+16k+j]`` to ``scan_out[8+16k+j]``.

==============================  ======  ===============  ========
Chains                          Clock   Flops per chain  Inverted
==============================  ======  ===============  ========
Top 0                           clk     1,696            no
Top 1 to 6                      clk     1,697            yes
Top 7                           aclk    158              no
Slice, j = 0, 1, 3, 5, 7, 8,    clk     407              yes
10, 12 and 14
Slice, j = 2, 4, 6, 9, 11, 13   clk     408              no
and 15
==============================  ======  ===============  ========

These lengths are measured. The slice's come from ``make scan-shift-slice`` on
the routed slice netlist, 6,519 flops in 16 chains. The top's come from
``make scan-shift-top`` on the top's placed, clock tree and global-route
databases, 11,878 flops on ``clk`` and 158 on ``aclk``, which agrees with the
stitcher's report in the top's placement log. All 72 chains passed a shift at
200 MHz in those runs (runs/scan_shift.rst, runs/top_scan.rst). They were made
on the earlier outlines and must be confirmed on the rebuilt layout.

SDFHx1 has only a QN output, so each flop passes on the complement of what it
holds, and repair may add inverters to a chain. A chain marked inverted
returns the complement of the pattern shifted in. The reset synchronizers are
not in the chains.

Views
-----

Every view but the SDC comes from a level's routed database. ``make handoff``
collects them into ``build/handoff/acl_slice/`` and
``build/handoff/harrier_acl/``, each with a manifest of its files.

==============  ==========================================  ==========================================
View            ``acl_slice``                               ``harrier_acl``
==============  ==========================================  ==========================================
GDS             the slice alone                             the block with the four slices merged
Netlist         routed Verilog, with scan                   routed Verilog, with scan, the slices as
                                                            ``acl_slice`` instances
LEF abstract    outline, M5 signal pins, M6 supply pins     outline, M4 and M7 signal pins, M9 supply
                and obstructions, for the top               pins and obstructions, for the chip
Liberty         SS, TT and FF, one file a corner            SS, TT and FF, one file a corner
SPEF            slow and fast                               slow and fast
SDC             ``func`` and ``shift``                      ``func`` and ``shift``
==============  ==========================================  ==========================================

Each Liberty view is written in a session with one corner, because with
several corners loaded every view gets the slow clock-to-output. It is written
from an SDC without driving cells, since their delay would be counted into
every arc. The views are written with propagated clocks, so their arcs carry
the insertion from the clock port to the port registers.

Open items
----------

Both levels are routed at the planned outlines and ``make handoff`` writes every
view above from their routed databases (the release 1.0 run, in the README, names
the commit and the runs). The SRAM cells are empty in both GDS files, because the
kit has no layout for them; the chip team merges the memory's own GDS. The 30 ps
clock offset is a proposal until the chip's clock unit confirms it; the functional
constraints time the crossings with it. The top's abstract is written with every
layer it uses covered whole, which hides the reserved M7 tracks from the chip: the
tracks are kept free in the layout (the product rule report checks them), but the
hand-off abstract does not yet leave them open, and a chip router reading it will
not use them. The RTL is frozen (HARRIER-ACL plan, RTL freeze), but the block is not
signed off, and its open items are listed with their figures in
``signoff/pending``.
