# Hand-off views of both levels: GDS, LEF, Liberty at each corner, netlist,
# SPEF, SDC of each mode, and the tile's pin table
#
# The tile's views are the ones that the top was built on. The top's are
# written from its final database in the same way, one corner or mode a
# session, except for its LEF (see below).

HANDOFF := $(BUILD_DIR)/handoff
TOP_VIEWS := $(BUILD_DIR)/hsr_top/views
TOP_VIEW_NAMES := SS TT FF func shift
TOP_ABSTRACT := BLOCK=hsr_top VIEW_STAGE=6_final
HANDOFF_FILES := $(foreach block,hsr_tile hsr_top,$(addprefix $(block),.gds .v .spef .lef _func.sdc _shift.sdc \
	_SS.lib _TT.lib _FF.lib)) hsr_tile_pin_order.txt

# Everything is gathered in a folder of its own, which takes the hand-off's
# name only once it is whole, so a run that fails leaves no hand-off at all
HANDOFF_PART := $(HANDOFF).part
ABANDON_HANDOFF := { rm -rf $(HANDOFF_PART) $(TOP_VIEWS)/*.part; exit 1; }

.PHONY: handoff handoff-stage handoff-selftest

handoff: hsr_top-final
	$(MAKE) handoff-stage

handoff-stage: hsr_tile-views-stage
	rm -rf $(HANDOFF) $(HANDOFF_PART) $(TOP_VIEWS)
	mkdir -p $(HANDOFF_PART) $(TOP_VIEWS)

# The top's LEF comes from abstract.tcl, because write_abstract_lef alone
# obstructs the notch and blankets M8 and M9. It is read back in a session of
# its own.
	$(TOP_ABSTRACT) ABSTRACT_STEP=write VIEW_DIR=$(TOP_VIEWS) $(OPENROAD) flow/lib/abstract.tcl \
		> $(TOP_VIEWS)/lef.log 2>&1 || { tail -n 30 $(TOP_VIEWS)/lef.log; $(ABANDON_HANDOFF); }
	$(TOP_ABSTRACT) ABSTRACT_STEP=readback VIEW_DIR=$(TOP_VIEWS) $(OPENROAD) flow/lib/abstract.tcl \
		> $(TOP_VIEWS)/lef_readback.log 2>&1 || { tail -n 20 $(TOP_VIEWS)/lef_readback.log; $(ABANDON_HANDOFF); }

	for view in $(TOP_VIEW_NAMES); do \
		BLOCK=hsr_top VIEW=$$view VIEW_STAGE=6_final VIEW_DIR=$(TOP_VIEWS) $(OPENROAD) flow/lib/views.tcl \
			> $(TOP_VIEWS)/$$view.log 2>&1 || { tail -n 20 $(TOP_VIEWS)/$$view.log; $(ABANDON_HANDOFF); }; \
	done

	for block in hsr_tile hsr_top; do \
		for kind in gds v spef; do \
			cp $(BUILD_DIR)/$$block/6_final.$$kind $(HANDOFF_PART)/$$block.$$kind || $(ABANDON_HANDOFF); \
		done; \
		for view in .lef _func.sdc _shift.sdc _SS.lib _TT.lib _FF.lib; do \
			cp $(BUILD_DIR)/$$block/views/$$block$$view $(HANDOFF_PART)/ || $(ABANDON_HANDOFF); \
		done; \
	done
	cp $(TILE_FINAL_VIEWS)/hsr_tile_pin_order.txt $(HANDOFF_PART)/ || $(ABANDON_HANDOFF)

	for name in $(HANDOFF_FILES); do \
		[ -s $(HANDOFF_PART)/$$name ] || { echo "hand-off view $$name is missing or empty"; $(ABANDON_HANDOFF); }; \
	done
	$(PYTHON) flow/lib/liberty_limits.py check $(HANDOFF_PART)/*.lib || $(ABANDON_HANDOFF)
	$(PYTHON) flow/lib/abstract_lef.py check $(HANDOFF_PART)/hsr_top.lef $(TOP_VIEWS)/hsr_top_abstract.txt \
		|| $(ABANDON_HANDOFF)
	mv $(HANDOFF_PART) $(HANDOFF)
	ls -l $(HANDOFF)

# Self-test of the view checks: each bad input must fail, and leave no view
VIEW_SELFTEST := $(BUILD_DIR)/views_selftest
SELFTEST_VIEWS := $(VIEW_SELFTEST)/hsr_tile/views
SELFTEST_TOP := $(VIEW_SELFTEST)/hsr_top

handoff-selftest: hsr_tile-views-stage
	rm -rf $(VIEW_SELFTEST)
	mkdir -p $(SELFTEST_VIEWS)
	$(PYTHON) flow/lib/liberty_limits.py selftest $(TILE_FINAL_VIEWS)/hsr_tile_SS.lib

# A LEF without the first pin of the order file
	sed '/^  PIN pair_valid$$/,/^  END pair_valid$$/d' $(TILE_FINAL_VIEWS)/hsr_tile.lef > $(SELFTEST_VIEWS)/hsr_tile.lef
	if BLOCK=hsr_tile VIEW=pins VIEW_STAGE=6_final VIEW_DIR=$(SELFTEST_VIEWS) $(OPENROAD) flow/lib/views.tcl \
		> $(SELFTEST_VIEWS)/pins.log 2>&1; then \
		echo "SELFTEST FAIL: the pin table was written from a LEF that lacks pair_valid"; exit 1; \
	fi
	grep -h '^Error' $(SELFTEST_VIEWS)/pins.log

# A block with no database
	if BUILD_DIR=$(VIEW_SELFTEST) BLOCK=hsr_tile VIEW=SS VIEW_STAGE=6_final VIEW_DIR=$(SELFTEST_VIEWS) $(OPENROAD) flow/lib/views.tcl \
		> $(SELFTEST_VIEWS)/SS.log 2>&1; then \
		echo "SELFTEST FAIL: a Liberty view was written with no database"; exit 1; \
	fi
	grep -h '^Error' $(SELFTEST_VIEWS)/SS.log

	if ls $(SELFTEST_VIEWS) | grep -v -e '\.log$$' -e '^hsr_tile\.lef$$'; then \
		echo "SELFTEST FAIL: the failed views left files behind"; exit 1; \
	fi

# The top's abstract from the final database must pass its check, and
# write_abstract_lef's own abstract, with the notch obstructed, must fail it,
# as must each spoilt copy
	mkdir -p $(SELFTEST_TOP)/plain $(SELFTEST_TOP)/readback
	$(TOP_ABSTRACT) ABSTRACT_STEP=write VIEW_DIR=$(SELFTEST_TOP) $(OPENROAD) flow/lib/abstract.tcl \
		> $(SELFTEST_TOP)/lef.log 2>&1 || { tail -n 30 $(SELFTEST_TOP)/lef.log; exit 1; }
	$(TOP_ABSTRACT) VIEW=lef VIEW_DIR=$(SELFTEST_TOP)/plain $(OPENROAD) flow/lib/views.tcl \
		> $(SELFTEST_TOP)/plain/lef.log 2>&1 || { tail -n 20 $(SELFTEST_TOP)/plain/lef.log; exit 1; }
	$(PYTHON) flow/lib/abstract_lef.py selftest $(SELFTEST_TOP)/hsr_top.lef $(SELFTEST_TOP)/hsr_top_abstract.txt \
		$(SELFTEST_TOP)/plain/hsr_top.lef

# An obstruction on a layer that the technology lacks, which OpenROAD must
# not read back as written
	sed '0,/^    LAYER M8 ;$$/s//    LAYER M10 ;/' $(SELFTEST_TOP)/hsr_top.lef > $(SELFTEST_TOP)/readback/hsr_top.lef
	if $(TOP_ABSTRACT) ABSTRACT_STEP=readback VIEW_DIR=$(SELFTEST_TOP)/readback $(OPENROAD) flow/lib/abstract.tcl \
		> $(SELFTEST_TOP)/readback/lef_readback.log 2>&1; then \
		echo "SELFTEST FAIL: a LEF with an obstruction on M10 read back as written"; exit 1; \
	fi
	grep -h '^Error' $(SELFTEST_TOP)/readback/lef_readback.log
	@echo "SELFTEST PASS"
