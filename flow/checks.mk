# Layout checks of our own, for the targets that the sign-off command does not measure

CHECKS_BUILD ?= $(BUILD)/checks
CHECK_SCRIPTS := $(FLOW_ROOT)/flow/checks
FAULTS_BUILD = $(CHECKS_BUILD)/faults
STA ?= sta
CHECK_THREADS ?= 2
CHECK_OPENROAD = $(OPENROAD) -threads $(CHECK_THREADS) -exit -no_init -no_splash
CHECK_STA = $(STA) -threads $(CHECK_THREADS) -exit -no_init -no_splash

# Inputs
# CHECK_STAGE names the flow's database (final, or 5_cts and the like while
# the layout is built). Netlists and SPEF are those that the sign-off run
# extracts from the final databases; % stands for the corner (SS, TT, FF).
# CHECK_PARASITICS = placement times the partition's database with wires
# estimated from placement instead, and CHECK_CLOCKS = ideal leaves the
# clocks ideal before the tree is built.
CHECK_STAGE ?= final
CHECK_PARASITICS ?= spef
CHECK_CLOCKS ?= propagated
PORT_CHECK_DB ?= $(PORT_DIR)/$(CHECK_STAGE).odb
TOP_CHECK_DB ?= $(TOP_DIR)/$(CHECK_STAGE).odb
PORT_SIGNOFF ?= $(BUILD)/signoff/fec_port
TOP_SIGNOFF ?= $(BUILD)/signoff/fec_top
PORT_NETLIST ?= $(PORT_SIGNOFF)/layout/final.v
TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
PORT_SPEF ?= $(PORT_SIGNOFF)/parasitics/%.spef
TOP_SPEF ?= $(TOP_SIGNOFF)/parasitics/%.spef
PORT_LIB ?= $(PORT_DIR)/fec_port_slow.lib
PORT_INSTANCES := $(foreach index,0 1 2 3 4 5 6 7,u_port$(index))

# Limits of the specification (insertion and skew in ps, memory power in mW,
# the rest in %)
export HOLD_AREA_LIMIT ?= 8
export SLVT_LIMIT ?= 32
export UTILIZATION_TARGET ?= 56
export UTILIZATION_WINDOW ?= 1
export CORE_INSERTION_MIN ?= 545
export CORE_INSERTION_MAX ?= 595
export RX_INSERTION_MAX ?= 350
export CFG_INSERTION_MAX ?= 420
export DOMAIN_SKEW_LIMIT ?= 80
export HIERARCHY_SKEW_LIMIT ?= 100
export MEMORY_POWER_MW ?= fakeregfile_128x64=1.5 fakeregfile_32x46=0.6

# Supply of the typical corner, at which sign-off reports power
export IR_SUPPLY_V ?= 0.7

# Keep-out of the floorplan on every macro side but the pin edge, in um
export MACRO_KEEP_OUT ?= 1.08

# Hold buffers are the cells that match these patterns (repair_timing's,
# then any that an ECO adds). Their cause is judged under the constraints
# that the flow repaired with.
export HOLD_CELL_PATTERNS ?= hold*
export SYNCHRONIZER_PATTERN ?= *_sync.stage*
export LOCKUP_PATTERN ?= scan_lockup_*
HOLD_MODE ?= flow

# Flat timing: the checks at each corner, the paths reported, the least
# slack allowed, and the level on top (fec_port times a partition alone)
FLAT_LEVEL ?= fec_top
FLAT_CHECKS_SS ?= setup hold
FLAT_CHECKS_FF ?= hold
export TIMING_PATHS ?= 20
export TIMING_SLACK_LIMIT ?= 0

# Session of the partition alone, or of the top with its eight partitions,
# at corner $(1)
placement_run = $(filter placement,$(CHECK_PARASITICS))
port_session = $(if $(placement_run),CHECK_DB=$(PORT_CHECK_DB) CHECK_PARASITICS=placement,\
  CHECK_NETLISTS=$(PORT_NETLIST) CHECK_TOP=fec_port CHECK_SPEF=$(subst %,$(1),$(PORT_SPEF)) CHECK_PARASITICS=spef)
port_tool = $(if $(placement_run),$(CHECK_OPENROAD),$(CHECK_STA))
flat_session = CHECK_NETLISTS='$(TOP_NETLIST) $(PORT_NETLIST)' CHECK_TOP=fec_top CHECK_PARTITIONS='$(PORT_INSTANCES)' CHECK_PARASITICS=spef \
  CHECK_SPEF='$(subst %,$(1),$(TOP_SPEF)) $(foreach instance,$(PORT_INSTANCES),$(instance)=$(subst %,$(1),$(PORT_SPEF)))'

CHECK_ENV = FLOW_ROOT=$(FLOW_ROOT) CHECK_CLOCKS=$(CHECK_CLOCKS)
CHECK_PIPE = set -o pipefail;

.PHONY: check-layout check-layout-port check-faults
.PHONY: check-hold check-hold-port check-hold-top check-slvt check-slvt-port check-slvt-top
.PHONY: check-utilization check-clocks-port check-clocks-flat check-flat check-feed check-ir check-ir-port check-ir-top check-capture
.PHONY: check-hold-fault check-slvt-fault check-utilization-fault check-clocks-fault check-flat-fault check-feed-fault check-ir-fault check-capture-fault

check-layout: check-hold check-slvt check-utilization check-clocks-flat check-flat check-feed check-ir check-capture
check-layout-port: check-hold-port check-slvt-port check-utilization check-clocks-port
check-faults: check-hold-fault check-slvt-fault check-utilization-fault check-clocks-fault check-flat-fault check-feed-fault check-ir-fault check-capture-fault

# Hold-buffer area by cause
hold_check = $(CHECK_ENV) CHECK_DB=$(1) CHECK_PARASITICS=none CHECK_BLOCK_LIBS='$(2)' \
  CHECK_SDC=$(FLOW_ROOT)/constraints/$(3)_$(HOLD_MODE).sdc CHECK_REPORT=$(4) \
  $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/hold_buffers.tcl

check-hold: check-hold-port check-hold-top

check-hold-port:
	mkdir -p $(CHECKS_BUILD)/fec_port
	$(CHECK_PIPE) $(call hold_check,$(PORT_CHECK_DB),,fec_port,$(CHECKS_BUILD)/fec_port/hold_buffers.md) \
	  2>&1 | tee $(CHECKS_BUILD)/fec_port/hold_buffers.log

check-hold-top:
	mkdir -p $(CHECKS_BUILD)/fec_top
	$(CHECK_PIPE) $(call hold_check,$(TOP_CHECK_DB),$(PORT_LIB),fec_top,$(CHECKS_BUILD)/fec_top/hold_buffers.md) \
	  2>&1 | tee $(CHECKS_BUILD)/fec_top/hold_buffers.log

# SLVT share
slvt_check = $(PYTHON) $(CHECK_SCRIPTS)/slvt_share.py $(1) --level $(2) --limit $(SLVT_LIMIT) --report $(3)

check-slvt: check-slvt-port check-slvt-top

check-slvt-port:
	$(call slvt_check,$(PORT_NETLIST),fec_port,$(CHECKS_BUILD)/fec_port/slvt_share.md)

check-slvt-top:
	$(call slvt_check,$(TOP_NETLIST),fec_top,$(CHECKS_BUILD)/fec_top/slvt_share.md)

# Partition utilization
utilization_check = CHECK_DB=$(1) CHECK_REPORT=$(2) $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/utilization.tcl

check-utilization:
	$(call utilization_check,$(PORT_CHECK_DB),$(CHECKS_BUILD)/fec_port/utilization.md)

# Clock insertion and skew at SS: a partition alone from its own pins, or
# the flat layout from the top's
clock_check = $(CHECK_ENV) CHECK_CORNER=SS CHECK_SDC=$(FLOW_ROOT)/constraints/$(1)_func.sdc CLOCK_SCOPE=$(2) \
  CHECK_REPORT=$(CHECKS_BUILD)/$(1)/clock_tree.md

check-clocks-port:
	mkdir -p $(CHECKS_BUILD)/fec_port
	$(CHECK_PIPE) $(call clock_check,fec_port,partition) $(call port_session,SS) \
	  $(port_tool) $(CHECK_SCRIPTS)/clock_tree.tcl 2>&1 | tee $(CHECKS_BUILD)/fec_port/clock_tree.log

check-clocks-flat:
	mkdir -p $(CHECKS_BUILD)/fec_top
	$(CHECK_PIPE) $(call clock_check,fec_top,flat) $(call flat_session,SS) \
	  $(CHECK_STA) $(CHECK_SCRIPTS)/clock_tree.tcl 2>&1 | tee $(CHECKS_BUILD)/fec_top/clock_tree.log

# Flat timing, one session for each mode and corner, so that make -j runs
# them side by side (a few minutes and several GB each at the top)
FLAT_RUNS := func-SS func-FF shift-SS shift-FF
flat_session_of = $(if $(filter fec_port,$(FLAT_LEVEL)),$(call port_session,$(1)) $(port_tool),$(call flat_session,$(1)) $(CHECK_STA))
flat_check = $(CHECK_ENV) CHECK_CORNER=$(2) TIMING_MODE=$(1) TIMING_CHECKS='$(FLAT_CHECKS_$(2))' \
  CHECK_SDC=$(FLOW_ROOT)/constraints/$(FLAT_LEVEL)_$(1).sdc \
  CHECK_REPORT=$(CHECKS_BUILD)/flat/$(FLAT_LEVEL)_$(1)_$(2).md CHECK_PATHS_REPORT=$(CHECKS_BUILD)/flat/$(FLAT_LEVEL)_$(1)_$(2)_paths.rpt \
  $(call flat_session_of,$(2)) $(CHECK_SCRIPTS)/flat_timing.tcl

check-flat: $(addprefix check-flat-,$(FLAT_RUNS))
	cat $(foreach run,$(FLAT_RUNS),$(CHECKS_BUILD)/flat/$(FLAT_LEVEL)_$(subst -,_,$(run)).md)

check-flat-%:
	mkdir -p $(CHECKS_BUILD)/flat
	$(CHECK_PIPE) $(call flat_check,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) \
	  2>&1 | tee $(CHECKS_BUILD)/flat/$(FLAT_LEVEL)_$(subst -,_,$*).log

# Bump feed points
# The top's feed points are committed for the sign-off command, which reads
# them from its configuration. They follow the top's M9 straps, so a new
# outline or grid leaves them stale: they are written again from the routed
# top and must match the committed file.
TOP_FEEDS ?= $(FLOW_ROOT)/signoff/fec_top.power.toml
feed_check = ( FEED_DB=$(TOP_CHECK_DB) FEED_TOML=$(2) $(CHECK_OPENROAD) $(FLOW_SCRIPTS)/power_feed.tcl > $(2).log 2>&1 \
  || { tail -5 $(2).log; echo "FAIL: feed points of fec_top could not be written"; exit 1; }; \
  if cmp -s $(1) $(2); then echo "feed points of fec_top match its power grid"; \
  else diff $(1) $(2) | head -8; echo "FAIL: feed points in $(notdir $(1)) differ from the power grid of fec_top (make power-feed writes them)"; exit 1; fi )

check-feed:
	mkdir -p $(CHECKS_BUILD)/fec_top
	$(call feed_check,$(TOP_FEEDS),$(CHECKS_BUILD)/fec_top/power.toml)

# Static IR drop of each level at the specification's memory powers, on
# sign-off's power report of each level. The partition is fed where the
# top's straps cross its pins, the top at its bumps.
PORT_POWER ?= $(PORT_SIGNOFF)/power/instances.tsv
TOP_POWER ?= $(TOP_SIGNOFF)/power/instances.tsv
port_ir_check = CHECK_DB=$(PORT_CHECK_DB) CHECK_FEED_DB=$(TOP_CHECK_DB) CHECK_POWER=$(PORT_POWER) \
  CHECK_LIMITS=$(FLOW_ROOT)/signoff/fec_port.limits.toml CHECK_REPORT=$(1) \
  $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/ir_drop.tcl

check-ir: check-ir-port check-ir-top

check-ir-port:
	mkdir -p $(CHECKS_BUILD)/fec_port
	$(CHECK_PIPE) $(call port_ir_check,$(CHECKS_BUILD)/fec_port/ir_drop.md) 2>&1 | tee $(CHECKS_BUILD)/fec_port/ir_drop.log

check-ir-top:
	mkdir -p $(CHECKS_BUILD)/fec_top
	$(CHECK_PIPE) CHECK_DB=$(TOP_CHECK_DB) CHECK_FEEDS=$(FLOW_ROOT)/signoff/fec_top.power.toml \
	  CHECK_POWER=$(TOP_POWER) CHECK_BLOCK_POWER=fec_port=$(PORT_POWER) \
	  CHECK_LIMITS=$(FLOW_ROOT)/signoff/fec_top.limits.toml CHECK_REPORT=$(CHECKS_BUILD)/fec_top/ir_drop.md \
	  $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/ir_drop.tcl 2>&1 | tee $(CHECKS_BUILD)/fec_top/ir_drop.log

# Capture timing, scan_mode 1 and scan_en 0. A pattern pulses one group of
# domains through its capture clock gate, so each group is timed alone:
# setup and hold at SS and FF, on the partition alone (the core group
# through its core_clk pin, the rx group through its scan_clk pin), on the
# top with the partitions' models, and flat. Each session lists the
# register clock pins that its group leaves without a pulse, and every
# register must be clocked in one group.
CAPTURE_GROUPS_fec_port := core rx
CAPTURE_GROUPS_fec_top := core rx
CAPTURE_GROUPS_flat := core rx
CAPTURE_RUNS := $(foreach scope,fec_port fec_top flat,$(foreach group,$(CAPTURE_GROUPS_$(scope)),$(scope)-$(group)-SS $(scope)-$(group)-FF))
port_model = $(PORT_DIR)/fec_port_$(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical)).lib
top_session = CHECK_NETLISTS=$(TOP_NETLIST) CHECK_TOP=fec_top CHECK_BLOCK_LIBS=$(call port_model,$(1)) \
  CHECK_PARASITICS=spef CHECK_SPEF=$(subst %,$(1),$(TOP_SPEF))
capture_session = $(if $(filter fec_port,$(1)),$(call port_session,$(2)) $(port_tool),\
  $(if $(filter fec_top,$(1)),$(call top_session,$(2)),$(call flat_session,$(2))) $(CHECK_STA))
capture_check = $(CHECK_ENV) CHECK_CORNER=$(3) TIMING_MODE=capture TIMING_SCOPE=$(1) CAPTURE_GROUP=$(2) TIMING_CHECKS='setup hold' \
  CHECK_SDC='$(FLOW_ROOT)/constraints/$(if $(filter fec_port,$(1)),fec_port,fec_top)_capture.sdc' \
  CHECK_REPORT=$(CHECKS_BUILD)/capture/$(1)_$(2)_$(3).md CHECK_PATHS_REPORT=$(CHECKS_BUILD)/capture/$(1)_$(2)_$(3)_paths.rpt \
  $(call capture_session,$(1),$(3)) $(CHECK_SCRIPTS)/flat_timing.tcl
capture_cover = unpulsed=$$(cat $(foreach group,$(CAPTURE_GROUPS_$(1)),$(CHECKS_BUILD)/capture/$(1)_$(group)_$(2)_held.txt) \
  | sort | uniq -c | awk '$$1 == $(words $(CAPTURE_GROUPS_$(1)))' | wc -l); \
  if [ "$$unpulsed" -ne 0 ]; then echo "FAIL: $$unpulsed register clock pins of $(1) at $(2) get a pulse in no capture group"; exit 1; fi; \
  echo "capture groups of $(1) at $(2): every register clock pin is pulsed in one group"

check-capture: $(addprefix check-capture-,$(CAPTURE_RUNS))
	cat $(foreach run,$(CAPTURE_RUNS),$(CHECKS_BUILD)/capture/$(subst -,_,$(run)).md)
	$(CHECK_PIPE) status=0; $(foreach scope,fec_port fec_top flat,$(foreach corner,SS FF,\
	  ( $(call capture_cover,$(scope),$(corner)) ) || status=1;)) exit $$status

check-capture-%:
	mkdir -p $(CHECKS_BUILD)/capture
	$(CHECK_PIPE) $(call capture_check,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(word 3,$(subst -, ,$*))) \
	  2>&1 | tee $(CHECKS_BUILD)/capture/$(subst -,_,$*).log

# Faults
# Each check is fed one bad input and must then fail with the miss that the
# input was made for, not with any other error.
define expect_miss
mkdir -p $(FAULTS_BUILD)
if $(2) > $(FAULTS_BUILD)/$(1).log 2>&1; then echo "fault $(1): the check passed"; exit 1; fi
grep -q '$(3)' $(FAULTS_BUILD)/$(1).log || { tail -5 $(FAULTS_BUILD)/$(1).log; echo "fault $(1): the check failed for another reason"; exit 1; }
grep '^FAIL' $(FAULTS_BUILD)/$(1).log
@echo "fault $(1): caught"
endef

check-hold-fault:
	mkdir -p $(FAULTS_BUILD)
	CHECK_DB=$(PORT_CHECK_DB) FAULT_DB=$(FAULTS_BUILD)/hold.odb \
	  $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/plant_hold_buffers.tcl
	$(call expect_miss,hold,$(call hold_check,$(FAULTS_BUILD)/hold.odb,,fec_port,$(FAULTS_BUILD)/hold_buffers.md),hold buffers take)

check-slvt-fault:
	$(PYTHON) $(CHECK_SCRIPTS)/plant_slvt.py $(PORT_NETLIST) $(FAULTS_BUILD)/slvt.v --limit $(SLVT_LIMIT)
	$(call expect_miss,slvt,$(call slvt_check,$(FAULTS_BUILD)/slvt.v,fec_port,$(FAULTS_BUILD)/slvt_share.md),SLVT share of fec_port)

check-utilization-fault:
	mkdir -p $(FAULTS_BUILD)
	CHECK_DB=$(PORT_CHECK_DB) FAULT_DB=$(FAULTS_BUILD)/utilization.odb \
	  $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/plant_cells.tcl
	$(call expect_miss,utilization,$(call utilization_check,$(FAULTS_BUILD)/utilization.odb,$(FAULTS_BUILD)/utilization.md),outside $(UTILIZATION_TARGET)%)

# A skew limit of 1 ps, below any built tree
check-clocks-fault:
	$(call expect_miss,clocks,DOMAIN_SKEW_LIMIT=1 $(subst $(CHECKS_BUILD)/fec_port/clock_tree.md,$(FAULTS_BUILD)/clock_tree.md,$(call clock_check,fec_port,partition)) \
	  $(call port_session,SS) $(port_tool) $(CHECK_SCRIPTS)/clock_tree.tcl,skew [0-9.]* ps over 1 ps)

# A least slack of 20 ns, more than any path of either mode has
check-flat-fault:
	$(call expect_miss,flat,TIMING_SLACK_LIMIT=20000 $(subst $(CHECKS_BUILD)/flat/,$(FAULTS_BUILD)/flat_,$(call flat_check,func,SS)),setup slack of $(FLAT_LEVEL) is .* under 20000 ps)

# Feed points with one point moved
check-feed-fault:
	mkdir -p $(FAULTS_BUILD)
	sed '0,/\["M9", /s/\["M9", \([0-9]*\)\./["M9", 1\1./' $(TOP_FEEDS) > $(FAULTS_BUILD)/feeds.toml
	! cmp -s $(TOP_FEEDS) $(FAULTS_BUILD)/feeds.toml
	$(call expect_miss,feed,$(call feed_check,$(FAULTS_BUILD)/feeds.toml,$(FAULTS_BUILD)/feed_points.toml),differ from the power grid of fec_top)

# Memories drawing a hundred times the specification's power
check-ir-fault:
	$(call expect_miss,ir,MEMORY_POWER_MW='fakeregfile_128x64=150 fakeregfile_32x46=60' \
	  $(call port_ir_check,$(FAULTS_BUILD)/ir/ir_drop.md),drop on V[DS][DS] of fec_port is .* over)

# A pattern that pulses both of the partition's pins, as every capture did
# before the groups had their own gates, with the pulse at the scan_clk pin
# and so at the rx flops 500 ps after the one at the core_clk pin, as at a
# far partition of the top
check-capture-fault:
	mkdir -p $(FAULTS_BUILD)
	printf '%s\n' 'unset_case_analysis [get_ports scan_clk]' \
	  'create_clock -name rx_pulse -period 10000 [get_ports scan_clk]' \
	  'set_clock_uncertainty -hold 10 [get_clocks rx_pulse]' \
	  'set_clock_latency -source 500 [get_clocks rx_pulse]' > $(FAULTS_BUILD)/capture_both.sdc
	$(call expect_miss,capture,$(subst $(CHECKS_BUILD)/capture/,$(FAULTS_BUILD)/capture_,\
	  $(subst _capture.sdc',_capture.sdc $(FAULTS_BUILD)/capture_both.sdc',$(call capture_check,fec_port,core,SS))),hold slack of fec_port is .* in mode capture at SS)
	# A register left without a pulse in both groups of the partition
	echo 'u_unpulsed/CLK' | tee $(FAULTS_BUILD)/cover_fec_port_core_SS_held.txt > $(FAULTS_BUILD)/cover_fec_port_rx_SS_held.txt
	$(call expect_miss,capture_cover,( $(subst $(CHECKS_BUILD)/capture/,$(FAULTS_BUILD)/cover_,$(call capture_cover,fec_port,SS)) ),get a pulse in no capture group)
