Project targets: second run on the routed levels
================================================

``make -k targets`` ran on the slice of the third sign-off run and on the top
of the second round (runs/top_second_round.rst), both routed on this machine,
with the top's ``final.v`` and ``final.spef``. Figures through an SRAM rest on
its typical-only view and are estimates.

======================================  ============================  ==========  ======
Target                                  Figure                        Limit       Result
======================================  ============================  ==========  ======
Slice utilization                       52.63%                        56%         pass
Slice outline                           409.2 x 347.0 um, 1.179:1     1.2:1       pass
Slice plain channels, widest of 51      5.41 um                       12 um       pass
Top utilization (without slices)        78.96% (16.0%)                report      -
SLVT, top                               22.38%                        32%         pass
SLVT, slice                             13.28%                        32%         pass
SLVT, both levels (290,757 cells)       15.24%                        32%         pass
Flat setup, SS                          -101.6 ps (TNS -37.1 ns)      0           FAIL
Flat hold, SS                           -19.1 ps (TNS -161.9 ps)      0           FAIL
Flat setup, FF                          +11.3 ps                      0           pass
Flat hold, FF                           -33.6 ps (TNS -99.2 ps)       0           FAIL
Skew of clk, SS, 38,140 clock pins      92.1 ps                       120 ps      pass
Insertion of clk, SS                    645.5 ps                      650 ps      pass
Static drop VDD, slice + top            42.1 + 59.6 = 101.8%          3%          FAIL
Static drop VSS, slice + top            42.2 + 60.1 = 102.3%          3%          FAIL
Product rules, slice                    clock layers: 79 of 184 nets  0           FAIL
Product rules, top                      clock layers 13, clock rule   0           FAIL
                                        4, clock spacing 8 of 237
Padding, both levels                    0 violations                  0           pass
Reserved M7 tracks, top                 0 of 3,237 used               0           pass
======================================  ============================  ==========  ======

The slice clock pins sit at 246.7 to 250.8 ps at SS, so the slice's own tree
adds the rest of the 645.5 ps. At FF the skew is 110.2 ps, within the limit
though the limit is set at SS.

The drop figures are not a measurement yet. In the top's solution only four
nodes lie below 0.6 V, the supply terminals of the four slice instances at
0.254 V, while the top's average drop is 3.1 mV. The slice's run then takes
its feed points from those voltages. The first run read 2.91% at the top and
4.96% in all, and the top's grid has since changed (M5 straps from 1.5 um,
bus columns on M7), so the slices' joins in the top's drop model are the first
suspect. Sign-off's own drop check of the top is in runs/top_signoff.rst.

The flat hold misses at SS and FF were not traced in this run. The flat setup
misses are the packet-bus port paths that the top's sign-off also reports.
The scripts' fault runs (``make -k test-targets``) ran again on these
databases, and all five checks failed on their altered copies as they must.
