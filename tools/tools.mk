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


# the product rule's hook for the clock trunks' layers
export CLOCK_LAYERS_TCL := $(CURDIR)/tools/clock_layers.tcl
PNR_FLOW_FILES := tools/clock_layers.tcl

# the top's ECO hooks that even out its routed clock tree and price area against period
# in its repairs
export ROUTED_CLOCK_TCL := $(CURDIR)/tools/routed_clock_tree.tcl
export REPAIR_PRICE_TCL := $(CURDIR)/tools/repair_price.tcl
PNR_ECO_FILES := tools/routed_clock_tree.tcl tools/repair_price.tcl
