# tool commands; every other make file reaches the tools through these variables

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
TOOL_THREADS := 4

# simulation, synthesis, layout, equivalence
SIM := poppy
SYNTH := gatesyn $(ROOT)/tools/synth.tcl
PNR := laypnr
PNR_EXE := $(shell command -v laypnr)
EQCHECK := eqcheck
# reference of the RTL for the equivalence check, and its job file
EQCHECK_REF = gatesyn ref --threads $(TOOL_THREADS)
EQCHECK_REF_LIB := --lib
EQCHECK_REF_BLACKBOX := --blackbox
EQCHECK_REF_REMOVE := --remove-port
EQCHECK_JOB = tclsh $(ROOT)/tools/eqcheck_job.tcl

# open tools
OPENROAD := openroad
ORFS = env OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile

# a script in the layout tool, with the database tools
PNR_SCRIPT = $(PNR) -exit -no_init -threads $(TOOL_THREADS)
OPENROAD_SCRIPT = $(OPENROAD) -exit -no_init -no_splash -threads $(TOOL_THREADS)
