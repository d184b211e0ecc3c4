# harrier_acl build, included by the Makefile after the tool and kit variables

.PHONY: synth-top floorplan-top place-top check-top early-top slice-tt-view cts-top grt-top \
  route-top eco-top gds-top views-top

TOP_BUILD := build/harrier_acl
TOP_RTL ?= rtl/acl_pkg.sv rtl/acl_sram_2048x39.sv rtl/acl_clock_gate.sv rtl/acl_sync.sv \
  $(filter-out rtl/acl_pkg.sv rtl/acl_sram_% rtl/acl_clock_gate.sv rtl/acl_sync.sv rtl/acl_slice%, \
  $(sort $(wildcard rtl/*.sv)))
TOP_NETLIST := $(TOP_BUILD)/synth/harrier_acl.v
TOP_RESULTS := $(CURDIR)/$(TOP_BUILD)/orfs/results/asap7/harrier_acl/base
# the hooks of the stages after placement rebuild only from their own stage
TOP_LATE_HOOKS := flow/harrier_acl/cts_pre.tcl flow/harrier_acl/cts_post.tcl \
  flow/harrier_acl/grt_pre.tcl flow/harrier_acl/grt_post.tcl flow/harrier_acl/eco.tcl \
  flow/harrier_acl/final_post.tcl flow/harrier_acl/port_buffers.tcl flow/harrier_acl/bus_scan_enable.tcl \
  flow/harrier_acl/slice_straps.tcl
TOP_FLOW_FILES := flow/harrier_acl/config.mk \
  $(filter-out $(TOP_LATE_HOOKS),$(wildcard flow/harrier_acl/*.tcl)) $(wildcard flow/common/*.tcl) \
  $(PNR_FLOW_FILES)

# Slice abstract, one timing view a corner. The slice's files are named by absolute
# path, which no rule of the slice build matches, so that the top never starts a slice
# build of its own.
TOP_SLICE_DIR ?= $(CURDIR)/build/acl_slice/abstract
TOP_SLICE_ABSTRACT ?= $(TOP_SLICE_DIR)/acl_slice.lef
TOP_SLICE_LIB_SS ?= $(TOP_SLICE_DIR)/acl_slice_SS.lib
TOP_SLICE_LIB_FF ?= $(TOP_SLICE_DIR)/acl_slice_FF.lib
TOP_SLICE_LIB_TT ?= $(TOP_SLICE_DIR)/acl_slice_TT.lib
TOP_SLICE_GDS ?= $(CURDIR)/build/acl_slice/final.gds

# The slice's own abstract serves the router, sign-off and the hand-off alike. It keeps the
# real shapes near its edges, and its pin-access band is open but for the port wires.
TOP_SLICE_LEF := $(TOP_SLICE_ABSTRACT)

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
  TOP_SLICE_LIB_FF=$(abspath $(TOP_SLICE_LIB_FF)) \
  TOP_SLICE_GDS=$(abspath $(TOP_SLICE_GDS))

synth-top: $(TOP_NETLIST)

# The slices are macros here, timed by their abstract. The abstract is no prerequisite, so
# that the top never starts a slice build of its own; make abstract-slice first.
$(TOP_NETLIST): $(TOP_RTL) constraints/harrier_acl.func.sdc $(SYNTH_SCRIPT) flow/common/asap7.mk \
  $(TOP_SLICE_LEF)
	test -f $(TOP_SLICE_LIB_SS) -a -f $(TOP_SLICE_ABSTRACT) || (echo "no slice abstract in $(TOP_SLICE_DIR)"; exit 1)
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

$(TOP_BUILD)/floorplan.def: $(TOP_NETLIST) $(TOP_FLOW_FILES) constraints/harrier_acl.func.sdc \
  $(TOP_SLICE_LEF)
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

# Typical view of the slice, which sign-off asks for besides the slow and fast ones. It
# is written like those, in a session of its own, from the slice's routed database if
# there is one and else from its placement. The slice build owns its other views, so
# this target writes only the typical one and never starts a slice build.
TOP_SLICE_RESULTS := $(CURDIR)/build/acl_slice/orfs/results/asap7/acl_slice/base
TOP_SLICE_DB := $(firstword $(wildcard $(TOP_SLICE_RESULTS)/6_final.odb) \
  $(TOP_SLICE_RESULTS)/3_6_place_repair_timing.odb)
TOP_SLICE_SPEF := $(wildcard $(TOP_SLICE_RESULTS)/6_final.spef)

slice-tt-view: $(TOP_SLICE_LIB_TT)

$(TOP_SLICE_LIB_TT): $(TOP_SLICE_DB) $(TOP_SLICE_SPEF) flow/common/abstract.tcl constraints/acl_slice.func.sdc
	mkdir -p $(TOP_BUILD)
	DB_FILE=$(TOP_SLICE_DB) $(if $(TOP_SLICE_SPEF),SPEF_FILE=$(TOP_SLICE_SPEF) CLOCK_TREE_BUILT=1) \
	LIB_FILES="$(call kit_libs,TT,$(KIT_VTS)) $(KIT_SRAM_64X256_LIB)" CORNER=TT \
	SDC_FILE=constraints/acl_slice.func.sdc RC_FILE=$(KIT_DIR)/setRC.tcl NO_DRIVING_CELL=1 \
	LIB_FILE=$@.part $(PNR_RUN) flow/common/abstract.tcl > $(TOP_BUILD)/slice_tt_view.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/slice_tt_view.log; exit 1)
	mv $@.part $@

# Clock tree, with timing repair at both corners in the tree's hook
TOP_LOGS := $(CURDIR)/$(TOP_BUILD)/orfs/logs/asap7/harrier_acl/base
TOP_REPORTS := $(CURDIR)/$(TOP_BUILD)/orfs/reports/asap7/harrier_acl/base
TOP_LIBS_FF = $(call kit_libs,FF,$(KIT_VTS)) $(KIT_SRAM_2048X39_LIB) $(abspath $(TOP_SLICE_LIB_FF))

cts-top: $(TOP_BUILD)/cts.def

$(TOP_BUILD)/cts.def: $(TOP_BUILD)/place.def flow/harrier_acl/cts_pre.tcl flow/harrier_acl/cts_post.tcl \
  flow/harrier_acl/port_buffers.tcl flow/harrier_acl/bus_scan_enable.tcl
	$(TOP_ORFS) do-cts
	DB_FILE=$(TOP_RESULTS)/4_cts.odb DEF_FILE=$@ $(PNR_RUN) flow/common/write_def.tcl
	grep -E "^stage|CTS-09(01|12|28)|FLW-09(51|53|7[0-9])" $(TOP_LOGS)/4_1_cts.log > $(TOP_BUILD)/cts_figures.txt
	cat $(TOP_BUILD)/cts_figures.txt

# Global route, its figures and a picture of the congestion. The router draws no
# picture, and the open router's own global route for one did not end within an hour,
# so the picture is drawn from the router's report of its over-used gcells.
grt-top: $(TOP_BUILD)/grt.def $(TOP_BUILD)/grt_congestion.png

$(TOP_BUILD)/grt.def: $(TOP_BUILD)/cts.def flow/harrier_acl/grt_pre.tcl flow/harrier_acl/grt_post.tcl
	$(TOP_ORFS) do-5_1_grt
	DB_FILE=$(TOP_RESULTS)/5_1_grt.odb DEF_FILE=$@ $(PNR_RUN) flow/common/write_def.tcl
	grep -E "^stage|GRT-(0096|0101|0102|0103|0111)|[Oo]verflow" $(TOP_LOGS)/5_1_grt.log \
	  > $(TOP_BUILD)/grt_figures.txt
	cat $(TOP_BUILD)/grt_figures.txt

$(TOP_BUILD)/grt_congestion.png: $(TOP_BUILD)/grt.def flow/harrier_acl/congestion_map.py
	$(PYTHON) flow/harrier_acl/congestion_map.py $(TOP_REPORTS)/congestion.rpt $< $@ \
	  $(KIT_SRAM_2048X39_LEF) $(TOP_SLICE_LEF)

# Detailed route and fill, then the timing ECO on the routed database and the final
# database, DEF, netlist and parasitics. The routed database is kept as
# 5_route_routed.odb, so that the ECO always starts from it.
route-top: $(TOP_BUILD)/final.def
eco-top: $(TOP_BUILD)/final.def

$(TOP_BUILD)/route.def: $(TOP_BUILD)/grt.def
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_routed.odb
	DB_FILE=$(TOP_RESULTS)/5_route.odb DEF_FILE=$@ $(PNR_RUN) flow/common/write_def.tcl
	grep -E "DRT-0199|Number of violations" $(TOP_LOGS)/5_2_route.log > $(TOP_BUILD)/route_figures.txt
	cat $(TOP_BUILD)/route_figures.txt

$(TOP_BUILD)/final.def: $(TOP_BUILD)/route.def flow/harrier_acl/eco.tcl flow/harrier_acl/final_post.tcl \
  flow/harrier_acl/slice_straps.tcl \
  flow/common/signoff_rc.tcl $(PNR_ECO_FILES)
	cp $(TOP_RESULTS)/5_route_routed.odb $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/harrier_acl/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	grep -q FLW-0981 $(TOP_LOGS)/5_4_eco.log
	$(TOP_ORFS) do-finish
	cp $(TOP_RESULTS)/6_final.def $@
	grep -E "^stage|DRT-0199|Number of violations" $(TOP_LOGS)/5_4_eco.log $(TOP_LOGS)/6_report.log \
	  > $(TOP_BUILD)/eco_figures.txt
	cat $(TOP_BUILD)/eco_figures.txt

# GDS, merged by KLayout in the stock flow with the slice's GDS
gds-top: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(TOP_SLICE_GDS)
	$(TOP_ORFS) do-gds
	cp $(TOP_RESULTS)/6_final.gds $@

# Hand-off views: LEF abstract and one timing view a corner, each in a session of its
# own and from constraints without a driving cell, the netlist and the parasitics
TOP_VIEWS := $(TOP_BUILD)/abstract

views-top: $(TOP_VIEWS)/harrier_acl.lef $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef

$(TOP_VIEWS)/harrier_acl.lef: $(TOP_BUILD)/final.def flow/common/abstract.tcl
	mkdir -p $(@D)
	for corner in SS FF; do \
	  libs="$(TOP_LIBS_SS)"; \
	  [ $$corner = FF ] && libs="$(TOP_LIBS_FF)"; \
	  DB_FILE=$(TOP_RESULTS)/6_final.odb SPEF_FILE=$(TOP_RESULTS)/6_final.spef \
	  LIB_FILES="$$libs" CORNER=$$corner SDC_FILE=constraints/harrier_acl.func.sdc \
	  RC_FILE=$(KIT_DIR)/setRC.tcl NO_DRIVING_CELL=1 CLOCK_TREE_BUILT=1 \
	  LEF_FILE=$@ LIB_FILE=$(@D)/harrier_acl_$$corner.lib \
	  $(PNR_RUN) flow/common/abstract.tcl > $(@D)/abstract_$$corner.log 2>&1 \
	    || (tail -20 $(@D)/abstract_$$corner.log; exit 1); \
	done

$(TOP_BUILD)/final.v: $(TOP_BUILD)/final.def
	cp $(TOP_RESULTS)/6_final.v $@

$(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.def
	cp $(TOP_RESULTS)/6_final.spef $@
