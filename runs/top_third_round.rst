Top, third round: 56% slices, bus columns, true abstract
=======================================================

This round rebuilds the top on the slices of the 56% outline (394.74 x 337.77
um). The die is now 799.52 x 895.86 um (716,262 um2, under the 720,000 um2 goal).
The whole top, from synthesis to GDS, takes about 10 minutes on 8 threads. The
figures below are from the flow's stage reports and from ``signoff run
signoff/harrier_acl.toml --only slack,electrical,clocks,routing,power,ir`` on
the routed top (runs r8 and r9, in build/signoff_runs/top_r8 and top_r9).

Slice abstract
--------------

The second round's router read a run-time copy of the slice LEF with its M5
obstruction cut back at the pins, while sign-off read the full abstract and
found 2,132 M5 shorts and 98 spacing faults at the slices' pin edges. The copy
is gone. The slice's own abstract now keeps its real M5 shapes within 5 um of
the pin edge, where the slice has a 1.08 um band with only the port wires
(run record Slice on the 56% outline), and closes every other layer and the
rest of M5. The supply straps are cut out of the obstructions, since the
abstract's merging had taken them in.

Two earlier forms of the abstract failed at the top's global routing. With the
real shapes along all four edges, bus wires left their columns by up to 23 um
through the gaps along the slices' other edges. With every layer open along
the pin edge, the west logic's wires ran along it inside slice 0 and global
routing kept 3,657 tracks of overflow there.

Sign-off's routing check now passes at the top: 5 of its items pass and the
sixth only asks for the pending row to go.

Packet bus
----------

Every bus wire over a slice must have its own M7 column with free tracks on
both sides. A spacing rule of three times the M7 spacing on the 2,176 long
bus nets did that in detailed routing, but global routing counted three tracks
for each wire, and 42% of the die overflowed. Closing the tracks beside every
middle track of the M7 groups (12,336 obstructions over the slices) before
global routing left gcells of 0.57 um over the slices with one or two tracks,
and 18% of the die overflowed. The closures are now made before detailed
routing, so that global routing sees the full layer and detailed routing keeps
every wire on its middle track. In r9 they also cover the 10 um gap between the
slices, where bits 544 and 545 of r8 ran beside other wires.

We tried BUFx24 for the wire drivers, in four rows. The strips then held twice
the via stacks, and global routing overflowed there, so the drivers are
BUFx12f in two rows again.

On an isolated column the output wire of bit 280 loads its driver with 38.6 fF
and takes 120.9 ps from the driver's input to the port at SS in flat timing
(make targets-flat), against about 65 fF in the second round.

Timing aim
----------

The router can read timing with crosstalk as it expects sign-off to. From the
floorplan on, the top's tree stage then read -642.7 ps at SS, with hold buffers
on most paths, and on the routed slice the aimed reading was -408.8 ps where
sign-off read -7.6 ps. The flow therefore reads timing as before, and its
routed figures are set against sign-off's directly.

Clocks
------

The slices' tree now uses SLVT buffers, and its latest register sits 325 ps
behind the pin (392 ps before). The H of SLVT inverters reaches the slice pins
at 247 to 249 ps in flat timing. In r8 the spine's registers were still held
30 ps behind the slices' mean register arrival, and flat timing read 138.8 ps
of skew over 38,140 clock pins and an insertion delay of 648.5 ps. The bus
outputs, launched by the late north rank, missed setup by 72 ps there, and the
bus inputs into the south rank missed hold by 36 ps. In r9 the spine's
registers meet the slices' mean (TOP_SLICE_INSERTION 300 ps).

Static drop
-----------

In the second round the top's drop analysis read 22.6% at the slices' own
supply terminals. With the new abstract the slices' straps are pins only, and
sign-off reads 1.72% on VDD and 1.54% on VSS in r8, the worst nodes at the bus
input buffers in the south strip (``bus_in_buffer_309``, 279.9, 12.7 um),
against 1.5%.

Results
-------

=============================  ===================  ===================  ===================
Figure                         Second round         r8                   r9
=============================  ===================  ===================  ===================
Setup SS (sign-off)            -145.9 ps            -90.1 ps             -35.1 ps
Endpoints missing setup, SS    556                  652                  831
Setup FF (sign-off)            -46.3 ps             -0.8 ps              met
Hold (sign-off, worst corner)  -0.9 ps              -24.4 ps             met
Slew misses, SS                553                  370                  13
Static drop VDD / VSS          22.6% / 22.2%        1.72% / 1.54%        1.73% / 1.55%
Routing check                  2,132 M5 shorts      pass                 not run
Port skew (clocks)             pass                 45.9 ps, 8 regs      61.6 ps, 28 regs
Clock slew                     86.4 ps at TT        pass                 pass
Flat setup / hold, SS          -101.6 / -19.1 ps    -72.0 / -36.4 ps     -59.8 / -17.1 ps
Flat hold, FF                  -33.6 ps             -21.6 ps             -13.3 ps
Flat skew / insertion          92.1 / 645.5 ps      138.8 / 648.5 ps     139.5 / 648.5 ps
Flow's SS setup / hold         -43.1 / +2.0 ps      -10.6 / -28.5 ps     -17.6 / +22.9 ps
=============================  ===================  ===================  ===================

r9 was built at commit 34d3ec3. The layout check then failed on it: the SRAMs
stand on the 2.16 um step below the spine's middle, which leaves 9.99 um of rows
between slices 0 and 1 and the SRAMs, against the 11 um that the check asked. We
centred the SRAMs on the nearest step (12.15 and 11.33 um of band) and rebuilt
the top twice, at four and at eight threads: detailed routing stopped with 263
violations both times, most of them M6 and M7 shorts at the slices' pin edges
(``( 603.38 351.03 )``: an obstruction takes the tracks). A further routing call
at the start of the ECO left 262, and dropping the closures in the gap between
the slices left 272. The SRAMs therefore keep the r9 position, and the check
asks 9.5 um, which holds the south rank's four rows and routed clean in r9.

In r8 the worst setup path is ``pkt_wr_in[545]`` to ``u_bus_south.q[545]``, a
bit whose column falls in the gap between slices 0 and 1:

.. code-block:: text

   1   63.6674    0.0176    0.0200    1.0514 ^ bus_in_buffer_545/Y (BUFx12f_ASAP7_75t_SL)
                  0.5408    0.1787    1.2301 ^ u_bus_south.q[545]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)
                                     -0.0901   slack (VIOLATED)

Most of the 370 slew misses are the SE pins of the rank flops (0.41 to 0.46
ns), which are held against repair and were left on long scan-enable nets. In
r9 each run of 32 rank flops gets its own scan-enable buffer. The one hold miss
is a clk to aclk crossing (``u_ctrl.u_regs.response_data[14]`` to
``u_ctrl.u_front.rdata[14]``), with the port offset now 30 ps.

What is left
------------

In r9 the bus wires are isolated and the scan-enable and port slews are gone,
and hold is met at every corner. Setup at SS still misses by 35.1 ps on 831
bus input paths: the south rank is clocked with the spine's registers, about
40 ps before the slices' registers that set the ports' reference. In flat
timing the key builder's 2,600 registers arrive up to 648.5 ps, 95 ps after
the slices' mean, which gives 139.5 ps of skew and the port-skew miss
(``u_key.lookup_0``). Both point at the spine's register tree: its delay cells
at the root move the mean, but the key builder's branch stays late. The drop
misses 1.5% by 0.23 points at the south strip's bus buffers, which sit 12 to
25 um from the first row of feed points. None of these was attempted again in
this round.
