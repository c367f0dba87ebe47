# Alewife-RDC synthesis in OpenROAD-flow-scripts

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = alewife_rdc
export DESIGN_NICKNAME = alewife_rdc
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_DIR)/build/platform/asap7_7m

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang
# Unpacked arrays stay registers under their own names. As memories, Yosys
# widened the slicer's eight targets into two words, and sign-off's RTL
# comparison then paired registers of the same name but other entries.
export SYNTH_SLANG_ARGS = --no-implicit-memories

# Slow corner, LVT first so that flops and clock buffers are LVT.
# SLVT is left to timing repair after placement, which keeps its share in check.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock adder map (FAx1, HAxp5) gives slow carry chains at this size.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
# The platform's area script maps for delay with ABC's map command. The speed
# script left every adder as a ripple chain of MAJ cells, 118 ps short at SS
# in LVT with ideal wires; this one meets it, for 10% more cells.
export ABC_AREA = 1

# Our copy of that script gives map a delay target (flow/synth.tcl). Without
# one, map's target is its fastest mapping of the worst path, 1,783 units for
# the detector's single sum and 1,472 with the sum kept in two parts, and the
# tighter target cost 12,600 cells across every unit. At 1,650 the split
# detector costs 1,300 cells.
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export ABC_MAP_SCRIPT = $(FLOW_DIR)/abc_map.script
export ABC_MAP_DELAY = 1650

# Table macro
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*
