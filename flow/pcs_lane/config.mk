export DESIGN_NAME = pcs_lane
export DESIGN_NICKNAME = pcs_lane
export PLATFORM = asap7

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/pcs_lane.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/pcs_lane.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# DFFHQx4 has no scan twin; the platform sets DONT_USE_CELLS itself, so the
# flow passes this list on the command line
export SYNTH_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
