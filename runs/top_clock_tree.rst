Top clock tree: slice tree, delayed register tree and aclk
===========================================================

``make cts-top`` builds the tree with LVT buffers (BUFx4, BUFx8, BUFx12f), no inverters and
a skew bound of 40 ps, then repairs setup and hold at SS and FF after the constraints are
read again with the tree built. The figures are the hook's, on estimated wires at SS with
the late derate, unless a line says otherwise. The RTL changed between most of these runs
(the top's timing work went on beside them), so the figures compare the trees more than
the logic.

Slices as sinks of one tree
---------------------------

The first tree took the slices' clock pins as sinks with the insertion that their
timing view gives, and balanced the spine's registers to the slices' latest registers::

  [INFO CTS-0901]  Latency 337.1 - 767.8 ps, skew 430.7 ps, largest slew at a register 37.4 ps
  [INFO FLW-0972] aclk: bridge registers on clk at 797.0 ps, aclk registers at 182.5 ps

The slice pins came at 330 to 337 ps, and the spine's registers at 767 ps, which is the
pin plus the slice view's longest internal path (408 ps) rather than its mean. Every
port path loses the late-to-early spread of the derated clock, about 5% of the insertion
at each end, so the header and bus paths lost some 40 ps more than they had to.

Own slice tree
--------------

The build now takes the SRAM and slice clock pins off the clock before the tree, builds
the tree for the spine's registers, hangs each SRAM on it one level above its nearest
leaf buffer, and gives the four slice pins a tree of their own from a BUFx12f at the
port (``clock_tree_synthesis -clk_nets slice_clock``). Delay cells (HB4xp67, LVT) between
the port and the register tree then bring the registers' mean arrival to the slice pins'
arrival plus ``TOP_SLICE_INSERTION``, 382 ps, the slice's mean register arrival behind
its pin in its routed report, with the same late derate. aclk's tree gets delay cells at
its port until its registers meet the mean clk arrival of the bridge registers in
``u_ctrl.u_regs``. A first version of the delay loop left every delay cell on the port
net side by side (113 cells for 287 ps), which a clock path report showed as a port net of
114 loads and 219 ps of slew. The loop now puts each new cell between the port and the
previous one.

The tree builder left the far end of the north bus rank up to 50 ps behind the other
registers (``u_bus_north.q`` 678 to 738 ps against a mean of 691), and every rank flop is
a port register. ``repair_clock_tree -max_skew 30 -no_timing`` on the register tree,
before the slice tree is added, took the spread from 79 to 37 ps in that run.

The build run gives::

  [INFO CTS-0901]  Latency 417.6 - 444.7 ps, skew 27.1 ps, largest slew at a register 37.5 ps
  [INFO CTS-0901]  Latency 293.3 - 293.4 ps, skew 0.0 ps, largest slew at a register 18.7 ps
  [INFO FLW-0975] clk: slice pins at 336.9 ps, their registers at about 718.9 ps
  [INFO FLW-0973] clk: 4 delay cells take its registers from 458.2 to 736.8 ps, for 718.9
  [INFO FLW-0973] aclk: 5 delay cells take its registers from 368.2 to 712.7 ps, for 734.4

A delay cell is 60 to 85 ps, so the loop stops within half of one of the target, and the
register tree ends 18 ps late and aclk 22 ps early.

================================  ==============  ==============  ==============
Figure (SS, estimated wires)      One tree        Own slice tree  + even tree
                                                                  (build)
================================  ==============  ==============  ==============
Slice clock pins (ps)             329 - 337       333             333
Register arrival, mean (ps)       767             690             742
Register spread, all (ps)         61              79              81
Setup WNS after repair (ps)       -369 (scan)     -64.6           -63.5
Setup TNS after repair (ps)       -79,279         -39,952         -61,224
Hold WNS, SS / FF (ps)            +18.6 / +10.0   +3.0 / +10.0    +5.7 / +0.8
Cells after repair                58,996          59,115          57,043
================================  ==============  ==============  ==============

The even tree halved the spread in its first run (37 ps) but not in the build, whose
placement differs, so its gain is not shown yet. After detailed routing the registers sit
at 692 to 750 ps (mean 713) and the slice pins at 292 to 294 ps, on extracted wires.

Causes and what is left
-----------------------

The insertion to the spine's registers, about 725 ps, is over the specification's 650 ps.
It is set by the slice: the slice pin cannot be clocked much before 290 ps over the 600 um
from the west pin (the plan's 280 ps), and the slice's registers sit 382 ps behind their
pin, against the plan's 280 ps. With the spine balanced to them, the top's own registers
follow. The same insertion costs every port path about 70 ps of derated clock, since the
port delays count from a reference register whose clock path the timer shares with no
launching register. That is most of what fails after repair:

* ``pkt_wr_out[*]``, about -57 ps: rank flop, BUFx12f driver, 350 um of M7 and the strip
  buffer fit the budget with ideal clocks (+37 ps) but not with the derated tree.
* ``pkt_wr_in[*]`` into ``u_bus_south.q``, about -25 ps, and the same paths need hold
  buffers against the early reference clock, which cost setup again.
* ``hdr_valid`` to ``u_ctrl.u_engine.issue_next`` and ``u_ready.pending``, -84 to -105 ps in
  one RTL drop: about 350 ps of logic behind a 321 ps input budget
  (``rtl/acl_engine.sv``, ``rtl/acl_ready.sv``).

Not checked here: the flat insertion and skew across both levels, which the project's
own script has to measure, and the clocks check of sign-off on the port registers.
