# Sign-off: both levels built to GDS, the sign-off command at each level, and
# the project's own checks, with a summary of every step
#
# Each step runs even when an earlier one missed, so that one summary shows
# everything that is left. Logs go to build/signoff/steps/. Steps run side by
# side where one does not read what another writes: the top's synthesis, the
# four-state run and the mutant proofs beside the tile's build, the tile's
# sign-off and checks beside the top's build, and the top's scan shift beside
# its sign-off. The two sign-off runs take 8 and 12 cores and write their
# figures to runs/signoff.csv.

SIGNOFF_LOGS := build/signoff/steps
CHECKS_OPENROAD := openroad -no_init -no_splash -threads 4 -exit
CHECK_STAGE ?= 6_final
CLOCK_STAGE ?= 6_final

# Steps of a whole sign-off, in order
SIGNOFF_STEPS := tile_build top_synth top_build tile_signoff top_signoff four_state mutant_proof tile_layout \
	top_layout tile_clocks top_clocks tile_scan_in scan_shift top_scan_shift tile_metal_gaps top_metal_gaps \
	flat_timing checks_selftest

# Steps side by side, at most this many at once
SIGNOFF_JOBS := 4

# What each step waits for: what it reads, and where cores would otherwise run
# short (the tile's own checks wait for its sign-off, and the self-test for
# every other check). The top's layout and clock checks run on one core each
# beside its sign-off; run 84's sign-off waited 14 minutes for them.
after_top_build := tile_build top_synth
after_tile_signoff := tile_build
after_tile_layout := tile_signoff
after_tile_clocks := tile_signoff
after_tile_scan_in := tile_signoff
after_scan_shift := tile_signoff
after_top_layout := top_build
after_top_clocks := top_build
after_top_signoff := top_build
after_top_scan_shift := top_build
after_tile_metal_gaps := tile_signoff
after_top_metal_gaps := top_build
after_flat_timing := tile_signoff top_signoff
after_checks_selftest := flat_timing top_scan_shift tile_layout tile_clocks tile_scan_in scan_shift \
	tile_metal_gaps top_metal_gaps

# A step's own make runs one job at a time, since its stages form one chain
STEP_MAKE := $(MAKE) -j1

step_tile_build = $(STEP_MAKE) final BLOCK=hsr_tile
step_top_synth = $(STEP_MAKE) hsr_top-synth
step_top_build = $(STEP_MAKE) hsr_top-views TILE_VIEW_STAGE=6_final && $(STEP_MAKE) hsr_top-final TILE_VIEW_STAGE=6_final
step_tile_signoff = signoff run signoff/hsr_tile.toml -j 8 --record --out build/signoff/hsr_tile
step_top_signoff = signoff run signoff/hsr_top.toml -j 12 --record --out build/signoff/hsr_top
step_four_state = $(PYTHON) flow/checks/four_state.py
step_mutant_proof = $(STEP_MAKE) mutant-proof
step_tile_layout = BLOCK=hsr_tile CHECK_DB=build/hsr_tile/$(CHECK_STAGE).odb $(CHECKS_OPENROAD) flow/checks/layout_targets.tcl
step_top_layout = BLOCK=hsr_top CHECK_DB=build/hsr_top/$(CHECK_STAGE).odb $(CHECKS_OPENROAD) flow/checks/layout_targets.tcl
step_tile_clocks = BLOCK=hsr_tile CHECK_DB=build/hsr_tile/$(CLOCK_STAGE).odb $(CHECKS_OPENROAD) flow/checks/clock_targets.tcl
step_top_clocks = BLOCK=hsr_top CHECK_DB=build/hsr_top/$(CLOCK_STAGE).odb $(CHECKS_OPENROAD) flow/checks/clock_targets.tcl
step_tile_scan_in = CHECK_DB=build/hsr_tile/$(CHECK_STAGE).odb $(CHECKS_OPENROAD) flow/checks/scan_in_paths.tcl
step_scan_shift = $(STEP_MAKE) scan-shift BLOCK=hsr_tile
step_top_scan_shift = $(STEP_MAKE) hsr_top-scan-shift
step_tile_metal_gaps = $(PYTHON_EXE) flow/checks/metal_gaps.py build/hsr_tile/6_final.gds --top hsr_tile \
	--report build/hsr_tile/reports/6_metal_gaps.txt
