# harrier_acl build, included by the Makefile after the tool and kit variables

.PHONY: synth-top floorplan-top place-top check-top early-top

TOP_BUILD := build/harrier_acl
TOP_RTL ?= rtl/acl_pkg.sv rtl/acl_sram_2048x39.sv rtl/acl_clock_gate.sv rtl/acl_sync.sv \
  $(filter-out rtl/acl_pkg.sv rtl/acl_sram_% rtl/acl_clock_gate.sv rtl/acl_sync.sv rtl/acl_slice%, \
  $(sort $(wildcard rtl/*.sv)))
TOP_NETLIST := $(TOP_BUILD)/synth/harrier_acl.v
TOP_RESULTS := $(CURDIR)/$(TOP_BUILD)/orfs/results/asap7/harrier_acl/base
TOP_FLOW_FILES := flow/harrier_acl/config.mk $(wildcard flow/harrier_acl/*.tcl) \
  $(wildcard flow/common/*.tcl)

# slice abstract, one timing view a corner
TOP_SLICE_DIR ?= build/acl_slice/abstract
TOP_SLICE_LEF ?= $(TOP_SLICE_DIR)/acl_slice.lef
TOP_SLICE_LIB_SS ?= $(TOP_SLICE_DIR)/acl_slice_SS.lib
TOP_SLICE_LIB_FF ?= $(TOP_SLICE_DIR)/acl_slice_FF.lib

TOP_LIBS_SS = $(call kit_libs,SS,$(KIT_VTS)) $(KIT_SRAM_2048X39_LIB) $(abspath $(TOP_SLICE_LIB_SS))
TOP_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_2048X39_LEF) $(abspath $(TOP_SLICE_LEF))

# stock flow, with the router as its OpenROAD
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/harrier_acl/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  TOP_SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) \
  TOP_SLICE_LIB_SS=$(abspath $(TOP_SLICE_LIB_SS)) \
  TOP_SLICE_LIB_FF=$(abspath $(TOP_SLICE_LIB_FF))

synth-top: $(TOP_NETLIST)

# The slices are macros here, timed by their abstract. The abstract is no prerequisite, so
# that the top never starts a slice build of its own; make abstract-slice first.
$(TOP_NETLIST): $(TOP_RTL) constraints/harrier_acl.func.sdc $(SYNTH_SCRIPT) flow/common/asap7.mk
	test -f $(TOP_SLICE_LIB_SS) -a -f $(TOP_SLICE_LEF) || (echo "no slice abstract in $(TOP_SLICE_DIR)"; exit 1)
	mkdir -p $(@D)
	SYNTH_TOP=harrier_acl \
	SYNTH_RTL="$(TOP_RTL)" \
	SYNTH_LIBS="$(TOP_LIBS_SS)" \
	SYNTH_LEFS="$(TOP_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SDC=constraints/harrier_acl.func.sdc \
	SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_OUT=$@ \
	SYNTH_REPORTS=$(@D) \
	THREADS=$(THREADS) \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E "^(cells|registers|area)" $(@D)/results.txt

floorplan-top: $(TOP_BUILD)/floorplan.def

$(TOP_BUILD)/floorplan.def: $(TOP_NETLIST) $(TOP_FLOW_FILES) constraints/harrier_acl.func.sdc
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/harrier_acl.func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan
	DB_FILE=$(TOP_RESULTS)/2_floorplan.odb DEF_FILE=$@ $(PNR_RUN) flow/common/write_def.tcl

place-top: $(TOP_BUILD)/place.def

$(TOP_BUILD)/place.def: $(TOP_BUILD)/floorplan.def
	$(TOP_ORFS) do-place
	DB_FILE=$(TOP_RESULTS)/3_place.odb DEF_FILE=$@ $(PNR_RUN) flow/common/write_def.tcl
	DB_FILE=$(TOP_RESULTS)/3_place.odb LIB_FILES="$(TOP_LIBS_SS)" \
	SDC_FILE=constraints/harrier_acl.func.sdc RC_FILE=$(KIT_DIR)/setRC.tcl PATHS=30 \
	TOP_BUS_ROUTING_TCL=tools/harrier_acl_bus_routing.tcl \
	$(PNR_RUN) flow/harrier_acl/place_report.tcl > $(TOP_BUILD)/place_timing.txt 2>&1
	grep -E "^(cells|worst slack|tns|ports)" $(TOP_BUILD)/place_timing.txt

# floorplan and scan targets of the placed top
check-top: $(TOP_BUILD)/place.def
	DEF_FILE=$< TARGETS=flow/harrier_acl/layout.targets SETTINGS=flow/harrier_acl/config.mk \
	LEF_FILES="$(TOP_LEFS)" \
	$(PNR_RUN) scripts/check_layout.tcl

early-top: $(TOP_BUILD)/place.def
	signoff run signoff/harrier_acl.toml --early $<
