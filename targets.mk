# The specification's targets that sign-off does not measure, on the routed databases.
# Included by the Makefile after the tool, kit and level variables. None of these
# targets builds a level: each reads the level's outputs and fails when one is missing.

TARGETS_BUILD := build/targets
TARGETS_SCRIPTS := scripts/targets

# routed databases, netlists and parasitics of both levels
TARGETS_SLICE_DEF ?= build/acl_slice/final.def
TARGETS_SLICE_NETLIST ?= build/acl_slice/final.v
TARGETS_SLICE_SPEF ?= build/acl_slice/final.spef
TARGETS_TOP_DEF ?= build/harrier_acl/final.def
TARGETS_TOP_NETLIST ?= build/harrier_acl/final.v
TARGETS_TOP_SPEF ?= build/harrier_acl/final.spef

# Flat timing reads each level's wires as sign-off extracts them. The router's own
# extraction reads the top's long bus wires about 20 ps faster (u_bus_south.q[1085]:
# 61.2 against 80.7 ps of wire at SS, commit 99d53d5), so that on it the flat check
# judged the top's own input paths on other delays than the top's sign-off did.
TARGETS_SIGNOFF_SLICE_SPEF ?= $(TARGETS_BUILD)/spef/acl_slice.spef
TARGETS_SIGNOFF_TOP_SPEF ?= $(TARGETS_BUILD)/spef/harrier_acl.spef
TARGETS_RC_RUN = openroad -exit -no_splash -no_init -threads $(THREADS) flow/common/signoff_rc.tcl
TARGETS_CUT_OHMS := V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
TARGETS_SLICE_LEF ?= build/acl_slice/abstract/acl_slice.lef
TARGETS_SLICE_LIB_SS ?= build/acl_slice/abstract/acl_slice_SS.lib

TARGETS_SLICE_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_64X256_LEF)
TARGETS_TOP_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_2048X39_LEF) $(TARGETS_SLICE_LEF)
TARGETS_FLAT_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_64X256_LEF) $(KIT_SRAM_2048X39_LEF)
TARGETS_LIBS = $(call kit_libs,$(1),$(KIT_VTS)) $(KIT_SRAM_64X256_LIB) $(KIT_SRAM_2048X39_LIB)

# the specification's limits
# The partitions' design point is 56%. A slice more than half a point under it gives
# away area in every one of the sixteen instances, and one over it has lost the room
# that the outline was sized for.
TARGETS_UTILIZATION_PCT := 56
TARGETS_UTILIZATION_TOLERANCE_PCT := 0.5
TARGETS_ASPECT_MAX := 1.2
TARGETS_PLAIN_CHANNEL_MAX_UM := 12
TARGETS_SLVT_MAX_PCT := 32
TARGETS_SKEW_MAX_PS := 120
TARGETS_INSERTION_MAX_PS := 650
TARGETS_IR_MAX_PCT := 3

# SS supply, and the SRAM powers that the drop is taken at
TARGETS_VOLTS := 0.63
TARGETS_SRAM_64X256_W := 1.5e-3
TARGETS_SRAM_2048X39_W := 1.0e-3

# A non-leaf clock wire may leave the clock layers for this long to reach a pin
TARGETS_STUB_MAX_UM := 2

TARGETS_PHONY := targets targets-utilization targets-slvt targets-spef targets-flat targets-ir targets-rules \
  compliance test-targets test-targets-utilization test-targets-slvt test-targets-flat test-targets-ir \
  test-targets-rules test-compliance
.PHONY: $(TARGETS_PHONY)
$(TARGETS_PHONY): override THREADS = 4

# A script's verdict lines from its log, or the end of the log if it has none
targets_show = grep -E '^(PASS|FAIL|INFO|figure|  )' $(1) || tail -20 $(1)

targets: targets-utilization targets-slvt targets-flat targets-ir targets-rules

# ---------------------------------------------------------------- utilization

