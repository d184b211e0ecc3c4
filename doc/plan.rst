HARRIER-ACL plan
================

HARRIER-ACL classifies one packet header a cycle against up to 10,240 ternary
rules held in SRAM. The switch carries sixteen copies, one per 800 Gb/s port
group. A key builder picks 16 bytes of the header into a 128-bit key, and 11
of its bits address an index table that names one bucket in each of four
slices. Every slice reads its bucket from all of its entry SRAMs at once,
compares each entry with the key and passes its best hit to the top. The top
merges the four slices, runs overflow chains as extra reads, looks up the
winner's 32-bit action and returns hit, rule index and action in key order.

The block is closed on ASAP7 at 1.4 GHz in two levels. The slice is hardened
once and placed four times. What is seen at the ports and registers is
specified in HARRIER-ACL interface, and this plan gives the sizes, the
floorplan, the clocking and the budgets that the layout is built to.

============================  ===================================================
Item                          Name
============================  ===================================================
Top level                     ``harrier_acl``
Slice                         ``acl_slice``, instances ``u_slice0`` to ``u_slice3``
Clocks                        ``clk`` (714 ps), ``aclk`` (1,428 ps)
Resets                        ``rst_n`` (clk), ``aresetn`` (aclk), both active low
Modes                         ``func``, ``shift``
Sizing parameter              ``ENTRIES`` in package ``acl_pkg``
Entry and metadata SRAM       ``fakeram7_64x256`` (33.25 x 46.8 um)
Index and action SRAM         ``fakeram7_2048x39`` (20.33 x 166.6 um)
============================  ===================================================

Targets
-------

The targets are the specification's. Timing is at SS (0.63 V, 100 C), and
hold is checked at FF (0.77 V, 0 C) as well.

=============================  ==================================================
Target                         Value
=============================  ==================================================
``clk``                        1.4 GHz
``aclk``                       700 MHz, ``clk`` divided by two, edge-aligned,
                               timed as synchronous
Setup uncertainty              3% (21 ps on ``clk``, 43 ps on ``aclk``)
Hold uncertainty               8 ps
Port budgets                   see HARRIER-ACL integration notes, Port budgets
Clock skew                     120 ps
Clock insertion delay          at most 650 ps
SLVT share                     at most 32% of cells
Latency, key to result         at most 22 cycles without chains
Lookup rate                    one key a cycle without chains
Static IR drop                 3% per rail, with 1.5 mW per 64x256 and 1.0 mW
                               per 2048x39 SRAM
Modes                          functional, scan shift at 200 MHz
Scan chains                    16 per slice, 8 at the top
Slice outline                  at most 1.2:1, 56% utilization, plain channels at
                               most 12 um
Routing layers                 up to M6 in the slice, up to M7 at the top
Product rules                  no violation at either level
Size                           40 entries per bucket planned, 24 to 48 accepted,
                               about 270,000 cells and 178 SRAMs as placed
=============================  ==================================================

The latency bound and the two register stages of the packet buffer bus are
fixed by the specification.

Slice size
----------

A slice holds ``ENTRIES`` entry SRAMs and ``ceil(ENTRIES/16)`` metadata SRAMs,
which is 43 macros at 40 entries. Their area is::

    43 x 33.25 um x 46.8 um = 66,912 um2

The 60,000 cells of a slice take about 11,000 um2 once scan flops, hold
buffers and the buffering of the wide nets are in. Hold repair alone puts
buffers on about 1,370 SRAM inputs, and placement grows the count by 8 to 24%
over synthesis, so we size for the count after placement. At 56%::

    (66,912 + 11,000) um2 / 0.56 = 139,100 um2

The flattest outline that 1.2:1 allows for that area is about 409 x 341 um.
We take about 405 x 345 um (1.17:1, 139,700 um2, 55.8%), which keeps a little
room under the limit. The slice is made this flat because its height is the
length of the bus's unbuffered wire (see Packet buffer bus).

The 40 entry SRAMs stand in eight columns of five, arranged as four facing
pairs. The left column of a pair is mirrored (MY) and the right one is in R0,
so that both pin edges face a logic channel of about 30 um between them. The
channel holds the comparators, the key copies and the address drivers. The
backs of neighbouring pairs meet across plain channels with no cells. A band
along the north edge holds the input and output registers, the channel-head
registers, the three metadata SRAMs with their pins towards the tree, and the
40-way priority tree. Every signal pin is on the north edge.

