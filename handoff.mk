# Hand-off of both levels to chip integration, from their routed databases. Included by
# the Makefile after the tool, kit and level variables. Nothing here builds a level: a
# missing database or view fails the target.

HANDOFF_DIR ?= build/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_MANIFEST = $(HANDOFF_DIR)/MANIFEST.rst
HANDOFF_SLICE_RESULTS ?= build/acl_slice/orfs/results/asap7/acl_slice/base
HANDOFF_TOP_RESULTS ?= build/harrier_acl/orfs/results/asap7/harrier_acl/base
HANDOFF_SLICE_VIEWS ?= build/acl_slice/abstract
HANDOFF_LEVELS ?= acl_slice harrier_acl
HANDOFF_CORNERS := SS TT FF

HANDOFF_CHECK = $(PYTHON) scripts/handoff_manifest.py check
HANDOFF_SLICE_INPUTS = $(addprefix $(HANDOFF_SLICE_RESULTS)/6_final.,odb v gds spef) \
  $(HANDOFF_SLICE_VIEWS)/acl_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_VIEWS)/acl_slice_$(corner).lib)
HANDOFF_TOP_INPUTS = $(addprefix $(HANDOFF_TOP_RESULTS)/6_final.,odb v gds spef)

HANDOFF_PHONY := handoff handoff-slice handoff-top handoff-manifest test-handoff
.PHONY: $(HANDOFF_PHONY)
$(HANDOFF_PHONY): override THREADS = 4

# The manifest of the named levels
handoff_manifest = $(PYTHON) scripts/handoff_manifest.py manifest --root $(HANDOFF_DIR) --levels $(1) \
  --database acl_slice=$(HANDOFF_SLICE_RESULTS)/6_final.odb harrier_acl=$(HANDOFF_TOP_RESULTS)/6_final.odb \
  --flow-spef acl_slice=$(HANDOFF_SLICE_RESULTS)/6_final.spef harrier_acl=$(HANDOFF_TOP_RESULTS)/6_final.spef \
  --out $(HANDOFF_MANIFEST)

handoff: handoff-slice handoff-top
	$(call handoff_manifest,acl_slice harrier_acl)

# Parasitics, extracted once and written for both corners, since the kit has one RC
# model. Then the layout, the netlist and each mode's constraints. Arguments: level,
# routed results, hand-off folder.
define handoff_common
	DB_FILE=$(2)/6_final.odb RCX_RULES=$(KIT_DIR)/rcx_patterns.rules SPEF_FILE=$(3)/$(1)_SS.spef \
	$(PNR_RUN) scripts/handoff_spef.tcl > $(HANDOFF_LOGS)/$(1)/spef.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/$(1)/spef.log; exit 1)
	cp $(3)/$(1)_SS.spef $(3)/$(1)_FF.spef
	cp $(2)/6_final.gds $(3)/$(1).gds
	cp $(2)/6_final.v $(3)/$(1).v
	cp $(sort $(wildcard constraints/$(1).*.sdc)) $(3)/
endef

# ---------------------------------------------------------------- slice

# The slice's abstract and timing views are those that the top was built with, so they
# are copied, and must be newer than the slice's routed database.
HANDOFF_SLICE = $(HANDOFF_DIR)/acl_slice

handoff-slice:
	rm -rf $(HANDOFF_SLICE) $(HANDOFF_LOGS)/acl_slice $(HANDOFF_MANIFEST)
	mkdir -p $(HANDOFF_SLICE) $(HANDOFF_LOGS)/acl_slice
	$(HANDOFF_CHECK) --level acl_slice --shallow --after $(HANDOFF_SLICE_RESULTS)/6_final.odb \
	  $(HANDOFF_SLICE_INPUTS) > $(HANDOFF_LOGS)/acl_slice/inputs.log; \
	  status=$$?; cat $(HANDOFF_LOGS)/acl_slice/inputs.log; exit $$status
	cp $(HANDOFF_SLICE_VIEWS)/acl_slice.lef $(HANDOFF_SLICE)/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_SLICE_VIEWS)/acl_slice_$$corner.lib $(HANDOFF_SLICE)/ || exit 1; \
	done
	$(call handoff_common,acl_slice,$(HANDOFF_SLICE_RESULTS),$(HANDOFF_SLICE))
	$(HANDOFF_CHECK) --level acl_slice $(HANDOFF_SLICE)/* > $(HANDOFF_LOGS)/acl_slice/views.log; \
	  status=$$?; cat $(HANDOFF_LOGS)/acl_slice/views.log; exit $$status

# ---------------------------------------------------------------- top

# The top's abstract and its timing views, one corner a session with the slice's view
# of that corner, as the slice's own were written
HANDOFF_TOP = $(HANDOFF_DIR)/harrier_acl

handoff-top:
	rm -rf $(HANDOFF_TOP) $(HANDOFF_LOGS)/harrier_acl $(HANDOFF_MANIFEST)
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_LOGS)/harrier_acl
	$(HANDOFF_CHECK) --level harrier_acl --shallow $(HANDOFF_TOP_INPUTS) > $(HANDOFF_LOGS)/harrier_acl/inputs.log \
	  && $(HANDOFF_CHECK) --level acl_slice $(filter %.lib,$(HANDOFF_SLICE_INPUTS)) >> $(HANDOFF_LOGS)/harrier_acl/inputs.log; \
	  status=$$?; cat $(HANDOFF_LOGS)/harrier_acl/inputs.log; exit $$status
	for corner in $(HANDOFF_CORNERS); do \
	  DB_FILE=$(HANDOFF_TOP_RESULTS)/6_final.odb SPEF_FILE=$(HANDOFF_TOP_RESULTS)/6_final.spef \
	  LIB_FILES="$(call kit_libs,$${corner},$(KIT_VTS)) $(KIT_SRAM_2048X39_LIB) $(HANDOFF_SLICE_VIEWS)/acl_slice_$${corner}.lib" \
	  CORNER=$$corner SDC_FILE=constraints/harrier_acl.func.sdc RC_FILE=$(KIT_DIR)/setRC.tcl \
	  NO_DRIVING_CELL=1 CLOCK_TREE_BUILT=1 LEF_FILE=$(HANDOFF_TOP)/harrier_acl.lef \
	  LIB_FILE=$(HANDOFF_TOP)/harrier_acl_$$corner.lib \
	  $(PNR_RUN) flow/common/abstract.tcl > $(HANDOFF_LOGS)/harrier_acl/view_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/harrier_acl/view_$$corner.log; exit 1; }; \
	done
	$(call handoff_common,harrier_acl,$(HANDOFF_TOP_RESULTS),$(HANDOFF_TOP))
	$(HANDOFF_CHECK) --level harrier_acl --merged acl_slice=4 $(HANDOFF_TOP)/* > $(HANDOFF_LOGS)/harrier_acl/views.log; \
	  status=$$?; cat $(HANDOFF_LOGS)/harrier_acl/views.log; exit $$status

# ---------------------------------------------------------------- manifest

# the manifest of some levels, while the others are not routed yet
handoff-manifest:
	$(call handoff_manifest,$(HANDOFF_LEVELS))

# ---------------------------------------------------------------- the target on broken inputs

test-handoff:
	tests/handoff_fails.sh $(HANDOFF_DIR)/tests "$(MAKE)" $(HANDOFF_SLICE_RESULTS) $(HANDOFF_SLICE_VIEWS)
