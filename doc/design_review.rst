HARRIER-ACL design review
=========================

The plan was reviewed once before any design work. The review had only the
specification and the plan, worked concrete cases through the plan by reading
and arithmetic, and recomputed its budgets. Every finding below is fixed in
HARRIER-ACL plan and, where it concerns the ports and registers, in
HARRIER-ACL interface. A second review of the plan gave the cases N1 to N5.

The last two columns give the test or run that covers each finding and what it
showed. Tests are runs of the top-level testbench (plusarg ``+test=NAME``),
described in HARRIER-ACL testbench. Their results come from these runs:

===========  ====================================================  ==================
Run          Command                                               Result
===========  ====================================================  ==================
bench        The twelve sign-off runs in Verilator, ``signoff run  16 of 16 items pass
             signoff/harrier_acl.toml --only bench -j 4 --out
             build/verif/signoff_bench_top``
simulator    ``make -k bench-resets bench-ordering`` and           30 of 30 runs pass
             ``make bench.NAME.1`` for the other eight tests, in
             the four-state simulator, the reset tests also from
             three random start states
===========  ====================================================  ==================

Layout results come from the run records, cited by title and section; the release 1.0
run is the last run of both levels, on the routed layouts of release 1.0. A
finding whose run shows a miss is marked fail, and one with no run is marked
open.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 31 14 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - R1
     - After an odd number of AXI transfers, ``rst_n`` alone clears only the
       ``clk`` half of each toggle pair, so the bridge replays the last request
       or answers a later read with stale data.
     - serious
     - Both halves of every toggle pair clear when either reset is asserted,
       each from that reset's copy in its own domain, and the AXI readies stay
       low until both domains are out of reset. The outcome of an outstanding
       request is set by N1 and N4.
     - reset_clk, reset_axi, reset_both
     - pass (bench, simulator)
   * - R2
     - With ``hdr_valid`` high a key is accepted at the first edge after
       ``rst_n`` falls and then lost, and with clocks stopped at power-up the
       readies show random values.
     - serious
     - The readies were first ANDed with the synchronizer outputs. That fix is
       replaced by N2, and both clocks must run during either reset.
     - reset_clk, reset_axi, reset_both, reset_clk_start, reset_axi_start
     - pass (bench, simulator). Stopped clocks are outside the interface, so no
       run has them
   * - R3
     - A table slot forced at the index SRAM loses a key's read, and one forced
       at the queue head adds a cycle per write, so after four writes an
       unchained key takes 23 cycles.
     - serious
     - Every table access rides a one-cycle bubble made by lowering
       ``hdr_ready``, and the queue head never stalls for it.
     - updates, workload
     - pass (bench, simulator), latency 20 cycles
   * - R4
     - An index write at the index stage overtakes keys that read the old word
       but are dispatched later, so a bucket move gives a miss that matches
       neither table state.
     - serious
     - One ordering point. The access token enters at the index stage in a
       bubble and passes the issue queue in key order, so keys before the
       command see the old word of every table and keys after it the new.
     - updates
     - pass (bench, simulator)
   * - R5
     - The planned double-width bus wire does not exist on M7, whose widths are
       32, 160 and 288 nm, because 160 nm needs 304 nm of space and only
       224 nm lies between reserved tracks.
     - serious
     - Minimum width, one bit per group of four tracks on the middle free
       track, 1,088 groups. The router ignores the width table, so sign-off DRC
       is the check for a wide M7 wire.
     - product-rule report, DRC of the routed top
     - pass. Top run of commit 4f00248 (runs/top_eco_readings.rst): the product-rule report finds the
       reserved M7 tracks, 3,123 of 12,493, none holding a wire, pin or
       full-length blockage, and DRC passes on the deck's 1,440 windows
   * - R6
     - The bus output path (flop 111, BUFx12f 60, wire 113, strip buffer
       70 ps) comes to 354 ps in RVT, 372 ps with OCV, against the 300 ps left
       by the 393 ps budget.
     - serious
     - SLVT flops and buffers on both bus paths, a slice as flat as 1.2:1
       allows, and the whole path budgeted.
     - ``pkt_wr_out`` port slack at SS
     - pass. Top run of commit 4f00248 (runs/top_eco_readings.rst): setup met at SS on every
       endpoint, the worst +3.0 ps (into ``u_ctrl.u_regs``), the worst bus
       input +4.8 ps
   * - R7
     - The farthest slice clock pin needs about 300 ps of RVT buffers against
       the 250 ps planned for it.
     - serious
     - LVT clock buffers at both levels, 280 ps to the slice pin and 280 ps
       inside including clock gates, 560 ps of 650.
     - flat insertion and skew script
     - pass. ``make targets`` on the top of commit 56f8a11: flat insertion
       586.1 ps, skew 75.3 ps over 38,140 clock pins at SS
   * - R8
     - In the slice's edge-10 cycle the match register, the 395 um wire to the
       band, a first select and a full 2-way node take 798 ps (838 ps with
       OCV) against 693 ps.
     - serious
     - Match bits are registered in the band, priority compares use the
       metadata alone while entries are compared, and after edge 11 the tree
       only selects. The slice keeps six cycles.
     - placed and routed timing of the slice
     - pass. Slice sign-off: first full run (section Third full run): setup at
       SS +19.0 ps
   * - R9
     - Chained keys do not hold ``hdr_ready`` low, so the queue fills and an
       unchained key comes back 76 cycles later.
     - minor
     - ``hdr_ready`` is low for max(c) cycles after each chained key, and the
       holds add up.
     - chains
     - pass (bench, simulator)
   * - R10
     - Edge 15 holds three compare levels and a loop.
     - minor
     - The 4-way merge from all six pairwise compares at edge 15, and the chain
       accumulation alone at edge 16.
     - placed timing of the top
     - pass. Top run of commit 4f00248 (runs/top_eco_readings.rst): setup and hold met at every
       corner and mode (setup +3.0 ps and hold +6.4 ps at SS), the merge paths
       among them; no run reports them apart
   * - R11
     - The placed count is well above the synthesized one (hold buffers on
       about 1,370 SRAM inputs a slice, 8 to 24% growth), and the slice was
       sized at 57% before growth.
     - minor
     - ``ENTRIES`` is set from the placed count after the first placement, and
       the slice is sized for 56% after growth (about 139,000 um2).
     - utilization script
     - pass. ``make targets`` on the build of commit 56f8a11: the slice at
       56.08% (design point 56%, 55.5% to 56.5%)
   * - R12
     - The die height does not add up, since 15 + 350 + 190 + 350 + 15 is
       920 um, not 910.
     - minor
     - The outline is recomputed with the flatter slice,
       15 + 345 + 190 + 345 + 15 = 910 um.
     - floorplan outline report
     - pass. Top floorplan (section Outline): die height 901.8 um
   * - R13
     - The kit's 2048x39 model ORs writes, so init cannot clear an X or random
       word, and the 64x256 has only an empty stub.
     - minor
     - Own models for both macros that overwrite on a write, drive X after a
       disabled cycle and corrupt the array on an X address or write enable,
       used as the macro models at both levels.
     - init
     - pass (bench, simulator)
   * - R14
     - A gated register with a synchronous reset is not reset while its gate
       is off, so a configuration register keeps a 1 from an all-ones start.
     - minor
     - The reset is ORed into the enable of every gate in front of a reset
       register, and the test enable of inferred gates is tied to
       ``scan_en``.
     - reset_both, xprop, reset_clk_start, scan shift simulation, gate-level
       runs from all ones
     - pass (bench, simulator). Scan shift simulation (section Results): every
       chain passes; the release 1.0 run scanned 16 chains of the slice and 72
       of the top. Top run of commit 4f00248 (runs/top_eco_readings.rst): gate-level runs 24 of 24
   * - R15
     - ``aresetn`` alone while the engine is busy (about 48 ``clk`` cycles for
       an access, 2,048 for init) lets software stage data or start a command
       that the old access then overwrites or answers.
     - minor
     - After ``aresetn`` the AXI readies stay low until the table access engine
       is idle.
     - reset_axi
     - pass (bench, simulator)
   * - R16
     - A configuration write while keys flow can give one key its low byte
       select from the old offset and its high one from the new.
     - minor
     - Steering configuration is applied in a bubble, and each stage changes
       over when the bubble passes it, so a key uses one configuration.
     - updates, ordering
     - pass (bench, simulator)
   * - R17
     - At a chain wrap from bucket 63 to bucket 0, a tie decided by slot order
       would pick the wrong rule.
     - minor
     - No change. The tie rule already compares the full rule index, so the
       rule in bucket 0 wins, and the case is kept as a test.
     - chains, cases
     - pass (bench, simulator)
   * - R18
     - The plan left open the reset lengths with both clocks running, the
       sticky reset status bit, the bus ranks' reset, the ECC outcomes, the
       ``clk`` to ``aclk`` port offset and the slice arrangement at 24 and 48
       entries.
     - minor
     - Settled in HARRIER-ACL interface (resets, status, ECC), in HARRIER-ACL
       integration notes (offset) and in HARRIER-ACL plan (arrangement, and no
       reset on the bus ranks).
     - reset_both, ecc, floorplan outline report
     - pass (bench, simulator, top floorplan outline). The port offset of 30 ps
       is in the functional constraints, and the crossings meet it in the
       Top run of commit 4f00248 (runs/top_eco_readings.rst)
   * - R19
     - Software can restage the data registers while a command waits up to 32
       cycles for its slot, so the table gets the new word 0 with the old
       words 1 to 7.
     - minor
     - The command's write response comes when its access is done, and the
       front end takes one request at a time, so a restaging write waits for
       that response.
     - updates, ordering
     - pass (bench, simulator)
   * - R20
     - The slice has no table access paths, and a plain 256-bit write and
       43:1 read-back would cost about 1,000 flops and 6,000 cells a slice and
       about 650 vertical signals a channel.
     - minor
     - Write data travels with the key copies, read data returns through a
       pipelined selection at the lookup's latency, and channels are about
       30 um.
     - slice_access, slice global-route congestion
     - pass (bench, simulator). Slice global route: channel congestion (section
       Second round): no overflow after the last reroute
   * - R21
     - An index bit can be any of the 512 header bits, but two 8:1 levels
       reach only 64 of them.
     - minor
     - A 64:1 stage and then an 8:1 stage, with the bit position computed when
       the configuration is written.
     - cases
     - pass (bench, simulator)
   * - R22
     - Above 40 entries a sixth SRAM row makes the bus wire about 412 um with a
       far-end slew of about 395 ps against 320 ps, and a low cell count could
       push ``ENTRIES`` to 48.
     - minor
     - The bus bounds the slice height near 350 um, so ``ENTRIES`` above 42
       cannot be floorplanned. If the count calls for more, the planned size
       is corrected in the documents with this reason.
     - bus slew at SS on the routed top
     - pass. Top run of commit 4f00248 (runs/top_eco_readings.rst): no slew miss on the bus,
       and the electrical check passes all 13 items
   * - R23
     - SEC-DED correction of the index word (about 390 ps) with the wire to the
       centre and the queue write does not fit one cycle.
     - minor
     - Raw word at edge 4, corrected word at edge 5, dispatch or queue write at
       edge 6, so the latency is 20 of 22.
     - placed timing of the top
     - pass, as for R10
   * - R24
     - On the bus input side SDFHx1 setup is about 85 ps at the far-end slew,
       which leaves about 9 ps in RVT after the clock derate.
     - minor
     - SLVT port buffers and capture flops on the input side as well.
     - ``pkt_wr_in`` port slack at SS
     - pass. Top run of commit 4f00248 (runs/top_eco_readings.rst): input setup at SS +4.8 ps at
       the worst bus inputs of the south rank (``pkt_wr_in[230]`` among them),
       hold met (+6.4 ps at SS)
   * - R25
     - A 24 um channel would carry about 926 vertical wires (write data, key,
       a 256-bit read-back and controls) beside the SRAM pin escapes.
     - minor
     - Read-back of 64 bits per access, channels of about 30 um, and
       congestion judged at global route on the first placed slice.
     - slice global-route congestion
     - pass. Slice global route: channel congestion (section Second round): no
       overflow after the last reroute
   * - N1
     - A command waits in the issue queue when ``rst_n`` alone clears it, and
       the front end, which is not reset, then waits forever or takes the
       cleared toggle for a completion and answers OKAY.
     - serious
     - On ``rst_n`` the front end answers every request it had taken and not
       answered exactly once with SLVERR, and ignores the response toggle until
       both halves are clear. The addressed word may be old or new.
     - reset_clk
     - pass (bench, simulator)
   * - N2
     - Ready outputs ANDed with the synchronizer outputs fall asynchronously,
       so a live master and the block can disagree on a transfer or go
       metastable, which zero-delay simulation and timing analysis both hide.
     - serious
     - Every ready output is a plain flop on its port's clock, and reset
       assertion is synchronized as well as release. Ready falls at the third
       edge and the logic behind it is reset later (fifth ``clk`` edge, fourth
       ``aclk`` edge), and the minimum lengths count these stages. This
       replaces the fix of R2.
     - reset_clk, reset_axi, reset_both, reset_clk_start, reset_axi_start
     - pass (bench, simulator)
   * - N3
     - The bus packed into 280 um of M7 in mid-die leaves the inner 135 um of
       each slice without M7 straps, so about 34 mA of SRAM current per slice
       would flow sideways in M6.
     - serious
     - The bus is spread over 557 um of the die's width in units of 2.048 um,
       each holding a VDD strap, a VSS strap and four bus bits, so every
       slice has M7 straps of both supplies over its whole width. The slice's
       drop analysis is fed only where the top has straps.
     - grid and drop checks of the top's sign-off, summed drop script
     - fail. Top run of commit 4f00248 (runs/top_eco_readings.rst): grid passes, drop 5.64% on VDD and
       5.05% on VSS against 1.5%; ``make targets``: summed drop 4.062% on VDD
       and 3.385% on VSS against 3%; the slice's own drop, fed where the top's
       vias land, 0.720% (run slice_ir2)
   * - N4
     - A command that outlives an AXI reset completes after both response
       halves have cleared, flips the ``clk`` half and so answers a request
       that was never made, or the next read early with old data.
     - serious
     - When ``aresetn`` is asserted, the ``clk`` side marks a taken command as
       abandoned, lets its access finish and does not flip the response toggle
       for it.
     - reset_axi
     - pass (bench, simulator)
   * - N5
     - A slice table read returns one quarter of the word and three quarters of
       other data, because the slots after the read carry lookups of other
       buckets.
     - serious
     - A slice read is issued as four accesses that each re-read the address
       and return one 64-bit quarter (``ta_quarter[1:0]`` in,
       ``ta_rdata[63:0]`` out). Only one command is pending at a time, so no
       write comes between them.
     - slice_access
     - pass (bench, simulator)
