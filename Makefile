# HARRIER-ACL build
include tools/tools.mk
include flow/common/asap7.mk
-include flow/harrier_acl/harrier_acl.mk
include verify.mk

FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_SDC_DIR := /opt/signoff

.PHONY: all clean synth-slice floorplan-slice place-slice abstract-slice check-slice \
  early-slice test-check-slice
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

all: place-slice

# ---------------------------------------------------------------- slice

SLICE_BUILD := build/acl_slice
SLICE_RTL := rtl/acl_pkg.sv rtl/acl_sram_64x256.sv rtl/acl_clock_gate.sv \
  $(sort $(wildcard rtl/acl_slice*.sv))
SLICE_NETLIST := $(SLICE_BUILD)/synth/acl_slice.v
SLICE_RESULTS := $(CURDIR)/$(SLICE_BUILD)/orfs/results/asap7/acl_slice/base
SLICE_FLOW_FILES := flow/acl_slice/config.mk $(wildcard flow/acl_slice/*.tcl) \
  $(wildcard flow/common/*.tcl)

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

# LEF and one timing view a corner of the placed slice, for the top's early runs
abstract-slice: $(SLICE_BUILD)/abstract/acl_slice.lef

$(SLICE_BUILD)/abstract/acl_slice.lef: $(SLICE_BUILD)/place.def
	mkdir -p $(@D)
	for corner in SS FF; do \
	  libs="$(call kit_libs,SS,$(KIT_VTS)) $(KIT_SRAM_64X256_LIB)"; \
	  [ $$corner = FF ] && libs="$(call kit_libs,FF,$(KIT_VTS)) $(KIT_SRAM_64X256_LIB)"; \
	  DB_FILE=$(SLICE_PLACED) LIB_FILES="$$libs" CORNER=$$corner \
	  SDC_FILE=constraints/acl_slice.func.sdc RC_FILE=$(KIT_DIR)/setRC.tcl NO_DRIVING_CELL=1 \
	  LEF_FILE=$@ LIB_FILE=$(@D)/acl_slice_$$corner.lib \
	  $(PNR_RUN) flow/common/abstract.tcl > $(@D)/abstract_$$corner.log 2>&1 \
	    || (tail -20 $(@D)/abstract_$$corner.log; exit 1); \
	done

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
