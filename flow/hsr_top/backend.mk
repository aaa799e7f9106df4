# hsr_top back end after scan: clock trees, routing, and the final database
# with its GDS, against the tile's routed views
#
# Stamped like the other top stages, by a hash of each stage's inputs and of
# the stage before it.

# The routed tile's views: its abstract, its pin table, its Liberty at each
# corner and its constraints in each mode, each written in a session of its own
TILE_FINAL_VIEWS := $(BUILD_DIR)/hsr_tile/views
TILE_FINAL_VIEW_NAMES := lef pins SS TT FF func shift
TILE_FINAL_VIEW_INPUTS := flow/lib/views.tcl flow/lib/liberty_limits.py flow/lib/kit.tcl flow/lib/floorplan.tcl \
	flow/hsr_tile/setup.tcl flow/hsr_tile/pin_order.txt constraints/hsr_tile.sdc /opt/signoff/sdc.tcl \
	$(wildcard $(BUILD_DIR)/hsr_tile/6_final.odb)
TILE_FINAL_VIEW_KEY := $(call key,$(TOOLS_KEY) 6_final,$(TILE_FINAL_VIEW_INPUTS))
TILE_FINAL_VIEW_STAMP := $(TILE_FINAL_VIEWS)/.views.$(TILE_FINAL_VIEW_KEY)
TILE_FINAL_LIBS := $(foreach corner,SS TT FF,$(TILE_FINAL_VIEWS)/hsr_tile_$(corner).lib)
TILE_FINAL_VIEW_FILES := $(TILE_FINAL_VIEWS)/hsr_tile.lef $(TILE_FINAL_VIEWS)/hsr_tile_pin_order.txt \
	$(TILE_FINAL_LIBS) $(TILE_FINAL_VIEWS)/hsr_tile_func.sdc $(TILE_FINAL_VIEWS)/hsr_tile_shift.sdc
$(if $(filter-out $(wildcard $(TILE_FINAL_VIEW_FILES)),$(TILE_FINAL_VIEW_FILES)),$(shell rm -f $(TILE_FINAL_VIEWS)/.views.*))

TOP_CTS_INPUTS := $(TOP_SESSION) flow/lib/clock_tree.tcl flow/lib/clock_gates.tcl flow/lib/4_cts.tcl \
	flow/hsr_top/clock.tcl flow/hsr_top/scan_enable.tcl
TOP_GRT_INPUTS := $(TOP_SESSION) flow/lib/clock_tree.tcl flow/lib/5_1_grt.tcl flow/hsr_top/route.tcl \
	flow/hsr_top/scan_enable.tcl
TOP_ROUTE_INPUTS := $(TOP_SESSION) flow/lib/clock_tree.tcl flow/lib/5_route.tcl flow/hsr_top/route.tcl \
	flow/hsr_top/scan_enable.tcl
TOP_ECO_INPUTS := $(TOP_SESSION) flow/lib/clock_tree.tcl flow/lib/5_2_eco.tcl flow/hsr_top/repair.tcl \
	flow/hsr_top/route.tcl flow/hsr_top/scan_enable.tcl
TOP_FINAL_INPUTS := $(TOP_SESSION) flow/lib/clock_tree.tcl flow/lib/6_final.tcl flow/lib/6_stream.py flow/hsr_top/repair.tcl \
	flow/hsr_top/scan_enable.tcl \
	$(wildcard build/hsr_tile/6_final.gds)

TOP_CTS_KEY := $(call key,$(TOP_SCAN_KEY) $(TILE_FINAL_VIEW_KEY),$(TOP_CTS_INPUTS))
TOP_GRT_KEY := $(call key,$(TOP_CTS_KEY),$(TOP_GRT_INPUTS))
TOP_ROUTE_KEY := $(call key,$(TOP_GRT_KEY),$(TOP_ROUTE_INPUTS))
TOP_ECO_KEY := $(call key,$(TOP_ROUTE_KEY),$(TOP_ECO_INPUTS))
TOP_FINAL_KEY := $(call key,$(TOP_ECO_KEY),$(TOP_FINAL_INPUTS))

TOP_CTS_STAMP := $(TOP_B)/.4_cts.$(TOP_CTS_KEY)
TOP_GRT_STAMP := $(TOP_B)/.5_1_grt.$(TOP_GRT_KEY)
TOP_ROUTE_STAMP := $(TOP_B)/.5_route.$(TOP_ROUTE_KEY)
TOP_ECO_STAMP := $(TOP_B)/.5_2_eco.$(TOP_ECO_KEY)
TOP_FINAL_STAMP := $(TOP_B)/.6_final.$(TOP_FINAL_KEY)

$(if $(wildcard $(TOP_B)/4_cts.odb),,$(shell rm -f $(TOP_B)/.4_cts.*))
$(if $(wildcard $(TOP_B)/5_1_grt.odb),,$(shell rm -f $(TOP_B)/.5_1_grt.*))
$(if $(wildcard $(TOP_B)/5_route.odb),,$(shell rm -f $(TOP_B)/.5_route.*))
$(if $(wildcard $(TOP_B)/5_2_eco.odb $(TOP_B)/5_2_eco.none),,$(shell rm -f $(TOP_B)/.5_2_eco.*))
$(if $(wildcard $(TOP_B)/6_final.gds),,$(shell rm -f $(TOP_B)/.6_final.*))

