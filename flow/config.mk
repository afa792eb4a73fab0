# ORFS settings for peq_solver, used for synthesis only

PEQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = peq_solver
export DESIGN_NICKNAME = peq_solver
export PLATFORM = asap7

# Sources
# The RTL list comes from design.json, and PEQ_VERILOG_FILES replaces it for a trial netlist.
ifeq ($(strip $(PEQ_VERILOG_FILES)),)
export VERILOG_FILES := $(shell cd $(PEQ_ROOT) && python3 -c 'import json; print(" ".join("$(PEQ_ROOT)/" + f for f in json.load(open("design.json"))["files"]))')
else
export VERILOG_FILES := $(PEQ_VERILOG_FILES)
endif
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PEQ_ROOT)/flow/constraints/peq_solver.sdc

# Macros
PEQ_MACROS = fakeram7_2048x39 fakeram_256x128 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(PEQ_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(PEQ_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Synthesis
# The platform maps at the fast corner by default, so synthesis is pointed at SS.
# The first flavour gives flops and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 943

# The stock adder map (FAx1, HAxp5) is slow at this clock, so ABC maps the adders.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm

# -nofsm: Yosys re-encoded transform_engine.load_shift (values 0 to 2) as three bits that
# reused the RTL's bit names with other meanings, and the comparison of the netlist with
# the RTL then found 361 registers' next states different downstream of it.

# Flat synthesis. Keeping the hierarchy met timing at placement only with SLVT above
# the specification's share of cells, and it took more area.
export SYNTH_HIERARCHICAL = 0
