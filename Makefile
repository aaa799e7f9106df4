# Brickyard-HSR implementation flow
#
# Each stage restarts from the previous stage's database and reruns only when
# the content of its inputs changes. A fresh checkout gives every file a new
# date, so a stage leaves a stamp named after a hash of its inputs and of the
# stage before it, and make compares names, not dates.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

export FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR ?= $(CURDIR)/build
export BLOCK ?= hsr_tile

OPENROAD := openroad -no_init -no_splash -threads 4 -exit
YOSYS := yosys -q
PYTHON := python3

B := $(BUILD_DIR)/$(BLOCK)

# Stage inputs
RTL := $(sort $(wildcard rtl/*.v))
BLOCK_SETUP := flow/$(BLOCK)/setup.tcl
SESSION := flow/lib/kit.tcl flow/lib/session.tcl flow/lib/checks.tcl flow/lib/report.tcl \
	flow/lib/floorplan.tcl $(BLOCK_SETUP) constraints/$(BLOCK).sdc /opt/signoff/sdc.tcl
SYNTH_INPUTS := $(RTL) flow/yosys/synth.tcl flow/yosys/abc_delay.script flow/lib/kit.tcl $(BLOCK_SETUP)
FLOORPLAN_INPUTS := $(SESSION) flow/lib/2_floorplan.tcl flow/$(BLOCK)/floorplan.tcl \
	flow/$(BLOCK)/pdn.tcl $(wildcard flow/$(BLOCK)/pin_order.txt)
PLACE_INPUTS := $(SESSION) flow/lib/3_place.tcl

# Content keys
TOOLS_KEY := $(shell (yosys -V; openroad -version) 2>&1 | sha1sum | cut -c1-12)
key = $(shell (echo $(1); cat $(2)) | sha1sum | cut -c1-12)
SYNTH_KEY := $(call key,$(TOOLS_KEY),$(SYNTH_INPUTS))
FLOORPLAN_KEY := $(call key,$(SYNTH_KEY),$(FLOORPLAN_INPUTS))
PLACE_KEY := $(call key,$(FLOORPLAN_KEY),$(PLACE_INPUTS))

SYNTH_STAMP := $(B)/.1_synth.$(SYNTH_KEY)
FLOORPLAN_STAMP := $(B)/.2_floorplan.$(FLOORPLAN_KEY)
PLACE_STAMP := $(B)/.3_place.$(PLACE_KEY)

# A stamp whose database was removed no longer counts
forget = $(if $(wildcard $(1)),,$(shell rm -f $(B)/.$(2).*))
$(call forget,$(B)/1_synth.v,1_synth)
$(call forget,$(B)/2_floorplan.odb,2_floorplan)
$(call forget,$(B)/3_place.odb,3_place)

.PHONY: synth floorplan place ci ci-flow floorplan-check clean-block picture

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
place: $(PLACE_STAMP)

$(SYNTH_STAMP):
	@mkdir -p $(B)
	rm -f $(B)/.1_synth.*
	$(YOSYS) -l $(B)/1_synth.log -c flow/yosys/synth.tcl
	$(PYTHON) flow/checks/vt_share.py $(B)/1_synth.v | tee $(B)/reports/1_synth_vt.txt
	touch $@

$(FLOORPLAN_STAMP): $(SYNTH_STAMP)
	rm -f $(B)/.2_floorplan.*
	$(OPENROAD) -log $(B)/2_floorplan.log flow/lib/2_floorplan.tcl > /dev/null || { tail -n 40 $(B)/2_floorplan.log; exit 1; }
	touch $@

$(PLACE_STAMP): $(FLOORPLAN_STAMP)
	rm -f $(B)/.3_place.*
	$(OPENROAD) -log $(B)/3_place.log flow/lib/3_place.tcl > /dev/null || { tail -n 40 $(B)/3_place.log; exit 1; }
	$(PYTHON) flow/checks/vt_share.py $(B)/3_place.def | tee $(B)/reports/3_place_vt.txt
	touch $@

# CI: the tile through placement in a build root of its own, started empty, then
# the placed tile and the flow's settings against the floorplan targets
CI_BUILD := $(CURDIR)/build/ci

ci-flow:
	rm -rf $(CI_BUILD)/hsr_tile
	$(MAKE) place BLOCK=hsr_tile BUILD_DIR=$(CI_BUILD)

floorplan-check:
	$(MAKE) place BLOCK=hsr_tile BUILD_DIR=$(CI_BUILD)
	BLOCK=hsr_tile BUILD_DIR=$(CI_BUILD) $(OPENROAD) -log $(CI_BUILD)/hsr_tile/floorplan_check.log \
		flow/checks/floorplan_check.tcl

ci: ci-flow floorplan-check

clean-block:
	rm -rf $(B)

-include flow/hsr_top/rules.mk
include ci.mk
include flow/scan.mk
include flow/backend.mk

# README picture of the placed top
picture:
	PICTURE_DB=build/hsr_top/6_final.odb PICTURE_PNG=runs/hsr_top_final.png PICTURE_WIRES=1 PICTURE_RES=1.0 \
		QT_QPA_PLATFORM=offscreen openroad -no_splash flow/lib/picture.tcl
	PICTURE_DB=build/hsr_tile/6_final.odb PICTURE_PNG=runs/hsr_tile_final.png PICTURE_WIRES=1 PICTURE_RES=0.2 \
		QT_QPA_PLATFORM=offscreen openroad -no_splash flow/lib/picture.tcl
include flow/signoff.mk
include flow/flat_timing.mk
include flow/hsr_top/backend.mk
include flow/handoff.mk
include flow/proofs.mk
