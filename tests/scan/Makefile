# Scan simulation of a gate-level netlist: shift through every chain, and at
# the top one capture of each clock group

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/scan
LEVEL ?= fec_port
JOBS ?= 4
MARGIN ?= 256
SEED ?= 1
TIME_LIMIT ?= 1800
OPENROAD ?= openroad

# Partition netlist, written from the placed database until the flow's routed
# netlist is given here (PORT_NETLIST=.../final.v)
PORT_DB ?= $(ROOT)/build/fec_port/4_place.odb
PORT_NETLIST ?= $(BUILD)/fec_port/netlist.v
PORT_CHAINS ?= $(ROOT)/build/fec_port/scan_chains.txt

# Top netlist, which holds the partitions as instances of the partition netlist
TOP_DB ?= $(ROOT)/build/fec_top/4_place.odb
TOP_NETLIST ?= $(BUILD)/fec_top/netlist.v
TOP_CHAINS ?= $(ROOT)/build/fec_top/scan_chains.txt

# Paths given on the command line are taken from the top of the checkout
root_path = $(if $(filter /%,$(1)),$(1),$(ROOT)/$(1))
override PORT_DB := $(call root_path,$(PORT_DB))
override PORT_NETLIST := $(call root_path,$(PORT_NETLIST))
override PORT_CHAINS := $(call root_path,$(PORT_CHAINS))
override TOP_DB := $(call root_path,$(TOP_DB))
override TOP_NETLIST := $(call root_path,$(TOP_NETLIST))
override TOP_CHAINS := $(call root_path,$(TOP_CHAINS))

# Gate models from the kit's Liberty, SS corner, in the flavors that synthesis uses
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY := $(foreach flavor,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
             $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib*)))
CELLS := $(BUILD)/cells/asap7_cells.v
MODELS := $(CELLS) kit_cells.v $(ROOT)/tb/macros/fakeregfile_32x46.v $(ROOT)/tb/macros/fakeregfile_128x64.v

# Level under test
ifeq ($(LEVEL),fec_top)
  TESTBENCH := scan_top_tb
  NETLISTS := $(TOP_NETLIST) $(PORT_NETLIST)
  CHAIN_ARGS = +chains=$(TOP_CHAINS) +port_chains=$(PORT_CHAINS) \
               +scan_flops=$(call scan_flops,$(TOP_NETLIST)) +port_scan_flops=$(call scan_flops,$(PORT_NETLIST))
  CHAIN_LISTS := $(TOP_CHAINS) $(PORT_CHAINS)
  LEVEL_NETLIST := $(TOP_NETLIST)
  LEVEL_CHAINS := $(TOP_CHAINS)
else ifeq ($(LEVEL),fec_port)
  TESTBENCH := scan_port_tb
  NETLISTS := $(PORT_NETLIST)
  CHAIN_ARGS = +chains=$(PORT_CHAINS) +scan_flops=$(call scan_flops,$(PORT_NETLIST))
  CHAIN_LISTS := $(PORT_CHAINS)
  LEVEL_NETLIST := $(PORT_NETLIST)
  LEVEL_CHAINS := $(PORT_CHAINS)
else
  $(error LEVEL must be fec_port or fec_top)
endif

RUN := $(BUILD)/$(LEVEL)
FAULT_RUN := $(BUILD)/$(LEVEL)_fault
FAULT_CHAIN ?= 1

scan_flops = $$(grep -cE '^ *SDF[HL]x[0-9]+_ASAP7_75t_' $(1))

.PHONY: all fault capture-fault clean FORCE

# The last verdict counts, because a crash after the summary appends a failure
verdict = $$(grep -E '^SCAN (PASS|FAIL)$$' $(1) | tail -n 1)

all: $(RUN)/shift.log $(if $(filter fec_top,$(LEVEL)),$(RUN)/capture.log)
	@grep -E '^(ERROR|chain|  first|[0-9]+ chains|SCAN)' $<
	@[ "$(call verdict,$<)" = "SCAN PASS" ]