targets-utilization:
	mkdir -p $(TARGETS_BUILD)
	status=0; \
	LEVEL=acl_slice DEF_FILE=$(TARGETS_SLICE_DEF) LEF_FILES="$(TARGETS_SLICE_LEFS)" \
	UTILIZATION_PCT=$(TARGETS_UTILIZATION_PCT) UTILIZATION_TOLERANCE_PCT=$(TARGETS_UTILIZATION_TOLERANCE_PCT) ASPECT_MAX=$(TARGETS_ASPECT_MAX) \
	PLAIN_CHANNEL_MAX_UM=$(TARGETS_PLAIN_CHANNEL_MAX_UM) \
	$(PNR_RUN) $(TARGETS_SCRIPTS)/utilization.tcl > $(TARGETS_BUILD)/utilization_acl_slice.log 2>&1 || status=1; \
	$(call targets_show,$(TARGETS_BUILD)/utilization_acl_slice.log); \
	LEVEL=harrier_acl DEF_FILE=$(TARGETS_TOP_DEF) LEF_FILES="$(TARGETS_TOP_LEFS)" PARTITIONS=acl_slice \
	$(PNR_RUN) $(TARGETS_SCRIPTS)/utilization.tcl > $(TARGETS_BUILD)/utilization_harrier_acl.log 2>&1 || status=1; \
	$(call targets_show,$(TARGETS_BUILD)/utilization_harrier_acl.log); \
	exit $$status

# ---------------------------------------------------------------- SLVT share

targets-slvt:
	mkdir -p $(TARGETS_BUILD)
	$(PYTHON) $(TARGETS_SCRIPTS)/slvt_share.py --max-pct $(TARGETS_SLVT_MAX_PCT) \
	  --top harrier_acl=$(TARGETS_TOP_DEF) --block acl_slice=$(TARGETS_SLICE_DEF) \
	  > $(TARGETS_BUILD)/slvt.log; status=$$?; cat $(TARGETS_BUILD)/slvt.log; exit $$status

# ---------------------------------------------------------------- flat timing, skew, insertion

# each level's parasitics as sign-off extracts them, from its routed DEF
targets-spef:
	mkdir -p $(TARGETS_BUILD)/spef
	LEF_FILES="$(TARGETS_SLICE_LEFS)" DEF_FILE=$(TARGETS_SLICE_DEF) SPEF_FILE=$(TARGETS_SIGNOFF_SLICE_SPEF) \
	RCX_RULES=$(KIT_DIR)/rcx_patterns.rules CUT_OHMS="$(TARGETS_CUT_OHMS)" \
	$(TARGETS_RC_RUN) > $(TARGETS_BUILD)/spef/acl_slice.log 2>&1 \
	  || (tail -20 $(TARGETS_BUILD)/spef/acl_slice.log; exit 1)
	LEF_FILES="$(TARGETS_TOP_LEFS)" DEF_FILE=$(TARGETS_TOP_DEF) SPEF_FILE=$(TARGETS_SIGNOFF_TOP_SPEF) \
	RCX_RULES=$(KIT_DIR)/rcx_patterns.rules CUT_OHMS="$(TARGETS_CUT_OHMS)" \
	$(TARGETS_RC_RUN) > $(TARGETS_BUILD)/spef/harrier_acl.log 2>&1 \
	  || (tail -20 $(TARGETS_BUILD)/spef/harrier_acl.log; exit 1)

targets-flat: targets-spef
	mkdir -p $(TARGETS_BUILD)/flat
	LEF_FILES="$(TARGETS_FLAT_LEFS)" LIB_FILES_SS="$(call TARGETS_LIBS,SS)" LIB_FILES_FF="$(call TARGETS_LIBS,FF)" \
	TOP=harrier_acl TOP_NETLIST=$(TARGETS_TOP_NETLIST) TOP_SPEF=$(TARGETS_SIGNOFF_TOP_SPEF) \
	BLOCK_NETLIST=$(TARGETS_SLICE_NETLIST) BLOCK_SPEF=$(TARGETS_SIGNOFF_SLICE_SPEF) BLOCK_MASTER=acl_slice BLOCK_CLOCK_PIN=clk \
	SDC_FILE=constraints/harrier_acl.func.sdc CLOCK=clk MACRO_CELLS="fakeram7_*" \
	SKEW_MAX_PS=$(TARGETS_SKEW_MAX_PS) INSERTION_MAX_PS=$(TARGETS_INSERTION_MAX_PS) \
	REPORT_DIR=$(TARGETS_BUILD)/flat \
	$(PNR_RUN) $(TARGETS_SCRIPTS)/flat_timing.tcl > $(TARGETS_BUILD)/flat.log 2>&1; \
	status=$$?; $(call targets_show,$(TARGETS_BUILD)/flat.log); exit $$status

