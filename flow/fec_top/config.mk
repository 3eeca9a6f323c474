# fec_top synthesis settings for OpenROAD-flow-scripts
# FLOW_ROOT, TOP_VERILOG and PORT_VIEWS come from flow/flow.mk

export DESIGN_NAME = fec_top
export DESIGN_NICKNAME = fec_top
export PLATFORM = asap7

export VERILOG_FILES = $(TOP_VERILOG)
export SDC_FILE = $(FLOW_ROOT)/constraints/fec_top_flow.sdc
export SYNTH_HDL_FRONTEND = slang

# Library
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# Memories and the hardened partition, which stays a black box here. The
# netlist alone needs no view of the partition, so CI can synthesize the top
# before the partition is routed. The database needs its abstract.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
                         $(wildcard $(PORT_VIEWS)/fec_port.lef)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
                         $(wildcard $(PORT_VIEWS)/fec_port_slow.lib)
export SYNTH_BLACKBOXES = fec_port

# Synthesis, as for the partition
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_HIERARCHICAL = 0

export NUM_CORES = 4