=========================================  ========
Across the slice                           um
=========================================  ========
8 entry columns x 33.25 um                 266
4 logic channels x 30 um                   120
3 plain channels and the two edges         19
Total                                      405
=========================================  ========

=========================================  ========
Up the slice                               um
=========================================  ========
5 SRAM rows x 46.8 um                      234
north band                                 about 100
south edge and the gap below the band      about 11
Total                                      345
=========================================  ========

The plain channels come out at about 5 um, well inside the 12 um limit. The
floorplan script derives the columns, channels and outline from the number of
entry SRAMs it finds. At 24 entries it places six columns of four and three
channels. That slice has 26 SRAMs (40,459 um2) and about a third fewer cells
(about 7,300 um2), so 56% needs about 85,300 um2, which is about 300 x 285 um.

A 64x256 read word is 256 bits, and each entry compare sits at its SRAM's pin
edge, so read words travel only a few microns. A channel carries about 480
vertical signals (key 128, write data 256, read data 64 and the controls)
beside the escapes of about 520 pins from each SRAM edge. Its congestion is
judged at global route on the first placed slice.

Die
---

The slices sit two by two around a horizontal spine that holds the top's logic
and SRAMs. Slices 0 and 1 are at the bottom in R0 and slices 2 and 3 at the top
in MX, so all four pin edges face the spine. Left and right slices are 10 um
apart. The spine is about 190 um high, set by the 166.6 um of the 2048x39
SRAMs with about 12 um above and below them. They stand upright because their
M4 pins can only be reached from the side. Strips of rows 15 um high along the
south and north die edges hold the bus port buffers.

=============================================  ===========================
Die                                            um
=============================================  ===========================
Width, 405 + 10 + 405                          820
Height, 15 + 345 + 190 + 345 + 15              910
Spine, from the south edge                     360 to 550
=============================================  ===========================

The spine's west end holds the input registers, the key builder, the AXI4-Lite
slave, the registers, the table access engine and the index SRAM. Its centre
holds the issue queue, dispatch and merge, with the two bus register ranks
along its south and north edges. Its east end holds the five action SRAMs, the
action decode and the result registers.

The spine and the strips cover 820 x 190 + 2 x 820 x 15 = 180,400 um2. They
contain 6 x 20.33 x 166.6 = 20,322 um2 of SRAM and, at the slice's ratio, about
5,500 um2 for the top's 30,000 cells, so the top's own utilization is about
14%. The free room is meant for the bus crossing, the clock trunk and the
routing to about 3,000 port pins.

Packet buffer bus
-----------------

The 1,088-bit bus enters on the south edge in the middle of the die, crosses
slices 0 and 1 on M7 without buffers, is registered at the spine's south edge,
again at its north edge, and leaves over slices 2 and 3. Only the strips can
hold its port buffers, since the slices below are hardened.

M7 is vertical with a 64 nm pitch. The product rule leaves one track in four
to chip-level nets, so a wide wire would have to fit in the 224 nm between two
reserved tracks. M7 allows widths of 32, 160 and 288 nm only, and a 160 nm
wire needs 304 nm of clear space, so the bus is at minimum width. Each bit
takes a group of four tracks and runs on the middle one of the three free
tracks, two tracks (128 nm) from any other wire. That spacing brings the
capacitance down to about 0.147 fF/um from about 0.24 at minimum spacing. The
1,088 groups of 256 nm take 278.5 um of the die's width. Note that the router
does not check the M7 width table, so only sign-off DRC would show a wide M7
wire.

The wire from a strip to its rank crosses a slice, about 15 + 345 = 360 um. At
12.5 ohm/um and 0.147 fF/um its Elmore delay is::

    R = 12.5 x 360 = 4,500 ohm
    C = 0.147 x 360 = 52.9 fF
    0.5 x R x C = 119 ps

The port budget of 393 ps is the outside share, so the inside share is
714 - 393 - 21 = 300 ps on either side. The estimates below are taken from the
kit's SS Liberty tables at the expected slews and loads.

