PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD := $(PROJECT_DIR)/build/flow
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
export PROJECT_DIR FLOW_HOME NUM_CORES

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

COMMON := $(PROJECT_DIR)/flow/scripts/common.tcl
SCRIPTS := $(PROJECT_DIR)/flow/scripts

# A stage reruns when the content of its inputs changes. Its .hash file is
# rewritten only when the hash of those inputs differs, so an unchanged
# rebuild upstream stops here.
define hash
	@mkdir -p $(@D)
	@sha256sum $(1) | cut -d' ' -f1 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# openroad stage: level, stage, script, input
define openroad
	@echo "$(1) $(2)"
	@cd $(PROJECT_DIR) && LEVEL=$(1) STAGE_INPUT=$(4) STAGE_OUTPUT=$@ \
	  /usr/bin/time -f '%e s, %M kB' -o $(BUILD)/$(1)/$(2).time \
	  openroad -no_init -exit -threads $(NUM_CORES) $(3) > $(BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/$(2).log; exit 1; }
	@echo "$(1) $(2): $$(cat $(BUILD)/$(1)/$(2).time)"
endef

# synthesis: level, design file
# The hash takes the RTL files and, of the design file, only what synthesis
# reads (top, files, inc), so that a change to the bench's part of it does
# not rebuild the layout.
define synthesis
$(BUILD)/$(1)/synth.hash: FORCE
	@mkdir -p $$(@D)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(json.dumps({k: d.get(k) for k in ("top", "files", "inc")}, sort_keys=True))' $(PROJECT_DIR)/$(2) > $$@.design
	$$(call hash,$$(addprefix $(PROJECT_DIR)/,$$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/$(2))) $$@.design $(PROJECT_DIR)/flow/$(1)/config.mk)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.hash
	@echo "$(1) synthesis"
	@rm -rf $(BUILD)/$(1)/orfs
	@/usr/bin/time -f '%e s, %M kB' -o $(BUILD)/$(1)/synth.time \
	  $$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
	  WORK_HOME=$(BUILD)/$(1)/orfs DONT_USE_CELLS='$$$$(SYNTH_DONT_USE_CELLS)' \
	  $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v > $(BUILD)/$(1)/synth.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/synth.log; exit 1; }
	@cp $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	@echo "$(1) synthesis: $$$$(cat $(BUILD)/$(1)/synth.time)"
endef

# openroad stage: level, stage, script, input, other inputs
define stage
$(BUILD)/$(1)/$(2).hash: $(4) $(5) FORCE
	$$(call hash,$(3) $(4) $(5) $(COMMON) $(PROJECT_DIR)/flow/$(1)/settings.tcl)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).hash
	$$(call openroad,$(1),$(2),$(3),$(4))
endef

# partition
LANE := $(BUILD)/pcs_lane
LANE_SDC := $(PROJECT_DIR)/constraints/pcs_lane.func.sdc $(PROJECT_DIR)/constraints/pcs_lane.shift.sdc

$(eval $(call synthesis,pcs_lane,designs/pcs_lane.json))
$(eval $(call stage,pcs_lane,scan,$(SCRIPTS)/scan.tcl,$(LANE)/synth.v))
$(eval $(call stage,pcs_lane,floorplan,$(PROJECT_DIR)/flow/pcs_lane/floorplan.tcl,$(LANE)/scan.odb))
$(eval $(call stage,pcs_lane,pins,$(PROJECT_DIR)/flow/pcs_lane/pins.tcl,$(LANE)/floorplan.odb))
$(eval $(call stage,pcs_lane,taps,$(SCRIPTS)/taps.tcl,$(LANE)/pins.odb))
$(eval $(call stage,pcs_lane,grid,$(PROJECT_DIR)/flow/pcs_lane/grid.tcl,$(LANE)/taps.odb))
$(eval $(call stage,pcs_lane,global_place,$(SCRIPTS)/global_place.tcl,$(LANE)/grid.odb,$(LANE_SDC)))
$(eval $(call stage,pcs_lane,stitched,$(SCRIPTS)/scan_stitch.tcl,$(LANE)/global_place.odb))
$(eval $(call stage,pcs_lane,placed,$(SCRIPTS)/detail_place.tcl,$(LANE)/stitched.odb,$(LANE_SDC)))
$(eval $(call stage,pcs_lane,cts,$(SCRIPTS)/clock_tree.tcl,$(LANE)/placed.odb,$(LANE_SDC)))
$(eval $(call stage,pcs_lane,global_route,$(SCRIPTS)/global_route.tcl,$(LANE)/cts.odb,$(LANE_SDC)))
$(eval $(call stage,pcs_lane,routed,$(SCRIPTS)/detail_route.tcl,$(LANE)/global_route.odb))
# slew and hold repair on the routed partition's extracted parasitics, and
# the routing of the change
$(eval $(call stage,pcs_lane,eco,$(SCRIPTS)/eco.tcl,$(LANE)/routed.odb,$(LANE_SDC) $(SCRIPTS)/port_references.tcl))