ifeq ($(LEVEL),fec_top)
	@grep -E '^(ERROR|capture|  |SCAN)' $(RUN)/capture.log
	@[ "$(call verdict,$(RUN)/capture.log)" = "SCAN PASS" ]
endif

# The broken chain must fail and every other chain must still pass
fault: $(FAULT_RUN)/shift.log
	@grep -E '^(ERROR|chain|  first|[0-9]+ chains|SCAN)' $<
	@[ "$(call verdict,$<)" = "SCAN FAIL" ] \
	  && grep -qE '^chain $(FAULT_CHAIN) .* FAIL$$' $< \
	  && [ $$(grep -cE '^chain [0-9]+ .* FAIL$$' $<) -eq 1 ] \
	  || { echo "FAULT MISSED: the broken chain $(FAULT_CHAIN) was not the one failing chain"; exit 1; }
	@echo "FAULT SEEN: chain $(FAULT_CHAIN) broken, simulation failed"

# Inputs that must exist, a missing one is a failure
$(PORT_CHAINS) $(TOP_CHAINS) $(PORT_DB) $(TOP_DB) $(filter-out $(BUILD)/%,$(PORT_NETLIST) $(TOP_NETLIST)):
	@echo "ERROR $@ does not exist"; echo "SCAN FAIL"; exit 1

# read_liberty skips the clock gates, whose state table it cannot model, and
# kit_cells.v holds them instead
# Both levels' runs may write the models at once, each through a file of its own
$(CELLS):
	@mkdir -p $(@D)
	@[ $(words $(LIBERTY)) -eq 10 ] || { echo "ERROR kit Liberty not found under $(LIB_DIR)"; echo "SCAN FAIL"; exit 1; }
	tmp=$@.$$$$.tmp; \
	yosys -q -l $$tmp.log -p '$(foreach lib,$(LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr '$$tmp \
	  && mv -f $$tmp $@

# Netlists from the databases
# They are written on every run and replaced only when they differ, because
# the date of a database says nothing about which one it is.
$(BUILD)/fec_port/netlist.v: $(PORT_DB) write_netlist.tcl FORCE
	@mkdir -p $(@D)
	@SCAN_DB=$(PORT_DB) SCAN_NETLIST=$@.tmp $(OPENROAD) -threads 2 -exit -no_init write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -n 20 $(@D)/netlist.log; rm -f $@; echo "SCAN FAIL"; exit 1; }
	@cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@

$(BUILD)/fec_top/netlist.v: $(TOP_DB) write_netlist.tcl FORCE
	@mkdir -p $(@D)
	@SCAN_DB=$(TOP_DB) SCAN_NETLIST=$@.tmp $(OPENROAD) -threads 2 -exit -no_init write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -n 20 $(@D)/netlist.log; rm -f $@; echo "SCAN FAIL"; exit 1; }
	@cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@

# The simulator is rebuilt when another netlist is named, even an older one
%/sources.txt: FORCE
	@mkdir -p $(@D)
	@echo $(abspath $(SOURCES_$(notdir $*))) > $@.tmp
	@cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@

# Simulator
# The netlists are large and run for a few thousand cycles, so the C++ is
# built without optimization.
VERILATOR = verilator --binary --timing --timescale 1ns/1ps -j $(JOBS) \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-LATCH -Wno-COMBDLY \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

SOURCES_$(LEVEL) := $(NETLISTS)

$(RUN)/obj/V$(TESTBENCH): $(TESTBENCH).sv scan_tester.sv $(MODELS) $(NETLISTS) $(RUN)/sources.txt
	@mkdir -p $(@D)
	@echo "building the $(LEVEL) shift simulation"
	@$(VERILATOR) --top-module $(TESTBENCH) --Mdir $(@D) -o V$(TESTBENCH) \
	  $(TESTBENCH).sv scan_tester.sv $(MODELS) $(NETLISTS) > $(RUN)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(RUN)/build.log || tail -n 20 $(RUN)/build.log; echo "SCAN FAIL"; exit 1; }

