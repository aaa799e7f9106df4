# Hand-off views of both levels: GDS, LEF, Liberty at each corner, netlist,
# SPEF and SDC, with the tile's pin order
#
# The tile's views are the ones that the top was built on. The top's are
# written from its final database in the same way, one corner a session.

HANDOFF := build/handoff
TOP_VIEWS := build/hsr_top/views

.PHONY: handoff

handoff: hsr_top-final
	@mkdir -p $(HANDOFF) $(TOP_VIEWS)
	for view in lef SS TT FF; do \
		BLOCK=hsr_top VIEW=$$view VIEW_STAGE=6_final $(OPENROAD) -log $(TOP_VIEWS)/$$view.log \
			flow/lib/views.tcl > /dev/null || { tail -n 20 $(TOP_VIEWS)/$$view.log; exit 1; }; \
	done
	for block in hsr_tile hsr_top; do \
		cp build/$$block/6_final.gds $(HANDOFF)/$$block.gds; \
		cp build/$$block/6_final.v $(HANDOFF)/$$block.v; \
		cp build/$$block/6_final.spef $(HANDOFF)/$$block.spef; \
		cp build/$$block/views/$$block.lef build/$$block/views/$$block.sdc $(HANDOFF)/; \
		for corner in SS TT FF; do cp build/$$block/views/$${block}_$$corner.lib $(HANDOFF)/; done; \
	done
	cp flow/hsr_tile/pin_order.txt $(HANDOFF)/hsr_tile_pin_order.txt
	ls -l $(HANDOFF)
