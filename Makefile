# HARRIER-ACL build
include tools/tools.mk
include flow/common/asap7.mk
-include flow/harrier_acl/harrier_acl.mk
include verify.mk
include tools/equiv.mk
include tools/fourstate.mk
include tools/scanshift.mk
include tools/bench.mk
include targets.mk
include feedpoints.mk
include handoff.mk

FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_SDC_DIR := /opt/signoff

# pictures of layouts, by the open GUI
PICTURE_RUN = openroad -exit -no_splash -threads $(THREADS)

.PHONY: all clean synth-slice floorplan-slice place-slice abstract-slice check-slice \
  early-slice test-check-slice cts-slice grt-slice route-slice eco-slice gds-slice views-slice
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

all: gds-slice views-slice

# ---------------------------------------------------------------- slice

SLICE_BUILD := build/acl_slice
SLICE_RTL := rtl/acl_pkg.sv rtl/acl_sram_64x256.sv rtl/acl_clock_gate.sv \
  $(sort $(wildcard rtl/acl_slice*.sv))
SLICE_NETLIST := $(SLICE_BUILD)/synth/acl_slice.v
SLICE_RESULTS := $(CURDIR)/$(SLICE_BUILD)/orfs/results/asap7/acl_slice/base
SLICE_FLOW_FILES := flow/acl_slice/config.mk $(filter-out flow/acl_slice/eco.tcl,$(wildcard flow/acl_slice/*.tcl)) \
  $(wildcard flow/common/*.tcl) $(PNR_FLOW_FILES)

# stock flow, with the router as its OpenROAD
SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/acl_slice/config.mk \
  WORK_HOME=$(CURDIR)/$(SLICE_BUILD)/orfs \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)"

synth-slice: $(SLICE_NETLIST)

$(SLICE_NETLIST): $(SLICE_RTL) constraints/acl_slice.func.sdc $(SYNTH_SCRIPT) flow/common/asap7.mk
	mkdir -p $(@D)
	SYNTH_TOP=acl_slice \
	SYNTH_RTL="$(SLICE_RTL)" \
	SYNTH_LIBS="$(call kit_libs,SS,$(KIT_VTS)) $(KIT_SRAM_64X256_LIB)" \
	SYNTH_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_64X256_LEF)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SDC=constraints/acl_slice.func.sdc \
	SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_OUT=$@ \
	SYNTH_REPORTS=$(@D) \
	THREADS=$(THREADS) \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E "^(cells|registers|area)" $(@D)/results.txt

floorplan-slice: $(SLICE_BUILD)/floorplan.def

$(SLICE_BUILD)/floorplan.def: $(SLICE_NETLIST) $(SLICE_FLOW_FILES)
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp constraints/acl_slice.func.sdc $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_ORFS) do-1_synth do-floorplan
	DB_FILE=$(SLICE_RESULTS)/2_floorplan.odb DEF_FILE=$@ $(PNR_RUN) flow/common/write_def.tcl

place-slice: $(SLICE_BUILD)/place.def $(SLICE_BUILD)/place_timing.txt

# the stock placement steps, then setup repair of the placed slice
SLICE_PLACED := $(SLICE_RESULTS)/3_6_place_repair_timing.odb

$(SLICE_BUILD)/place.def: $(SLICE_BUILD)/floorplan.def
	$(SLICE_ORFS) do-place do-3_6_place_repair_timing
	DB_FILE=$(SLICE_PLACED) DEF_FILE=$@ $(PNR_RUN) flow/common/write_def.tcl

# placed timing at SS, with the functional constraints as sign-off reads them
$(SLICE_BUILD)/place_timing.txt: $(SLICE_BUILD)/place.def flow/common/report_timing.tcl
	SIGNOFF_MODE=func DB_FILE=$(SLICE_PLACED) \
	LIB_FILES="$(call kit_libs,SS,$(KIT_VTS)) $(KIT_SRAM_64X256_LIB)" \
	SDC_FILE=constraints/acl_slice.func.sdc \
	RC_FILE=$(KIT_DIR)/setRC.tcl PATHS=30 \
	$(PNR_RUN) flow/common/report_timing.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	mv $@.log $@
	grep -E "^(cells|worst slack|tns)" $@

# LEF and one timing view a corner of the placed slice, for early runs of the top
abstract-slice: $(SLICE_BUILD)/abstract_placed/acl_slice.lef

$(SLICE_BUILD)/abstract_placed/acl_slice.lef: $(SLICE_BUILD)/place.def flow/common/abstract.tcl
	mkdir -p $(@D)
	for corner in SS TT FF; do \
	  libs="$(call kit_libs,$${corner},$(KIT_VTS)) $(KIT_SRAM_64X256_LIB)"; \
	  DB_FILE=$(SLICE_PLACED) LIB_FILES="$$libs" CORNER=$$corner SDC_FILE=constraints/acl_slice.func.sdc RC_FILE=$(KIT_DIR)/setRC.tcl \
	  NO_DRIVING_CELL=1 LEF_FILE=$@ LIB_FILE=$(@D)/acl_slice_$$corner.lib \
	  $(PNR_RUN) flow/common/abstract.tcl > $(@D)/abstract_$$corner.log 2>&1 \
	    || (tail -20 $(@D)/abstract_$$corner.log; exit 1); \
	done

# Clock tree, with timing repair at both corners after it. The stock tree step starts
# from the stock placement, so the repaired placement takes its place first.
SLICE_LOGS := $(CURDIR)/$(SLICE_BUILD)/orfs/logs/asap7/acl_slice/base
SLICE_REPORTS := $(CURDIR)/$(SLICE_BUILD)/orfs/reports/asap7/acl_slice/base

cts-slice: $(SLICE_BUILD)/cts.def

$(SLICE_BUILD)/cts.def: $(SLICE_BUILD)/place.def
	cp $(SLICE_PLACED) $(SLICE_RESULTS)/3_place.odb
	$(SLICE_ORFS) do-cts
	DB_FILE=$(SLICE_RESULTS)/4_cts.odb DEF_FILE=$@ $(PNR_RUN) flow/common/write_def.tcl
	grep -E "^stage|CTS-09(01|12|28)|FLW-095" $(SLICE_LOGS)/4_1_cts.log > $(SLICE_BUILD)/cts_figures.txt
	cat $(SLICE_BUILD)/cts_figures.txt

# Global route, its figures and a picture of the congestion. The router draws no
# picture, so the open router routes the same placement again for it.
grt-slice: $(SLICE_BUILD)/grt.def $(SLICE_BUILD)/grt_congestion.png

$(SLICE_BUILD)/grt.def: $(SLICE_BUILD)/cts.def
	$(SLICE_ORFS) do-5_1_grt
	DB_FILE=$(SLICE_RESULTS)/5_1_grt.odb DEF_FILE=$@ $(PNR_RUN) flow/common/write_def.tcl
	grep -E "^stage|GRT-(0096|0101|0102|0103|0111)|[Oo]verflow" $(SLICE_LOGS)/5_1_grt.log \
	  > $(SLICE_BUILD)/grt_figures.txt
	cat $(SLICE_BUILD)/grt_figures.txt

$(SLICE_BUILD)/grt_congestion.png: $(SLICE_BUILD)/grt.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_64X256_LEF)" \
	DEF_FILE=$< IMAGE_FILE=$@ ROUTE_LAYERS=M2-M6 CLOCK_LAYERS=M5-M6 HEATMAP=Routing \
	$(PICTURE_RUN) flow/common/picture.tcl > $(SLICE_BUILD)/grt_congestion.log 2>&1 \
	  || (tail -20 $(SLICE_BUILD)/grt_congestion.log; exit 1)

# Detailed route and fill, kept as 5_route_routed.odb so that the ECO always starts from
# it; then the ECO on extracted wires and the final database, DEF, netlist and parasitics
route-slice: $(SLICE_BUILD)/final.def
eco-slice: $(SLICE_BUILD)/final.def

# The ECO's margins cover the difference to sign-off's own extraction, which read the
# routed slice 6.9 ps worse in setup at SS and 3.4 ps worse in hold at FF. After an ECO
# with 10 ps of setup margin, sign-off still read -1.1 ps on an input path.
SLICE_ECO_SETUP_MARGIN := 20
SLICE_ECO_HOLD_MARGIN := 10

$(SLICE_BUILD)/route.def: $(SLICE_BUILD)/grt.def
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/5_route_routed.odb
	DB_FILE=$(SLICE_RESULTS)/5_route.odb DEF_FILE=$@ $(PNR_RUN) flow/common/write_def.tcl
	grep -E "^stage|DRT-0199|Number of violations" $(SLICE_LOGS)/5_2_route.log \
	  > $(SLICE_BUILD)/route_figures.txt
	cat $(SLICE_BUILD)/route_figures.txt

$(SLICE_BUILD)/final.def: $(SLICE_BUILD)/route.def flow/acl_slice/eco.tcl
	cp $(SLICE_RESULTS)/5_route_routed.odb $(SLICE_RESULTS)/5_route.odb
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/acl_slice/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ACL_ECO_SETUP_MARGIN=$(SLICE_ECO_SETUP_MARGIN) ACL_ECO_HOLD_MARGIN=$(SLICE_ECO_HOLD_MARGIN)
	grep -q FLW-0981 $(SLICE_LOGS)/5_4_eco.log
	$(SLICE_ORFS) do-finish
	cp $(SLICE_RESULTS)/6_final.def $@
	grep -E "^stage|DRT-0199|Number of violations" $(SLICE_LOGS)/5_4_eco.log $(SLICE_LOGS)/6_report.log \
	  > $(SLICE_BUILD)/eco_figures.txt
	cat $(SLICE_BUILD)/eco_figures.txt

# GDS, merged by KLayout in the stock flow
gds-slice: $(SLICE_BUILD)/final.gds

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.def
	$(SLICE_ORFS) do-gds
	cp $(SLICE_RESULTS)/6_final.gds $@

# Views for the top: LEF abstract, one timing view a corner (SS, TT and FF), each in a
# session of its own and from constraints without a driving cell, the netlist and the
# parasitics
SLICE_VIEWS := $(SLICE_BUILD)/abstract

# The abstract keeps the real M5 shapes within 5 um of the north edge, where the top
# reaches the pins across the open pin-access band, and closes the other layers and the
# rest of M5. With the real shapes along every edge, the top's global router took the
# gaps there for tracks and sent bus wires 20 um off their columns; with all layers open
# along the pin edge, it ran the west logic's wires along it inside the slice.
SLICE_ABSTRACT_LEF_ARGS := -bloat_factor 1 -edge_detail 5
SLICE_ABSTRACT_OPEN := ABSTRACT_OPEN_NORTH=5 ABSTRACT_PIN_LAYERS=M5 \
  ABSTRACT_CLOSED_LAYERS="M1 M2 M3 M4 M6" ABSTRACT_PIN_CLEARANCE=0.08

views-slice: $(SLICE_VIEWS)/acl_slice.lef $(SLICE_BUILD)/final.v $(SLICE_BUILD)/final.spef

$(SLICE_VIEWS)/acl_slice.lef: $(SLICE_BUILD)/final.def flow/common/abstract.tcl Makefile
	mkdir -p $(@D)
	for corner in SS TT FF; do \
	  libs="$(call kit_libs,$${corner},$(KIT_VTS)) $(KIT_SRAM_64X256_LIB)"; \
	  DB_FILE=$(SLICE_RESULTS)/6_final.odb SPEF_FILE=$(SLICE_RESULTS)/6_final.spef \
	  LIB_FILES="$$libs" CORNER=$$corner SDC_FILE=constraints/acl_slice.func.sdc RC_FILE=$(KIT_DIR)/setRC.tcl \
	  NO_DRIVING_CELL=1 CLOCK_TREE_BUILT=1 \
	  ABSTRACT_LEF_ARGS="$(SLICE_ABSTRACT_LEF_ARGS)" $(SLICE_ABSTRACT_OPEN) LEF_FILE=$@ LIB_FILE=$(@D)/acl_slice_$$corner.lib \
	  $(PNR_RUN) flow/common/abstract.tcl > $(@D)/abstract_$$corner.log 2>&1 \
	    || (tail -20 $(@D)/abstract_$$corner.log; exit 1); \
	done

$(SLICE_BUILD)/final.v: $(SLICE_BUILD)/final.def
	cp $(SLICE_RESULTS)/6_final.v $@

$(SLICE_BUILD)/final.spef: $(SLICE_BUILD)/final.def
	cp $(SLICE_RESULTS)/6_final.spef $@

# Layout pictures of the routed levels for the documents, committed with this rule as
# their generator
PICTURES := doc/images/acl_slice.png doc/images/harrier_acl.png
.PHONY: pictures
pictures: $(PICTURES)

doc/images/acl_slice.png: $(SLICE_BUILD)/final.def scripts/layout_picture.tcl
	mkdir -p $(@D) $(SLICE_BUILD)/picture
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_64X256_LEF)" \
	DEF_FILE=$< IMAGE_FILE=$@ RESOLUTION=0.6 HIDDEN_LAYERS="M7 M8 M9" \
	$(PICTURE_RUN) scripts/layout_picture.tcl > $(SLICE_BUILD)/picture/picture.log 2>&1 \
	  || (tail -20 $(SLICE_BUILD)/picture/picture.log; exit 1)

doc/images/harrier_acl.png: $(TOP_BUILD)/final.def scripts/layout_picture.tcl
	mkdir -p $(@D) $(TOP_BUILD)/picture
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TOP_LEFS)" \
	DEF_FILE=$< IMAGE_FILE=$@ RESOLUTION=1.2 HIDDEN_LAYERS="M6 M7 M8 M9" \
	$(PICTURE_RUN) scripts/layout_picture.tcl > $(TOP_BUILD)/picture/picture.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/picture/picture.log; exit 1)

# floorplan and scan targets of the placed slice
check-slice: $(SLICE_BUILD)/place.def
	DEF_FILE=$< TARGETS=flow/acl_slice/layout.targets SETTINGS=flow/acl_slice/config.mk \
	LEF_FILES="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_64X256_LEF)" \
	$(PNR_RUN) scripts/check_layout.tcl

# the check must fail on a slice with one SRAM turned the wrong way
test-check-slice: $(SLICE_BUILD)/place.def
	tests/check_layout_fails.sh $< $(SLICE_BUILD)/check_test \
	  "$(PNR_RUN)" "$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_64X256_LEF)"

early-slice: $(SLICE_BUILD)/place.def
	signoff run signoff/acl_slice.toml --early $<

# Level includes add their build folders to CLEAN_DIRS
clean:
	rm -rf $(SLICE_BUILD) $(CLEAN_DIRS)
