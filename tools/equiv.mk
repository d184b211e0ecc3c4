# Equivalence of each level's routed netlist with its RTL. Included from the
# Makefile after tools/tools.mk and flow/common/asap7.mk.

.PHONY: equiv-slice equiv-slice-fault equiv-top equiv-top-fault

# eqcheck refuses a path through a symbolic link, and build/ may be one
EQUIV_HOME = $(or $(realpath build),$(realpath $(CURDIR))/build)/equiv

EQUIV_BUDGET_S ?= 540
EQUIV_REF = $(SYNTH) ref
EQUIV_RUN = EQUIV=$(EQUIV) tools/equiv_run.sh

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# job file from its template: $(call equiv_job,TEMPLATE,JOB,CANDIDATE,LIBERTY)
equiv_job = sed -e "s|@CANDIDATE@|$(3)|" -e "s|@LIBERTY@|$(foreach lib,$(4),'$(lib)',)|" \
  -e "s|,]|]|" -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
  -e "s|@NAME@|$(basename $(notdir $(2)))|" $(1) > $(2)

# ---------------------------------------------------------------- slice

EQUIV_SLICE := $(EQUIV_HOME)/slice
EQUIV_SLICE_RTL := $(call design_files,designs/acl_slice.json)
EQUIV_SLICE_LIBS = $(call kit_libs,SS,$(KIT_VTS)) $(KIT_SRAM_64X256_LIB)
# the database that build/acl_slice/final.def is written from
EQUIV_SLICE_DB ?= $(SLICE_RESULTS)/6_final.odb

$(EQUIV_SLICE)/netlist/acl_slice.v: build/acl_slice/final.def flow/common/write_netlist.tcl
	test -n "$(EQUIV_SLICE_DB)" && test -f "$(EQUIV_SLICE_DB)"
	mkdir -p $(@D)
	DB_FILE=$(EQUIV_SLICE_DB) NETLIST_FILE=$@ $(PNR_RUN) flow/common/write_netlist.tcl \
	  > $(@D)/write_netlist.log 2>&1 || (tail -20 $(@D)/write_netlist.log; exit 1)

$(EQUIV_SLICE)/in/acl_slice.v: $(EQUIV_SLICE)/netlist/acl_slice.v tools/equiv_remove_ports.sh
	mkdir -p $(@D)
	tools/equiv_remove_ports.sh $< $@ scan_out

# The SRAM is a library cell without function, so it is compared at its pins. The clock
# gate keeps its library model.
$(EQUIV_SLICE)/in/ref.v: $(EQUIV_SLICE_RTL) designs/acl_slice.json
	mkdir -p $(@D)
	$(EQUIV_REF) --top acl_slice --threads $(THREADS) \
	  $(addprefix --lib ,$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(KIT_SRAM_64X256_LIB)) \
	  --blackbox fakeram7_64x256 --remove-port scan_out \
	  --findings $(@D)/ref_findings.txt -o $@ $(EQUIV_SLICE_RTL) > $(@D)/ref.log 2>&1 \
	  || (tail -20 $(@D)/ref.log; exit 1)

EQUIV_SLICE_SYNTH ?= build/acl_slice/synth/acl_slice.v

$(EQUIV_SLICE)/in/acl_slice_synth.v: $(EQUIV_SLICE_SYNTH) tools/equiv_remove_ports.sh
	mkdir -p $(@D)
	tools/equiv_remove_ports.sh $< $@ scan_out

# The routed slice against the RTL gave no answer within the budget once the tree had
# copied clock gates, so the proof runs in two steps as at the top: the synthesized
# netlist against the RTL, then the routed netlist against the synthesized one with the
# registers paired by name. Both must pass.
EQUIV_SLICE_INPUTS := $(EQUIV_SLICE)/in/ref.v $(EQUIV_SLICE)/in/acl_slice_synth.v \
  $(EQUIV_SLICE)/in/acl_slice.v tools/equiv_slice.job tools/equiv_slice_route.job

equiv-slice: $(EQUIV_SLICE_INPUTS)
	$(call equiv_job,tools/equiv_slice.job,$(EQUIV_SLICE)/slice_synth.job,acl_slice_synth.v,$(EQUIV_SLICE_LIBS))
	$(call equiv_job,tools/equiv_slice_route.job,$(EQUIV_SLICE)/slice_route.job,acl_slice.v,$(EQUIV_SLICE_LIBS))
	$(EQUIV_RUN) $(EQUIV_SLICE) slice_synth.job
	$(EQUIV_RUN) $(EQUIV_SLICE) slice_route.job

