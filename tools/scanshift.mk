# Scan shift simulation of each level's last netlist, and its runs that must fail.
# Included from the Makefile after tools/tools.mk and the level includes.

.PHONY: scan-shift-slice scan-shift-top scan-shift-slice-fault scan-shift-top-fault

SCAN_SHIFT_HOME := build/scan_shift
SCAN_SHIFT_THREADS := 4
SCAN_SHIFT_TRACE := tclsh tools/scanshift_chains.tcl

# Chain counts as the flow stitches them
scan_groups = $(or $(shell sed -n 's/^export SCAN_CLOCKS *= *//p' $(1)),clk $(shell sed -n 's/^export SCAN_CHAINS *= *//p' $(1)))
SCAN_SHIFT_SLICE_GROUPS := $(call scan_groups,flow/acl_slice/config.mk)
SCAN_SHIFT_TOP_GROUPS := $(call scan_groups,flow/harrier_acl/config.mk)

# The kit's cell models are RVT only. The LVT and SLVT cells have the same functions,
# so their models are copies with the cell names changed.
SCAN_SHIFT_KIT_CELL_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
SCAN_SHIFT_KIT_CELLS := $(or $(wildcard $(SCAN_SHIFT_KIT_CELL_DIR)/asap7sc7p5t_*.v),$(SCAN_SHIFT_KIT_CELL_DIR)/missing)
SCAN_SHIFT_CELLS := $(SCAN_SHIFT_HOME)/cells
SCAN_SHIFT_VT_CELLS := $(foreach vt,L SL,$(patsubst %.v,$(SCAN_SHIFT_CELLS)/%_$(vt).v,$(notdir $(SCAN_SHIFT_KIT_CELLS))))

$(SCAN_SHIFT_CELLS)/%_L.v: $(SCAN_SHIFT_KIT_CELL_DIR)/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SCAN_SHIFT_CELLS)/%_SL.v: $(SCAN_SHIFT_KIT_CELL_DIR)/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

SCAN_SHIFT_COMMON := $(SCAN_SHIFT_KIT_CELLS) $(SCAN_SHIFT_VT_CELLS) tb/scan/scan_shift_check.sv

# The shift run: $(call scan_shift_run,BENCH,CHAINS,TABLE,SOURCES) LOG NETLIST...
scan_shift_run = SIM=$(SIM) SCAN_SHIFT_THREADS=$(SCAN_SHIFT_THREADS) \
  SCAN_SHIFT_SOURCES="$(SCAN_SHIFT_COMMON) $(4)" tools/scanshift_run.sh $(1) $(2) $(3)

# ---------------------------------------------------------------- slice

# The routed slice, by absolute path, so that no rule of the slice build is started here
SCAN_SHIFT_SLICE_NETLIST ?= $(CURDIR)/build/acl_slice/final.v
SCAN_SHIFT_SLICE := $(SCAN_SHIFT_HOME)/slice
SCAN_SHIFT_SLICE_TABLE := $(SCAN_SHIFT_SLICE)/chains.txt
SCAN_SHIFT_SLICE_SOURCES := models/fakeram7_64x256.sv tb/scan/acl_slice_scan_tb.sv
SCAN_SHIFT_SLICE_RUN = $(call scan_shift_run,acl_slice_scan_tb,16,$(SCAN_SHIFT_SLICE_TABLE),$(SCAN_SHIFT_SLICE_SOURCES))

$(SCAN_SHIFT_SLICE_TABLE): $(SCAN_SHIFT_SLICE_NETLIST) tools/scanshift_chains.tcl flow/acl_slice/config.mk
	mkdir -p $(@D)
	$(SCAN_SHIFT_TRACE) $< $@ "$(SCAN_SHIFT_SLICE_GROUPS)"

scan-shift-slice: $(SCAN_SHIFT_SLICE_TABLE) $(SCAN_SHIFT_COMMON) $(SCAN_SHIFT_SLICE_SOURCES)
	$(SCAN_SHIFT_SLICE_RUN) $(SCAN_SHIFT_SLICE)/shift.log $(SCAN_SHIFT_SLICE_NETLIST)

