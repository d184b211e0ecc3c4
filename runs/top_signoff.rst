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
