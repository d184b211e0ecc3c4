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
	  --level acl_slice $(SLICE_FLOW_LOGS)/6_report.log $(SLICE_FLOW_LOGS)/5_2_route.log \
	  --level harrier_acl $(TOP_FLOW_LOGS)/6_report.log $(TOP_FLOW_LOGS)/5_4_eco.log

test-flow-gate:
	bash tests/flow_gate_fails.sh
