HARRIER-ACL interface
=====================

HARRIER-ACL takes one packet header a cycle on the header port, classifies it
against up to 10,240 ternary rules and returns hit, rule index and action on
the result port, in the order the headers were accepted. Software reaches the
configuration registers and the tables over an AXI4-Lite slave on ``aclk``.
The packet buffer bus passes through the block with two register stages.

This document is the reference for verification. Sizes are given for
``ENTRIES`` = 40, the planned value of the sizing parameter in ``acl_pkg``.
Where a figure depends on ``ENTRIES`` the formula is given as well.

Top-level ports
---------------

======================  =====  ======  =====================================================
Port                    Dir    Clock   Description
======================  =====  ======  =====================================================
``clk``                 in             Lookup clock, 1.4 GHz (714 ps)
``aclk``                in             Register clock, ``clk`` divided by two, edge-aligned
``rst_n``               in     async   Reset of the ``clk`` domain, active low
``aresetn``             in     async   Reset of the ``aclk`` domain, active low
``hdr_valid``           in     clk     A header is offered
``hdr_key[511:0]``      in     clk     Header key field; byte k is ``hdr_key[8k+7:8k]``
``hdr_ready``           out    clk     The block accepts a header at this edge
``res_valid``           out    clk     One result, one cycle, in acceptance order
``res_hit``             out    clk     A rule matched
``res_error``           out    clk     An uncorrectable index or action word was read
``res_rule[13:0]``      out    clk     Winning rule index (0 on a miss)
``res_action[31:0]``    out    clk     Action of the winning rule, else the default action
``pkt_wr_in[1087:0]``   in     clk     Packet buffer write bus, south side
``pkt_wr_out[1087:0]``  out    clk     The same bus two ``clk`` cycles later, north side
``s_axi_*``             both   aclk    AXI4-Lite slave, 16-bit address, 32-bit data
``scan_en``             in             Scan shift enable (0 in functional mode)
``scan_in[71:0]``       in     clk     Scan chain inputs: [7:0] the top's, [8+16k+15:8+16k]
                                       slice k's; chain 7 is on ``aclk``
``scan_out[71:0]``      out    clk     Scan chain outputs, same order
======================  =====  ======  =====================================================

