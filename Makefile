# Entry points. The physical flow's stages live in flow/Makefile and rerun
# when the content of their inputs changes.
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
NUM_CORES ?= 4
JOBS ?= 4
FLOW := $(MAKE) --no-print-directory -C flow NUM_CORES=$(NUM_CORES)

.PHONY: test function bench mutants eb-unit model-test flow-ci top-early place views signoff clean

# what CI runs on every landing
test: function eb-unit model-test flow-ci top-early

# the bench, and mutants drawn over the RTL that it must catch
function:
	signoff run signoff/pcs_monitor.toml --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/function

bench:
	signoff run signoff/pcs_monitor.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench

mutants:
	signoff run signoff/pcs_monitor.toml --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/mutants

eb-unit:
	bash tests/run_eb_unit.sh

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

flow-ci:
	$(FLOW) lane-ci

top-early:
	$(FLOW) top-synth
	signoff run signoff/pcs_monitor.toml --early build/flow/pcs_monitor/synth.v -j $(JOBS) --out build/signoff/pcs_monitor.early

place:
	$(FLOW) lane-place lane-views
	$(FLOW) top-place

clean:
	rm -rf build/*