$(RUN)/shift.log: $(CHAIN_LISTS) $(RUN)/obj/V$(TESTBENCH) FORCE
	@timeout $(TIME_LIMIT) $(RUN)/obj/V$(TESTBENCH) +verilator+quiet +verilator+rand+reset+2 +verilator+seed+$(SEED) \
	  $(CHAIN_ARGS) +margin=$(MARGIN) +seed=$(SEED) > $@ 2>&1 \
	  || { echo "ERROR simulation ended with status $$?"; echo "SCAN FAIL"; } >> $@

# Fault: the level's netlist with one flop of FAULT_CHAIN cut off from its chain
$(FAULT_RUN)/netlist.v: $(LEVEL_NETLIST) $(LEVEL_CHAINS) break_chain.tcl FORCE
	@mkdir -p $(@D)
	@tclsh break_chain.tcl $(LEVEL_CHAINS) $(FAULT_CHAIN) $(LEVEL_NETLIST) $@.tmp \
	  || { rm -f $@; echo "FAULT MISSED: no broken netlist"; exit 1; }
	@cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@

FAULT_NETLISTS := $(FAULT_RUN)/netlist.v $(filter-out $(LEVEL_NETLIST),$(NETLISTS))
SOURCES_$(LEVEL)_fault := $(FAULT_NETLISTS)

$(FAULT_RUN)/obj/V$(TESTBENCH): $(TESTBENCH).sv scan_tester.sv $(MODELS) $(FAULT_NETLISTS) $(FAULT_RUN)/sources.txt
	@mkdir -p $(@D)
	@echo "building the $(LEVEL) shift simulation with the broken chain"
	@$(VERILATOR) --top-module $(TESTBENCH) --Mdir $(@D) -o V$(TESTBENCH) \
	  $(TESTBENCH).sv scan_tester.sv $(MODELS) $(FAULT_NETLISTS) > $(FAULT_RUN)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(FAULT_RUN)/build.log || tail -n 20 $(FAULT_RUN)/build.log; \
	       echo "FAULT MISSED: the broken netlist did not build"; exit 1; }

# The flop count comes from the intact netlist, because the broken one keeps
# every flop and only loses a link
$(FAULT_RUN)/shift.log: $(CHAIN_LISTS) $(FAULT_RUN)/obj/V$(TESTBENCH) FORCE
	@timeout $(TIME_LIMIT) $(FAULT_RUN)/obj/V$(TESTBENCH) +verilator+quiet +verilator+rand+reset+2 +verilator+seed+$(SEED) \
	  $(CHAIN_ARGS) +margin=$(MARGIN) +seed=$(SEED) > $@ 2>&1 \
	  || { echo "ERROR simulation ended with status $$?"; echo "SCAN FAIL"; } >> $@

# Capture groups of the top's chain positions, traced from the netlists
$(BUILD)/fec_top/groups.txt: $(TOP_NETLIST) $(PORT_NETLIST) $(TOP_CHAINS) $(PORT_CHAINS) $(MODELS) capture_groups.tcl FORCE
	@mkdir -p $(@D)
	@tclsh capture_groups.tcl $@ $(TOP_NETLIST) $(PORT_NETLIST) $(TOP_CHAINS) $(PORT_CHAINS) $(MODELS) > $(@D)/groups.log 2>&1 \
	  || { cat $(@D)/groups.log; rm -f $@; echo "SCAN FAIL"; exit 1; }
	@cat $(@D)/groups.log

$(RUN)/capture.log: $(BUILD)/fec_top/groups.txt $(RUN)/obj/V$(TESTBENCH) FORCE
	@timeout $(TIME_LIMIT) $(RUN)/obj/V$(TESTBENCH) +verilator+quiet +verilator+rand+reset+2 +verilator+seed+$(SEED) \
	  $(CHAIN_ARGS) +groups=$(BUILD)/fec_top/groups.txt +seed=$(SEED) > $@ 2>&1 \
	  || { echo "ERROR simulation ended with status $$?"; echo "SCAN FAIL"; } >> $@

