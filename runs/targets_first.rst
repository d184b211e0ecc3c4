Project targets: first run on the routed levels
===============================================

The targets that sign-off leaves to the project are measured by ``make targets``
(targets.mk), which reads the routed databases of both levels and builds
nothing. Each part has its own target and exits non-zero with a ``FAIL`` line when
a target is missed or a figure cannot be read.

=========================  =====================================  ===========================
Make target                Script                                 Measures
=========================  =====================================  ===========================
``targets-utilization``    scripts/targets/utilization.tcl        utilization, outline,
                                                                  aspect, plain channels
``targets-slvt``           scripts/targets/slvt_share.py          SLVT share per level and
                                                                  over both, slice counted
                                                                  once for each copy
``targets-flat``           scripts/targets/flat_timing.tcl        flat setup and hold, clock
                                                                  arrival at every ``clk``
                                                                  register, skew, insertion
``targets-ir``             scripts/targets/ir_sources.py,         static drop of each level,
                           ir_drop.tcl, ir_sum.py                 summed per rail
``targets-rules``          scripts/targets/product_rules.tcl      the three product rules,
                                                                  per rule and level
=========================  =====================================  ===========================

Each script is seen to fail on an altered copy under build/targets/tests by
``make test-targets``. The slice has entry SRAM ``g_entry[20]`` moved 8 um east
(plain channel 13.4 um), its RVT gates made SLVT (63.6%), one flop clocked from
the slice's ``clk`` pin (flat skew 454.5 ps), one feed point left on each rail
(drop far over 3%), and one scan flop moved onto its left neighbour (one padding
violation). All five failed as they must.

The run
-------

We ran on the slice's ``final.def``, ``final.v`` and ``final.spef`` and on the top's
first routed ``final.def``. The top's netlist and parasitics had not been copied
to build/harrier_acl yet, so the run read ``6_final.v`` and ``6_final.spef`` from the
top's flow results, which were written with that DEF::

    make targets TARGETS_TOP_NETLIST=$R/6_final.v TARGETS_TOP_SPEF=$R/6_final.spef

The whole run took one minute on 4 threads. Flat timing links both netlists
with their hierarchy (300,629 instances), reads the slice's parasitics once for
each copy with ``read_spef -path`` at SS and at FF, and reads the top's functional
constraints with the tree built. The slice's SRAMs get the derates of the
slice's own constraints. Figures through an SRAM rest on its typical-only view
and are estimates.

======================================  ===================  ==========  ======
Target                                  Figure               Limit       Result
======================================  ===================  ==========  ======
Slice utilization                       54.69%               56%         pass
Slice outline                           401.7 x 340.7 um,    1.2:1       pass
                                        1.179:1
Slice plain channels, widest of 51      5.41 um              12 um       pass
Top utilization (without slices)        78.75% (16.34%)      report      -
SLVT, top                               24.28%               32%         pass
SLVT, slice                             11.13%               32%         pass
SLVT, both levels (300,451 cells)       13.82%               32%         pass
Skew, 38,140 ``clk`` register pins, SS  109.9 ps             120 ps      pass
Insertion delay, SS                     747.5 ps             650 ps      FAIL
Flat setup WNS / TNS, SS                -146.1 / -87,806 ps  0           FAIL
Flat hold WNS / TNS, SS                 -34.4 / -3,352 ps    0           FAIL
Flat setup WNS / TNS, FF                -10.0 / -25.6 ps     0           FAIL
Flat hold WNS / TNS, FF                 -14.9 / -14.9 ps     0           FAIL
Static drop VDD, slice + top            2.05 + 2.91 = 4.96%  3%          FAIL
Static drop VSS, slice + top            2.01 + 2.95 = 4.96%  3%          FAIL
Product rules, slice                    3 of 4 rules fail    none        FAIL
Product rules, top                      3 of 5 rules fail    none        FAIL
======================================  ===================  ==========  ======

Clock arrival
-------------

The late clock arrival at SS, from the ``clk`` port:

