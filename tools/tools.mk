SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr
SIM_TOOL = poppy
EQUIV_TOOL = eqcheck

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# synthesis: the script takes the output folder, the file list, the thread count and top parameters
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# layout: each stage script runs in one session that ends with the script
PNR = $(PNR_TOOL) -exit

SIM = $(SIM_TOOL) sim
EQUIV = $(EQUIV_TOOL) --config
