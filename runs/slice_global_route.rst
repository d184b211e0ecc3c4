Slice global route: channel congestion
======================================

The first global route of the slice, with the platform's 25% adjustment on
every layer, ended far over capacity:

.. code-block:: text

   [INFO GRT-9010] 12047 gcell edges exceed the adjusted capacity by 14650 tracks; all have free tracks.
   [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill, up to 138% near (132.2, 119.7) um.
   Layer  Resource  Demand  Usage (%)  Total Congestion
   M3     2405292   877036  36.46%     4537
   M5     3253643   954435  29.33%     3363
   M6     2137823   674233  31.54%     6357

The router's tightest areas lie in the four logic channels, at mid height of
the SRAM stack (132, 120 um) and at the channel mouths below the band. There
each SRAM's 520 pins escape on M4 into a channel of about 30 um that also
carries the key, write data and read data down its length. The picture
``build/acl_slice/grt_congestion.png`` was meant to show the open router's
congestion map of the same placement, but the GUI left the map empty
(GUI-0066), so it shows the placement alone, with the cells packed densest in
the same places. Every overflowing edge still had free tracks, so the
adjustment, not the metal, was short.

Only M2 and M3 serve pin access of the cells, so the hook before global
routing (``flow/acl_slice/grt_pre.tcl``) keeps the stock reserve there and
lowers it above: M2 25%, M3 20%, M4 5%, M5 and M6 none.

==========================================  ===============  ===============
Figure                                      Stock 25%        M2 25%, M3 20%,
                                                             M4 5%, M5-M6 0
==========================================  ===============  ===============
Overflow, first route (tracks on edges)     14,650 / 12,047  15 / 15
Overflow after repair (tracks on edges)     15,962 / 12,879  13 / 13
Tightest area (share of what the router     138%             136%
can fill)
Setup WNS at SS after repair (ps)           -59.1            -72.9
Hold WNS at FF after repair (ps)            +1.2             +1.2
Cells                                       63,229           59,750
==========================================  ===============  ===============

The right column is the rebuild from a clean floorplan. The detailed router
then routed the design to zero violations in under three minutes. The 13
tracks of overflow that are left lie on M3 and M2, one track each at channel
edges, after the repair's incremental reroutes. They are not cleared yet, so
the requirement of no overflow before detailed routing is not met. The setup
misses at global route are the two input clock gates described in the clock
tree record. The channel width itself (about 30 um) is unchanged, and the
congestion picture was not compared against the detailed routes.

Second round: wider channels and slew repair
--------------------------------------------

The outline is now sized for 54% after growth instead of 56%, which makes it
409.2 x 347.0 um (1.179:1) and each logic channel 31.75 um wide instead of
29.9 um. Placed utilization is 52.0% (check-slice reads 52.3% with taps). The
other tries were judged at global route, each from its own placement and tree:

==========================================  ========  =========  ==========  ==========
Try                                         Overflow  Setup SS   Hold FF     Flops mean
                                            (tracks)  (ps)       (ps)        (ps)
==========================================  ========  =========  ==========  ==========
54%, stock hook adjustments (kept)          0 and 4   +15.8      +0.6        390.8
54%, M2 22%, M3 17%                         1         -0.1       -3.6        403.5
54%, M3 15%                                 1         +16.2      +1.9        401.9
54%, M2 22%, M3 15%                         8         +16.4      +1.4        400.6
54%, M2 20%, M3 15%                         1         +12.5      +1.1        401.8
52% (channels 33.7 um)                      3         +6.9       -5.9        444.9
54%, placer aims at 0.85 of capacity        140       +9.5       +3.1        435.6
54%, placement density 0.42                 25        -17.7      -6.9        442.6
==========================================  ========  =========  ==========  ==========

The remaining overflow lies one track at a time on M2 and M3 in the middle of
the channels at mid-stack, for example at (159.6, 122.0) and (52.4, 133.1) um,
where the channel logic gathers between the SRAM rows. The congestion picture
shows the same bands. Lower layer reserves only move the overflow around,
and spreading the cells (a lower density, or a stricter routability aim in the
placer) made routing and the clock worse.

The global route step is not exactly repeatable. Two builds by make from the
same files gave 55,995 and 57,066 cells after repair, and overflow of 4 and 0
tracks after the last reroute (the second reports no congestion markers,
GRT-1279). The routed slice of this round is the second build. Before the
final reroute it still had 6 tracks over after the hold repair.

Hold repair in the stock step comes after its slew repair, so the hook after
global routing now repairs slew and capacitance once more, with a 10% margin,
and reroutes the changed nets (32 slew misses, 43 cells resized and 4 buffers
in the routed build).
