# Verification targets: model, scenario files, benches and mutants through sign-off

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_OUT := build/signoff_runs

.PHONY: model-test cases cases-check bench-slice bench-top mutants-slice mutants-top \
  coverage-slice coverage-top ci

model-test:
	$(PYTHON) model/test_acl_model.py

cases:
	$(PYTHON) tests/cases/gen_cases.py

cases-check:
	$(PYTHON) tests/cases/gen_cases.py --check

# lock, design description and bench, at each level
bench-slice:
	$(SIGNOFF) run signoff/acl_slice.toml --only lock,design,bench --out $(SIGNOFF_OUT)/acl_slice_bench

bench-top:
	$(SIGNOFF) run signoff/harrier_acl.toml --only lock,design,bench --out $(SIGNOFF_OUT)/harrier_acl_bench

mutants-slice:
	$(SIGNOFF) run signoff/acl_slice.toml --only mutants --out $(SIGNOFF_OUT)/acl_slice_mutants

mutants-top:
	$(SIGNOFF) run signoff/harrier_acl.toml --only mutants --out $(SIGNOFF_OUT)/harrier_acl_mutants

# line and branch coverage of the full bench, at each level
coverage-slice:
	$(SIGNOFF) run signoff/acl_slice.toml --only coverage --out $(SIGNOFF_OUT)/acl_slice_coverage

coverage-top:
	$(SIGNOFF) run signoff/harrier_acl.toml --only coverage --out $(SIGNOFF_OUT)/harrier_acl_coverage

# everything that continuous integration runs, in order, with a closing count
ci:
	bash scripts/ci.sh

# both levels from a clean checkout to GDS, sign-off at each level and the project's
# own checks
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# negative slack or router violations of the routed levels that signoff/pending does not
# list; the top is judged on its router log of the ECO stage, its last routing
SLICE_FLOW_LOGS := build/acl_slice/orfs/logs/asap7/acl_slice/base
TOP_FLOW_LOGS := build/harrier_acl/orfs/logs/asap7/harrier_acl/base

.PHONY: flow-gate test-flow-gate
flow-gate:
	$(PYTHON) scripts/flow_gate.py \
	  --level acl_slice $(SLICE_FLOW_LOGS)/6_report.log $(SLICE_FLOW_LOGS)/5_4_eco.log \
	  --level harrier_acl $(TOP_FLOW_LOGS)/6_report.log $(TOP_FLOW_LOGS)/5_4_eco.log

test-flow-gate:
	bash tests/flow_gate_fails.sh

# Testbench runs in the simulator beyond sign-off's twelve: the reset tests, also from
# random start states, the ordering test, and the workload with its switching activity.
# tools/ sets the simulator's command line (BENCH_SIM), its option for random start
# state S of the design ($(call BENCH_START,S)) and its option for a SAIF file of the
# design from a time in ps ($(call BENCH_ACTIVITY,FILE,PS)). A run passes on exit 0 with
# BENCH PASS as its last line, and its log is build/verif/NAME.log.
BENCH_HOME := build/verif
BENCH_FILES = $(FOURSTATE_RTL) $(FOURSTATE_BENCH) $(FOURSTATE_MODELS)

# $(call bench_run,NAME,PLUSARGS,OPTIONS)
bench_run = $(if $(BENCH_SIM),,$(error BENCH_SIM is not set: tools/ gives the simulator's command line)) \
  mkdir -p $(BENCH_HOME) && \
  $(BENCH_SIM) $(3) $(2) $(BENCH_FILES) > $(BENCH_HOME)/$(1).log 2>&1; status=$$?; \
  echo "$(1): $$(grep -h ' keys, ' $(BENCH_HOME)/$(1).log | sed 's/.*: //'), last line: $$(tail -1 $(BENCH_HOME)/$(1).log)"; \
  [ $$status -eq 0 ] && [ "$$(tail -1 $(BENCH_HOME)/$(1).log)" = "BENCH PASS" ]

# One run, named TEST.SEED or TEST.SEED.startS: make bench.reset_clk_start.1.start2
bench_word = $(word $(2),$(subst ., ,$(1)))
bench.%:
	$(call bench_run,$*,+test=$(call bench_word,$*,1) +seed=$(call bench_word,$*,2),$(if $(call bench_word,$*,3),$(call BENCH_START,$(patsubst start%,%,$(call bench_word,$*,3)))))

# the reset tests from unknown (X) and from random start states, with make -k to go on after a failure
RESET_TESTS := reset_clk reset_axi reset_both reset_clk_start reset_axi_start
RESET_STARTS := 1 2 3
RESET_RUNS := reset_clk.1 reset_axi.1 reset_both.1 reset_both.2 reset_clk_start.1 reset_axi_start.1 \
  reset_held.1 axi_reset_valid.1 \
  $(foreach start,$(RESET_STARTS),$(addsuffix .1.start$(start),$(RESET_TESTS)))

.PHONY: bench-resets bench-ordering bench-activity
bench-resets: $(addprefix bench.,$(RESET_RUNS))

bench-ordering: bench.ordering.1

# The workload twice: once for its window, then with the activity of the design from
# the start of the sustained load (FIGURE workload_start_ns) to the end of the run.
bench-activity: bench.workload.1
	start_ps=$$(awk '/^FIGURE workload_start_ns/ {printf "%d", $$3 * 1000}' $(BENCH_HOME)/workload.1.log); \
	[ -n "$$start_ps" ] && $(call bench_run,workload.1.activity,+test=workload +seed=1,$(call BENCH_ACTIVITY,$(BENCH_HOME)/workload.saif,$$start_ps))
	grep -E '^FIGURE' $(BENCH_HOME)/workload.1.activity.log
	grep -q '(DURATION ' $(BENCH_HOME)/workload.saif
