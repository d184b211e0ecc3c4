Slice sign-off: first full run
==============================

The first full sign-off run of the routed slice took 18 minutes on 8 cores. It
covered every group but the DRC deck, which runs alone afterwards. The verdict
was FAIL:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
     fail setup/func/SS: -0.056346 ns (at least 0), lk_valid to u_in_key_gate.u_icg/ENA; 63 of 24426 endpoints miss, by 0.5179 ns in all
   FAIL  clocks       9 of 10 items passed
     fail port_skew/func/SS/clk: 0.039099 ns (at most 0.0357), g_channel[0].u_channel.g_entry[9].u_compare.match$_DFF_P_/CLK at 0.3966, mean 0.3575; 2 of 512 port registers over
   FAIL  electrical   11 of 13 items passed
     fail slew/func/SS: 112 pins over; worst hold32760/Y 0.3736 ns (at most 0.32), hold33187/Y 0.3674 ns (at most 0.32)
   ERROR bench        the bench does not build: %Error-MODMISSING: rtl/acl_sram_2048x39.sv:11:3: Cannot find file containing module: 'fakeram7_2048x39'
   SIGNOFF FAIL acl_slice (not signed off): 17 passed; failed: bench, coverage, mutants, gatesim, power, ir, slack, clocks, electrical, record

Hold passed at every corner (worst +8.2 ps). So did routing, LVS, the grid,
placement, macros, equivalence, the RTL check, crossings and every constraint
check.

The setup misses are the two input clock gates and the input registers behind
them (see the clock tree record). The cause lies in the RTL, where the gate
enables come straight from ``lk_valid`` and ``ta_valid & ta_write``. The port
skew miss is a match register at the bottom of channel 0, 39 ps after the mean
arrival, against 35.7 ps allowed. The slew misses are all on hold buffers
(``HB*xp67``) that drive long nets. The hold repair picks the slowest delay
cells, and no slew repair follows it.

The bench, coverage, mutants, gate simulation, power and drop checks could
not run. The slice's bench is the top's testbench, which needs
``fakeram7_2048x39``, and the slice's configuration has no ``[[macro]]`` entry
for it. The record check needs a first row in ``runs/signoff.csv``.

===========================  ==========  =================
Check                        Figure      Limit
===========================  ==========  =================
Setup WNS, func SS           -56.3 ps    0
Setup TNS, func SS           -517.9 ps   0
Hold WNS, all corners        +8.2 ps     0
Port skew, func SS           39.1 ps     35.7 ps
Slew, worst pin              373.6 ps    320 ps
Router violations            0           0
Cells (synthesis)            38,748      120,000
Cell area                    7,578 um2   -
Wire length                  1.830 m     -
===========================  ==========  =================

The DRC deck, power, static drop and all simulation checks are not judged in
this run.

Second full run
---------------

The second full run, DRC included, took 42 minutes on 6 cores. The verdict was
FAIL, on the mutants alone:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2283 s
     fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2509 s
   SIGNOFF FAIL acl_slice (not signed off): 26 passed; failed: mutants

Setup now passes at every corner, since the input key and write-data
registers load every cycle and their clock gates are gone. The port registers
sit within 23.9 ps of the mean clock arrival, the copied gates having taken
the gated branches off their own subtrees. The slew misses are cleared by the
repair after hold repair. The bench builds with the 2048x39 model and passes,
as do coverage, gate simulation, power and drop. The surviving mutants lie in
the priority tree, the channel read path and reset conditions. They are a
matter for the bench, not for the layout.

The DRC deck ran on 287 of 1,435 windows and found nothing beyond the rules
that stock blocks also break (145,789 markers in 12 such rules).

===========================  ==========  ==========  =================
Check                        First run   Second run  Limit
===========================  ==========  ==========  =================
Setup WNS, func SS           -56.3 ps    +19.0 ps    0
Hold WNS, all corners        +8.2 ps     +7.4 ps     0
Port skew, func SS           39.1 ps     23.9 ps     35.7 ps
Slew misses                  112         0           320 ps
Clock latency                -           320.8 ps    -
Clock skew                   -           67.8 ps     -
Static drop                  -           0.84%       5%
Router violations            0           0           0
Cells (placed)               -           57,066      -
Utilization                  -           52.6%       -
Mutants caught               -           76.7%       85%
===========================  ==========  ==========  =================

This run wrote the slice's first rows to ``runs/signoff.csv``. The skew of
67.8 ps is over the 50 ps that the plan gives a slice, though within the
specification's 120 ps in all. Not checked here: the views against the routed
database at the top.
