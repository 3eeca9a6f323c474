# Latency, solver iteration and port output check of fec_port, built once for
# each value of NUM_EVU in the range of the specification (4 to 8)

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/checks/latency
TIME_LIMIT := 120

PACKAGES := $(shell grep -l '^ *package ' $(ROOT)/rtl/*.sv)
RTL := $(PACKAGES) $(filter-out $(PACKAGES),$(wildcard $(ROOT)/rtl/*.sv))
MODELS := $(ROOT)/tb/macros/fakeregfile_32x46.v \
          $(ROOT)/tb/macros/fakeregfile_128x64.v \
          $(ROOT)/tests/unit/port/asap7_cells.sv

POOL50 := $(ROOT)/tests/cases/pool50
POOL25 := $(ROOT)/tests/cases/pool25

# NUM_EVU values; 4 is the value that the partition is built with
UNITS := 4 5 6 7 8
BUILT_UNITS := 4

RUNS := 50g_correct 50g_bypass 25g_correct 25g_bypass
ARGS_50g_correct := +rate=1 +bypass=0 +pool=$(POOL50)/rows.hex +blocks=$(POOL50)/corr.hex +status=$(POOL50)/status.hex
ARGS_50g_bypass  := +rate=1 +bypass=1 +pool=$(POOL50)/rows.hex +blocks=$(POOL50)/bypass.hex +status=$(POOL50)/status.hex
ARGS_25g_correct := +rate=0 +bypass=0 +pool=$(POOL25)/rows.hex +blocks=$(POOL25)/corr.hex +status=$(POOL25)/status.hex
ARGS_25g_bypass  := +rate=0 +bypass=1 +pool=$(POOL25)/rows.hex +blocks=$(POOL25)/bypass.hex +status=$(POOL25)/status.hex
LOGS := $(foreach units,$(UNITS),$(RUNS:%=$(BUILD)/evu$(units)_%.log))

# Planted faults, each run must fail with its own error line. Three set a
# limit below the figure that the design reaches, two flip one expected bit
# (a block of codeword 5, the nonzero flag of codeword 5), and one builds
# NUM_EVU = 8 from a copy of the RTL in which the direct root assignment of
# chien_forney shifts right instead of left.
FAULTS := bypass_limit correct_limit iterations flip_block flip_status evu8_picks
ARGS_bypass_limit  := $(ARGS_50g_bypass) +bypass_limit=4
ARGS_correct_limit := $(ARGS_25g_correct) +correct_limit=30
ARGS_iterations    := $(ARGS_25g_correct) +iterations=15
ARGS_flip_block    := $(ARGS_50g_correct) +flip_block=53
ARGS_flip_status   := $(ARGS_25g_bypass) +flip_status=5
ARGS_evu8_picks    := $(ARGS_50g_correct)
SIM_bypass_limit   := $(BUILD)/obj_4/Vlatency_tb
SIM_correct_limit  := $(BUILD)/obj_4/Vlatency_tb
SIM_iterations     := $(BUILD)/obj_4/Vlatency_tb
SIM_flip_block     := $(BUILD)/obj_4/Vlatency_tb
SIM_flip_status    := $(BUILD)/obj_4/Vlatency_tb
SIM_evu8_picks     := $(BUILD)/obj_fault_picks/Vlatency_tb
SEEN_bypass_limit  := bypass latency
SEEN_correct_limit := correcting latency
SEEN_iterations    := iterations, expected
SEEN_flip_block    := out_data gives
SEEN_flip_status   := status: ports give
SEEN_evu8_picks    := out_data gives

VERILATE = verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --top-module latency_tb

.PHONY: all expect-fail clean FORCE

all: $(LOGS)
	@for units in $(UNITS); do \
	  for run in $(RUNS); do \
	    echo "== NUM_EVU $$units, $$run"; \
	    grep -E '^(INFO|ERROR|FIGURE|LATENCY)' $(BUILD)/evu$${units}_$$run.log | head -40; \
	  done; \
	done
	@for log in $(LOGS); do \
	  grep '^LATENCY' $$log | tail -n 1 | grep -qx 'LATENCY PASS' || { echo "LATENCY FAIL ($$log)"; exit 1; }; \
	done
	@echo "LATENCY PASS"

expect-fail: $(FAULTS:%=$(BUILD)/fault_%.log)
	@for run in $(FAULTS); do \
	  echo "== $$run"; \
	  grep -E '^(ERROR|LATENCY)' $(BUILD)/fault_$$run.log | head -4; \
	done
	@for run in $(FAULTS); do \
	  grep '^LATENCY' $(BUILD)/fault_$$run.log | tail -n 1 | grep -qx 'LATENCY FAIL' || { echo "LATENCY EXPECT-FAIL MISSED ($$run)"; exit 1; }; \
	done
	@grep -q '^ERROR.*$(SEEN_bypass_limit)' $(BUILD)/fault_bypass_limit.log || { echo "LATENCY EXPECT-FAIL MISSED (bypass_limit)"; exit 1; }
	@grep -q '^ERROR.*$(SEEN_correct_limit)' $(BUILD)/fault_correct_limit.log || { echo "LATENCY EXPECT-FAIL MISSED (correct_limit)"; exit 1; }
	@grep -q '^ERROR.*$(SEEN_iterations)' $(BUILD)/fault_iterations.log || { echo "LATENCY EXPECT-FAIL MISSED (iterations)"; exit 1; }
	@grep -q '^ERROR.*$(SEEN_flip_block)' $(BUILD)/fault_flip_block.log || { echo "LATENCY EXPECT-FAIL MISSED (flip_block)"; exit 1; }
	@grep -q '^ERROR.*$(SEEN_flip_status)' $(BUILD)/fault_flip_status.log || { echo "LATENCY EXPECT-FAIL MISSED (flip_status)"; exit 1; }
	@grep -q '^ERROR.*$(SEEN_evu8_picks)' $(BUILD)/fault_evu8_picks.log || { echo "LATENCY EXPECT-FAIL MISSED (evu8_picks)"; exit 1; }
	@echo "LATENCY EXPECT-FAIL SEEN"

define run_log
$(BUILD)/evu$(1)_%.log: $(BUILD)/obj_$(1)/Vlatency_tb FORCE
	@timeout $(TIME_LIMIT) $$< +verilator+quiet $$(ARGS_$$*) > $$@ 2>&1 || { echo "ERROR run ended with status $$$$?"; echo "LATENCY FAIL"; } >> $$@

$(BUILD)/obj_$(1)/Vlatency_tb: latency_tb.sv $(RTL) $(MODELS)
	@mkdir -p $(BUILD)
	@echo "building the bench, NUM_EVU $(1)"
	@$(VERILATE) -GNUM_EVU=$(1) --Mdir $(BUILD)/obj_$(1) -o Vlatency_tb \
	  latency_tb.sv $(MODELS) $(RTL) > $(BUILD)/build_$(1).log 2>&1 \
	  || { tail -n 30 $(BUILD)/build_$(1).log; echo "LATENCY FAIL"; exit 1; }
endef
$(foreach units,$(UNITS),$(eval $(call run_log,$(units))))

.SECONDEXPANSION:
$(BUILD)/fault_%.log: $$(SIM_$$*) FORCE
	@timeout $(TIME_LIMIT) $(SIM_$*) +verilator+quiet $(ARGS_$*) > $@ 2>&1 || { echo "ERROR run ended with status $$?"; echo "LATENCY FAIL"; } >> $@

# The fault copy of the RTL: the build stops when the line to change is not
# found, so that a failed edit is never taken for a caught fault
PICKS_OLD := assign picks[k] = {7'd0, eval_pending[k]} << k;
PICKS_NEW := assign picks[k] = {7'd0, eval_pending[k]} >> k;
$(BUILD)/obj_fault_picks/Vlatency_tb: latency_tb.sv $(RTL) $(MODELS)
	@mkdir -p $(BUILD)/fault_picks_rtl
	@grep -qF "$(PICKS_OLD)" $(ROOT)/rtl/chien_forney.sv || { echo "ERROR fault evu8_picks: line not found in chien_forney.sv"; exit 1; }
	@cp $(RTL) $(BUILD)/fault_picks_rtl/
	@sed -i "s/eval_pending\[k\]} << k;/eval_pending[k]} >> k;/" $(BUILD)/fault_picks_rtl/chien_forney.sv
	@grep -qF "$(PICKS_NEW)" $(BUILD)/fault_picks_rtl/chien_forney.sv || { echo "ERROR fault evu8_picks: edit not made"; exit 1; }
	@echo "building the bench, NUM_EVU 8, fault evu8_picks"
	@$(VERILATE) -GNUM_EVU=8 --Mdir $(BUILD)/obj_fault_picks -o Vlatency_tb \
	  latency_tb.sv $(MODELS) $(addprefix $(BUILD)/fault_picks_rtl/,$(notdir $(RTL))) > $(BUILD)/build_fault_picks.log 2>&1 \
	  || { tail -n 30 $(BUILD)/build_fault_picks.log; echo "LATENCY FAIL"; exit 1; }

clean:
	rm -rf $(BUILD)

FORCE:
