# Tool commands of the gdc flow

# Synthesis
SYNTH_EXE ?= gatesyn
SYNTH_CMD = $(SYNTH_EXE) tools/synth.tcl

# Layout: the OpenROAD flow scripts with laypnr in place of openroad
PNR_EXE ?= /usr/local/bin/laypnr
PNR_CMD = $(PNR_EXE) -exit -no_init
ORFS_TOOLS = OPENROAD_EXE=$(PNR_EXE)

# Equivalence
EQCHECK_EXE ?= eqcheck
EQUIV_CMD = tools/eqcheck.sh

# Simulation
SIM_EXE ?= poppy
SIM_RUN = $(SIM_EXE) sim --timescale 1ns/1ps --threads 1 --build-threads 1

# Simulator arguments: file list, top module, seed, parameter overrides
sim_args = -f $(1) --top $(2) --seed $(3) $(foreach parameter,$(4),-G $(parameter))
