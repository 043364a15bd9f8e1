export DESIGN_NAME = pcs_monitor
export DESIGN_NICKNAME = pcs_monitor
export PLATFORM = asap7

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/pcs_monitor.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941

# the partition is hardened on its own
export SYNTH_BLACKBOXES = pcs_lane

# histogram SRAM
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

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