# one gate changed in a copy of the routed netlist must fail the second step
equiv-slice-fault: $(EQUIV_SLICE_INPUTS)
	tools/equiv_fault.sh $(EQUIV_SLICE)/in/acl_slice.v $(EQUIV_SLICE)/in/acl_slice_fault.v
	$(call equiv_job,tools/equiv_slice_route.job,$(EQUIV_SLICE)/slice_route_fault.job,acl_slice_fault.v,$(EQUIV_SLICE_LIBS))
	$(EQUIV_RUN) $(EQUIV_SLICE) slice_route_fault.job 1

# ---------------------------------------------------------------- top

# The placed top against the RTL gave no answer within the budget (the search for a
# register relation ran out at about 460 s), so the proof runs in two steps: the
# synthesized netlist against the RTL, then the routed netlist against the synthesized
# one with the registers paired by name. Both must pass.
EQUIV_TOP := $(EQUIV_HOME)/top
EQUIV_TOP_RTL := $(call design_files,designs/harrier_acl.json)
EQUIV_TOP_LIBS = $(call kit_libs,SS,$(KIT_VTS)) $(KIT_SRAM_2048X39_LIB)
EQUIV_TOP_SYNTH ?= build/harrier_acl/synth/harrier_acl.v
# the database that build/harrier_acl/final.def is written from
EQUIV_TOP_DB ?= $(TOP_RESULTS)/6_final.odb

$(EQUIV_TOP)/netlist/harrier_acl.v: build/harrier_acl/final.def flow/common/write_netlist.tcl
	test -n "$(EQUIV_TOP_DB)" && test -f "$(EQUIV_TOP_DB)"
	mkdir -p $(@D)
	DB_FILE=$(EQUIV_TOP_DB) NETLIST_FILE=$@ $(PNR_RUN) flow/common/write_netlist.tcl \
	  > $(@D)/write_netlist.log 2>&1 || (tail -20 $(@D)/write_netlist.log; exit 1)

$(EQUIV_TOP)/in/harrier_acl.v: $(EQUIV_TOP)/netlist/harrier_acl.v tools/equiv_remove_ports.sh
	mkdir -p $(@D)
	tools/equiv_remove_ports.sh $< $@ scan_out

$(EQUIV_TOP)/in/harrier_acl_synth.v: $(EQUIV_TOP_SYNTH) tools/equiv_remove_ports.sh
	mkdir -p $(@D)
	tools/equiv_remove_ports.sh $< $@ scan_out

# The slices are black boxes. The SRAMs are library cells without function, so they are
# compared at their pins like the slices.
$(EQUIV_TOP)/in/ref.v: $(EQUIV_TOP_RTL) designs/harrier_acl.json
	mkdir -p $(@D)
	$(EQUIV_REF) --top harrier_acl --threads $(THREADS) \
	  $(addprefix --lib ,$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	    $(KIT_SRAM_2048X39_LIB) $(KIT_SRAM_64X256_LIB)) \
	  --blackbox acl_slice --remove-port scan_out \
	  --findings $(@D)/ref_findings.txt -o $@ $(EQUIV_TOP_RTL) > $(@D)/ref.log 2>&1 \
	  || (tail -20 $(@D)/ref.log; exit 1)

EQUIV_TOP_INPUTS := $(EQUIV_TOP)/in/ref.v $(EQUIV_TOP)/in/harrier_acl_synth.v \
  $(EQUIV_TOP)/in/harrier_acl.v tools/equiv_top.job tools/equiv_top_place.job

equiv-top: $(EQUIV_TOP_INPUTS)
	$(call equiv_job,tools/equiv_top.job,$(EQUIV_TOP)/top_synth.job,harrier_acl_synth.v,$(EQUIV_TOP_LIBS))
	$(call equiv_job,tools/equiv_top_place.job,$(EQUIV_TOP)/top_place.job,harrier_acl.v,$(EQUIV_TOP_LIBS))
	$(EQUIV_RUN) $(EQUIV_TOP) top_synth.job
	$(EQUIV_RUN) $(EQUIV_TOP) top_place.job

# one gate changed in a copy of the routed netlist must fail the second step
equiv-top-fault: $(EQUIV_TOP_INPUTS)
	tools/equiv_fault.sh $(EQUIV_TOP)/in/harrier_acl.v $(EQUIV_TOP)/in/harrier_acl_fault.v
	$(call equiv_job,tools/equiv_top_place.job,$(EQUIV_TOP)/top_place_fault.job,harrier_acl_fault.v,$(EQUIV_TOP_LIBS))
	$(EQUIV_RUN) $(EQUIV_TOP) top_place_fault.job 1