======================================  =========  ==========
Output path (north rank to the port)    RVT (ps)   SLVT (ps)
======================================  =========  ==========
Rank flop, clock to output              111        70
BUFx12f driving the wire                60         36
360 um of M7                            119        119
North-strip buffer                      70         44
Sum                                     360        269
With 5% OCV                             378        282
Inside share                            300        300
======================================  =========  ==========

======================================  =========  ==========
Input path (port to the south rank)     RVT (ps)   SLVT (ps)
======================================  =========  ==========
South-strip buffer                      70         44
360 um of M7                            119        119
SDFHx1 setup at the far-end slew        85         47
Sum                                     274        210
With 5% OCV                             288        221
Inside share                            300        300
======================================  =========  ==========

On the input side the early derate of the capture clock takes part of what is
left, so RVT leaves nothing. The 1,088 launch flops and buffers of the output
side and the port buffers and capture flops of the input side are therefore
SLVT, about 5,400 cells.

The far-end slew at minimum width is about 290 ps at 350 um and 313 ps at
365 um against the kit's 320 ps limit. So the wire must stay within about
365 um, which bounds the slice height near 350 um.

Power
-----

A slice grid has M1 and M2 rails, M5 and M6 straps, and M5 straps over each
SRAM column to reach the SRAMs' M4 supply pins. Its supply pins are on M6. The
top adds minimum-width M7 straps, kept off the reserved M7 tracks, and an M8
and M9 mesh that carries most of the current. M8 and M9 are given their
resistance for the flow's analysis. The M7 straps are the only path from the
slices' M6 pins up to the mesh.

The bus must therefore not take every M7 group over the slices. Packed into
280 um in mid-die, it would leave the inner 135 um of each slice without
straps, and a third of the slice's SRAM current (about 34 mA) would flow
sideways in M6. We spread the bus and put one strap group after every four bus groups,
alternately VDD and VSS. The strap runs on the middle free track of its group
like a bus bit, so the bus spacing is unchanged.

=============================================  ===============
Bus and straps                                 Value
=============================================  ===============
Bus groups                                     1,088
Strap groups (136 VDD, 136 VSS)                272
Width, 1,360 groups x 256 nm                   348 um
Position, from the die's west edge             236 to 584 um
Strap pitch of one rail                        2.56 um
=============================================  ===============

The slice's drop analysis takes its supply only where the top has straps over
its M6 pins, so the sideways flow under the bus is counted in the slice's
share.

As built, the strap groups over the slices are not all laid. The closures that keep
each bus wire on its column over the slices stand on the tracks beside every strap,
and the grid generator leaves out a strap with an obstruction on the next track, so
the grid itself ends every strap in the bus's span at the slice edges. The router
then ran some bus wires on those free tracks. The top's ECO therefore lays the straps
after the last routing, wherever the routed wires leave a strap track free (603
pieces, 200 mm, run straps2), and the slices take the rest of their current sideways
under the bus wires that hold strap tracks (runs/top_supply.rst). Closing the empty
strap tracks over the slices before routing, so that the ECO could lay every strap,
left the router over a hundred thousand violations: over the slices the bus needs the
strap tracks as well as its columns (runs/top_drop.rst). The M8 and M9 mesh carries
the larger part of the top's drop, but more M8 over the bus loads its wires (15.9%
more capacitance at 5.6 um straps), and the bus meets setup by 0.8 ps, so the mesh
stays as it is until the bus has margin.

The 3% static drop is split into 1.5% for the slice and 1.5% for the top,
since their drops add. At 0.63 V a 64x256 SRAM draws 2.38 mA and a 2048x39
SRAM 1.59 mA.

===============  ========  =========  ========================  ============
Level            Share     Per rail   SRAM power                SRAM current
===============  ========  =========  ========================  ============
Slice            1.5%      9.45 mV    43 x 1.5 = 64.5 mW        102 mA
Top, own SRAMs   1.5%      9.45 mV    6 x 1.0 = 6.0 mW          9.5 mA
Top, in all                           4 x 64.5 + 6.0 = 264 mW   419 mA
===============  ========  =========  ========================  ============

The cells' current comes from the activity of the sustained workload run and
adds to these figures.

Clocks
------

``clk`` enters at the spine's west end. A trunk along the spine, on M5 to M7 at
double spacing, feeds the spine's leaf clusters and each slice's ``clk`` pin at
the middle of its pin edge. Inside a slice the trunk is on M5 and M6. The
farthest slice pins, on slices 1 and 3, are about 620 um east of the port and
95 um south or north of it. That costs over 300 ps with RVT buffers at SS, so
the clock buffers are LVT at both levels.