==============================  =======  ========  ========  ========
Registers                       Pins     Earliest  Mean      Latest
==============================  =======  ========  ========  ========
Slice flops and SRAMs           26,252   637.6     668.5     732.5
Top flops and SRAMs             11,888   685.1     712.1     747.5
All                             38,140   637.6     682.1     747.5
Slice ``clk`` pins (4)          4        292.7     295.3     297.7
==============================  =======  ========  ========  ========

At FF the skew is 65.2 ps and the insertion 475.4 ps. The slice pins are reached
in about 295 ps against the 280 ps budget, and the slice's own tree adds 343 to
437 ps against its 280. The top's registers are balanced about 44 ps after the
slices' mean and set the latest arrival (``u_bus_north.q[1063]``). Both trees
must shrink by about 100 ps to meet 650 ps.

The worst flat setup paths are the top's bus outputs (``pkt_wr_out[1067]``, -146.1
ps at SS), and the worst hold paths are the south bus rank's inputs
(``u_bus_south.q[328]/D``, -29.2 ps). The top's flow report shows the same
misses, so they are the top's own. 53 drivers have no parasitics.

Static drop
-----------

The slice is fed only where the top's ``via6_7`` vias land on its M6 pins (12,348
points a rail on every copy), and the top at the 288 bumps a rail of its sign-off
configuration. SRAMs draw 1.5 mW (64x256) and 1.0 mW (2048x39), each slice copy
draws the 108.7 mW of its own run, and the cells' power comes from the timer's
default activity at SS (0.63 V), because no workload activity was read. The
layers have the kit's resistances, with M8 and M9 as in the top's flow. These
drops are therefore estimates.

The slice's worst pin drops 12.9 mV (``clkbuf_leaf_5_clk``), against its 1.5%
share (9.45 mV). The top's worst is 18.3 mV at ``_43671_``, in the spine just
north of slice 0, while the slices' pins see only 1.06%. A slice cell thus sees
about 3.1%, and the sum of the two worst drops is 4.96%.

Product rules
-------------

===============  ============  =========  ==========  =========
Rule             Slice         Slice      Top         Top
                 checked       violating  checked     violating
===============  ============  =========  ==========  =========
clock_layers     180 nets      9          250 nets    7
clock_rule       180 nets      180        250 nets    250
clock_spacing    180 nets      150        250 nets    194
padding          26,662 cells  0          23,053      0
reserved_tracks  -             -          3,179       0
===============  ============  =========  ==========  =========

The non-leaf clock nets are found by tracing ``clk`` from the port through
buffers, inverters, delay cells and clock gates. At the top a net that feeds a
slice's clock pin is also non-leaf. Every such net must run on M5 and M6 (the
top also M7) but for pieces of at most 2 um to reach pins. In the slice 98% of
their length is on M5 and M6, and nine nets have longer pieces below, up to
12.4 um on M3. At the top seven nets do, up to 5.1 um on M4.

Every non-default rule in both databases has a spacing of zero. The rule
``clock_double_space`` is created with ``-spacing "M5 2x ..."``, which the router
reads as no spacing, since the factor must be written ``*2``. The top's delay
chain nets (``clk_delay_net_2`` and ``_3``) have no rule at all, because the
rule is given only to nets that drive buffers, inverters and clock gates. As
drawn, 150 of the slice's and 194 of the top's clock nets have another wire
closer than twice the layer's spacing.

Padding holds at both levels. At the top, track 2 of every group of four M7
tracks is free, while 2,296 to 2,640 tracks of each other place hold a wire. The
routed top has no M7 blockages left (its placed DEF had 3,179), so the rule is
met by free tracks alone.

Not checked
-----------

The clock spacing check compares wire pieces only, so via metal, pins,
end-of-line and corner spacing are left out. The reserved tracks are judged for
wires, supply wires and pins on the tracks, not for the clearance that a
chip-level wire on them will need. The drop figures do not use the workload's
activity, and sign-off's own ``ir`` check, which failed in the slice's first run
before its bench built, gives no figure to compare. The top's route log ends at
243 violations, so these top figures come from a database that is not final.
