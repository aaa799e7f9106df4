# Tile back end after scan: clock tree, routing, and the final database with its GDS
#
# Stamped like the stages in the Makefile, by a hash of each stage's inputs
# and of the stage before it.

CTS_INPUTS := $(SESSION) flow/lib/clock_tree.tcl flow/lib/clock_gates.tcl flow/lib/4_cts.tcl flow/$(BLOCK)/clock.tcl
GRT_INPUTS := $(SESSION) flow/lib/clock_tree.tcl flow/lib/5_1_grt.tcl flow/$(BLOCK)/route.tcl
ROUTE_INPUTS := $(SESSION) flow/lib/clock_tree.tcl flow/lib/5_route.tcl flow/$(BLOCK)/route.tcl
ECO_INPUTS := $(SESSION) flow/lib/clock_tree.tcl flow/lib/5_2_eco.tcl flow/$(BLOCK)/repair.tcl
FINAL_INPUTS := $(SESSION) flow/lib/clock_tree.tcl flow/lib/6_final.tcl flow/lib/6_stream.py flow/$(BLOCK)/repair.tcl

CTS_KEY := $(call key,$(SCAN_KEY),$(CTS_INPUTS))
GRT_KEY := $(call key,$(CTS_KEY),$(GRT_INPUTS))
ROUTE_KEY := $(call key,$(GRT_KEY),$(ROUTE_INPUTS))
ECO_KEY := $(call key,$(ROUTE_KEY),$(ECO_INPUTS))
FINAL_KEY := $(call key,$(ECO_KEY),$(FINAL_INPUTS))

CTS_STAMP := $(B)/.4_cts.$(CTS_KEY)
GRT_STAMP := $(B)/.5_1_grt.$(GRT_KEY)
ROUTE_STAMP := $(B)/.5_route.$(ROUTE_KEY)
ECO_STAMP := $(B)/.5_2_eco.$(ECO_KEY)
FINAL_STAMP := $(B)/.6_final.$(FINAL_KEY)

$(call forget,$(B)/4_cts.odb,4_cts)
$(call forget,$(B)/5_1_grt.odb,5_1_grt)
$(call forget,$(B)/5_route.odb,5_route)
# A block without routed repair leaves 5_2_eco.none in place of a database
$(call forget,$(B)/5_2_eco.odb $(B)/5_2_eco.none,5_2_eco)
$(call forget,$(B)/6_final.gds,6_final)

PYTHON_EXE ?= python3
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: cts grt route eco final

cts: $(CTS_STAMP)
grt: $(GRT_STAMP)
route: $(ROUTE_STAMP)
eco: $(ECO_STAMP)
final: $(FINAL_STAMP)

$(CTS_STAMP): $(SCAN_STAMP)
	rm -f $(B)/.4_cts.*
	$(OPENROAD) -log $(B)/4_cts.log flow/lib/4_cts.tcl > /dev/null || { tail -n 40 $(B)/4_cts.log; exit 1; }
	touch $@

$(GRT_STAMP): $(CTS_STAMP)
	rm -f $(B)/.5_1_grt.*
	$(OPENROAD) -log $(B)/5_1_grt.log flow/lib/5_1_grt.tcl > /dev/null || { tail -n 40 $(B)/5_1_grt.log; exit 1; }
	touch $@

$(ROUTE_STAMP): $(GRT_STAMP)
	rm -f $(B)/.5_route.*
	$(OPENROAD) -log $(B)/5_route.log flow/lib/5_route.tcl > /dev/null || { tail -n 40 $(B)/5_route.log; exit 1; }
	touch $@

# Routed repair, for a block whose repair.tcl asks for it (the tile)
$(ECO_STAMP): $(ROUTE_STAMP)
	rm -f $(B)/.5_2_eco.*
	$(OPENROAD) -log $(B)/5_2_eco.log flow/lib/5_2_eco.tcl > /dev/null || { tail -n 40 $(B)/5_2_eco.log; exit 1; }
	if [ ! -f $(B)/5_2_eco.odb ]; then touch $(B)/5_2_eco.none; fi
	touch $@

$(FINAL_STAMP): $(ECO_STAMP)
	rm -f $(B)/.6_final.*
	$(OPENROAD) -log $(B)/6_final.log flow/lib/6_final.tcl > /dev/null || { tail -n 40 $(B)/6_final.log; exit 1; }
	$(PYTHON_EXE) flow/lib/6_stream.py --def $(B)/6_final.def --design $(BLOCK) \
		--lef $(KIT_LEFS) --gds-in $(KIT_GDS) --top-layer M5 --out $(B)/6_final.gds > $(B)/6_stream.log \
		|| { tail -n 20 $(B)/6_stream.log; exit 1; }
	touch $@