===============================================  ==========
Insertion delay                                  ps
===============================================  ==========
``clk`` port to a slice ``clk`` pin              280
Slice pin to its registers, with clock gates     280
Total                                            560
Limit                                            650
===============================================  ==========

An ICGx1 and its leaf stage take about 70 ps of the slice's 280 ps in RVT.
The spine's registers are balanced to the mean register arrival of the slices,
so the top's port registers also see their clock about 560 ps after the port.
SRAM clock pins hang on the register tree.

===============================================  ==========
Skew                                             ps
===============================================  ==========
Inside a slice                                   50
Between spine and slice registers                50
Reserve                                          20
Total                                            120
===============================================  ==========

``aclk`` clocks only the AXI4-Lite front end at the west end. It is timed as
synchronous with ``clk``, and its root gets a delay that matches the ``clk``
arrival at the bridge registers. The AXI request and response cross by
toggles with held data. The offset allowed between the two clock ports is
derived in HARRIER-ACL integration notes, section Clocks.

Resets
------

Each reset is synchronized in both domains, for assertion as well as release,
by two-flop synchronizers fed straight from the pin. A pipelined synchronous
reset then reaches the spine and the slices. The ``aresetn`` pin also clears
``BVALID`` and ``RVALID`` at the first ``aclk`` edge at which it is low, because
AXI wants them low during reset and the front end is cleared three edges later. All other flops use a synchronous
reset or none, because ASAP7 has no scan flop with an asynchronous reset.
Every ready output is a plain flop on its port's clock. It falls first, at the
third edge after the reset pin falls, and the logic behind it is reset later
(from the fifth ``clk`` edge after ``rst_n`` falls, and from the fourth
``aclk`` edge after ``aresetn`` falls). A live master and the block therefore
always agree on whether a transfer took place. Both clocks must run during
either reset, which also covers power-up. What each reset clears and its
minimum length are given in HARRIER-ACL interface, section Clocks and resets.

A gated register that has a reset gets the reset ORed into its gate enable,
since otherwise it would not be reset while its gate is off. The two bus
ranks have no reset, so a reset never drops a packet buffer write.

Pipeline and latency
--------------------

Edge 0 is the clock edge at which a key is accepted. The result register loads
at edge 20 against the limit of 22, and the two spare cycles are kept for what
the layout shows. Each stage has the 693 ps left by the setup uncertainty.

=====  ====================  ===================================================
Edge   Place                 Registered
=====  ====================  ===================================================
0      spine west            ``hdr_key`` input register
1      spine west            first select level (8:1 per key byte, 64:1 per
                             index bit)
2      spine west            key[127:0] and index address
3      index SRAM            address captured
4      spine west            raw index word
5      spine west            corrected index word
6      spine centre          dispatch register, from the queue head or by
                             bypass, or else the write into the issue queue
7      slice pin edge        slice input register
8      slice channel heads   key, bucket, controls and write data, a copy per
                             channel
9      slice SRAMs           address captured in all 43 SRAMs, local key
                             copies for each two SRAM rows
10     slice channels, band  40 match bits at the comparators, metadata words
11     slice band            match bits again, priority order bits from the
                             metadata
12     slice band            winner select
13     slice pin edge        slice output register
14     spine centre          merge input registers
15     spine centre          4-way merge from all six pairwise compares
16     spine centre          chain accumulation against the running best
17     spine east            rule index, action table select and address
18     action SRAMs          address captured
19     spine east            raw action word of the selected table
20     spine east pins       corrected action, ``res_*`` registers
=====  ====================  ===================================================

The slice takes six cycles, from its input register at edge 7 to its output
register at edge 13, for lookups and table reads alike. The top tracks slots
with a fixed-latency control pipe, so slices carry no tags. SEC-DED correction
alone takes about 390 ps at SS in RVT, so the raw index word is registered at
edge 4 and the corrected word at edge 5, and the dispatch or queue write has
edge 6 to itself. The issue queue has 16 entries. ``hdr_ready`` is a register
at the west pins, fed by a credit count that covers the keys in flight between
edge 0 and the queue write, and it falls for max(c) cycles after a key whose
index word has chains.

