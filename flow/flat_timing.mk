# Flat timing of hsr_top with its tiles in place, from the final netlists and
# parasitics that sign-off leaves in each level's run folder

TOP_OUT ?= build/signoff/hsr_top
TILE_OUT ?= build/signoff/hsr_tile
FLAT_WORK ?= $(BUILD_DIR)/flat_timing
FLAT_CLOCKS ?= propagated
FLAT_TIMING := $(PYTHON) flow/checks/flat_timing.py --top $(TOP_OUT) --tile $(TILE_OUT) --clocks $(FLAT_CLOCKS)

.PHONY: flat-timing flat-timing-selftest

flat-timing:
	$(FLAT_TIMING) --work $(FLAT_WORK)

# The check on bad inputs made from the same run folders: a tile instance
# renamed in the top's netlist, both levels without parasitics, and, where
# the top has parasitics, one of its nets left out of them
flat-timing-selftest:
	$(FLAT_TIMING) --work $(FLAT_WORK)/selftest --selftest
