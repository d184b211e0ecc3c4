Flat timing: the port budgets' reference
========================================

The project's flat timing check (``make targets-flat``, scripts/targets/flat_timing.tcl)
links the routed top with its four routed slices and times them with both levels'
parasitics at SS and FF. From its first run it failed on port paths only: setup
-61.3 ps on ``res_rule`` and ``pkt_wr_out``, hold -40.0 ps on the south rank's bus
inputs at SS and -25.7 ps on ``scan_out`` at FF, where the top's own sign-off met
every one of these paths (run viafix, setup +0.8 ps, hold +0.03 ps at SS).

Cause
-----

The functional constraints set every port budget against the register nearest the
mean clock arrival (``at_mean_arrival``). In the top's sign-off the slices are views,
so that mean is taken over the top's own registers. Linked flat, the slices' 26,074
registers joined the mean, and the reference became a register inside a slice. The
worst path of the old run shows it:

.. code-block:: text

   Startpoint: u_result.res_rule[4]$_SDFF_PP0_      Endpoint: res_rule[4] (output)
                         554.3  554.3   clock network delay (propagated)
                         843.0          data arrival time
                         445.7 1159.7   clock network delay (propagated)
                               1138.7 ^ u_slice1/ta_rdata[37]$_DFF_P_/CLK
                        -357.0  781.7   output external delay
                                -61.3   slack (VIOLATED)

The budgets that the integration notes give an integrator are the top's, against the
top's registers; a reference inside a slice, behind the slice's own tree and with no
common clock path to the spine's registers, measured something no one budgets.

Change
------

The check now reads the constraints from a copy in which each ``at_mean_arrival`` call
is replaced by the script's own ``flat_reference``: the same rule (the register nearest
the mean, midway between early and late arrival, at each corner, rising-edge registers
only, clock gates and macros left out) over the registers outside the slice copies.
Constraints without such a call now fail the check, and its fault test
(``make test-targets-flat``) shows both that case and the earlier one (a slice register
clocked ahead of the slice's tree) failing:

.. code-block:: text

   FAIL: skew of clk over 38140 register clock pins, SS, 349.4 ps (at most 120 ps)
   FAIL: no at_mean_arrival call in build/targets/tests/flat/no_reference.sdc: the port
         budgets have no reference to move to the top's registers
   targets_flat: the check failed as it must, in both cases

Result
------

On the build of commit 852f776 (the layouts of run viafix and of the release run),
57 s for the check and 93 s for its fault test:

.. code-block:: text

   INFO: port budgets of clk against u_bus_north.q[598]$_DFF_P_/CLK, 0.1 ps from the
         mean of 11888 registers of the top (SS 523.1 ps, FF 321.2 ps)
   INFO: port budgets of aclk against u_ctrl.u_front.request_addr[2]$_DFFE_PP_/CLK,
         0.1 ps from the mean of 162 registers of the top (SS 539.6 ps, FF 320.6 ps)
   FAIL: flat SS setup WNS -4.2 ps TNS -23.7 ps, hold WNS -1.1 ps TNS -1.1 ps
   PASS: flat FF setup WNS 101.5 ps TNS 0.0 ps, hold WNS 4.6 ps TNS 0.0 ps
   PASS: skew of clk over 38140 register clock pins, SS, 86.6 ps (at most 120 ps)
   PASS: insertion delay of clk, SS, 594.9 ps (at most 650 ps)

.. code-block:: text

   make targets-flat              reference in a slice     reference in the top
   flat setup, SS                 -61.3 ps (outputs)       -4.2 ps (12 bus inputs)
   flat hold, SS                  -40.0 ps (bus inputs)    -1.1 ps (u_bus_south.q[5])
   flat setup, FF                 +51.4 ps                 +101.5 ps
   flat hold, FF                  -25.7 ps (scan_out)      +4.6 ps
   skew, insertion (SS)           86.6 ps, 594.9 ps        the same

What is left is on the south rank's bus inputs, whose three hold buffers and the strip's
BUFx12f are set by the ECO against sign-off's own timing of the top: there the same
paths meet setup by +2.4 ps (``pkt_wr_in[948]``) and hold by +0.03 ps. Flat, the
reference is a different register near the same mean (``u_bus_north.q[598]`` where
sign-off takes ``u_queue.g_entry[5].data[145]``), and the top's clock tree sees the
slices' real clock inputs in place of their views' pin loads; together these move the
bus inputs by about 6.5 ps. The flat figure is a miss of 4.2 ps setup and 1.1 ps hold
and stays in signoff/pending; closing it needs the ECO to hold the bus inputs to both
readings, which has not been tried.

Not run: the flat check on the release run's own build with this change (the release
run used the earlier reference and read -61.3 ps; its record gives that figure).