In the slice, the SRAM access takes 218 ps, or 240 ps with the 10% derate
that its typical-only view gets, so every figure through an SRAM is an
estimate. With the masked XOR and a 128-bit reduction the compare
cycle comes to about 450 ps of the 693. A 2-way tree node with a 12-bit
compare takes about 340 ps at SS in RVT, so two nodes do not fit in a cycle.
The tree therefore does its priority compares from the metadata alone, in the
cycles while the entries are compared and the match bits travel, and after
edge 11 it only selects. Only the 40 match bits cross the slice, and the 520
metadata bits stay in the band.

Table access write data travels with the key copies to the channel heads and
on to every SRAM's data inputs. A slice read returns one 64-bit quarter
through a pipelined selection along the channels to the band, at the lookup's
latency. A whole word is read as four accesses, each re-reading the same
address for one quarter, because the slots after a read carry lookups of other
buckets. Only one command is pending at a time, so no write comes between the
four reads.

The SRAM models are the project's own behavioural models behind the wrappers,
for both macros, because the kit ships an empty stub for the 64x256 and its
2048x39 model ORs writes. A write overwrites, a read in a disabled cycle drives
X, and an X on the address or write enable of an enabled cycle corrupts the
whole array. The same models serve the testbench, the gate-level runs and the
four-state run at both levels. No register that feeds control loads read data
without its valid bit.

Cells and ENTRIES
-----------------

The estimate is about 60,000 cells a slice and 30,000 at the top, which is
4 x 60,000 + 30,000 = 270,000 cells. The specification counts them as placed,
after scan, hold repair and buffering. At 24 entries the estimate falls by a
third. After the first synthesis and placement, ``ENTRIES`` is set within 24
to 42 so that the placed count comes nearest 270,000, and the floorplan
follows it. The SRAM count is 4 x (``ENTRIES`` + ``ceil(ENTRIES/16)``) + 1 +
``ceil(ENTRIES/8)``, which is 178 at 40 entries.

``ENTRIES`` above 42 cannot be floorplanned, although the specification
accepts up to 48. The bus bounds the slice height near 350 um, and at 1.2:1
the slice is then at most 420 um wide. At 56% that outline holds
0.56 x 350 x 420 = 82,300 um2 of SRAM and cells. Each entry adds a 64x256
(1,556 um2) and about 275 um2 of cells, and every 16 entries add a metadata
SRAM.

=========  =====  ===========  ==========  ===========  =======
ENTRIES    SRAMs  SRAM um2     Cells um2   Total um2    Fits
=========  =====  ===========  ==========  ===========  =======
40         43     66,912       11,000      77,900       yes
42         45     70,025       11,550      81,600       yes
43         46     71,581       11,825      83,400       no
48         51     79,361       13,200      92,600       no
=========  =====  ===========  ==========  ===========  =======

A sixth SRAM row would make the wire about 412 um with a far-end slew of about
395 ps, over the limit at any Vt. Note that 41 and 42 entries fit by area but
need a ninth column, which leaves about 21 um for each of five channels within
420 um. They are only usable if the slice's congestion at global route allows
it. If the count calls for more entries than the floorplan takes, the planned
size is corrected in the documents with this reason.

Vt
--

Cells are RVT unless timing needs more. Clock buffers are LVT at both levels.
The bus flops and buffers named under Packet buffer bus are SLVT, about 5,400
cells, which is 18% of the top's 30,000 and 2% of the block. Timing repair may
use LVT and SLVT elsewhere, and SLVT stays at most 32% of the cells of each
level. A script of the project measures the share on every placed and routed
database.

Modes and scan
--------------

There are two modes. In ``func`` both clocks run at speed with ``scan_en``
low. In ``shift`` both clocks run at 200 MHz (5,000 ps) with ``scan_en`` high,
and the setup uncertainty is 150 ps.

Synthesis keeps flops as DFFHQNx1, and after the floorplan every flop becomes
its scan twin SDFHx1. The chains are stitched by location after a first global
placement, 16 in each slice and 8 at the top. Top chains 0 to 6 are on
``clk``, and chain 7 holds the ``aclk`` flops on its own. The reset synchronizers stay
out of the chains. SDFHx1 has only a QN output, so every chain inverts at each
flop. Clock gates are ICGx1 behind a wrapper with SE tied to ``scan_en``,
inferred gates included, so every gated register shifts. The flow's cell list
allows SDFHx1, ICGx1 and the hold buffers that the stock list bars.