TOP_MACRO_LEFS := $(TILE_VIEWS)/hsr_tile.lef \
	$(foreach memory,fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64,$(KIT_DIR)/lef/$(memory).lef)

.PHONY: hsr_top-cts hsr_top-route hsr_top-final hsr_top-cts-stage hsr_top-route-stage hsr_top-final-stage \
	hsr_tile-views hsr_tile-views-stage

hsr_tile-views:
	$(MAKE) final BLOCK=hsr_tile
	$(MAKE) hsr_tile-views-stage

hsr_tile-views-stage: $(TILE_FINAL_VIEW_STAMP)

# A view that fails stops the rule with no stamp and no partial file, and a
# Liberty that fails its check is removed. The log takes the session's whole
# output, because OpenROAD prints a script's error to standard output only.
$(TILE_FINAL_VIEW_STAMP):
	@mkdir -p $(TILE_FINAL_VIEWS)
	rm -f $(TILE_FINAL_VIEWS)/.views.* $(TILE_FINAL_VIEW_FILES) $(TILE_FINAL_VIEWS)/*.part
	for view in $(TILE_FINAL_VIEW_NAMES); do \
		BLOCK=hsr_tile VIEW=$$view VIEW_STAGE=6_final VIEW_DIR=$(TILE_FINAL_VIEWS) $(OPENROAD) flow/lib/views.tcl \
			> $(TILE_FINAL_VIEWS)/$$view.log 2>&1 \
			|| { tail -n 20 $(TILE_FINAL_VIEWS)/$$view.log; rm -f $(TILE_FINAL_VIEWS)/*.part; exit 1; }; \
	done
	$(PYTHON) flow/lib/liberty_limits.py check $(TILE_FINAL_LIBS) || { rm -f $(TILE_FINAL_LIBS); exit 1; }
	touch $@

hsr_top-cts: hsr_top-scan hsr_tile-views
	$(MAKE) hsr_top-cts-stage
hsr_top-route: hsr_top-cts
	$(MAKE) hsr_top-route-stage
hsr_top-final: hsr_top-route
	$(MAKE) hsr_top-final-stage

hsr_top-cts-stage: $(TOP_CTS_STAMP)
hsr_top-route-stage: $(TOP_ROUTE_STAMP)
hsr_top-final-stage: $(TOP_FINAL_STAMP)

$(TOP_CTS_STAMP): $(TOP_SCAN_STAMP)
	rm -f $(TOP_B)/.4_cts.*
	BLOCK=hsr_top $(OPENROAD) -log $(TOP_B)/4_cts.log flow/lib/4_cts.tcl > /dev/null \
		|| { tail -n 40 $(TOP_B)/4_cts.log; exit 1; }
	touch $@

$(TOP_GRT_STAMP): $(TOP_CTS_STAMP)
	rm -f $(TOP_B)/.5_1_grt.*
	BLOCK=hsr_top $(OPENROAD) -log $(TOP_B)/5_1_grt.log flow/lib/5_1_grt.tcl > /dev/null \
		|| { tail -n 40 $(TOP_B)/5_1_grt.log; exit 1; }
	touch $@

$(TOP_ROUTE_STAMP): $(TOP_GRT_STAMP)
	rm -f $(TOP_B)/.5_route.*
	BLOCK=hsr_top $(OPENROAD) -log $(TOP_B)/5_route.log flow/lib/5_route.tcl > /dev/null \
		|| { tail -n 40 $(TOP_B)/5_route.log; exit 1; }
	touch $@

$(TOP_ECO_STAMP): $(TOP_ROUTE_STAMP)
	rm -f $(TOP_B)/.5_2_eco.*
	BLOCK=hsr_top $(OPENROAD) -log $(TOP_B)/5_2_eco.log flow/lib/5_2_eco.tcl > /dev/null \
		|| { tail -n 40 $(TOP_B)/5_2_eco.log; exit 1; }
	if [ ! -f $(TOP_B)/5_2_eco.odb ]; then touch $(TOP_B)/5_2_eco.none; fi
	touch $@

# The memories have no layout in the kit, so the GDS holds their outlines only
$(TOP_FINAL_STAMP): $(TOP_ECO_STAMP)
	rm -f $(TOP_B)/.6_final.*
	BLOCK=hsr_top $(OPENROAD) -log $(TOP_B)/6_final.log flow/lib/6_final.tcl > /dev/null \
		|| { tail -n 40 $(TOP_B)/6_final.log; exit 1; }
	$(PYTHON_EXE) flow/lib/6_stream.py --def $(TOP_B)/6_final.def --design hsr_top \
		--lef $(KIT_LEFS) $(TOP_MACRO_LEFS) --gds-in $(KIT_GDS) build/hsr_tile/6_final.gds \
		--allow-empty 'fake.*' --top-layer M9 --out $(TOP_B)/6_final.gds > $(TOP_B)/6_stream.log \
		|| { tail -n 20 $(TOP_B)/6_stream.log; exit 1; }
	touch $@
