# Formal proofs

PROOF_WORK ?= $(or $(BUILD_DIR),$(CURDIR)/build)/proofs
PROOF_LIMIT ?= 900
PAIR_HOLD := flow/proofs/pair_hold.sby
PAIR_HOLD_RUN := timeout $(PROOF_LIMIT) sby -f -j 3

.PHONY: mutant-proof mutant-proof-selftest

# Pair register hold behind tile mutant 101
#
# Both tasks must end in PASS: the proof, and the cover that shows a pair
# reaching its later cycles after reset.
mutant-proof:
	@mkdir -p $(PROOF_WORK)
	@echo "pair hold proof in $(PROOF_WORK)/pair_hold_{prove,cover}"
	@PROOF_RTL=rtl $(PAIR_HOLD_RUN) --prefix $(PROOF_WORK)/pair_hold $(PAIR_HOLD) prove cover \
	    > $(PROOF_WORK)/pair_hold.log 2>&1 || true; \
	grep -E 'summary: +(successful|reached|failed|engine)|induction in step|Temporal induction|DONE' $(PROOF_WORK)/pair_hold.log; \
	for task in prove cover; do \
	    status=$$(cut -d' ' -f1 $(PROOF_WORK)/pair_hold_$$task/status 2>/dev/null); \
	    if [ "$$status" != PASS ]; then \
	        echo "pair hold $$task: $${status:-no result}, see $(PROOF_WORK)/pair_hold.log" >&2; exit 1; \
	    fi; \
	done; \
	echo "pair hold: PASS"

# Same proof on a setup stage whose entry reloads in the middle of a pair
#
# Passes only when the base case finds a trace that breaks a hold check. A
# miss of the edited line stops it, so RTL edits cannot turn it into a no-op.
SELFTEST_RTL := $(PROOF_WORK)/selftest_rtl

mutant-proof-selftest:
	@rm -rf $(SELFTEST_RTL) && mkdir -p $(SELFTEST_RTL)
	@cp rtl/*.v $(SELFTEST_RTL)/
	@sed -i 's/^\( *wire load3 = \)ready3 && s2_valid;$$/\1s2_valid;/' $(SELFTEST_RTL)/hsr_tile_setup.v
	@if cmp -s rtl/hsr_tile_setup.v $(SELFTEST_RTL)/hsr_tile_setup.v; then \
	    echo "selftest: load3 line not found in rtl/hsr_tile_setup.v" >&2; exit 1; \
	fi
	@diff rtl/hsr_tile_setup.v $(SELFTEST_RTL)/hsr_tile_setup.v || true
	@PROOF_RTL=$(SELFTEST_RTL) $(PAIR_HOLD_RUN) --prefix $(PROOF_WORK)/pair_hold_selftest $(PAIR_HOLD) prove \
	    > $(PROOF_WORK)/pair_hold_selftest.log 2>&1 || true; \
	log=$(PROOF_WORK)/pair_hold_selftest.log; \
	grep -E 'summary: +(successful|counterexample|failed|engine)|DONE' $$log; \
	status=$$(cut -d' ' -f1 $(PROOF_WORK)/pair_hold_selftest_prove/status 2>/dev/null); \
	if [ "$$status" = FAIL ] && grep -q 'returned FAIL for basecase' $$log \
	    && grep -qE 'summary: +failed assertion .*u_pair_hold\.hold_(accept|tag|edge|depth) ' $$log; then \
	    echo "pair hold selftest: hold check fails as expected"; \
	else \
	    echo "pair hold selftest: expected a hold check to fail, got $${status:-no result}" >&2; exit 1; \
	fi