Product rules
-------------

A build-time script applies the product rules, and it only tightens the kit. A
report from each routed database checks every rule.

=================================================  ===============================  ==========
Rule                                               Applied                          Level
=================================================  ===============================  ==========
Clock nets above the leaf level on M5 to M7        a non-default rule on the clock  both
(M5 and M6 in a slice), at double spacing          nets, set before clock tree
                                                   synthesis and kept by routing
One site of padding each side of scan flops,       placement padding, set after     both
clock gates and cells with five or more signal     the scan swap and before global
pins                                               placement
One M7 track in four, spread evenly, left to       routing blockages on every       top
chip-level nets                                    fourth M7 track, set in the
                                                   floorplan
=================================================  ===============================  ==========

Hand-off views
--------------

Both levels are handed off from their routed databases. The Makefile builds
every view.

====================  ============================================================
View                  Contents
====================  ============================================================
GDS                   slice, and the top with the slices merged
LEF                   abstract of the slice for the top, and of the top for the chip
Liberty               one file per corner and level, each written in a session of
                      its own
Netlist               Verilog with scan, from the routed database
SPEF                  parasitics extracted from the routed database
SDC                   ``func`` and ``shift`` for each level
Product-rule report   one per level, from the routed database
====================  ============================================================

Counts and choice of ENTRIES
----------------------------

The counts below are at 40 entries. The first rows come from the first
synthesis and placement of each level, the later ones from the second rounds
whose records are in runs/ (the table in runs/runs.txt). The
block counts four slices and the top, without taps.

=========================  ==========  ==========  ==========
Stage                      Slice       Top         Block
=========================  ==========  ==========  ==========
First synthesis            38,430      35,015      188,735
First placement            56,128      43,973      268,485
Second round, placed       51,753      52,070      259,082
Second round, routed       57,066      63,579      291,843
=========================  ==========  ==========  ==========

We keep ``ENTRIES`` at 40. The placed count is 4% under the estimate of
270,000, and the routed count, with the hold buffers of both levels, is 8%
over it. One more entry adds about 1,250 cells a slice, so 41 or 42 entries
would bring the placed count to 264,000 or 269,000. Both need a ninth SRAM
column, which leaves channels of about 21 um, and the slice already kept 13
tracks of overflow at the SRAM pins with 30 um channels (runs/slice_global_route.rst).
Fewer entries would bring the routed count nearer 270,000, but they would cut
the table below the specified 10,240 rules (4 slices x 64 buckets x 40
entries) and the SRAM count below 178, so the count stays an estimate that
the design does not follow.

RTL freeze
----------

The RTL was frozen at commit e3d9f5a. Both levels were routed from it on this
machine, with the results in runs/ (runs/slice_signoff.rst and
runs/top_second_round.rst). Any later change to the RTL needs a reason from a
report, a review finding or a failing test, named in its commit. CI collects
line and branch coverage at both levels from the freeze on.

One change has followed, commit bef6526, the last change to rtl/. It mends two
faults of the AXI front end against its reset rules (a request held beside
another through ``rst_n`` was carried out and answered OKAY, and ``BVALID`` and
``RVALID`` stayed high into ``aresetn``), which the testbench's reset runs now
catch. The slice's logic is unchanged, and the top was laid out again
(runs/top_relayout.rst).

At the freeze the slice was sized for 54% (409.2 x 347.0 um, 52.6% once routed),
because global routing had kept 13 tracks of overflow at the SRAM pins with 30 um
channels. The outline is now back at the specification's 56%. The cells' growth is
taken from that routed slice (1.43 times the synthesized area, not the planned 1.8),
which gives 394.74 x 337.77 um (133,331 um2, 1.169:1). The plain channels between
back-to-back SRAM columns shrink from 5.4 um to 2.16 um, so each logic channel keeps
30.56 um, and the slice routes with no violations at 56.04%. A band of 1.08 um under
the north edge holds only the port wires, and no cell stands within 4.32 um of that
edge. The top's outline follows from four such slices and the spine, 799.52 x
895.86 um (716,262 um2). The run records Slice on the 56% outline and Top, third
round give the figures.
