# hsr_top: synthesis with the tile as a hardened block, the tile's abstract
# views, floorplan, placement and scan, and the early sign-off check
#
# Stages follow the Makefile's scheme, a stamp named after a hash of the
# stage's inputs and of the stage before it. The tile is built by its own
# targets first, and a second make then hashes the database it left.

TOP_B := build/hsr_top

# The top's frame (floorplan, placement and scan) is built on the tile views of
# TILE_VIEW_STAGE, the routed tile's by default. The top's database keeps the
# abstract that its floorplan read, and the router keeps out of what that
# abstract blocks: the placement-stage abstract left about 1 um along the tile's
# top and bottom edges open where the routed tile has metal (run 53). An
# earlier stage (TILE_VIEW_STAGE=3_place) lets a trial frame start before the
# tile is routed, and is not for a run that goes to GDS.
TILE_VIEWS := build/hsr_tile/views_frame
TILE_VIEW_STAGE ?= 6_final
TILE_TARGET := $(word 2,$(subst _, ,$(TILE_VIEW_STAGE)))

# Stage inputs
TOP_SETUP := flow/hsr_top/setup.tcl
TOP_SESSION := flow/lib/kit.tcl flow/lib/session.tcl flow/lib/checks.tcl flow/lib/report.tcl \
	flow/lib/floorplan.tcl $(TOP_SETUP) constraints/hsr_top.sdc /opt/signoff/sdc.tcl
TOP_SYNTH_INPUTS := $(RTL) $(sort $(wildcard tb/models/fake*.v)) flow/yosys/synth.tcl \
	flow/yosys/abc_delay.script flow/lib/kit.tcl $(TOP_SETUP)
TILE_VIEW_INPUTS := flow/lib/views.tcl flow/lib/kit.tcl flow/hsr_tile/setup.tcl \
	constraints/hsr_tile.sdc /opt/signoff/sdc.tcl $(wildcard build/hsr_tile/$(TILE_VIEW_STAGE).odb)
TOP_FLOORPLAN_INPUTS := $(TOP_SESSION) flow/lib/2_floorplan.tcl flow/hsr_top/floorplan.tcl \
	flow/hsr_top/pdn.tcl $(sort $(wildcard flow/hsr_top/pins_*.txt))
TOP_PLACE_INPUTS := $(TOP_SESSION) flow/lib/3_place.tcl
TOP_SCAN_INPUTS := $(TOP_SESSION) flow/lib/scan.tcl flow/lib/3_scan.tcl flow/hsr_top/scan.tcl

# Content keys and stamps
TOP_SYNTH_KEY := $(call key,$(TOOLS_KEY),$(TOP_SYNTH_INPUTS))
TILE_VIEW_KEY := $(call key,$(TOOLS_KEY) $(TILE_VIEW_STAGE),$(TILE_VIEW_INPUTS))
TOP_FLOORPLAN_KEY := $(call key,$(TOP_SYNTH_KEY) $(TILE_VIEW_KEY),$(TOP_FLOORPLAN_INPUTS))
TOP_PLACE_KEY := $(call key,$(TOP_FLOORPLAN_KEY),$(TOP_PLACE_INPUTS))
TOP_SCAN_KEY := $(call key,$(TOP_PLACE_KEY),$(TOP_SCAN_INPUTS))

TOP_SYNTH_STAMP := $(TOP_B)/.1_synth.$(TOP_SYNTH_KEY)
TILE_VIEW_STAMP := $(TILE_VIEWS)/.views.$(TILE_VIEW_KEY)
TOP_FLOORPLAN_STAMP := $(TOP_B)/.2_floorplan.$(TOP_FLOORPLAN_KEY)
TOP_PLACE_STAMP := $(TOP_B)/.3_place.$(TOP_PLACE_KEY)
TOP_SCAN_STAMP := $(TOP_B)/.3_scan.$(TOP_SCAN_KEY)

# A stamp whose products were removed no longer counts
TILE_VIEW_FILES := $(TILE_VIEWS)/hsr_tile.lef $(TILE_VIEWS)/hsr_tile_SS.lib \
	$(TILE_VIEWS)/hsr_tile_TT.lib $(TILE_VIEWS)/hsr_tile_FF.lib
$(if $(wildcard $(TOP_B)/1_synth.v),,$(shell rm -f $(TOP_B)/.1_synth.*))
$(if $(filter-out $(wildcard $(TILE_VIEW_FILES)),$(TILE_VIEW_FILES)),$(shell rm -f $(TILE_VIEWS)/.views.*))
$(if $(wildcard $(TOP_B)/2_floorplan.odb),,$(shell rm -f $(TOP_B)/.2_floorplan.*))
$(if $(wildcard $(TOP_B)/3_place.odb),,$(shell rm -f $(TOP_B)/.3_place.*))
TOP_SCAN_FILES := $(TOP_B)/3_scan.odb $(TOP_B)/3_scan.v $(TOP_B)/reports/3_scan_chains.txt
$(if $(filter-out $(wildcard $(TOP_SCAN_FILES)),$(TOP_SCAN_FILES)),$(shell rm -f $(TOP_B)/.3_scan.*))

