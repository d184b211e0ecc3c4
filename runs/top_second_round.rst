Top second round: routed slice views, slice clock tree, bus columns and ECO
===========================================================================

This round builds ``harrier_acl`` on the routed slice's views (``build/acl_slice/abstract``,
slice 409.212 x 346.950 um, die 828.684 x 914.220 um) through detailed routing, a timing
ECO on the routed database, the GDS and the hand-off views. From floorplan to the final
database a run takes about five minutes on 8 threads. The build run is the row marked
"build" in ``runs/runs.txt``. Its sign-off figures come from
``signoff run signoff/harrier_acl.toml --only slack,electrical -j 4 --out
build/signoff_runs/p_slack`` and ``--only structure,crossings,rtl,equiv -j 4 --out
build/signoff_runs/p_logic``, its insertion and skew from ``make targets-flat``.

West pins and the M5 straps
---------------------------

All 247 router markers of the last round were end-of-line keep-outs at the inner ends
of the west edge pins. The pins are 0.4 um long on M4, and the first M5 strap stood at
x = 0.3 um, so the vias from the rails to it put M4 pads right at the pin ends. The
straps now start at 1.5 um (``pdn.tcl``), and the router ends with no violation in every
run of this round.

Slice clock tree and insertion
------------------------------

The slices' registers lie 311 to 399 ps behind their clock pin in the slice's routed
report (mean 346 ps at SS with the 5% late derate), so with 650 ps for the insertion the
slice pins must be clocked within about 250 ps. The tree builder took seven LVT buffers
from the port to the far pins (341 ps on the tree's estimate). The slice pins now get an
H of SLVT inverters (INVx13), eight on every way, about 103 um apart, built by
``cts_post.tcl``: along the spine from the port to the middle of the four pins, out to
each column of pins and down or up to each pin. ``TOP_SLICE_INSERTION`` follows the
routed slice (346 ps, was 382).

Two faults of the register tree were found on the way. The action SRAMs' clock buffers
hung on a leaf's parent up to 170 um away, and that wire put 112 north rank flops more
than 35 ps behind the mean arrival. Each such group of SRAM buffers now gets a buffer of
its own at the parent's driver, fed one level up. The delay cells behind the port also
ended up to 43 ps short of their target, so the loop now trims with smaller cells
(HB4xp67, then HB1xp67, then BUFx2).

==========================================  ============  ============
Figure                                      Tree builder  Inverter H
==========================================  ============  ============
Slice pins, tree estimate (ps)              341           290
Slice pins, extracted (ps)                  -             247 to 251
Insertion over all registers, SS (ps)       -             645.5
Skew over all registers, SS (ps)            -             92.1
==========================================  ============  ============

The last two are ``make targets-flat`` on the build: 38,140 register clock pins, earliest
553.4 ps (a slice's metadata SRAM), latest 645.5 ps (a slice register). The margin to
650 ps is 4.5 ps.

Bus wires
---------

The router kept most bus wires on M7, but it took any free track. In the first routed
run of this round a third of the wires ran next to another bus wire or a strap, at 62 to
70 fF against about 40 fF on their own column, and these were the worst bus paths (far
end slew up to 387 ps). Three changes bring them back to their columns:

* over the slices every M7 track within the bus is blocked but each bit's column and the
  free track west of it (``pins.tcl``), and global route counts M7 at its full capacity
  (``grt_pre.tcl``), since the stock reserve of a quarter left the columns short;
* the strip buffers are put on their columns and fixed right after the bus cells are
  placed, pushed east only off taps (357 of 2,176, by up to 1.026 um);
* the rank flops and drivers are fixed once the tree stands, so that hold buffers can no
  longer push them aside.

Fixing the rank flops at the bus placement was tried and dropped: a full row of fixed
cells along each slice's pin edge made the legalizer put slice-pin repair buffers into
the strips, 350 um away (placement WNS -1,250 ps). A single open track for each column
was tried too: global route then took every column for full, and with its congestion let
through the router left 415 violations and 206 shorts on bus wires.

=========================================  ================  ================
Bus wires (extracted, build run)           First routed run  Build
=========================================  ================  ================
``bus_in_wire``, median / over 50 fF       41.4 fF / 342     36.2 fF / 143
``bus_out_wire``, median / over 50 fF      38.8 fF / 286     35.4 fF / 40
=========================================  ================  ================

ECO on the routed database
--------------------------

``route-top`` now routes, keeps the routed database as ``5_route_routed.odb`` and runs
``eco.tcl`` from it: parasitics extracted and read for both corners, the port budgets
read again from them, setup and then hold repair, legalization with every unchanged cell
fixed, the wires of all nets at new or moved cells taken up, incremental global route,
detailed route and fill. Without the fixed cells the first ECO moved rank flops and
rerouted 822 bus wires off their columns.

Two variants of the ECO were dropped. Repairing design rules and setup without delay
cells left the worst slack at -62 ps against -43. Taking out the hold buffers at the bus
and header inputs before the repair (where setup missed, 22 to 77 ps of hold slack were
left) lowered the total to -2,395 ps but left hold at -26.8 ps at SS. Skipping the repair
on the global routes gave -91 ps.

Results
-------

==========================================  ==============  ==============
Figure                                      Last round      Build
==========================================  ==============  ==============
Router violations                           247             0
Global route overflow (tracks)              3,407           655
Cells (without taps and fill)               63,579          62,493
Setup WNS / TNS at SS, final report (ps)    -159.7 / -64,805  -43.1 / -6,901
Hold WNS at SS / FF, final report (ps)      -17.0 / -5.6    +2.0 / +9.6
Setup WNS at FF, final report (ps)          +11.1           +49.7
Setup WNS at SS, sign-off (ps)              -201            -145.9
Output setup WNS at SS, sign-off (ps)       -64             -103.6
Hold WNS at SS, sign-off (ps)               -13             -0.9
Setup WNS at FF, sign-off (ps)              -73             -46.3
Slew misses at SS, sign-off                 1,100           553
==========================================  ==============  ==============

The remaining global route overflow (all of it on gcell edges that still have free
tracks) lies along the index SRAM's west edge, where every wire that passes the SRAM has
to climb to M6. The router routed it clean in every run. A soft blockage of 6 um there
changed nothing (2,085 tracks against 2,181) and cost 40 ps at placement, and was dropped.

Sign-off reads the bus wires slower than the flow does. ``pkt_wr_in[62]`` into
``u_bus_south.q[62]`` is the worst path, on one of the 143 input wires that still share
a group (65.7 fF, 204 ps and 617 ps of slew at sign-off, 120 and 360 ps in the flow's
report). Of the 556 setup misses at SS most are such bus inputs, and the output misses
are the same wires on the north side. The slew misses are these wires and a few repair
buffers (``rebuffer1025/A`` 0.69 ns).

Sign-off logic checks
---------------------

On the build, structure, crossings, rtl and equiv pass (``p_logic``). Three entries of
the sign-off configuration are new, each with its reason there:

* ``[[allow]]`` ``unread_input`` for ``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]`` and
  ``s_axi_wstrb``, which the interface specification ignores;
* a ``static`` ``[[crossing]]`` for ``scan_in`` in functional mode, since the slices'
  chain inputs end at slice pins whose views show no scan mux behind them;
* ``[[retimed]]`` for ``u_merge.*``. Synthesis renames and regroups the merge's register
  arrays, so the rtl check failed on 287 of its registers. ``make equiv-top`` proves the
  synthesized netlist equal to the RTL with its registers free, and the routed netlist
  equal to the synthesized one register by register. The rtl check now passes, with 8
  of 39,370 compare points resting on its random cycles.

Open
----

* Bus inputs and outputs at SS at sign-off, on the wires that share an M7 group.
* Port buffers on ``aresetn``, ``rst_n``, ``scan_out[4]`` and ``scan_out[5]``.
* ``hdr_valid`` into ``u_ready`` and ``u_ctrl.u_engine``: a few endpoints still miss by
  up to 27 ps at SS in the flow's report.
* Shift mode and the DRC deck were not run.
