# SURVIVOR PROOFS
# Every proof also runs on a mutation that is not equivalent, which has to fail. Run with
# make -j 4 at most.
EQUIVALENCE_DIR := tests/equivalence
SURVIVOR_DIR ?= build/survivors

# run name, proof set-up, patch, expected result, task
# A rule or masking condition that a proof assumes is proven on the unchanged RTL (patch none).
# The k-induction proofs' self-tests are bounded checks (task selftest) from a shorter reset.
SURVIVOR_RUNS := \
	sova-6:reorder:reorder_rmem1_read_on:PASS \
	sova-6-selftest:reorder:reorder_rmem1_read_off:FAIL \
	sova-7:ctrl:ctrl_drop_pending_reset:PASS \
	sova-7-selftest:ctrl:ctrl_drop_pending_reset_one:FAIL \
	sova-14:reorder:reorder_bank1_load_always:PASS \
	sova-14-selftest:reorder:reorder_bank1_load_never:FAIL \
	sova-slot-rules:ctrl_rules:none:PASS \
	sova-slot-rules-selftest:ctrl_rules:ctrl_slot_step_two:FAIL \
	sova-104-select:bmu_select:none:PASS \
	sova-104-select-selftest:bmu_select:bmu_use_b_first:FAIL \
	sova-104:bmu:bmu_use_b_second:PASS:prove \
	sova-104-selftest:bmu:bmu_use_b_first:FAIL:selftest \
	sova_b-93-start:trace_start:none:PASS:prove \
	sova_b-93-start-selftest:trace_start:trace_group_gate_start_only:FAIL:selftest \
	sova_b-93:trace_gate:trace_group_gate_open:PASS:prove \
	sova_b-93-selftest:trace_gate:trace_group_gate_start_only:FAIL:selftest \
	sova_b-111-other:trace_other:none:PASS:prove \
	sova_b-111-other-selftest:trace_other:trace_second_cycle_read_all:FAIL:selftest \
	sova_b-111:trace_slot:trace_slot2_valid_inverted:PASS:prove \
	sova_b-111-selftest:trace_slot:trace_second_cycle_read_all:FAIL:selftest

survivor_field = $(word $(2),$(subst :, ,$(1)))
SURVIVOR_TARGETS := $(foreach run,$(SURVIVOR_RUNS),survivor-$(call survivor_field,$(run),1))

.PHONY: survivor-proofs survivor-formal-proofs $(SURVIVOR_TARGETS)

survivor-proofs: survivor-formal-proofs survivor-netlist-proofs survivor-bench-checks

survivor-formal-proofs: $(SURVIVOR_TARGETS)

define survivor_rule
survivor-$(call survivor_field,$(1),1):
	@$(EQUIVALENCE_DIR)/run_proof.sh $(EQUIVALENCE_DIR)/$(call survivor_field,$(1),2).sby \
		$(EQUIVALENCE_DIR)/patches/$(call survivor_field,$(1),3).patch \
		$(SURVIVOR_DIR)/$(call survivor_field,$(1),1) $(call survivor_field,$(1),4) $(call survivor_field,$(1),5)
endef

$(foreach run,$(SURVIVOR_RUNS),$(eval $(call survivor_rule,$(run))))

include tools/survivors.mk
