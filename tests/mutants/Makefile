# Equivalence proofs of the surviving mutants. Each proof runs its miter
# against a patched copy of one RTL file: the mutant must prove equal, and a
# fault patched in its place must fail. Each lemma matches a unit register by
# register against a copy with some inputs cut off, and must fail when they
# are cut off always.

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/checks/mutants
TIME_LIMIT := 7200

PROOFS := elastic_store front_end decode transcoder first_row pending

# RTL file, mutant patch and fault patch of each proof
elastic_store_RTL := elastic_store
elastic_store_MUTANT := top16_input_gate_test_enable
elastic_store_FAULT := elastic_store_lane_gate_fault
front_end_RTL := rx_fifo
front_end_MUTANT := port4_data_gate_enable
front_end_FAULT := rx_fifo_early_load_fault
decode_RTL := syndrome
decode_MUTANT := port101_solver_start_in_bypass
decode_FAULT := syndrome_start_fault
transcoder_RTL := transcoder
transcoder_MUTANT := top102_in_codeword_reset
transcoder_FAULT := transcoder_pair_pending_fault

# A property of the original partition that the transcoder proof assumes.
# It has no mutant, and its fault replaces the original file.
first_row_RTL := chien_forney
first_row_FAULT := chien_first_row_fault
first_row_KEEP_NAME := yes

# The invariant that makes partition draw mutant 104 equal to the design
pending_RTL := syndrome
pending_FAULT := syndrome_early_start_fault
pending_KEEP_NAME := yes

# The same invariant split into five proofs at the unit boundaries. Each part
# asserts its own terms of pending_split_ledger.sv and assumes only terms that
# an earlier part asserts, in this order.
PENDING_SPLIT := pending_split_fifo pending_split_release pending_split_results pending_split_buffer pending_split_solver
pending_split_fifo_RTL := rx_fifo
pending_split_fifo_FAULT := rx_fifo_read_enable_fault
pending_split_release_RTL := chien_forney
pending_split_release_FAULT := chien_pass_request_fault
pending_split_results_RTL := solver
pending_split_results_FAULT := solver_pending_kept_fault
pending_split_buffer_RTL := row_ctrl
pending_split_buffer_FAULT := row_ctrl_late_stop_fault
pending_split_solver_RTL := solver
pending_split_solver_FAULT := solver_start_pending_fault
$(foreach proof,$(PENDING_SPLIT),$(eval $(proof)_KEEP_NAME := yes))
PROOFS += $(PENDING_SPLIT)

# Lemmas of the proof of partition draw mutant 101
LEMMAS := chien_observes row_ctrl_observes
chien_observes_FILES := gf_pkg.sv ../unit/top/asap7_cells.sv clock_gate.sv gf_mul.sv error_value_unit.sv chien_forney.sv
row_ctrl_observes_FILES := row_ctrl.sv

.PHONY: all expect-fail pending-split pending-split-fault

# The split sby files find their faulty copies through this variable
export MUTANT_BUILD := $(BUILD)

all: $(PROOFS:%=$(BUILD)/%/prove.log) $(LEMMAS:%=$(BUILD)/lemmas/%/masked.log)
	@status=0; \
	for lemma in $(LEMMAS); do \
	  if tail -n 1 $(BUILD)/lemmas/$$lemma/masked.log | grep -q '^LEMMA PASS'; then echo "$$lemma: every register and output matches"; \
	  else echo "$$lemma: FAIL"; grep -E 'ERROR|Unproven' $(BUILD)/lemmas/$$lemma/masked.log | head -n 5; status=1; fi; \
	done; \
	for proof in $(PROOFS); do \
	  grep -E 'summary: (engine|  failed)|DONE' $(BUILD)/$$proof/prove.log | sed 's/^SBY *[0-9:]* \[[^]]*\] /'"$$proof: /"; \
	  grep -q 'DONE (PASS' $(BUILD)/$$proof/prove.log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "MUTANT PROOFS PASS"; else echo "MUTANT PROOFS FAIL"; exit 1; fi

expect-fail: $(PROOFS:%=$(BUILD)/%/fault.log) $(LEMMAS:%=$(BUILD)/lemmas/%/fault.log)
	@status=0; \
	for lemma in $(LEMMAS); do \
	  if grep -q "unproven .equiv cells in 'equiv_status -assert'" $(BUILD)/lemmas/$$lemma/fault.log; then echo "$$lemma: the fault leaves registers unmatched"; \
	  else echo "$$lemma: the fault was not seen"; status=1; fi; \
	done; \
	for proof in $(PROOFS); do \
	  grep -E 'summary:   failed|DONE' $(BUILD)/$$proof/fault.log | sed 's/^SBY *[0-9:]* \[[^]]*\] /'"$$proof: /"; \
	  grep -q 'DONE (FAIL' $(BUILD)/$$proof/fault.log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "MUTANT PROOFS EXPECT-FAIL SEEN"; else echo "MUTANT PROOFS EXPECT-FAIL MISSED"; exit 1; fi

