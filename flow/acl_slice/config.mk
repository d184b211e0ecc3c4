# acl_slice layout settings for the stock flow, by stage
ACL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ACL_FLOW := $(ACL_ROOT)/flow/acl_slice
ACL_COMMON := $(ACL_ROOT)/flow/common

export DESIGN_NAME = acl_slice
export PLATFORM = asap7

# netlist from synthesis, and the flow's constraints
export SYNTH_NETLIST_FILES = $(ACL_ROOT)/build/acl_slice/synth/acl_slice.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(ACL_ROOT)/constraints/acl_slice.func.sdc

# cells: RVT first (taps, ties, fillers), LVT and SLVT where timing needs them
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan: the outline holds the SRAMs and the synthesized cells grown by 1.43 (scan
# flops, hold buffers on the SRAM inputs and repair) at the 56% design point, so 66,912 um2
# of SRAM and 5,418 um2 of cells give 133,321 um2. The aspect aim of 1.18 would make it
# 336.1 um high, but the 237.6 um SRAM stack and the band of at least 100 um above it for
# the port registers, channel heads, the 46.8 um metadata SRAMs and the tree set 337.77 um
# on the row grid. The outline is therefore 394.74 x 337.77 um (1.169:1), and plain
# channels of 2.16 um (40 sites) leave 30.56 um to each logic channel.
export PRE_FLOORPLAN_TCL = $(ACL_FLOW)/outline.tcl
export ACL_UTILIZATION = 56
export ACL_ASPECT = 1.18
export ACL_CELL_GROWTH = 1.43
export ACL_BAND_MIN = 100
export ACL_CHANNEL_MIN = 26
export ACL_PLAIN_CHANNEL = 2.16
# Pin-access band: no wiring of the slice but the port wires within 1.08 um of the north
# edge, and no cells within 4.32 um, where the port wires fan out. With the cells right
# under a 2.16 um band, the port wires of the middle 100 um jammed at its lower edge
# (182 router violations there).
export ACL_PIN_BAND = 1.08
export ACL_PIN_FANOUT = 4.32
export POST_FLOORPLAN_TCL = $(ACL_COMMON)/scan_replace.tcl
export SCAN_ENABLE_PORT = scan_en
export SCAN_EXCLUDE = reset?_DFF_*
export MACRO_PLACEMENT_TCL = $(ACL_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export TAPCELL_TCL = $(ACL_FLOW)/tapcell.tcl
export PDN_TCL = $(ACL_FLOW)/pdn.tcl
export POST_PDN_TCL = $(ACL_COMMON)/supply_pins.tcl
export SUPPLY_PIN_LAYER = M6

# placement: chains after the first placement, pins on the north edge
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ACL_COMMON)/scan_stitch.tcl
export SCAN_CHAINS = 16
export PRE_IO_PLACEMENT_TCL = $(ACL_FLOW)/pins.tcl
export PLACE_PINS_ARGS = -corner_avoidance 5
export PLACE_DENSITY = 0.5
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
export PRE_DETAIL_PLACE_TCL = $(ACL_COMMON)/padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(ACL_COMMON)/place_repair_setup.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(ACL_COMMON)/post_place_repair.tcl

# routing layers: the slice routes up to M6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Clock tree: SLVT buffers only, and skew bounded, or the tree builder spends it on
# timing. With LVT buffers the latest register sat 392 ps behind the pin, and the top's
# H reaches the slice pins at about 285 ps, 27 ps over the insertion limit of 650 ps. The product rule gives the
# trunks double spacing, so the tree itself applies no rule. The SRAMs are taken off
# the clock before the tree and hung on the register tree after it. Port budgets then
# follow the tree, so the hook sources the constraints again before timing repair.
# Clock gates may be copied: a gate whose registers spread over the channel (the
# channel heads, the priority and order registers) then gets one copy a cluster,
# placed beside it, and clocked late instead of leading a subtree of its own.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL -no_inverters -max_skew 40 -max_sink_slew 70 \
  -apply_ndr none -clone_clock_gates
export PRE_CTS_TCL = $(ACL_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(ACL_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export ACL_SDC_FILE = $(SDC_FILE)

# Repair at both corners. The SRAM inputs need 50 ps of hold at every corner, and
# the margins cover the gap between estimated and extracted wires.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Global route: non-leaf clock nets on M5 and M6 (the product rule), leaf nets with
# the signals
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(ACL_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(ACL_FLOW)/grt_post.tcl
export PRE_DETAIL_ROUTE_TCL = $(ACL_FLOW)/droute_pre.tcl

# Detailed route and finish. ASAP7 has no antenna rules, so the stock antenna repair
# after global and detailed routing finds nothing to do. The platform has no metal
# fill rules, so fill is the filler and decap cells of the platform in every gap.
export POST_FINAL_REPORT_TCL = $(ACL_FLOW)/final_post.tcl

# reports
export SKIP_REPORT_METRICS = 1
