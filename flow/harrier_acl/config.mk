# harrier_acl layout settings for the stock flow, by stage
TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/harrier_acl
TOP_COMMON := $(TOP_ROOT)/flow/common

export DESIGN_NAME = harrier_acl
export PLATFORM = asap7

# netlist from synthesis, and the flow's constraints
export SYNTH_NETLIST_FILES = $(TOP_ROOT)/build/harrier_acl/synth/harrier_acl.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(TOP_ROOT)/constraints/harrier_acl.func.sdc

# Cells: RVT first (taps, ties, fillers), LVT and SLVT where timing needs them. The
# slice views (TOP_SLICE_LEF, TOP_SLICE_LIB_SS, TOP_SLICE_LIB_FF, TOP_SLICE_GDS) come from
# the caller.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(TOP_SLICE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(TOP_SLICE_LIB_SS)
export ADDITIONAL_GDS = $(TOP_SLICE_GDS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
  $(TOP_SLICE_LIB_SS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
  $(TOP_SLICE_LIB_FF)

# Floorplan: the outline follows the slice abstract. The spine is the SRAM's 166.6 um
# and two bands of 11.7 um, each of which holds a bus rank (three rows of flops and a row
# of wire drivers, about 1.1 um), 2 um of row halo and the wires that pass the SRAM
# ends, so 190.08 um in rows. The strips are 15 um (56 rows) for the bus port buffers.
export TOP_SLICE_MASTER = acl_slice
export TOP_SRAM_MASTER = fakeram7_2048x39
export TOP_SLICE_GAP = 10
export TOP_STRIP = 15
export TOP_SPINE_BAND = 11.7
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/outline.tcl

# Pins, with the product rule's M7 reserve that sets the bus columns. A unit of 8 track
# groups (2.048 um) holds a VDD and a VSS strap and 4 bus bits, so the 1,088 bits spread
# over 272 units, 557 um of the die's 814 um, and every slice has straps of both supplies
# every 2.048 um over its whole width.
export TOP_BUS_UNIT = 8
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl

# scan flops after the floorplan; the reset synchronizers stay plain flops
export POST_FLOORPLAN_TCL = $(TOP_COMMON)/scan_replace.tcl
export SCAN_ENABLE_PORT = scan_en
export SCAN_EXCLUDE = *.u_reset.*sync.stage*

# Macros. The west end is 110 um, about 20,000 um2 for the input registers, the key
# builder, the AXI4-Lite slave and the index decode. The action channels of 12 um hold
# the address copies and the read selection.
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export TOP_INDEX_PATTERN = *index*
export TOP_INDEX_X = 110
export TOP_ACTION_CHANNEL = 12
export TOP_ACTION_BACK_GAP = 4
export TOP_EAST_MARGIN = 16

# Regions by module for the first placement: the west one ends at the index SRAM, the
# middle one is 200 um wide between the four slices' pin edges, and the east one starts
# 40 um before the action SRAMs. The key builder's inner gates join the west one too.
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/regions.tcl
export TOP_WEST_MODULES = u_ready u_key u_ctrl.u_front
export TOP_CENTRE_MODULES = u_queue u_merge
export TOP_CENTRE_HALF_WIDTH = 100
export TOP_EAST_MODULES = u_action u_result
export TOP_EAST_REACH = 40
export TOP_REGION_ROUNDS = 3
export TOP_ENCLOSED_MODULES = u_key

export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/supply_pins.tcl

# Placement. Ports get a plain buffer, not the smallest one, which is a delay cell here.
# The bus cells and then the chains are placed after the first global placement.
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place_pre.tcl
export BUFFER_PORTS_ARGS = -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place_post.tcl
export TOP_RESET_PORTS = rst_n aresetn

# Chains by clock, seven on clk and chain 7 on aclk, each starting and ending near the
# scan ports at the west edge
export SCAN_CHAINS = 8
export SCAN_CLOCKS = clk 7 aclk 1
export SCAN_PORT_EDGE = west
export TOP_BUS_ROUTING_TCL = $(TOP_ROOT)/tools/harrier_acl_bus_routing.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW)/setup_pre.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/stage_pre.tcl
export POST_RESIZE_TCL = $(TOP_FLOW)/setup_repair.tcl

# routing layers: the top routes up to M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree: LVT buffers only, no inverters and skew bounded, or the tree builder spends
# it on timing. The tree is built for the spine's registers alone, with the SRAMs hung on
# it afterwards. The slice clock pins then get an H of SLVT inverters of their own from
# the port, and the register tree is delayed behind it until the spine's registers meet
# the slices' mean register arrival. That mean lies 300 ps behind the slice pin in the
# slice's routed report at SS with the 5% late derate, which the hook's arrivals carry
# too. The slices' latest registers sit 325 ps behind the pin, so the pins must be
# clocked within about 325 ps for the insertion limit of 650 ps; the H reaches them at
# about 250 ps once routed. With the spine's registers 30 ps later than the slices' mean,
# flat timing read 138.8 ps of skew and -72 ps of setup on the bus outputs. 140 um steps
# between the inverters kept eight on each way, since the count must be even, and came
# to 294 ps at the tree against 283 ps with 110 um. aclk's root is
# delayed to the clk arrival at the bridge registers (u_ctrl.u_regs, on the clk side of
# the AXI4-Lite toggles). The product rule gives the trunks double spacing afterwards,
# and the hook reads the constraints again before timing repair.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -no_inverters -max_skew 40 -max_sink_slew 70 \
  -apply_ndr none
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE = $(SDC_FILE)
export TOP_SLICE_INSERTION = 300
export TOP_SLICE_TREE_CELL = INVx13_ASAP7_75t_SL
export TOP_SLICE_TREE_STEP = 110
export TOP_BRIDGE_REGISTERS = u_ctrl.u_regs.*
export TOP_CLOCK_DELAY_CELLS = HB4xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L
# Masters that the ECO tries for the last delay cell at each clock port
export TOP_CLOCK_BALANCE_CELLS = HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L \
  HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Repair at both corners, with margins for the step from estimated to extracted wires
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Global route: non-leaf clock nets on M5 to M7 (the product rule), leaf nets with the
# signals
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_pre.tcl

export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_post.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/droute_pre.tcl

# Detailed route and finish. ASAP7 has no antenna or metal fill rules, so fill is the
# platform's filler and decap cells in every gap. The flow's drop analysis needs
# resistance on M8 and M9, which the hook before the final report gives them.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl

# Timing ECO on the routed database, on extracted wires, with small margins for the
# nets that it routes again
export TOP_ECO_SETUP_MARGIN = 5
export TOP_ECO_HOLD_MARGIN = 5
# The routed clock tree is evened out to this skew (ps) before the repairs: about the
# spread that the tree stage leaves on its estimates (42.6 ps, run top_r9)
export TOP_ECO_CLOCK_SKEW = 40
# Hold slack (ps) that the bus inputs keep when their spare hold buffers are taken off
export TOP_ECO_HOLD_TRIM_MARGIN = 5
# Inputs whose buffers in a row are judged once more on the routed wires, if their path
# misses the setup margin (a regular expression on the port name)
export TOP_ECO_TRIM_PORTS = ^(pkt_wr_in|hdr_key|hdr_valid)(\[|$$)
# Hold slack (ps) that such a path keeps in the ECO's reading. The port net that a change
# leaves is read on estimates until it is routed again: sign-off read up to 11.2 ps less
# hold than the 5 ps kept there (hdr_key[379] at FF, run so_end2).
export TOP_ECO_TRIM_HOLD_MARGIN = 15
# Faster masters that the trim tries for a hold buffer on such a path that the hold
# slack cannot spare whole
export TOP_ECO_TRIM_BUFFER_CELLS = HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L \
  BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_SL
# Rounds of that last repair on the routed wires, each after a reading of the routed
# design, until a reading is clean: at most this many. Each round's changes move
# neighbours that only the next round reads: with two rounds the bus inputs read
# -17.5 ps after the last, with three -15.6 ps, and five left none of them short (commit
# bef6526). The first rounds also repair hold with its margin and lay detoured nets
# again; the later ones repair only the ends that miss hold.
export TOP_ECO_END_ROUNDS = 10
export TOP_ECO_END_HOLD_ROUNDS = 4
# A reading is clean when setup at the slow corner and hold at every corner keep these
# margins (ps) and no pin's slew is within the read margin (%) of the limit. The ECO
# reads sign-off's extraction (the slews of the two pins that sign-off read over the
# limit came out within 0.4 ps of its figures, commit 99d53d5), but its session holds
# both corners, so that its port budgets take a reference register nearest the mean
# clock arrival at both, where sign-off's take the nearest at each corner alone: the bus
# inputs read 0.8 ps better here (557.7 against 558.5 ps of reference latency at SS).
export TOP_ECO_END_SETUP_MARGIN = 2
export TOP_ECO_END_HOLD_MARGIN = 2
export TOP_ECO_SLEW_READ_MARGIN = 2
# A net on a path short of setup, or with a pin over the slew read limit, is laid again
# when its wire is longer than this many times the span of its pins plus this length (um)
export TOP_ECO_DETOUR_RATIO = 2
export TOP_ECO_DETOUR_LEAST = 20
# Percent of cell area that the ECO's repairs may spend for 1% of the period
export TOP_ECO_AREA_PER_PERIOD = 20
# The ECO times the design on the parasitics that sign-off extracts: the open timer's
# extraction, with the kit's via resistances (setRC.tcl, in ohms) on the cut layers
export TOP_ECO_RC_EXE = openroad
export TOP_ECO_CUT_OHMS = V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
# Slew margin (%) of the ECO's repair of slew and capacitance
export TOP_ECO_SLEW_MARGIN = 10
# The slew limit (ps) of the kit's slow views, and the masters that the ECO's slew repair
# tries for drivers of pins over its read limit on the routed wires, weakest first (a
# logic cell tries its own other sizes and Vt flavours); a net split for slew tries the
# same buffers
export TOP_ECO_SLEW_LIMIT = 320
export TOP_ECO_SLEW_BUFFERS = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export TOP_ECO_SLEW_INVERTERS = INVx4_ASAP7_75t_SL INVx6_ASAP7_75t_SL INVx8_ASAP7_75t_SL \
  INVx11_ASAP7_75t_SL INVx13_ASAP7_75t_SL
# Masters that the ECO tries for port buffers on paths that miss setup
export TOP_ECO_PORT_BUFFER_CELLS = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL \
  BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
# M7 straps over the slices, laid after the ECO's first routing (slice_straps.tcl): the clearance
# (um) kept along the track from any wire or via, and the grid's vias that join them to
# the slices' M6 pins and to the M8 straps
export TOP_STRAP_CLEARANCE = 0.3
export TOP_STRAP_VIA_M6_M7 = via6_7_32_288_4_1_78_78
export TOP_STRAP_VIA_M7_M8 = via7_8_32_1600_21_1_78_78
# The longest gap (um) between two M7 straps of a net on one track that is closed
export TOP_STRAP_JOIN_GAP = 10
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/final_post.tcl

# reports
export SKIP_REPORT_METRICS = 1
