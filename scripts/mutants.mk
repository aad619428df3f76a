# MUTANT CHECKS
# Survivors of the sign-off mutant check, and one-line faults that were
# found to pass every other test, each kept as a patch of rtl/ in
# tests/cases/mutants and applied to a copy under the build folder. A bench
# answer, or a case of a directed testbench, must fail on its copy and pass
# on rtl/. A proof answer must hold
# on its copy and fail on a patch of the same unit that an output shows
# (NAME.shown.patch), so that the proof is seen able to fail.
MUTANTS := $(BUILD)/mutants
MUTANT_CASES := tests/cases/mutants
PROOF_SECONDS ?= 300

# patch:test
BENCH_MUTANTS := store_committed:partial_word spare_number:long_column
# patch:testbench:case
DIRECTED_MUTANTS := batch_open:column_edges_tb:gather_with_enable_low max_length_clamp:column_edges_tb:max_length_edges

.PHONY: mutant_checks mutant_bench mutant_directed mutant_proofs
mutant_checks: mutant_bench mutant_directed mutant_proofs
	@echo 'PASS mutant checks'

# A copy of rtl/ with one patch
$(MUTANTS)/%/rtl: $(MUTANT_CASES)/%.patch $(wildcard rtl/*.sv)
	@rm -rf $(MUTANTS)/$* && mkdir -p $(MUTANTS)/$*
	cp -r rtl $(MUTANTS)/$*/rtl
	patch -s -d $(MUTANTS)/$* -p1 < $<

# BENCH ANSWERS
# A catch is a run that reports BENCH FAIL. A copy that does not build or
# a run that ends without a verdict fails the target.
bench_copies := $(foreach pair,$(BENCH_MUTANTS),$(MUTANTS)/$(word 1,$(subst :, ,$(pair)))/rtl)

mutant_bench: $(bench_copies)
	@mkdir -p $(MUTANTS)/real
	@status=0; for pair in $(BENCH_MUTANTS); do \
	  name=$${pair%%:*}; test=$${pair##*:}; \
	  $(call run_bench_test,$(MUTANTS)/$$name/rtl,$$test,$(MUTANTS)/$$name/bench.log); \
	  if grep -q 'BENCH FAIL' $(MUTANTS)/$$name/bench.log; then \
	    echo "PASS $$name caught by $$test: $$(grep -m1 -o 'BENCH FAIL.*' $(MUTANTS)/$$name/bench.log | cut -c1-160)"; \
	  else echo "FAIL $$name not caught by $$test"; tail -5 $(MUTANTS)/$$name/bench.log; status=1; fi; \
	  if $(call run_bench_test,rtl,$$test,$(MUTANTS)/real/$$test.log) && tail -1 $(MUTANTS)/real/$$test.log | grep -q '^BENCH PASS'; then \
	    echo "PASS $$test on rtl/"; \
	  else echo "FAIL $$test on rtl/"; tail -5 $(MUTANTS)/real/$$test.log; status=1; fi; \
	done; exit $$status

# DIRECTED ANSWERS
# A catch is a case that reports FAIL on its copy and passes on rtl/.
directed_copies := $(foreach entry,$(DIRECTED_MUTANTS),$(MUTANTS)/$(word 1,$(subst :, ,$(entry)))/rtl)

mutant_directed: $(directed_copies)
	@mkdir -p $(MUTANTS)/real
	@status=0; for entry in $(DIRECTED_MUTANTS); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; bench=$${rest%%:*}; case=$${rest#*:}; \
	  $(call run_directed_copy,$(MUTANTS)/$$name/rtl,$$bench,$$case,$(MUTANTS)/$$name/directed.log); \
	  if grep -q "^case $$case: FAIL" $(MUTANTS)/$$name/directed.log; then \
	    echo "PASS $$name caught by $$case: $$(grep -m1 "^case $$case: FAIL" $(MUTANTS)/$$name/directed.log | cut -c1-160)"; \
	  else echo "FAIL $$name not caught by $$case"; tail -5 $(MUTANTS)/$$name/directed.log; status=1; fi; \
	  $(call run_directed_copy,rtl,$$bench,$$case,$(MUTANTS)/real/$$case.log); \
	  if grep -q "^case $$case: pass" $(MUTANTS)/real/$$case.log; then echo "PASS $$case on rtl/"; \
	  else echo "FAIL $$case on rtl/"; tail -5 $(MUTANTS)/real/$$case.log; status=1; fi; \
	done; exit $$status

# PROOF ANSWERS
# gather_wait: the bank arbiter, by the equivalence checker, in each of
# the two static modes. assemble_valid: the view former, which that
# checker finds unequal under any piece order, by a model check with the
# piece order of the packer. flush_pending: the gather packer, whose copy
# changes only its idle output, by induction over the original's states.
mutant_proofs: $(addprefix $(MUTANTS)/,$(addsuffix /rtl,gather_wait gather_wait.shown assemble_valid assemble_valid.shown \
  flush_pending flush_pending.shown))
	@status=0; \
	for mode in 0 1; do \
	  if $(call run_unit_equivalence,rtl,$(MUTANTS)/gather_wait/rtl,svb_bank_arbiter,$(MUTANTS)/gather_wait/equivalence_$$mode,mbist_en=$$mode); \
	  then echo "PASS gather_wait proved with mbist_en $$mode"; else echo "FAIL gather_wait not proved with mbist_en $$mode"; status=1; fi; \
	done; \
	$(call run_unit_equivalence,rtl,$(MUTANTS)/gather_wait.shown/rtl,svb_bank_arbiter,$(MUTANTS)/gather_wait.shown/equivalence,mbist_en=0); \
	  code=$$?; if [ $$code -eq 1 ]; then echo "PASS gather_wait.shown found unequal"; else echo "FAIL gather_wait.shown gave $$code"; status=1; fi; \
	python3 scripts/mutant_proof.py --gold rtl --gate $(MUTANTS)/assemble_valid/rtl --module svb_view_former --with svb_clock_gate \
	  --environment tests/proofs/svb_view_former.env.sv --work $(MUTANTS)/assemble_valid/proof --seconds $(PROOF_SECONDS) | tail -1; \
	  if grep -q 'DONE (PASS' $(MUTANTS)/assemble_valid/proof/proof.out; then echo "PASS assemble_valid proved"; else echo "FAIL assemble_valid not proved"; status=1; fi; \
	python3 scripts/mutant_proof.py --gold rtl --gate $(MUTANTS)/assemble_valid.shown/rtl --module svb_view_former --with svb_clock_gate \
	  --environment tests/proofs/svb_view_former.env.sv --work $(MUTANTS)/assemble_valid.shown/proof --seconds $(PROOF_SECONDS) | tail -1; \
	  if grep -q 'DONE (FAIL' $(MUTANTS)/assemble_valid.shown/proof/proof.out; then echo "PASS assemble_valid.shown fails the proof"; else echo "FAIL assemble_valid.shown did not fail the proof"; status=1; fi; \
	python3 scripts/output_proof.py --gold rtl --gate $(MUTANTS)/flush_pending/rtl --module svb_gather_packer --output idle \
	  --with svb_clock_gate --environment tests/proofs/svb_gather_packer.env.sv --work $(MUTANTS)/flush_pending/proof --seconds $(PROOF_SECONDS) | tail -1; \
	  if grep -q 'DONE (PASS' $(MUTANTS)/flush_pending/proof/proof.out; then echo "PASS flush_pending proved"; else echo "FAIL flush_pending not proved"; status=1; fi; \
	python3 scripts/output_proof.py --gold rtl --gate $(MUTANTS)/flush_pending.shown/rtl --module svb_gather_packer --output idle \
	  --with svb_clock_gate --environment tests/proofs/svb_gather_packer.env.sv --work $(MUTANTS)/flush_pending.shown/proof --seconds $(PROOF_SECONDS) | tail -1; \
	  if grep -q 'DONE (FAIL' $(MUTANTS)/flush_pending.shown/proof/proof.out; then echo "PASS flush_pending.shown fails the proof"; else echo "FAIL flush_pending.shown did not fail the proof"; status=1; fi; \
	exit $$status