scan-shift-slice-fault: $(SCAN_SHIFT_SLICE_TABLE) $(SCAN_SHIFT_COMMON) $(SCAN_SHIFT_SLICE_SOURCES)
	tests/scan_shift_fails.sh $(SCAN_SHIFT_SLICE_NETLIST) $(SCAN_SHIFT_SLICE)/fault \
	  '$(SCAN_SHIFT_SLICE_RUN)' '$(SCAN_SHIFT_TRACE)' '$(SCAN_SHIFT_SLICE_GROUPS)'

# ---------------------------------------------------------------- top

# The routed top once it is there, and until then a netlist written from a copy of the
# newest database that the top's flow has left after placement. Each slice instance is
# the routed slice netlist.
SCAN_SHIFT_TOP := $(SCAN_SHIFT_HOME)/top
SCAN_SHIFT_TOP_RESULTS := $(CURDIR)/build/harrier_acl/orfs/results/asap7/harrier_acl/base
SCAN_SHIFT_TOP_DB := $(firstword $(shell ls -t $(wildcard $(addprefix $(SCAN_SHIFT_TOP_RESULTS)/,5_1_grt.odb 4_cts.odb 3_place.odb)) 2>/dev/null))
SCAN_SHIFT_TOP_NETLIST ?= $(or $(wildcard $(CURDIR)/build/harrier_acl/final.v),$(SCAN_SHIFT_TOP)/harrier_acl_placed.v)
SCAN_SHIFT_TOP_TABLE := $(SCAN_SHIFT_TOP)/chains.txt
SCAN_SHIFT_TOP_SOURCES := models/fakeram7_64x256.sv models/fakeram7_2048x39.sv \
  $(SCAN_SHIFT_SLICE_NETLIST) tb/scan/harrier_acl_scan_tb.sv
SCAN_SHIFT_TOP_RUN = $(call scan_shift_run,harrier_acl_scan_tb,72,$(SCAN_SHIFT_TOP_TABLE),$(SCAN_SHIFT_TOP_SOURCES))
# slice chains from scan port 8 on, sixteen a slice instance
SCAN_SHIFT_TOP_BLOCKS = acl_slice $(SCAN_SHIFT_SLICE_TABLE) 8

$(SCAN_SHIFT_TOP)/harrier_acl_placed.v: $(SCAN_SHIFT_TOP_DB) flow/common/write_netlist.tcl
	test -n "$(SCAN_SHIFT_TOP_DB)" || (echo "no placed database of the top in $(SCAN_SHIFT_TOP_RESULTS)"; exit 1)
	mkdir -p $(@D)
	cp $(SCAN_SHIFT_TOP_DB) $(@D)/top.odb
	echo "$(SCAN_SHIFT_TOP_DB)" > $(@D)/source.txt
	DB_FILE=$(@D)/top.odb NETLIST_FILE=$@ $(PNR_EXE) -exit -no_splash -threads $(SCAN_SHIFT_THREADS) \
	  flow/common/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || (tail -20 $(@D)/write_netlist.log; exit 1)
	rm $(@D)/top.odb

$(SCAN_SHIFT_TOP_TABLE): $(SCAN_SHIFT_TOP_NETLIST) $(SCAN_SHIFT_SLICE_TABLE) tools/scanshift_chains.tcl \
  flow/harrier_acl/config.mk
	mkdir -p $(@D)
	$(SCAN_SHIFT_TRACE) $< $@ "$(SCAN_SHIFT_TOP_GROUPS)" $(SCAN_SHIFT_TOP_BLOCKS)

scan-shift-top: $(SCAN_SHIFT_TOP_TABLE) $(SCAN_SHIFT_COMMON) $(SCAN_SHIFT_TOP_SOURCES)
	$(SCAN_SHIFT_TOP_RUN) $(SCAN_SHIFT_TOP)/shift.log $(SCAN_SHIFT_TOP_NETLIST)

scan-shift-top-fault: $(SCAN_SHIFT_TOP_TABLE) $(SCAN_SHIFT_COMMON) $(SCAN_SHIFT_TOP_SOURCES)
	tests/scan_shift_fails.sh $(SCAN_SHIFT_TOP_NETLIST) $(SCAN_SHIFT_TOP)/fault \
	  '$(SCAN_SHIFT_TOP_RUN)' '$(SCAN_SHIFT_TRACE)' '$(SCAN_SHIFT_TOP_GROUPS)' $(SCAN_SHIFT_TOP_BLOCKS)
