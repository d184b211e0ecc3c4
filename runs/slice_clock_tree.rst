Slice clock tree: SRAM clocks, trunk layers and the input clock gates
=====================================================================

The tree is built from LVT buffers (BUFx4, BUFx8, BUFx12f) with a skew bound of
40 ps, no inverters and no rule of its own, since the product rule gives every
non-leaf clock net double spacing afterwards. Timing repair at both corners
follows the tree, after the constraints are read again so that the port budgets
count from the tree's mean register arrival. The figures below are the
hook's, on estimated wires at SS with the late derate.

SRAM clock pins
---------------

The SRAM clock pins are taken off the clock before the tree and each gets a
BUFx12f of its own afterwards, driven from the net one level above the leaf
buffer nearest to the pin (``flow/common/macro_clock.tcl``). The first try put
that buffer beside the leaf buffer, on the leaf's input net. An SRAM clock pin
loads like fifty flops (25 fF), so the SRAMs came out about 60 ps after the
match registers that they feed, on the slice's most critical path:

.. code-block:: text

   69.9  461.5 ^ macro_clock_buffer_32/Y (BUFx8_ASAP7_75t_L)
    3.6  465.2 ^ g_entry[39].u_sram.u_ram/clk (fakeram7_64x256)

One level up, the SRAMs sit between 20 ps before and a few ps after the
registers around them (SRAM pins 292 to 361 ps against flops 309 to 378 ps).

Trunk layers
------------

The tree builder prices its wires by the layers that they will be routed on,
and at the tree step no layers were set yet, so trunks were priced on all
layers. Setting the product rule's layers (clock M5 to M6, signals M2 to M6)
before the tree took the tree's own latency from 385-411 ps to 343-362 ps.
``MIN_CLK_ROUTING_LAYER = M5`` sets the same layers for the router.

Input clock gates
-----------------

The worst setup path after repair was a clock-gating check, from the input
port ``lk_valid`` to the enable of ``u_in_key_gate``, which gates the 128-bit
input key register:

.. code-block:: text

   Startpoint: lk_valid (input port clocked by clk)
   Endpoint: u_in_key_gate.u_icg (rising clock gating-check end-point clocked by clk)
    428.4  804.3 ^ input external delay
     ... eight inverters along 300 um of wire ...
                978.9   data arrival time
      6.3  870.0 ^ u_in_key_gate.u_icg/CLK (ICGx8DC_ASAP7_75t_SL)
    -77.9  771.1   library setup time
                -207.8   slack (VIOLATED)

The gate is clocked ahead of its registers by its whole subtree (about
165 ps here), and the port leaves the slice 286 ps of the cycle. The pin
``lk_valid`` stood 190 um away from the gate, at x = 46 um. The same holds for
``u_in_wdata_gate``, enabled by ``ta_valid & ta_write``. The pins of the
lookup inputs (``lk_valid``, ``lk_key``, ``lk_bucket``, ``ta_valid``,
``ta_write``) now stand in the middle 100 um of the north edge, beside the
clock, so that the gates and the key register stay close to them. Letting the
tree builder copy clock gates (``-clone_clock_gates``) made it worse, since the
enable then has to reach every copy, and it is not used.

=============================  ==========  ===========  =============
Figure (SS, estimated wires)   First tree  Pins moved,  Pins moved,
                                           gate copies  no copies
=============================  ==========  ===========  =============
Setup WNS after repair (ps)    -156.1      -74.0        +1.2
Setup TNS after repair (ps)    -168.2      -194.6       0.0
Hold WNS, SS / FF (ps)         +14.2/+9.9  +13.8/+10.0  +15.7/+10.1
Tree latency (ps, own figure)  375-399     335-362      306-334
Cells after repair             56,964      54,466       56,388
=============================  ==========  ===========  =============

The rebuild from a clean floorplan with these settings did not repeat the
last column. Its tree came out at 349-374 ps, and both gating checks missed
again (``u_in_key_gate`` by 75 ps, ``u_in_wdata_gate`` by 24 ps), with every
other path met. The gates still stand 90 to 100 um below the pins, where the
placer put them among the registers that they drive. The cause lies in the
RTL (``rtl/acl_slice.sv``, ``u_in_key_gate`` and ``u_in_wdata_gate``), whose
gate enables come straight from the ports. Within a 286 ps budget, a gate that
leads its registers by about 150 ps and needs 55 to 80 ps of setup leaves
almost nothing for the wire from the pin. Loading the key and write-data
registers every cycle, or gating them from a valid bit registered one stage
earlier, would remove these paths.

