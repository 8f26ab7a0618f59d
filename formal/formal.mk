FORMAL_DIR := build/formal

# every proof is k-induction (sby mode prove), so a bounded pass is never taken for a proof
FORMAL_PROOFS := mbist_pass bank_read core_reset egress_skip core_reset_stage1 target_slot counter_gate

# each case is the unit with the bug its proof rules out, searched from reset to a bounded depth
# with the induction helpers (h_*) left out, so that the counterexample is one of the claims
FORMAL_CASE_mbist_pass := tests/cases/formal_mbist_start_keeps_pass.patch
FORMAL_CASE_bank_read := tests/cases/formal_output_unit_read_under_write.patch
FORMAL_CASE_core_reset := tests/cases/formal_reset_synchronizer_output_kept.patch
FORMAL_CASE_egress_skip := tests/cases/formal_egress_short_payload.patch
FORMAL_CASE_core_reset_stage1 := tests/cases/formal_reset_synchronizer_no_test_bypass.patch
FORMAL_CASE_target_slot := tests/cases/formal_scheduler_join_keeps_slot.patch
FORMAL_CASE_counter_gate := tests/cases/formal_status_counter_clock_clear.patch
FORMAL_CASE_DEPTH := 40

.PHONY: formal formal-cases

formal: $(FORMAL_PROOFS:%=formal-proof-%)

formal-cases: $(FORMAL_PROOFS:%=formal-case-%)

formal-proof-%: formal/%.sby
	mkdir -p $(FORMAL_DIR)
	sby -f -d $(FORMAL_DIR)/$* $< > $(FORMAL_DIR)/$*.log 2>&1 || true
	@grep "summary:\|DONE" $(FORMAL_DIR)/$*.log | tail -n 4
	@grep -q "DONE (PASS" $(FORMAL_DIR)/$*.log && grep -q "successful proof by k-induction" $(FORMAL_DIR)/$*.log \
	  || { echo "formal $*: failed or undecided"; exit 1; }

# passes only when the patched unit gives a counterexample
formal-case-%: formal/%.sby
	rm -rf $(FORMAL_DIR)/cases/$*
	mkdir -p $(FORMAL_DIR)/cases/$*
	cp -r rtl $(FORMAL_DIR)/cases/$*/rtl
	patch -s -p1 -d $(FORMAL_DIR)/cases/$* < $(FORMAL_CASE_$*)
	sed -e 's#^rtl/#$(FORMAL_DIR)/cases/$*/rtl/#' -e 's/^mode prove/mode bmc/' -e 's/^depth .*/depth $(FORMAL_CASE_DEPTH)/' \
	  -e 's#^prep -top .*#&\nchformal -assert -remove */h_* */*.h_*#' \
	  $< > $(FORMAL_DIR)/cases/$*/case.sby
	sby -f -d $(FORMAL_DIR)/cases/$*/work $(FORMAL_DIR)/cases/$*/case.sby > $(FORMAL_DIR)/cases/$*.log 2>&1 || true
	@grep "failed assertion\|DONE" $(FORMAL_DIR)/cases/$*.log | tail -n 2
	@grep -q "DONE (FAIL" $(FORMAL_DIR)/cases/$*.log || { echo "formal case $*: no counterexample"; exit 1; }
