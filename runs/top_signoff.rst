First full sign-off run of the top
==================================

``signoff run signoff/harrier_acl.toml --out build/signoff_runs/harrier_acl_full`` ran on
the routed top of 11:56 (63,579 cells, 247 router markers), with the DRC deck left out
(``--only function,logic,timing,layout,project,lvs``) and 8 jobs. After 28 minutes the
machine ran out of memory and killed it, at 45 GB, once mutants had finished::

  Out of memory: Killed process 16408 (python3) total-vm:49375104kB, anon-rss:45344788kB

It gave no verdict. These checks ran:

=============  ======  =====================================================================
Check          Result  Figure
=============  ======  =====================================================================
lock, size     pass
design, bench  pass    16 of 16 bench items
coverage       pass
gatesim        pass    24 of 24
equiv          pass    compared with ``scan_en`` at 0
placement      pass
grid, power    pass
parasitics     pass
corners        pass
structure      fail    8 unread inputs (``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``,
                       ``s_axi_wstrb[0]`` and 3 more) not listed under ``[[allow]]``
crossings      fail    64 slice scan inputs taken as asynchronous crossings, such as
                       ``scan_in[71]`` to ``u_slice3.scan_in[15]``
electrical     fail    1,100 slew misses at SS, worst ``u_bus_south.q[507]/D`` 0.63 ns
                       against 0.32; ``u_slice1/ta_rdata[1]`` 23.8 fF against 23.0;
                       no port buffer on ``aresetn``, ``rst_n``, ``scan_out[4]``
slack          fail    setup SS -201 ps (``pkt_wr_in[507]`` to ``u_bus_south.q[507]``,
                       1,520 endpoints), output setup SS -64 ps (``pkt_wr_out[1029]``),
                       setup FF -73 ps, hold SS -13 ps and FF -5 ps (bridge paths)
macros         error   the slice's typical view was missing while the slice build
                       rewrote its views
rtl            fail    287 of 11,881 registers differ from the RTL, all in ``u_merge``
mutants        fail    80% (24 of 30) against 85%
=============  ======  =====================================================================

Not reached: routing, ir, lvs, clocks, sdc, constrained, exceptions, levels, goals,
faults and record. The DRC deck was left out. The early run on the placed top passed
every check that it makes (constrained, exceptions, sdc, placement).

The bus input slews come from the 360 um M7 wires to the south rank after the router
took 80 bus wires off M7 (DRT-9860). The slice changed at 12:09, after this top was
built, so the next run needs a new top on the new slice views, and a machine with no
other sign-off run, with fewer jobs (``-j 4``).

Second full run
---------------

``signoff run signoff/harrier_acl.toml -j 4 --record`` ran on the second
round's routed top (runs/top_second_round.rst), on the routed slice's views,
with nothing else of size running beside it. It stayed under 33 GB this time.

.. code-block:: text

   FAIL  electrical   6 of 13 items passed
     fail slew/func/SS: 553 pins over; worst rebuffer1025/A 0.6898 ns (at most 0.32), bus_out_buffer_806/A 0.6529 ns
   FAIL  slack        28 of 36 items passed
     fail setup/func/SS: -0.14588 ns, pkt_wr_in[62] to u_bus_south.q[62]; 556 of 26050 endpoints miss
     fail output_setup/func/SS: -0.10361 ns, u_bus_north.q[806] to pkt_wr_out[806]; 40 of 1177 endpoints miss
     fail hold/func/SS: -0.000938 ns, pkt_wr_in[657] to u_bus_south.q[657]; 1 endpoint
     fail setup/func/FF: -0.046261 ns, pkt_wr_in[62] to u_bus_south.q[62]; 143 endpoints
   FAIL  ir           0 of 2 items passed
     fail drop/VDD: 22.599 % (at most 1.5), 158 mV at u_slice1 (624.078, 188.817)
     fail drop/VSS: 22.17 % (at most 1.5), 155 mV at u_slice3 (624.078, 725.787)
   FAIL  clocks       14 of 16 items passed
     fail slew/func/TT: 86.361 ps (at most 60), u_ctrl.u_front.u_open_sync.stage2/CLK; 1 of 12044 pins over
   FAIL  routing      4 of 6 items passed
     fail rules/Short/M5: 2132, top wires against the slice instances at their pin edges
     fail rules/Metal_Spacing/M5: 98, the same places

The mutant check passed (the two remaining survivors are the ones the bench's
notes explain). These passed too: lock, size, design, structure, crossings, placement, equiv
(with 8 of 39,370 points resting on random cycles, in ``u_merge``), grid,
bench (16 of 16), parasitics, corners, coverage (lines 1,302 of 1,302,
branches 400 of 400), rtl, power, macros, gatesim (24 of 24), lvs,
exceptions, constrained and sdc.

The setup, hold and slew misses are the packet-bus wires that still share an
M7 track group (the second round's record). The drop misses sit at the slice
instances' own supply terminals while the top's grid elsewhere drops little,
the same picture as the project's summed drop script, so the slices' joins in
the drop model come first. The M5 shorts are where the top's wires meet the
slice pins: the router read a copy of the slice's LEF with the M5 obstruction
cut back around the pins, while sign-off reads the whole abstract, so either
the abstract must leave its pins free or the top must reach them otherwise.
The clock slew miss is one synchronizer flop on ``aclk``.

The DRC deck was still running over its sample of the die's 1,528 windows
(324 done after 38 minutes) when this record was written, so the run has no
verdict on record, and the DRC figure of the top is open.