The AXI4-Lite signals are ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_awaddr[15:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_araddr[15:0]``, ``s_axi_rvalid``, ``s_axi_rready``,
``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``. There is no protection port.

A transfer happens at a rising edge where both valid and ready are 1. The
header port follows the usual valid/ready rules: ``hdr_key`` is sampled only
at an edge where ``hdr_valid`` and ``hdr_ready`` are both 1, and the source
may change or drop ``hdr_valid`` at any time. Results have no ready and must
be taken when ``res_valid`` is 1. When ``res_valid`` is 0, ``res_hit``,
``res_error``, ``res_rule`` and ``res_action`` are 0.

Lookup
------

Key builder
~~~~~~~~~~~

The 128-bit key is made of 16 bytes of ``hdr_key``. Key byte i
(``key[8i+7:8i]``) is header byte ``KEY_OFFSET[i]`` (0 to 63). The index
address is 11 bits wide, and its bit j is key bit ``INDEX_BIT[j]`` (0 to 127).
For example, with ``KEY_OFFSET[2]`` = 9 and ``INDEX_BIT[0]`` = 21, index bit 0
is key bit 21, which is bit 5 of key byte 2, which is ``hdr_key[77]``.

Index table
~~~~~~~~~~~

The index table has 2,048 words of 32 data bits, protected by SEC-DED. The
word at the index address gives each slice s a bucket and a chain length:

==================  =====================================
Bits of the word    Meaning
==================  =====================================
``[8s+5:8s]``       bucket of slice s (0 to 63)
``[8s+7:8s+6]``     chain length c(s) of slice s (0 to 3)
==================  =====================================

Slices and chains
~~~~~~~~~~~~~~~~~

Slice s reads bucket b(s) in the first slot of the lookup and buckets
(b(s)+1) mod 64 to (b(s)+c(s)) mod 64 in the slots after it. The lookup takes
1 + max(c) slots, and a slice with a shorter chain is idle in the extra slots.
For example, buckets 63, 5, 0, 0 with chains 1, 0, 0, 0 read bucket 63 and
then bucket 0 in slice 0, and bucket 5 once in slice 1.

A bucket holds ``ENTRIES`` rules. Rule e of bucket b in slice s has the rule
index

    rule = s * 64 * ENTRIES + b * ENTRIES + e

which runs from 0 to 10,239 at 40 entries.

Each slice has ``ENTRIES`` entry SRAMs and ``ceil(ENTRIES/16)`` metadata SRAMs
of 64 words of 256 bits (40 and 3 at plan). Entry e of bucket b is word b of
entry SRAM e:

=============  =======================================================
Entry bits     Meaning
=============  =======================================================
``[127:0]``    value
``[255:128]``  mask; a 1 means the key bit must equal the value bit
=============  =======================================================

An entry matches a key when ``((key ^ value) & mask) == 0``. A mask of zero
matches every key. Metadata SRAM m holds entries 16m to 16m+15 of each bucket.
Entry 16m+j uses bits ``[16j+15:16j]`` of word b:

====================  ===========================================
Field bits            Meaning
====================  ===========================================
``[16j+11:16j]``      priority (0 to 4,095)
``[16j+12]``          valid
``[16j+15:16j+13]``   unused, ignored
====================  ===========================================

A rule hits when its entry matches and its valid bit is 1. Fields beyond
``ENTRIES`` are ignored.

Priority and ties
~~~~~~~~~~~~~~~~~

Of all the rules that hit in all slots and slices of one lookup, the one with
the highest priority wins. Between equal priorities the lower rule index
wins. This holds across entries, slots and slices alike, and also at a chain
that wraps from bucket 63 to bucket 0, where the rule in bucket 0 has the
lower index and wins a tie.

Action
~~~~~~

Action table t (0 to ``ceil(ENTRIES/8)``-1, five at plan) holds the actions of
rules 2048t to 2048t+2047: the action of a rule is word ``rule[10:0]`` of
table ``rule[13:11]``. Each word has 32 data bits and SEC-DED.

Results
~~~~~~~

=============================  ========  ==========  ===========  ==========================
Case                           res_hit   res_error   res_rule     res_action
=============================  ========  ==========  ===========  ==========================
hit                            1         0           winner       action word (corrected)
hit, action uncorrectable      1         1           winner       ``DEFAULT_ACTION``
miss                           0         0           0            ``DEFAULT_ACTION``
index word uncorrectable       0         1           0            ``DEFAULT_ACTION``
=============================  ========  ==========  ===========  ==========================

A lookup whose index word is uncorrectable reads no slice and takes one
slot. A correctable index or action word is corrected and used. Every
corrected and uncorrectable word, whether read by a lookup or by a table
read command, is counted in its table's error counters.

``DEFAULT_ACTION`` and the key builder settings are the ones in force for
that key (see configuration ordering below).

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A key accepted at edge 0 (``hdr_valid`` and ``hdr_ready`` sampled high)
is in the result register from edge 19, so ``res_valid`` is first sampled high
at edge 20, when the key has no chain and meets no chained key ahead of it.
The latency is 20 cycles against the specification's limit of 22. A chained
key with max(c) = m takes 20 + m. A table access or a configuration change takes
an empty slot of its own, so it adds no latency unless keys are queued behind
chained keys.

Without chains, table traffic or configuration writes, ``hdr_ready`` stays 1
and the block takes a key at every edge. ``hdr_ready`` is 0 in the cycles
below, and 1 otherwise:

* ``CTRL.ENABLE`` is 0, after ``rst_n`` until software sets it;
* an init command runs;
* one cycle for each table access or configuration change that found no
  empty slot within 32 cycles (a forced bubble);
* for each accepted key whose index word has max(c) > 0, max(c) cycles;
  these add up over keys;
* the issue queue (16 entries) could not take the keys already in flight;
* the ``clk`` domain is in reset (see resets).

A lookup with chains takes 1 + max(c) slots, so the keys behind it wait in
the issue queue. The latency of queued keys grows by the extra slots of the
chained keys ahead of them and by one for each access slot queued ahead of
them. For example, with keys backed up behind keys of max(c) = 3, a key of
max(c) = m whose result would follow the previous result (at R) at R + 1 + m
comes out at R + 2 + m when an index read's slot is queued between the two.

Table access
------------

Software stages a 256-bit word in ``DATA[0]`` to ``DATA[7]`` (bits
``[32w+31:32w]`` in ``DATA[w]``) and writes ``CMD``. The write response to
``CMD`` is returned when the access is done, and the read data is then in the
data registers. The front end carries out one AXI request at a time, so a
second request waits (its ready stays low) until the command has been answered.

The front end passes a write on to the ``clk`` domain once it holds both its
address and its data. It can hold one write and one read at a time. When it holds both, the write is
carried out and answered first, and the read returns what the write left. A
read that is taken while the front end holds only the address or only the data
of a write waits for that write as well. No request is taken from the moment a
request is passed to the ``clk`` domain until its response has been accepted,
so responses come in request order and ``s_axi_bvalid`` and ``s_axi_rvalid``
are never 1 together.

``CMD`` fields:

===========  ======  =========================================================
Bits         Name    Meaning
===========  ======  =========================================================
``[1:0]``    OP      0 read, 1 write, 2 init, 3 reserved
``[2]``      RAW     write: store ``DATA[1][6:0]`` as the check bits
``[5:4]``    TABLE   0 index, 1 action, 2 slice, 3 reserved
``[7:6]``    SLICE   slice number (slice table)
``[13:8]``   SRAM    slice table: SRAM number; action table: table number
``[26:16]``  ADDR    word address: 0 to 2,047 (index, action), 0 to 63 (slice)
===========  ======  =========================================================

Slice SRAM numbers are 0 to ``ENTRIES``-1 for the entry SRAMs and 48 to
48+``ceil(ENTRIES/16)``-1 for the metadata SRAMs (48, 49 and 50 at plan).
This numbering holds for every ``ENTRIES`` of the accepted range, up to 48.
Unused bits of ``CMD`` are ignored. A command with OP 3, with TABLE 3 on a
read or write, with an SRAM or action table number that does not exist, or
with a slice address above 63 is answered with SLVERR and has no effect.
Init ignores every field but OP.

=============  =========================================================
Command        Effect
=============  =========================================================
index write    word ADDR = ``DATA[0]``, check bits from the hardware or RAW
action write   word ADDR of table SRAM = ``DATA[0]``, likewise
slice write    word ADDR of SRAM SRAM in slice SLICE = ``DATA[7:0]``
index read     ``DATA[0]`` = corrected data (the stored data bits when
               uncorrectable), ``DATA[1]`` = stored check bits in [6:0] and 0
               above, ``STATUS.RD_CORR`` and ``RD_UNCORR``; ``DATA[7:2]``
               unchanged
action read    the same for word ADDR of table SRAM
slice read     ``DATA[7:0]`` = the word
init           zero into every word of every table (all slices)
=============  =========================================================

A zero word is a valid SEC-DED code word, so after init every index word
points every slice at bucket 0 with no chain, every entry matches and no
rule is valid. No table is cleared by a reset: only init clears them. Lookups before the
first init read undefined words, so their results, and the ``hdr_ready``
holds that chains in such words cause, are undefined as well.

Ordering against lookups
~~~~~~~~~~~~~~~~~~~~~~~~

Every table access rides an empty slot of the lookup pipeline (a bubble).
The engine waits up to 32 cycles for a slot in which no key was accepted and
then forces one by holding ``hdr_ready`` low for one cycle. With a key offered
at every edge, ``hdr_ready`` is 0 at exactly the 40th ``clk`` edge after the
AXI handshake that completes the request, and each further quarter of a slice
read forces its bubble 33 ``clk`` edges after the previous one. The access does
its index part at the index stage, passes the issue queue in order with the
keys, does its slice part at dispatch and its action part at the action
stage. So a key accepted before the command's slot sees the old word of every
table, and a key accepted after it sees the new one. A slice read is done as
four accesses, one for each 64-bit quarter, in four slots. A rule spread over
three tables is only consistent if software orders its writes: action, then
entry, then the metadata valid bit. A metadata word holds 16 rules and the
SRAM has no write mask, so changing one rule's metadata is a read, a change
and a write by software.

Init holds ``hdr_ready`` low. Keys accepted before the init command are
looked up in the old tables; no key is accepted until init is done.

Configuration ordering
~~~~~~~~~~~~~~~~~~~~~~

``KEY_OFFSET``, ``INDEX_BIT`` and ``DEFAULT_ACTION`` steer lookups. A write to
one of them is applied in a bubble like a table access, and every stage of
the pipeline changes over when that bubble passes it. So each key uses one
whole configuration, the old or the new, by acceptance order. The write
response is returned once the bubble has passed the last stage, so every key
accepted after the response uses the new value. Reads of these registers
return the last value written.

SEC-DED code
------------

Index and action words are stored as 39 bits: data ``d[31:0]`` in bits
[31:0], check bits ``c[5:0]`` in bits [37:32] and the overall parity ``p`` in
bit 38. The code is an extended Hamming code. Codeword positions 1 to 38 hold
the check bits at positions 1, 2, 4, 8, 16 and 32 (c[0] to c[5]) and the data
bits in order at the other positions (d[0] at 3, d[1] at 5, d[2] at 6, d[3] at
7, d[4] at 9, and so on up to d[31] at 38). Check bit c[i] is the XOR of the
data bits whose position has bit i set, and p is the XOR of all 32 data bits
and six check bits.

On a read the syndrome s (6 bits) is the stored c XOR the recomputed c, and q
is the XOR of all 39 stored bits.

=====================  ==========================================
Syndrome               Outcome
=====================  ==========================================
s = 0, q = 0           no error
q = 1, s = 0           p flipped; corrected
q = 1, s a power of 2  a check bit flipped; corrected
q = 1, other s <= 38   data bit at position s flipped; corrected
q = 1, s > 38          uncorrectable
q = 0, s != 0          uncorrectable (double error)
=====================  ==========================================

Writes compute c and p from ``DATA[0]`` unless RAW is set, in which case
bits [37:32] come from ``DATA[1][5:0]`` and bit 38 from ``DATA[1][6]``. RAW
is how software injects errors.

Registers
---------

Addresses are byte addresses. Address bits [1:0] are ignored, and
``s_axi_wstrb`` is ignored: every write is a full 32-bit write. A read of an
address that is not in the table below returns 0 with SLVERR. A write to such
an address or to a read-only register is answered with SLVERR and has no
effect. Responses are OKAY (0) or SLVERR (2).

==========  ==================  ======  ============================================
Address     Register            Access  Description
==========  ==================  ======  ============================================
0x0000      ``ID``              RO      [31:16] 0x4841, [15:8] action tables, [7:0] ``ENTRIES``
0x0004      ``CTRL``            RW      [0] ENABLE: ``hdr_ready`` may be 1
0x0008      ``STATUS``          RO/W1C  see below
0x000C      ``CMD``             RW      table command; a read returns the last valid command
0x0010      ``DEFAULT_ACTION``  RW      [31:0] action of a miss or an error, steering
0x0040+4i   ``KEY_OFFSET[i]``   RW      [5:0] header byte of key byte i, i = 0 to 15, steering
0x0080+4j   ``INDEX_BIT[j]``    RW      [6:0] key bit of index bit j, j = 0 to 10, steering
0x0100+4w   ``DATA[w]``         RW      staged and read data, w = 0 to 7
0x0200+16t  ``ECC_CORR[t]``     RW      [15:0] corrected words, saturating; a write clears
0x0204+16t  ``ECC_UNCORR[t]``   RW      [15:0] uncorrectable words, saturating; a write clears
0x0208+16t  ``ECC_LAST[t]``     RW      [31] valid, [10:0] address of the last failing word; a write clears
==========  ==================  ======  ============================================

Unused register bits read 0 and are not stored. A write to ``STATUS`` is
answered OKAY and changes only ``CLK_RESET``. Init leaves the error counters
as they are. A miss reads no action word. The ECC registers exist for
t = 0 (the index table) and t = 1 to ``ceil(ENTRIES/8)`` (action table t-1).
``ECC_LAST`` takes the address of every corrected or uncorrectable word.

``STATUS``:

======  ============  ========================================================
Bit     Name          Meaning
======  ============  ========================================================
2       CLK_RESET     sticky: the ``clk`` domain was reset; write 1 to clear
4       RD_CORR       the last index or action read command corrected its word
5       RD_UNCORR     the last index or action read command was uncorrectable
8       HDR_READY     the current value of ``hdr_ready``
======  ============  ========================================================

All registers but ``STATUS.CLK_RESET`` are in the ``clk`` domain and are
cleared by ``rst_n``. ``CLK_RESET`` is kept in the ``aclk`` domain: it is set
while ``rst_n`` is seen asserted there, and cleared by ``aresetn`` (unless
``rst_n`` is seen asserted at the same time) and by writing 1. After both
resets it reads 1 exactly when ``rst_n`` ended last, unless the two ended
less than two ``aclk`` cycles apart, when it may read either value.

Clocks and resets
-----------------

``aclk`` is ``clk`` divided by two with rising edges aligned. Both clocks
must run while either reset is asserted, because the logic behind them is
reset synchronously. Each reset is synchronized in both domains, for assertion
as well as release, by two-flop synchronizers. A ready output is always a
flop on its port's clock: it falls first, and the logic behind it is reset one
or more cycles later.

Minimum lengths, with both clocks running:

===========  ====================================  ================================
Reset        Minimum length                        Derived from
===========  ====================================  ================================
``rst_n``    8 ``clk`` cycles (4 ``aclk`` cycles)  the ``aclk`` copy of ``rst_n``
                                                   must see it at one ``aclk``
                                                   edge (2 ``aclk`` cycles), and
                                                   the ``clk`` side needs 2
                                                   synchronizer and 2 pipeline
                                                   stages; 8 leaves a margin
``aresetn``  4 ``aclk`` cycles (8 ``clk`` cycles)  the ``aclk`` half of the request
                                                   toggle clears 4 ``aclk`` edges
                                                   after the pin falls, and the
                                                   ``clk`` half, 2 synchronizer
                                                   stages later, must still be
                                                   held in reset when it does
===========  ====================================  ================================

``rst_n`` alone
~~~~~~~~~~~~~~~

``hdr_ready`` is 0 from the third ``clk`` edge after ``rst_n`` falls. The
lookup pipeline, issue queue, table access engine, configuration and
registers are cleared from the fifth edge on. Keys can still be accepted at
the first three edges. Results of keys accepted earlier may still be
sampled at the first five ``clk`` edges after ``rst_n`` falls and are correct,
and the others are dropped. An init that
``rst_n`` stops leaves the tables partly cleared, so software must run init
again.
The bus ranks have no reset, so ``pkt_wr_out`` keeps following ``pkt_wr_in``.
After ``rst_n`` rises, ``hdr_ready`` stays 0 until software sets
``CTRL.ENABLE``.

The AXI front end is not reset. Its readies are 0 while the ``clk`` domain is
in reset, as seen through its synchronizer in the ``aclk`` domain, and rise
again once the ``clk`` domain is out of reset. A request that the front end
takes up to the third ``aclk`` edge after ``rst_n`` falls, and has not answered
by that edge, is answered once with SLVERR (read data 0) when its turn comes,
even after the reset. A table word that it addressed may hold the old or the
new value. An answer given by the third edge is the normal one. A write whose
address or data alone the front end held when its readies fell is completed
once they rise and carried out normally. ``STATUS.CLK_RESET`` is set.

``rst_n`` also clears the ``DATA`` registers, so a word staged before it and
committed after it is written as zero and answered OKAY. Software that finds
``STATUS.CLK_RESET`` set must restore the configuration and repeat every
table write made since it last cleared the bit.

``aresetn`` alone
~~~~~~~~~~~~~~~~~

``BVALID`` and ``RVALID`` are 0 from the first ``aclk`` edge after ``aresetn``
falls and stay 0 while it is low, as AXI asks of a slave in reset, so a
response that waits for its ready is withdrawn and none is raised. The pin
must fall at least half a ``clk`` cycle before that edge, or else they fall
at the next. The AXI readies are 0 from the third ``aclk`` edge, and the
front end is cleared from the fourth. Lookups go on. A table access
or configuration change that the ``clk`` side had already taken completes,
but no response is given for it. The AXI readies stay 0 until ``aresetn`` has
been seen released in both domains and the table access engine is idle. A
request that the ``clk`` side had not yet taken is dropped with the front
end. A plain register write behaves the same way: it takes effect if the
``clk`` side had taken it and is lost otherwise, and the master cannot tell
which. Software must therefore write again whatever it was writing when
``aresetn`` came. A table read that the reset leaves without a response still
loads the data registers. ``STATUS.CLK_RESET`` is cleared.

Both resets
~~~~~~~~~~~

Everything above happens, and the AXI readies rise once both domains are out
of reset and the engine is idle. A reset never leaves a response without a
request, or a request that is answered twice: every request taken by the
front end gets exactly one response unless ``aresetn`` falls before that
response is taken.

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

A header offered in the first cycle after ``rst_n`` rises waits, because
``CTRL.ENABLE`` is 0. An AXI request offered in the first ``aclk`` cycle after
either reset rises waits until the readies rise and is then handled normally.

Where requests meet
-------------------

Lookups and table accesses share the pipeline, and both clock domains reach the
tables only through it. An AXI request is carried out in the ``clk`` domain,
and a table access takes slots of the lookup pipeline, so every SRAM port (one
read or write a cycle) serves at most one request in a cycle. The table below
gives the outcome wherever two requests meet, or says that their order is
free. Times of the ``rst_n`` and ``aresetn`` cases are given above.

==================================================  ==============================================
Case                                                Outcome
==================================================  ==============================================
lookup and table write, one table word              old word for keys accepted before the
                                                    command's slot, new word after
lookup and configuration write                      old configuration before the change's slot,
                                                    new after, never a mix
table read and lookup, one SRAM                     both correct, in different slots
table access while chained keys hold ``hdr_ready``  the access takes a slot after the holds, and
low                                                 keys keep their order against it
``aclk`` and ``clk`` requests on one table          cannot happen, every table access runs in
                                                    the ``clk`` domain in a slot of its own
two AXI requests                                    one at a time, the second waits
AXI write and read offered in one cycle             write first, the read returns the value
                                                    that the write left
read taken beside the address or data of a write    the read waits, the write goes first
write offered while a read is outstanding           the write waits, the read returns the old
                                                    value
write and read responses                            in request order, never valid together
write to ``CMD`` or ``DATA`` while a command is     cannot happen, the write waits for the
pending                                             command's response
``CTRL.ENABLE`` written to 0 under traffic          keys are accepted until the write takes
                                                    effect, none once its response is given
init and lookups                                    keys before init see old tables, none are
                                                    accepted during init
uncorrectable index word                            miss with ``res_error``, one slot, no chain
chained keys back to back                           results in acceptance order, ready holds
                                                    add up
lookup and table read command on one faulty word    each read is counted
error counter at its maximum                        stays at 65,535
error counter read while lookups count              order free, the value counts the events up to
                                                    a cycle between request and response
lookup counted while software clears the counter    the clear wins if in the same cycle, and that
or ``ECC_LAST``                                     event is lost
``STATUS.HDR_READY`` read under traffic             order free, the value of ``hdr_ready`` when
                                                    the read is carried out
``rst_n`` setting ``CLK_RESET`` and a write of 1    cannot meet, because the readies are 0
clearing it                                         while the ``clk`` domain is in reset
``aresetn`` and a register write in flight          takes effect or not, no response either way
``rst_n`` and a request in flight                   answered once with SLVERR, see ``rst_n``
                                                    alone
``rst_n`` during init                               tables partly cleared, init must run again
==================================================  ==============================================

Slice ports
-----------

Each slice ``acl_slice`` is a hardened block, placed four times as
``u_slice0`` to ``u_slice3``. The top never asserts ``lk_valid`` and
``ta_valid`` in the same cycle. A request sampled at edge n gives its result
at edge n+6.

=====================  =====  ================================================
Port                   Dir    Description
=====================  =====  ================================================
``clk``                in     clock
``rst_n``              in     synchronous reset, active low, already synchronized
``scan_en``            in     scan shift enable
``scan_in[15:0]``      in     16 scan chains
``scan_out[15:0]``     out    16 scan chains
``lk_valid``           in     lookup of bucket ``lk_bucket`` with ``lk_key``
``lk_bucket[5:0]``     in     bucket
``lk_key[127:0]``      in     key
``ta_valid``           in     table access
``ta_write``           in     write (1) or read (0)
``ta_sram[5:0]``       in     SRAM number (0 to ``ENTRIES``-1, 48 and up)
``ta_addr[5:0]``       in     word address
``ta_quarter[1:0]``    in     quarter of the word that a read returns
``ta_wdata[255:0]``    in     write data
``ta_rvalid``          out    read data valid
``ta_rdata[63:0]``     out    bits [64q+63:64q] of the word read
``sr_valid``           out    lookup result valid
``sr_hit``             out    a rule hit (0 whenever ``sr_valid`` is 0)
``sr_prio[11:0]``      out    priority of the winner
``sr_entry[5:0]``      out    entry number of the winner
``sr_bucket[5:0]``     out    bucket of the lookup
=====================  =====  ================================================

A read of an SRAM number that does not exist returns 0, and a write to one
changes nothing.
