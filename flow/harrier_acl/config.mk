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
# slice views (TOP_SLICE_LEF, TOP_SLICE_LIB_SS, TOP_SLICE_LIB_FF) come from the caller.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(TOP_SLICE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(TOP_SLICE_LIB_SS)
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
# 40 um before the action SRAMs
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/regions.tcl
export TOP_WEST_MODULES = u_ready u_key u_ctrl.u_front
export TOP_CENTRE_MODULES = u_queue u_merge
export TOP_CENTRE_HALF_WIDTH = 100
export TOP_EAST_MODULES = u_action u_result
export TOP_EAST_REACH = 40
export TOP_REGION_ROUNDS = 3

export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/supply_pins.tcl

# Placement. Ports get a plain buffer, not the smallest one, which is a delay cell here.
# The bus cells and then the chains are placed after the first global placement.
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place_pre.tcl
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place_post.tcl
export TOP_RESET_PORTS = rst_n aresetn
export SCAN_CHAINS = 8
export TOP_BUS_ROUTING_TCL = $(TOP_ROOT)/tools/harrier_acl_bus_routing.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW)/setup_pre.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/stage_pre.tcl
export POST_RESIZE_TCL = $(TOP_FLOW)/setup_repair.tcl

# routing layers: the top routes up to M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree: LVT buffers, trunks on M5 to M7
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(TOP_FLOW)/stage_pre.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/stage_pre.tcl

# the flow's drop analysis needs resistance on M8 and M9
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl

# reports
export SKIP_REPORT_METRICS = 1