step_top_metal_gaps = $(PYTHON_EXE) flow/checks/metal_gaps.py build/hsr_top/6_final.gds --top hsr_top \
	--report build/hsr_top/reports/6_metal_gaps.txt
step_flat_timing = $(STEP_MAKE) flat-timing
step_checks_selftest = $(STEP_MAKE) checks-selftest

# The sign-off command exits 0 on an open run too, so its steps also need
# its verdict line
verdict_tile_signoff = ^SIGNOFF PASS
verdict_top_signoff = ^SIGNOFF PASS

# Self-test: every own check on one bad input, each of which must fail
SELFTEST_STEPS := four_state_selftest mutant_proof_selftest tile_layout_selftest top_layout_selftest \
	tile_clocks_selftest top_clocks_selftest tile_scan_in_selftest scan_shift_selftest flat_timing_selftest handoff_selftest \
	metal_gaps_selftest

step_four_state_selftest = $(PYTHON) flow/checks/four_state.py --selftest
step_mutant_proof_selftest = $(STEP_MAKE) mutant-proof-selftest
step_tile_layout_selftest = CHECK_SELFTEST=1 $(step_tile_layout)
step_top_layout_selftest = CHECK_SELFTEST=1 $(step_top_layout)
step_tile_clocks_selftest = CHECK_SELFTEST=1 $(step_tile_clocks)
step_top_clocks_selftest = CHECK_SELFTEST=1 $(step_top_clocks)
step_tile_scan_in_selftest = CHECK_SELFTEST=1 $(step_tile_scan_in)
step_scan_shift_selftest = $(STEP_MAKE) hsr_top-scan-shift-selftest
step_flat_timing_selftest = $(STEP_MAKE) flat-timing-selftest
step_handoff_selftest = $(STEP_MAKE) handoff-selftest
step_metal_gaps_selftest = $(PYTHON_EXE) flow/checks/metal_gaps.py --selftest build/signoff/metal_gaps_selftest

.PHONY: signoff signoff-steps checks-selftest

# One step: its log, and pass or miss in a status file beside it, with the
# times it started and ended
define run_step
	@echo "== $(1) started $$(date -u +%H:%M:%S)"
	@if ( $(step_$(1)) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1 \
		&& { [ -z '$(verdict_$(1))' ] || grep -q '$(verdict_$(1))' $(SIGNOFF_LOGS)/$(1).log; }; then \
		echo pass > $(SIGNOFF_LOGS)/$(1).status; \
	else \
		echo miss > $(SIGNOFF_LOGS)/$(1).status; \
	fi
	@echo "== $(1) $$(cat $(SIGNOFF_LOGS)/$(1).status) $$(date -u +%H:%M:%S)"

endef

define summary
	@passed=0; missed=0; \
	for name in $(1); do \
		if [ "$$(cat $(SIGNOFF_LOGS)/$$name.status 2>/dev/null)" = pass ]; then \
			passed=$$((passed + 1)); echo "PASS  $$name"; \
		else \
			missed=$$((missed + 1)); echo "MISS  $$name, last lines of $(SIGNOFF_LOGS)/$$name.log:"; \
			tail -n 8 $(SIGNOFF_LOGS)/$$name.log 2>/dev/null | sed 's/^/      /'; \
		fi; \
	done; \
	echo "$(2): $$passed passed, $$missed missed"; \
	[ $$missed -eq 0 ]
endef

# A step as a target of its own, after the steps it waits for. A step never
# fails as a target: its verdict is its status file.
define step_target
signoff-step-$(1): $(addprefix signoff-step-,$(after_$(1)))
	$$(call run_step,$(1))
endef
$(foreach step,$(SIGNOFF_STEPS),$(eval $(call step_target,$(step))))
.PHONY: $(addprefix signoff-step-,$(SIGNOFF_STEPS))

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(addprefix $(SIGNOFF_LOGS)/,$(addsuffix .status,$(SIGNOFF_STEPS)))
	@$(MAKE) -j $(SIGNOFF_JOBS) --no-print-directory signoff-steps
	$(call summary,$(SIGNOFF_STEPS),signoff)

signoff-steps: $(addprefix signoff-step-,$(SIGNOFF_STEPS))

checks-selftest:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(addprefix $(SIGNOFF_LOGS)/,$(addsuffix .status,$(SELFTEST_STEPS)))
	$(foreach step,$(SELFTEST_STEPS),$(call run_step,$(step)))
	$(call summary,$(SELFTEST_STEPS),checks-selftest)
