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

Third full run
--------------

The slice was rebuilt from a clean build folder on a new machine, with the same
sources as the second run, and ``signoff run signoff/acl_slice.toml -j 4
--record`` took 61 minutes. The layout came out the same (routed WNS +10.4 ps
in the flow's report, 57,066 cells, no router violations), and every layout
and timing figure of sign-off repeated the second run's to the last digit
(setup +19.0 ps, hold +7.4 ps, port skew 23.9 ps, latency 320.8 ps, skew
67.8 ps, drop 0.83%). The verdict was FAIL, with 25 checks passed:

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 2059 s
     fail synth/test=chains: fails from seed2, ones: BENCH FAIL: 1 errors, after: 33380.928 ns (cycle 46752) ERROR a key with a chain of 3 held hdr_ready low for 0 cycles
     fail final/test=chains: fails from seed2, ones: (the same)
   OPEN  mutants      1 of 2 items passed, 3524 s
     fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)
   PASS  coverage     3 of 3 items passed (lines 222 of 222, branches 51 of 51)
   SIGNOFF FAIL acl_slice (not signed off): 25 passed; failed: gatesim; open: mutants

The gate-level miss was the testbench's. The RTL bench fails the same way when
its registers start at all ones or from Verilator's seed 2, and passes from
zeros, which is why the bench check passed. The chain test aims a key at a
rule in one of its buckets by copying the rule's care bits into the key, and
those bits can cover index bits, so the key went to index word 1053 while the
bench counted the chain of word 1055. The bench now puts the index bits back
after aiming. All ten single-seed runs then passed from all ones, seeds 2 and
3 and zeros. The gate-level check has not been run again since.

The mutant figure (73.3%) is lower than the second run's 76.7%, and the bench
was reworked between the two runs. The survivors are listed in the run's
``mutants/mutants.csv``.

Bench, gate-level runs and mutants again
----------------------------------------

With the bench's fix and its new slice read-back and priority sweeps,
``signoff run signoff/acl_slice.toml --only gatesim,bench,mutants -j 3`` passed
all three on the same routed slice:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 110 s
   PASS  gatesim      24 of 24 items passed, 762 s
   PASS  mutants      2 of 2 items passed, 1054 s
     all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
     control: 80 % (at least 70), 16 of 20 caught (2 others proved equivalent, 4 set aside)

Every check of the slice has now passed on this layout, though not yet in one
run.
