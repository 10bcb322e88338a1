# synthesis
SYNTH ?= gatesyn
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_FLAGS ?= -threads 8

# place and route
PNR ?= laypnr
PNR_FLAGS ?= -exit -no_splash -threads 8

# simulation
SIM ?= poppy
SIM_FLAGS ?=

# equivalence
EQUIV ?= eqcheck
EQUIV_FLAGS ?=
