# Verification targets: model, scenario files, benches and mutants through sign-off

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_OUT := build/signoff_runs

.PHONY: model-test cases cases-check bench-slice bench-top mutants-slice mutants-top ci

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

# everything that continuous integration runs, in order, with a closing count
ci:
	bash scripts/ci.sh

# negative slack or router violations that signoff/pending does not list
.PHONY: flow-gate test-flow-gate
flow-gate:
	$(PYTHON) scripts/flow_gate.py \
	  --level acl_slice build/acl_slice/place_timing.txt - \
	  --level harrier_acl build/harrier_acl/place_timing.txt -

test-flow-gate:
	bash tests/flow_gate_fails.sh
