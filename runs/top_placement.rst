Top placement at SS
===================

``make place-top`` runs the stock placement with the top's hooks and reports timing at
SS with scan flops, clock gates, 5% derates and the specification's uncertainty, on
estimated wires and ideal clocks. It takes about 80 s after a 10 s floorplan. The slices
are timed by their placement-stage abstract.

Bus paths
---------

On a stand-in netlist the placer's own repairs strung up to seven repeaters on each bus
path, and the estimate priced the 345 um wires over the slices with the platform's
average wire (32 ohm/um) instead of M7 (12.5 ohm/um). A bus output then read -139 ps. The
bus script now rebuilds each path after the first global placement (strip buffer, rank
flop, one wire driver, all SLVT), keeps the long wires from buffering and gives them M7
for the estimates. The same output then read +74 ps.

With the real netlist the stitched scan chains loaded the rank flops: one north rank flop
was also the end of chain 7 and drove ``scan_out[7]`` 684 um away (133 fF). The chain
loads of all 2,176 rank flops now hang on a small buffer of their own, on a held net, or
repair moves the buffer 40 um away again (bus output -1.7 ps before, +36.5 ps after).

Placement of the spine
----------------------

Left alone, the placer pulled the whole pipeline towards the 514 header pins: the queue,
the dispatch and the merge sat at x 160 to 260 um, and the result registers at 410 um,
400 um from their pins. A first try at regions by module name made it far worse (WNS
-4,008 ps), because only registers carry module names in the netlist and their gates
were placed outside the regions. Gates now join a region when more than half of the cells
they share nets with are in it. Regions over the whole pipeline crowded the west end and
stretched the control loops between the ready logic, the engine and the queue (WNS -551
ps). The build uses three regions for the first placement only: the ready logic, key
builder and AXI4-Lite front end west of the index SRAM, the queue and the merge in the
middle 200 um, and the action decode and result registers at the east end. The placer
also put some spine gates into the bus strips, 350 um from their neighbours, which soft
blockages now prevent.

The RTL changed three times during these runs. The third drop gives every slice its own
copy of the dispatch registers, which removed the paths from the single key register to
the far slice pins (-145 ps before, with the register at x 188 um and slice 3's pins 230
to 630 um away). Those copies are left out of the middle region, so each one settles at
its own slice.

The RTL column gives the drop: 1 (31,114 cells at synthesis), 2 (30,608), 3 (33,682,
the dispatch copies) and 4 (35,015).

========================================== ===== ======== ========== ======= =======
Run                                        RTL   WNS (ps) TNS (ps)   bus out res out
========================================== ===== ======== ========== ======= =======
no regions                                 1     -183.3   -13,206    -13.9   -103.6
regions by name only                       1     -4,008.1 -976,450   -970.5  -1,394.4
regions over the whole pipeline            1     -551.0   -135,169   -7.8    -60.1
no regions, strips blocked                 2     -184.7   -6,300     -1.5    -60.0
west and east regions                      2     -145.3   -6,387     +3.9    -54.5
west, middle and east regions              2     -83.4    -1,110     -1.7    -22.0
same, rank flop outputs held               3     -21.4    -63        +36.7   -21.4
dispatch copies left free                  3, 4  -7.8     -15        +36.7   +7.4
scan buffers free to be sized (build)      4     +4.3     0          +36.5   +11.0
========================================== ===== ======== ========== ======= =======

The "3, 4" run started while the fourth drop came in, and its log does not tell which it
synthesized.

The build reports::

  cells 54388 (without taps), SLVT 14169 (26.1%), cell area 8613 um2, macro area 567831 um2,
  die 733916 um2, utilization 78.5%
  worst slack max 4.3
  tns max 0.0
  worst slack min 15.7
  ports pkt_wr_in[*] in: worst slack 113.0
  ports pkt_wr_out[*] out: worst slack 36.5
  ports hdr_* in: worst slack 7.9
  ports res_* out: worst slack 11.0
  ports s_axi_* in: worst slack 312.1

After legalization the 2,176 rank flops stand 0.32 um from their bus column on average
(1.7 um at worst), in the rows at y 358.0 and 543.5 um, and the strip buffers and wire
drivers 0.2 to 0.3 um (2.8 um at worst). Two runs of the same netlist and scripts gave
+5.3 and +4.3 ps and 53,737 and 54,388 cells, so the figures carry about that much noise.

Cells and limits
----------------

The placed top has 54,388 cells against 35,015 at synthesis. Of the additions, 14,589 are
buffers of the placement's setup and slew repairs, 4,352 the bus buffers and drivers and
2,176 the scan buffers of the rank flops. The ceiling is 60,000, so the tree and hold repair have
about 5,600 cells left. One repair buffer input reads 321.9 ps of slew against 320.

Not checked: hold with a clock tree, routing, the shift mode's slack, and chain 7 of the
top, which the shared stitcher fills with flops of both clocks.
