# Tool names and their own options. Everything outside tools/ refers to these
# variables and speaks of synthesis, the router, the simulator and equivalence.

THREADS ?= 8

# synthesis
SYNTH ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
# A level's synthesis: the caller sets the SYNTH_* variables that tools/synth.tcl names
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# place and route (takes OpenROAD's command line and Tcl)
PNR ?= laypnr
PNR_EXE := $(shell command -v $(PNR))
# A layout script: $(PNR_RUN) script.tcl, with its settings in the environment
PNR_RUN = $(PNR_EXE) -exit -no_splash -threads $(THREADS)

# simulation
SIM ?= poppy

# equivalence
EQUIV ?= eqcheck


# The top's layout stages read timing as sign-off does (kept in the database from the
# floorplan on), and so do the timing views of both levels
TIMING_AIM_TCL := $(CURDIR)/tools/timing_aim.tcl
PNR_FLOW_FILES := tools/timing_aim.tcl
export CLOCK_LAYERS_TCL := $(CURDIR)/tools/clock_layers.tcl
PNR_FLOW_FILES += tools/clock_layers.tcl