# ---------------------------------------------------------------- static drop over both levels

# The slice is fed where the top's vias land on its M6 pins, and the top at the bumps of
# its sign-off configuration. The top's run takes the slice's power from the slice's run.
# The slice's constraints hold scan enable low only in a functional sign-off mode, which
# SIGNOFF_MODE selects, so that the cells' activity is the functional one.
TARGETS_IR := $(TARGETS_BUILD)/ir
TARGETS_RC := $(KIT_DIR)/setRC.tcl
TARGETS_SLICE_COPIES := u_slice0 u_slice1 u_slice2 u_slice3

TARGETS_IR_SLICE = LEVEL=acl_slice SIGNOFF_MODE=func LEF_FILES="$(TARGETS_SLICE_LEFS)" \
  LIB_FILES="$(call kit_libs,SS,$(KIT_VTS)) $(KIT_SRAM_64X256_LIB)" \
  DEF_FILE=$(TARGETS_SLICE_DEF) SPEF_FILE=$(TARGETS_SLICE_SPEF) SDC_FILE=constraints/acl_slice.func.sdc \
  RC_FILES="$(TARGETS_RC)" VOLTS=$(TARGETS_VOLTS) NETS="VDD VSS" \
  MACRO_POWER="fakeram7_64x256 $(TARGETS_SRAM_64X256_W)" PARTITION_POWER=""

