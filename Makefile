# Entry points. The physical flow's stages live in flow/Makefile and rerun
# when the content of their inputs changes.
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
NUM_CORES ?= 4
JOBS ?= 4
FLOW := $(MAKE) --no-print-directory -C flow NUM_CORES=$(NUM_CORES)

.PHONY: test unit-and-flow function bench mutants eb-unit fault-probe model-test flow-ci top-early place views layout signoff clean

# What CI runs on every landing. The sign-off checks of the function keep
# JOBS cores busy on their own. The other checks run side by side after them,
# because the two levels' flow checks are independent and each spends much of
# its time in single-threaded synthesis.
test: function unit-and-flow

unit-and-flow:
	$(MAKE) --no-print-directory -j 2 --output-sync=target eb-unit fault-probe model-test flow-ci top-early

# the bench, its line and branch coverage, and mutants drawn over the RTL
# that it must catch
function:
	signoff run signoff/pcs_monitor.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function

bench:
	signoff run signoff/pcs_monitor.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench

mutants:
	signoff run signoff/pcs_monitor.toml --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/mutants

eb-unit:
	THREADS=$(JOBS) bash tests/run_eb_unit.sh

# the top bench on the RTL and on copies with one-line faults that its runs must catch
fault-probe:
	THREADS=2 bash scripts/fault_probe.sh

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

# every level to GDS and the partition's views
layout:
	$(FLOW) lane-final
	$(FLOW) top-final

# hand-off views of both levels, in build/flow/LEVEL/views/ with a list of
# them: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of both
# modes and the pin order
views:
	$(FLOW) lane-final
	$(FLOW) top-views

# The sign-off command at each level, partition first, and the project's own
# scripts on the same databases. The partition's sign-off run goes beside the
# top's flow, and the own scripts, then the top's views, beside its sign-off run,
# each with its log under build/. Their reports include the scheduled offsets
# and the hold buffers (build/budgets/final/offsets.rpt, hold_buffers.rpt).
# Every step runs; the target fails if any did.
# LANE_CORES threads build the partition (a run repeats exactly only at the
# same count), LANE_JOBS cores run its sign-off and the own scripts,
# VIEWS_CORES threads write the top's views beside its sign-off run, and
# RECORD=--record writes the sign-off figures to runs/signoff.csv.
LANE_CORES ?= $(NUM_CORES)
LANE_JOBS ?= 3
VIEWS_CORES ?= 2
RECORD ?=
signoff:
	@status=0; start=$$(date +%s); \
	$(MAKE) --no-print-directory -C flow NUM_CORES=$(LANE_CORES) lane-final; \
	echo "partition built: $$(( $$(date +%s) - start )) s"; \
	mkdir -p build/logs; \
	signoff run signoff/pcs_lane.toml -j $(LANE_JOBS) $(RECORD) > build/logs/signoff_pcs_lane.log 2>&1 & lane=$$!; \
	if $(FLOW) top-final; then \
	  echo "top built: $$(( $$(date +%s) - start )) s"; \
	  ( own=0; views=0; \
	    NUM_CORES=$(LANE_JOBS) scripts/budgets.sh final > build/logs/budgets.log 2>&1 || own=$$?; \
	    $(MAKE) --no-print-directory -C flow NUM_CORES=$(VIEWS_CORES) top-views > build/logs/top_views.log 2>&1 || views=$$?; \
	    echo "own scripts $$own, top views $$views" > build/logs/beside.status; \
	    exit $$(( own + views > 0 )) ) & beside=$$!; \
	  signoff run signoff/pcs_monitor.toml -j $(JOBS) $(RECORD) || status=1; \
	  wait $$beside || { status=1; echo "failed beside the sign-off run: $$(cat build/logs/beside.status) (build/logs/budgets.log, top_views.log)"; }; \
	  echo "own scripts and top views done: $$(( $$(date +%s) - start )) s"; \
	else \
	  status=1; \
	fi; \
	wait $$lane || status=1; \
	tail -n 5 build/logs/signoff_pcs_lane.log; \
	echo "make signoff: $$(( $$(date +%s) - start )) s, status $$status"; \
	exit $$status

clean:
	rm -rf build/*
