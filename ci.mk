# The test command: every CI step, each run even when an earlier one failed
.PHONY: check
check:
	bash .ci/steps.sh