# the partition's final views, which final.mk builds from its routed database
LANE_VIEWS := $(LANE)/views/pcs_lane.lef $(LANE)/views/pcs_lane_ss.lib $(LANE)/views/pcs_lane_tt.lib $(LANE)/views/pcs_lane_ff.lib

# shift-mode constraints against the placed partition
$(LANE)/shift.hash: $(LANE)/global_place.odb FORCE
	$(call hash,$(SCRIPTS)/constraints.tcl $(LANE)/global_place.odb $(LANE_SDC) $(COMMON))

$(LANE)/shift.checked: $(LANE)/shift.hash
	$(call openroad,pcs_lane,shift,$(SCRIPTS)/constraints.tcl,$(LANE)/global_place.odb)

.PHONY: lane-synth lane-floorplan lane-global-place lane-place lane-views lane-check lane-early lane-ci lane-cts lane-global-route lane-route lane-eco
lane-synth: $(LANE)/synth.v
lane-floorplan: $(LANE)/grid.odb
lane-global-place: $(LANE)/global_place.odb
lane-place: $(LANE)/placed.odb
lane-views: $(LANE_VIEWS)
lane-cts: $(LANE)/cts.odb
lane-global-route: $(LANE)/global_route.odb
lane-route: $(LANE)/routed.odb
lane-eco: $(LANE)/eco.odb

lane-check: $(LANE)/placed.odb
	cd $(PROJECT_DIR) && LEVEL=pcs_lane ODB=$(LANE)/placed.odb openroad -no_init -exit scripts/check_floorplan.tcl

lane-early: $(LANE)/placed.odb
	cd $(PROJECT_DIR) && signoff run signoff/pcs_lane.toml --early $(LANE)/placed.odb

# CI: the partition through global placement, its constraints in both modes,
# its floorplan and scan targets, and the early sign-off checks
lane-ci: $(LANE)/global_place.odb $(LANE)/shift.checked
	cd $(PROJECT_DIR) && LEVEL=pcs_lane ODB=$(LANE)/global_place.odb openroad -no_init -exit scripts/check_floorplan.tcl
	cd $(PROJECT_DIR) && signoff run signoff/pcs_lane.toml --early $(LANE)/global_place.odb

# top
TOP := $(BUILD)/pcs_monitor
TOP_SDC := $(PROJECT_DIR)/constraints/pcs_monitor.func.sdc $(PROJECT_DIR)/constraints/pcs_monitor.shift.sdc