.PHONY: hsr_top-synth hsr_top-views hsr_top-floorplan hsr_top-place hsr_top-early \
	hsr_top-views-stage hsr_top-floorplan-stage hsr_top-place-stage \
	hsr_top-scan hsr_top-scan-stage hsr_top-scan-shift hsr_top-scan-shift-selftest

hsr_top-synth: $(TOP_SYNTH_STAMP)

hsr_top-views:
	$(MAKE) $(TILE_TARGET) BLOCK=hsr_tile
	$(MAKE) hsr_top-views-stage

hsr_top-floorplan: hsr_top-views
	$(MAKE) hsr_top-floorplan-stage

hsr_top-place: hsr_top-views
	$(MAKE) hsr_top-place-stage

hsr_top-scan: hsr_top-place
	$(MAKE) hsr_top-scan-stage

# Shift simulation through the top's chains and, with a model of the tile,
# through the port-to-tile links of the tiles' chains. The self-test runs the
# same check on copies of the netlist with a chain cut, each of which must fail.
hsr_top-scan-shift: hsr_top-scan
	$(PYTHON) flow/checks/scan_shift.py $(TOP_B)/3_scan.v $(TOP_B)/reports/3_scan_chains.txt \
		--work $(TOP_B)/shift

hsr_top-scan-shift-selftest: hsr_top-scan
	$(PYTHON) flow/checks/scan_shift.py $(TOP_B)/3_scan.v $(TOP_B)/reports/3_scan_chains.txt \
		--work $(TOP_B)/shift_selftest --selftest

# Early sign-off of the placed top: constraints, exceptions and taps
hsr_top-early: hsr_top-place
	signoff run signoff/hsr_top.toml -j 4 --early $(TOP_B)/3_place.odb --out build/signoff/hsr_top.early

hsr_top-views-stage: $(TILE_VIEW_STAMP)
hsr_top-floorplan-stage: $(TOP_FLOORPLAN_STAMP)
hsr_top-place-stage: $(TOP_PLACE_STAMP)
hsr_top-scan-stage: $(TOP_SCAN_STAMP)

$(TOP_SYNTH_STAMP):
	@mkdir -p $(TOP_B)/reports
	rm -f $(TOP_B)/.1_synth.*
	BLOCK=hsr_top $(YOSYS) -l $(TOP_B)/1_synth.log -c flow/yosys/synth.tcl
	touch $@

# One session for the abstract and one for each corner
$(TILE_VIEW_STAMP):
	@mkdir -p $(TILE_VIEWS)
	rm -f $(TILE_VIEWS)/.views.*
	for view in lef SS TT FF; do \
		BLOCK=hsr_tile VIEW=$$view VIEW_STAGE=$(TILE_VIEW_STAGE) VIEW_DIR=$(TILE_VIEWS) $(OPENROAD) -log $(TILE_VIEWS)/$$view.log \
			flow/lib/views.tcl > /dev/null || { tail -n 20 $(TILE_VIEWS)/$$view.log; exit 1; }; \
	done
	touch $@

$(TOP_FLOORPLAN_STAMP): $(TOP_SYNTH_STAMP) $(TILE_VIEW_STAMP)
	rm -f $(TOP_B)/.2_floorplan.*
	BLOCK=hsr_top TILE_VIEWS_DIR=$(TILE_VIEWS) $(OPENROAD) -log $(TOP_B)/2_floorplan.log flow/lib/2_floorplan.tcl > /dev/null \
		|| { tail -n 40 $(TOP_B)/2_floorplan.log; exit 1; }
	touch $@

$(TOP_PLACE_STAMP): $(TOP_FLOORPLAN_STAMP)
	rm -f $(TOP_B)/.3_place.*
	BLOCK=hsr_top TILE_VIEWS_DIR=$(TILE_VIEWS) $(OPENROAD) -log $(TOP_B)/3_place.log flow/lib/3_place.tcl > /dev/null \
		|| { tail -n 40 $(TOP_B)/3_place.log; exit 1; }
	$(PYTHON) flow/checks/vt_share.py $(TOP_B)/3_place.def | tee $(TOP_B)/reports/3_place_vt.txt
	touch $@

$(TOP_SCAN_STAMP): $(TOP_PLACE_STAMP)
	rm -f $(TOP_B)/.3_scan.*
	BLOCK=hsr_top TILE_VIEWS_DIR=$(TILE_VIEWS) $(OPENROAD) -log $(TOP_B)/3_scan.log flow/lib/3_scan.tcl > /dev/null \
		|| { tail -n 40 $(TOP_B)/3_scan.log; exit 1; }
	touch $@
