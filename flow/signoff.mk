# Sign-off: both levels built to GDS, the sign-off command at each level, and
# the project's own checks, with a summary of every step
#
# Each step runs even when an earlier one missed, so that one summary shows
# everything that is left. Logs go to build/signoff/steps/. The two sign-off
# runs take 8 and 12 cores, one after the other, and write their figures to
# runs/signoff.csv.

SIGNOFF_LOGS := build/signoff/steps
CHECKS_OPENROAD := openroad -no_init -no_splash -threads 4 -exit
CHECK_STAGE ?= 6_final
CLOCK_STAGE ?= 6_final

# Steps of a whole sign-off, in order
SIGNOFF_STEPS := tile_build top_build tile_signoff top_signoff four_state tile_layout top_layout \
	tile_clocks top_clocks scan_shift top_scan_shift flat_timing checks_selftest

step_tile_build = $(MAKE) final BLOCK=hsr_tile
step_top_build = $(MAKE) hsr_top-views TILE_VIEW_STAGE=6_final && $(MAKE) hsr_top-final TILE_VIEW_STAGE=6_final
step_tile_signoff = signoff run signoff/hsr_tile.toml -j 8 --record --out build/signoff/hsr_tile
step_top_signoff = signoff run signoff/hsr_top.toml -j 12 --record --out build/signoff/hsr_top
step_four_state = $(PYTHON) flow/checks/four_state.py
step_tile_layout = BLOCK=hsr_tile CHECK_DB=build/hsr_tile/$(CHECK_STAGE).odb $(CHECKS_OPENROAD) flow/checks/layout_targets.tcl
step_top_layout = BLOCK=hsr_top CHECK_DB=build/hsr_top/$(CHECK_STAGE).odb $(CHECKS_OPENROAD) flow/checks/layout_targets.tcl
step_tile_clocks = BLOCK=hsr_tile CHECK_DB=build/hsr_tile/$(CLOCK_STAGE).odb $(CHECKS_OPENROAD) flow/checks/clock_targets.tcl
step_top_clocks = BLOCK=hsr_top CHECK_DB=build/hsr_top/$(CLOCK_STAGE).odb $(CHECKS_OPENROAD) flow/checks/clock_targets.tcl
step_scan_shift = $(MAKE) scan-shift BLOCK=hsr_tile
step_top_scan_shift = $(MAKE) hsr_top-scan-shift
step_flat_timing = $(MAKE) flat-timing
step_checks_selftest = $(MAKE) checks-selftest

# The sign-off command exits 0 on an open run too, so its steps also need
# its verdict line
verdict_tile_signoff = ^SIGNOFF PASS
verdict_top_signoff = ^SIGNOFF PASS

# Self-test: every own check on one bad input, each of which must fail
SELFTEST_STEPS := four_state_selftest tile_layout_selftest top_layout_selftest \
	tile_clocks_selftest top_clocks_selftest scan_shift_selftest flat_timing_selftest

step_four_state_selftest = $(PYTHON) flow/checks/four_state.py --selftest
step_tile_layout_selftest = CHECK_SELFTEST=1 $(step_tile_layout)
step_top_layout_selftest = CHECK_SELFTEST=1 $(step_top_layout)
step_tile_clocks_selftest = CHECK_SELFTEST=1 $(step_tile_clocks)
step_top_clocks_selftest = CHECK_SELFTEST=1 $(step_top_clocks)
step_scan_shift_selftest = $(MAKE) hsr_top-scan-shift-selftest
step_flat_timing_selftest = $(MAKE) flat-timing-selftest

.PHONY: signoff checks-selftest

# One step: its log, and pass or miss in a status file beside it
define run_step
	@echo "== $(1)"
	@if ( $(step_$(1)) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1 \
		&& { [ -z '$(verdict_$(1))' ] || grep -q '$(verdict_$(1))' $(SIGNOFF_LOGS)/$(1).log; }; then \
		echo pass > $(SIGNOFF_LOGS)/$(1).status; \
	else \
		echo miss > $(SIGNOFF_LOGS)/$(1).status; \
	fi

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

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(addprefix $(SIGNOFF_LOGS)/,$(addsuffix .status,$(SIGNOFF_STEPS)))
	$(foreach step,$(SIGNOFF_STEPS),$(call run_step,$(step)))
	$(call summary,$(SIGNOFF_STEPS),signoff)

checks-selftest:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(addprefix $(SIGNOFF_LOGS)/,$(addsuffix .status,$(SELFTEST_STEPS)))
	$(foreach step,$(SELFTEST_STEPS),$(call run_step,$(step)))
	$(call summary,$(SELFTEST_STEPS),checks-selftest)
