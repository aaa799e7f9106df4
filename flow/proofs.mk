# Formal proofs

PROOF_WORK ?= $(or $(BUILD_DIR),$(CURDIR)/build)/proofs
PROOF_LIMIT ?= 900
PROOF_RUN := timeout $(PROOF_LIMIT) sby -f -j 3

# Surviving mutants that change no port in function mode
#
# pair_hold covers tile mutant 101, fill_pair3, accept_mask and start_seen
# cover top mutants 105, 90 and 28.
MUTANT_PROOFS := pair_hold fill_pair3 accept_mask start_seen

.PHONY: mutant-proof mutant-proof-selftest $(MUTANT_PROOFS:%=%-selftest)

# One proof after another
#
# Both tasks of each must end in PASS: the proof, and the cover that shows the
# checked situation reached after reset.
mutant-proof:
	@mkdir -p $(PROOF_WORK)
	@for proof in $(MUTANT_PROOFS); do \
	    echo "$$proof proof in $(PROOF_WORK)/$${proof}_{prove,cover}"; \
	    start=$$(date +%s); \
	    PROOF_RTL=rtl $(PROOF_RUN) --prefix $(PROOF_WORK)/$$proof flow/proofs/$$proof.sby prove cover \
	        > $(PROOF_WORK)/$$proof.log 2>&1 || true; \
	    grep -E 'summary: +(successful|reached|failed|engine)|induction in step|Temporal induction|DONE' $(PROOF_WORK)/$$proof.log; \
	    for task in prove cover; do \
	        status=$$(cut -d' ' -f1 $(PROOF_WORK)/$${proof}_$$task/status 2>/dev/null); \
	        if [ "$$status" != PASS ]; then \
	            echo "$$proof $$task: $${status:-no result}, see $(PROOF_WORK)/$$proof.log" >&2; exit 1; \
	        fi; \
	    done; \
	    echo "$$proof: PASS in $$(( $$(date +%s) - start )) s"; \
	done

# Self-tests
#
# Each proof runs on a copy of rtl/ with one line edited, and passes only when
# the base case finds a trace that breaks the named assertion. A miss of the
# edited line stops it, so RTL edits cannot turn it into a no-op.
mutant-proof-selftest:
	@$(MAKE) --no-print-directory -j1 $(MUTANT_PROOFS:%=%-selftest)

# Setup stage whose entry reloads in the middle of a pair
pair_hold_file := hsr_tile_setup.v
pair_hold_edit := s/^\( *wire load3 = \)ready3 && s2_valid;$$/\1s2_valid;/
pair_hold_fails := u_pair_hold\.hold_(accept|tag|edge|depth)

# Store that sends the fill beats in order 3 to 0
fill_pair3_file := hsr_sample_store.v
fill_pair3_edit := s/^\( *fill_next_pair <= \)reader_phase;$$/\1~reader_phase;/
fill_pair3_fails := u_fill_pair3\.beats_in_order

# Classifier that drops its verdict at index 1
accept_mask_file := hsr_classify.v
accept_mask_edit := s/^\( *flag_valid <= \)edge_run;$$/\1edge_run \&\& edge_index != 1;/
accept_mask_fails := u_accept_mask\.mask_agrees

# Store that takes a start on start_ready alone, as the mutated hub counts it
start_seen_file := hsr_sample_store.v
start_seen_edit := s/^\( *assign start_take = \)start_valid && start_ready;$$/\1start_ready;/
start_seen_fails := u_start_seen\.pending_agrees

$(MUTANT_PROOFS:%=%-selftest): %-selftest:
	@rm -rf $(PROOF_WORK)/$*_rtl && mkdir -p $(PROOF_WORK)/$*_rtl
	@cp rtl/*.v $(PROOF_WORK)/$*_rtl/
	@sed -i '$($*_edit)' $(PROOF_WORK)/$*_rtl/$($*_file)
	@if cmp -s rtl/$($*_file) $(PROOF_WORK)/$*_rtl/$($*_file); then \
	    echo "$* selftest: edited line not found in rtl/$($*_file)" >&2; exit 1; \
	fi
	@diff rtl/$($*_file) $(PROOF_WORK)/$*_rtl/$($*_file) || true
	@PROOF_RTL=$(PROOF_WORK)/$*_rtl $(PROOF_RUN) --prefix $(PROOF_WORK)/$*_selftest flow/proofs/$*.sby prove \
	    > $(PROOF_WORK)/$*_selftest.log 2>&1 || true; \
	log=$(PROOF_WORK)/$*_selftest.log; \
	grep -E 'summary: +(successful|counterexample|failed|engine)|DONE' $$log; \
	status=$$(cut -d' ' -f1 $(PROOF_WORK)/$*_selftest_prove/status 2>/dev/null); \
	if [ "$$status" = FAIL ] && grep -q 'returned FAIL for basecase' $$log \
	    && grep -qE 'summary: +failed assertion .*$($*_fails) ' $$log; then \
	    echo "$* selftest: the edit fails the proof as expected"; \
	else \
	    echo "$* selftest: expected the edit to fail the proof, got $${status:-no result}" >&2; exit 1; \
	fi