# Fault: the top netlist with the enable of FAULT_GROUP's capture gate tied
# high. The capture of the other group, and the one with no group, must then
# move that group's flops and no others. The groups come from the intact netlist.
FAULT_GROUP ?= rx
CAPTURE_FAULT_RUN := $(BUILD)/fec_top_capture_fault
CAPTURE_FAULT_NETLISTS := $(CAPTURE_FAULT_RUN)/netlist.v $(PORT_NETLIST)
SOURCES_fec_top_capture_fault := $(CAPTURE_FAULT_NETLISTS)
other_group = $(filter-out $(FAULT_GROUP),core rx)

capture-fault: $(CAPTURE_FAULT_RUN)/capture.log
	@grep -E '^(ERROR|capture|  |SCAN)' $<
	@[ "$(call verdict,$<)" = "SCAN FAIL" ] \
	  && [ $$(grep -cE '^  $(FAULT_GROUP) flops changed in a' $<) -eq 2 ] \
	  && ! grep -qE '^  $(other_group) flops changed|^  no ' $< \
	  || { echo "FAULT MISSED: the open $(FAULT_GROUP) capture gate was not the one fault seen"; exit 1; }
	@echo "FAULT SEEN: $(FAULT_GROUP) capture gate enable tied high, capture simulation failed"

$(CAPTURE_FAULT_RUN)/netlist.v: $(TOP_NETLIST) $(BUILD)/fec_top/groups.txt break_capture.tcl FORCE
	@mkdir -p $(@D)
	@tclsh break_capture.tcl $(BUILD)/fec_top/groups.txt $(FAULT_GROUP) $(TOP_NETLIST) $@.tmp \
	  || { rm -f $@; echo "FAULT MISSED: no broken netlist"; exit 1; }
	@cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@

$(CAPTURE_FAULT_RUN)/obj/Vscan_top_tb: scan_top_tb.sv scan_tester.sv $(MODELS) $(CAPTURE_FAULT_NETLISTS) $(CAPTURE_FAULT_RUN)/sources.txt
	@mkdir -p $(@D)
	@echo "building the fec_top capture simulation with the open capture gate"
	@$(VERILATOR) --top-module scan_top_tb --Mdir $(@D) -o Vscan_top_tb \
	  scan_top_tb.sv scan_tester.sv $(MODELS) $(CAPTURE_FAULT_NETLISTS) > $(CAPTURE_FAULT_RUN)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(CAPTURE_FAULT_RUN)/build.log || tail -n 20 $(CAPTURE_FAULT_RUN)/build.log; \
	       echo "FAULT MISSED: the broken netlist did not build"; exit 1; }

$(CAPTURE_FAULT_RUN)/capture.log: $(TOP_CHAINS) $(PORT_CHAINS) $(CAPTURE_FAULT_RUN)/obj/Vscan_top_tb FORCE
	@timeout $(TIME_LIMIT) $(CAPTURE_FAULT_RUN)/obj/Vscan_top_tb +verilator+quiet +verilator+rand+reset+2 +verilator+seed+$(SEED) \
	  +chains=$(TOP_CHAINS) +port_chains=$(PORT_CHAINS) \
	  +scan_flops=$(call scan_flops,$(TOP_NETLIST)) +port_scan_flops=$(call scan_flops,$(PORT_NETLIST)) \
	  +groups=$(BUILD)/fec_top/groups.txt +seed=$(SEED) > $@ 2>&1 \
	  || { echo "ERROR simulation ended with status $$?"; echo "SCAN FAIL"; } >> $@

clean:
	rm -rf $(BUILD)/cells $(BUILD)/fec_port $(BUILD)/fec_top $(BUILD)/fec_port_fault $(BUILD)/fec_top_fault \
	  $(BUILD)/fec_top_capture_fault

FORCE:
