# Manitoba-XCDR FEC decoder and transcoder: build, checks and hand-off views

SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 4
BUILD := build
# KLayout's Python module, for streaming and pictures
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

.PHONY: all model cases bench coverage mutants checks early ci pictures clean

all: ci

# Reference model and generated cases
model:
	$(PYTHON) model/selftest.py

cases:
	$(PYTHON) model/gen_cases.py

# Function checks of the sign-off command
bench:
	signoff run signoff/fec_top.toml -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/fec_top.bench
	signoff run signoff/fec_port.toml -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/fec_port.bench

include flow/flow.mk
include flow/checks.mk
include flow/handoff.mk

# Line and branch coverage of the bench runs, from RTL freeze on
coverage:
	signoff run signoff/fec_top.toml -j $(JOBS) --only coverage --out $(BUILD)/signoff/fec_top.coverage
	signoff run signoff/fec_port.toml -j $(JOBS) --only coverage --out $(BUILD)/signoff/fec_port.coverage

# The sign-off command's mutant draw, on the top's bench
MUTANT_JOBS ?= 10
mutants:
	signoff run signoff/fec_top.toml -j $(MUTANT_JOBS) --only mutants --out $(BUILD)/signoff/fec_top.mutants

# Equivalence proofs of the survivors of the mutant draws, outside CI. They
# take about three hours, most of it the transcoder and pending proofs.
.PHONY: mutant-proofs
mutant-proofs:
	$(MAKE) -C tests/mutants -k all expect-fail

# The project's own checks of function
checks:
	$(MAKE) -C tests/latency all expect-fail
	$(MAKE) -C tests/xcheck
	$(MAKE) -C tests/formal all expect-fail

# Constraints and taps of both levels before routing
early: $(PORT_DIR)/4_place.odb $(TOP_DIR)/results/1_2_yosys.v
	signoff run signoff/fec_port.toml -j $(JOBS) --early $(PORT_BUILD)/4_place.odb --out $(BUILD)/signoff/fec_port.early
	signoff run signoff/fec_top.toml -j $(JOBS) --early $(TOP_BUILD)/results/1_2_yosys.v --out $(BUILD)/signoff/fec_top.early

# Continuous integration: function, the partition through global placement,
# its floorplan and constraint checks, and both levels' early sign-off. The
# two halves share no files, so .ci/run gives them a job each. The mutant
# draw takes most of the time, so its half starts it first and leaves the
# bench to the other.
.PHONY: ci-function ci-layout
ci: ci-function ci-layout
ci-function:
	$(MAKE) model
	$(MAKE) mutants
	$(MAKE) checks
ci-layout:
	$(MAKE) check-port
	$(MAKE) check-floorplan-fault
	$(MAKE) early
	$(MAKE) bench
	$(MAKE) coverage

# Full sign-off from a clean checkout: both levels to GDS and their views,
# the sign-off command on each level, then the project's own checks on the
# routed layouts. Runs for hours. The partition is judged while the top is
# built on its views (six jobs beside the router's eight threads). A failed
# verdict or check does not stop the run, so that every miss is reported,
# and the run fails at the end. The top is judged only once it has a GDS,
# so that a failed stage is not run twice. The run needs the machine to
# itself: the partition's ECO rounds peak at 24 GB, and one was killed for
# memory beside other runs.
SIGNOFF_JOBS ?= 8
# Own checks side by side: three flat sessions of the top take about 15 GB
CHECK_JOBS ?= 3
.PHONY: signoff signoff-port signoff-top signoff-checks handoff
signoff:
	rc=0; \
	$(MAKE) -k -j 2 SIGNOFF_JOBS=6 signoff-port $(TOP_DIR)/final.gds || rc=1; \
	if [ -e $(TOP_DIR)/final.gds ]; then $(MAKE) signoff-top || rc=1; else rc=1; fi; \
	$(MAKE) -k -j $(CHECK_JOBS) signoff-checks || rc=1; \
	echo "make signoff: exit $$rc"; exit $$rc

signoff-port: $(PORT_DIR)/final.gds views-port
	signoff run signoff/fec_port.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/fec_port

signoff-top: $(TOP_DIR)/final.gds
	signoff run signoff/fec_top.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/fec_top

# The scan shift simulations are targets of their own, so that a failed
# layout check does not leave them unrun under make -k
.PHONY: scan-port scan-top
signoff-checks: check-layout checks scan-port scan-top

scan-port:
	$(MAKE) -C tests/scan PORT_NETLIST=$(abspath $(BUILD))/signoff/fec_port/layout/final.v \
	  PORT_CHAINS=$(PORT_DIR)/scan_chains.txt

scan-top:
	$(MAKE) -C tests/scan LEVEL=fec_top PORT_NETLIST=$(abspath $(BUILD))/signoff/fec_port/layout/final.v \
	  TOP_NETLIST=$(abspath $(BUILD))/signoff/fec_top/layout/final.v \
	  PORT_CHAINS=$(PORT_DIR)/scan_chains.txt TOP_CHAINS=$(TOP_DIR)/scan_chains.txt

# Hand-off views of both levels from their routed layouts, read back
# (RUN_NAME names the run, as in make handoff RUN_NAME=clean-4)
handoff: handoff-views handoff-readback

# Layout pictures of both routed levels for the README
.PHONY: pictures
pictures: $(PORT_DIR)/final.odb $(TOP_DIR)/final.odb
	$(KLAYOUT_PYTHON) flow/scripts/picture.py $(PORT_DIR)/final.def doc/images/fec_port_route.png 300 560
	$(KLAYOUT_PYTHON) flow/scripts/picture.py $(TOP_DIR)/final.def doc/images/fec_top_route.png 1200 340 \
	  $(PORT_DIR)/fec_port.lef

clean:
	rm -rf $(BUILD)/signoff $(BUILD)/checks