# The split proof of the pending flag alone, and its faults
pending-split: $(PENDING_SPLIT:%=$(BUILD)/%/prove.log)
	@status=0; \
	for proof in $(PENDING_SPLIT); do \
	  grep -E 'summary: (engine|  failed)|DONE' $(BUILD)/$$proof/prove.log | sed 's/^SBY *[0-9:]* \[[^]]*\] /'"$$proof: /"; \
	  grep -q 'DONE (PASS' $(BUILD)/$$proof/prove.log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "PENDING SPLIT PASS"; else echo "PENDING SPLIT FAIL"; exit 1; fi

pending-split-fault: $(PENDING_SPLIT:%=$(BUILD)/%/fault.log)
	@status=0; \
	for proof in $(PENDING_SPLIT); do \
	  grep -E 'summary:   failed|DONE' $(BUILD)/$$proof/fault.log | sed 's/^SBY *[0-9:]* \[[^]]*\] /'"$$proof: /"; \
	  grep -q 'DONE (FAIL' $(BUILD)/$$proof/fault.log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "PENDING SPLIT EXPECT-FAIL SEEN"; else echo "PENDING SPLIT EXPECT-FAIL MISSED"; exit 1; fi

# Patched copies, renamed so that they sit beside the original
define patched_copy
	@rm -rf $(@D) && mkdir -p $(@D)/rtl
	@cp $(ROOT)/rtl/$($*_RTL).sv $(@D)/rtl/
	$(if $(1),@patch -s -d $(@D) -p1 < patches/$(1).patch)
	@sed '$(if $($*_KEEP_NAME),,s/^module $($*_RTL)\b/module $($*_RTL)_mutant/)' $(@D)/rtl/$($*_RTL).sv > $(@D)/$($*_RTL).sv
	@touch $@
endef

# Each proof depends on the RTL, its own miter or check, and its patches
RTL := $(wildcard $(ROOT)/rtl/*.sv) ../unit/top/asap7_cells.sv

.SECONDEXPANSION:

$(BUILD)/%/mutant/copy: $(RTL) $$(wildcard patches/$$($$*_MUTANT).patch)
	$(call patched_copy,$($*_MUTANT))

$(BUILD)/%/faulty/copy: $(RTL) patches/$$($$*_FAULT).patch
	$(call patched_copy,$($*_FAULT))

$(BUILD)/%/prove.log: $(BUILD)/%/mutant/copy %.sby $$(wildcard $$*_miter.sv $$*_check.sv)
	@echo "proving $*"
	@timeout $(TIME_LIMIT) sby -f -d $(BUILD)/$*/prove $*.sby prove > $@ 2>&1; \
	[ $$? -eq 124 ] && echo "DONE (ERROR, no result within $(TIME_LIMIT) s)" >> $@; true

$(BUILD)/%/fault.log: $(BUILD)/%/faulty/copy %.sby $$(wildcard $$*_miter.sv $$*_check.sv)
	@echo "running $* on its fault"
	@timeout $(TIME_LIMIT) sby -f -d $(BUILD)/$*/fault $*.sby fault > $@ 2>&1; \
	[ $$? -eq 124 ] && echo "DONE (ERROR, no result within $(TIME_LIMIT) s)" >> $@; true

$(PENDING_SPLIT:%=$(BUILD)/%/prove.log) $(PENDING_SPLIT:%=$(BUILD)/%/fault.log): pending_split_ledger.sv

# Lemmas
define lemma
	@mkdir -p $(@D)
	@echo "matching $* ($(1))"
	@LEMMA_TOP=$* LEMMA_VARIANT=$(1) \
	  LEMMA_FILES="$(addprefix $(ROOT)/rtl/,$(filter-out ../%,$($*_FILES))) $(filter ../%,$($*_FILES)) $*.sv" \
	  timeout $(TIME_LIMIT) yosys -c observes.tcl > $@ 2>&1 \
	  && echo "LEMMA PASS" >> $@ || echo "LEMMA FAIL" >> $@
endef

$(BUILD)/lemmas/%/masked.log: $(RTL) observes.tcl %.sv
	$(call lemma,MASKED)

$(BUILD)/lemmas/%/fault.log: $(RTL) observes.tcl %.sv
	$(call lemma,FAULT)
