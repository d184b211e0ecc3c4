Scan shift simulation
=====================

Every scan chain of each level's last netlist is flushed in shift mode: ``scan_en``
high, resets released, functional inputs held at 0, and ``clk`` and ``aclk`` both at
5 ns (200 MHz) with their edges aligned. The simulator runs the netlist on the kit's
cell models in zero delay (specify blocks off), from an unknown start state, with our own
SRAM models. The kit has models of its RVT cells only, so the LVT and SLVT cells run on
copies of them with the names changed, made under ``build/`` for each run.
``make scan-shift-slice`` runs the routed slice and ``make scan-shift-top``
the top, whose four slice instances are the routed slice netlist, because the slice's
RTL carries no scan.

How a chain is checked
----------------------

A table of the chains is written from the netlist first. A chain's expected length is
its share of the level's scan flops on its clock, split as the stitcher splits them
(``floor((i+1)N/c) - floor(iN/c)`` for chain ``i`` of the ``c`` chains on a clock with
``N`` flops). It is not taken from the links, so that a wrong link shows in simulation
as a wrong length. The links are traced from each ``scan_out`` bit back to a
``scan_in`` bit only to count the inverting stages (one for each flop, since SDFHx1
has only QN, and one for each inverter), whose parity says whether the chain returns
the pattern or its complement. At the top, ports 8 to 71 take the slice table's
lengths and parities, 16 chains to each slice instance in turn, plus the inverters of
the top's own path to and from the slice pins.

Each chain gets its own pseudo-random pattern of twice the longest chain and 64 bits
more, so that every flop is loaded with known bits and then unloaded. ``scan_in`` is
driven on the falling edge, and ``scan_out`` is compared just before, from the cycle
after the chain's length on. A chain fails on any mismatch or unknown bit, and the run
fails unless every chain passes, the bench exits 0 and its last line is
``SHIFT PASS``.

Both tables agree with the stitcher's own report in the placement logs
(``FLW-0923``: ``clk 6519 in 16`` at the slice, ``clk 11878 in 7, aclk 158 in 1`` at the
top), and on both levels every traced chain had its expected length and began at its
own ``scan_in`` bit. Repair had put CKINVDC inverters into some slice chains, an even
number on each, so the parities come out as those of the flop counts.

Results
-------

=========================  ====================  ====================================
Figure                     Slice                 Top
=========================  ====================  ====================================
Netlist                    routed ``final.v``    written from the top's newest placed
                                                 database (see below)
Chains                     16                    8 own and 64 through the slices
Scan flops                 6,519 on ``clk``      11,878 on ``clk``, 158 on ``aclk``,
                                                 and 4 x 6,519 in the slices
Shift cycles               880                   3,458
Chains passed              16 of 16              72 of 72
Simulation                 2 s                   5 s
Whole target, from clean   7 s                   13 s
=========================  ====================  ====================================

Lengths and parities of the slice's chains (inverted 1 means the chain returns the
complement of what went in):

=========================================  ======  ========  ======
Chains                                     Flops   Inverted  Result
=========================================  ======  ========  ======
0, 1, 3, 5, 7, 8, 10, 12, 14               407     1         pass
2, 4, 6, 9, 11, 13, 15                     408     0         pass
=========================================  ======  ========  ======

The top's chains:

=========================================  ======  ========  ======
Chains                                     Flops   Inverted  Result
=========================================  ======  ========  ======
0 (``clk``)                                1,696   0         pass
1 to 6 (``clk``)                           1,697   1         pass
7 (``aclk``)                               158     0         pass
8 + 16k + j, slice k, slice chain j        as the  as the    pass
                                           slice   slice
=========================================  ======  ========  ======

The routed top was not there yet, and no flow step writes a netlist of the placed top,
so ``scan-shift-top`` writes one from a copy of the newest of the top's placement,
clock tree and global route databases, and uses ``build/harrier_acl/final.v`` as soon as
that exists. The top's flow was being rerun during these runs, and the check passed on
four of its databases in turn (a global route, two placements and a clock tree), and
the fault runs failed as they must on a placement and a clock tree database. The
slice netlist is the routed one of 09:45. The slice has since been placed again, so the
check must run again on its next route.

Runs that must fail
-------------------

``make scan-shift-slice-fault`` and ``make scan-shift-top-fault`` (the script
``tests/scan_shift_fails.sh``) run the same bench with the good netlist's table on two
copies of the netlist: one with the scan inputs of the first scan flop and of the one
halfway down the file swapped, and one with the second of these tied low. The chain
table of each copy must show a changed chain first, so that the fault is a real one. All
four faulty netlists failed the check. At the slice, the swap joined chains 10 and 14::

   10    407 0    728 starts at scan_in[14]
   14    407 0     86 starts at scan_in[10]
  chain 10 length 407 inverted 1 checked 473 mismatches 71 unknown 320 FAIL
  chain 14 length 407 inverted 1 checked 473 mismatches 234 unknown 0 FAIL

and the tie cut chain 14 at 55 flops from its output::

   14    407 1     55 undriven 1'b0
  chain 14 length 407 inverted 1 checked 473 mismatches 221 unknown 0 FAIL

At the top, on the last clock tree database, the swap joined chains 0 and 4 and the
tie cut chain 0 at 95 flops from its output::

    0   1696 1    929 starts at scan_in[4]
    4   1697 0   2464 starts at scan_in[0]
  chain 0 length 1696 inverted 0 checked 1762 mismatches 910 unknown 0 FAIL
  chain 4 length 1697 inverted 1 checked 1761 mismatches 511 unknown 766 FAIL
    0   1696 1     95 undriven 1'b0
  chain 0 length 1696 inverted 0 checked 1762 mismatches 868 unknown 0 FAIL

On an earlier database both flops fell on chain 3, and the swap cut 766 flops out of
it into a loop (traced 931 of 1,697), which failed the same way.

What is not checked
-------------------

The simulation has no delays, so it says nothing about setup or hold of the shift paths
at 200 MHz. That is left to sign-off's timing of the shift mode. The run holds
``scan_en`` high throughout, so capture and the switch between shift and capture are not
exercised, and nor are resets during shift. The order of flops within a chain is not
compared with any list, since nothing downstream uses one yet. Only the four-state
simulator ran the bench, not Verilator. The top was checked on netlists of its
placement, clock tree and global route only, not on its routed netlist, and with the
slice netlist of the last slice route, not with a slice routed from the current
placement.