targets-ir:
	mkdir -p $(TARGETS_IR)
	rm -f $(TARGETS_IR)/*.src $(TARGETS_IR)/*.txt
	$(PYTHON) $(TARGETS_SCRIPTS)/ir_sources.py --out $(TARGETS_IR) --top-def $(TARGETS_TOP_DEF) \
	  --top-config signoff/harrier_acl.toml --partition acl_slice=$(TARGETS_SLICE_DEF) \
	  --via via6_7 --nets VDD=$(TARGETS_VOLTS) VSS=0
	$(TARGETS_IR_SLICE) SOURCE_DIR=$(TARGETS_IR) FEEDS="$(TARGETS_SLICE_COPIES)" \
	RESULT_FILE=$(TARGETS_IR)/acl_slice.txt \
	$(PNR_RUN) $(TARGETS_SCRIPTS)/ir_drop.tcl > $(TARGETS_IR)/acl_slice.log 2>&1; \
	status=$$?; $(call targets_show,$(TARGETS_IR)/acl_slice.log); exit $$status
	LEVEL=harrier_acl LEF_FILES="$(TARGETS_TOP_LEFS)" \
	LIB_FILES="$(call kit_libs,SS,$(KIT_VTS)) $(KIT_SRAM_2048X39_LIB) $(TARGETS_SLICE_LIB_SS)" \
	DEF_FILE=$(TARGETS_TOP_DEF) SPEF_FILE=$(TARGETS_TOP_SPEF) SDC_FILE=constraints/harrier_acl.func.sdc \
	RC_FILES="$(TARGETS_RC) flow/harrier_acl/layer_rc.tcl" VOLTS=$(TARGETS_VOLTS) NETS="VDD VSS" \
	SOURCE_DIR=$(TARGETS_IR) FEEDS=top \
	MACRO_POWER="fakeram7_2048x39 $(TARGETS_SRAM_2048X39_W)" \
	PARTITION_POWER="acl_slice $(TARGETS_IR)/acl_slice.txt" \
	RESULT_FILE=$(TARGETS_IR)/harrier_acl.txt \
	$(PNR_RUN) $(TARGETS_SCRIPTS)/ir_drop.tcl > $(TARGETS_IR)/harrier_acl.log 2>&1; \
	status=$$?; $(call targets_show,$(TARGETS_IR)/harrier_acl.log); exit $$status
	$(PYTHON) $(TARGETS_SCRIPTS)/ir_sum.py --max-pct $(TARGETS_IR_MAX_PCT) \
	  --partition $(TARGETS_IR)/acl_slice.txt --top $(TARGETS_IR)/harrier_acl.txt --nets VDD VSS \
	  --signoff build/signoff/acl_slice/report.json build/signoff/harrier_acl/report.json \
	  > $(TARGETS_IR)/sum.log; status=$$?; cat $(TARGETS_IR)/sum.log; exit $$status

# ---------------------------------------------------------------- drop study

# What a change of the top's upper grid would gain, in the open timer's drop analysis set
# up as sign-off's ir check reads the layout (scripts/drop_study.tcl). One variant a run,
# named by STUDY, with its STUDY_SCALE, STUDY_WIDEN, STUDY_FILL or STUDY_SPLIT; a run
# takes about 13 minutes and 7 GB. It is a study: it judges nothing.
STUDY ?= base
STUDY_NET ?= VDD
STUDY_BUILD := $(TARGETS_BUILD)/study
STUDY_RUN = openroad -exit -no_splash -threads $(THREADS)

.PHONY: drop-study

drop-study:
	mkdir -p $(STUDY_BUILD)
	LEF_FILES="$(TARGETS_TOP_LEFS)" DEF_FILE=$(TARGETS_TOP_DEF) \
	LIB_FILES="$(call kit_libs,SS,$(KIT_VTS)) $(KIT_SRAM_2048X39_LIB) $(TARGETS_SLICE_LIB_SS)" \
	SDC_FILE=constraints/harrier_acl.func.sdc CONFIG=signoff/harrier_acl.toml \
	NET=$(STUDY_NET) VOLTS=0.7 STRAP_WIDTH=1.6 RESULT_FILE=$(STUDY_BUILD)/$(STUDY)_$(STUDY_NET).txt \
	STUDY_SCALE="$(STUDY_SCALE)" STUDY_WIDEN="$(STUDY_WIDEN)" STUDY_FILL=$(STUDY_FILL) STUDY_SPLIT=$(STUDY_SPLIT) \
	STUDY_EXTRACT=$(STUDY_EXTRACT) RCX_RULES=$(KIT_DIR)/rcx_patterns.rules \
	$(STUDY_RUN) scripts/drop_study.tcl > $(STUDY_BUILD)/$(STUDY)_$(STUDY_NET).log 2>&1; \
	status=$$?; tail -n 3 $(STUDY_BUILD)/$(STUDY)_$(STUDY_NET).log; \
	test $$status -eq 0 && cat $(STUDY_BUILD)/$(STUDY)_$(STUDY_NET).txt

# ---------------------------------------------------------------- product rules

# The compliance report: each product rule at each level, and each rule that the build
# applies against the kit. Every run goes to build/compliance, and the two levels'
# reports are joined in product_rules.txt.
COMPLIANCE_BUILD := build/compliance
COMPLIANCE_REPORT := $(COMPLIANCE_BUILD)/product_rules.txt
COMPLIANCE_LEVELS := acl_slice harrier_acl

TARGETS_RULES_KIT = FLOW_RULES=flow/common/product_rules.tcl KIT_CONFIG=$(KIT_DIR)/config.mk \
  KIT_TRACKS=$(KIT_DIR)/openRoad/make_tracks.tcl STUB_MAX_UM=$(TARGETS_STUB_MAX_UM)
TARGETS_RULES_acl_slice = LEVEL=acl_slice DEF_FILE=$(TARGETS_SLICE_DEF) LEF_FILES="$(TARGETS_SLICE_LEFS)" \
  CLOCK_PORTS=clk CLOCK_LAYERS="M5 M6" PARTITIONS= RESERVE_LAYER= \
  LEVEL_CONFIG=flow/acl_slice/config.mk FLOW_DIR=flow/acl_slice $(TARGETS_RULES_KIT)
TARGETS_RULES_harrier_acl = LEVEL=harrier_acl DEF_FILE=$(TARGETS_TOP_DEF) LEF_FILES="$(TARGETS_TOP_LEFS)" \
  CLOCK_PORTS="clk aclk" CLOCK_LAYERS="M5 M6 M7" PARTITIONS=acl_slice RESERVE_LAYER=M7 \
  LEVEL_CONFIG=flow/harrier_acl/config.mk FLOW_DIR=flow/harrier_acl $(TARGETS_RULES_KIT)

targets-rules: compliance

# A level whose check stops before its report is written gets a failing line instead
compliance:
	mkdir -p $(COMPLIANCE_BUILD)
	rm -f $(COMPLIANCE_BUILD)/product_rules_*.txt $(COMPLIANCE_REPORT)
	status=0; \
	$(foreach level,$(COMPLIANCE_LEVELS), \
	$(TARGETS_RULES_$(level)) REPORT_FILE=$(COMPLIANCE_BUILD)/product_rules_$(level).txt \
	$(PNR_RUN) $(TARGETS_SCRIPTS)/product_rules.tcl > $(COMPLIANCE_BUILD)/product_rules_$(level).log 2>&1 || status=1; \
	$(call targets_show,$(COMPLIANCE_BUILD)/product_rules_$(level).log); \
	if [ -s $(COMPLIANCE_BUILD)/product_rules_$(level).txt ]; then \
	  cat $(COMPLIANCE_BUILD)/product_rules_$(level).txt >> $(COMPLIANCE_REPORT); \
	else \
	  echo "$(level): FAIL, no report, see $(COMPLIANCE_BUILD)/product_rules_$(level).log" >> $(COMPLIANCE_REPORT); \
	  status=1; \
	fi; \
	echo >> $(COMPLIANCE_REPORT);) \
	if [ $$status -eq 0 ]; then echo "compliance: PASS" >> $(COMPLIANCE_REPORT); \
	else echo "compliance: FAIL" >> $(COMPLIANCE_REPORT); fi; \
	echo "report: $(COMPLIANCE_REPORT)"; tail -1 $(COMPLIANCE_REPORT); \
	exit $$status

# ---------------------------------------------------------------- the scripts on altered copies

TARGETS_TESTS := $(TARGETS_BUILD)/tests

test-targets: test-targets-utilization test-targets-slvt test-targets-flat test-targets-ir test-targets-rules

test-targets-utilization:
	tests/targets_utilization.sh $(TARGETS_SLICE_DEF) $(TARGETS_TESTS)/utilization "$(PNR_RUN)" "$(TARGETS_SLICE_LEFS)"

test-targets-slvt:
	tests/targets_slvt.sh $(TARGETS_SLICE_DEF) $(TARGETS_TOP_DEF) $(TARGETS_TESTS)/slvt "$(PYTHON)"

test-targets-flat: targets-spef
	LEF_FILES="$(TARGETS_FLAT_LEFS)" LIB_FILES_SS="$(call TARGETS_LIBS,SS)" LIB_FILES_FF="$(call TARGETS_LIBS,FF)" \
	TOP=harrier_acl TOP_NETLIST=$(TARGETS_TOP_NETLIST) TOP_SPEF=$(TARGETS_SIGNOFF_TOP_SPEF) \
	BLOCK_SPEF=$(TARGETS_SIGNOFF_SLICE_SPEF) BLOCK_MASTER=acl_slice BLOCK_CLOCK_PIN=clk \
	SDC_FILE=constraints/harrier_acl.func.sdc CLOCK=clk MACRO_CELLS="fakeram7_*" \
	SKEW_MAX_PS=$(TARGETS_SKEW_MAX_PS) INSERTION_MAX_PS=$(TARGETS_INSERTION_MAX_PS) \
	tests/targets_flat.sh $(TARGETS_SLICE_NETLIST) $(TARGETS_TESTS)/flat "$(PNR_RUN)"

test-targets-ir:
	$(TARGETS_IR_SLICE) tests/targets_ir.sh $(TARGETS_IR)/u_slice0 $(TARGETS_TESTS)/ir "$(PNR_RUN)" "$(PYTHON)" \
	  $(TARGETS_IR_MAX_PCT)

# one altered database or setting per rule, at each level
test-targets-rules: test-compliance

test-compliance:
	status=0; \
	$(foreach level,$(COMPLIANCE_LEVELS), \
	$(TARGETS_RULES_$(level)) tests/targets_rules.sh $(COMPLIANCE_BUILD)/tests/$(level) "$(PNR_RUN)" "$(PYTHON)" \
	  || status=1;) \
	exit $$status
