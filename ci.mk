# The test command: every CI step, each run even when an earlier one failed
.PHONY: check
check:
	bash .ci/steps.sh

# CI's floorplan check: the tile, placed by ci-flow, through its scan stage in
# CI's build root, then both levels against the floorplan and scan targets and
# the tile's scan_in paths, each with its self-test. With make -k every part
# runs even when another failed.
CI_TILE := $(CI_BUILD)/hsr_tile
CI_TILE_CHECK := BLOCK=hsr_tile BUILD_DIR=$(CI_BUILD) CHECK_DB=$(CI_TILE)/3_scan.odb CHECK_CHAINS=1
CI_TOP_CHECK := BUILD_DIR=$(CI_BUILD) TILE_DB=$(CI_TILE)/3_place.odb

.PHONY: ci-floorplan ci-tile-place ci-tile-scan ci-tile-floorplan ci-tile-floorplan-selftest \
	ci-top-floorplan ci-top-floorplan-selftest ci-tile-scan-in ci-tile-scan-in-selftest

ci-floorplan: ci-tile-floorplan ci-top-floorplan ci-tile-floorplan-selftest ci-top-floorplan-selftest \
	ci-tile-scan-in ci-tile-scan-in-selftest

ci-tile-place:
	$(MAKE) place BLOCK=hsr_tile BUILD_DIR=$(CI_BUILD)

ci-tile-scan: ci-tile-place
	$(MAKE) scan BLOCK=hsr_tile BUILD_DIR=$(CI_BUILD)

ci-tile-floorplan: ci-tile-scan
	$(CI_TILE_CHECK) $(OPENROAD) -log $(CI_TILE)/floorplan_check.log flow/checks/floorplan_check.tcl

ci-tile-floorplan-selftest: ci-tile-scan
	$(CI_TILE_CHECK) CHECK_SELFTEST=1 $(OPENROAD) -log $(CI_TILE)/floorplan_check_selftest.log \
		flow/checks/floorplan_check.tcl

ci-tile-scan-in: ci-tile-scan
	BUILD_DIR=$(CI_BUILD) CHECK_DB=$(CI_TILE)/3_scan.odb $(OPENROAD) -log $(CI_TILE)/scan_in_paths.log \
		flow/checks/scan_in_paths.tcl

ci-tile-scan-in-selftest: ci-tile-scan
	BUILD_DIR=$(CI_BUILD) CHECK_DB=$(CI_TILE)/3_scan.odb CHECK_SELFTEST=1 $(OPENROAD) \
		-log $(CI_TILE)/scan_in_paths_selftest.log flow/checks/scan_in_paths.tcl

ci-top-floorplan: ci-tile-place
	$(CI_TOP_CHECK) $(OPENROAD) -log $(CI_BUILD)/top_floorplan_check.log flow/checks/top_floorplan_check.tcl

ci-top-floorplan-selftest: ci-tile-place
	$(CI_TOP_CHECK) CHECK_SELFTEST=1 $(OPENROAD) -log $(CI_BUILD)/top_floorplan_check_selftest.log \
		flow/checks/top_floorplan_check.tcl