$(eval $(call synthesis,pcs_monitor,design.json))
$(eval $(call stage,pcs_monitor,scan,$(SCRIPTS)/scan.tcl,$(TOP)/synth.v,$(LANE_VIEWS)))
$(eval $(call stage,pcs_monitor,floorplan,$(PROJECT_DIR)/flow/pcs_monitor/floorplan.tcl,$(TOP)/scan.odb))
$(eval $(call stage,pcs_monitor,macros,$(PROJECT_DIR)/flow/pcs_monitor/macros.tcl,$(TOP)/floorplan.odb))
$(eval $(call stage,pcs_monitor,pins,$(PROJECT_DIR)/flow/pcs_monitor/pins.tcl,$(TOP)/macros.odb,$(LANE_VIEWS)))
$(eval $(call stage,pcs_monitor,taps,$(SCRIPTS)/taps.tcl,$(TOP)/pins.odb))
$(eval $(call stage,pcs_monitor,grid,$(PROJECT_DIR)/flow/pcs_monitor/grid.tcl,$(TOP)/taps.odb))
$(eval $(call stage,pcs_monitor,global_place,$(SCRIPTS)/global_place.tcl,$(TOP)/grid.odb,$(TOP_SDC) $(LANE_VIEWS)))
$(eval $(call stage,pcs_monitor,lane_registers,$(PROJECT_DIR)/flow/pcs_monitor/lane_registers.tcl,$(TOP)/global_place.odb))
$(eval $(call stage,pcs_monitor,stitched,$(SCRIPTS)/scan_stitch.tcl,$(TOP)/lane_registers.odb))
$(eval $(call stage,pcs_monitor,placed,$(SCRIPTS)/detail_place.tcl,$(TOP)/stitched.odb,$(TOP_SDC) $(LANE_VIEWS)))
$(eval $(call stage,pcs_monitor,cts,$(SCRIPTS)/clock_tree.tcl,$(TOP)/placed.odb,$(TOP_SDC) $(LANE_VIEWS) $(PROJECT_DIR)/flow/pcs_monitor/clock_tree.tcl $(PROJECT_DIR)/flow/pcs_monitor/partition_hold.tcl))
$(eval $(call stage,pcs_monitor,global_route,$(SCRIPTS)/global_route.tcl,$(TOP)/cts.odb,$(TOP_SDC) $(LANE_VIEWS) $(PROJECT_DIR)/flow/pcs_monitor/partition_hold.tcl))
$(eval $(call stage,pcs_monitor,routed,$(SCRIPTS)/detail_route.tcl,$(TOP)/global_route.odb))
# slew and hold repair on the routed top's extracted parasitics, and the
# routing of the change
$(eval $(call stage,pcs_monitor,eco,$(SCRIPTS)/eco.tcl,$(TOP)/routed.odb,$(TOP_SDC) $(LANE_VIEWS) $(PROJECT_DIR)/flow/pcs_monitor/partition_hold.tcl $(PROJECT_DIR)/flow/pcs_monitor/routed_clocks.tcl $(SCRIPTS)/port_references.tcl))
# setup repair on the routed change's own extraction by threshold-voltage
# swaps, which keep every pin and wire
$(eval $(call stage,pcs_monitor,vt_swap,$(PROJECT_DIR)/flow/pcs_monitor/vt_swap.tcl,$(TOP)/eco.odb,$(TOP_SDC) $(LANE_VIEWS) $(PROJECT_DIR)/flow/pcs_monitor/partition_hold.tcl $(SCRIPTS)/port_references.tcl))

$(TOP)/shift.hash: $(TOP)/global_place.odb $(LANE_VIEWS) FORCE
	$(call hash,$(SCRIPTS)/constraints.tcl $(TOP)/global_place.odb $(TOP_SDC) $(LANE_VIEWS) $(COMMON))

$(TOP)/shift.checked: $(TOP)/shift.hash
	$(call openroad,pcs_monitor,shift,$(SCRIPTS)/constraints.tcl,$(TOP)/global_place.odb)

.PHONY: top-synth top-floorplan top-global-place top-place top-check top-early top-cts top-global-route top-route top-eco top-vt-swap
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/grid.odb
top-global-place: $(TOP)/global_place.odb $(TOP)/shift.checked
top-place: $(TOP)/placed.odb
top-cts: $(TOP)/cts.odb
top-global-route: $(TOP)/global_route.odb
top-route: $(TOP)/routed.odb
top-eco: $(TOP)/eco.odb
top-vt-swap: $(TOP)/vt_swap.odb

top-check: $(TOP)/placed.odb
	cd $(PROJECT_DIR) && LEVEL=pcs_monitor ODB=$(TOP)/placed.odb openroad -no_init -exit scripts/check_floorplan.tcl

top-early: $(TOP)/placed.odb
	cd $(PROJECT_DIR) && signoff run signoff/pcs_monitor.toml --early $(TOP)/placed.odb

# final databases, GDS and the partition's final views
include $(PROJECT_DIR)/flow/final.mk