Insertion delay is about 325 to 380 ps against the plan's 280 ps. Most of it
comes from the balancing of the 35 gated branches, whose gates reach the clock
up to 190 ps before the last register (CTS-0927).

Second round: gate copies
-------------------------

With the input key and write-data registers loading every cycle, the two input
clock gates are gone and 33 gates remain. On the new netlist the first-round
settings gave a tree of 743 buffers, 9 to 11 levels deep, with the registers at
360 to 464 ps (mean 401 ps). The gates that set this are the ones whose
registers spread over a whole channel or the band. The channel head gates and
the order and priority gates drive 128 to 1,260 registers over 200 to 355 um,
so each leads a subtree of four or five levels and is clocked about 230 ps
after the pin, and every other branch is padded to match:

.. code-block:: text

   GATE g_channel[0].u_channel.u_head_wdata_gate.u_icg  clk 232.9  sinks 256  span 355 um  sinks at 387.2-410.8
   GATE u_tree.u_order_gate.u_icg                       clk 233.5  sinks 1260 span 311 um  sinks at 388.6-404.0

We now let the tree builder copy clock gates (``-clone_clock_gates``). It makes
about 130 copies, each placed beside a cluster of its registers and driving it
as a leaf. With the input gates gone, every enable comes from a register inside
the slice, so the copies cost no setup. The other options tried on the same
placement are in the table (tree's own latency, then the late clock arrival at
the flops at SS with the derate, on estimated wires, and setup after repair).

=====================================  =======  =====  ===========  ==========  ======  =========
Setting                                Buffers  Depth  Tree (ps)    Flops mean  Spread  Setup SS
=====================================  =======  =====  ===========  ==========  ======  =========
First-round settings                   743      9-11   368.6-393.6  401.0       104.2   +10.2
Gate copies (kept)                     455      9-10   331.1-359.8  362.7       67.9    +13.4
Copies, BUFx16f at the root            462      9-11   356.6-380.5  391.1       64.6    +10.1
Copies, 100 um between buffers         470      10-12  365.0-386.4  398.8       65.2    +10.0
Copies, leaf slew aim 55 ps            356      8-9    330.0-361.6  365.6       86.0    +10.5
Copies, leaf slew aim 64 ps            306      7-9    314.3-348.2  357.6       125.9   +10.2
Copies, ``-max_skew 30``               641      10-12  389.4-403.7  419.2       60.5    +11.7
=====================================  =======  =====  ===========  ==========  ======  =========

``set_wire_rc -clock -layer M5`` changed nothing, since the tree builder prices
trunks by the layers that they will be routed on (EST-0326). ``-max_skew 50``
and ``-max_sink_slew 100`` gave the same tree as the kept setting, because the
leaf slew aim of 37.5 ps from the libraries binds (LPN-0154). A looser slew aim
saves buffers but widens the spread, which the port registers cannot afford.

Insertion delay is still about 60 ps over the plan's 280 ps. The floor is the
wire to the far corners of the SRAM stack. The farthest register
(``g_channel[3].u_channel.sram_we[3]``) lies 472 um from the clock pin, and its
clock passes nine BUFx12f stages of about 45 ps per 100 um of trunk:

.. code-block:: text

   clkbuf_0_clk         (204.1, 346.7)   33.3
   clkbuf_1_0_0_clk     (193.3, 288.1)   69.1
   clkbuf_2_0_0_clk     (165.5, 253.0)  109.6
   clkbuf_3_0_0_clk     (165.5, 164.7)  165.8
   clkbuf_4_2__f_clk    (267.6, 160.4)  218.9
   clkbuf_leaf_3_clk    (355.7, 132.8)  269.1
   ...                                  377.4 at the register

Ignoring gate delays when balancing (``-no_insertion_delay``) still gave a tree
of 302 ps to its earliest sink, so with this outline and the clock pin in the
middle of the north edge, about 300 ps is what the tree builder reaches. On the
routed slice the flow reads 311 to 399 ps at the flops (mean 346 ps, extracted,
derated), and sign-off reads a clock latency of 320.8 ps with 67.8 ps of skew.
With the top's 280 ps to the pin, that is 601 ps against the specification's
650 ps, but the latest register by the flow's figure would reach 679 ps.

After timing repair the hook now runs ``repair_design`` once more with a 10%
slew and capacitance margin, since the hold repair's HB delay cells can end up
driving long nets.
